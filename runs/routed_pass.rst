Routed pass of both levels
==========================

This pass took the bank from synthesis to GDS and the sign-off command, and
the top as far as the time of the run allowed (below). The bank's databases
were built by ``make bank-final FINAL_SOURCE=5_route`` and
``make bank-abstract`` with the flow as committed in 4e593c9, on 8 threads.
The top was built by ``make top-route`` with the same flow, on 7 threads,
on bank views written from the bank's clock-tree database of that build
(estimated parasitics, one corner a session), because the routed bank was
not ready when the top had to start. Those views have the final bank's
outline and pins; the final LEF's obstructions reach nearer the block's
edges (0.085 to 112.703 um across against 2.016 to 110.916), and its clock
tree arcs are shorter (SS minimum and maximum 121.7 and 235.9 ps against
190.8 and 322.2 ps), so the top's tree was aligned to a bank insertion about
78 ps longer than the routed bank's.

Correction (run record "Extracted views and the top's route"): the final
views of this pass were written from an extraction that the timer saw at
about a third of its capacitance. Through a SPEF file the final SS arcs are
198.6 and 384.4 ps, longer than the clock-tree views' and not shorter.

Changes since the first full pass
---------------------------------

- The lane ports' payload clock gates open on the registered ready
  (specification, RTL freeze, changes after the freeze), after the request
  valid missed the tail gate's enable by 165.6 ps at the top's global route.
- Slew and load repair run with ``test_mode`` free (``repair_electrical``
  in ``flow/common.tcl``): with the mode held at 0, one bank inverter drove
  505 bypass multiplexers at a 5.6 ns slew and the top's ``test_mode`` net
  reached the clock multiplexers at 26 ns.
