Rebuild on a new machine
========================

The build folder of the earlier passes was not on this machine, so both
levels were built again from the committed files, with the changes below.
Every figure here comes from these runs. Threads were pinned per run (8 for
the bank's stages, 7 for the top's, side by side).

Runs of this pass, in order:

- both syntheses; the bank from floorplan to detailed route (``make
  bank-route``, flow at 3e86587 for its floorplan and grid, 8 threads);
- drop trials at placement on the bank (three grids) and on the top's
  floorplan (sixteen grids), with the project's own drop check and a
  scratch script, below;
- the top from floorplan to global route (``make top-grt``, 7 threads) on
  the bank's views from its routed stage;
- the bank's ECO stage three times (rerouting only the touched nets,
  stopped; rerouting every wire on the kept guides, to the end; the same
  database restarted at fill with the database saved before extraction),
  the final stage, views and a full sign-off run; a second ECO round, the
  final stage, the views and the sign-off command (``--record``) on the
  bank, which is the bank's record; a third round as a trial, not kept;
- the project's own checks on the bank's final database.

Changes
-------

The bank's grid over the register files
   The register files draw most of the bank's func power through their m4
   supply pins (18 stripes a rail across each 8.36 um array). The core's
   m5 straps, 4.32 um apart, crossed each array with two straps a rail. A
   macro grid now adds m5 straps of 0.12 um at 1.08 um over the arrays,
   joined to the pins and to the m6 straps (``flow/sgf_bank/pdn.tcl``).
   Trials on the placed bank, func activity estimated (57.8 mW), with feed
   points on the bank's m6 straps at a given spacing, as the top's m7
   straps feed them (``flow/checks/ir_shift.tcl`` with ``IR_SOURCES``):

   .. list-table::
      :header-rows: 1

      * - grid over the arrays
        - feeds every 10.8 um (VDD / VSS)
        - every 4.32 um
        - every 2.16 um
      * - core straps only
        - 2.261% / 2.150%
        - -
        - 0.889% / 0.881%
      * - m5 0.12 um at 1.08 um (taken)
        - 1.731% / 1.605%
        - 0.441% / 0.451%
        - 0.373% / 0.397%
      * - m5 0.216 um at 0.864 um
        - 1.504% / 1.450%
        - 0.283% / 0.306%
        - 0.225% / 0.235%

   The drop lies mostly in the feed spacing, which the top's grid sets; a
   third trial with m6 straps in the arrays' grid left pins unconnected
   (PSM-0069) and was dropped. The limit is 0.6%.

