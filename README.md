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
repair and the 53% bank"). Both levels of it were laid out to GDS (run
record "Layout of the repaired design"). The bank started at 53.4% at the
floorplan and went through one ECO round, threshold swaps and a slew
repair of single nets: setup +6.9 ps at SS, hold +12.5 ps at FF, and
`SIGNOFF PASS sgf_bank` with 27 groups. The top (channels of 11.880 um)
went through one ECO round and threshold swaps, the last of them on the
hold buffers of the lane-port paths: setup +5.1 ps at SS and hold +5.8 ps
at FF in func on the flow's extraction, and its sign-off (`SIGNOFF OPEN`, 27 groups passing)
passes slack (func setup +11.0 ps at SS), DRC, LVS, routing, IR,
crossings, levels and the gate-level runs, but fails on clocks (clock-pin slew at TT on 53 pins behind one split clock leaf) and
electrical (6 pins over the slew limit), which stand in `signoff/pending`.
The own checks fail on the top's hold-buffer share (10.38% against 10%)
and on flat func timing at SS into the banks (-38.0 ps).
The RTL is frozen (specification, RTL freeze).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 800 MHz at SS, placed WNS within 5% of the period | bank +7.9 ps, top +68.5 ps after placement (estimated parasitics, ideal clocks) | placement stage of each level (Layout of the repaired design) |
| setup and hold in every mode at SS and FF (signed off) | bank: setup +6.9 ps at SS, hold +12.5 ps at FF, every mode (signed off). Top: setup +5.1 ps at SS and hold +5.8 ps at FF in func on the flow's extraction; the sign-off's slack group passes its 45 items in every mode and corner, but the top is not signed off (clocks and electrical, below). The lane-port input paths missed by 8.8 ps after the ECO round; clock pushes (`flow/mesquite_sgf/eco_push.tcl`) could not reach the worst of them, whose clocks already arrived 40 to 49 ps after the port registers' mean, and threshold swaps of the hold buffers on those paths (`flow/mesquite_sgf/vt_hold_buffers.tcl`) met them | `signoff run ... --record` on each level (Layout of the repaired design) |
| lookup to result at most 8 core cycles | 7 cycles | bench run `test=workload` (`FIGURE lookup_latency 7`) |
| 64-element gather spread over the banks in 16 cycles | 16 cycles | bench run `test=workload` (`FIGURE gather_cycles 16`) |
| about 173,000 placed cells, 64 SRAM macros | 181,453 placed (8 x 20,534 + 17,181), 64 macros; 219,144 routed (8 x 24,517 + 23,008) | placement and final stages of each level (Layout of the repaired design) |
| SLVT at most 35% of cells | bank 1.32% (324 of 24,517), top 6.24% (1,436 of 23,008) | own check `check-slvt` (Layout of the repaired design) |
| hold buffers under 10% of cell area | bank 2.63% (104.8 of 3,985.6 um2); top 10.38% (4,873 buffers, 327.7 of 3,157.2 um2), a miss: the ECO round swapped 1,575 hold buffers to the smaller `HB1xp67` (11.03% to 10.38%) and refused 1,083 on setup or slew; the earlier top of commit 0c557d4 reached 9.73% the same way | own check `check-hold` (Layout of the repaired design) |
| shift groups at least 2 ns apart, trees within 0.3 ns | top database: 2,223.1 ps and 100.4 ps at SS, 2,312.5 ps and 65.1 ps at FF; flat with the sign-off's SPEF: 2,253.8 ps and 22.8 ps at SS, 2,332.8 ps and 33.1 ps at FF (pass) | own check `check-spacing` (Layout of the repaired design) |
| static IR drop at most 3% per rail, both modes | func: bank 0.449% VDD and 0.427% VSS against 0.6%, top 1.623% VDD and 1.512% VSS against 1.8%; shift: bank 0.061% VDD and 0.062% VSS, top 0.276% VDD and 0.257% VSS (own maps, pass); the sign-off's ir group passes at both levels | `signoff run` on each level; own checks `make check-ir-shift-bank check-ir-shift-top ir-maps` (Layout of the repaired design) |
| scan chains within a bank at most 400 flops, balanced within 10% | 12 chains of 352 or 353 flops per bank; the top's 104 chains hold 216 to 353 flops, 96 of them with lockup latches | own check `check-chains` (Layout of the repaired design) |
| scan shift and MBIST pass on the final netlist | scan shift and capture with no unknown flop and the four-state reset pass on both final netlists (bank 8 patterns, 146 s for both runs; top with all eight banks, 104 chains, 2 patterns, 441 s, reset 44 s); the sign-off's gate-level runs, MBIST among them, pass 24 of 24 on each level | `make gatesim-scan-top gatesim-reset-top gatesim-scan-bank gatesim-reset-bank`; `signoff run` (Layout of the repaired design) |
| sign-off of both levels in all three modes | bank: `SIGNOFF PASS sgf_bank`, 27 groups. Top: `SIGNOFF OPEN mesquite_sgf (not signed off)`, 27 groups pass (slack in every mode and corner: func setup +11.0 ps at SS, hold +1.4 ps at the least, capture and shift at FF; constrained, DRC, LVS, routing, IR, crossings, levels, gatesim 24 of 24); clocks (clock-pin slew at TT 103.95 ps against 60 ps at `head_age[19]_reg/CLK`, 53 of 1,829 pins) and electrical (6 pins over 0.32 ns at SS, worst `place10808/A` 0.376 ns) fail and stand in `signoff/pending` | `signoff run signoff/sgf_bank.toml -j 3 --record`, `signoff run signoff/mesquite_sgf.toml -j 10 --record` (Layout of the repaired design) |
| flat timing across the hierarchy, every mode, SS and FF | both final netlists with the sign-off's SPEF files: func SS -38.0 ps into bank registers (fail); func FF +163.0 ps setup and +5.8 ps hold; capture and shift pass (hold at least +1.4 ps at FF, setup at least +0.0 ps at SS) | own check `check-flat` (Layout of the repaired design) |
| coverage 90% of lines and branches | bank 100% and 100%, top 99.7% (703 of 705) and 99.5% (210 of 211) | the sign-off's coverage group on each level (Layout of the repaired design) |
| mutants 26 of 30 and 14 of 20 in control logic | bank 29 of 30 and 20 of 20, top 28 of 30 and 19 of 20 | the sign-off's mutants group on each level (Layout of the repaired design) |
| banks at 53% starting utilisation | 53.4% at the floorplan (core 96.98 x 97.20 um), 56.1% after placement | bank floorplan and placement (Layout of the repaired design) |
| channels between banks at most 12 um | 11.880 um, every channel, in the top of this layout (its placed database, from which the final one grew) | floorplan rule check `make top-check-floorplan CHECK_STAGE=3_place` (Layout of the repaired design) |

