Second top route and the bank's ECO
===================================

This pass routed the top again with the clock stage's ``hclk`` change and
four further fixes drawn from the first routed top's sign-off run, and took
the bank's ECO stage through its detailed route to 0 markers for the first
time (its database was then lost at the placement check, below).

Runs of this pass, in order:

- the top from floorplan to global route, three times to the clock stage
  (the second and third stopped with EST-0104, below), with the flow at
  b901b01 on the bank's views of the record "Extracted views and the top's
  route" (``make top-grt``, 8 threads), then its detailed route
  (``make top-route``, 8 threads), final stage and GDS;
- the bank's ECO stage on the bank's routed database, three times (the
  first stopped with EST-0104 after the clock split, the second in global
  route with GRT-0116), the third with the flow at 85b86d4
  (``make bank-eco``, 7 threads), and a fourth with the fix of f9385f3,
  stopped in its repair;
- the sign-off command's timing and decks groups on the second top, and the
  project's own checks.

Changes
-------

V6 spacing in the top's core grid
   The first routed top drew 37,734 V6.S.1-2-3 markers in the core grid's
   via stacks from M2 to M7. On that top's floorplan database the stacks'
   V6 arrays (``via6_7_544_36_1_8_66_66``) held eight 32 nm cuts 34 nm
   apart. With ``-cut_pitch 0.078`` on that connection
   (``flow/mesquite_sgf/pdn.tcl``), as the banks' M6 to M7 connection
   already had, the array is ``via6_7_544_36_1_7_78_78``: seven cuts 46 nm
   apart, against the deck's 45 nm.

Scan inputs in func
   The first routed top missed func setup by 125.4 ps from ``scan_in[53]``
   across the die into ``u_bank4``. ``scan_en`` is held low in func, so no
   scan input reaches a register, but the banks' Liberty views keep their
   scan inputs' setup arcs in every mode. The func SDC now takes
   ``scan_in`` as a false path once the ports have loads (the early run on
   the synthesised top, where they have none, would otherwise fail the
   exceptions check; with the condition it passes sdc, constrained and
   exceptions). The proof is in the chain check: it now fails when a
   ``scan_in`` port reaches any pin other than a scan-data input, and was
   seen failing on a fixture that ties ``scan_in[0]`` to a flop's D
   (``bad_scan_in_load``), passing on the routed bank and on both routed
   tops. The constraints page lists the exception and its reason.

Clock-pin slew at the top
   The first routed top read up to 105.4 ps at TT on 113 register clock
   pins against 60 ps, and 106 ps at SS on the banks' clock pins. Three
   changes went into the clock stage:

   - ``configure_cts_characterization -max_slew 60``. Alone it did not
     help: on the clock-tree database with placement parasitics at TT
     (a trend only), 113 of 1,726 register clock pins stood over 60 ps,
     worst 91.8 ps, against 70 and 84.7 ps on the ``hclk`` trial's
     database without it.
   - A buffer beside each bank's clock pin, where one repeater had driven
     the two banks of a group across the spine. The banks' pins then read
     17 to 18 ps at TT on the same estimate, against 100 to 279 ps.
   - The leaves over the limit are parted: the lane ports' gated leaves
     reached both the ports' entries and the spine's ``head_*`` and
     ``tail_*`` registers, up to 135 um apart. Each leaf whose registers
     read over 55 ps at SS gets a copy of its buffer, fed from the same
     net, for the part beyond its widest gap. It parted 23 leaves; no
     register clock pin then stood over 60 ps at TT on the estimate
     (worst 47.6 ps). The split first ran right after the tree was built
     and stopped the stage twice with EST-0104 (the root buffers'
     insertion after the estimate); it now runs once the budgets are read.

ECO stage
   Over the kept wires of the nets that it did not change, the ECO stage's
   detailed route had drawn 345,507 to 470,530 markers at 30% of its first
   pass in three runs. The stage now destroys every routed wire after
   repair and routes the whole block again on a fresh global route, repairs
   slew and load on the routed parasitics as well as setup (10 ps margin)
   and hold (15 ps), and parts clock leaves as above (at the median). Its
   first run stopped with EST-0104 in slew repair after the clock split;
   the extraction is now read again after the split. Its second run stopped
   in global route with GRT-0116 on about 20 gcells beside the register
   files, each one track over; the global route now takes 100 congestion
   passes and leaves such a remainder to the detailed route.

The top
-------

