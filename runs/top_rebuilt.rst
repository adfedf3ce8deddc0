The top on the rebuilt bank
===========================

The top built again from its floorplan on the views of the bank's final
database (second ECO round; run record "Rebuild on a new machine"), with the
global-route stage rewritten so that it ends, then routed in detail, finalled
and signed off. Threads were pinned per run: 8 for floorplan to global
route, 13 for the detailed route, 2 for the trial and 1 for each own check.

Runs of this pass, in order:

- the top from floorplan to clock tree (``make top-cts``, 8 threads) on the
  bank's final views, twice: once with the clock stage as committed, once
  with the port budgets' reference picked again on the finished tree;
- global-route trials on the clock-tree database of the earlier top (4 and
  3 threads, scratch scripts), which found the slow step;
- the global-route stage as rewritten (``make top-grt``, 8 threads);
- the detailed route (``make top-route``, 13 threads);
- a floorplan trial, a fence for the lane ports' input cone, to global
  route (2 threads, a separate worktree; not committed);
- group spacing on the global-routed database (``make check-spacing-db-ss``
  and ``-ff`` with ``CHECK_DB_mesquite_sgf`` set to it);
- the final database and GDS (``make top-final``), the layout picture;
- ``signoff run signoff/mesquite_sgf.toml --record -j 12``;
- two global-route trials against the slew misses, one repairing hold and
  slew on the global route's parasitics read back from SPEF, one with
  repeaters every 100 um (3 threads each, a separate worktree; not
  committed);
- the project's own checks on the final top: SLVT, hold buffers, chains,
  group spacing (database and flat), flat timing in every mode at SS and
  FF, scan shift and capture and reset simulation, shift IR;
- ``signoff run signoff/sgf_bank.toml --record -j 8`` again on the bank's
  unchanged final database, so that the top's levels check finds a bank run
  of this pass.

The global-route stage
----------------------

On the earlier top (run record "Rebuild on a new machine") the stage had
not ended after 3 h. Its log showed 72 detailed-placement summaries
(``Movements Summary``, one or two cells more each time) after the first
progress line of ``repair_design``, and no further progress line. The
trials on the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - trial
     - global route
     - step timed
     - result
   * - ``repair_design`` with ``-max_wire_length``, global-route parasitics
     - 113 to 121 s
     - not ended
     - stopped (the earlier stage: 3 h)
   * - ``repair_design`` without ``-max_wire_length``, global-route parasitics
     - 121 s
     - stopped after 8 min
     - three legalisations, no progress line past the first
   * - ``repair_design`` on the placement estimate after the global route
     - 113 s
     - 14 s (219 slew misses, 270 buffers)
     - the next ``repair_timing`` crashed in ``GlobalRouter::addDirtyNet``:
       the router had not seen the new nets
   * - ``repair_design`` on the placement estimate before the global route
     - 99 s
     - 13 s; ``repair_timing -setup`` on the global route 178 s
     - hold repair on the global-route parasitics then legalised after its
       buffers as well (two legalisations in 10 min, 1,238 endpoints to go);
       stopped

So in this OpenROAD (26Q2) a buffer that repair places on global-route
parasitics is followed by a legalisation and a new route of the changed
nets; setup repair, which placed 15 buffers, took 3 min. The stage now
repairs slew, load and long wires on the placement estimate before the
global route (with the 20% margins), repairs setup on the global-route
parasitics, and repairs hold and slew again on the placement estimate inside
``global_route -start_incremental`` / ``-end_incremental``, so the router
tracks the changed nets and routes them at the end. It took 360 s.

