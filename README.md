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

![GDS of the top level, metal 3 to 7](runs/mesquite_sgf_relayout_gds.png)

The design is not signed off. Both levels were laid out to GDS from the
repaired RTL and floorplans (run record "Layout of the repaired design").
The top was then laid out again from its floorplan on a repaired flow (run
record "Top relayout with the flow repairs"):
- hold repair with the kit's hold cell;
- repeaters ahead of parted clock leaves;
- buffers beside the drivers of routed nets of four loads or fewer near
  the slew limit;
- sizing of the paths into bank inputs and the bank-input threshold-swap
  pass in every swap stage;
- a closing hold repair in the ECO round;
- a slew stage of single routed nets.

The bank: setup +6.9 ps at SS, hold +12.5 ps at FF, and
`SIGNOFF PASS sgf_bank` with 27 groups.

The top: setup +7.2 ps at SS and hold +6.6 ps at FF in func on the flow's
extraction, and hold buffers at 7.04% of cell area. Its sign-off
(`SIGNOFF OPEN`, 27 groups passing) passes slack (func setup +10.5 ps at SS, hold +0.5 ps at the least, in capture and shift at FF), but clocks and
electrical stand in `signoff/pending`:
- clocks: clock-pin slew at TT 104.15 ps on 60 of 1,829 pins, on lane-port leaves that the clock
  stage's placement estimate reads as faster than they route;
- electrical: 6 pins over the slew limit, worst 0.4005 ns, on nets along
  the strip under bank 7, where the slew stage's buffers were legalised
  beside their drivers.