The top's stages (SS unless named; estimated parasitics up to global route):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - hold (ps)
     - failing setup / hold
     - time (s)
   * - placement
     - 17,663
     - +0.4
     - -
     - 0 / -
     - 169
   * - clock tree
     - 21,966
     - -37.6 (FF +118.3)
     - -12.5 SS, -39.7 FF
     - 72 / 15
     - 1,080
   * - global route
     - 22,496 (3,642.8 um2, 71.4% of the core)
     - -54.2 (FF +107.4)
     - +21.9 SS, -1.3 FF
     - 93 / 1
     - 1,044

The clock stage's log::

    eco: 23 clock nets split: clknet_leaf_7_group_clk\[0\]_regs (80.9 ps, 4 sinks); ...
    clock: registers 498.6 ps, banks' own insertion 291.5 ps, bank pin target 395.2 ps
    clock: registers 698.0 ps after 8 stages
    clock: hclk multiplexer test input u_test_ctrl.u_hclk_mux.gate_7/A on net6819
    clock: hclk registers in test 841.1 ps, group 0 registers 730.6 ps

The worst setup path after global route runs from ``lane_req_addr[126]``
into ``head_bank[19]_reg``, one of the spine's registers on a lane port's
gated tree. Its input delay counts from the mean register arrival
(809.9 ps), and the register's clock arrives at 726.6 ps, 83 ps before it:
the leaf split gave the far part of each parted leaf its own buffer on the
net ahead, so these registers no longer wait at the end of a long leaf wire.
The first routed top had the opposite sign at the same place (func port skew
69.6 ps late on ``tail_bank[4]``). The five worst paths are all from
``lane_req_addr`` into ``head_bank``; the sixth is -1.3 ps.

Group spacing on the global-routed database (own check, shift, placement
parasitics) passes: group 0 to 1 2,087.0 ps and spread 214.9 ps at SS,
2,202.2 ps and 160.0 ps at FF.

The detailed route (``make top-route``, 8 threads) went from 15,742 markers
after its first pass to 781, 272, 136 and 81, stood between 62 and 55 for
six passes, and then took stubborn-tile and guide passes down to 22, 10, 9,
3, 2 and 0 markers at the 32nd pass: 11,099 s (3 h 5 min), peak 29.8 GB,
0 antenna violations, 152,553 fillers. The final database took 18 s and the
GDS 23 s, merged with the bank's GDS of the routed pass;
``runs/mesquite_sgf_second_gds.png`` shows it on M3 to M7
(``scripts/gds_picture.py`` with ``layers=30/0,40/0,50/0,60/0,70/0``).

The bank's ECO
--------------

The stage's third run (flow at 85b86d4, 7 threads) is the first that
routed to the end. Its repair, on the routed parasitics for the nets that
it kept and on placement estimates for those that it changed::

    worst slack max -92.5
    worst slack min -29.7
    eco: 1 clock nets split: clknet_leaf_2_r4_lookup_clk (202.3 ps, 10 sinks)
    [INFO RSZ-0034] Found 184 slew violations.
    [INFO RSZ-0038] Inserted 151 buffers in 181 nets.
    [INFO RSZ-0094] Found 311 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 38 buffers.
    [INFO RSZ-0051] Resized 73 instances: 29 up, 0 up match, 0 down, 44 VT
    [INFO RSZ-0046] Found 233 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 194 hold buffers.
    worst slack max 10.1
    worst slack min 15.0

The fresh global route left 24 gcells one track over (6 on M3, 18 on M5).
The detailed route took them and came to 0 markers in seven passes
(10,867, 1,819, 1,375, 44, 7, 7, 0), 2 h 14 min on 7 threads, against
2 h 37 min on 8 threads for the routed stage, with 0 antenna violations.
The stage then stopped at the placement check after fill (DPL-0033: 1,244
overlaps, 16 cells outside their regions), before its database was
written, so the routed result is lost. The 16 are unchanged repeaters
(``wire3494``, ``_18418_`` and others) beside the register files' fences:
the stage joined repair cells to the fences before it locked the unchanged
cells, so these joined fences whose regions they stand outside, and,
locked, stayed there. On the database saved after the stage's global route,
taking the 16 out of their groups passed the placement check before and
after fill (48,273 fillers). The stage now locks first and joins after,
checks placement before routing, and writes its routed database before
fill (f9385f3). A fourth run with that fix was started and stopped during
the top's detailed route, whose stubborn-tile pass needed the memory.

Sign-off
--------

The second top's final database went through the command's timing group
(``signoff run signoff/mesquite_sgf.toml --only timing -j 6``, func SDC
with the false path from ``scan_in`` for setup and hold, as the top was
built) and, in a run of its own, its decks group (``--only decks``). The
timing run, against the first routed top:

