Integration notes
=================

Mesquite-SGF is delivered as the hardened top level ``mesquite_sgf``, one per
core, with the hardened bank ``sgf_bank`` inside it eight times. It is built
in ASAP7 for a core clock of 800 MHz at SS, 0.63 V and 100 C, and the block
is about 490 by 250 um. The chip places it as a macro, feeds its supply from
bumps over the whole block and connects its lanes on the west edge, commit
and squash on the south edge, and AHB-Lite and test on the east edge. The
ports and their behaviour are given in the interface specification, and the
floorplan and clocking in the specification.


Views
-----

Every view is built by make from a clean checkout with the installed tools,
for the bank and for the top. The views are written under ``build/`` and are
never committed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - per
     - content
   * - GDS
     - level
     - the routed layout, merged with the ASAP7 cells and the SRAM macro
   * - LEF
     - level
     - abstract with pins and routing obstructions, up to M6 for the bank
       and M7 for the top, with the supply pins on M6 (bank) and M9 (top)
   * - Liberty
     - level and corner
     - timing model of the routed block, one file per corner (SS at 0.63 V
       and 100 C, FF at 0.77 V and 0 C)
   * - netlist
     - level
     - Verilog of the final netlist, scan chains and lockup latches
       included
   * - SPEF
     - level and corner
     - parasitics of the routed block
   * - SDC
     - mode
     - constraints of ``func``, ``capture`` and ``shift``
   * - chain and group description
     - level
     - every scan chain with its ports, length, inversions and groups, described below
   * - IR maps
     - mode
     - static drop of both rails in functional and shift mode

Timing that passes through an SRAM rests on the macro's typical-only view,
derated to 240 ps late and 196 ps early clock-to-output, and is an estimate
in every view. The bank's Liberty is the view that the top uses for the
banks, so the top's Liberty carries the same estimate.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - clock
     - pin edge
     - period
     - notes
   * - ``clk``
     - south, centre
     - 1.25 ns
     - core clock, enters through the centre channel
   * - ``hclk``
     - east
     - 2.0 ns
     - fabric clock, asynchronous to ``clk``
   * - ``test_clk0`` to ``test_clk3``
     - east
     - 10 ns
     - scan group clocks in ``capture`` and ``shift``

The chip selects the mode with ``test_mode`` and ``scan_en``: both 0 in
``func``, ``test_mode`` 1 in ``capture``, and both 1 in ``shift``. In shift,
test clock g rises at 2.5 g ns and falls 5 ns later, and in capture every
pattern pulses one group's test clock per capture cycle. The chip's tester
sequence must keep one idle test clock period between the last shift and a
capture pulse, in which ``scan_en`` falls. Inside the block the insertion
delays of the four group trees and ``hclk`` stay within 0.3 ns of each other
at SS and FF, so that any two groups arrive at least 2 ns apart in shift
while the whole core shifts at once.

The Liberty views carry the clock insertion delay of each clock pin, so the
chip's clock tree can balance the block against its neighbours.


Port budgets
------------

The budgets are taken against the mean clock arrival at the block's port
registers. An input budget is the time after the clock edge at which the
chip delivers the input, and an output budget is the time that the chip
needs after the output leaves the block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - ports
     - clock
     - input
     - output
     - modes
   * - ``lane_*``
     - ``clk``
     - 810 ps
     - 810 ps
     - func
   * - ``commit_*``, ``squash_*``
     - ``clk``
     - 550 ps
     -
     - func
   * - ``ahb_*``
     - ``hclk``
     - 900 ps
     - 900 ps
     - func
   * - ``scan_in``, ``scan_out``
     - test clocks
     - 4 ns
     - 4 ns
     - capture, shift

The lane budgets are large because each lane generates its addresses before
the port and merges the forwarded bytes after it within its own cycle. The
response has no ready, so the lane must take it in the cycle in which it
appears. Bytes with ``lane_rsp_mask`` 0 are taken from memory, which must
then hold every store whose commit was presented no later than the lookup's
live sample, cycle r - 7.


