Timing constraints
==================

Each level has one SDC per mode, ``constraints/<level>/func.sdc``,
``capture.sdc`` and ``shift.sdc``. A mode file creates its clocks, sets the
case analysis of ``test_mode`` and ``scan_en`` and then sources the level's
``common.tcl``, which holds the derates, drivers, loads and port budgets that
every mode shares. Times are in ps and capacitances in fF, the units of the
ASAP7 Liberty files. The top is timed flat with the banks as their Liberty
views, so its SDC names only top-level ports.

Every port budget is set with ``at_mean_arrival`` from the sign-off's
``sdc.tcl``. Before the clock tree is built this is the clock edge. Once it is
built, the flow reads the SDC again after setting ``clock_tree_built``, and
each budget then counts from the register whose clock arrival lies nearest the
mean of its clock.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 16 18 14

   * - level
     - mode
     - clocks (waveform in ps)
     - uncertainty, setup and hold
     - ``test_mode``, ``scan_en``
     - source
   * - top
     - func
     - ``clk`` 1,250 and ``hclk`` 2,000
     - 35 and 8, 60 and 8
     - 0, 0
     - ports ``clk``, ``hclk``
   * - top
     - capture
     - ``test_clk0`` to ``test_clk3``, 10,000, all {0 5,000}
     - 300 and 8
     - 1, 0
     - ports ``test_clk<g>``
   * - top
     - shift
     - ``test_clk<g>``, 10,000, {2,500 g, 2,500 g + 5,000}
     - 300 and 8
     - 1, 1
     - ports ``test_clk<g>``
   * - bank
     - func
     - ``clk`` 1,250
     - 35 and 8
     - 0, 0
     - port ``clk``
   * - bank
     - capture, shift
     - ``clk`` 10,000 {0 5,000}
     - 300 and 8
     - 1, 0 and 1, 1
     - port ``clk``

No clock is created on an inner pin. The group and ``hclk`` multiplexers
select on ``test_mode``, so the case analysis alone decides which clock
reaches each register: ``clk`` and ``hclk`` in func, ``test_clk<g>`` for group
g and ``test_clk0`` for the ``hclk`` registers in the test modes. The clock
ports that a mode does not use are blocked by the same case analysis.

In capture the four test clocks share one waveform, so every path between
groups is timed as a single-cycle path, hold included. The capture patterns
pulse one group per cycle, so this is pessimistic but never optimistic. In
shift the cross-group paths are timed with the offsets of the waveforms,
which is what the lockup latches rely on.

The bank sees only its ``clk`` pin. In the test modes that pin carries its
group's test clock, and the bank is timed alone at 10 ns.


Derates, drivers and loads
--------------------------

Cell and net delays are derated 5% early and late at both levels. The
register file macro ``fakeregfile_64x64`` has only a typical view and is
derated 10% each way, which turns its 218 ps clock-to-output into 196 ps early
and 240 ps late (estimate, typical SRAM view).

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, a
mid-size buffer like the repeaters that drive long boundary nets in the
neighbouring units and in the top itself. Every output is loaded with 5 fF,
which is a gate input of about 0.5 fF and some 20 um of M4 at 0.19 fF/um to
the first gate or repeater outside the pin.

The Tcl variable ``port_driver`` holds the driving cell. A session that writes
a level's timing views sets it to an empty string before reading the SDC,
because a driving cell on the clock port would otherwise be counted into
every arc of the view. The bank's views are written from ``func.sdc``. Its
port arcs are the same as those of ``capture.sdc``, while in shift OpenSTA
passes no edge through the clock gates that ``scan_en`` holds open, so a view
written from ``shift.sdc`` would lose the gated registers.


Top ports
---------

The top's budgets are the specification's. Their derivation is given in the
specification, section Cycle budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 22 12 12 14

   * - ports
     - clock in func (test modes)
     - input
     - output
     - hold (min)
   * - ``lane_req_*`` in, ``lane_req_ready`` and ``lane_rsp_*`` out
     - ``clk`` (``test_clk0``)
     - 810
     - 810
     - 0
   * - ``commit_*``, ``squash_*``
     - ``clk`` (``test_clk0``)
     - 550
     -
     - 0
   * - ``ahb_*``
     - ``hclk`` (``test_clk0``)
     - 900
     - 900
     - 0
   * - ``scan_in``, ``scan_out`` in func
     - ``clk``
     - 200
     - 200
     - 0
   * - ``scan_in``, ``scan_out`` in the test modes
     - group clock
     - 4,000
     - 4,000
     - 0

