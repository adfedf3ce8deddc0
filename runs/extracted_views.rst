Extracted views and the top's route
===================================

This pass found why the flow's own timer and the sign-off command disagreed
on the routed bank, wrote the bank's timing views again on the right
parasitics, routed the top to GDS on those views, and ran the sign-off
command on both levels. It also moved the ``hclk`` multiplexer's test input
off group 0's tree, rewrote the ECO stage (whose detailed route does not
converge yet) and made the RTL assertions wait for reset after the
sign-off command's gate-level simulation failed on them.

Runs of this pass, in order:

- the bank's routed database of the routed pass (flow at 4e593c9,
  ``make bank-final FINAL_SOURCE=5_route``, record "Routed pass of both
  levels"), unchanged: every bank figure below is of that database;
- the bank's views written again from it with the flow at 759b306
  (``flow/sgf_bank/abstract.tcl``, one corner a session, 2 threads each);
- the top from floorplan to GDS with the flow at 759b306 on those views
  (``make top-grt``, ``make top-route``, ``make top-final``, 8 threads);
- a trial of the top's clock stage (flow at dc0e00c, 2 threads) and global
  route stage (8 threads) with the ``hclk`` change, on the top's placed
  database of the run above;
- six runs of the ECO stage on the bank (4 or 6 threads), none to the end;
- the sign-off command on both levels.

The flow timer against the sign-off command
-------------------------------------------

On the bank's final database the flow's timer read the worst sign-off path
(``r3_set[2]_reg`` to ``u_window.g_entry[7].u_gate.u_icg/ENA``, func, SS) at
+425.8 ps, where the sign-off command reads -92.5 ps. The same session with
the sign-off command's SPEF file read -92.48 ps, the sign-off figure to the
hundredth. The sign-off command extracts with the same rules file
(``rcx_patterns.rules``) and writes and reads a SPEF file; the flow handed
the extraction to the timer directly. A third session that extracted, wrote
a SPEF file and read it back also read -92.48 ps. Handed over directly, the
timer saw a third to two thirds of the capacitance of that path's nets (the
first buffer after ``r3_set[2]_reg``: 10.39 fF against 32.16 fF through the
file; the flop's own output: 4.47 fF against 7.37 fF), and the
launch clock arrived 151 ps earlier (222.1 against 373.6 ps).

Everything that read extracted parasitics in the flow was affected: the
bank's timing views, which the top reads, and the ECO stage. Both now read
the extraction through a SPEF file (``flow/sgf_bank/abstract.tcl``,
``flow/eco.tcl``). The bank's SS view changed most in its clock tree arcs:

.. list-table::
   :header-rows: 1

   * - view
     - min clock tree path (ps)
     - max clock tree path (ps)
   * - SS, extraction handed to the timer (routed pass)
     - 121.7
     - 235.9
   * - SS, extraction through a SPEF file (this pass)
     - 198.6
     - 384.4
   * - FF, extraction handed to the timer (routed pass)
     - 64.2
     - 135.8
   * - FF, extraction through a SPEF file (this pass)
     - 120.1
     - 258.4

The record "Routed pass of both levels" compared the views of the bank's
clock-tree database with those of its final database and called the final
arcs shorter; that comparison used the understated final views.

The ``hclk`` multiplexer in the test modes
------------------------------------------

In the routed pass the ``hclk`` registers were clocked 1.2 ns after group 0
in shift. The reason is in the top's timing report from ``test_clk0`` to an
``hclk`` register: the multiplexer's test input was a sink of group 0's
tree, the tree builder put 37 of its delay buffers (``delaybuf_0_clk`` to
``delaybuf_36_clk``, about 15 ps each at SS) ahead of it, and its clock
repair strung four wire buffers on the multiplexer's internal net. The clock
stage (``flow/mesquite_sgf/clock.tcl``, dc0e00c) now takes that input off
group 0's net before the trees are built, puts it back after the groups are
aligned on the net that feeds group 0's registers (after the last delay
stage ahead of them), and adds delay stages ahead of it until the ``hclk``
registers' mean arrival reaches group 0's; it needed none::

    clock: hclk multiplexer test input u_test_ctrl.u_hclk_mux.gate_7/A on net6812
    clock: hclk registers in test 826.4 ps, group 0 registers 734.8 ps
    clock: hclk registers in test 826.4 ps after 0 stages

The own check ``group_spacing`` on that trial's clock-tree database (shift,
placement parasitics), SS::

    tree       sinks   earliest       mean     latest
    group0      1687      728.3      881.3     1045.9
    hclk          41      928.2      994.0     1060.0
    group1         2      706.8      844.1      982.3
    group2         2      721.6      860.8     1001.1
    group3         2      718.0      857.5      998.0
    spacing group 0 to 1: 2146.8 ps (at least 2000)
    insertion spread over the five trees: 149.9 ps (at most 300)
    pass group_spacing: ss, spacing and insertion within limits

