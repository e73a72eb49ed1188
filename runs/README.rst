Runs of vdec
============

Each run of the flow that decided something has a row here and a short record
beside this file, failed runs too. Slacks are at the slow corner with the
aging derate unless the column says otherwise, and figures that rest on the
SRAMs' typical Liberty view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold at ff (ns)
     - overflow
     - DRC count
     - area (um2)
   * - ``make ci`` at 2e55fb3
     - detailed placement
     - -0.578 (``clk_core``)
     - -0.578
     - 0.166
     - not routed
     - not routed
     - 589,902 cells, 49.5%

The slacks at placement use parasitics estimated from the placement, and the
SRAM paths rest on the typical view, so they are estimates. ``clk_pix`` had
8.592 ns of slack in the same run.
