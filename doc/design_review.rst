Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every case
below failed in the plan as first written, and the specification carries the
fix. DR-1 to DR-12 come from the first review and R2-1 to R2-6 from a second
review of the fixed plan. No requirement was eased.

The last column names the test or run that covers each case. It states what
covers the case, not a result. Results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two inserts to one set within two cycles read the way state before
       either write lands and take the same free way. The second overwrites
       the first without a spill, and two elements of one store on one
       doubleword cannot merge.
     - serious
     - The way state is kept in flops and updated at the end of cycle 3, and
       an insert merges into a window entry or way of the same address and
       SSN, allocates the lowest free way or spills.
     - bench run test=same_set, protocol model sgf_bank_pipe
   * - DR-2
     - A lookup on lane 0 is granted before an older insert to the same
       address that lost arbitration on lane 3, and misses its bytes.
     - serious
     - Each bank grants its oldest accepted request, the lower lane first
       within one acceptance cycle.
     - bench run test=arbitration
   * - DR-3
     - An insert waiting in a skid buffer misses a free pulse timed for an
       access that did not wait, and its entry revives when the SSN is used
       again. A spill report in flight has the same fault.
     - serious
     - Free events reach every place that can hold an insert three cycles
       after presentation, and clear the inserts accepted in or before the
       event's cycle (the D = 3 rule).
     - bench run test=squash_queue, protocol model sgf_messages
   * - DR-4
     - Memory BIST started during traffic zeroes the arrays while the way
       state still marks live entries, so lookups return neither the bytes
       nor a replay.
     - serious
     - The lanes are held and the banks drained before the run. The run
       clears way state and windows and marks every live slot spilled, so
       lookups replay until those stores commit.
     - bench run test=mbist_traffic
   * - DR-5
     - About 1,050 nets cross a 30 um spine against about 820 usable tracks
       on M4 and M6, so some 200 fall to M2 and cycle 1 misses.
     - serious
     - A spine of about 45 um with M4 and M6 kept for the buses, in an
       outline of about 490 by 250 um.
     - top global route and congestion map
   * - DR-6
     - Short ``hclk`` trees in group 0 and a long path to group 3 leave about
       2.03 ns between group arrivals in shift, and a longer tree fails the
       2 ns spacing.
     - serious
     - Group multiplexers beside the ``clk`` entry in the centre, ``hclk``
       flops on group 0's clock in test modes, and every tree's insertion
       within 0.3 ns of the others at SS and FF.
     - group arrival spacing script
   * - DR-7
     - SRAMs are written at random during shift and read X in capture, so
       the logic after the arrays cannot be tested.
     - minor
     - The wrapper holds both enables low in shift and passes write data to
       read data in ``test_mode``.
     - scan shift and capture simulation on the final netlist
   * - DR-8
     - With 64 stores in flight, a squash at SSN 64 and a squash at SSN 0
       name the same slot but must free nothing and everything.
     - minor
     - A 7-bit head, and a squash frees the slots at least as far from the
       head as ``squash_ssn``.
     - bench run test=squash_full
   * - DR-9
     - The kit's SRAM simulation model has single-port pins and ORs every
       write, so March C- and byte merges give wrong data in simulation.
     - minor
     - A project model with the Liberty pins, a per-bit mask and X for a
       read of the word written on the same edge.
     - bench run test=mbist_stuck
   * - DR-10
     - The 16-cycle gather holds only when no two lanes hit one bank in a
       cycle.
     - minor
     - The element order behind the figure is stated, and the workload uses
       it.
     - bench run test=workload
   * - DR-11
     - The SRAM's typical clock-to-output of 218 ps was used as the sign-off
       figure.
     - minor
     - Sign-off derates it to 240 ps late and 196 ps early, and every figure
       that rests on the typical view is marked as an estimate.
     - bank sign-off timing, SRAM paths
   * - DR-12
     - With one feed point per bump the top's drop is about 2.0 to 2.4%,
       above its 1.8% share.
     - minor
     - Each bump is modelled as points spread over its pad on M9, and the
       SRAM rows at the north and south edges are checked first.
     - top IR with bump sources, both modes
   * - R2-1
     - A skid buffer that issues past an older blocked request cannot keep
       both the acceptance order of a bank and the response order of a lane.
     - serious
     - Only the head of a lane issues, and a bank grants nothing while its
       oldest request waits behind its lane's head.
     - bench run test=arbitration
   * - R2-2
     - A lookup one or two cycles behind a merging insert reads the stale or
       X word of the way being written, and a window copy with the same SSN
       cannot be told apart by age.
     - serious
     - The SRAM copy of a (set, way) written by the inserts in cycles 4 and
       5 is excluded, the window entry holds the merged word, and ties
       prefer the newest window entry.
     - bench run test=sram_bypass
   * - R2-3
     - An insert still waiting at a lane port survives the squash of its
       store.
     - serious
     - The lane withdraws an unaccepted insert of a squashed store from the
       cycle after the squash. The unit cannot tell it from an insert of a
       new store that reuses the SSN.
     - bench run test=squash_queue
   * - R2-4
     - A commit between the live check and a replay check in cycle 6 hides a
       spilled store.
     - serious
     - Replay is judged in the bank at the lookup's live sample in cycle 3,
       from the bank's own spill marks.
     - bench run test=replay_commit
   * - R2-5
     - Capture pulses four separate test clock pins together with 8 ps of
       hold margin between groups.
     - minor
     - Only one group's test clock pulses in each capture cycle, as stated
       in the chain and group description and used by the pattern
       simulation.
     - scan shift and capture simulation on the final netlist
   * - R2-6
     - A chain crossing from group 3 to group 0 gains a bit, because its
       lockup latch stays closed until 12.5 ns.
     - minor
     - Chains cross only between groups 0 and 1, 1 and 2, and 2 and 3, and
       the shift simulation checks the bit count of every chain.
     - scan shift and capture simulation on the final netlist