The top's grid
   The third top's sign-off read a func drop of 7.06% at the banks' pins.
   A scratch script (std cells removed, each bank drawing 50 mW, the
   committed bump points) read the same on the floorplan: 7.92% VDD and
   7.03% VSS with one m8 and one m9 strap of each rail every 50 um and m7
   straps every 10.8 um. The m8 and m9 straps carry the current of every
   bump to the banks; m8 has a maximum width of 2.0 um, so more straps,
   not wider ones. Trials (VDD / VSS):

   .. list-table::
      :header-rows: 1

      * - m7 over the banks
        - m8 and m9 straps of each rail
        - feeds
        - drop
      * - 10.8 um
        - every 50 um
        - one strap a bump
        - 7.92% / 7.03%
      * - 5.4 um (everywhere)
        - every 50 um
        - one strap a bump
        - 6.86% / 6.09%
      * - 10.8 um
        - every 16.7 um
        - one strap a bump
        - 4.86% / 4.66%
      * - 4.32 um (everywhere)
        - every 10 um
        - one strap a bump
        - 3.05% / 3.04%
      * - 4.32 um (everywhere)
        - every 5.56 um
        - one strap a bump
        - 1.93% / 2.11%
      * - 4.32 um (banks' own grid)
        - every 5.56 um
        - every strap under the pad
        - 1.40% / 1.84%
      * - 2.16 um (banks' own grid, taken)
        - every 5.56 um
        - every strap under the pad
        - 1.53% / 1.24%

   The top now has m8 and m9 straps of 1.6 um every 5.556 um (a ninth of
   the bump pitch, so that every bump lands on a strap of its rail and
   three lie under each 16 um pad), and the banks' macro grid adds m7
   straps of 0.544 um every 2.16 um over each bank (no short and no
   spacing under 0.536 um between the two grids' m7 shapes, by a scratch
   check). The bump feed generator (``flow/checks/ir_sources.tcl``) now
   feeds every strap of the rail under each pad, checks that each bump
   lands on an m8 and an m9 strap of its rail, and writes 33 points a
   bump; each bank is fed at 1,300 VDD and 1,326 VSS points, the same for
   all eight. ``signoff/*.sources.toml`` were written again from the top's
   floorplan. Global route of the top showed no overflow with these straps
   (m7 use 0.08%).

Lockup latches at the banks' scan inputs
   The third top missed hold in capture and shift by up to 610.3 ps from
   ``scan_in`` into the banks, whose first flops are clocked through their
   own tree (264.6 ps of insertion in this build). Each bank chain now
   enters its bank through a ``DLLx1`` latch, open while the clock is low,
   clocked from the buffer beside the bank's clock pin
   (``flow/scan_stitch.tcl``, ``flow/mesquite_sgf/clock.tcl``): 96 latches.
   On the top's clock-tree database (placement estimate, SS), the
   ``scan_in`` paths into the latches meet hold with 19.9 to 67.1 ps in
   shift. The latches are listed as allowed latches, and ``scan_in`` as a
   static crossing in func, in ``signoff/mesquite_sgf.toml``.

The bank's view
   Bloated to the occupied area, the view's obstructions followed the
   routed wires (0.24 um from the die's edge on the routed bank, 2.0 um
   on the placed one), so a top routed on an early view could route where
   the final bank has wires. They now cover the whole die, and the view is
   the same from any stage. ``BANK_ABSTRACT_SOURCE`` writes views from an
   earlier stage with estimated parasitics.

The ECO stage
   Rerouting only the touched nets on the routed bank (546 nets, 289 wires
   destroyed) drew 401,082 markers at 30% of the first pass, as the
   earlier incremental runs did, and was stopped. Its first step extracts
   the routed wires, which drops the router's patches on every kept wire;
   that is a likely cause, not tested. Rerouting every wire on the kept
   guides, with new guides for the touched nets, routed to 0 markers in
   53 min (9,311, 1,343, 936 ... 0), and is the default now. Its database
   had been saved after extraction: sign-off then found 7,466 minimum-area
   markers on m2 and 7,767 v1 enclosure faults, and 5 wires missing from
   the GDS. The stage now saves its database before extraction and can
   restart from its unfilled database (``FLOW_ECO_RESUME=unfilled``); so
   restarted, the bank's routing, DRC and LVS pass.

Flat checks
   The flat timing and flat spacing checks counted 16 banks, because the
   clock stage's buffer beside each bank's clock pin is named after it
   (``u_bank0_clock``). They now take the bank instances by their module.
   Not yet run on a final top.

Stages
------

.. list-table::
   :header-rows: 1

   * - level and stage
     - cells (area um2)
     - WNS SS (ps)
     - hold SS / FF (ps)
     - parasitics
     - time (s)
   * - bank placement
     - 20,604 (3,368.2)
     - +3.6
     - -
     - placement
     - 78
   * - bank clock tree
     - 23,777 (3,846.7)
     - +0.9
     - +26.0 / +13.8
     - placement
     - 169
   * - bank global route
     - 24,355 (3,954.6)
     - -55.0 (59 endpoints)
     - +31.6 / +15.0
     - global route
     - 287
   * - bank detailed route
     - 24,355 (3,954.6)
     - -51.6 (extracted, read by the ECO stage)
     - +4.3 (both corners)
     - extracted
     - 3,044
   * - bank ECO, first round
     - 24,612 (3,989.5)
     - -44.4 (96 endpoints)
     - +15.1 / +9.3
     - extracted
     - 3,170
   * - bank ECO, second round (final)
     - 24,650 (3,994.2)
     - -30.8 (78 endpoints)
     - +17.7 / +14.5
     - extracted
     - 2,918
   * - top placement
     - 17,871 (2,819.8)
     - +31.7
     - -
     - placement
     - -
   * - top clock tree
     - 22,205 (3,214.2)
     - -100.8 (128 endpoints)
     - +24.2 / +14.6
     - placement
     - 899

The bank's detailed route took 50 min on 8 threads (2 h 39 min in the
routed pass of an earlier record, on another machine). At the top's clock
tree the worst paths are the lane budget paths into ``head_bank`` and
``tail_bank`` again: ``lane_req_addr[107]`` counted from a reference
clocked at 813.6 ps (late) into ``head_bank[23]_reg`` at 661.3 ps (early).

ECO rounds on the bank
----------------------

Each round repairs on the extracted wires (slew and load with a 10% margin,
setup, hold), legalises only the cells it added or resized, and routes
every wire again on the kept guides. The first round repaired to +11.1 ps
on its estimate (placement parasitics for the nets it changed) and its
extraction read -44.4 ps; the second, with that 55 ps gap as its setup
margin, repaired to +20.4 ps and read -30.8 ps (225 nets touched, 0
markers in 2,918 s). Routing every wire again moves the critical paths, so
each round's estimate misses its extraction by about 50 ps. A third round,
as a trial, rerouted only the 37 nets it touched and read the second
round's SPEF instead of extracting again: it routed to 0 markers (about 40
minutes, most of it in the router's first passes over every tile) and read
-30.7 ps against its estimate of +10.8 ps, so it was not kept. An estimate
from the incremental global route stopped repair with RSZ-0074 (the guides
loaded with the database reach 8 of a net's 9 pins).

Sign-off of the bank
--------------------

``signoff run signoff/sgf_bank.toml --record -j 6`` on the final database
of the second round: FAIL only because the pending rows of clocks and IR
now cover nothing (both removed); 23 groups pass, among them routing, DRC,
LVS, grid, placement, structure, equiv, rtl, gatesim, crossings, power,
bench, coverage and mutants. Open:

- slack: func setup -30.8 ps at SS, ``r3_set[4]`` to
  ``u_way_state.g_set[23].g_way[3].valid_q``, 78 of 9,346 endpoints
  (-1.034 ns in all); TT +109.0 ps, FF +157.7 ps. Hold is met in every
  mode and corner (+21.2 ps SS, +18.2 ps TT, +14.5 ps FF);
- electrical: 4 pins over the 0.32 ns slew limit at SS (worst
  ``_23121_/A1`` 0.3427 ns), none at TT or FF.

IR: 0.367% on VDD and 0.442% on VSS against 0.6%, at 50.7 mW of workload
power (45.1 mW in the register files), fed at the 1,300 and 1,326 points of
the new sources. Clocks: slew 48.5 ps at TT (at most 60), port skew 20.8 ps.
The first round's final database had the same groups passing once saved
before extraction (setup -44.4 ps, 2 slew pins); saved after it, routing,
DRC and LVS had failed on the dropped patches.

The project's own checks on the bank's final database: SLVT 1.78% of cells,
hold buffers 2.74% of cell area, 12 chains of 352 or 353 flops, func drop
0.376% / 0.439% (the sign-off's activity) and shift drop 0.055% / 0.063%
(maps in ``runs/ir_sgf_bank_*.png``), scan shift and capture simulation
with no unknown flop (8 patterns, 139 s) and the four-state reset
simulation pass.

The top
-------

The top reached its clock tree on the bank's views from its routed stage
(the view's LEF is the same from any stage; its timing is the routed
bank's, not the final one's). The global route stage had not ended after
3 h, single-threaded in ``repair_design`` within the incremental global
route (``findNetsNearPosition`` under ``updateDirtyRoutes``, by a stack
sample); the third top's stage took 1,580 s. A separate global route of the
clock-tree database (4 threads, 94 s) showed no overflow at its end; the
cause of the slow repair was not found. So no top was routed, finalled or
signed off in this pass, and the top's last sign-off record stays the third
top's. The flat timing checks, the group spacing, chain and scan simulation
checks of the top, and ``make signoff`` end to end were not run.
