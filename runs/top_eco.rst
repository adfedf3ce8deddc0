ECO on the routed top
=====================

An ECO stage on the routed, threshold-swapped top (``5_vt`` of the run
record "Threshold swaps on the routed levels") for the three misses that the
earlier stages leave: hold in the test modes, slew on the nets that run
under the banks, and the share of hold buffers. The changed nets alone get
new guides; the detailed router then works on the whole database with the
other wires as they were.

Runs of this pass, in order (threads pinned per run):

- probes on ``5_vt`` with its extraction, one session per mode (3 threads
  each): func, capture and shift hold endpoints, the slew violators and the
  geometry of the slew nets (scratch folder, not kept);
- three dry runs of the ECO session (4 threads, stopped before
  legalisation), which found the faults listed under "Trials";
- round 1, ``5_eco`` from ``5_vt`` (12 threads): the two test-mode
  sessions, the ECO session, and the detailed route, whose first session
  stopped with DRT-1231 (below); two experiments with the detailed router
  alone (6 threads each, scratch folders); the route again in a new session
  with the wires of the two failing pins' nets destroyed; its extraction,
  threshold swaps (``5_eco_vt``), final database and GDS;
- the capture and shift lists on ``5_eco_vt`` (2 threads each), and
  ``signoff run`` with ``--only timing -j 3`` on a copy of that final
  database (a scratch configuration that names the copy; not recorded);
- round 2, ``5_eco2`` from ``5_eco_vt``, to ``5_eco2_vt``, final database
  and GDS (12 threads);
- round 3, ``5_eco3`` from ``5_eco2_vt`` (12 threads): its repair session
  ran; its detailed route was stopped in its second iteration (2,708
  markers after the first), to leave the machine to the CI run; in a later
  session the whole round again from its two test-mode lists, to
  ``5_eco3_vt``, final database and GDS (12 threads), and ``signoff run``
  on that final database into a scratch folder (``-j 12``, not recorded);
- probes on the flat netlists and on ``5_vt`` and ``5_eco2_vt`` with the
  views (1 to 3 threads each, scratch folder): the flat setup misses and
  the transitions at the banks' inputs, under "Flat timing into the banks";
- two flat timing runs on the scratch sign-off of round 3 (func at SS,
  capture at FF; 2 threads each);
- ``5_eco3_vt`` again with the bank-input pass (4 threads), a dry run of
  round 4 (8 threads), round 4, ``5_eco4`` from ``5_eco3_vt``, and round 5,
  ``5_eco5`` from ``5_eco4_vt``, each to its threshold swaps, final
  database and GDS (12 threads);
- ``signoff run signoff/mesquite_sgf.toml --record -j 12`` on round 5's
  final database, the own checks and the gate-level simulations of the top
  on it.

Rounds 1 and 2 ran with earlier versions of ``flow/mesquite_sgf/eco.tcl``
than the committed one: round 1 without the clock-network guard of the slew
repair and the lookup of a block's bus pins, round 2 without the rebuild of
the earlier repeaters, and both with the repeaters inserted in the order
that round 3 corrects. A rebuild from a clean checkout runs the committed
version in every round, which has not been run end to end.

The stage
---------

``flow/mesquite_sgf/test_hold.tcl`` runs once per test mode on the routed
database and its extraction, with the mode's constraints as sign-off reads
them (``scan_en`` and ``test_mode`` held by case analysis), and lists every
endpoint and corner with less than 8 ps of hold. One session holds one set
of constraints: the port budgets' reference pins cannot be read a second
time, so the ECO session itself is timed in func.

``flow/mesquite_sgf/eco.tcl`` reads the routed database and its extraction,
estimates only the nets that it changes, and makes three repairs:

- Test-mode hold. Each listed endpoint gets hold cells in front of its pin,
  one at a time, until func timing shows the delay that its worst corner
  lacked in the test mode: every path into the pin passes the new cells, so
  their delay reads the same in func. The cell is the kit's hold cell
  ``HB1xp67`` (0.0583 um2, about 12 ps at FF and 27 ps at SS), replaced by
  ``BUFx2`` in R, L or SL where it would take the pin's func setup slack
  under 10 ps; an endpoint that meets hold in the test mode and lacks only
  the margin is left where its setup has no room for the fastest buffer.
  The new cells are named ``hold<number>`` like the flow's hold buffers, so
  the hold-buffer check counts them.
