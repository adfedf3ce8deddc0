Static IR drop in shift and func
================================

``flow/checks/ir_shift.tcl`` computes the static drop of VDD and VSS with
OpenROAD's ``analyze_power_grid`` at SS (0.63 V, the supply of which the
specification takes its 3%), and fails when the worst drop exceeds the
level's ``ir_drop_pct`` in ``signoff/LEVEL.limits.toml`` (0.6% in the bank,
1.8% at the top, both at 1.0 times the load) or when an input is missing.
``make check-ir-shift-bank`` and ``make check-ir-shift-top`` run it in shift
mode, and ``make ir-maps`` runs both modes at both levels and draws the maps
(``Makefile.ir``). The top takes each bank's power from the bank's run of the
same mode and spreads it over the bank's M6 pins.

Shift power is random fill at the 10 ns test clock: the output of every scan
flop and every data input changes in half of the cycles, resets are held,
and the combinational logic and clock nets take their propagated activity.
The register files keep their enables low but their clocks run, so they
draw their Liberty clock power (0.54 mW each at 100 MHz). Func power is an
estimate until the sign-off's power run exists: 0.2 transitions a cycle on
every input, propagated, and each register file at its Liberty power plus
the 1.2 mW of ``macro_mw``, as the sign-off counts it. When
``build/signoff/LEVEL/activity/activity.tcl`` exists, the func run takes the
workload's activity from it instead.

Feed points
-----------

``flow/checks/ir_sources.tcl`` reads the top's database. Each rail has its
bumps at the crossings of its own M8 and M9 straps, on a 50 um grid with VSS
25 um off VDD in x and in y, which gives 55 VDD and 66 VSS bumps. Each bump
is fed at 11 points, 1.6 um apart along its M9 strap, under a 16 um square
pad. The package gives no pad size, so 16 um is an assumption. The bank is
fed at the top's V6 arrays over it, 260 points a net, mapped into the bank's
coordinates. The four columns of banks give two distinct sets (banks 0, 2, 4
and 6, and banks 1, 3, 5 and 7), and the bank's run analyses both and judges
the worse. A feed point that lies on no wire of its net fails the run.

The same points are proposed as the sign-off's ``[power] sources`` in
``build/ir/power_sources.toml`` (bank: the set of banks 0, 2, 4 and 6, which
drops most). Both parts pass ``signoff validate``, inline or as a second
file in ``include``.

Results
-------

The final databases did not exist yet. The runs used copies in
``build/ir/db/``: the bank's ``4_cts.odb`` (clock tree built)
and the top's ``3_place.odb`` of the first placement, with parasitics
estimated from placement.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - database
     - power (mW)
     - VDD worst
     - VSS worst
     - limit
     - result
   * - ``sgf_bank``
     - shift
     - ``4_cts``
     - 8.26
     - 1.30 mV, 0.206%
     - 1.58 mV, 0.250%
     - 0.6%
     - pass
   * - ``sgf_bank``
     - func (estimate)
     - ``4_cts``
     - 62.0
     - 10.97 mV, 1.742%
     - 13.31 mV, 2.112%
     - 0.6%
     - FAIL
   * - ``mesquite_sgf``
     - shift
     - ``3_place``
     - 68.8
     - 8.65 mV, 1.373%
     - 7.45 mV, 1.183%
     - 1.8%
     - pass
   * - ``mesquite_sgf``
     - func (estimate)
     - ``3_place``
     - 510.0
     - 64.69 mV, 10.268%
     - 55.88 mV, 8.870%
     - 1.8%
     - FAIL

In the bank the worst node in both modes is the supply pin of an outer data
array (way 0 for VDD, way 3 for VSS), and its drop follows the array's
current: 1.30 mV at 0.67 mW in shift, 10.97 mV at about 5.6 mW in func. The
Liberty view of the register file charges 1.345 pJ for each edge on each of
``rclk`` and ``wclk``, 4.3 mW an array at 800 MHz, and the sign-off adds the
1.2 mW of ``macro_mw`` on top. The arrays then draw 45 of the bank's 62 mW,
and the M5 straps over them (0.12 um at a 4.32 um pitch, down to the arrays'
M4 pins) cannot hold 0.6% at that current. The grid was not changed here.

At the top, in shift, the worst node is the VDD pin of ``u_bank5``, and of
``u_bank6`` for VSS. Apart from the banks, the worst top cell (in the spine above ``u_bank5``)
drops 6.17 mV.
In func the banks' estimated 62 mW each give 510 mW in all, and the drop at
the bank pins is 10.3% (VDD) and 8.9% (VSS), about five times the top's
share. Most of it is the register files' Liberty clock power.