.. list-table::
   :header-rows: 1

   * - item
     - first routed top (full run)
     - second top (``--only timing``)
   * - func setup, SS
     - -125.4 ps, ``scan_in[53]`` into ``u_bank4``, 53 endpoints
     - -43.4 ps, ``lane_req_addr[1]`` to ``tail_bank[3]_reg``, 45 endpoints
   * - func output setup, SS
     - -36.9 ps, ``lane_rsp_data[114]``, 10 endpoints
     - -43.1 ps, ``lane_rsp_data[174]``, 4 endpoints
   * - func hold
     - pass
     - -7.2 ps SS, -10.4 ps TT, -11.7 ps FF, from ``squash_ssn[6]``, 1, 4 and
       16 endpoints
   * - capture and shift hold
     - -1,229.7 ps at SS, scan links into the ``hclk`` registers
     - -629.8 ps at SS (-509.3 TT, -444.0 FF), from ``scan_in`` into the
       banks' scan inputs, 83 to 305 endpoints
   * - slew, SS
     - 158 pins over 0.32 ns, worst on the ``hclk`` path
     - 205 pins over, worst ``u_test_ctrl.u_hclk_mux.gate_8/A1`` 0.612 ns
       (5 at TT, 6 at FF)

The ``hclk`` registers' late clock, the first top's main test-mode miss, is
gone. The new test-mode hold misses come from the false path of this pass:
cut for hold as well as setup, it took ``scan_in`` out of the flow's hold
repair, which reads the func constraints alone, while the same wires carry
shift data in capture and shift. The func SDC now cuts setup only (the
constraints page gives the reason); the top has not been rebuilt with it.
The func setup misses are the input and output budget paths that the leaf
split moved (above).

The timing run ended ``SIGNOFF PARTIAL mesquite_sgf (not signed off): 5
passed; open: slack, clocks, electrical`` (sdc 34 of 34, constrained 26 of
26 and exceptions 3 of 3 among the passes, with the false path as built).
Its clocks check passed 15 of 18 items:

.. list-table::
   :header-rows: 1

   * - item
     - first routed top (full run)
     - second top (``--only timing``)
   * - clock-pin slew at TT (limit 60 ps)
     - 105.4 ps, 113 of 1,726 pins over
     - 52.2 ps (``head_bank[27]_reg``), 0 over
   * - port skew in capture and shift, SS (limit 500 ps)
     - 1,142.4 ps on 17 ``hclk`` registers
     - 80.1 ps (pass)
   * - port skew in func, SS (limit 62.5 ps)
     - 69.6 ps, 2 of 1,531 registers (``tail_bank[4]``)
     - 80.5 ps, 2 of 1,530 (``u_lane_port3.rsp_valid_reg``; 72.1 ps at TT,
       65.5 ps at FF)

The decks run's LVS passed (7 of 7 items, 597 s). Its DRC had not ended
when this record was written, so the second top's DRC against the V6 rule
is not known yet.
Own checks
----------

On the second top's global-routed database (``build/mesquite_sgf/5_grt.odb``
of this pass), and again on its final database with the same results
(detailed routing moves no cell, so group spacing on placement parasitics
reads the same figures):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-chains``
     - pass: 104 chains, the top's own flops 215 to 216 a chain, and every
       ``scan_in`` port reaches scan-data inputs only
   * - ``check-hold``
     - pass: 3,976 hold buffers, 7.96% of cell area
   * - ``check-slvt``
     - pass: 2.43%
   * - ``check-spacing-db`` (SS, FF)
     - pass: SS group 0 to 1 2,087.0 ps, spread 214.9 ps; FF 2,202.2 ps and
       160.0 ps
   * - clock-pin slew at TT, placement estimate (a probe, not a check of
       the project)
     - 0 of 1,726 register clock pins over 60 ps, worst 47.6 ps; banks'
       clock pins 17.0 to 18.4 ps (clock-tree database)

The chain check's new rule was seen failing on its fixture and passing on
the routed bank's final database, the first routed top's final database
and this top's global-routed one.

Not run in this pass
--------------------

- A full sign-off run of the second top (only its timing and decks groups
  ran), and the flat timing, gate-level and IR checks on it.
- The second top with the func SDC's setup-only false path, which the
  test-mode hold misses above call for.
- The bank's ECO stage to a saved database (the third run was stopped), and
  the views of an ECO'd bank.
- ``make signoff`` end to end from a clean checkout.