- Slew. The scan-in nets from the east edge's lower ports run to the banks'
  lockup latches through repeaters that the placement put in the column
  channels between the banks. Between two channels a net can cross a bank
  only on a horizontal layer, which the bank's obstructions take on M1 to
  M6 (the top's only layer above them, M7, is vertical), so it goes down one
  channel, along the strip under the bank row and up the next channel
  (``net14473``: 124 um of M2 and 111 um of M3 between pins 145 um apart).
  Each such two-pin net more than 60 um long gets a repeater (``BUFx12f``)
  at each turn: where its route leaves the driver's channel for the spine,
  at each channel that it passes, and where it turns down the load's
  channel; a turn within 15 um of its pin gets none. Each repeater goes in
  front of the load, from the driver's side on. Repeaters of an earlier
  round (``eco_slew*``) move to the turns of the chain that they form. Nets with many loads, whose slew the wire sets
  (three driver sizes larger left 436 ps of 455 on ``net9436``'s 68 loads),
  have their loads split, in order along the net's longer side, into groups
  of at most 16 behind a ``BUFx6f`` each at the group's centre. The few
  others get a larger driver.
- Hold-buffer area. Hold buffers (``BUFx2``) become ``HB1xp67`` where the
  setup slack through them stays over 30 ps and their loads' slew under
  250 ps, the largest setup slack first, until the share of hold area is
  under 9.7%. The cell is narrower, so it stays where the buffer stood.

New cells keep one site from their neighbours during legalisation, and
every cell that the stage did not add or resize is locked around it. The
nets on added, resized or moved cells lose their wires inside an
incremental global route, which gives them new guides.

``flow/mesquite_sgf/eco_route.tcl`` then runs the detailed router on that
database in a session of its own. On this top the router stops with
DRT-1231 (a pin without an access point inside the router's work box) on
pins of nets that the ECO did not touch: it did so on
``u_lane_port1.tail_entry[64]_reg/SE`` at the start of the first iteration
also on the unchanged routed database ``5_vt``, and on
``u_lane_port3.tail_entry[4]_reg/D`` in the third iteration of the ECO's
route. Both are ``SDFHx1_ASAP7_75t_L`` in orientation MX at the same offset
to the M1 tracks. With the net's wire destroyed in a new session the pin
routed. The stage therefore ends a session that meets DRT-1231 with exit
code 3, make adds the pin to a list, and the next session destroys the wire
of each listed pin's net before it routes (at most six sessions).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``5_vt`` (before)
     - round 1, ``5_eco_vt``
     - round 2, ``5_eco2_vt``
   * - cells added: hold cells for the test modes / repeaters / load-group
       buffers; hold buffers that became ``HB1xp67``
     - -
     - 88 / 108 / 44; 1,150
     - 57 / 242 / 0; 0
   * - detailed route
     - -
     - 0 markers after 2 sessions (the first stopped by DRT-1231 in its third
       iteration after 1,605 s; the second 3,075 s), 0 antenna violations
     - 0 markers, one session of 1,506 s
   * - flow, extracted: func setup at SS / hold at FF
     - -3.8 / +0.8 ps
     - +0.3 / +7.8 ps
     - -3.9 / +7.8 ps
   * - flow, capture hold at FF (``test_hold.tcl``)
     - -41.6 ps (``u_bank7/rst_n``)
     - -38.9 ps (``u_bank2/rst_n``; 48 endpoint corners under 8 ps)
     - 4 endpoint corners under 8 ps in capture and shift together (the round-3 lists)
   * - flow, shift hold at FF
     - -15.8 ps
     - +12.2 ps (none under 8 ps)
     - -
   * - flow, pins over the slew limit
     - 315
     - 124 (worst ``eco_slew10720724/A`` 1.224 ns)
     - 200 (worst ``eco_slew9920716/A`` 0.804 ns)
   * - hold-buffer share, ECO session's figure
     - 10.14%
     - 9.69%
     - 9.59%
   * - sign-off, ``--only timing`` on a copy
     - (full run: OPEN, see "Threshold swaps on the routed levels")
     - slack: func setup and hold pass at every corner, shift hold passes;
       capture hold -38.9 ps at FF (23 endpoints, ``bank_rst_n[2]_reg`` to
       ``u_bank2/rst_n``), -15.1 ps at TT; electrical: 124 slew pins at SS,
       121 at TT, 120 at FF; clocks, constrained, exceptions, sdc pass
     - not run

Round 1 closed shift hold and the capture misses that it listed, and took
the hold-buffer share under 10% on the session's count, but its route
changed the capture clocks' paths ahead of the group multiplexers: the net
from ``place11680`` to ``u_test_ctrl.u_clk_mux0.gate_7`` went from 21.0 fF
to 12.6 fF, and test_clk0 reached ``bank_rst_n[2]_reg`` 47.6 ps earlier at
FF, so the banks of groups 1 and 2 missed capture hold where those of
group 3 had before. The detailed router reroutes nets that the ECO did not
change (its track assignment covers every guide), so each round moves these
ungated test-clock wires again. Its repeaters made slew worse: inserted
after the driver from the load's side on, each chain ran from the driver to
the far turn, back to the near one and on to the load, across the spine
three times (``eco_slew10720724/A`` 1.224 ns). Round 2 added repeaters on
those chains the same way. Round 3 moves all 350 earlier repeaters to the
turns of their 59 chains, in order, and adds 4 hold cells.

Rounds 3 to 5
-------------

Round 3 moved the 354 repeaters of rounds 1 and 2 to the turns of their 61
chains, in order, and added 4 strip repeaters and 4 hold cells; its detailed
route ended in one session (1,644 s, 0 markers, 0 antenna violations). On
its extraction the flow read no pin over the slew limit, func setup -3.0 ps
at SS and hold +9.0 ps at FF. ``signoff run`` on its final database (scratch
folder, not recorded) passed every group but two: ``electrical`` only
because the pending row ``mesquite_sgf:electrical`` no longer had a miss,
and ``slack`` with func setup -2.8 ps at SS on 2 of 5,360 endpoints
(``lane_req_addr[178]`` into ``head_bank[24]_reg``); hold passed in every
mode at every corner (least +7.8 ps), and DRC, LVS, routing and IR passed.
Flat timing on that run: capture at FF passed (hold +7.8 ps), func at SS
missed by 57.3 ps inside the banks (next section).

Round 4 started from ``5_eco3_vt`` taken again with the bank-input pass of
the threshold swaps (92 cells on 10 paths one threshold step faster; no bank
input left under its margin). It added 1 test-mode hold cell, moved the 9
repeaters that stood more than 10 um from their turns, and took 19 cells on
lane-port input paths one size up (``eco_setup_resize``: every data cell of
``lane_req_addr[178]`` to ``head_bank[24]_reg`` was SL already, and a
``BUFx4f`` there took 69 ps behind a ``BUFx6f`` driving 31 fF), which read
func setup +5.0 ps at SS on the estimate. Its route (one session, 1,630 s,
0 markers) read -2.8 ps on the extraction (``head_bank[29]_reg``), and 18
pins over the slew limit on one net that it had rerouted (``net12780``, a
``BUFx16f`` with 76 loads; 332 ps against 320 ps).

Round 5 split ``net12780``'s loads into 5 groups and sized with a margin of
15 ps (112 cells one size up, 38 endpoints with no cell that gained); its
estimate read -2.1 ps at SS (``head_bank[22]_reg``, whose path had no cell
left to size). Route one session, 1,592 s, 0 markers; extracted: no slew
pin, func setup -3.2 ps at SS, hold +8.1 ps at FF, capture hold +8.5 ps and
shift hold +7.7 ps at FF in the test-mode lists. The flow's final is round 5
(``TOP_FINAL_SOURCE = 5_eco5_vt``).

The lane-port input paths (``lane_req_addr`` through the bank-index hash
into ``head_bank`` and ``head_key``) stay short of setup by about 3 ps after
three attempts: the threshold swaps (every data cell SL), the sizing of
round 4 (+5.0 ps on the estimate, -2.8 ps routed) and that of round 5 with a
margin for the route (-3.2 ps routed). The cause is in the budget and the
tree: the input delay of 810 ps leaves 440 ps inside the top, taken from the
port registers' reference (``u_lane_port2.tail_entry[50]_reg``, 727 ps at
SS, on round 3), while the capturing ``head_bank`` registers sit on the lane
ports' gated head clocks 43 to 60 ps earlier (``head_bank[24]_reg`` 667 ps
on round 3, ``head_bank[21]_reg`` 684 ps on round 5). Each route moves these paths
by 5 to 10 ps against the estimate.

Flat timing into the banks
--------------------------

The own flat-timing check (both final netlists with the sign-off's SPEF
files) read func setup at SS 61.0 ps short on the signed-off threshold
swaps, where sign-off passed. Two causes were found:

- Port budgets. The top's SDC takes the port budgets from the register
  nearest the mean clock arrival, which sign-off measures on the top's
  registers, the banks being blocks. Linked flat, the banks' registers
  joined the mean, and the reference (``u_bank1``'s ``entry_key[4]_reg``,
  735.8 ps) came 15.3 ps after the top's (``insert_slot[17]_reg``,
  720.5 ps), so 92 port paths read misses of up to 15.0 ps that are not the
  top's budgets. The check now names the bank instances to the SDC
  (``port_budget_skip_instances``), which then leaves their registers out of
  the mean; sign-off, which does not set the variable, reads the SDC as
  before. Func at SS then read 33 misses, all into banks.