- Bank cells are padded by a site on each side, and the bank's global route
  keeps capacity on M2 and M3 for pin access (run record "Bank detailed route
  convergence").
- The filler list holds the fillers of every flavour, and the detailed route
  stage keeps the routed database before fill (``5_route_unfilled.odb``).
- The top's tree is built with level balancing; its sign-off configuration
  lists the clock-domain and reset crossings.
- Legalisation after global-route repair keeps the database and searches a
  wider window when the diamond search leaves a cell unplaced (below).
- Synthesis leaves four complex gates (AO221x1, AO222x2, OA222x2, OA33x2)
  out at the top only (below).

Bank global route
-----------------

A first build of this pass synthesised the bank without the four complex
gates, whose pins had carried most of the M2 markers of the previous
detailed route (1.19 markers an instance for AO221x1 against 0.055 for
AO21x1). Its netlist grew from 18,452 to 19,362 cells, and its global route
overflowed on M4 beside the register files' pin edges before the congestion
iterations (a trial with two iterations)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              139187         60524           43.48%             2 /  0 / 84
   M3              289727        129115           44.56%             0 /  2 / 16
   M4              296731        113094           38.11%             3 /  0 / 707
   M5              300825         72331           24.04%             0 /  3 / 25
   M6              231780         59666           25.74%             2 /  0 / 56

The congestion iterations cleared it in about 22 minutes, but after repair
the incremental route of the repaired nets ran for over an hour. A copy with
an M4 adjustment of 0.1 instead of 0.2 stopped there with GRT-0232
(congestion too high), and the build itself was stopped. Legalisation after
repair had also left two wire repeaters unplaced (DPL-0036): repair put them
on the outer register files, beside a compare-channel fence that only its
members may enter, more than 100 rows from the nearest free site. The stage
now keeps the database before legalisation and searches again over a wider
window, which placed them 39 um away.

The bank therefore keeps the four gates in synthesis (``flow/synth.tcl``);
backend repair still leaves them out. With them the bank synthesised to the
same 18,452 cells as in the pass whose detailed route converged.

Results before detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells
     - WNS SS (ps)
     - worst hold FF (ps)
     - failing setup / hold
     - parasitics
   * - ``sgf_bank``
     - detailed placement
     - 20,506
     - not reported
     - not timed
     - not reported
     - placement estimate
   * - ``sgf_bank``
     - clock tree
     - 23,625
     - +2.2
     - +15.0
     - 0 / 0
     - placement estimate
   * - ``sgf_bank``
     - global route
     - 24,454
     - -88.4
     - -40.7
     - 210 / 25
     - global route estimate
   * - ``mesquite_sgf``
     - detailed placement
     - 17,643
     - not reported
     - not timed
     - not reported
     - placement estimate
   * - ``mesquite_sgf``
     - clock tree
     - 22,180
     - -8.9
     - -48.7
     - 11 / 10
     - placement estimate
   * - ``mesquite_sgf``
     - global route
     - 22,903
     - -60.1
     - -3.3
     - 80 / 1
     - global route estimate

The bank's tree brought 1,320 hold buffers and its global-route repair 268
more. Its worst setup path at global route runs from a way candidate's age
register to the valid bits of the way state (-88.4 ps; -55.1 ps in the pass
whose detailed route converged). Its worst hold path is a scan link between
two ``candidate_data`` registers whose clocks differ by 96 ps at FF::

                      209.4  209.4   clock network delay (propagated)
     2    8.6   49.6   48.2  257.6 v candidate_data[531]_reg/QN (SDFHx1_ASAP7_75t_L)
                49.6    1.3  258.9 v candidate_data[516]_reg/SI (SDFHx1_ASAP7_75t_L)
                      305.7  305.7   clock network delay (propagated)
                             -40.7   slack (VIOLATED)

At the top the tree aligned the registers of the top and of every bank at
SS, on the bank view's own insertion of 256.5 ps::

   clock: registers 457.5 ps, banks' own insertion 256.5 ps, bank pin target 378.9 ps
   clock: registers 638.9 ps after 7 stages
   clock: u_test_ctrl.u_clk_mux0_root6903_blocks at 401.7 ps after 1 stages

The top's worst paths at global route end at a bank's scan input
(``scan_in[49]`` to ``u_bank4``, -60.1 ps, at the func budget of 200 ps),
at the insert slot registers from the lane age inputs (-57.4 ps) and at the
``head_bank`` registers from the lane address inputs (-45.3 ps; 810 ps
budget). The scan input crosses about 450 um of the die through ten
repeaters, with up to 187 ps of wire between two of them. The ``head_bank``
registers are clocked at 640.0 ps, 74 ps before the 714.2 ps mean arrival
that the port budgets are counted from.

Top detailed route
------------------

The top's detailed route (``make top-route``, 7 threads, beside the bank's
on 8) ended its first pass after 31 minutes with 15,629 violations (the
first full pass had 15,347), and was stopped in its second pass, because it
could not reach fill, GDS and a sign-off run in the time of this run. The
top therefore has no routed database, GDS or sign-off run in this pass.

Own checks on the top's global-routed database
----------------------------------------------

``make check-hold-mesquite_sgf check-slvt-mesquite_sgf check-spacing-db-ss
check-spacing-db-ff CHECK_DB_mesquite_sgf=build/mesquite_sgf/5_grt.odb``::

   pass hold_buffers: 4441 hold buffers, 323.7 of 3668.4 um2 standard-cell area, 8.83% (limit under 10%)
   pass slvt_share: 431 SLVT of 22903 standard cells, 1.88% (limit 35%; 11439 taps, fill and decap and 8 macros left out)
   FAIL group_spacing: spacing group 0 to 1: 1049.0 ps (at least 2000)
   FAIL group_spacing: insertion spread over the five trees: 1214.3 ps (at most 300)

The group table in shift at SS::

   tree       sinks   earliest       mean     latest
   group0      1687      722.1      812.9      952.7
   hclk          41     1891.4     2024.1     2157.0
   group1         2      706.0      818.5      932.1
   group2         2      703.3      817.1      932.0
   group3         2      696.0      809.9      925.0

