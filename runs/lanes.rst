Lane count at first synthesis
=============================

We synthesized the full design once for each allowed lane count, with the
flow's synthesis settings (``flow/synth.mk``: ABC_AREA 1, empty adder map,
``-noabc``, hierarchical), and took the value whose count lies nearest the
planned 37,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells (macros included)
     - area, um2 (macros 2,845,112)
     - cycles a block
   * - 4
     - 69,159
     - 3,315,135
     - 12
   * - 6
     - 74,880
     - 3,337,280
     - 8
   * - 8
     - 81,810
     - 3,379,600
     - 6

Runs: ``make synth FLOW_DIR=build/lanesN LANES=N`` for 4 and 8, and the flow's
own synthesis at the default of 6, all on the RTL of commit b81c988.

Every count is near twice the plan's estimate, while the cell area besides the
macros (0.47 to 0.53 mm2) is close to the plan's 0.45 mm2. The difference lies
in the estimate of cells, not of logic: the synthesized netlist uses many small
cells. LANES is set to 4. The bench's workload run then prints
``FIGURE cycles_per_block 12.000`` and ``FIGURE lanes 4``, and the workload,
config and underflow runs pass with the display at 44.1 MHz (local run of
``tb/run_bench.sh`` at four lanes).

The locked limits hold ``cells = 74000``, twice the 37,000 of the requirements.
The size check reads that figure, so it is looser than the requirements; the
item stands in ``signoff/pending``.
