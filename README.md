# Mesquite-SGF

Mesquite-SGF is the vector store-to-gather forwarding unit of one server core,
built in ASAP7 for an 800 MHz core clock at SS, 0.63 V, 100 C. Scatter and
strided stores insert their elements before commit, and every gather element
looks up, byte by byte, the youngest store that is older than itself. Four
lanes reach eight hardened banks (`sgf_bank`, 64 sets of 4 ways in eight
64x64 SRAM macros each) along a central spine. The top level
(`mesquite_sgf`) holds the lane ports, the crossbars, the live set of the 64
stores in flight, AHB-Lite registers on the fabric clock, memory BIST control
and the scan clocking of four staggered groups.

![placement of the top level](runs/mesquite_sgf_place.png)

The design is not signed off at the top. Both levels have been routed to
GDS and through every group of the sign-off command in all three modes. The
bank, rebuilt with two ECO rounds (run record "Rebuild on a new machine")
and finished with threshold swaps on its routed database (run record
"Threshold swaps on the routed levels"), is signed off: `SIGNOFF PASS
sgf_bank`, 27 groups. The top, after five ECO rounds on its routed database
(run record "ECO on the routed top"), is OPEN on one item: func setup at SS
misses by 3.1 ps on 4 lane-port input paths (`signoff/pending`); hold in
every mode and corner, slew, clocks, levels, DRC, LVS, routing and IR pass.
The RTL is frozen (specification, RTL freeze).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 800 MHz at SS, placed WNS within 5% of the period | bank +0.5 ps, top +0.2 ps (estimated parasitics, ideal clocks) | Routed pass of both levels |
| setup and hold in every mode at SS and FF (signed off) | not signed off at the top. Bank, rebuilt by `make signoff`: met in every mode and corner (setup +14.0 ps, hold +14.1 ps the least; SIGNOFF PASS; was +10.5 and +14.5 ps). Top, in the build before that rebuild: hold met in func, capture and shift at every corner (least +8.2 ps); func setup -3.1 ps at SS on 4 of 5,360 endpoints (`lane_req_addr[124]` into `head_bank[21]_reg`), missed after three attempts; a fourth, in the clock stage, was judged at the global route and taken back (Rebuild by make signoff) | `signoff run` on the bank (Rebuild by make signoff) and on the top (ECO on the routed top) |
| lookup to result at most 8 core cycles | 7 cycles | bench run `test=workload` (`FIGURE lookup_latency 7`) |
| 64-element gather spread over the banks in 16 cycles | 16 cycles | bench run `test=workload` (`FIGURE gather_cycles 16`) |
| about 173,000 placed cells, 64 SRAM macros | 181,687 placed (8 x 20,506 + 17,639), 64 macros; 218,275 routed (8 x 24,454 + 22,643) | Routed pass of both levels; Extracted views and the top's route |
| SLVT at most 35% of cells | bank 1.84% (Rebuild by make signoff), top 6.80% (ECO on the routed top) | own check `check-slvt` |
| hold buffers under 10% of cell area | bank 2.74%, 109.2 of 3,991.5 um2 (Rebuild by make signoff); top 9.59%, 327.8 of 3,417.7 um2 (ECO on the routed top; was 10.10%) | own check `check-hold` |
| shift groups at least 2 ns apart, trees within 0.3 ns | final top, database with placement parasitics: 2,216.7 ps and 104.3 ps at SS, 2,339.5 ps and 66.1 ps at FF; flat with the sign-off's SPEF: 2,203.6 ps and 124.6 ps at SS, 2,299.3 ps and 87.5 ps at FF (pass) | own check `check-spacing` (ECO on the routed top) |
| static IR drop at most 3% per rail, both modes | func: bank 0.367% VDD and 0.442% VSS against 0.6% (Rebuild on a new machine), top 1.43% VDD and 1.22% VSS against 1.8% (pass, sign-off, Threshold swaps on the routed levels). Shift: bank 0.055% VDD and 0.063% VSS, top 0.266% VDD and 0.211% VSS (pass, own check, before the swaps) | `signoff run` on each level; own check `flow/checks/ir_shift.tcl` (Rebuild on a new machine; The top on the rebuilt bank) |
| scan chains within a bank at most 400 flops, balanced within 10% | 12 chains of 352 or 353 flops per bank (final database, Rebuild on a new machine; the same on the bank of "Rebuild by make signoff") | own check `check-chains` |
| scan shift and MBIST pass on the final netlist | scan shift and capture with no unknown flop and the four-state reset pass on both final netlists (bank 8 patterns, 152 s, final database of "Rebuild by make signoff"; top with all eight banks, 104 chains, 2 patterns, 512 s, final database of "ECO on the routed top"); the sign-off command's gate-level runs, MBIST among them, pass 24 of 24 on the bank's and the top's synthesised and final netlists | `make gatesim-scan-top gatesim-reset-top gatesim-scan-bank gatesim-reset-bank`; `signoff run` |
| sign-off of both levels in all three modes | bank SIGNOFF PASS, 28 groups (Rebuild by make signoff, not recorded: `runs/signoff.csv` holds the earlier bank's run). Top OPEN, build before that rebuild: 28 groups pass (among them electrical with no slew pin, clocks, levels, DRC, LVS, IR); slack open on func setup at SS, -3.1 ps (ECO on the routed top) | `signoff run signoff/sgf_bank.toml --record` and `signoff run signoff/mesquite_sgf.toml --record` |
| flat timing across the hierarchy, every mode, SS and FF | top after its fifth ECO round, both final netlists with the sign-off's SPEF files: func SS -3.0 ps on the lane-port paths (paths into the banks +10.5 ps, was -61.0 ps); func FF, capture and shift pass | own check `check-flat` (ECO on the routed top) |
| coverage 90% of lines and branches | bank 100% and 100%, top 99.7% and 99.4% | `signoff run ... --only coverage` |
| mutants 26 of 30 and 14 of 20 in control logic | top 28 of 30 and 19 of 20, bank 28 of 30 and 19 of 20 | `signoff run ... --only mutants` at each level |

## Status

Landed at this commit: the specification, interface and integration
documents, the design review table (DR-1 to DR-12 and the later reviews), the
constraints of both levels in `func`, `capture` and `shift`, the frozen RTL
(with the changes listed in the specification's RTL freeze section), the
self-checking testbench with its reference model (twelve runs), the protocol
models, and the flow of both levels from synthesis to GDS. Both levels have
been routed to GDS and through every group of the sign-off command. The
project's own checks are in place and each was seen failing on a bad input:
SLVT share, hold buffer area, scan chains and groups, group spacing in
shift, flat timing across the hierarchy, shift-mode IR drop with IR maps,
the scan shift and capture simulation and the four-state reset simulation.

`make signoff` builds both levels to GDS and runs the sign-off command and
those checks. Its first run from an empty build folder (run record "Rebuild
by make signoff") stopped in the bank's first ECO round (GRT-0703, since
mended in `flow/eco.tcl`); its second run rebuilt the bank to GDS and views
and the sign-off command passed it (SIGNOFF PASS, 28 groups). The top was
built again up to its route and threshold swaps (`make top-final`); its
first ECO round stopped (below), so `make signoff` has not yet completed end to end,
and the top's figures in the table and in `signoff/pending` are those of the
build before it (run record "ECO on the routed top", on the earlier bank
and with earlier versions of the ECO stage in rounds 1, 2 and 4).

Open, with the cause of each in the run records and a row each in
`signoff/pending`:

- The top after five ECO rounds on its routed database (run record "ECO on
  the routed top"), full sign-off run: OPEN, only on func setup at SS,
  -3.1 ps on 4 of 5,360 endpoints (-6.4 ps in all): lane-port inputs
  through the bank-index hash into the `head_bank` registers, every data
  cell SL, the capturing registers on the lane ports' gated head clocks 43
  to 60 ps before the port budgets' reference register. Threshold swaps and
  ECO sizing in two rounds left -2.8, -2.8 and -3.1 ps. A fourth attempt,
  delay stages ahead of the clock pins of those registers in the clock
  stage, gained 8.5 ps of WNS at the global route but doubled the failing
  endpoints and added 0.53 points of hold buffers, and was taken back (run
  record "Rebuild by make signoff"). Flat timing reads the same paths at
  -3.0 ps; its paths into the banks, -61.0 ps before, now pass (+10.5 ps)
  with a setup margin at the banks' inputs that covers the views' scalar
  constraints (`flow/mesquite_sgf/bank_inputs.tcl`).
- The top of the rebuild has not reached its final database or sign-off:
  routed to 0 markers, extracted and threshold-swapped it reads -42.6 ps at
  SS (30 failing endpoints, the lane-port paths) against -3.8 ps for the
  build before it at the same stage. Its first ECO round stopped three
  times: twice on test-mode hold endpoints that the stage could not handle
  (an output port, a pin with no func hold path; both mended), then in the
  slew repair's load groups (`invalid command name "NULL"`, not yet looked
  into). Five rounds are to run.
- `make signoff` has not completed end to end (above).

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (gate-level simulations), KLayout with its
Python module (GDS streaming and pictures), and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` needs
rumur (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design, bench, coverage and mutants, the bank through global placement with its floorplan, chain and SLVT checks, the top's synthesis, and early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks, gate-level simulations and IR checks |
| `make own-checks`, `make gatesim`, `make ir-maps` | the project's own checks on the final databases and netlists |
| `make sim` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the two Murphi models (outside CI) |
| `make bank-place`, `make top-place` | synthesis, floorplan and placement of each level into `build/` |
| `make bank-final`, `make top-final` | clock tree, global and detailed route, fill, final database, netlist and GDS (stages `*-cts`, `*-grt`, `*-route`); the bank's final database comes from threshold swaps (`bank-vt`) on its second ECO round (`bank-eco`, `bank-eco2`; `BANK_FINAL_SOURCE`), the top's from threshold swaps on the second of its ECO rounds on the routed, threshold-swapped stage, with useful-skew clock pushes between the two (`top-vt`, `top-eco-vt`, `top-push-vt`, `top-eco2-vt`; `TOP_FINAL_SOURCE`, `5_vt` for the stage before any round) |
| `make bank-abstract` | the bank's LEF and Liberty per corner, the top's views of it |
| `klayout -zz -rd gds=... -rd out=... -r scripts/gds_picture.py` | a PNG of a GDS in KLayout's layout view |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, simulation models of the SRAM and two kit cells, gate-level benches in `tb/gl/` |
| `tests/cases/` | directed scenarios read by the testbench |
| `model/` | Murphi protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock, route and ECO scripts per level, and the own checks in `flow/checks/` |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, constraints, design review |
| `runs/` | run table, run records, layout pictures |