The four group trees agree within 9 ps of mean arrival. The ``hclk`` tree
is 1.2 ns late in the test modes, although its multiplexer now stands beside
the group multiplexers: in the test modes that multiplexer takes
``group_clk[0]``, the root net of group 0's tree, and the tree builder made
its input pin a sink of group 0's tree, so the ``hclk`` tree starts where
group 0's registers are clocked. At FF the spacing of group 0 to 1 is
1,515.8 ps and the spread 856.6 ps.

Bank detailed route
-------------------

The bank's detailed route (``make bank-final FINAL_SOURCE=5_route``,
8 threads, beside the top's route on 7 threads for its first hour) reached
no markers in its sixth pass, after 2 h 39 min (9,550 s for the stage)::

   [INFO DRT-0199]   Number of violations = 10424.
   [INFO DRT-0199]   Number of violations = 1949.
   [INFO DRT-0199]   Number of violations = 1615.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 47867 filler instances.

Fill, the final database (14 s) and the GDS (7 s) followed, and the bank's
views were written one corner a session (``make bank-abstract``). The
ECO stage was not run. ``runs/sgf_bank_gds.png`` is the bank's GDS drawn by
``scripts/gds_picture.py``; ``runs/sgf_bank_grt.png`` and
``runs/mesquite_sgf_grt.png`` are the global-routed databases drawn by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``.

Own checks on the bank's final database
---------------------------------------

``make check-slvt-sgf_bank check-hold-sgf_bank check-chains-sgf_bank``::

   pass slvt_share: 431 SLVT of 24454 standard cells, 1.76% (limit 35%; 50044 taps, fill and decap and 8 macros left out)
   pass hold_buffers: 1588 hold buffers, 115.8 of 3971.7 um2 standard-cell area, 2.91% (limit under 10%)
   pass scan_chains: 12 chains, 4226 scan flops of this level, 352 to 353 flops a chain, 0 chains with lockup latches

Gate-level simulation of the bank's final netlist
(``make gatesim-scan-bank gatesim-reset-bank``)::

   chains 12, longest 353, 417 shift cycles per load, 1 groups, 8 patterns
   pass pattern 0 capture group 0: 0 of 4226 flops unknown, 1311 changed, 0 of other groups changed
   GATESIM PASS
   pass gatesim sgf_bank scan (8 s to compile, 308 s in all)
   pass gatesim sgf_bank reset (8 s to compile, 14 s in all)

``make check-ir-shift-bank`` did not run: its feed points come from the
top's final database (``FAIL ir_sources: no database
build/mesquite_sgf/6_final.odb``).

Sign-off of the routed bank
---------------------------

``signoff run signoff/sgf_bank.toml --only layout,decks,timing -j 8``
(all three modes, SS, TT and FF; 14 minutes). The function, logic and
project groups were left out for time; the function groups pass in CI on
the RTL. The verdict::

   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  macros       7 of 7 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 135 s
   FAIL  electrical   4 of 19 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  corners      14 of 14 items passed, 198 s
   FAIL  slack        47 of 54 items passed, 198 s
   PASS  routing      6 of 6 items passed, 565 s
   PASS  exceptions   3 of 3 items passed, 607 s
   PASS  constrained  26 of 26 items passed, 608 s
   FAIL  clocks       12 of 15 items passed, 608 s
   PASS  sdc          29 of 29 items passed, 608 s
   PASS  power        3 of 3 items passed, 698 s
   PASS  drc          3 of 3 items passed, 794 s
   FAIL  ir           0 of 2 items passed, 859 s
   SIGNOFF FAIL sgf_bank (not signed off): 12 passed; failed: ir, slack, clocks, electrical; not applicable: antenna

