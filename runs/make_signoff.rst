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
- in a later run of the flow: the first round again with the mended name
  lookup (48137b6), the clock pushes (bcd28db) and a second round
  (``make top-final FLOW_THREADS=14``), the top's final database and GDS,
  the sign-off command on both levels with ``--record``, the own checks,
  the top's gate-level simulations and the IR checks of both levels (below).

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
a database object that the stage did not find; its cause and the rounds
that followed are below.

The top's ECO rounds and clock pushes
-------------------------------------

The third stop of the first round was a name lookup: the slew repair took
each net's name from the timer and looked it up in the database with
``findNet``, which stores an internal net whose name holds brackets escaped
(``bank_req_age\[0\]``) and so returned ``NULL`` for the unescaped name; a
probe of the rebuilt top's ``5_vt`` found 2,089 of 24,727 net names that
``findNet`` does not take. The stage now finds each net in the timer (the
escaped pattern, then the plain bus-bit name, which a port's net has; the
probe resolved all 24,727 names to exactly one net each) and goes to the
database from there; a name that matches no net or several stops the stage
(48137b6).

``make top-final FLOW_THREADS=14`` then ran the first round from the
threshold-swapped route. Its repair session (172 s) added the test-mode hold
cells, 122 strip repeaters, 74 load-group buffers and 3 driver steps on the
83 nets over their slew limit (1 slew pin left on the estimate), and sized
112 cells on setup, which took the estimate from -37.9 ps to -24.2 ps at
SS. 38 endpoints were left with no cell of their path gaining by a size,
the worst ``head_bank[21]_reg/D`` (-23.9 ps) and ``head_bank[3]_reg/D``
(-16.5 ps). Its route of the changed nets reached 0 violations in 3,956 s
(one violation stayed through some twenty passes before it cleared), and
the extraction and threshold swaps read:

.. list-table::
   :header-rows: 1

   * - top, threshold-swapped
     - WNS at SS (ps)
     - TNS (ps), failing
     - hold at SS, FF (ps)
     - SLVT
     - cell area (um2)
   * - before the first round (``5_vt``)
     - -42.6
     - -454.0, 30
     - -, -6.5
     - 5.0%
     - 3,340.6
   * - after the first round (``5_eco_vt``)
     - -22.3 (``lane_req_addr[124]`` into ``head_bank[21]_reg``)
     - -50.9, 5
     - +9.1, +3.2
     - 5.8%
     - 3,367.0

Every failing endpoint captured a lane-port input in a ``head_bank``
register. A probe of ``5_vt`` read, for the 32 ``head_bank`` and 32
``tail_bank`` registers, their clock arrival at SS, their setup and hold at
D, and the worst setup of the paths that they launch: the failing registers
had 140 ps or more of setup on their own outgoing paths, and most of them
over 60 ps of hold at D, so that a later clock costs them nothing. The
input's budget starts from the late arrival of the port budgets' reference
register (700.6 ps at SS on ``head_bank[21]_reg``'s worst path, with the 5%
late derate) and its capture from the early arrival of the register's own
clock (589.1 ps, with the 5% early derate). In the mean of early and late
arrivals that register was only 17.3 ps before the registers' mean (633.1
against 650.4 ps at SS, a probe of ``5_vt``); the derates take the rest of
the 111.5 ps.

The clock pushes
~~~~~~~~~~~~~~~~

``flow/mesquite_sgf/eco_push.tcl`` (bcd28db), a stage of its own between
the first ECO round and a second: each register that captures an
input-port path under 10 ps of setup at SS gets delay stages
(``BUFx4_ASAP7_75t_L``) ahead of its clock pin, a pass at a time, each pass
measured on the extraction of the kept wires and the placement estimate of
the changed nets. A stage comes out again where the register's outgoing
paths fall under 40 ps of setup, a data pin other than the scan input under
15 ps of func hold, or its clock more than 40 ps after the port registers'
mean at either corner (sign-off allows 62.5 ps). The scan inputs of pushed
registers then get hold cells for what the push took. Unlike the clock-stage
attempt that was taken back, it moves only the registers that the routed
top still misses, after placement repair, and routes only the changed nets.
Three dry runs on ``5_vt`` (``FLOW_ECO_DRY``) were stopped by hand. The
second listed, before any stage, 15 of its 39 registers as held back by
the func hold of their scan inputs (4.5 to 14.4 ps at FF, from the chain's
previous flop), among them ``head_bank[3]_reg`` (-28.8 ps of setup), which
led to the hold cells ahead of scan inputs. The stage's first run on
``5_eco_vt`` then stopped on a database lookup of a new buffer by its given
name, which ``insert_buffer`` makes unique (``eco_clock_push0`` became
``eco_clock_push020859`` in a probe); the stage now takes the buffer from
the clock pin's new net.