The own checks pass, except flat timing in shift at FF: hold -4.5 ps on a lane port's input path, where the sign-off reads +4.7 ps. The bank's placement stage does not connect the supplies of
its repair buffers, so the floorplan rule check fails on the placed bank.
The RTL is frozen (specification, RTL freeze).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 800 MHz at SS, placed WNS within 5% of the period | bank +7.9 ps, top +68.5 ps after placement (estimated parasitics, ideal clocks) | placement stage of each level (Layout of the repaired design; the top's placement in Top relayout with the flow repairs is the same) |
| setup and hold in every mode at SS and FF (signed off) | bank: setup +6.9 ps at SS, hold +12.5 ps at FF, every mode (signed off). Top: setup +7.2 ps at SS and hold +6.6 ps at FF in func on the flow's extraction; the sign-off's slack group passes its 45 items in every mode and corner (func setup +10.5 ps at SS, hold +0.5 ps at the least, in capture and shift at FF), but the top is not signed off (clocks and electrical, below) | `signoff run ... --record` on each level (Layout of the repaired design; Top relayout with the flow repairs) |
| lookup to result at most 8 core cycles | 7 cycles | bench run `test=workload` (`FIGURE lookup_latency 7`) |
| 64-element gather spread over the banks in 16 cycles | 16 cycles | bench run `test=workload` (`FIGURE gather_cycles 16`) |
| about 173,000 placed cells, 64 SRAM macros | 181,453 placed (8 x 20,534 + 17,181), 64 macros; 218,163 routed (8 x 24,517 + 22,027) | placement and final stages of each level (Layout of the repaired design; Top relayout with the flow repairs) |
| SLVT at most 35% of cells | bank 1.32% (324 of 24,517), top 7.78% (1,714 of 22,027) | own check `check-slvt` (Layout of the repaired design; Top relayout with the flow repairs) |
| hold buffers under 10% of cell area | bank 2.63% (104.8 of 3,985.6 um2); top 7.04% (3,663 buffers, 216.4 of 3,075.4 um2), its hold repairs taking the kit's hold cell `HB1xp67` | own check `check-hold` (Layout of the repaired design; Top relayout with the flow repairs) |
| shift groups at least 2 ns apart, trees within 0.3 ns | top database: 2,254.0 ps and 100.4 ps at SS, 2,340.5 ps and 65.1 ps at FF; flat with the sign-off's SPEF: 2,240.2 ps and 66.9 ps at SS, 2,299.7 ps and 64.6 ps at FF (pass) | own check `check-spacing` (Top relayout with the flow repairs) |
| static IR drop at most 3% per rail, both modes | func: bank 0.449% VDD and 0.427% VSS against 0.6%, top 1.623% VDD and 1.512% VSS against 1.8%; shift: bank 0.061% VDD and 0.062% VSS, top 0.276% VDD and 0.257% VSS (own maps, pass); the sign-off's ir group passes at both levels | `signoff run` on each level; own checks `make check-ir-shift-bank check-ir-shift-top ir-maps` (Layout of the repaired design; Top relayout with the flow repairs) |
| scan chains within a bank at most 400 flops, balanced within 10% | 12 chains of 352 or 353 flops per bank; the top's 104 chains hold 216 to 353 flops, 96 of them with lockup latches | own check `check-chains` (Top relayout with the flow repairs) |
| scan shift and MBIST pass on the final netlist | scan shift and capture with no unknown flop and the four-state reset pass on both final netlists (bank 8 patterns, 146 s for both runs; top with all eight banks, 104 chains, 2 patterns, 475 s, reset 42 s); the sign-off's gate-level runs, MBIST among them, pass 24 of 24 on each level | `make gatesim-scan-top gatesim-reset-top gatesim-scan-bank gatesim-reset-bank`; `signoff run` (Layout of the repaired design; Top relayout with the flow repairs) |
| sign-off of both levels in all three modes | bank: `SIGNOFF PASS sgf_bank`, 27 groups. Top: `SIGNOFF OPEN mesquite_sgf (not signed off)`, 27 groups passing (slack in every mode and corner: func setup +10.5 ps at SS, hold +0.5 ps at the least, in capture and shift at FF); clocks (clock-pin slew at TT 104.15 ps against 60 ps at `head_age[19]_reg/CLK`, 60 of 1,829 pins) and electrical (6 pins over 0.32 ns at SS, worst `wire13726/A` 0.4005 ns) fail and stand in `signoff/pending` | `signoff run signoff/sgf_bank.toml -j 3 --record` (Layout of the repaired design), `signoff run signoff/mesquite_sgf.toml -j 8 --record` (Top relayout with the flow repairs) |
| flat timing across the hierarchy, every mode, SS and FF | both final netlists with the sign-off's SPEF files: func SS setup +7.0 ps (bank registers +7.0 ps), func FF setup +144.1 ps and hold +6.6 ps, capture SS setup +0.0 ps and capture FF hold +0.5 ps, shift SS hold +20.3 ps; shift FF hold -4.5 ps from `lane_req_valid[2]` into `u_lane_port2.insert_valid_reg` (fail; the sign-off's slack group reads +4.7 ps on that path, its port budget counting from a later reference register) | own check `check-flat` (Top relayout with the flow repairs) |
| coverage 90% of lines and branches | bank 100% and 100%, top 99.7% (703 of 705) and 99.5% (210 of 211) (Layout of the repaired design; the coverage group passes again on the same RTL and bench) | the sign-off's coverage group on each level (Layout of the repaired design; Top relayout with the flow repairs) |
| mutants 26 of 30 and 14 of 20 in control logic | bank 29 of 30 and 20 of 20, top 28 of 30 and 19 of 20 | the sign-off's mutants group on each level (Layout of the repaired design; Top relayout with the flow repairs) |
| banks at 53% starting utilisation | 53.4% at the floorplan (core 96.98 x 97.20 um), 56.1% after placement | bank floorplan and placement (Layout of the repaired design) |
| channels between banks at most 12 um | 11.880 um, every channel, in the placed top from which the final one grew | floorplan rule check `make top-check-floorplan CHECK_STAGE=3_place` (Top relayout with the flow repairs) |

## Status