The misses::

   fail setup/func/SS: -0.092481 ns (at least 0), r3_set[2]_reg/QN to u_window.g_entry[7].u_gate.u_icg/ENA; 259 of 9346 endpoints miss, by 10.63 ns in all
   fail hold/func/FF: -0.029743 ns (at least 0), candidate_data[531]_reg/QN to candidate_data[516]_reg/SI; 33 of 9346 endpoints miss, by 0.1932 ns in all
   fail slew/func/SS: 462 pins over; worst _20708_/A2 0.7516 ns (at most 0.32), _20162_/B 0.725 ns (at most 0.32)
   fail capacitance/func/TT: 1 pins over; worst _21427_/Y 23.55 fF (at most 23.04)
   fail slew/func/TT: 196.39 ps (at most 60), candidate_data[576]_reg/CLK; 10 of 4226 pins over
   fail drop/VDD: 1.412 % (at most 0.6), 9.88 mV at g_way[0].u_data.u_macro (6.34, 98.16)
   fail drop/VSS: 1.7697 % (at most 0.6), 12.4 mV at g_way[3].u_data.u_macro (106.736, 98.16)

The same hold miss stands in capture and shift at FF, and -16.3 ps at TT on
one endpoint; setup passes at TT and FF (+102.0 and +154.5 ps in func). The
command's figures: 24,454 placed cells, 3,971.7 um2 of cells in a
12,945 um2 die, 291,333 um of wire, 0 router violations, 0 DRC violations
(the deck ran on 36 of the die's 144 windows; 16,808 markers in 14 rules
that stock blocks break too are not judged), 50.8 mW at the workload, of
which 45.1 mW is the register files' Liberty estimate.

The flow's own timer disagrees with these figures. On the same final
database, with the committed func SDC, the SS libraries and the flow's
extraction (``extract_parasitics`` with the platform's rules; the via
resistances of the technology LEF equal those that the sign-off command
sets), it reads the worst sign-off path, ``r3_set[2]_reg`` to the window
entry's clock-gate enable, at +425.8 ps, and its launch register's clock
arrives about 150 ps earlier than in the sign-off session. The cause is not
yet found. Until it is, repair in the flow aims at the wrong figures.

ECO stage
---------

``make bank-eco`` (12 threads) ran once on the routed bank. On its own
extraction it found no slew and no setup violation, and 1,501 hold
endpoints under its 15 ps margin; hold repair then stopped with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_20278_/Y' and net 'insert_data\[56\]' at grid (66405, 98895): found route to 1 pins, expected 9

``flow/<level>/eco.tcl`` starts the incremental global route before its
repairs, so the resizer looked for global routes of detailed-routed nets
that have none. The final database of this pass is therefore the routed
database as it is (``FINAL_SOURCE=5_route``).

Not run in this pass
--------------------

- A completed ECO stage at either level; the sign-off command's function, logic and
  project groups on the routed bank; any sign-off run of the top; flat
  timing across the hierarchy; the top's gate-level simulations on a final
  netlist; the IR checks in shift (the top figures in the pending list are
  from the first full pass).

Changes for the next pass
-------------------------

These are not yet made:

- Take the ``hclk`` multiplexer's test input off group 0's tree before the
  tree is built, as the banks' clock pins are, and hang it on the group 0
  root beside the multiplexer, so that the ``hclk`` tree starts where group
  0's does in the test modes. One trial of this on a copy of the top's
  placed database (the input reconnected to the root buffer's net before
  the delay stages) did not work as written: group 0's bank buffer then got
  its clock at 832.3 ps at SS instead of 401.7 ps, the alignment added delay
  stages to the other groups, and hold repair started from -190.2 ps. The
  trial was stopped and the change is not in the flow; its cause is not yet
  found.
- Route the long top-level scan input nets on the upper layers, whose wires
  between repeaters reached 187 ps at global route.
- Read the top's first-pass markers by layer and kind before its next
  detailed route.
- Find why the flow's timer reads the bank's worst sign-off path 518 ps
  better than the sign-off command does, before more repair.
- Start the ECO stage's incremental global route after its repairs, or
  repair on the extracted parasitics with the routed nets' wires destroyed
  and routed again, so that the resizer does not look for global routes of
  routed nets.
