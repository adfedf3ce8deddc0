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

The design is not signed off. In the routed pass the bank went to GDS and
through the sign-off command's layout, decks and timing groups (routing,
DRC and LVS clean; timing, slew, clock slew and func IR drop missed, with
no ECO stage yet). The top went through global route; its detailed route was
stopped in its second pass, so the top has no GDS and no sign-off run yet
(see Status and the run record "Routed pass of both levels"). The RTL is
frozen (specification, RTL freeze).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 800 MHz at SS, placed WNS within 5% of the period | bank +0.5 ps, top +0.2 ps (estimated parasitics, ideal clocks) | Routed pass of both levels |
| setup and hold in every mode at SS and FF (signed off) | not signed off. Routed bank, before any ECO: func setup -92.5 ps at SS (259 endpoints), hold -29.7 ps at FF in every mode (33 endpoints, scan links). Top at global route: WNS -60.1 ps (a scan input at its 200 ps func budget, lane age and address inputs), hold -3.3 ps | `signoff run signoff/sgf_bank.toml --only layout,decks,timing`; Routed pass of both levels |
| lookup to result at most 8 core cycles | 7 cycles | bench run `test=workload` (`FIGURE lookup_latency 7`) |
| 64-element gather spread over the banks in 16 cycles | 16 cycles | bench run `test=workload` (`FIGURE gather_cycles 16`) |
| about 173,000 placed cells, 64 SRAM macros | 181,691 placed (8 x 20,506 + 17,643), 64 macros; 218,535 after clock trees and repair at global route (8 x 24,454 + 22,903) | Routed pass of both levels |
| SLVT at most 35% of cells | bank 1.76% (final database), top 1.88% (global route) | own check `check-slvt` |
| hold buffers under 10% of cell area | bank 2.91% (final database), top 8.83% (global route) | own check `check-hold` |
| shift groups at least 2 ns apart, trees within 0.3 ns | missed: group 0 to 1 spacing 1,049.0 ps, tree spread 1,214.3 ps, at SS, because the `hclk` multiplexer takes group 0's root net as a sink of group 0's tree in the test modes | own check `check-spacing` on the top's global-routed database (Routed pass of both levels) |
| static IR drop at most 3% per rail, both modes | func misses: routed bank 1.41% VDD and 1.77% VSS against 0.6% (sign-off command, workload power 50.8 mW); top 10.3% against 1.8% (first pass, estimated activity). Shift passed in the first pass (bank 0.21%, top 1.37%) and was not rerun | `signoff run signoff/sgf_bank.toml --only layout,decks,timing`; IR record "Static IR drop in shift and func" |
| scan chains within a bank at most 400 flops, balanced within 10% | 12 chains of 352 or 353 flops per bank (final database) | own check `check-chains` |
| scan shift and MBIST pass on the final netlist | scan shift and capture (8 patterns, no unknown flop) and the four-state reset pass on the bank's final netlist; MBIST passes in the bench (RTL) only; no final top netlist yet | `make gatesim-scan-bank gatesim-reset-bank` (Routed pass of both levels) |
| sign-off of both levels in all three modes | bank, layout, decks and timing groups in all three modes at SS, TT and FF: 12 checks pass (placement, grid, macros, routing, DRC, LVS, power, corners, parasitics, SDC, constrained, exceptions); slack, electrical, clocks and IR fail. Top not run (not routed) | `signoff run signoff/sgf_bank.toml --only layout,decks,timing` (Routed pass of both levels) |
| coverage 90% of lines and branches | bank 100% and 100%, top 99.7% and 99.4% | `signoff run ... --only coverage` |
| mutants 26 of 30 and 14 of 20 in control logic | top 28 of 30 and 19 of 20, bank 28 of 30 and 19 of 20 | `signoff run ... --only mutants` at each level |

## Status

Landed at this commit: the specification, interface and integration
documents, the design review table (DR-1 to DR-12 and the later reviews), the
constraints of both levels in `func`, `capture` and `shift`, the frozen RTL,
the self-checking testbench with its reference model (twelve runs, 24 s
together), the protocol models, and the flow of both levels. Synthesis,
placement, clock trees and global routing with repair have run at both
levels; detailed routing, fill, the final database, GDS streaming and the
views at the bank. The ECO stage has run once and stopped in hold repair. The project's own checks
are in place and each was seen failing on a bad input: SLVT share, hold
buffer area, scan chains and groups, group spacing in shift, flat timing
across the hierarchy, shift-mode IR drop with IR maps, the scan shift and
capture simulation and the four-state reset simulation. `make signoff`
builds both levels to GDS and runs the sign-off command and those checks; it
has not been run end to end.

Open, with the cause of each in the run records and a row each in
`signoff/pending`:

- The routed bank has not been through the ECO stage (its one run stopped
  with RSZ-0074 in hold repair), and the flow's own timer reads the bank's
  worst sign-off path 518 ps better than the sign-off command (cause not
  found). The sign-off command
  finds func setup -92.5 ps at SS (a stage-3 set register to a window entry's
  clock-gate enable), hold -29.7 ps at FF on scan links, 462 pins over the
  slew limit at SS, clock slew up to 196 ps at TT, and func IR drop of 1.77%
  against 0.6%. Its function, logic and project groups were not run on the
  routed bank.
- The top has no routed layout: its detailed route left 15,629 markers
  after its first pass and was stopped in its second.
- The bank's global route needs the four complex gates that synthesis leaves
  out at the top: without them its M4 overflowed beside the register files'
  pin edges. With them it met the tree at +2.2 ps and global route at
  -88.4 ps, with a -40.7 ps hold miss on a scan link.
- The top misses timing at global route by 60.1 ps: a `scan_in` port to a
  bank at the 200 ps func budget across 450 um, and the lane age and address
  inputs at the insert slot and `head_bank` registers.
- In the test modes the `hclk` multiplexer takes `group_clk[0]`, which the
  tree builder makes a sink of group 0's tree, so the `hclk` registers are
  clocked 1.2 ns after group 0's and the group spacing fails.
- Func IR drop misses at both levels: the routed bank reads 1.77% against
  0.6% in the sign-off command, and the top read 10.3% against 1.8% with
  estimated activity in the first full pass (not rerun). A denser grid (bank
  M5 straps over the arrays and a top M8/M9 mesh) reached 0.37% in the bank
  and 4.3% at the top on trial databases; the top's limit needs more bumps
  or lower register-file clock power. The shift-mode IR check was not rerun
  in this pass, because its feed points come from the top's final database.
- RTL assertions can fire before reset when a simulation starts from random
  state, because the reset synchroniser's output is random for two cycles.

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
| `make bank-final`, `make top-final` | clock tree, global and detailed route, fill, ECO, final database, netlist and GDS (stages `*-cts`, `*-grt`, `*-route`, `*-eco`) |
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
