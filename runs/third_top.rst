Third top and the bank's ECO to the end
=======================================

This pass rebuilt the top from placement with the func SDC that cuts only
setup from ``scan_in`` and with fixes for the second top's lane budget
paths, ``hclk`` wires and late port registers, and ran the bank's ECO stage
again with the fix for the placement check that had lost its third run.

Runs of this pass, in order:

- the top from placement to global route with the flow at 0fd74fe on the
  bank's views of the record "Extracted views and the top's route"
  (``make top-cts top-grt``, 8 threads; floorplan and global placement are
  the second top's, placement onward new), twice to the clock stage
  (both stopped in the new steps, below), then its detailed route
  (``make top-route``, 8 threads), final stage and GDS;
- a trial of timing-driven global placement on the same top, to global
  route (3 threads), not routed;
- the bank's ECO stage on the bank's routed database with the flow at
  534c022 (``make bank-eco``, 7 threads), then its final stage and views
  (``make bank-final bank-abstract FINAL_SOURCE=5_eco``);
- the sign-off command on the third top (``--record``) and the project's
  own checks on its final database.

Changes
-------

Port budgets before the tree
   Port budgets count from the registers' mean clock arrival, and a port
   path gets no common-path credit between the reference register and its
   own register. With the 5% early and late derates on the registers'
   latency at SS (about 700 ps), each port path loses about 10% of that
   latency: on the second top at global route, ``lane_req_addr[126]``
   counted from a reference clocked at 809.9 ps (late) into
   ``head_bank[19]_reg`` clocked at 726.6 ps (early). Before the tree the
   clock is ideal and the loss is not seen, so the placement stage now
   reads the constraints with every maximum input and output delay raised
   by 75 ps (``flow/mesquite_sgf/place.tcl``; the later stages and the
   report read them as signed off). Placement repair went from -167.6 ps
   to -31.5 ps with the margin (33 endpoints left, all ``head_bank`` and
   ``tail_bank``), and the stage's report, without the margin, reads
   +27.4 ps WNS (second top: +0.4 ps), for 3,160.8 um2 of cells against
   3,148.6.

``hclk`` wires
   The ``hclk`` multiplexer stands beside the ``clk`` entry at the south
   edge; the ``hclk`` port and registers are at the east end of the spine.
   On the second top its ``hclk`` input read 612 ps of slew at SS and the
   ``hclk`` tree's root 363 ps at TT, each at the end of one wire across
   the banks (the clock nets are not repaired as data). The clock stage now
   puts repeaters on both wires along the east strip, the spine and the
   column channel at the entry, no more than 100 um apart: 4 on the
   multiplexer's input (457.1 um) and 3 on the tree root's (389.6 um).

Late port registers
   Sign-off holds the registers on port paths within 62.5 ps of the mean;
   on the second top two output registers of ``u_lane_port3`` stood 70 and
   80.5 ps after it, at the far end of a leaf behind a wire repeater of the
   tree. After the groups and ``hclk`` are aligned, the clock stage finds
   the registers on the lane, commit and squash port paths that arrive more
   than 40 ps after the mean at SS (placement parasitics) and gives them,
   one leaf at a time, a buffer of their own fed from the input net of the
   leaf's buffer or one further up (buffers only, so the same clock and
   gate), whichever brings them nearest the mean. On the third top it
   moved four::

       clock: port registers 40.0 ps after the mean 717.0 ps: 4 on 4 leaves
       clock: 1 port registers on net6904_split from +53.6 to +25.1 ps, fed from clknet_1_1_0_u_lane_port0.tail_clk
       clock: 1 port registers on net6903_split from +62.6 to -28.9 ps, fed from clknet_0_u_lane_port3.tail_clk
       clock: 1 port registers on clknet_leaf_26_group_clk\[0\]_regs from +64.4 to -19.7 ps, fed from clknet_1_0_1_group_clk\[0\]_regs
       clock: 1 port registers on clknet_leaf_7_group_clk\[0\]_regs from +90.2 to -11.3 ps, fed from clknet_1_0_1_group_clk\[0\]_regs

   The first run of the new steps stopped with EST-0104 (a buffer inserted
   after database edits without a new estimate); the second stopped where
   the timer's register names (without the database's bracket escapes)
   were looked up in the database. Both are fixed in 0fd74fe.

Margins at global route
   The second top's sign-off read 205 pins over the 320 ps slew limit at
   SS (one-input gates on long wires, up to 446 ps), repaired at global
   route without margin. That stage now repairs slew and load with a 20%
   margin, setup with 10 ps, and runs a second hold pass after the
   repaired cells are legalised and routed again (the second top's first
   pass had ended at +5.8 ps of its 15 ps margin, -1.3 ps at FF after
   legalisation, and sign-off read -11.7 ps at FF).

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - hold (ps)
     - failing setup / hold
     - time (s)
   * - placement
     - 17,710 (3,160.8 um2)
     - +27.4
     - -
     - 0 / -
     - 228
   * - clock tree
     - 21,861 (3,530.3 um2)
     - -43.0 (FF +118.1)
     - -38.3 SS, -57.6 FF
     - 78 / 25
     - 1,516
   * - global route
     - 22,593 (3,687.5 um2, 71.5% of the core)
     - -74.0 (FF +96.0)
     - -11.7 SS, -17.6 FF
     - 82 / 1
     - 1,580