In the test modes the functional ports keep their func budgets against
``test_clk0``, because the lane ports, the live set's input register and the
``hclk`` registers are all in group 0. In func the chain ports are idle. They
are timed against ``clk`` with an outside delay of 200 ps, so that every port
is bounded in every mode without an exception, and one bank view serves all
three modes. The outside delay is short because a chain port can lie 440 um
from the bank that it serves, and a tester drives these ports only in the
test modes. In the test modes a chain is timed
against the clock of its group:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - group
     - ``scan_in`` and ``scan_out`` bits
     - clock
   * - 0
     - 0 to 11, 48 to 59, 96 to 103
     - ``test_clk0``
   * - 1
     - 12 to 23, 60 to 71
     - ``test_clk1``
   * - 2
     - 24 to 35, 72 to 83
     - ``test_clk2``
   * - 3
     - 36 to 47, 84 to 95
     - ``test_clk3``

Bits 12 b to 12 b + 11 are the chains of bank b, which is in group b mod 4,
and bits 96 to 103 the top's own chains. Groups 1 to 3 clock no register of
the top itself, so their chains' budgets count from the test clock at its
port and the banks' views add their own insertion delay.


Bank ports
----------

The bank's budgets share each top-to-bank cycle between the top and the bank.
The top's side is estimated from the synthesised top (logic at SS with ideal
wires) and the floorplan's distances, with a repeated M4 route taken at
75 ps per 100 um at SS (BUFx6f to BUFx8 every 67 to 80 um). The bank's side
is the worst path of the synthesised bank at SS with an ideal clock. Both are
estimates until the placed views exist. A cycle holds 1,250 - 35 = 1,215 ps
after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 10 24

   * - ports
     - budget
     - top's side (estimate)
     - bank's share
     - bank's worst path, slack
   * - ``req_*`` in (cycle 1)
     - 900
     - 530 from the queue register through arbitration and the 4:1
       multiplexer, and 300 for 400 um of spine, 830 in all
     - 315
     - ``req_valid`` to the R2 clock gate, 253
   * - ``live_vec``, ``live_head``, ``free_valid``, ``free_first``, ``free_last`` in
     - 700
     - 92 from the live-set register, and 175 for 230 um from the centre to
       the outermost bank, 267 in all
     - 515
     - to the ``live_b`` register, 470
   * - ``rst_n`` in
     - 600
     - 187 from the bank's reset register, and 245 for 325 um from the
       south centre, 432 in all
     - 615
     - to a way-state clock gate, 329
   * - ``mbist_start`` in
     - 700
     - 251 from the BIST control register, and 330 for 440 um from the east
       strip, 581 in all
     - 515
     - to a way-state clock gate, 182
   * - ``rsp_*`` out (cycle 6)
     - 850
     - 247 for the lane select, the AND-OR bus and setup, and 325 for
       430 um to the west strip, 572 in all
     - 365
     - output register to ``rsp_valid``, 263
   * - ``mbist_done``, ``mbist_fail`` out
     - 800
     - 305 for the BIST control's done and fail logic, and 330 for 440 um
       to the east strip, 635 in all
     - 415
     - BIST register to ``mbist_done``, 308
   * - ``scan_in``, ``scan_out`` in func
     - 850
     - the top's 200, and 330 for up to 440 um from the east edge, 530 in
       all
     - 365
     - chain pins only
   * - ``scan_in``, ``scan_out`` in the test modes
     - 4,500
     - the top's 4,000, and 330 for up to 440 um from the east edge, 4,330
       in all
     - 5,200
     - chain pins only
   * - all inputs, hold
     - 0
     - the launching register's clock-to-output is left as margin
     -
     -

Cycle 1 is the tightest stage, as the specification says. Only 70 ps remain
at the top, and the bank has to fit its pin buffer, the route to R2 and the
early clock of the R2 clock gate into 315 ps, so the bank's request,
broadcast and output registers must stand next to its spine edge. The reset
and ``mbist_start`` reach clock gate enables, whose clocks arrive ahead of the
registers they gate, which is why they get more than a register input needs.
After cycle 1, ``mbist_start`` leaves the least at both ends, 119 ps at the
top and 182 ps in the bank before placement.

