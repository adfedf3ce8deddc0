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

The design is not signed off. This commit carries repairs of the register
block and of the MBIST status, the assertions' test-mode gating, a bank
floorplan that starts at 53% utilisation and a top floorplan with its
columns on one pitch (specification, RTL freeze; run record "Register-block
repair and the 53% bank"). Its bank was laid out to GDS from an empty build
folder (run record "Layout of the repaired design"): 53.4% at the
floorplan, one ECO round and threshold swaps, setup +7.2 ps and hold
+12.7 ps, and `SIGNOFF FAIL sgf_bank`, 26 groups passing and electrical
failing on 6 pins over the slew limit (`signoff/pending`). The top of this
commit was placed, its floorplan rules passed (channels of 11.880 um) and
it was routed on the bank's plan views to 0 violations (a third try, after
two were killed by the machine's memory limit). Threshold swaps on the
final bank views left setup -11.6 ps at SS and hold -4.0 ps at FF in func;
its ECO rounds and its sign-off have not run yet.

Top-level figures in the table below that cite the run record "Rebuild by
make signoff" are of the last complete top layout, built at commit 0c557d4
from the RTL before these repairs, with a bank that started at 41.5% and
top channels of up to 12.204 um. There the top met setup and hold in every
mode and corner (func setup +4.8 ps at SS, hold +1.8 ps at the least) but
ended `SIGNOFF FAIL` on clocks (port skew 71.8 ps against 62.5 ps on 16
port registers, clock-pin slew 62.0 ps against 60 ps at TT on 4 pins) and
electrical (one pin at 338 ps against 320 ps). DRC, LVS, routing, IR,
levels and the gate-level runs passed there.
The RTL is frozen (specification, RTL freeze).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 800 MHz at SS, placed WNS within 5% of the period | bank +0.5 ps, top +0.2 ps (estimated parasitics, ideal clocks) | Routed pass of both levels |
| setup and hold in every mode at SS and FF (signed off) | this commit's bank: setup +7.2 ps at SS, hold +12.7 ps at FF, every mode (slack group passes; run record "Layout of the repaired design"). Last complete layout, both levels met in every mode and corner; top: func setup +4.8 ps at SS (`lane_req_data[101]` into `head_data[101]_reg`), +144.6 ps at FF; hold +5.7 ps on registers and +1.8 ps on the output `ahb_rdata[8]` (capture and shift, FF); the top is not signed off, on clocks and electrical (below). The earlier top ended at -3.1 ps after three attempts on the lane-port paths; the rebuilt one started its ECO rounds at -42.6 ps, and useful-skew delay stages ahead of the clocks of 12 registers (a fifth attempt, `flow/mesquite_sgf/eco_push.tcl`) took the first round's -22.3 ps to +7.3 ps | `signoff run ... --record` on each level (Rebuild by make signoff) |
| lookup to result at most 8 core cycles | 7 cycles | bench run `test=workload` (`FIGURE lookup_latency 7`) |
| 64-element gather spread over the banks in 16 cycles | 16 cycles | bench run `test=workload` (`FIGURE gather_cycles 16`) |
| about 173,000 placed cells, 64 SRAM macros | 181,687 placed (8 x 20,506 + 17,639), 64 macros; 218,275 routed (8 x 24,454 + 22,643) | Routed pass of both levels; Extracted views and the top's route |
| SLVT at most 35% of cells | this commit's bank 1.32% (324 of 24,507; Layout of the repaired design); last complete top 5.74% (1,367 of 23,804; Rebuild by make signoff) | own check `check-slvt` |
| hold buffers under 10% of cell area | this commit's bank 2.63%, 104.8 of 3,984.2 um2 (Layout of the repaired design); last complete top 9.73%, 328.0 of 3,370.9 um2 (Rebuild by make signoff) | own check `check-hold` |
| shift groups at least 2 ns apart, trees within 0.3 ns | final top, database with placement parasitics: 2,182.9 ps and 56.9 ps at SS, 2,311.8 ps and 30.1 ps at FF; flat with the sign-off's SPEF: 2,227.7 ps and 149.3 ps at SS, 2,302.1 ps and 119.9 ps at FF (pass) | own check `check-spacing` (Rebuild by make signoff) |
| static IR drop at most 3% per rail, both modes | func: bank 0.376% VDD and 0.440% VSS against 0.6%, top 1.529% VDD and 1.242% VSS against 1.8% (own maps; the sign-off command's ir group passes at both levels). Shift: bank 0.055% VDD and 0.063% VSS, top 0.260% VDD and 0.211% VSS (pass); all of these of the last complete layout (Rebuild by make signoff). This commit's bank: the sign-off's ir group passes, shift 0.061% VDD and 0.063% VSS (Layout of the repaired design) | `signoff run` on each level; own checks `make check-ir-shift-bank check-ir-shift-top ir-maps` |
| scan chains within a bank at most 400 flops, balanced within 10% | 12 chains of 352 or 353 flops per bank (this commit's bank, Layout of the repaired design); the last complete top's 104 chains hold 215 to 353 flops, 96 of them with lockup latches (Rebuild by make signoff) | own check `check-chains` |
| scan shift and MBIST pass on the final netlist | this commit's bank: scan shift and capture (8 patterns) and the four-state reset pass, the sign-off's gate-level runs 24 of 24 (Layout of the repaired design). Last complete layout: scan shift and capture with no unknown flop and the four-state reset pass on both final netlists (bank 8 patterns, 152 s; top with all eight banks, 104 chains, 2 patterns, 503 s); the sign-off command's gate-level runs, MBIST among them, pass 24 of 24 on each level | `make gatesim-scan-top gatesim-reset-top gatesim-scan-bank gatesim-reset-bank`; `signoff run` (Rebuild by make signoff) |
| sign-off of both levels in all three modes | this commit's bank: SIGNOFF FAIL, 26 groups pass, electrical fails on 6 pins over the slew limit (`signoff/pending`; `signoff run signoff/sgf_bank.toml -j 2 --record`, Layout of the repaired design); this commit's top not yet run. Last complete layout: bank SIGNOFF PASS, 27 groups; top SIGNOFF FAIL, 26 groups pass (among them slack, DRC, LVS, routing, IR, levels, gatesim); clocks and electrical fail and stand in `signoff/pending`, and the slack group failed only on its pending row, since removed | `signoff run signoff/sgf_bank.toml --record` and `signoff run signoff/mesquite_sgf.toml --record` (Rebuild by make signoff) |
| flat timing across the hierarchy, every mode, SS and FF | final top, both final netlists with the sign-off's SPEF files: func SS -36.8 ps on paths from `head_wait` registers into `u_bank7`'s registers (fail; the earlier top read -3.0 ps); func FF, capture and shift pass | own check `check-flat` (Rebuild by make signoff) |
| coverage 90% of lines and branches | this commit: bank 100% and 100%, top 99.7% and 99.5% | `make ci` on a clean clone at commit 18009c7 (Layout of the repaired design) |
| mutants 26 of 30 and 14 of 20 in control logic | this commit: top 28 of 30 and 19 of 20, bank 29 of 30 and 20 of 20 | `make ci` at commit 18009c7 (top); the bank's full sign-off run (Layout of the repaired design) |
| banks at 53% starting utilisation | this commit's bank: 53.4% at the floorplan (core 96.98 x 97.20 um), 56.1% after placement, laid out to GDS. The last complete layout started at 41.5%, because its floorplan counted the SRAMs with their halos | bank run of this commit (Layout of the repaired design) |
| channels between banks at most 12 um | this commit: 11.880 um, every channel, in the placed top (not yet at GDS). Last complete layout: 11.772, 12.204 and 12.204 um (miss, `signoff/pending`) | floorplan rule check `make top-check-floorplan CHECK_STAGE=3_place` (Layout of the repaired design) |

## Status

Landed at this commit: the specification, interface and integration
documents, the design review table (DR-1 to DR-12 and the later reviews), the
constraints of both levels in `func`, `capture` and `shift`, the frozen RTL
(with the changes listed in the specification's RTL freeze section), the
self-checking testbench with its reference model (twelve runs), the protocol
models, and the flow of both levels from synthesis to GDS. Both levels of the
last complete layout (commit 0c557d4) were routed to GDS and run through every
group of the sign-off command. The project's own checks are in place and each
was seen failing on a bad input: floorplan rules, SLVT share, hold buffer area, scan chains and groups, group spacing in
shift, flat timing across the hierarchy, shift-mode IR drop with IR maps,
the scan shift and capture simulation and the four-state reset simulation.

`make signoff` builds both levels to GDS and runs the sign-off command and
those checks. From an empty build folder (run record "Rebuild by make
signoff") its steps have each run, as separate commands over two runs of
the flow with the flow's code changing between them: the bank's stages,
views and sign-off in the first, the top's ECO rounds, final database, GDS
and sign-off, the own checks, the gate-level simulations and the IR checks
in the second. The script as one command has not yet run end to end.

Open (the figures of the misses stand in `signoff/pending`):

- The top of this commit: its ECO rounds on the final bank views from its
  routed, threshold-swapped stage (setup -11.6 ps, hold -4.0 ps in func),
  GDS from the last round, the sign-off command and the own checks (run
  record "Layout of the repaired design"). Its detailed route needs about
  40 GB and cannot run beside another detailed route.
- Bank of this commit, electrical: 6 pins over the 0.32 ns slew limit at
  SS, worst `_18846_/B` at 0.383 ns; the flow has no repair of single nets
  on the routed bank after its ECO round.
- Bank of this commit, floorplan rule check on the placed database: 2,910
  supply pins of placement-repair buffers are open until the routed stage
  connects them (the check fails on them at `3_place`).
- Top, clocks, in the last complete layout (run record "Rebuild by make
  signoff"): port skew in func at SS 71.8 ps at `head_age[25]_reg/CLK`
  against 62.5 ps (16 of 1,529 port registers, all late, on three clock
  leaves that each add 37 to 39 ps), and clock-pin slew at TT 62.0 ps
  against 60 ps at `tail_slot[4]_reg/CLK` (4 pins). The flow has no repair
  of a routed tree's leaves beyond threshold swaps.
- Top, electrical, in the last complete layout: one pin over the 0.32 ns
  slew limit at SS, `_11981_/Y` at 0.338 ns.
- Flat timing (own check), in the last complete layout: func SS -36.8 ps on
  paths from the top's `head_wait` registers into `u_bank7`'s registers,
  which the bank's views pass at the top; the bank-input pass left 38
  inputs under their margin (`flow/mesquite_sgf/bank_inputs.tcl`).
- The lane-port setup at SS is met in the last complete layout (+4.8 ps) by
  delay stages ahead of the clocks of the registers that still missed after
  the first ECO round (`flow/mesquite_sgf/eco_push.tcl`); one run of it
  stands behind that figure.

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
| `make signoff` | both levels to GDS, the sign-off command on each, the floorplan rule check of both placed levels, then the own checks, gate-level simulations and IR checks |
| `make bank-check-floorplan`, `make top-check-floorplan` | floorplan and scan rules on a level's placed database (`CHECK_STAGE`, `3_gplace` by default): utilisation, keep-outs, pin sides, orientation, channels, fence members, chains, routing layers |
| `make own-checks`, `make gatesim`, `make ir-maps` | the project's own checks on the final databases and netlists |
| `make sim` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the two Murphi models (outside CI) |
| `make bank-place`, `make top-place` | synthesis, floorplan and placement of each level into `build/` |
| `make bank-final`, `make top-final` | clock tree, global and detailed route, fill, final database, netlist and GDS (stages `*-cts`, `*-grt`, `*-route`); the bank's final database comes from threshold swaps (`bank-vt`) on its second ECO round (`bank-eco`, `bank-eco2`; `BANK_FINAL_SOURCE`; `BANK_VT_FROM=5_eco` takes the first round's), the top's from threshold swaps on the second of its ECO rounds on the routed, threshold-swapped stage, with useful-skew clock pushes between the two (`top-vt`, `top-eco-vt`, `top-push-vt`, `top-eco2-vt`; `TOP_FINAL_SOURCE`, `5_vt` for the stage before any round) |
| `make bank-abstract` | the bank's LEF and Liberty per corner from its final database, the top's views of it from the threshold swaps of the routed top onwards |
| `make bank-plan-views` | the same views from the bank's clock-tree stage (`BANK_PLAN_SOURCE`), on which the top runs from its floorplan to its detailed route while the bank is routed; `make bank-views-match` checks that the plan and final LEFs are the same before the top's threshold swaps |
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
