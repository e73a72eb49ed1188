First placement at four lanes
=============================

Run: ``make place FLOW_DIR=build/lead_flow THREADS=4`` on commit e1f34c2
(LANES 4, placement target density 0.60), 4 threads, about 17 minutes from
synthesis to detailed placement. Timing is at ss 1.60 V 100 C with the 6%
aging derate, 5% OCV, uncertainty and scan flops in, with parasitics estimated
from the placement and ideal clocks. SRAM paths rest on the macros' typical
view, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_core`` WNS (ns)
     - ``clk_pix`` WNS (ns)
     - TNS (ns)
     - hold at ff (ns)
     - cells
     - utilization
   * - global placement
     - +0.011
     - +9.330
     - -0.091
     - +0.125
     - 74,369
     - 49.4%
   * - repair
     - -0.521
     - +9.330
     - -0.521
     - +0.164
     - 74,813
     - 49.5%
   * - detailed placement
     - -0.572
     - +9.330
     - -0.572
     - +0.166
     - 74,813
     - 49.5%

Both clocks are within 5% of their periods (-0.67 ns and -1.13 ns). The one
failing endpoint is the ``in_ready`` output:

.. code-block:: text

   Startpoint: in_data[30] (input port clocked by clk_core)
   Endpoint: in_ready (output port clocked by clk_core)
     5.300    5.300 v input external delay
     0.271    5.598 v input17604/X (sky130_fd_sc_hd__buf_2)
     0.446    6.044 ^ u_rx/_0776_/Y (sky130_fd_sc_hd__nor2_1)
     0.511    6.555 ^ u_rx/place17096/X (sky130_fd_sc_hd__buf_2)
     ...
     0.305    8.204 v output17625/X (sky130_fd_sc_hd__buf_2)
              -0.572   slack (VIOLATED)

``in_ready`` holds a configuration header whose pending set belongs to an
earlier point of the stream, so it depends on the header's type bits. Between
the two 5.3 ns port budgets and the 0.40 ns uncertainty that leaves 2.33 ns,
and the path spends 1.4 ns of it in port buffers and placement buffers, since
the receiver's cells are spread over 460 x 400 um west of the bit buffer. At
global placement, before repair buffered the ports, it met by 0.011 ns. The
fix is physical: keep the receiver's ready logic in a region beside the
stream pins. A registered ``in_ready`` was tried in RTL and dropped, because
the word after a held header would then be refused, against the rule that
configuration payload words are always taken.

The two single-cycle loops, from the same database:

.. list-table::
   :header-rows: 1

   * - loop
     - aim
     - arrival (ns)
     - slack (ns)
   * - reconstruction, ``u_recon/pixel_data`` to itself
     - 8 ns
     - 9.107
     - +3.256
   * - funnel shifter, ``u_ssd_1/position`` to itself
     - 10 ns
     - 9.941
     - +2.692

The reconstruction loop misses its 8 ns aim by 1.1 ns. Of its 9.1 ns, 2.3 ns
are four placement buffers on the fan-out of the fed-back column to the 16
adders of each row, which routing and the clock tree will not shorten.
It still meets the period with 3.3 ns to spare.

The placed picture is ``runs/placed.png``: the logic sits in the channels
between the macro columns and in the west strip, in data-flow order, with the
pixel side in the east strip below the keep-out. The density of 0.60 packs the
channels tightly, and a trial global route on a copy overflowed, so the flow
now places at 0.45 (not yet in this record).

At density 0.45
---------------

The CI flow (``bash .ci/run`` on a clean clone of commit 1c3f00c, density
0.45, 4 threads, 872 s for synthesis through detailed placement) gave:

.. list-table::
   :header-rows: 1

   * - item
     - density 0.60 (e1f34c2)
     - density 0.45 (1c3f00c)
   * - ``clk_core`` WNS (ns)
     - -0.572
     - -0.061
   * - ``clk_pix`` WNS (ns)
     - +9.330
     - +8.155
   * - hold at ff (ns)
     - +0.166
     - +0.144
   * - cells (taps besides)
     - 74,813
     - 75,582
   * - utilization
     - 49.5%
     - 49.6%
   * - reconstruction loop arrival (ns)
     - 9.107
     - 10.569
   * - funnel shifter loop arrival (ns)
     - 9.941
     - 9.963

The failing endpoint is still ``in_ready`` alone (-0.061 ns from
``in_data[27]``). The lower density spreads the reconstruction unit, and its
loop grows by 1.5 ns of wire and buffering while keeping 1.9 ns of slack. The
picture in ``runs/placed.png`` is from this run. Every other CI step passed in
the same run (7 passed, 0 failed).
