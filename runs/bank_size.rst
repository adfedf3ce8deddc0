Bank size at the first synthesis
================================

The first synthesis of ``sgf_bank`` with ``flow/synth.tcl`` (ASAP7, SS
Liberty of the LVT, RVT and SLVT cells) gave 48,265 cells and 4,484 flops,
against the estimate of 20,000 cells. A generic Yosys synthesis that keeps the
hierarchy showed where they were::

   58234 sgf_bank
   38964 sgf_way_state$sgf_bank.u_way_state
    3999 sgf_age_select$sgf_bank.u_age_select
    2103 sgf_window$sgf_bank.u_window
    2013 sgf_bank_insert$sgf_bank.u_insert

Each of the 256 way-state entries (64 sets of 4 ways) cleared itself when bit
``free_vec[slot]`` of the 64-bit free vector was set. That is one 64:1
multiplexer per entry, and ASAP7 has no 2:1 multiplexer cell, so ABC built
each from decoded AND-OR terms. The 28-bit set read of the way state added 28
more such multiplexers. The placement of that netlist confirmed the cause,
since its worst endpoints were way-state flops::

   0* | ... | -581.970 | -134398.5 | -680419.1 | 2074 | u_way_state.g_set\[53\].u_gate.u_icg/ENA
   final | ...  | -82.962 | -1191.6 | -5002.8 | 163 | rsp_data\[45\]_reg/D

Fix. Every free event is one circular range of slots (the specification,
section "Live set"), so the live set now sends
``free_valid``, ``free_first`` and ``free_last``, and each entry tests its
slot with one subtraction and one comparison. The set read of the way state
is predecoded. A way freed in an insert's decision cycle now counts as free,
as the interface document states. The testbench and its reference model
passed all twelve runs before and after the change.

.. list-table::
   :header-rows: 1

   * - bank
     - synthesised cells
     - flops
     - placed cells
     - placed WNS (ps)
     - placed TNS (ps)
     - failing endpoints
   * - free vector
     - 48,265
     - 4,484
     - 51,285
     - -82.5
     - -4,813
     - 155
   * - free range
     - 17,972
     - 4,001
     - 20,000
     - +3.5
     - 0
     - 0

Both placements are at SS with estimated parasitics and ideal clocks, 5% OCV
and the SDC's uncertainty. The change also removed 483 flops, of which 51 per
bank are the narrower local copy of the free event. The rest was not traced.
