Clock tree trial: balancing the leaves inside gated subtrees
============================================================

The tree at d8a33d2 leaves 1.424 ns of arrival spread in ``clk_core`` at ss,
against 0.6 ns. We grouped every register clock pin of that tree by its clock
gate and its leaf net (placement parasitics, ss with aging) to see where the
spread lies. Inside a leaf net it is below 0.02 ns. Between the leaf nets of one
gated subtree it is large, so the latency balance, which moves a gated subtree
only as a whole, cannot reach it:

.. list-table::
   :header-rows: 1

   * - clock gate
     - leaf nets
     - registers
     - spread inside the subtree (ns)
   * - ``u_color/u_rgb_gate``
     - 75
     - 504
     - 1.221
   * - ``u_transform/g_group[0].u_gate``
     - 27
     - 71
     - 0.919
   * - ``u_transform/u_output_gate``
     - 81
     - 599
     - 0.734
   * - ``u_recon/u_pixel_gate``
     - 89
     - 535
     - 0.598
   * - ``u_recon/u_first_gate``
     - 76
     - 393
     - 0.451

Trial
-----

On a copy of the stage databases we added a leaf level to the balance: each
early leaf net of a gated subtree is delayed toward the subtree's latest leaf
(clkdlybuf4s50_2, clkbuf_2 or clkbuf_1 at the leaf buffer's input), before the
existing branch level. The clock tree stage then read, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - figure at the clock tree stage
     - d8a33d2
     - trial
   * - ``clk_core`` spread at ss / ff (ns)
     - 1.424 / 0.557
     - 0.982 / 0.431
   * - ``clk_pix`` spread at ss / ff (ns)
     - 0.498 / 0.213
     - 0.329 / not printed
   * - delay cells, leaf level / branch level
     - none / not recorded
     - 232 / 1,075
   * - worst setup (ns)
     - -0.023
     - -0.617
   * - cells
     - 84,202
     - 85,401

The branch level ran out of its six rounds with 0.999 ns still to make up,
because the delay cell gave about 0.88 ns, not the 1.19 ns that the balance
assumes. Setup then failed at the enable of ``u_color/u_rgb_gate``. Delaying the
early leaves deepens the subtree, so the gate is clocked earlier against the
registers that launch its enable.

The trial is not in the flow. The next tree needs, together: the measured delay
of the delay cell and more rounds, gates split by region so that their subtrees
are shallow (the large gates serve 400 to 600 registers across the middle of
the die), and the gate output driven from beside the gate.