The same budgets apply in all three modes, since the physical paths are the
same, and at 10 ns the test modes are never the limit. Only the chain pins
change their budget with the mode, following the top's. The bank's sign-off
configuration holds these figures as its port limits.


Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - modes
     - exception
     - reason
   * - all
     - case analysis on ``test_mode`` and ``scan_en``
     - It selects the mode, as in the table of clocks and modes.
   * - all (top)
     - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` (1,250) and
       ``hresetn`` (2,000), ``set_false_path -hold`` from both
     - Both are asynchronous inputs into two-flop synchronisers. The bound
       is one mission period of the synchroniser's clock.
   * - func (top)
     - ``set_max_delay -ignore_clock_latency 1,250`` and
       ``set_false_path -hold`` between ``clk`` and ``hclk``, both ways
     - The clocks are asynchronous, and every path between them ends in a
       two-flop synchroniser (the BIST request into ``clk``, 11 status bits
       into ``hclk``). The bound is one ``clk`` period.
   * - func (top)
     - ``set_false_path -setup -from [get_ports scan_in] -to [get_clocks
       clk]``, once the ports have loads
     - ``scan_en`` is held low in mission mode, so every chain's first flop
       takes its functional input and no ``scan_in`` bit reaches a register.
       The banks are timed by their Liberty views, which keep the setup arcs
       of their scan inputs in every mode, so without the exception the
       timer read a mission path from ``scan_in[53]`` across the die into
       ``u_bank4`` (125.4 ps short on the first routed top). The chain check
       of the project's own checks fails when a ``scan_in`` port reaches any
       pin other than a scan-data input (a flop's SI, a lockup latch's D, a
       bank's scan input). Before the chains are stitched the ports drive
       nothing, and the exception is left out, since it would match no path.
       It ends at the core clock's endpoints: a chain that starts at a
       register of the register block (``scan_in[96]`` into
       ``u_regs.waiting[1]_reg/SI``, on ``hclk``) keeps the ``clk`` to
       ``hclk`` bound above, which a false path would override, and which
       the sign-off's constrained group asks of every crossing.
       The hold check stays: the flow repairs hold through the func
       constraints alone, and the same wires carry shift data in capture and
       shift. A top routed with the hold check cut as well missed hold there
       by up to 630 ps, from ``scan_in`` into the banks.

There is no multicycle path, no clock group and no disabled arc, and the one
false path is the idle scan inputs' in func. The
crossings are bounded rather than cut, so the sign-off's crossing check still
sees every path between ``clk`` and ``hclk``. In the test modes the ``hclk``
registers run on ``test_clk0``, so the same paths are timed there as ordinary
single-clock paths.


What is not timed
-----------------

``scan_en`` is held by case analysis in every mode, so its own transition
between shift and capture is never timed. The tester leaves one idle test
clock period for it, 10 ns against a tree of at most a few hundred ps.

OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable
is held at 1, so a plain OpenROAD session leaves every gated register
unclocked in shift. The sign-off mends the gate's Liberty arc and times them.
A session of the flow's own in shift needs the same mended copy of the
sequential Liberty, or its shift figures leave out every gated register.


Checks run
----------

Each SDC was read in OpenROAD with the ASAP7 SS libraries of all three Vt
flavours and the register file's Liberty, on the synthesised bank and on the
synthesised top, whose banks were a view of the synthesised bank written from
``func.sdc``. Every command matched its objects, with no warning.
``check_setup -verbose`` was clean for the bank in all three modes (shift with
the mended clock gate arc). For the top it lists ``rst_n``, ``hresetn`` and
the first stages of their synchronisers, which only the maximum delays
constrain, and the clock ports of the other mode, which the case analysis
blocks. Setup met at every endpoint before placement. The hold misses were
the expected ones of inputs that go straight into a register with a 0 ps
minimum delay (about 15 ps), which the flow repairs.

The sign-off's early run on both synthesised netlists, with the port limits
of this page in the configuration, passed the checks sdc, constrained and
exceptions in all three modes. An unconditional false path on the chain pins
in func would fail that run, because it matches no path until the chains are
stitched; the chain pins therefore keep their func budgets, and the false path
from ``scan_in`` stands only once the ports have loads. Nothing
has been run on a placed database, and every figure of the budget tables is
an estimate until then.
