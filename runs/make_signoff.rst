Rebuild by make signoff
=======================

The build folder of the earlier runs was not on this machine, so ``make
signoff`` (``scripts/signoff.sh``) ran from an empty build folder: the first
run of the whole script. It builds the bank to GDS and its views, runs the
sign-off command on the bank, builds the top to GDS, runs the command on the
top and then the own checks, the gate-level simulations and the IR checks.
Threads were pinned (``FLOW_THREADS=10 SIGNOFF_JOBS=10``).

Runs of this pass, in order:

- ``make signoff`` at f363e2a: the bank from synthesis to its detailed
  route, then its first ECO round, which stopped (below); the script went on
  through its other steps, each of which failed for want of the bank's final
  database, views or the top's final database;
- beside it, in separate work trees and build folders, the top from
  synthesis to the clock tree and the global route on the bank's views from
  its clock-tree stage (``BANK_ABSTRACT_SOURCE=4_cts``; 2 to 4 threads):
  the committed clock stage, and two versions of a change to it (below);
- ``make signoff`` again with the ECO stage mended (893537c) and the
  clock-stage change of a782a8b (below): the bank's two ECO rounds,
  threshold swaps, final database, GDS and views, the sign-off command on
  the bank (SIGNOFF PASS), and the top to its global route, whose detailed
  route was stopped;
- the top's clock tree and global route with the committed clock stage on
  the rebuilt bank's views (work tree, 3 threads), a probe of both global
  routes, and the clock-stage change taken back (cf6490b);
- ``make top-final FLOW_THREADS=14`` from that clock tree and global route
  (copied into the build folder, where make found their inputs unchanged):
  the top's detailed route, extraction and threshold swaps, and its first
  ECO round, which stopped three times (below; a start on 10 threads was
  stopped after a minute to give the route 14);
- the bank's own checks (``check-slvt``, ``check-hold``, ``check-chains``),
  its gate-level scan and reset simulations and its shift IR check on the
  rebuilt final database, beside the top's stages.

The bank's first ECO round
--------------------------

The first run stopped in the bank's first ECO round, in the first pass of
setup repair, with GRT-0703 (no segment of the routing connects to the pin
position): the round repairs inside ``global_route -start_incremental``, and
the first move of ``repair_timing`` removes buffers. The same error had
stopped a trial of the top's third round that removed repeaters (run record
"ECO on the routed top"), and with buffer removal skipped this round passed,
so the removal is taken as the cause; the router's code was not read.
The earlier bank builds had passed this stage, with other routes. Setup
repair in the ECO rounds now skips buffer removal
(``repair_timing -skip_buffer_removal`` in ``flow/eco.tcl``); the same round
then repaired to +11.1 ps setup and +15.0 ps hold on its estimate and
routed to 0 markers.

The bank
--------

.. list-table::
   :header-rows: 1

   * - stage
     - time (10 threads)
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps, FF)
     - note
   * - synthesis to global route
     - 20 + 7 + 15 + 48 + 103 + 217 s
     - -
     - -
     - -
     - -
   * - detailed route
     - 2,018 s
     - -
     - -
     - -
     - 0 markers, 0 antenna violations
   * - ECO round 1, extracted
     - 2,454 s
     - -33.3
     - -1,041.3
     - +11.6
     - 77 endpoints failing setup
   * - ECO round 2, extracted
     - 2,338 s
     - -6.9
     - -35.4
     - +14.1
     - 10 endpoints
   * - threshold swaps (final)
     - 41 s
     - +14.0
     - 0
     - +14.1
     - SLVT 1.8% of cells
   * - final database, GDS, views (LEF, SS, FF, TT)
     - 6 + 4 + 2 + 21 + 22 + 23 s
     - -
     - -
     - -
     - -