- The bank's views. ``write_timing_model`` writes scalar setup and hold
  values, taken with an ideal transition at each input and without the
  derates inside the bank. ``head_wait[2]_reg`` to ``u_bank3``'s
  ``r2_data[60]_reg`` read +6.4 ps on the views (setup value -104.6 ps at
  ``req_data[60]``) and -61.0 ps flat: the 5% derates on the bank's clock
  (252 ps inside the bank) and data paths give about 21 ps, and the first
  hold buffer behind the pin, fed a 243 ps transition by a ``BUFx2`` over
  27.6 fF of wire, the rest. Over the 33 endpoints the difference was 28 ps
  at a 15 ps transition and 47 to 83 ps at 72 to 295 ps.

``flow/mesquite_sgf/bank_inputs.tcl`` sets a margin on each bank input's
setup slack on the views: 40 ps and 0.19 ps per ps of transition at the pin,
which covers 32 of the 33 measured differences (``u_bank7/req_key[1]``:
68.2 ps against 67.2 ps; the transitions of this fit were read on
``5_eco2_vt``, the flat slacks on ``5_vt``). The threshold swaps hold
it from round 3 on, and the ECO makes the drivers of short inputs stronger
where their transition is over 80 ps (no input was short by round 4).
Test-mode hold at the banks' pins is repaired to 20 ps, not 8 ps, since
capture hold flat read 10.8 ps worse than on the views (``bank_rst_n[7]_reg``
into ``u_bank7`` at FF).

