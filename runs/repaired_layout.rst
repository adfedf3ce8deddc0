Layout of the repaired design
=============================

This pass lays out the design with the repairs of the run record
"Register-block repair and the 53% bank" from an empty build folder on a
new machine, the bank's floorplan at 53% and the top's columns on one
pitch. The bank ran on 8 threads (1 for its threshold swaps and the stages
after them). The top ran from its floorplan to its global route on 6
threads, on the bank's plan views, written from the bank's clock-tree
stage, while the bank was routed.

Bank
----

A second make, started on the same stamps while the first ran, rebuilt the
bank's global placement; the rebuilt database was byte for byte the same
(the stamp of the next stage did not change), and no later stage ran
again. Two makes are no longer run on shared stamps: the top's makes name
the plan views as old files (``make -o``).

The global-route stage now repairs with margins, 25 ps of setup and 15% of
slew and load, and repairs a second time after the full reroute. After the
first repair and reroute its estimate read -16.8 ps at SS (the earlier
run's single repair read -63.1 ps there). The second repair reached
+26.2 ps on its estimate with 25 resizes, 133 slew buffers and 40 hold
buffers, and the route after it read -88.2 ps (75 endpoints, TNS
-1,713.9 ps). The worst path runs from ``r3_set[4]`` through two hold
buffers into the way-state valid registers, so the second pass lost more
than it gained at this stage; its effect shows in the ECO round below,
which the margins made smaller.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS at SS (ps)
     - hold (ps)
     - note
   * - synthesis, floorplan, global and detailed placement
     - 33 + 10 + 24 + 69 s
     - -
     - -
     - 53.4% at the floorplan (core 96.98 x 97.20 um), 56.1% after placement
   * - clock tree
     - 128 s
     - -
     - -
     - plan views written from it in 37 s
   * - global route
     - 536 s
     - -88.2
     - +4.5 (FF)
     - estimate; 62.6% utilisation, cell area 3,974.0 um2
   * - detailed route
     - 4,681 s
     - -141.8
     - +0.9
     - extracted (own session, 10 s); 0 violations after 12,918, 2,920,
       2,794, 260, 111 and 12
   * - first ECO round
     - 6,995 s
     - -53.7
     - +14.8 (FF)
     - extracted; repair 27 slew and load misses (20 buffers), 55 resized
       (51 threshold swaps), 1 setup buffer, 12 hold buffers, estimated
       +2.2 and +15.0 ps; 370 nets touched, 263 wires destroyed; detailed
       route of those nets 6,174, 1,906, 1,590, 475, 265, 163, 97, 65,
       64, 34, 13, 13, 0 (1 h 54 min)
   * - threshold swaps on the first round
     - 82 s
     - +7.2
     - +12.7 (FF)
     - 67 failing endpoints met by swaps on 4 paths; cell area 3,984.2
       um2; the slew pass left 6 pins over the flow's limit

The earlier run's first round (every wire rerouted on the kept guides,
776 nets touched) stalled at 1,756 violations; this one rerouted only the
touched nets and converged. Its extraction missed by 53.7 ps, where a
second round would have taken another detailed route of one to two hours;
the threshold swaps met it, so the final database now comes from the swaps
on the first round (``BANK_VT_FROM=5_eco``).

The floorplan rule check on the placed bank (``make bank-check-floorplan
CHECK_STAGE=3_place``) failed on one item: 2,910 supply pins open, on the
input and output buffers of placement repair, which the bank's placement
stage leaves unconnected until the global connection of its routed stage.
Utilisation read 56.1% there (50% to 60%). The check was not changed; the
bank's placement stage still wants a global connection, which would start
the bank again from placement.

Own checks on the final bank: SLVT 1.32% (324 of 24,507), hold buffers
2.63% (104.8 of 3,984.2 um2), 12 chains of 352 or 353 flops, the scan
shift and capture simulation with 8 patterns and the four-state reset
simulation pass, shift-mode IR drop 0.061% VDD and 0.063% VSS against
0.6%.

