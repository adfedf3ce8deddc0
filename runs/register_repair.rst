Register-block repair and the 53% bank
======================================

This pass mends four faults of the fabric side and one of the RTL's
assertions, each found in a simulation of the whole top, and three faults of
the floorplans, and lays the design out again from an empty build folder.
Threads were pinned: 10 for the bank's stages, 3 or 4 for the side runs.

The fabric side
---------------

The register block reset ``ahb_readyout`` to 0 while its synchronised
reset was low, against the AHB-Lite rule that a slave drives HREADYOUT high
during reset. Behind the two-flop synchroniser the block was still in reset
in the first cycle after ``hresetn`` rose, ignored an address phase there
and let its data phase end with OKAY, so a CONFIG read returned 0 and a
CONTROL write was lost. The fabric reset also cleared the status
synchronisers, so the first STATUS read after it showed busy 0 during a
run. The MBIST controller set done when it left its settle state whatever
the request, and cleared it on the next core edge when the request was 0,
so an aborted run showed done in one read.

The block now holds ``ahb_readyout`` high in reset, keeps the decode of an
address phase that ends while it is still in reset and answers it, with one
or two wait states, on its first edge out of reset. The status synchronisers
take no reset, and fail and bank_fail read 0 while done is 0. The
controller sets done only for a run whose request still stands when the
banks finish, and holds it for at least three core cycles and until the
request falls.

Every functional assertion was enabled by its reset-seen flag alone, so the
window's check of distinct entries stopped a simulation of legal shift:
``scan_en`` holds the entries' clock gates open and every entry loads the
same push fields. ``test_mode`` now clears each flag. The bank's synthesised
netlist changed with this simulation-only code (18,680 cells before, 18,589
after). Synthesis of the unchanged RTL repeated its netlist exactly, and the
port additions alone left it unchanged, so the flag's new form is what moved
the mapping; the cause inside Yosys was not traced. The bank was laid out
again in this pass in any case.

Checks in the bench's twelve runs, on the RTL before the repairs (first
lines)::

   ahb_readyout is 0 in hclk cycle 3 of a 4-cycle fabric reset, expected 1 throughout
   CONFIG read in the first hclk cycle after a 4-cycle fabric reset: got 00000000 resp 0, expected 08040804 OKAY
   abort run 0 (cleared by a write of 0): STATUS read 410 gave 00000002 resp 0, only busy or 0 may show once the request is cleared
   STATUS read 1 of 6 after a 8-cycle fabric reset 20 cycles into a run's lane hold: got 00000000 resp 0, expected 00000001 (busy)
   %Error: sgf_window.sv:141: Assertion failed in sgf_tb.dut.u_bank0.u_window

With the status masking taken out, the stuck-array run's late clears
failed with ``STATUS read 13 gave 0000ff04``. On the repaired RTL the
function groups of the sign-off command pass (``--only
lock,design,bench,coverage,mutants``): bench 20 of 20, top coverage 99.1% of
lines and 99.1% of branches, bank 100% and 100%, mutants caught 28 of 30
and 19 of 20 at the top, 26 of 30 and 20 of 20 in the bank.

The bank's mutant run first stopped before drawing a mutant: with no
mutant on, ``test=sram_bypass`` failed at seed 1 with ``model: two
responses due on lane 3``, and the RTL bench failed the same way at seeds
5, 7, 9, 25, 33 and 40 of 1 to 40. The reference model had been put into
reset only after the clocks restarted from the shift phase, and in the
unchecked cycles between it went on deciding the lookups that were in
flight when the clocks stopped, which the core reset loses. It now enters
reset as the clocks stop; the run passes at seeds 1 to 40.

Survivors, which still want better tests (the bars pass): in the bank, an
inverted bit of a window entry's way (``sgf_window.sv`` line 109), a data
array's read enable stuck at 1 (``sgf_sram_1r1w_64x64.sv`` line 19), a term
of the age select stuck at 1 (``sgf_age_select.sv`` line 38) and
``r5_same_set`` stuck at 0 (``sgf_bank.sv`` line 336); at the top, the MBIST
request synchroniser's reset stuck at 1 as drawn into the lane port and the
live set (lines 147 and 118), and a bit of a bank's write SSN stuck at 1
in the free-range match (``sgf_bank.sv`` line 635). The checks of an aborted
run cover six release offsets and six ``hclk`` phases; a master that starts
in the very cycle in which ``hresetn`` rises, earlier than AHB-Lite allows,
is not covered.

