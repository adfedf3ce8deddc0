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

The design is not signed off. Both levels are routed to GDS and have been
through every group of the sign-off command in all three modes. The bank
comes out OPEN (23 checks pass; timing, slew, clock slew and func IR drop
are open in `signoff/pending`) and the top FAIL (see Status and the run
record "Extracted views and the top's route"). A second top with the fixes
that those runs called for, and the bank's ECO stage, which now routes to
0 markers, have no final database yet (run record "Second top route and the
bank's ECO"), so the final databases are the routed ones. The RTL is frozen (specification, RTL
freeze).

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 800 MHz at SS, placed WNS within 5% of the period | bank +0.5 ps, top +0.2 ps (estimated parasitics, ideal clocks) | Routed pass of both levels |
| setup and hold in every mode at SS and FF (signed off) | not signed off. Routed bank (no repair): func setup -92.5 ps at SS (259 endpoints), hold -29.7 ps at FF in every mode (33 endpoints, scan links). Routed top: func setup -125.4 ps at SS (a scan input at its 200 ps func budget), hold -1,229.7 ps in capture and shift on scan links into the `hclk` registers, which this build clocks 1.2 ns late | `signoff run` on each level (Extracted views and the top's route) |
| lookup to result at most 8 core cycles | 7 cycles | bench run `test=workload` (`FIGURE lookup_latency 7`) |
| 64-element gather spread over the banks in 16 cycles | 16 cycles | bench run `test=workload` (`FIGURE gather_cycles 16`) |
| about 173,000 placed cells, 64 SRAM macros | 181,687 placed (8 x 20,506 + 17,639), 64 macros; 218,275 routed (8 x 24,454 + 22,643) | Routed pass of both levels; Extracted views and the top's route |
| SLVT at most 35% of cells | bank 1.76%, top 1.95% (final databases) | own check `check-slvt` |
| hold buffers under 10% of cell area | bank 2.91%, top 8.14% (final databases) | own check `check-hold` |
| shift groups at least 2 ns apart, trees within 0.3 ns | routed top missed: group 0 to 1 1,053.2 ps, spread 1,230.3 ps at SS, because its tree put 37 delay buffers ahead of the `hclk` multiplexer's test input. With the clock stage's fix (dc0e00c), on a trial top's global-routed database: 2,177.5 ps and 150.5 ps at SS, 2,268.0 ps and 128.9 ps at FF (pass); on the second top's global-routed database: 2,087.0 ps and 214.9 ps at SS, 2,202.2 ps and 160.0 ps at FF (pass); no top with it routed in detail yet | own check `check-spacing` (Extracted views and the top's route) |
| static IR drop at most 3% per rail, both modes | func: top 1.68% VDD and 1.50% VSS against 1.8% (pass); bank 1.41% VDD and 1.77% VSS against 0.6% (open). Shift: bank 0.206% VDD and 0.250% VSS against 0.6% (pass); top 1.398% VDD and 1.214% VSS against 1.8% (pass) | `signoff run` on each level; `make check-ir-shift-bank check-ir-shift-top` |
| scan chains within a bank at most 400 flops, balanced within 10% | 12 chains of 352 or 353 flops per bank (final database) | own check `check-chains` |
| scan shift and MBIST pass on the final netlist | scan shift and capture with no unknown flop and the four-state reset pass on both final netlists (bank 8 patterns; top with all eight banks, 104 chains, 2 patterns, 835 s); the sign-off command's gate-level runs, MBIST among them, pass 24 of 24 on the bank's and the top's synthesised and final netlists after the assertion change (`--only gatesim`) | `make gatesim-scan-top gatesim-reset-top`; `signoff run ... --only gatesim` |
| sign-off of both levels in all three modes | bank OPEN: 23 checks pass, slack, electrical, clocks and IR open. Top FAIL: 20 pass; structure, equiv, rtl and gatesim passed afterwards with `--only` after configuration and assertion changes; slack, clocks, electrical, DRC (V6 spacing in the core grid) and levels stay open | `signoff run signoff/sgf_bank.toml --record`, `signoff run signoff/mesquite_sgf.toml --record` (Extracted views and the top's route) |
| coverage 90% of lines and branches | bank 100% and 100%, top 99.7% and 99.4% | `signoff run ... --only coverage` |
| mutants 26 of 30 and 14 of 20 in control logic | top 28 of 30 and 19 of 20, bank 28 of 30 and 19 of 20 | `signoff run ... --only mutants` at each level |

## Status

Landed at this commit: the specification, interface and integration
documents, the design review table (DR-1 to DR-12 and the later reviews), the
constraints of both levels in `func`, `capture` and `shift`, the frozen RTL
(with the changes listed in the specification's RTL freeze section), the
self-checking testbench with its reference model (twelve runs), the protocol
models, and the flow of both levels from synthesis to GDS. Both levels have
been routed to GDS and through every group of the sign-off command; the
figures are in the run record "Extracted views and the top's route" and in
`runs/signoff.csv`, which `signoff run --record` writes. The project's own
checks are in place and each was seen failing on a bad input: SLVT share,
hold buffer area, scan chains and groups, group spacing in shift, flat
timing across the hierarchy, shift-mode IR drop with IR maps, the scan shift
and capture simulation and the four-state reset simulation. `make signoff`
builds both levels to GDS and runs the sign-off command and those checks; it
has not been run end to end.

Open, with the cause of each in the run records and a row each in
`signoff/pending`:

- The third top (run record "Third top and the bank's ECO to the end",
  flow 0fd74fe) had a full sign-off run: FAIL, 22 groups pass, among them
  DRC (the core grid's V6 fix holds), clocks, LVS, routing, sdc and
  gatesim. Open: func setup -52.5 ps at SS on the lane budget paths into
  the lane ports' head and tail registers (33 endpoints), output setup
  -6.3 ps (1), func hold -6.2 ps at FF on one scan link, hold in capture
  and shift -610.3 ps from `scan_in` into the banks (the flow repairs hold
  in func only), 32 slew pins at SS, 96 unlisted crossings from `scan_in`,
  func IR 7.06% against 1.8% (not yet read), and levels.
- Flat timing and its spacing form stopped without a verdict on the third
  top ("16 bank instances, not 8"); the database spacing check, chains,
  hold buffers, SLVT, shift IR and the scan simulation pass on it.
- The bank's ECO stage now routes to the end, but its extracted setup
  (-126.4 ps) is worse than the routed stage's (-92.5 ps); the bank keeps
  its routed pass, with slack, electrical, clocks and func IR (1.77%
  against 0.6%) open.
- A timing-driven placement trial (71e6d78) reached -53.2 ps and met hold
  at global route with 11% less cell area; it has not been routed.
- `make signoff` has not been run end to end.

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
| `make bank-final`, `make top-final` | clock tree, global and detailed route, fill, final database, netlist and GDS (stages `*-cts`, `*-grt`, `*-route`); the ECO stage (`*-eco`) feeds the final database only with `FINAL_SOURCE=5_eco` |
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