The sign-off command on the rebuilt bank (``signoff run
signoff/sgf_bank.toml -j 10``, 562 s; not ``--record``, so
``runs/signoff.csv`` still holds the earlier bank's lines)::

   SIGNOFF PASS sgf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=18680 die_area_um2=12951 core_area_um2=11987 cell_area_um2=3991.5
     power_mw=50.691 setup_slack_ns=0.014043 hold_slack_ns=0.014092 timed_endpoints=28310

Own checks on the rebuilt bank's final database::

   pass slvt_share: 453 SLVT of 24627 standard cells, 1.84% (limit 35%)
   pass hold_buffers: 1494 hold buffers, 109.2 of 3991.5 um2 standard-cell area, 2.74% (limit under 10%)
   pass scan_chains: 12 chains, 4226 scan flops of this level, 352 to 353 flops a chain

Gate-level simulations on the rebuilt bank's final netlist (``make
gatesim-scan-bank gatesim-reset-bank``): scan shift through the 12 chains
(352 to 353 cycles) and capture with 0 of 4,226 flops unknown in each of 8
patterns, pass (152 s); the four-state reset simulation, no control output
unknown from edge 4 of ``clk``, pass (5 s). The bank's shift IR check
(``make check-ir-shift-bank``) stopped at once: its feed points come from
the top's final database, which did not exist yet (``FAIL ir_sources: no
database build/mesquite_sgf/6_final.odb``).

Lane-port registers at the top's clock tree
-------------------------------------------

The top's last setup misses (run record "ECO on the routed top") were
lane-port inputs into ``head_bank`` registers clocked 43 to 60 ps before the
port budgets' reference register, with every data cell SL. On a placed top
(bank views from the bank's clock-tree stage), the clock stage's pull of
late port-register leaves (``pull_late_port_registers``, which brings
registers more than 40 ps after the mean to the tap nearest the mean) took
such leaves from +46.5 to -13.8 ps; the lane-port input paths were the worst
of the top at the clock tree (``head_bank[21]_reg`` -78.0 ps before repair,
clocked 26.4 ps before the mean). A probe of the 193 registers that capture
input paths with less than 40 ps of setup slack there (``head_bank``,
``head_set``, ``head_key``, ``head_data``, ``tail_bank``, ``tail_entry``
and a few control registers) found their clocks from 26.4 ps before to
46.5 ps after the mean, the setup slack of their outgoing paths at SS from
89.6 ps (``u_lane_port0.req_ready_reg``) to over 1,000 ps (162.9 ps and more
for the ``head_bank`` registers), and their hold at FF from +15.7 to
+100.0 ps.

A fourth attempt on those paths, in the clock stage: registers that capture
input-port paths with less than 20 ps of setup slack, launch no output-port
path, are clocked before the registers' mean and keep 100 ps on their
outgoing paths got delay stages (``BUFx4``) ahead of their clock pins, a
leaf at a time, up to 25 ps after the mean, no later than the latest other
register capturing from the same input ports; hold repair repeated while
hold failed (a782a8b). It was judged at the global route and taken back
(cf6490b):

.. list-table::
   :header-rows: 1

   * - top, clock stage
     - pushed registers
     - clock tree: WNS / TNS at SS (ps), failing
     - global route: WNS / TNS at SS (ps), failing
     - hold at global route (FF), failing
     - hold buffers at global route (own check)
   * - bank views from its clock tree, committed stage (run twice, in two
       work trees, with the same figures)
     - -
     - -69.8 / -2,103.7, 123
     - -72.8 / -2,457.2, 103
     - -16.0, 14
     - 4,705, 10.26%
   * - same, stages added until the target was passed
     - 14 on 5 leaves, to +12.1 to +31.1 ps
     - -39.2 / -1,097.1, 114 (hold repaired by a second call)
     - -77.4 / -5,441.6, 305 (``lane_req_store[0]`` into
       ``u_lane_port0.insert_valid_reg``)
     - -20.4, 12
     - not counted
   * - same, whole stages within the target (a782a8b)
     - 14 on 5 leaves, to +5.3 to +25.4 ps
     - -38.5 / -1,376.5, 115
     - -56.1 / -1,590.4, 89 (``lane_req_addr[20]`` into
       ``head_bank[1]_reg``)
     - -21.2, 17
     - 4,689, 10.24%
   * - rebuilt bank's final views, a782a8b (in ``make signoff``)
     - 18 on 6 leaves, to +12.7 to +24.2 ps
     - -54.9 / -2,376.7, 150
     - -66.4 / -4,981.7, 302
     - -11.9, 14
     - 5,013, 10.87%
   * - rebuilt bank's final views, committed stage (work tree; its clock
       tree and global route are the ones routed below)
     - -
     - -94.5 / -3,277.8, 157
     - -74.9 / -2,252.4, 111
     - -24.3, 14
     - 4,737, 10.34%