On ``5_eco_vt`` (``5_push_pushes.rpt``, repair session 208 s): 19
registers under the limit, 12 pushed with 13 stages (one stage of each of
the two later passes came out again), 14 hold cells ahead of 8 scan inputs.
The estimate went from -22.4 ps to -0.6 ps at SS; the one failing endpoint
left, ``head_bank[17]_reg`` (-0.6 ps), already clocked 47.9 ps after the
mean, was not pushed, nor were five others in the same place (+42.5 to
+48.7 ps) and ``head_bank[18]_reg``, whose D pin has 13.1 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - register
     - setup at SS before, after (ps)
     - stages
     - scan input hold, hold cells, after (ps)
   * - ``head_bank[21]_reg``
     - -22.4, +22.9
     - 2
     - -37.4, 4, +38.0
   * - ``head_bank[3]_reg``
     - -18.8, +3.4 (a second stage came out: +57.6 ps after the mean)
     - 1
     - +11.4, 1, +27.7
   * - ``head_bank[6]_reg``
     - -5.1, +17.7
     - 1
     - -
   * - ``head_bank[4]_reg``
     - -4.1, +18.8
     - 1
     - +8.6, 1, +25.1
   * - ``head_bank[7]_reg``, ``[12]``, ``[5]``, ``[13]``
     - +2.3 to +6.0, +24.1 to +29.0
     - 1 each
     - -10.4 to +9.2, 1 to 3, +24.2 to +28.1
   * - ``tail_bank[26]_reg``, ``[25]``, ``[27]``, ``head_age[7]_reg``
     - +6.6 to +8.6, +27.8 to +30.4
     - 1 each
     - one, +8.2, 1, +23.9

The push stage's route of the changed nets reached 0 violations in 3,318 s,
and its extraction and threshold swaps (``5_push_vt``) read +7.3 ps at SS
with no failing endpoint, hold +9.7 ps at SS and +4.9 ps at FF, SLVT 5.7%,
cell area 3,369.1 um2.

The second round, from ``5_push_vt`` (repair session 102 s): 79 hold cells
on 90 test-mode endpoints (one, ``bank_rst_n[3]_reg/SI``, left at 0.28 ps
short of the margin with no func hold path), 2 strip repeaters and 1 driver
step on the 3 nets over their slew limit (1 pin left on the estimate), 3
driver steps on bank inputs (38 inputs left under their margin); the
estimate read +8.3 ps at SS, hold +12.6 ps at SS and +5.7 ps at FF. Its
route reached 0 violations in 2,979 s; extracted and threshold-swapped
(``5_eco2_vt``): +6.5 ps at SS, no failing endpoint, hold +12.1 ps at SS and
+5.7 ps at FF, SLVT 5.7%, cell area 3,370.9 um2. The make that ran these
stages still held the earlier list of rounds; it was stopped at the start
of a third round, which the committed flow no longer has (4bc8ba2), and ``make top-final`` then wrote the final database (13
s) and GDS (14 s) from ``5_eco2_vt``.

.. image:: mesquite_sgf_rebuilt_gds.png
   :width: 600

The sign-off command on the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mesquite_sgf.toml --record -j 8`` on that final
database (2,261 s): ``SIGNOFF FAIL mesquite_sgf (not signed off): 26 passed;
failed: slack, clocks, electrical``. Figures: cell area 3,370.9 um2, wire
length 726,634 um, power 419.4 mW, 17,620 timed endpoints.

- slack: every item passes in every mode and corner: func setup +4.8 ps at
  SS (``lane_req_data[101]`` into ``head_data[101]_reg``, a register already
  42.5 ps after the mean, which the push stage left), +97.9 ps at TT,
  +144.6 ps at FF; hold at least +5.7 ps on registers (FF) and +1.8 ps on
  the output ``ahb_rdata[8]`` in capture and shift at FF; capture and shift
  setup 0 ps at the scan inputs into the lockup latches. The group failed
  only because its pending row ``mesquite_sgf:slack`` no longer covered a
  failure ("remove the row"); the row is removed.