At FF it passed too: group 0 to 1 2,249.2 ps, spread 129.1 ps. The trial's
clock stage ended at -20.7 ps WNS at SS and -71.7 ps hold (-55.1 ps at FF),
42 setup and 24 hold endpoints failing, against -12.0 ps, -72.3 ps
(-50.3 ps) and 17 and 13 in the top run of this pass without the change.
The trial went on through the global route stage (``flow/mesquite_sgf/route.tcl``
at dc0e00c, 8 threads): 22,715 cells, 3,671.4 um2, WNS -133.2 ps at SS
(``scan_in[54]`` to ``u_bank4``, as in the routed top), hold +15.3 ps at SS
and -13.8 ps at FF, 111 setup and 3 hold endpoints failing. Group spacing on
that database (shift, placement parasitics) passes at SS (group 0 to 1
2,177.5 ps, spread 150.5 ps) and at FF (2,268.0 ps and 128.9 ps), and hold
buffers take 8.27% of cell area (pass). The trial was not routed in
detail: the top that was routed in this pass was built before the change,
and its group spacing still fails (below).

The ECO stage on the bank
-------------------------

The ECO stage's one run of the routed pass stopped with RSZ-0074. It was
rewritten as one round shared by both levels (``flow/eco.tcl``) and run six
times on the bank's routed database (``5_route.odb``), each time from the
start; none reached a database:

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - outcome
   * - 1
     - extraction through a SPEF file; repair inside the incremental global
       route on placement estimates
     - setup repair stopped with RSZ-0074 (``insert_write``: its saved
       guides reach one of its two pins)
   * - 2
     - repair before the incremental global route
     - crash (signal 11) in the global router's database callback
       (``addDirtyNet``) on the first cell that setup repair swapped
   * - 3
     - the saved guides loaded once, then placement estimates
     - RSZ-0074 again in setup repair
   * - 4
     - a fresh global route of the whole bank before repair (routed wires
       kept), as in the global route stage
     - setup -92.5 to +0.2 ps (27 buffers, 49 cells resized), hold -29.7 to
       +15.0 ps (172 buffers); slew repair then stopped with RSZ-0074
       (``insert_data[31]``, 8 of 9 pins reached). With slew repair left
       out, 2,284 nets changed and the detailed route drew 345,507 markers
       at 30% of its first pass; stopped
   * - 5
     - back to the saved guides; setup repair by sizing, threshold swap and
       pin swap only (no buffers)
     - setup -92.5 to -2.6 ps (159 cells resized, 56 pin swaps, one endpoint
       left), hold to +15.0 ps (198 buffers); legalisation moved cells by
       1,304 um in all, 2,583 nets changed; the detailed route drew 365,203
       markers at 30%; stopped
   * - 6
     - unchanged cells locked for legalisation (24,335 cells)
     - the same repair; 778 nets changed; the detailed route drew 470,530
       markers at 30%; stopped
   * - not run
     - the nets of resized cells added to the changed nets
     - written after run 6 (their pin shapes can differ from what the wires
       reach)

In runs 4 to 6 the detailed route reported no marker for the first 20% of
its first pass (about 10 minutes each) and then hundreds of thousands in
the next tenth. The cause was not found: the runs were stopped before the
router wrote its marker report. Until the stage converges, the final
databases come from the routed stage (``FINAL_SOURCE ?= 5_route`` in
``Makefile.flow``), and the bank's sign-off figures below are those of the
routed database without repair.

The top on the extracted views
------------------------------

The top was built from floorplan to GDS on the bank's views of this pass
(flow at 759b306, 8 threads; ``make top-grt``, ``make top-route``,
``make top-final FINAL_SOURCE=5_route``). Its tree aligned the top's
registers and the banks on the view's own insertion, now 291.5 ps at SS
(mean of the two arcs) against 256.5 ps on the clock-tree views of the
routed pass::

    clock: registers 457.5 ps, banks' own insertion 291.5 ps, bank pin target 366.2 ps
    clock: registers 663.2 ps after 8 stages
    clock: u_test_ctrl.u_clk_mux0_root6899_blocks at 389.0 ps after 1 stages
    clock: u_test_ctrl.u_clk_mux1_root6900_blocks at 377.5 ps after 4 stages
    clock: u_test_ctrl.u_clk_mux2_root6901_blocks at 363.0 ps after 5 stages
    clock: u_test_ctrl.u_clk_mux3_root6902_blocks at 360.9 ps after 3 stages

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS SS (ps)
     - worst hold SS / FF (ps)
     - failing setup / hold
     - parasitics
     - time
   * - detailed placement
     - 17,639
     - 3,143.6
     - +0.2
     - not timed
     - 0 / -
     - placement estimate
     - 326 s global, 207 s detailed
   * - clock tree
     - 21,879
     - 3,531.2
     - -12.0
     - -72.3 / -50.3
     - 17 / 13
     - placement estimate
     - 926 s
   * - global route
     - 22,643
     - 3,670.2
     - -185.6
     - +1.5 / -4.6
     - 103 / 1
     - global route estimate
     - 1,330 s
   * - detailed route
     - 22,643
     - 3,670.2
     - not timed
     - not timed
     - -
     - none
     - 6,548 s