Scan chains and groups
----------------------

The block has 104 scan chains, one ``scan_in`` and one ``scan_out`` bit
each. Chain 12 b + i is chain i of bank b (``u_bank<b>``), and chains 96 to
103 hold the flops of the top level. Scan group g is bank column g (banks g
and g+4) on ``test_clk<g>``, and the top level is in group 0. Inside a bank a
chain holds at most 400 flops and the chains of a bank differ by at most
10%. A chain that leaves a group ends in a lockup latch, and chains cross
only between groups 0 and 1, 1 and 2, and 2 and 3.

The chains are stitched after global placement. The chain check
(``flow/checks/scan_chains.tcl``, ``make check-chains-<level>``) traces every
chain of a database and, when every rule holds, writes the chain and group
description of the level to ``build/<level>/reports/scan_chains_<level>.txt``.
It is a text file with one line per chain and fields separated by blanks. Its
first line names the script and the database that generated it, and its
second line names the fields.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - ``chain``
     - chain number
   * - ``scan_in``, ``scan_out``
     - the port bits at the two ends
   * - ``length``
     - scan flops from input to output, which is the number of shift
       cycles, because a crossing between adjacent groups adds no bit
   * - ``inversions``
     - inversions from input to output (every ``SDFHx`` flop has only an
       inverting output)
   * - ``groups``
     - the scan groups in chain order (the bank's file names its clock
       port ``clk``)
   * - ``lockups``
     - the lockup latches, or ``-``

The order of the flops in a chain is that of the ``SI`` connections in the
final netlist. The scan shift simulation on the final netlist checks every
chain against its length and inversions. In shift, group g's test clock
rises at 2.5 g ns of a 10 ns period, and in each capture cycle only one
group's test clock pulses.


Reset and BIST bring-up
-----------------------

``rst_n`` and ``hresetn`` are asynchronous and active low, and each is
synchronised inside the block on its own clock. With the clocks running, the
chip holds each reset low for at least four cycles of its own clock. The two
domains can be reset alone, with the results given in the interface
specification.

Bring-up runs in this order:

1. Start ``clk`` and ``hclk`` with ``test_mode`` and ``scan_en`` at 0, and
   hold ``rst_n`` and ``hresetn`` low.
2. Release both resets. ``lane_req_ready`` rises within four ``clk`` edges.
   The fabric side takes transfers from the first ``hclk`` cycle after
   ``hresetn`` rises, as the interface specification gives under Resets.
3. Read CONFIG (offset 0x000) to check the build (0x0804_0804 at four ways).
4. Write 1 to CONTROL (0x004), poll STATUS (0x008) until done (bit 1) is 1,
   read fail (bit 2) and the per-bank fail bits (15:8), and write 0 to
   CONTROL. The lanes are held for the run, at most 1,000 core cycles.
5. Start the stores at SSN 0 and present commits and squashes only after
   ``lane_req_ready`` has been 1.

Memory BIST can also run later during traffic. The lanes are then held, and
the stores in flight at the start are replayed until they commit.


Power pins and bumps
--------------------

The block's supply is VDD and VSS. M8 and M9 form a mesh over the whole
block, fed from VDD and VSS bumps, each rail on a 50 um grid, with the VSS
grid offset by 25 um from the VDD grid. That gives about 50 bumps of each
rail. The chip's bump array must land on these points over the whole block,
and the LEF gives the M9 supply pins where the bumps connect. The banks take
their supply from M7 straps onto their M6 supply pins.

The static drop limit is 3% per rail at 1.25 times the greater of the
sustained workload and random-fill shift, counted from the bumps. The block
shares it out as 1.8% from the bumps to the bank pins and 0.6% inside the
bank at 1.0 times the load. Drop in the package and above the bumps belongs
to the chip. The SRAM rows draw about 3.4 W/mm² (estimate, at 1.2 mW per
macro accessed every cycle) and lie at the north and south edges of the
block, so the bumps over them carry the most current. The IR maps of both
modes are handed over with the views.