At global route the flow read the lane budget paths 20 ps worse than on the
second top; the flow picks the budgets' reference registers when it reads
the constraints, before any parasitics are estimated, and sign-off later
read -52.5 ps. Hold repair left one scan link (``u_lane_port1.head_store_reg``
to ``tail_wait[11]_reg/SI``) at -17.6 ps at FF in both passes (RSZ-0064,
no buffer inserted). The detailed route (8 threads) took 11,980 s to 0
markers; final 19 s. On the clock-tree database with placement parasitics
at TT, no register clock pin stood over 60 ps (worst 47.6 ps), bank pins 17.0
to 18.4 ps.

Timing-driven placement, a trial
   On the same top, global placement with ``-timing_driven`` and the same
   75 ps port margin, and the budgets read again on global-route parasitics
   before repair (71e6d78), to global route on 3 threads: WNS -53.2 ps
   (63 failing endpoints), hold +17.5 ps SS and +14.6 ps FF, 3,271.1 um2
   of cells, against -74.0, -11.7, -17.6 and 3,687.5 for the routed third
   top. ``head_bank[20]`` moved from 173 to 157 um from the west edge only,
   so the lane paths stay long. Not routed.

Sign-off of the third top
-------------------------

``signoff run signoff/mesquite_sgf.toml --record -j 10`` on the final
database, 09:38 to 10:29 (50 min), FAIL: 22 groups pass; crossings, ir,
drc and clocks fail; slack, electrical and levels open. DRC and clocks fail
only because their pending rows now cover nothing: the V6 fix holds (DRC
passes with no marker under the row) and clocks pass in every mode (port
skew within 62.5 ps, clock slew within 60 ps at TT); both rows are removed.

- slack: func setup -52.5 ps at SS, ``lane_req_addr[177]`` into
  ``tail_bank[31]_reg`` (33 of 5,264 endpoints); output setup -6.3 ps at
  ``lane_req_ready[1]`` (1; -43.1 on the second top); func hold -3.2 ps TT
  and -6.2 ps FF on the scan link above (-11.7 ps at FF from ``squash_ssn``
  on the second top); hold in capture and shift -610.3 ps at SS from
  ``scan_in`` into the banks' scan inputs (84 to 115 endpoints), about as
  on the second top: the SDC now leaves the hold check in func, but the
  flow repairs in func, where those paths meet it, and not in the test
  modes, where the staggered group clocks set them.
- electrical: 32 pins over the slew limit at SS (worst 0.383 ns), 3 at TT
  and FF (205, 5 and 6 on the second top); the ``hclk`` wires are no longer
  among them.
- crossings: 96 crossings from ``scan_in`` into the banks' scan inputs with
  no entry; the setup-only false path makes the port asynchronous to the
  command.
- ir: func drop 7.06% on VDD and 6.18% on VSS against 1.8% (1.68% and 1.50%
  on the first routed top); not yet read.
- LVS, routing, sdc, constrained, exceptions, gatesim, bench, coverage,
  mutants, equiv, rtl and power pass.

The project's own checks on the final database: chains pass (104 chains,
215 to 353 flops), hold buffers 7.70% of cell area, SLVT 2.84%, group
spacing in shift passes (SS 2,108.1 ps the least, FF 2,268.4 ps), shift IR
1.396% VDD and 1.214% VSS against 1.8%, scan shift and capture simulation
passes (953 s). Flat timing and the flat spacing check stopped with "16
bank instances, not 8" on the sign-off netlists (the flat spacing at SS
also started while the sign-off run had emptied its parasitics folder);
neither gave a verdict, and the cause is not yet read.

The bank's ECO
--------------

The fourth run of the ECO stage (flow at 534c022, 7 threads) is the first
to write its database: the same repair as the third run, global route with
24 gcells left, detailed route to 0 markers in 2 h 53 min (peak 13.9 GB),
0 antenna violations, placement check passing before and after fill. Its
own extracted report reads setup -126.4 ps at SS (281 endpoints), hold
+28.8 ps SS and -3.4 ps FF (1), 4,027.9 um2 of cells: setup is worse than
the routed stage's -92.5 ps, since every wire was routed again from a fresh
global route after a repair timed on placement estimates for the changed
nets. Its final database and GDS were written
(``make bank-final FINAL_SOURCE=5_eco``); no views and no sign-off run of
it were made, and the bank's record stays that of the routed pass.