The clock stage now reads the constraints again before its own repair, so
that the port budgets' reference register is picked on the finished tree as
sign-off picks it (before, it was picked ahead of the group alignment, the
leaf splits and the port-register pulls). It did not help the lane paths:
-82.1 ps at the clock tree against -56.9 ps with the first pick (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells (cell area)
     - WNS SS, ps
     - WHS SS / FF, ps
     - failing setup / hold
     - time
   * - placement
     - 2,796.5 um2
     - +30.2
     - -
     - 0
     - 79 s
   * - clock tree, first pick of the reference
     - 22,586 (3,228.7 um2)
     - -56.9
     - -17.3 / -28.0
     - 130 / 41
     - 642 s
   * - clock tree, reference picked on the finished tree (kept)
     - 22,800 (3,244.3 um2)
     - -82.1
     - -26.1 / -32.5
     - 143 / 40
     - 599 s
   * - global route
     - 23,141 (3,323.2 um2, 71.3% of the core with taps and banks)
     - -40.0 (FF +106.0; TNS -386.5)
     - -3.9 / -17.0
     - 45 / 20
     - 360 s

Figures at the clock tree are on the placement estimate, at global route on
its parasitics. The third top read -74.0 ps at its global route (45 failing
endpoints here, 82 there).

Group spacing in shift on the global-routed database (placement
parasitics): passes at SS (group 0 to 1 2,216.7 ps the least; insertion
spread 104.3 ps over the five trees) and FF (2,339.6 ps; 65.6 ps).

The lane ports' window
----------------------

Every remaining setup miss at global route starts at a lane request port
(``lane_req_data``, ``lane_req_age``, ``lane_req_addr``, ``lane_req_valid``)
and ends in a register that captures it. The same ports give the worst hold
checks: the budgets count from a reference register at the mean arrival of
about 775 ps at SS and 460 ps at FF, the 5% derates take 0.1 of that from
each side of the window (about 78 ps at SS, 46 ps at FF) with no common-path
credit, and the capture registers of one port spread around the reference.
Hold at FF then asks for 40 to 60 ps on paths with one input buffer, and the
hold buffers that give it (BUFx2, about 12 ps each at FF) cost about 35 ps
each at SS, where the same path has about 300 ps for its logic. On the
clock-tree database hold repair put eight such buffers on
``lane_req_data[124]`` ahead of its fan-out to ``head_data[124]`` and
``u_lane_port3.tail_entry``; the setup miss on that path at SS was -82.1 ps,
of which the eight hold buffers were 304.5 ps.

Trial: a fence for the lane ports' input cone. The cells from the
``lane_req_*`` ports through combinational logic up to and with the
capturing registers (2,322 cells, 551.4 um2) were held in the west strip
beside the ports. At global route: -27.6 ps at SS (119 failing endpoints,
TNS -892.6 ps), hold +8.2 / -0.9 ps, against -40.0 ps (45, -386.5 ps) for
the top above. The wires from the ports got short, and hold buffers took
their place: ``lane_req_age[24]`` to ``insert_slot[21]`` carries nine. At
its clock tree, hold repair stopped after three buffers with -96.4 ps at FF
left (a scan link from ``lane_rsp_tag[12]``, clocked at 376.9 ps at FF, into
``bank_rst_n[5]``, clocked at 553.3 ps); the global-route stage's repair then
met hold within 1 ps. Not kept:
the wire length is not what limits these paths; the window is.

Detailed route and final
------------------------

The detailed route (13 threads, on the global route stage's guides) went
15,763, 5,174, 4,677, 831, 344, 172, 124 and 79 markers over the first
passes, then held at 58 for four passes and reached 0 in the 32nd, after
6,165 s (1 h 43 min; the third top's took 11,980 s on 8 threads). Peak
memory was 43.9 GB of the machine's 47 GB in the stubborn-tile passes, so a
run beside it must be small. No antenna violation; 155,136 fill and decap
cells; 722,188 um of wire (M2 239,649, M3 123,804, M4 213,615, M5 52,831,
M6 91,153, M7 1,057). The final database took 9 s and the GDS 13 s, merged
with the bank's final GDS. ``runs/mesquite_sgf_gds.png`` shows the top's GDS
on M3 to M7 (``scripts/gds_picture.py`` with
``layers=30/0,40/0,50/0,60/0,70/0``).

Sign-off of the top
-------------------

``signoff run signoff/mesquite_sgf.toml --record -j 12`` on the final
database, 23:35 to 00:01 (26 min), FAIL: 23 groups pass; crossings and IR
fail only because their pending rows now cover nothing (both removed);
clocks fails; slack, electrical and levels open.

- slack: func setup -15.8 ps at SS, ``lane_req_addr[178]`` into
  ``head_bank[24]_reg`` (33 of 5,360 endpoints, -187.5 ps in all; -52.5 ps
  on the third top). Hold: func -0.5 ps TT and -7.8 ps FF (8 endpoints) on
  the scan link ``tail_bank[20]_reg`` to ``tail_bank[2]_reg/SI``; capture
  -16.4 ps TT and -41.6 ps FF (31 endpoints) from ``bank_rst_n[7]_reg``
  into ``u_bank7/rst_n``; shift -7.8 ps FF (26). Capture and shift hold at
  SS pass: the lockup latches took the ``scan_in`` paths from -610.3 ps.
- electrical: 454 pins over the 0.32 ns slew limit at SS, 269 at TT and
  279 at FF in every mode (worst ``wire14577/A`` 0.5457 ns), against 32 on
  the third top: the inputs of wire repeaters 116 to 133 um from their
  drivers, repaired on the placement estimate (below), among them the
  ``scan_in`` nets from the east edge to the banks' lockup latches. Whether
  their routes detour around the banks or run on the lower layers was not
  read.
- clocks: port skew in func at SS 69.7 ps at ``tail_bank[5]_reg`` against
  62.5 ps (14 of 1,530 port registers over); clock slew passes.
- levels: found the bank's run of the earlier pass at FAIL (its pending
  rows for clocks and IR then covered nothing). The bank's sign-off was run
  again on the same final database (``signoff run signoff/sgf_bank.toml
  --record -j 8``, 15 min): OPEN, 25 groups pass, slack (-30.8 ps) and
  electrical (4 pins) open, the same figures as before. The top's levels
  check after it (``--only levels``, its own ``--out``) reads that run as
  OPEN, so it stays open until the bank passes.
- IR: 1.43% on VDD and 1.22% on VSS against 1.8% (7.06% and 6.18% on the
  third top), fed at 1,815 and 2,112 points; power 419.4 mW.
- DRC (314 of 1,568 windows, 1,521 s), LVS, routing, grid, placement,
  structure, equiv, rtl, gatesim (24 of 24), bench, coverage, mutants,
  power, sdc, constrained, exceptions, corners, macros and goals pass.

Slew on the global route
------------------------

The slew misses were already on the global route stage's report (183 pins,
up to 0.527 ns at SS): the stage repairs slew on the placement estimate,
which reads the long wire repeaters' nets well under the global route's
parasitics. A trial stage wrote the global route's parasitics to a SPEF
file per corner after setup repair and repaired hold and slew on them, new
nets on the placement estimate, inside the incremental routes (as the ECO
stage does; 3 threads, 638 s). At its global route: 52 pins over, hold met
(+18.1 ps SS, +5.8 ps FF), but setup -46.3 ps (95 endpoints, TNS -786.7
ps) and 4,916 hold buffers (4,603 in the routed top), and the worst pins
(``wire15235/A`` 0.527 ns and the like) unchanged. Not kept: it trades
setup and hold-buffer area for slew, and leaves the worst pins.

A second trial kept the stage as committed but repaired long wires at 100
um in place of 150 in the global-route stage (3 threads, 553 s): 2,216
repeaters more, 101 pins over on the global route, setup -30.4 ps (67
endpoints, TNS -567.6 ps), but hold -71.8 ps at FF (288 endpoints) and a
worst pin of 0.701 ns (``wire15315/A``). Not kept either: shorter spacing
on the estimate does not reach the worst nets, whose routed parasitics are
about twice their estimate; the routes of those nets are the next thing to
read.

The project's own checks on the final top
-----------------------------------------

- SLVT: 799 of 23,141 cells, 3.45% (pass).
- hold buffers: 4,603 buffers, 335.7 of 3,323.2 um2, 10.10% against under
  10% (FAIL; 7.70% on the third top).
- chains: 104 chains, 215 to 353 flops, 96 entering a bank through a
  lockup latch (pass).
- group spacing in shift, database with placement parasitics: SS group 0
  to 1 2,216.7 ps the least, spread 104.3 ps; FF 2,339.6 ps and 65.6 ps
  (pass). Flat, with the sign-off's netlists and SPEF: SS 2,211.0 ps (group
  3 to 0) and 110.9 ps, FF 2,303.4 ps and 80.5 ps (pass).
