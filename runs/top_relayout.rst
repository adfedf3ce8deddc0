Top relayout with the flow repairs
=================================

The top of the run record "Layout of the repaired design" missed four of
its figures: the hold-buffer share, the clock-pin slew at TT, the slew limit
and flat timing into the banks. This pass mends the causes in the top's
flow and lays the top out once more from its floorplan. It starts from the
func constraints as they stand, whose setup exception on the scan inputs
ends at the core clock's endpoints. The bank, its final views and its plan
views are those of that record. The top ran on 14 threads from its
floorplan to its detailed route and on 10 threads from its threshold
swaps on.

Causes and mends
----------------

- Hold-buffer area. repair_timing takes BUFx2 as its hold buffer, since
  the cell lists bar every ``*xp*`` cell, the kit's hold cell ``HB1xp67``
  among them. ``repair_hold_with_cell`` (``flow/mesquite_sgf/setup.tcl``)
  lifts that bar for the length of each hold repair of the top: the clock
  tree, both passes of the global route, the capture-hold stage and the ECO
  round. The earlier top's clock-tree database was used as a probe: with
  its 4,199 hold buffers removed, a hold repair took 1,662 ``HB1xp67``
  (96.9 um2), where BUFx2 took 1,834 (133.7 um2). Setup (-61.5 ps) and
  hold (+15.0 ps) came out the same on the estimate.
- Clock-pin slew. The clock stage parts slow clock leaves. Each copy stands
  at the centre of its far sinks and takes its input from the net that fed
  the leaf. On the earlier top one copy stood 171 um from the driver of that
  net (repeater ``wire14089``, 13 loads). Its input read 234 ps at SS on the
  placement estimate, and every clock pin behind the net read 103.95 ps at TT
  once routed. The stage now puts repeaters on the input of every copy that
  stands more than the clock wire length (100 um) from its net's driver.
- Slew limit. The ECO round repaired slew only on pins over the limit, and
  on a bank's output or a weak gate with one load it had no repair. It now
  reads, before any change, every net whose routed slew at a load passes
  90% of the 320 ps limit at SS. It puts a buffer beside the driver of each
  such net that its other slew repairs (strip repeaters, load groups, larger
  drivers of nets with more than four loads) leave, as the bank's slew stage
  does.
- Flat timing. The threshold-swap pass for the bank inputs under their
  margin (``flow/mesquite_sgf/bank_inputs.tcl``) ran only from a third ECO
  round on, so the default chain never ran it. It now runs in every
  threshold-swap stage of the top. The ECO round also sizes up the paths
  into bank inputs under their margin.
- Func hold. A hold repair closes the ECO round, with the hold cell, after
  the repairs that make paths faster.

Stages
------

Floorplan 11 s, global placement 215 s, placement 28 s (floorplan rule
check on it, ``make top-check-floorplan CHECK_STAGE=3_place``: every item
passes). Clock tree 274 s: four parted leaves took one repeater each ahead
of their copy, and the copy of ``clkbuf_leaf_9_group_clk[0]_regs`` reads
45.6 ps at its input at SS on the estimate (234 ps before). The stage's hold
repair left 3,384 ``HB1xp67`` and 18 BUFx2 as hold buffers, where the
earlier top had 4,199 BUFx2. Cell area 2,919.4 um2 against 3,026.6 um2, WNS
-12.9 ps at SS and hold -82.1 ps at SS on the estimate (-4.9 ps and
-80.3 ps before). Global route 432 s: WNS -57.1 ps at SS, hold +9.1 ps at
SS and -17.0 ps at FF on the estimate, 68.8% utilisation, cell area
3,003.7 um2 (3,133.6 um2 before).

The detailed route (14 threads, nothing beside it) reached 0 violations in
4,933 s. The counts were 18,347, 6,480, 5,627, 1,202, 456, 261, 177, 123,
115, 93, 69, 63, 63, 31, 31, 31, 19, 18, 17, 17, 17, 3, 3, 2, 2, 2, 2 and 0.
Its memory rose to 39.8 GB in the last passes: a bank detailed route started
beside it, on 4 threads, was stopped by the machine's out-of-memory handler
at 8 GB.

