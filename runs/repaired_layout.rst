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
rerouted on placement. The figures went into ``runs/signoff.csv`` with
``--record``. The item stands in ``signoff/pending``.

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
(``TOP_FINAL_SOURCE`` defaults to the second round's swaps); those rounds,
the top's sign-off and its own checks had not run when this record was
written.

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