## Status

Landed at this commit: the specification, interface and integration
documents, the design review table (DR-1 to DR-12 and the later reviews), the
constraints of both levels in `func`, `capture` and `shift`, the frozen RTL
(with the changes listed in the specification's RTL freeze section), the
self-checking testbench with its reference model (twelve runs), the protocol
models, and the flow of both levels from synthesis to GDS. Both levels of
this commit's design were routed to GDS and run through every group of the
sign-off command (run record "Layout of the repaired design"). The project's own checks are in place and each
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

- Top, clocks: clock-pin slew at TT 103.95 ps against 60 ps at
  `head_age[19]_reg/CLK`, 53 of 1,829 pins, in every mode, behind the
  clock leaf that the ECO round split (`clkbuf_leaf_9_group_clk[0]_regs_split`,
  its input at 0.320 ns at FF, one of 13 loads of a repeater on the clock
  net, `wire14089`). The ECO round's slew repair leaves clock
  nets alone, and the flow has no repair of a routed tree's leaves beyond
  threshold swaps.
- Top, electrical: 6 pins over the 0.32 ns slew limit at SS, worst
  `place10808/A` at 0.376 ns, on a bank output (`u_bank7/rsp_data[58]`).
  The bank's slew stage (`flow/sgf_bank/slew.tcl`)
  has no counterpart at the top yet.
- Top, hold buffers (own check): 10.38% of cell area against under 10%
  (4,873 buffers); no stage removes hold buffers that the routed timing no
  longer needs.
- Flat timing (own check): func SS -38.0 ps on paths into bank registers,
  which the bank's views pass at the top; the ECO round's bank-input pass
  left 51 inputs under their margin (`flow/mesquite_sgf/bank_inputs.tcl`).
- The top's layout was built with the func constraints before their last
  change: the setup exception on the scan inputs now ends at the core
  clock's endpoints, so that the one chain that starts in the register
  block (`scan_in[96]` into `u_regs.waiting[1]_reg/SI`) keeps the
  clk-to-hclk bound. The flow had that path false for setup; the top's
  stages rebuild from the floorplan on the new text.
- The bank's floorplan rule check on the placed database: 2,910 supply
  pins of placement-repair buffers are open until the routed stage connects
  them (the check fails on them at `3_place`).
- The top's detailed route needs about 40 GB and cannot run beside another
  detailed route on this machine.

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
| `make bank-final`, `make top-final` | clock tree, global and detailed route, fill, final database, netlist and GDS (stages `*-cts`, `*-grt`, `*-route`). The bank's final database comes from its slew repair of single nets and the threshold swaps after it (`bank-slew`), which follow the threshold swaps (`bank-vt`) of its first ECO round (`bank-eco`; `BANK_VT_FROM=5_eco2` takes a second round, `bank-eco2`; `BANK_FINAL_SOURCE`). The top's comes from threshold swaps of the hold buffers on short setup paths (`top-hbuf-vt`) after the threshold swaps of its first ECO round on the routed, threshold-swapped stage (`top-vt`, `top-eco-vt`); `TOP_HBUF_FROM=5_push_vt` takes them after the useful-skew clock pushes (`top-push-vt`), `top-eco2-vt` is a second round after those, and `TOP_FINAL_SOURCE` names the stage (`5_vt` for the stage before any round) |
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