With the views' longer arcs the banks' input paths got tighter: the worst
path at global route is again a scan input to ``u_bank4`` in func
(``scan_in[53]`` to ``u_bank4/scan_in[5]``, -185.6 ps), through twelve
repeaters across the die with three wire segments of 150 to 161 ps each;
the next four are the other ``scan_in`` ports of that bank (-110.0 to
-87.2 ps). In func the scan inputs carry the 200 ps budget of the
specification's port table, although ``scan_en`` holds their flops on the
functional path.

The detailed route (8 threads) went 16,187, 4,611, 4,230, 830, 244, 82 and
then 50, 16, 12, 12, 5, 2, 2, 0 markers over fourteen passes, with no
antenna violation; 152,258 fillers were placed. The final database took
14 s and the GDS 24 s, merged with the bank's GDS of the routed pass.
``runs/mesquite_sgf_gds.png`` shows the top's GDS on M3 to M7
(``scripts/gds_picture.py`` with ``layers=30/0,40/0,50/0,60/0,70/0``).

Sign-off of the bank
--------------------

``signoff run signoff/sgf_bank.toml -j 4 --record`` on the bank's final
database of the routed pass (RTL and constraints at 201d337; 2,778 s),
every group in all three modes at SS, TT and FF::

    SIGNOFF OPEN sgf_bank (not signed off): 23 passed; open: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Passed: lock, placement, grid, size, structure, design, LVS, crossings,
macros, rtl, equiv, parasitics, corners, routing, coverage, power (50.8 mW),
exceptions, constrained, SDC, bench (15 runs), gatesim
(24 runs), DRC and mutants. The four open checks carry the figures of the
routed pass, since the database is the same: func setup -92.5 ps at SS
(259 endpoints) and hold -29.7 ps at FF (33 endpoints); 462 pins over the
0.32 ns slew limit at SS; clock slew 196.4 ps at TT on 10 register clock
pins; func IR drop 1.41% on VDD and 1.77% on VSS against 0.6%. The run wrote
its figures to ``runs/signoff.csv``.

A second full run after the assertion flags of 91c2806 (configuration, RTL
and constraints as at 2a1a353; ``-j 12``, 885 s) gave the same verdict with
the same figures: ``SIGNOFF OPEN sgf_bank (not signed off): 23 passed;
open: ir, slack, clocks, electrical``, gatesim 24 of 24 among the passes.

An earlier full run on the same database, with the RTL before ae42ecc, had
failed gatesim in all 24 runs: the response crossbar's assertion fired
before reset from seeds 1 and 3 and from all ones. The assertion moved to
the top, checked at the core clock once the core reset has been low
(specification, RTL freeze, changes after the freeze).

Sign-off of the top
-------------------