From the bank's report in shift::

   power: 8.258 mW (cells and Liberty views 8.258 mW, added 0.000 mW)
   shift VDD fed at 260 points (u_bank0,u_bank2,u_bank4,u_bank6): worst 1.30 mV, 0.206%, at g_way\[0\].u_data.u_macro (6.3400, 98.1600)
   shift VSS fed at 260 points (u_bank0,u_bank2,u_bank4,u_bank6): worst 1.58 mV, 0.250%, at g_way\[3\].u_data.u_macro (106.7360, 98.1600)
   pass ir_shift sgf_bank: VDD 0.206%, VSS 0.250%, limit 0.6%

From the top's report in shift::

   power: 68.788 mW (cells and Liberty views 2.724 mW, added 66.064 mW)
   shift VDD fed at 605 points (bumps): worst 8.65 mV, 1.373%, at u_bank5 (212.9490, 59.0160), at the bank pins 8.65 mV, 1.373%
   shift VSS fed at 726 points (bumps): worst 7.45 mV, 1.183%, at u_bank6 (336.9330, 59.4000), at the bank pins 7.45 mV, 1.183%
   pass ir_shift mesquite_sgf: VDD 1.373%, VSS 1.183%, limit 1.8%

Changes between runs
--------------------

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - top shift VDD, bank view from the placed bank, then from the routed bank
     - 13.06 mV, 2.073%, FAIL
     - 8.65 mV, 1.373%, pass
   * - bank func VDD, array figure given as Liberty plus 1.2 mW, then as 1.2 mW alone
     - 19.61 mV, 3.113%
     - 10.97 mV, 1.742%
   * - top shift, 11 points under each pad, then one point at each crossing
     - VDD 1.373%, VSS 1.183%
     - VDD 1.373%, VSS 1.183%

The first top run read the bank's timing view written from the placed bank,
before its clock tree. The clock multiplexer gates of ``u_test_ctrl`` then
drew 20.6 uW each, in a few microns of rail 29 um below the lowest VDD M8
strap, and dropped 13.06 mV there. With the view rewritten from the routed
bank (``clk`` at 20 fF) the same gates draw 0.85 uW and drop 1.3 to 1.8 mV.
The view was the only input that changed. The old view is no longer kept, so
its clock pin capacitance, the likely cause, was not read. The top must be
judged with the views of the bank that it is analysed with.

``analyze_power_grid`` adds a power given by ``set_pdnsim_inst_power`` to the
instance's own Liberty power, although its report shows only the given one.
The first func run gave each array its Liberty power plus 1.2 mW and so
counted the Liberty part twice. The script now gives only the 1.2 mW, and
for a bank at the top its power less that of the bank's timing view.

One point a bump at the M8 and M9 crossing gives the same drop as the 11
points under the pad, because the M9 strap under a pad joins the mesh only
through the V8 array at that crossing. The 2.0 to 2.4% of DR-12 is not seen
at the shift load.

Failing run on a bad input
--------------------------

``tests/fixtures/ir/strap_removed.tcl`` removes the VDD M6 strap nearest the
middle of a copy of the bank, wire and pin. ``make check-ir-fixture`` builds
it and expects the check to fail::

   FAIL ir_shift sgf_bank: feed point M6 (10.260, 55.464) lies on no wire of VDD
   pass check-ir-fixture: the check fails on a bank with a strap removed

The limit itself was seen failing in the runs above (bank func, top func,
and the first top shift run).

Maps
----

The maps are the heat maps of OpenROAD's gui, drawn headless for the feed
set that drops most: the bank on M1 in 2 um bins, the top on M7 in 11 um
bins, where the drop from the bumps to the banks shows. The maps in
``runs/`` are of the final databases of the run record "Layout of the
repaired design", drawn by ``make ir-maps``; the figures above are of the
runs of this record.

.. list-table::
   :header-rows: 1

   * - level
     - shift
     - func (estimate)
   * - ``sgf_bank``
     - ``runs/ir_sgf_bank_shift_VDD.png``, ``runs/ir_sgf_bank_shift_VSS.png``
     - ``runs/ir_sgf_bank_func_VDD.png``, ``runs/ir_sgf_bank_func_VSS.png``
   * - ``mesquite_sgf``
     - ``runs/ir_mesquite_sgf_shift_VDD.png``, ``runs/ir_mesquite_sgf_shift_VSS.png``
     - ``runs/ir_mesquite_sgf_func_VDD.png``, ``runs/ir_mesquite_sgf_func_VSS.png``

Not checked
-----------

- No run on ``6_final.odb``, and no extracted parasitics. The top was
  analysed on its first placement, before its clock tree and with its repair
  buffers, against the bank views rewritten from the routed bank.
- Func is an estimate (0.2 on the inputs). No workload activity existed.
- Both databases had supply pins on no net (14,318 in the bank, 13,068 at
  the top): the flow runs no ``global_connect`` after repair and the clock
  tree. The script joins them in its own session and says so. The
  sign-off's grid check will fail on them.
- The pad size (16 um) is assumed.
- The sign-off takes the typical corner unless ``[power] corner = "SS"`` is
  set.
- One top func run stopped once with ``STA-0341`` (incomplete command at the
  end of a file) while the constraints were being rewritten, and passed
  the same point when run again.