On the final views the pushes gained 8.5 ps of WNS at the global route but
more than doubled the total and the count of failing endpoints, and added
276 hold buffers (0.53 points of the hold-buffer share, whose limit is
10%). A probe of both global-routed databases (global route run again in
the probe, SS): with the pushes, 252 failing endpoints, among them 65
``head_key``, 42 ``head_data``, 23 ``head_set`` and 22 ``tail_entry``
registers that capture lane inputs; without, 88 (29 ``head_bank``, 18
``tail_bank``, 13 ``head_key``). The bound by the other registers on the
same ports did not bind in any run. One run of each version stands behind
these figures. The committed stage read -72.8 ps on the early views and
-74.9 ps on the final ones, and an earlier top, on earlier views and earlier
versions of the flow, -40.0 ps at its global route (run record "The top on
the rebuilt bank"): differences between builds are of the size of the
gains. The detailed route that had
started on the pushed tree was stopped after about 25 minutes; the route
below starts from the committed stage's clock tree and global route.

The top
-------

The top's stages of this pass up to the global route took 9 s (floorplan),
about 4 min (global placement), 44 s (placement), 951 s (clock tree, 3
threads) and 367 s (global route, 3 threads), the last two in the work tree.
Its detailed route started at 23:12 on 14 threads (``make top-final``) and
reached 0 markers in its 21st pass (17,698, 5,295, 4,713, 764, 319, 186, 108,
81, 69, 64, 63, 63, 20 ... 6, 0) after 5,235 s, with no antenna violation and
a peak of 40.6 GB. Extraction took 13 s and the threshold swaps 535 s:

.. list-table::
   :header-rows: 1

   * - top, extracted, threshold-swapped (``5_vt``)
     - WNS at SS (ps)
     - TNS (ps), failing
     - hold at FF (ps), failing
     - SLVT
     - cell area (um2)
   * - this rebuild
     - -42.6 (``lane_req_addr[124]`` into ``head_bank[21]_reg``)
     - -454.0, 30
     - -6.5, 1
     - 5.0%
     - 3,340.6
   * - the build before it (run record "ECO on the routed top")
     - -3.8
     - -
     - +0.8
     - -
     - -

The worst paths are again the lane-port inputs into ``head_bank`` registers;
the threshold-swap stage's port-window pass left 22 port registers more
than 45 ps from the mean. The first ECO round then stopped in its repair
session: the capture-mode hold list named the output port ``ahb_rdata[13]``
(+4.0 ps at FF, short only of the 8 ps margin), which the stage looked up as
a cell pin (``eco: test-mode endpoint ahb_rdata[13] matches 0 pins``). An
output port that meets hold and lacks only the margin is now left, and one
that misses hold stops the stage (0e99fe1); ``ahb_rdata[8]`` to ``[15]``
were listed at +4.0 to +7.8 ps. Started again, the round stopped on
``bank_rst_n[3]_reg/SI`` (+7.4 ps at FF in capture and shift, again short
only of the margin), which has no hold path in func, where the stage reads
the delay of its hold cells. Such an endpoint is now left where it meets
hold, and stops the stage where it misses (7492d71). Started a third time,
the round passed its test-mode hold cells and the repeaters' turns and
stopped in its slew repair, on the load groups of ``net9526`` (35 loads in
3 groups): ``invalid command name "NULL"`` in ``flow/mesquite_sgf/eco.tcl``,
a database object that the stage did not find. Its cause was not looked
into; the first round, and with it the top's final database, is where the
next run starts.

Not run in this pass
--------------------

- the top's five ECO rounds (the first stopped three times, the third time
  on an unresolved fault), its final database and GDS and the sign-off
  command on it; the own checks, gate-level simulations and IR checks on the
  top, and the bank's shift IR check, which takes its feed points from the
  top's final database;
- ``signoff run --record`` on the rebuilt bank: ``runs/signoff.csv`` still
  holds the lines of the earlier bank's recorded run;
- a second run of either version of the clock-stage change, and its route.
