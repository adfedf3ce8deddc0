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
  markers after the first), to leave the machine to the CI run.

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

Open after this pass
--------------------

- Round 3's detailed route was stopped; the route, its extraction, threshold swaps,
  final database and a full sign-off run are still to do, and the final of
  the flow stays ``5_vt`` (``TOP_FINAL_SOURCE``) until one of the rounds
  signs off.
- Capture hold depends on the routed wires of the test clocks ahead of the
  group multiplexers, which every round's detailed route moves.
- The own checks and gate-level simulations were not run on the ECO rounds.