- clocks: port skew in func at SS 71.8 ps at ``head_age[25]_reg/CLK`` (723.8
  ps against a mean of 652.1 ps), 16 of 1,529 port registers over 62.5 ps,
  all late and none of them moved by the pushes (the pushed ones read
  +19.5 to +36.9 ps from the mean of the clock sinks' arrivals); clock-pin
  slew at TT 62.0 ps at ``tail_slot[4]_reg/CLK`` against 60 ps, 4 of 1,822
  pins, in every mode. The rebuilt tree had left 22 port registers outside
  45 ps of the mean at ``5_vt``, and the threshold-swap stage's port-window
  pass kept no swap in any round. A probe of ``5_eco2_vt`` with its extraction (the
  mean of the port registers at SS 652.1 ps, as sign-off reads it) found
  the 16 on three leaves: ``port_clock_pull_8`` (``BUFx8_ASAP7_75t_SL``,
  3 sinks: ``head_age[25]``, ``head_bank[25]`` and ``[27]``; +32.7 ps at its
  input, +71.6 to +71.8 ps at its sinks), and two repeaters on the clock net,
  ``wire15176`` (7 sinks, +27.4 ps at its input, +64.2 to +66.8 ps at its
  sinks) and ``wire15163`` (6 sinks, +27.9 ps and +62.6 to +63.8 ps). Each
  leaf adds 37 to 39 ps; the 16 registers keep 17.7 to 111.4 ps of setup and
  16.2 to 42.1 ps of hold at D, so feeding them from their leaf's input net
  or a buffer of their own there is the repair to try next; it needs a
  route and a further ECO round for hold.
- electrical: one pin over the 0.32 ns slew limit at SS in every mode,
  ``_11981_/Y`` at 0.338 ns, which the second round's slew repair left over
  on its own estimate as well.
- Passed, among the 26: drc (2,256 s), lvs, routing, ir, power, gatesim (24
  of 24), mutants, coverage, bench, equiv, crossings, corners, parasitics,
  levels and goals.

Both failures stand in ``signoff/pending`` rows. A run of the three groups
alone (``--only slack,clocks,electrical``) with those rows read them as
open and slack as passed.

Own checks and simulations on the final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make -j3 own-checks`` (466 s): every check passes but flat timing in
  func at SS. SLVT: top 5.74% (1,367 of 23,804), bank 1.84%. Hold buffers:
  top 9.73% (328.0 of 3,370.9 um2, 4,975 buffers), bank 2.74%. Chains: bank
  12 of 352 or 353 flops; top 104 chains (215 to 353 flops, 96 with lockup
  latches). Group spacing in shift, least spacing and tree spread: database
  2,182.9 ps and 56.9 ps at SS, 2,311.8 ps and 30.1 ps at FF; flat 2,227.7
  ps and 149.3 ps at SS, 2,302.1 ps and 119.9 ps at FF.
- Flat timing (``check-flat``): func SS setup -36.8 ps, on paths from the
  top's ``head_wait`` registers into ``u_bank7``'s registers
  (``head_wait[0]_reg`` into ``u_bank7/r2_waited_reg``, launch clock 761.3
  ps, capture 586.9 ps inside the bank), which the bank's views pass at the
  top; hold +12.1 ps. Func FF (+144.4 ps, hold +5.7 ps), capture and shift
  (hold at least +1.8 ps) pass. The earlier top read -3.0 ps with +10.5 ps
  into the banks.
- Gate-level: the top's scan simulation first stopped at compile on
  ``ICGx1_ASAP7_75t_L``, a clock gate that the threshold swaps had put into
  the final netlist, which the project's cell models had only in its R
  flavour; with L and SL models added and the cell bench checking them
  (it failed on a copy whose SL gate passed every edge), the scan run
  passed (104 of 104 chains, 2 patterns, no unknown flop after capture,
  503 s) and the four-state reset run passed (41 s).
- IR (``make check-ir-shift-bank check-ir-shift-top ir-maps``, 1,232 s):
  shift, bank 0.055% VDD and 0.063% VSS against 0.6%, top 0.260% and 0.211%
  against 1.8%; func, bank 0.376% and 0.440%, top 1.529% and 1.242%. All
  pass; the bank's shift check ran on the top's final database for the
  first time in this pass.
- ``signoff run signoff/sgf_bank.toml --record -j 2`` on the unchanged bank
  (2,740 s, beside the top's stages): SIGNOFF PASS, 27 groups pass, setup
  +14.0 ps, hold +14.1 ps; ``runs/signoff.csv`` now holds both levels'
  recorded runs of this pass.

``make signoff`` as one command has still not run end to end: its steps
ran as the separate commands above, the bank's over the previous run of the
flow and the top's in this one, with the flow's code changing between them
(48137b6, bcd28db, 4bc8ba2, a6cbdc8).

Not run in this pass
--------------------

- ``make signoff`` as one command, end to end (above);
- a second run of either version of the clock-stage change, and its route;
- a repair of the routed top's clock tree for the port window and the
  clock-pin slew at TT, and of its one slew pin (``signoff/pending``);
- a second run of the push stage or of the rounds after it: one run of each
  stands behind the figures above.
