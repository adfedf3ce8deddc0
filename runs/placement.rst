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
     - 16,629
     - 6,719
     - 1,726
     - 71.0%
     - -0.3
     - -0.5
     - 4
     - 0.6%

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
latency, since MBIST start has no timing requirement. In the top the four
worst endpoints are AHB read-data registers reached from ``ahb_addr``. The
flow leaves ``test_mode`` free so that repair also covers the test modes, and
these paths are the ``clk``-clocked view of the ``hclk`` registers, bounded by
the crossing's maximum delay.

The top's 6,719 buffers are mostly repair buffers on the spine: the request
payloads travel up to 400 um to the far banks within cycle 1.

Not run at this stage: global routing and its congestion map (DR-5), clock
tree synthesis, hold repair, parasitic extraction. The SRAM hold plan is in
the specification (SRAM clock pins join the register tree after it is built,
with an early arrival for their 50 ps hold); it has not been built yet.
