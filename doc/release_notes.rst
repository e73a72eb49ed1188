Kamakura-VDEC release notes
===========================

Release 1.0
-----------

Release 1.0 hands ``vdec``, the compressed-video decoder of the display
deserializer, to chip integration as a hard block in sky130hd. It is built
from the RTL frozen at 84bbf85 and from the best routed database so far, the
final database of the closure chain's first run at da9d119 with the ECO stage
skipped (*One closure chain, first run*, in ``runs/``).

The block is not signed off. Sign-off on that database passes equivalence,
crossings, gate simulation, DRC, LVS, routing, parasitics and IR drop (DRC,
LVS, routing and parasitics once their stale pending rows are gone), and
leaves the misses listed below. The integration notes (*Kamakura-VDEC
integration notes*) give the pins, keep-out, supplies, clocks, resets, budgets
and scan chains that the chip must respect.

Views
~~~~~

``make views`` writes every view from that database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with the cell and SRAM layouts of the kit merged in
     - ``vdec.gds``
   * - abstract
     - ``vdec.lef``
   * - timing model at ss with 5% OCV and 6% aging, and at ff with 5% OCV
     - ``vdec_ss_100C_1v60.lib``, ``vdec_ff_n40C_1v95.lib``
   * - input edges with which each model was written
     - ``vdec_ss_100C_1v60_inputs.sdc``, ``vdec_ff_n40C_1v95_inputs.sdc``
   * - netlist without and with supplies
     - ``vdec.v``, ``vdec_pg.v``
   * - parasitics at ss and ff
     - ``vdec_ss_100C_1v60.spef``, ``vdec_ff_n40C_1v95.spef``
   * - constraints of the functional and the shift mode
     - ``vdec_func.sdc``, ``vdec_shift.sdc``
   * - measured trunk-layer figure
     - ``vdec_trunks.txt``

``make integration-trial`` takes these views into a test top as the chip
would. On this release it passes 18 of its 19 checks. The 64 clock-to-output
arcs of ``clk_pix`` at ss are 0.051 to 0.052 ns late in the model against the
tolerance of 0.050 ns, because the unbuffered ``clk_pix`` pin net (339.7 fF)
is a lumped load to the chip (*Kamakura-VDEC integration notes*, section
Integration trial).

Known misses
~~~~~~~~~~~~

Each miss stands in ``signoff/pending`` under its key, the integration trial
aside. The figures are those of sign-off and of the project's own checks on the
database above.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - key
     - figure
     - limit
     - cause
   * - ``vdec:slack``
     - setup -0.053 ns at ss on 1 endpoint
       (``u_ssd_3/position[6]`` to ``u_parser/stage_length[18]``)
     - 0 ns
     - The ECO stage that would repair it stops on clock nets that its route
       breaks.
   * - ``vdec:electrical``
     - 2,391 pins over the slew limit at ss, worst 6.29 ns on the
       ``test_mode`` net; 2 pins over capacitance (377.7 fF)
     - 0.75 ns; 353.4 fF
     - Case analysis keeps the ``test_mode`` net out of the repair, antenna
       diodes slow clock and data nets, and the ECO stage's repair (673 slew
       pins left) has no routed database.
   * - ``vdec:clocks``
     - port register skew in shift 1.637 ns at ss
     - 1.2 ns
     - The latest registers are pixel output registers, which take
       ``clk_core`` through the test clock mux in shift.
   * - ``vdec:antenna``
     - 1 net, ratio 9,637 at an SRAM data input on met4
     - 8,694
     - Three rounds of repair in the detailed route stage left it.
   * - ``skew_clk_core``
     - arrival spread 0.744 ns (``clk_core``) and 0.936 ns (``clk_pix``) at ss
     - 0.6 ns
     - The ``clk_pix`` tree's spread doubled between the tree and the global
       route, for a cause not yet traced.
   * - ``check_trunks``
     - 73.70% of the trunk wire on met3 and met4 at the wide rule, by the
       check with its corrected clock net search (79.90% before)
     - 100%
     - 241 trunk nets with the rule are routed partly off met3 and met4, the
       two clock port nets and 107 short trunk nets have no rule, and 15 more
       nets lack it.
   * - ``check_clock_slew``
     - 367 clock pins over the limit at ss and 51 at ff, worst 1.462 ns
     - 0.40 ns
     - 138 of the 367 are antenna diodes that the route put on clock nets.
   * - ``check_gate_radius``
     - 34 of 375 clock gates with registers beyond the radius, worst 180.2 um
     - 150 um
     - Legalization after the tree's buffers and the repairs moved
       registers up to 50 um from their gate clones.
   * - ``spef_opens``
     - 153 clock nets in pieces after the ECO stage's route
     - none
     - The incremental route of the changed nets, in a session that reads the
       routed database back, breaks held clock nets. The release skips the
       ECO stage.
   * - ``make integration-trial``
     - 64 ``clk_pix`` clock-to-output arcs at ss 0.052 ns late in the model
     - 0.050 ns
     - The ``clk_pix`` pin net has no clock buffer at the pin, and its
       339.7 fF of wire and antenna diodes reach the chip as one lumped load.

The routing gate in front of detailed routing was also missed on five figures
in this run and routed past under ``ROUTE_GATE=measure`` (*One closure chain,
first run*, section Tree and global route).

Estimates
~~~~~~~~~

The SRAMs have a typical Liberty view only, so these figures are estimates:

- the SRAM arcs in both timing models;
- sign-off's setup and hold on paths through the SRAMs at ss and ff;
- the block's share of the static IR drop (0.47% of the 3%), whose SRAM power
  comes from that view.

Not run on this release
~~~~~~~~~~~~~~~~~~~~~~~

- The scan shift simulation on the final netlist; it has run on the placed
  netlist of an earlier database only.
- A full ``make signoff`` from a clean checkout, since a clean checkout's
  ``make`` stops at the routing gate.