Sign-off of the bank (``signoff run signoff/sgf_bank.toml -j 2 --record``,
2,578 s): ``SIGNOFF FAIL sgf_bank (not signed off): 26 passed; failed:
electrical``. Slack passes its 54 items (setup +7.2 ps, hold +12.7 ps),
DRC, LVS (the metal and vias traced to the pins), routing, IR, power,
clocks, crossings, equivalence, gatesim (24 of 24), coverage and mutants
pass. Electrical fails on slew: 6 pins over 0.32 ns at SS in every mode,
worst ``_18846_/B`` at 0.383 ns and ``_18945_/B`` at 0.381 ns, 2 at TT and
1 at FF (0.3207 ns). The threshold-swap stage had found the same 6 pins
over its limit on the first round's extraction and could not bring them
under by swaps; the ECO round's repair had estimated the nets that it
rerouted on placement. The slew stage below repaired them, and its
sign-off replaced these figures in ``runs/signoff.csv``.

Top
---

The top's stages on the plan views: floorplan 11 s, global placement
180 s, placement 44 s, clock tree 412 s (WNS -4.9 ps, hold -80.3 ps on the
estimate), global route 520 s: WNS -53.4 ps at SS, TNS -3,232.6 ps, 190
failing setup endpoints, hold +10.3 ps at SS and -3.4 ps at FF, 68.9%
utilisation, cell area 3,133.6 um2. The floorplan rule check on the placed
top passed every item (``make top-check-floorplan CHECK_STAGE=3_place``):
channels of 11.880 um between every pair of columns, the live-set fence
with its 100 members and the clock-mux fence with its 15.

Its detailed route was killed twice by the machine's out-of-memory handler.
The first, on 6 threads, had reached 67 violations in its twelfth
iteration (19,082, 6,408, 5,893, 1,201, 482, 234, 126, 85, 77, 72, 67, 67)
at 35.3 GB while the bank's ECO route ran beside it (11 GB); the second, on
14 threads from the same global route, followed the same counts and was
killed at 37.0 GB, again beside the bank's ECO route. The top's detailed
route needs about 40 GB of the machine's 47 and cannot share it with
another detailed route. The third, on 14 threads with no other detailed
route beside it, reached 0 violations in 5,803 s (19,082, 6,408, 5,893,
1,201, 482, 234, 126, 85, 77, 72, 67, 67, 34, 34, 27, 27, 16, 67, 43, 30,
23, 23, 7, then 6 for seven passes, 1, 3, 1, 1, 0).

Its extraction (16 s) and the threshold swaps on the final bank views
(``make top-final TOP_FINAL_SOURCE=5_vt``, after ``bank-views-match``
found the plan and final LEFs the same) read, on the routed wires in func
mode: before the swaps setup -65.3 ps at SS and hold -12.2 ps at FF, with
577 pins over the flow's slew limit after its slew pass; after them setup
-11.6 ps at SS (20 endpoints, TNS -120.2 ps) and hold -4.0 ps at FF (2
endpoints), 1,300 SLVT cells (5.8%). The final database and GDS written
from that stage (``runs/mesquite_sgf_repaired_vt_gds.png``) precede the
top's ECO rounds, which repair test-mode hold, slew and the lane-port paths
(section "Top: ECO round, clock pushes and sign-off" below).

Bank: slew repair of single nets and sign-off
---------------------------------------------

A stage on the routed, threshold-swapped bank (``flow/sgf_bank/slew.tcl``,
``5_slew``, 6 threads) puts a buffer (``BUFx6f``, low threshold) beside
the driver of each net with a routed load over 90% of the 0.32 ns limit at
SS, and moves the loads more than 12 um from the driver onto it. It found
the 6 pins over the limit and 10 nets over 288 ps: four scan-flop outputs
(one load each), four ``OA21x2`` and two ``AND2x2`` drivers (2 to 4
loads). The other cells were locked while the 10 buffers were legalised; 20
nets lost their wires, and the detailed route of those nets, around the
kept wires of the others, went 1,587, 798, 671, 147, 61, 8, 3, 3, 0
violations (4,869 s for the stage). Extracted: setup +6.9 ps at SS, hold
+12.5 ps at FF, no pin over the limit. The threshold swaps after it
(``5_slew_vt``, 65 s) changed nothing; the final database comes from
them. The bank's views changed by up to 2.8 ps at SS (an output arc) and
1.5 ps at FF, and the LEF not at all, so the top's threshold swaps ran
again on them before its ECO round.