Its threshold swaps (``5_vt``) read setup -105.7 ps at SS and hold -26.7 ps
at FF on the extraction before them. After them the figures were -61.5 ps
(8 endpoints) and -14.4 ps (6), with 1,550 SLVT cells (7.2%). The
bank-input pass left 11 inputs under their margin. Fifteen endpoints were
under 5 ps:

- ``u_bank2/req_data[38]`` at -61.5 ps, where an ``OAI21x1`` drives 23.8 fF
  of routed wire at a 333 ps transition;
- lane-port input paths into ``tail_slot``, ``head_data`` and ``head_key``
  registers, with three to six ``HB1xp67`` each, one of them driving 7.1 fF
  at 117 ps.

The ECO round therefore takes a net over the limit with four loads or fewer
to the buffer beside its driver rather than to a larger driver. Its setup
sizing, and the sizing of paths into bank inputs, may turn an earlier
stage's ``HB1xp67`` into the BUFx2 of its threshold, where hold stays over
the margin.

ECO round
---------

First try. The round read 185 nets with a routed load over 288 ps at SS
and placed 204 test-mode hold cells on 157 endpoints. For slew it placed 48
strip repeaters, 85 load-group buffers, 3 driver steps and 138 buffers
beside drivers. Setup sizing changed 149 cells and took the estimate from
-22.0 ps to +2.8 ps at SS; the bank-input sizing left no input under its
margin. The hold share read 7.04%, so no hold buffer was swapped. The
closing hold repair placed 18 hold cells: hold +13.2 ps at SS and +8.3 ps at
FF on the estimate. There were 493 new cells and 1,147 nets touched, and
the route of those nets reached 0 violations in 2,062 s (13,222, 1,313,
989, 123, 36, 17, 17, then 1 for seven passes, and 0).

Its extraction read -971.7 ps of setup at SS and -511.1 ps at FF. The
buffers beside drivers had gone to 37 nets of 5 to 84 loads as well as to
101 nets of four loads or fewer. The worst path ran through
``eco_beside21918913``, a BUFx6f that had taken 24 of the 32 loads of
``net9083`` (107.4 fF), and one of those loads (``_18183_/Y``) took
1,138 ps. The round now puts that buffer only on nets of four loads or
fewer, leaves larger nets to its load groups and larger drivers, and ran
again from ``5_vt``.

Second try (``5_eco``, 10 threads). This time 125 nets of four loads or
fewer read over 288 ps. The round placed the same 204 test-mode hold
cells, then 48 strip repeaters, 85 load-group buffers, 3 driver steps and
101 buffers beside drivers. Setup sizing changed 149 cells, some of them
hold cells that became BUFx2. The estimate read setup +2.8 ps at SS. The
closing hold repair placed 15 hold cells (hold +8.3 ps at FF on the
estimate), and the hold share read 7.05%. There were 453 new cells and
1,070 nets touched (repair 108 s). The route of the changed nets reached 0
violations in 2,081 s (11,232, 1,069, 817, 156, 45, 26, 26, then 2 for six
passes, 1 and 0).

The extraction read setup -9.3 ps at SS and hold +7.3 ps at FF. The
threshold swaps (``5_eco_vt``, 23 swaps, 111 s) took setup to +9.0 ps at
SS with no failing endpoint and left no bank input under its margin. The
hold-buffer stage (``5_hbuf_vt``) found no path to change. There were
21,913 cells with 3,058.8 um2 of cell area and 1,708 SLVT cells (7.8%).
The flow's slew check read 26 pins over the limit, worst ``wire13726/A``
at 443.8 ps. Twelve of them are single loads 117 to 144 um from a buffer
that this round had put beside their driver, where the wire alone sets the
slew.

