Clock tree and global route at four lanes
=========================================

Run: ``make place``, then ``make cts`` and ``make groute``, with
``FLOW_DIR=build/cts_flow THREADS=4`` on commit b6a4e69 and the two new stages
(LANES 4, placement density 0.45). Placement took 27 minutes, the tree stage
with its repair 5 minutes. Timing is at ss 1.60 V 100 C with the aging derate
for setup and at ff for hold, with propagated clocks after the tree. SRAM paths
rest on the typical view, so every slack here is an estimate.

The tree is built by ``clock_tree_synthesis`` from clkbuf_4, clkbuf_8 and
clkbuf_16, with clusters of at most 20 sinks within 60 um and a clock
transition target of 0.23 ns. The SDC is then read again with
``clock_tree_built`` set, so that the port budgets follow the mean register
arrival, and ``repair_timing`` repairs setup and hold (hold margin 0.1 ns) at
both corners before legalization. The 176 nets above the last buffer level get
the grade rule ``clock_double`` and global routing keeps them on met3 and met4.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_core`` WNS (ns)
     - ``clk_pix`` WNS (ns)
     - TNS (ns)
     - hold at ff (ns)
     - cells
     - utilization
   * - detailed placement, ideal clocks
     - -0.061
     - +8.155
     - -0.061
     - +0.144
     - 75,582
     - 49.6%
   * - after the tree and repair
     - -0.033
     - +9.692
     - -0.067
     - +0.074
     - 81,879
     - 50.9%

Before repair, 3,832 endpoints missed hold by up to 1.853 ns, and 5 endpoints
missed setup. Repair inserted 1,012 hold buffers and resized 80 cells, and
reached +0.100 ns, which legalization brought down to +0.074 ns. The two
remaining setup misses are ``in_ready`` and a clock gate enable in the parser
(``u_parser/g_entry[0].u_info_gate``), together -0.067 ns.

Clock tree
----------

The tree does not meet its targets. Register arrivals at ss, from the stage's
own report:

.. list-table::
   :header-rows: 1

   * - clock
     - latency at ss (ns)
     - spread at ss (ns)
     - spread at ff (ns)
     - limit (ns)
   * - ``clk_core``
     - 4.269 to 6.882
     - 2.613
     - 0.984
     - 0.6
   * - ``clk_pix``
     - 5.362 to 7.268
     - 1.906
     - 0.800
     - 0.6

``report_clock_skew`` reads 4.69 ns for ``clk_core`` and 2.39 ns for
``clk_pix`` at ss, since it also counts the clock pins of the 104 clock gates.
Most of the spread comes from the builder's balancing. It puts the clock gates
and SRAMs on a macro tree and the free registers on a register tree, and
delays the register tree to match the gated branches with a chain of ten
clkbuf_16 at its root (176 delay buffers in all, about 2.5 ns):

.. code-block:: text

   0.57    1.29 ^ delaybuf_166_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.25    1.55 ^ delaybuf_167_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   ...
   0.21    3.72 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

The pixel tree hangs below the test clock mux, which the builder reaches from
``clk_core``. In func mode the SDC cuts that arc, so the builder finds no path
to the 515 pixel-side clock pins (CTS-0179) and balances them without
latencies. ``clk_pix`` itself is skipped because its port net has a single
sink (CTS-0041).

Clock pin slew reaches 1.017 ns at ss on ``u_reorder/u_ram_2`` and ``_3``
(``clk1``), and 35 of the 8,617 clock pins exceed the 0.40 ns limit. 590
exceed the 0.23 ns target, and the mean is 0.119 ns. Legalization right after
the tree moved cells by up to 221 um, which may explain the worst of them. We
have not checked that.

SRAM clock pins arrive up to 0.94 ns before the registers that capture their
read data (``u_reorder/u_ram_1`` port 1). The bit buffer's port 1 pins are
0.40 to 0.47 ns early and the line buffer's within 0.24 ns.

Global route
------------

Signals use met1 to met4 with layer adjustments of 0.45, 0.35, 0.1 and 0.1,
set in the stage, and trunk nets use met3 and met4. The stage did not finish
in this session, so there is no overflow, wire length or routed timing yet.
After about 20 minutes the router was still in its overflow passes, stopped
by hand, with no database written. Each round of ten passes ends by dropping
the wide rule from six to eight trunk nets and starting again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_clk_core
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: pixel_clock
   ...
   [INFO GRT-0102] Start extra iteration 1/10

When it was stopped after 20 minutes, 48 of the 176 trunk nets had lost the
rule. At that pace the rounds alone could take over an hour. The placement's trial route
overflowed 21,860 times with the same adjustments, and that congestion is the
first thing to cut before the wide rule can be held. The trunk layer check
(``trunk_layer_misses``) and antenna repair have not run on a real route.

Open points
-----------

- Skew and clock slew miss their limits in both domains. The next tries are a
  tree without the forced cluster size, the SRAM clock pins taken off the
  macro tree and joined to the register tree after it is built, and
  ``repair_clock_nets`` after the hold buffers are legalized.
- The SDC finds the test clock mux among the loads of the ``clk_core`` port
  net. The builder moves the mux to a leaf of the ``clk_core`` tree, so once
  the SDC is read again nothing cuts ``clk_core`` into the pixel domain and 515
  clock pins have two clocks. The flow cuts the arc again from the ``clk_pix``
  side. The SDC must find the mux in the same way, or sign-off on a built tree
  will report the same registers.
- Hold repair at a margin of 0.1 ns left +0.074 ns after legalization, and
  1,012 hold buffers follow from the skew above.
- Global routing must finish before the trunk rule, overflow and routed
  timing can be judged. Detailed routing, extraction and sign-off have not been
  run on this tree.