Sign-off of the bank (``signoff run signoff/sgf_bank.toml -j 3
--record``): the first run failed only on the pending electrical row, under
which nothing failed any more; with the row removed, the second ended
``SIGNOFF PASS sgf_bank: 27 passed`` (setup +6.9 ps, hold +12.5 ps, cell
area 3,985.6 um2, 18,581 synthesised cells, mutants 2 of 2 items). Own
checks on this database: SLVT 1.32% (324 of 24,517), hold buffers 2.63%
(1,436 buffers, 104.8 of 3,985.6 um2), 12 chains of 352 or 353 flops, the
scan shift and capture simulation (8 patterns) and the four-state reset
simulation pass (146 s), IR drop in shift 0.061% VDD and 0.062% VSS and
in func 0.449% VDD and 0.427% VSS against 0.6%.

Top: ECO round, clock pushes and sign-off
-----------------------------------------

The top's threshold swaps ran again on the bank's new views and read the
same figures (setup -11.6 ps at SS, hold -4.0 ps at FF). Its first ECO
round (``5_eco``, 14 threads) stopped twice before its repair: a scan-data
input that only a scan_in port drives, ``u_regs.waiting[1]_reg/SI`` (the
head of chain 96, on the hclk tree, -98.2 ps of hold in shift at SS), and
the first stages of the register block's bank-fail synchronisers (hold in
capture) have no func path, so the stage could not read the delay of their
hold cells. The stage now takes as their gain the sum of the hold cells'
own least delays at each corner (6 cells on the scan input, 190.3 ps at
SS and 91.2 ps at FF against 106.2 and 78.4 ps needed). The round then
placed 314 hold cells on 198 test-mode endpoints, 54 strip repeaters, 72
load-group buffers, 66 bank-input driver steps and 109 setup resizes, and
swapped 1,575 hold buffers to ``HB1xp67`` (hold share 11.03% to 10.38%,
1,083 refused on setup or slew); 3,777 nets were touched. The route of the
changed nets went 12,903, 1,487, 1,011, 239, 74, 55, 45, 45, 4, then 1 or 2
for a dozen passes, 5, 1 and 0 violations (2,796 s). A first try of this
route was stopped after 15 minutes when the bank's views changed; while the
bank's slew route ran, the top's route was held stopped, since the two do
not fit the machine's memory together.

The round's extraction read -22.0 ps of setup at SS and hold +5.8 ps at
FF; its threshold swaps (``5_eco_vt``, 363 s) took setup to -8.8 ps (5
endpoints, TNS -25.1 ps), all of them lane-port input paths:
``lane_req_age[5]`` into ``head_age[5]_reg`` and ``insert_slot[5]_reg``
through five hold buffers of the regular threshold, and three
``lane_req_addr`` bits into ``head_key`` registers through up to seven.

The clock-push stage (``5_push``) stopped with GRT-0703 when it removed a
stage that gained nothing inside the incremental global route. It now runs
as two sessions, a plan on the timer alone and the kept stages inside the
incremental route. The plan kept one stage on 22 registers and 18 hold
cells ahead of their scan inputs; the registers that missed most were not
open to it, their clocks already 40 to 49 ps after the port registers'
mean (``head_age[5]_reg`` +49.0 ps, ``insert_slot[5]_reg`` +40.6 ps at FF).
Routed (1,324 s, 324, 92, 93, 7, 4, 4, 0 violations) and swapped, it read
-9.9 ps at SS: no better.