Trials
------

- ``set_placement_padding -instances`` takes the timer's instances, not
  database objects (STA-0126); ``sta::db_to_sta_pin`` does not exist in this
  build; a block's bus pin (``u_bank5/free_last[3]``) matches only
  unescaped; all fixed before the runs above.
- Removing the earlier repeaters with ``remove_buffers`` inside the
  incremental global route stopped it (GRT-0703); round 3 moves them.
- The first test-mode hold insertion used ``HB1xp67`` everywhere and took
  func setup at SS from -3.8 to -24.3 ps on lane-port registers that lacked
  only the margin; the faster fallback cells and the rule that leaves such
  endpoints where setup has no room took it back to -3.8 ps.

Final sign-off and own checks on round 5
----------------------------------------

``signoff run signoff/mesquite_sgf.toml --record -j 12`` on round 5's final
database (``runs/signoff.csv``): ``SIGNOFF OPEN mesquite_sgf``, 28 groups
pass, ``slack`` open on the pending row ``mesquite_sgf:slack``. The first run on the same
database failed ``electrical`` only because the pending row
``mesquite_sgf:electrical`` no longer had a miss under it; the row was
removed and the run repeated.

The tool's group lines of that run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 79 s
   PASS  electrical   19 of 19 items passed, 81 s
   OPEN  slack        44 of 45 items passed, 81 s
   PASS  corners      14 of 14 items passed, 84 s
   PASS  crossings    9 of 9 items passed, 92 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  macros       7 of 7 items passed, 214 s
   PASS  bench        20 of 20 items passed, 365 s
   PASS  clocks       36 of 36 items passed, 408 s
   PASS  constrained  26 of 26 items passed, 408 s
   PASS  exceptions   3 of 3 items passed, 408 s
   PASS  sdc          34 of 34 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  power        4 of 4 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 523 s
   PASS  routing      6 of 6 items passed, 691 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  rtl          6 of 6 items passed, 710 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN mesquite_sgf (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure on round 5's final
   * - sign-off slack
     - func setup -3.1 ps at SS on 4 of 5,360 endpoints (-6.4 ps in all,
       ``lane_req_addr[124]`` into ``head_bank[21]_reg``); every other
       setup and every hold check met in func, capture and shift at SS, TT
       and FF (least hold +8.2 ps)
   * - sign-off electrical
     - no pin over its slew or capacitance limit (279 slew pins at SS on the
       final before the ECO rounds)
   * - sign-off DRC, LVS, routing, IR, clocks, gatesim, mutants and the rest
     - pass (28 groups)
   * - cell area
     - 3,417.7 um2 (3,323.2 before the ECO rounds)
   * - SLVT share (own check)
     - bank 1.93%, top 6.80% (1,611 of 23,695 cells; limit 35%)
   * - hold-buffer share (own check)
     - top 4,754 hold buffers, 327.8 of 3,417.7 um2, 9.59% (limit under
       10%; was 10.10%); bank 2.74%
   * - scan chains (own check)
     - pass: 104 chains at the top, 96 with lockup latches; 12 chains of 352
       or 353 flops in each bank
   * - group spacing in shift (own check)
     - pass: database 2,339.5 ps and 66.1 ps at FF; flat 2,299.3 ps and
       87.5 ps at FF, insertion spread 124.6 ps at SS
   * - flat timing (own check)
     - func SS **FAIL**, setup -3.0 ps on the same lane-port paths that
       sign-off reads at -3.1 ps; paths into the banks +10.5 ps (was
       -61.0 ps), hold +18.5 ps; func FF pass (setup +141.5 ps, hold
       +8.3 ps); capture pass (hold +18.5 ps at SS, +8.2 ps at FF); shift
       pass (hold +27.5 ps at SS, +13.2 ps at FF); setup 0.0 ps in the test
       modes is the lockup latches' borrowing
   * - gate-level simulation (``make gatesim-scan-top gatesim-reset-top``)
     - pass: the 104 chains return their streams, capture leaves no flop
       unknown in any group, no control output unknown after reset (scan
       512 s, reset 43 s)

Layout of the final top: ``runs/mesquite_sgf_eco_gds.png`` (M2 to M6 drawn).

Open after this pass
--------------------

- Func setup at SS on the lane-port input paths: -3.1 ps on 4 endpoints at
  sign-off and -3.0 ps flat, after three attempts (above).
- Rounds 1 and 2 ran with earlier versions of ``flow/mesquite_sgf/eco.tcl``
  (above), and round 4 with a sizing margin of 5 ps and 60 paths where the
  committed stage has 15 ps and 150 (round 5 ran the committed one, bar a
  comment in ``flow/mesquite_sgf/bank_inputs.tcl``). A rebuild from a clean
  checkout runs the committed version in every round, which has not been run
  end to end (``make signoff``).
- The margin at the banks' inputs is a fit to the measured differences
  between the views and flat timing. The views as written here
  (``write_timing_model`` from an SDC without a driving cell) hold scalar
  constraints; views whose constraints follow the input transition were not
  tried.
