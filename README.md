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

The design is not signed off. Both levels are placed; clock trees, routing,
GDS and the full sign-off run are not built yet (see Status).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 800 MHz at SS, placed WNS within 5% of the period | bank +3.5 ps, top +0.7 ps (estimated parasitics, ideal clocks); a trial global route reads about 200 ps worse | First placement of both levels |
| setup and hold in every mode at SS and FF (signed off) | not run: needs routed layouts | |
| lookup to result at most 8 core cycles | 7 cycles | bench run `test=workload` (`FIGURE lookup_latency 7`) |
| 64-element gather spread over the banks in 16 cycles | 16 cycles | bench run `test=workload` (`FIGURE gather_cycles 16`) |
| about 173,000 placed cells, 64 SRAM macros | 176,579 cells (8 x 20,000 + 16,579), 64 macros | First placement of both levels |
| SLVT at most 35% of cells | bank 1.0%, top 0.5% (placed) | First placement of both levels |
| hold buffers under 10% of cell area | not run: no hold repair yet | |
| shift groups at least 2 ns apart | not run: no clock tree yet | |
| static IR drop at most 3% per rail, both modes | not run | |
| scan chains within a bank at most 400 flops, balanced within 10% | 12 chains of 333 or 334 flops per bank (stitched after placement, not yet simulated) | bank placement, `scan_chains.rpt` |
| scan shift and MBIST pass on the final netlist | MBIST passes on RTL (bench runs `mbist_traffic`, `mbist_stuck`); netlist runs not built | |
| sign-off of both levels in all three modes | not run | |

## Status

Landed: the specification, interface and integration documents, the design
review table, the constraints of both levels in the modes `func`, `capture`
and `shift`, the full RTL, the self-checking testbench with its reference
model (twelve runs, all passing), the protocol models, and the flow of both
levels through detailed placement with scan flops, clock gates, bank
abstracts and the floorplan rule check.

The mutant check passes (26 of 30 caught, 17 of 20 in control logic, run of
`signoff run signoff/mesquite_sgf.toml --only mutants` on the final bench), so
`signoff/pending` holds no row yet. A trial global route, by a script
outside the flow, reads about 200 ps worse than placement at both levels
(run record "First placement of both levels"). Not built yet: clock tree synthesis,
routing, GDS, parasitic extraction, the hand-off views, the project's own
checks for flat timing, hold buffer area, group arrival spacing, shift-mode
IR drop, scan shift simulation and MBIST on the final netlist, and `make
signoff`. RTL freeze has not been declared.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`. `make model` needs rumur (Debian package
`rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 31 minutes on 6 cores): sign-off of design and bench at both levels, mutants, the bank through global placement, the top's synthesis, early sign-off of both levels, and the floorplan rules |
| `make sim` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the two Murphi models (outside CI) |
| `make bank-place`, `make top-place` | synthesis, floorplan and placement of each level into `build/` |
| `make bank-abstract` | the bank's LEF and Liberty per corner, the top's views of it |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, simulation models of the SRAM and two kit cells |
| `tests/cases/` | directed scenarios read by the testbench |
| `model/` | Murphi protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, constraints, design review |
| `runs/` | run table, run records, layout pictures |