A threshold-swap pass for the hold buffers on the paths still short
(``flow/mesquite_sgf/vt_hold_buffers.tcl``, ``5_hbuf_vt``) swapped 70 of
them one step faster where each kept 10 ps of hold, on 12 paths, from the
first round's swaps: setup +5.1 ps at SS, hold +14.0 ps at SS and +5.8 ps
at FF, 156 s. The final database and GDS come from it
(``TOP_FINAL_SOURCE=5_hbuf_vt``, ``runs/mesquite_sgf_repaired_gds.png``);
the routed pushes are not used, and the second ECO round did not run.

Sign-off of the top (``signoff run signoff/mesquite_sgf.toml -j 8
--record``, 1,656 s): slack passed its 45 items, and DRC, LVS, routing,
IR, crossings, levels, gatesim (24 of 24), coverage and mutants passed.
Constrained failed on one crossing: ``scan_in[96]`` into
``u_regs.waiting[1]_reg/SI`` ran from clk to hclk with no bound, because
the func constraints' setup exception on the scan inputs overrode the
crossing's ``set_max_delay``. The exception now ends at the core clock's
endpoints. This layout was built with the earlier text, under which the
path was false for setup in the flow as well; the change bounds that path
alone. Clocks and electrical fail under their pending rows: clock-pin slew
at TT 103.95 ps at ``head_age[19]_reg/CLK`` against 60 ps (53 of 1,829
pins), behind the clock leaf that the ECO round split
(``clkbuf_leaf_9_group_clk[0]_regs_split``, whose input takes 0.320 ns at
FF), and 6 pins over the 0.32 ns slew limit at SS (worst ``place10808/A``
0.376 ns). Port skew passes. The second run (``-j 10``, on the corrected
constraints and the pending rows rewritten with these figures) passed
constrained and ended ``SIGNOFF OPEN mesquite_sgf (not signed off): 27
passed; open: clocks, electrical``, with the same clock and electrical
figures. Its slack group read func setup +11.0 ps at SS (the flow's
extraction read +5.1 ps) and hold +5.8 ps at FF in func, +1.4 ps at FF
in capture and shift; coverage 99.7% of lines and 99.5% of branches,
mutants 28 of 30 and 19 of 20. Its figures are in ``runs/signoff.csv``.

Own checks on the final top: SLVT 6.24% (1,436 of 23,008); hold buffers
10.38% (4,873 buffers, 327.7 of 3,157.2 um2), over the limit of 10%; 104
chains of 216 to 353 flops, 96 with lockup latches; group spacing at least
2,223.1 ps and insertion spread 100.4 ps at SS on the database, 2,253.8 ps
and 22.8 ps flat (SS), 2,332.8 ps and 33.1 ps flat (FF); IR drop in shift
0.276% VDD and 0.257% VSS, in func 1.623% VDD and 1.512% VSS against
1.8% (``make ir-maps``; the maps in ``runs/`` are of this layout); the
scan shift and capture simulation with all eight banks (104 chains, 2
patterns, no unknown flop, 441 s) and the four-state reset simulation
(44 s) pass on the final netlists. Flat
timing with the sign-off's SPEF files: func at SS -38.0 ps into bank
registers (fail), func at FF +163.0 ps and +5.8 ps, capture +0.0 ps and
+14.0 ps at SS, +3.9 ps and +1.4 ps at FF, shift +0.0 ps and +23.2 ps at
SS, +11.7 ps and +1.4 ps at FF.

Bench
-----

Three sequences of window entries against their array copies were added to
the bench: merges that move one element's entry through every window place,
a younger store's entry over an older one in a lower way, and an insert
decided behind the array write of the one before it. They kill three of the
bank's four surviving mutants (the window entry's way bit, the age select's
term, ``r5_same_set`` stuck at 0). The data array's read enable stuck at 1
survives at the bank, and the top's two request-synchroniser resets and the
write-SSN bit survive at the top. ``make ci`` on a clean clone at commit
18009c7 passed its twelve steps: top mutants 28 of 30 and 19 of 20,
coverage 99.7% of lines and 99.5% of branches at the top, 100% and 100% at
the bank; bank mutants 29 of 30 and 20 of 20 in a sign-off run of
``design,bench,mutants`` on the same bench.