A sign-off run on that database (``signoff run signoff/mesquite_sgf.toml
-j 10 --record``) was stopped before its DRC and mutants groups, once the
slew stage below had started. By then 22 groups had passed, slack with its
45 items among them. Electrical read the same 26 pins at SS (worst 0.4438
ns). Clocks read clock-pin slew at TT of 103.39 ps at
``head_age[19]_reg/CLK``, with 55 of 1,829 pins over 60 ps.

Clock-pin slew
--------------

The worst clock pin is the same as on the earlier top: ``head_age[19]_reg/CLK``,
on the leaf ``clknet_4_10__leaf_u_lane_port2.head_clk``. That leaf's buffer
stands at x = 78.9 um, beside a dummy load, and its six registers at x = 129
to 149 um. The leaf reads 107.3 ps at SS on the extraction. The clock
stage had not parted it, because on its placement estimate the leaf read no
more than the 55 ps at which it parts leaves. The copy of the parted leaf
``clkbuf_leaf_9_group_clk[0]_regs`` that the earlier pending row named
(0.320 ns at its input at FF) was a pin of the electrical group's slew
limit, not of the clocks group. The clock stage's repeaters ahead of parted
copies mended it: that input now reads 45.6 ps at SS on the estimate.

A stage that parts the leaves on the routed wires
(``flow/mesquite_sgf/clock_leaves.tcl``) was probed on ``5_hbuf_vt``. It
parted 17 leaves and placed one repeater. The clock pins over 55 ps at SS
went from 78 (worst 107.3 ps) to 17 (worst 80.2 ps), with the new nets on
the placement estimate. Setup fell to -39.9 ps at SS, and hold repair
placed 75 cells. The probe was not routed, and the stage stays outside
the chain. The leaves' estimate in the clock stage reads the routed wires
as faster than they are. The next attempt therefore aligns that estimate
with the layers that the router gives the leaves, so that the clock stage
parts these leaves itself.

Slew stage and final database
-----------------------------

The slew stage (``flow/mesquite_sgf/slew.tcl``, ``5_slew``, 8 threads)
read 26 pins over the limit and 61 nets with a routed load over 288 ps at
SS on ``5_hbuf_vt``'s extraction. It placed 114 buffers: one partway along
each of 25 nets of four loads or fewer, and load groups on 36 larger nets
(repair 78 s). The route of the changed nets reached 0 violations in
2,821 s (5,056, 677, 469, 111, 66, 21, 18, 17, 17, 3, 3, 0), on a machine
shared with a sign-off run for its first half. Extracted, the design read
setup +7.2 ps at SS and hold +6.6 ps at FF. The threshold swaps
(``5_slew_vt``, 7 swaps, 102 s) changed neither figure and left no bank
input under its margin. There are 22,027 cells with 3,075.4 um2 of cell
area. The final database and GDS (``runs/mesquite_sgf_relayout_gds.png``,
metal 3 to 7) come from this stage.

Six pins stay over the limit, worst ``wire13726/A`` at 400.5 ps. They are
the loads of two-pin nets that run along the strip under bank 7, from
drivers in the east strip at x = 474.4 um to repeaters at x = 369 um,
about 114 um apart. The stage placed each buffer at its net's midpoint,
inside the bank's footprint, and legalisation moved it beside the driver,
so the wire stayed whole. Such nets need the ECO round's repeaters at the
channel turns, which that round gives only to nets over the limit. It gave
these nets a buffer beside the driver.

Bank: the floorplan rule check on the placed database
-----------------------------------------------------

``make signoff`` runs the floorplan rule check on both placed levels
(``CHECK_STAGE=3_place``). On the bank it fails on 2,910 supply pins of
placement-repair buffers, which the bank's placement stage leaves off the
supply nets until its routed stage connects them. Since make stops at the
first failing target, the top's check did not run in that step. The step
now runs with ``make -k``, and the top's check on the placed top of this
pass read 0 failed items.