``signoff run signoff/mesquite_sgf.toml -j 8 --record`` on the top's final
database of this pass (configuration, RTL and constraints at 201d337 when
it started; 4,286 s, most of it DRC on 314 of the die's 1,568 windows)::

    SIGNOFF FAIL mesquite_sgf (not signed off): 20 passed; failed: gatesim, equiv, rtl,
    structure, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna,
    rebuilt, faults, record

Passed: lock, size, design, placement, grid, macros, crossings (8 of 8),
parasitics, corners, power (14.39 mW on the workload at TT), bench
(20 runs), LVS, coverage, routing, IR drop, exceptions, constrained, SDC,
mutants and goals. Func IR drop at the top passed for the first time:
1.68% on VDD and 1.50% on VSS against 1.8%, with the bumps of
``signoff/mesquite_sgf.sources.toml`` (605 VDD and 726 VSS points).

Four of the failures were settled after the run by changes to the
configuration and the RTL, each checked by the command on the same
databases with ``--only``:

.. list-table::
   :header-rows: 1

   * - check
     - failure in the full run
     - change
     - ``--only`` run after it
   * - structure
     - 19 constant outputs and 39 unread inputs not listed
     - the AHB-Lite inputs that the register map does not read and its
       constant read-data bits listed under ``[[allow]]`` with reasons
       (1178c02)
     - structure 7 of 7
   * - equiv, rtl
     - 96 of 1,944 macro inputs differ: the banks' ``scan_in`` pins, tied
       low in the synthesised netlist and on the chains in the final one
     - ``u_bank*/scan_in*`` held low in ``[[inserted]]`` (1178c02)
     - equiv 6 of 6, rtl 6 of 6
   * - gatesim
     - 0 of 24: bank assertions fired before reset from seed 2 and all ones
     - each module's assertions count once its reset has been low
       (91c2806)
     - gatesim 24 of 24 at the top and 24 of 24 at the bank

The rest stay open, each with its row in ``signoff/pending``:

- slack: func setup -125.4 ps at SS on ``scan_in[53]`` to
  ``u_bank4/scan_in[5]`` (53 endpoints), output setup -36.9 ps on
  ``lane_rsp_data[114]``; hold -1,229.7 ps at SS in capture and shift on
  scan links into the ``hclk`` registers' synchronisers, which this build
  clocks 1.2 ns late in the test modes;
- clocks: port skew in the test modes 1,142.4 ps on 17 ``hclk`` registers
  (same cause), func port skew 69.6 ps on two registers against 62.5 ps,
  clock slew 105.4 ps at TT on 113 register clock pins against 60 ps;
- electrical: 158 pins over the slew limit at SS, the worst on the
  ``hclk`` path (0.655 ns at the multiplexer's output gate);
- drc: 37,734 V6 spacing markers (V6.S.1-2-3) in the core grid's via stacks
  from M2 to M7, whose V6 arrays stand at the default pitch;
- levels: the bank's own run predated the assertion flags of 91c2806 when
  the top's run ended; the bank's run has been repeated since (OPEN), the
  top's not.

The top's hold and clock figures in the test modes come from the ``hclk``
multiplexer, which the clock stage of dc0e00c puts back on group 0's
register root; this routed top was built before that change.

Own checks on the final databases and netlists
----------------------------------------------

On the top's final database of this pass and the bank's of the routed pass,
with the sign-off command's final netlists and SPEF files for the flat
sessions (``make -f Makefile.checks``, ``make -f Makefile.gatesim``,
``make -f Makefile.ir``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-chains``
     - pass: bank 12 chains of 352 to 353 flops; top 104 chains, its own
       flops 215 to 216 a chain
   * - ``check-hold``
     - pass: top 4,098 hold buffers, 8.14% of cell area (bank 2.91%)
   * - ``check-slvt``
     - pass: top 1.95% (bank 1.76%)
   * - ``check-spacing-db`` (SS, FF)
     - fail: SS group 0 to 1 1,053.2 ps, spread 1,230.3 ps; FF 1,518.8 ps
       and 856.6 ps (the ``hclk`` registers, as above)
   * - ``check-spacing-flat`` (SS, FF)
     - fail: with every bank register, SS group 0 to 1 1,031.0 ps, spread
       1,229.8 ps; FF 1,482.6 ps and 862.2 ps
   * - ``check-flat`` func SS
     - fail: setup -198.6 ps, ``scan_in[53]`` to a register in ``u_bank4``
       whose clock arrives 84 ps before the mean that the input budget
       follows; hold +3.7 ps
   * - ``check-flat`` func FF
     - fail: setup +77.1 ps, hold -29.7 ps inside a bank (the bank's own
       scan-link miss)
   * - ``check-flat`` capture and shift, SS and FF
     - fail: hold -1,229.7 ps at SS and -886.5 ps at FF on the scan links
       into the ``hclk`` registers; setup over +1.1 ns; bank registers'
       hold +3.7 ps (capture SS), -29.7 ps (capture FF), +38.9 and
       +14.3 ps (shift)
   * - ``gatesim-scan-top``
     - pass: 104 chains through the top's and all eight banks' final
       netlists, 35,534 flops, two patterns, capture free of X (51 s to
       compile, 835 s in all)
   * - ``gatesim-reset-top``
     - pass: no control output unknown after reset (0 of 65 samples on
       ``clk``, 0 of 39 on ``hclk``)
   * - ``check-ir-shift-bank``
     - pass: 0.206% on VDD, 0.250% on VSS (limit 0.6%)
   * - ``check-ir-shift-top``
     - pass: 1.398% on VDD, 1.214% on VSS (limit 1.8%)

Not run in this pass
--------------------

- No routed top with the ``hclk`` change: the trial stopped after global
  route, so its detailed route and sign-off are not known.
- No ECO stage to the end, at either level; the top's ECO was not tried.
- The fix of the top's V6 spacing (a ``-cut_pitch`` on the core grid's
  stack from M2 to M7) is not written; the cause is read from the markers'
  rule and place only.
- No full sign-off run of the top after 91c2806 and 1178c02; the checks
  they settle were run with ``--only``. The bank's full run was repeated.
- ``make signoff`` has not run end to end from a clean checkout.
- The bank's views were not written again after the bank's RTL change of
  91c2806, which changes no logic; the bank's layout was not rebuilt.