Landed at this commit: the specification, interface and integration
documents, the design review table (DR-1 to DR-12 and the later reviews), the
constraints of both levels in `func`, `capture` and `shift`, the frozen RTL
(with the changes listed in the specification's RTL freeze section), the
self-checking testbench with its reference model (twelve runs), the protocol
models, and the flow of both levels from synthesis to GDS. Both levels of
this commit's design were routed to GDS and run through every group of the
sign-off command: the bank in the run record "Layout of the repaired
design", the top on this commit's flow in the run record "Top relayout with
the flow repairs". The project's own checks are in place and each was seen
failing on a bad input: floorplan rules, SLVT share, hold buffer area, scan chains and groups, group spacing in
shift, flat timing across the hierarchy, shift-mode IR drop with IR maps,
the scan shift and capture simulation and the four-state reset simulation.

`make signoff` builds both levels to GDS and runs the sign-off command and
those checks. From an empty build folder (run record "Rebuild by make
signoff") its steps have each run, as separate commands over two runs of
the flow with the flow's code changing between them: the bank's stages,
views and sign-off in the first, the top's ECO rounds, final database, GDS
and sign-off, the own checks, the gate-level simulations and the IR checks
in the second. The script as one command has not yet run end to end.

Open (the figures of the sign-off's misses stand in `signoff/pending`):

- Top, clocks: clock-pin slew at TT 104.15 ps against 60 ps at
  `head_age[19]_reg/CLK`, 60 of 1,829 pins, in every mode. They sit on
  lane-port clock leaves whose registers stand 50 to 70 um from the leaf
  buffer (`clknet_4_10__leaf_u_lane_port2.head_clk`, 107.3 ps at SS on the
  flow's extraction). The clock stage parts leaves on its placement estimate,
  which reads them as faster than they route. A stage that parts them on the
  routed wires (`flow/mesquite_sgf/clock_leaves.tcl`) was probed without
  routing and is outside the chain.
- Top, electrical: 6 pins over the 0.32 ns slew limit at SS, worst
  `wire13726/A` at 0.4005 ns, on two-pin nets along the strip under bank 7.
  The slew stage's buffers for them stood inside the bank's footprint and
  were legalised beside their drivers; such nets need the ECO round's
  repeaters at the channel turns.
- The bank's floorplan rule check on the placed database: 2,910 supply
  pins of placement-repair buffers are open until the routed stage connects
  them, so the check fails at `3_place` and `make signoff`'s floorplan step
  with it. A global connection at the end of the bank's placement stage
  passes every rule, and leaves the bank's plan views byte for byte the same
  (run record "Top relayout with the flow repairs"). It starts the bank
  again from placement, and so the top's threshold swaps and ECO round on
  the new views. That relayout of the bank has not run to its end, and the
  bank's placement stage in this commit is unchanged.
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
| `make bank-final`, `make top-final` | clock tree, global and detailed route, fill, final database, netlist and GDS (stages `*-cts`, `*-grt`, `*-route`). The bank's final database comes from its slew repair of single nets and the threshold swaps after it (`bank-slew`), which follow the threshold swaps (`bank-vt`) of its first ECO round (`bank-eco`; `BANK_VT_FROM=5_eco2` takes a second round, `bank-eco2`; `BANK_FINAL_SOURCE`). The top's comes from its slew repair of single routed nets and the threshold swaps after it (`top-slew`), which follow the threshold swaps of the hold buffers and bank-input paths (`top-hbuf-vt`) after the threshold swaps of its first ECO round on the routed, threshold-swapped stage (`top-vt`, `top-eco-vt`); `TOP_FINAL_SOURCE` names another stage (`5_vt` for the stage before any round) |
| `make bank-abstract` | the bank's LEF and Liberty per corner from its final database, the top's views of it from the threshold swaps of the routed top onwards |
| `make bank-plan-views` | the same views from the bank's clock-tree stage (`BANK_PLAN_SOURCE`), on which the top runs from its floorplan to its detailed route while the bank is routed; `make bank-views-match` checks that the plan and final LEFs are the same before the top's threshold swaps |
| `klayout -zz -rd gds=... -rd out=... -r scripts/gds_picture.py` | a PNG of a GDS in KLayout's layout view |

Stages outside the default chain, which the present layout does not use, stay in the flow:

| stage | script | last run |
|---|---|---|
| `top-push-vt` (`TOP_HBUF_FROM=5_push_vt`): useful-skew clock pushes on the lane-port input paths | `flow/mesquite_sgf/eco_push.tcl` | commit a8a522a (run record "Layout of the repaired design") |
| `top-eco2-vt`: a second ECO round after the pushes | `flow/mesquite_sgf/eco.tcl` | commit 0c557d4 (run record "Rebuild by make signoff") |
| `top-grt-capture` (`TOP_ROUTE_SOURCE=5_grt_capture`): capture-mode hold on the global route | `flow/mesquite_sgf/capture_hold.tcl` | commit 7195d36 (run record "Threshold swaps on the routed levels"); its detailed route did not end |
| `top-clk` (`TOP_FINAL_SOURCE=5_clk_vt`): clock leaves parted on the routed wires | `flow/mesquite_sgf/clock_leaves.tcl` | probed without routing at commit 90e6195 (run record "Top relayout with the flow repairs") |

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
