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
   * -
     -
     -
     -
     -
     -
     -
     -