In a separate build folder, the bank's placement stage was run with a
global connection at its end, and then the clock tree from it. The check
on that placed database passed every item (0 failed), supply pins
included. The plan views written from that clock tree (LEF and the SS, FF
and TT Liberty) were byte for byte those of the bank in this commit, so
the top's stages from its floorplan to its detailed route hold for it. The
bank's stages from its clock tree on would all run again, with the top's
threshold swaps, ECO round and later stages on the new final views. That
relayout, about five hours of stages on this machine, ran in that folder
up to its ECO round and did not end in this pass. The bank's placement
stage in this commit is therefore unchanged, and its floorplan rule check
still fails on the 2,910 pins.

Sign-off and own checks
-----------------------

Sign-off of the top (``signoff run signoff/mesquite_sgf.toml -j 8
--record``, 1,632 s for its longest group) ended ``SIGNOFF OPEN
mesquite_sgf (not signed off): 27 passed; open: clocks, electrical``. Among
the groups that passed are slack, DRC, LVS, routing, IR, crossings,
constrained, levels, gatesim (24 of 24), coverage and mutants (28 of 30 and
19 of 20). The slack group read:

- func: setup +10.5 ps at SS (``lane_rsp_tag[6]``), hold +6.6 ps at FF;
- capture and shift: hold +0.5 ps at FF
  (``u_regs.g_bank_fail[7].u_bank_fail_sync.meta_reg/D``).

The earlier layout read +11.0 ps, +5.8 ps and +1.4 ps there. The open
groups:

- clocks: clock-pin slew at TT 104.15 ps at ``head_age[19]_reg/CLK``, 60 of
  1,829 pins, in every mode;
- electrical: 6 pins over 0.32 ns at SS in every mode (5 at TT and FF),
  worst ``wire13726/A`` at 0.4005 ns.

``runs/signoff.csv`` holds this run's figures.

Own checks on the final top:

- hold buffers pass at 7.04%: 3,663 buffers, 216.4 of 3,075.4 um2 (the
  earlier layout failed at 10.38%);
- SLVT 7.78% (1,714 of 22,027);
- 104 chains of 216 to 353 flops, 96 of them with lockup latches;
- group spacing at least 2,254.0 ps and insertion spread 100.4 ps at SS on
  the database (2,340.5 ps and 65.1 ps at FF);
- group spacing flat at least 2,240.2 ps and 66.9 ps at SS, 2,299.7 ps and
  64.6 ps at FF. The earlier layout read 2,253.8 ps and 22.8 ps, and
  2,332.8 ps and 33.1 ps: all within their limits, but worse;
- IR drop 0.276% VDD and 0.257% VSS in shift, 1.623% VDD and 1.512% VSS in
  func, against 1.8% (the maps in ``runs/`` are of this layout);
- the scan shift and capture simulation with all eight banks (104 chains, 2
  patterns, no unknown flop, 475 s) and the four-state reset simulation
  (42 s) pass on the final netlists.

Flat timing with the sign-off's SPEF files passes func at SS (setup
+7.0 ps, bank registers +7.0 ps; the earlier layout read -38.0 ps) and at
FF (+144.1 ps, hold +6.6 ps). It also passes capture (setup +0.0 ps at SS,
hold +0.5 ps at FF) and shift at SS (hold +20.3 ps). It fails shift at FF:
hold -4.5 ps from ``lane_req_valid[2]`` into
``u_lane_port2.insert_valid_reg``, and -4.1 ps from ``lane_req_valid[3]``.
This is a path of the top alone. The sign-off's slack group reads +4.7 ps on
it, because it counts the port's budget from a register clocked at 432.0 ps,
where the flat check's reference is clocked at 422.9 ps. The last hold cell
of the path, ``hold18497``, is a BUFx2 of the fast threshold, which the ECO
round's setup sizing and threshold swaps allow where func hold stays over
the margin. The earlier layout read +1.4 ps there.

The top's floorplan rule check on its placed database
(``make top-check-floorplan CHECK_STAGE=3_place``) passes every item:
channels of 11.880 um, and the live-set and clock-mux fences.