- flat timing (both final netlists, the sign-off's SPEF for the top and
  each bank copy): func SS setup -61.0 ps, ``head_wait[2]_reg`` into
  ``u_bank3/r2_data[60]_reg`` through the bank's own input hold buffers
  (capture clock 77.1 ps before the launch with the derates, 9.5 ps
  without); func FF hold -7.8 ps; capture hold -5.4 ps SS and -52.4 ps FF
  (FAIL in those four sessions); shift passes (hold +23.6 ps SS, +7.4 ps
  FF). The capture and shift sessions read a setup slack of exactly 0.0 ps
  at the top: lockup latches borrowing, such as ``scan_in[53]`` into
  ``scan_lockup_u_bank4_5`` in capture at SS, which borrows 426.7 ps of its
  open phase behind four wire repeaters of 184 to 282 ps each.
- scan shift and capture simulation on the final netlists (2 patterns, all
  104 chains and four capture groups, no unknown flop) and the four-state
  reset simulation: pass.
- shift IR: 0.266% on VDD and 0.211% on VSS against 1.8% (pass; 1.396% and
  1.214% on the third top); the same script with the sign-off's func
  workload reads 1.529% and 1.242% (pass). Maps of both modes and rails in
  ``runs/ir_mesquite_sgf_*.png`` (``make ir-maps``, after the bank's second
  sign-off run); the func map shows the drop highest over the banks of the
  second and fourth columns, under 9.7 mV.
