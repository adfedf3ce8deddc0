First placement of both levels
==============================

Both levels were placed with ``make bank-place`` and ``make top-place``: the
project's synthesis, the scan-flop swap, the floorplan and power grid of each
level, global placement, then ``repair_design`` and ``repair_timing`` and
detailed placement. Timing is at SS with estimated parasitics
(``set_wire_rc``), ideal clocks, 5% OCV on cells and nets, 10% on the SRAM,
and the SDC's uncertainty. The top was placed on the bank's abstract (LEF and
SS Liberty written from the placed bank).

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - buffers
     - flops
     - utilisation
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - SLVT share
   * - ``sgf_bank``
     - 20,000
     - 1,523
     - 4,001
     - 44.0%
     - +3.5
     - 0
     - 0
     - 1.0%
   * - ``mesquite_sgf``
     - 16,579
     - 6,669
     - 1,726
     - 71.0%
     - +0.7
     - 0
     - 0
     - 0.5%

Both are inside the bound of this stage (WNS no worse than -62 ps). Utilisation
here is cells, taps and macros over the core. The bank's core is
11,891 um2 (about 109 by 109 um), larger than the 98 um of the plan because the
floorplan script sizes it from the netlist at 53% and keeps the SRAM rows and
channels of the plan.

Worst paths. In the bank the worst path starts at the ``mbist_start`` port
(700 ps budget) and ends at the clear of a way-state valid bit, through a
chain of seven load buffers that fan the clear out to the 256 entries::

   700.0  700.0 v input external delay
   ...   1182.6 ^ u_way_state.g_set[8].g_way[1].valid_q_reg/D (SDFHx1_ASAP7_75t_L)
                               3.5   slack (MET)

Registering ``mbist_start`` inside the bank removes that path at no cost in
latency, since MBIST start has no timing requirement. In the top the worst
path is cycle 0 in the west strip, from ``lane_req_addr`` (810 ps budget)
through the hash into the queue's bank field (+0.9 ps), then the bank
``scan_out`` wires to the east edge (+0.7 ps). The flow leaves ``test_mode``
and ``scan_en`` free so that repair also covers the test modes, so scan paths
and the ``clk``-clocked view of the ``hclk`` registers are timed at 1.25 ns
here.

The top's 6,669 buffers are mostly repair buffers on the spine: the request
payloads travel up to 400 um to the far banks within cycle 1.

A trial global route of both placed databases, by a script that is not part
of the committed flow, gave no overflow (bank 27% of the tracks, top 15%,
M4 24% and M6 15% in the spine) but much worse slack with its parasitics:
bank -224 ps and top -201 ps. The bank's worst path there runs from the local
free-range register (116 loads) through the per-entry free test into the
way-state valid bits. The top's runs from ``scan_in[58]`` across the die to
bank 4, timed at 1.25 ns because ``scan_en`` is left free. The placement
figures above are therefore about 200 ps optimistic. The next fixes are a
registered copy of the free range per group of sets, a register on
``mbist_start`` in the bank, and scan paths left to the shift mode.

Not run at this stage: global routing in the flow and its congestion map (DR-5), clock
tree synthesis, hold repair, parasitic extraction. The SRAM hold plan is in
the specification (SRAM clock pins join the register tree after it is built,
with an early arrival for their 50 ps hold); it has not been built yet.

Pictures. ``runs/sgf_bank_place.png`` and ``runs/mesquite_sgf_place.png``
show both placed databases, drawn by ``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py``: SRAMs in red with their pin edge in yellow,
cells in blue. In the bank the tag and data arrays of ways 0 and 1 and of
ways 2 and 3 face their shared channels, and the pipeline lies between the
arrays and the spine edge at the bottom. In the top the eight banks face the
spine, and the west strip holds the lane queues and crossbar.

Floorplan rule check. ``make bank-check-floorplan`` passes on the placed
bank with no failures. On a copy of the bank database with the way-1 tag
array moved onto way 0's and one cell's supply pin cut, it failed as it
should::

   FAIL way 1 tag under its data: tag at 2.16 84.16
   FAIL macro g_way\[1\].u_tag.u_macro legal: inside core 1, on grid 1, status PLACED
   FAIL macros apart: 1 overlapping pairs
   FAIL every supply pin on its supply net: 1 open, first _16596_/VDD
   check_floorplan: 4 failed
