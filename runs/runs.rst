Runs
====

Each row is one run of the flow. Timing is at SS with estimated parasitics
unless the stage says otherwise. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - free vector, first netlist
     - ``sgf_bank``
     - detailed placement
     - -82.5
     - -4,813
     - not run
     - not run
     - not run
     - 6,569.5
     - Bank size at the first synthesis
   * - free range
     - ``sgf_bank``
     - detailed placement
     - +3.5
     - 0
     - not run
     - not run
     - not run
     - 3,294.5
     - First placement of both levels
   * - free range, bank abstract
     - ``mesquite_sgf``
     - detailed placement
     - +0.7
     - 0
     - not run
     - not run
     - not run
     - 3,036.5
     - First placement of both levels