Floorplans
----------

The bank's floorplan sized its core from the cell area and the SRAMs with
their 2 um halos, so it started at 41.5% against the specification's 53%;
the rule check counted the same way. Both now count the SRAMs at their own
area: core 96.98 x 97.20 um, 53.4% at the floorplan.

The top rounded each column's origin up to the 0.432 um grid on its own,
which gave channels of 11.772, 12.204 and 12.204 um. The columns now stand
on one pitch, rounded down (113.184 um with the new bank, channels 11.880
um). The live-set fence still named ``free_vec``, which the RTL had
replaced, so the 13 free-event registers were placed anywhere; the fence
lists each register group with its count, and the floorplan stops when a
pattern matches another count. The rule check measures the top's channels
and each fence's named members. On a database with ``u_bank1`` moved a
micron east and one ``free_last`` register out of its fence it failed with
``channel u_bank0 to u_bank1 12.880 um: at most 12.0 um`` and ``region
live_set holds its 100 members: ... 5 of 6 held``. The same check also
found 12,410 supply pins of the top's placement repair buffers open: the
top's placement stages now connect them.

The bank at 53%
---------------

The bank's global-route stage repairs on the global route and then routed
the repaired nets incrementally. At the new size that incremental route ran
maze iterations for 40 minutes without an end (stopped; a stack sample was
in ``GlobalRouter::updateDirtyRoutes``). A full route of every net after
repair, with the stage's capacities, ended with GRT-0116: one track over in
46 vertical gcells, along the tag arrays (y 52 to 55 um) and in the compare
channels, where M5 is the only vertical layer over the arrays. A separate
route of the clock-tree database had needed 17 extra iterations to clear its
overflow, with M3 at 58.5% of its capacity. The stage now routes every net
again after repair, and M3 and M5 give up 0.35 and 0.1 of their tracks
(were 0.4 and 0.2), the same in the ECO rounds.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS at SS (ps)
     - TNS (ps)
     - cell area (um2)
     - note
   * - floorplan, global and detailed placement
     - 10 + 22 + 64 s
     - +7.9
     - 0
     - 3,366.5
     - 56.1% after placement
   * - clock tree
     - 122 s
     - +0.1
     - 0
     - 3,841.4
     - hold met at FF
   * - global route
     - 341 s
     - -63.1
     - -2,466.6
     - 3,930.5
     - estimate; repair had reached +0.5 ps before the full route
   * - detailed route
     - 4,111 s
     - -
     - -
     - -
     - 0 violations after 12,406 in the first pass (twice the 2,018 s of the
       bank at 41.5%)

The first ECO round read -119.9 ps of setup at SS on the routed bank's
extraction (hold +4.2 ps). Repair inserted 167 slew buffers, resized 96
cells, added 4 setup buffers and 22 hold cells and ended at +2.0 ps and
+15.0 ps on its estimate; 776 nets were touched, and every wire was routed
again on the kept guides. Its detailed route did not converge: from 16,216
violations after the first pass it came down to 5,419, 4,306, 2,318, 2,132,
1,938, 1,899 and 1,757, and stood at 1,756 through the ninth iteration,
about 85 minutes in, where the detailed route of the placed bank had
reached 0 in its fourth. The run was stopped there, as not converging, so
no database of the round exists and the cause was not read from its
markers. The bank's
denser core, which the first route had cleared, is the likely cause; the
rounds' other reroute modes (``FLOW_ECO_REROUTE``, touched nets only or a
fresh global route) are the next trials.

The top on the bank's clock-tree views
--------------------------------------

To try the new floorplan before the bank was routed, the top ran from
synthesis to global route in a separate work tree on views written from the
bank's clock-tree stage (same outline as the final bank), 3 and 4 threads.
The floorplan check passed at placement (0 failed). Placement +52.4 ps
(2,639.4 um2), clock tree -15.0 ps with 18 endpoints failing (686 s),
global route -14.1 ps, TNS -53.3 ps, 9 failing, with no congestion left
(987 s). These figures rest on early bank views and are not the top's.
