Kamakura-VDEC integration notes
===============================

``vdec`` is one flat hard block in sky130hd (sky130_fd_sc_hd cells and ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros). Its west edge faces the link
layer and its east edge faces the video output port. Ports, their budgets and
their values in reset are listed in *Kamakura-VDEC interface*, section Ports.

The block is not signed off. Every figure below names the run that made it.
Unless a row says otherwise, the run is the first run of the closure chain at
da9d119, whose final database was made from its routed database with the ECO
stage skipped (*One closure chain, first run*, in ``runs/``). The views and
the integration trial were made from that database by ``make views`` and
``make integration-trial``.

Outline and pins
----------------

The outline is 3,417 x 2,278 um, a 3:2 landscape rectangle fixed at RTL freeze
(*Kamakura-VDEC specification*, section Floorplan). Signal pins are on met3 at
the west and east edges, and the supply pins are the met5 straps. Signals
inside the block use met1 to met4.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - layer
     - ports, north to south
     - from y (um)
     - to y (um)
   * - west
     - met3
     - ``in_data[31]`` to ``in_data[0]`` and ``in_valid``, with ``in_ready``
       between ``in_data[28]`` and ``in_data[27]``
     - 1,164
     - 1,364
   * - west
     - met3
     - ``clk_core``, ``rst_core_n``
     - 1,129
     - 1,149
   * - west
     - met3
     - ``st_data``, ``st_valid``, ``st_ready``
     - 914
     - 1,114
   * - west
     - met3
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 644
     - 844
   * - east
     - met3
     - ``clk_pix``, ``rst_pix_n``
     - 1,544
     - 1,584
   * - east
     - met3
     - ``pix_data[0]`` to ``pix_data[59]``, ``pix_de``, ``pix_hsync``,
       ``pix_vsync``, in that order from the south
     - 744
     - 1,544

The abstract has 88 signal pins on the west edge and 65 on the east edge
(integration trial).

Keep-out
--------

A square in the north-east corner is left for the chip's junction-temperature
sensor and process monitor. It holds no cells, no wires on any layer and no
supply straps, and the abstract has no obstruction and no pin shape in it, so
the chip may use it freely. The east-edge pins all lie south of it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - size
     - 379.670 um square, one sixth of the block height rounded outward to
       the 5 nm manufacturing grid
   * - x
     - 3,037.330 to 3,417.000 um
   * - y
     - 1,898.330 to 2,278.000 um
   * - layers
     - every layer free, nwell to met5

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V (``vccd1`` and
``vssd1`` of the SRAMs are joined to them inside). The supply pins are the
horizontal met5 straps of its grid (1.6 um wide at a 27.2 um pitch), which run
from the west edge to the east edge or to the keep-out. The chip feeds them at
their west and east ends only, and the block's grid carries the current from
there. The met4 straps below them are internal.

.. list-table:: Supply pins
   :header-rows: 1

   * - pin
     - layer
     - shapes
     - reaching the west edge
     - reaching the east edge
   * - ``VDD``
     - met5
     - 233
     - 164
     - 138
   * - ``VSS``
     - met5
     - 235
     - 166
     - 138

The specification's 3% static drop per rail applies to the block and the chip
together, since their drops add. The block's share is measured by sign-off
``ir`` from ideal sources at the met5 strap ends (151 points on ``VDD`` and 152
on ``VSS``) to every cell and macro pin, at the 130.1 mW of the sustained
workload at the typical corner, with 9.3 to 10.2 mW in each SRAM. The chip's
drop from its bumps to the strap ends must stay within the rest.

.. list-table:: Static IR drop budget, 1.8 V rails
   :header-rows: 1

   * - rail
     - limit
     - taken by the block
     - left to the chip
   * - ``VDD``
     - 3% (54.0 mV)
     - 0.46% (8.24 mV)
     - 2.54% (45.76 mV)
   * - ``VSS``
     - 3% (54.0 mV)
     - 0.47% (8.47 mV)
     - 2.53% (45.53 mV)

The worst point of both rails is at ``u_reorder/u_ram_3/macro``. The figures
come from the sign-off run on the final database (``signoff run
signoff/vdec.toml --record``, section Sign-off of the run record), whose ``ir``
group passed. Sign-off gave the SRAMs 9.3 to 10.2 mW each, more than the 6 mW
of the sign-off limits, from their typical view, so the block's share is an
estimate.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - relation
     - pin load at ss
   * - ``clk_core``
     - 13.333 ns (75 MHz)
     - 0.40 ns
     - asynchronous to ``clk_pix``
     - 12.7 fF
   * - ``clk_pix``
     - 22.676 ns (44.1 MHz)
     - 0.68 ns
     - asynchronous to ``clk_core``
     - 339.7 fF
   * - ``clk_core`` in shift
     - 40 ns (25 MHz)
     - 0.40 ns
     - the only clock, ``clk_pix`` held
     - 12.7 fF

Hold uncertainty is 0.05 ns on every clock. The two functional clocks may have
any phase relation. Each runs at most at its rated frequency, and ``clk_core``
at no less than a quarter of the ``clk_pix`` frequency. The block holds its own skew in each domain (0.6 ns in the
specification), and the port budgets count from the mean clock arrival at the
port registers, so the chip sees the block's insertion delay in the timing
model.

``clk_core`` enters a clock buffer 20 um inside its pin. ``clk_pix`` has no
such buffer, and its pin net runs to the test clock mux with 29 antenna diodes
on it, so it loads the chip with 339.7 fF (pin capacitance of the ss model).
The constraints drive it with a ``sky130_fd_sc_hd__buf_4``, which gives a
1.453 ns rising edge at ss. The chip should drive ``clk_pix`` with a clock
buffer of its own that gives an edge at least as fast, and time it with the
model's pin capacitance.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - assertion
     - release
     - minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - asynchronous
     - two-flop synchronizer on ``clk_core``
     - see below
   * - ``rst_pix_n``
     - ``clk_pix``
     - asynchronous
     - two-flop synchronizer on ``clk_pix``
     - see below

The minimum low time of each reset is given in the specification
(*Kamakura-VDEC specification*, section Resets). Either reset may be pulsed alone, or both together. No order is set
between them, and the chip need not time their release. The bench covers each
alone, in mid-traffic, and both together (*Kamakura-VDEC verification plan*,
section Testbench). What each
reset does is given in *Kamakura-VDEC specification*, section Resets. After a
core reset ``in_ready`` reads 0 at the first three ``clk_core`` edges after
release and 1 from the fourth (*Kamakura-VDEC interface*, section In reset),
and the link layer restarts with a configuration packet header and drops the
packet that the reset cut. In test mode the reset synchronizers are bypassed,
so the tester drives the resets directly.

Port budgets
------------

A budget is the time that the chip takes of the period, counted from the mean
clock arrival at the block's port registers. Minimum delays are 0 ns at every
port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - stream input
     - ``in_data``, ``in_valid`` in, ``in_ready`` out
     - ``clk_core``
     - 5.3 ns each way (40%)
   * - status stream
     - ``st_data``, ``st_valid`` out, ``st_ready`` in
     - ``clk_core``
     - 6.7 ns each way (50%)
   * - pixel output
     - ``pix_data``, ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - ``clk_pix``
     - 10.2 ns (45%)
   * - scan ports, and every other port in shift
     - ``scan_in``, ``scan_out``
     - ``clk_core`` at 40 ns
     - 8 ns each way
   * - resets
     - ``rst_core_n``, ``rst_pix_n``
     - asynchronous
     - 13.333 ns to every register

``in_ready`` leaves a register behind a two-word skid buffer in the receiver,
so no path runs from ``in_data`` or ``in_valid`` to it, and each of the two
5.3 ns budgets stands alone (*Kamakura-VDEC interface*, section Stream
input). The link layer may hold ``in_valid`` and ``in_data`` while
``in_ready`` is low, and may derive ``in_valid`` from ``in_ready`` without
closing a loop.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - assumed at the boundary
   * - every input, the clocks included
     - driven by ``sky130_fd_sc_hd__buf_4``
   * - every output
     - 10 fF of load

These assume short wires to the neighbouring blocks on both edges. A chip that
places the block farther from the link layer or the video port must check the
port budgets with its own drivers and loads, using the timing model.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are high, and ``clk_core`` clocks
every register of the block, the pixel domain included, through the test
clock mux. In functional use ``test_mode`` and ``scan_en`` must be tied low.

.. list-table:: Scan chains
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, from ``scan_in[7:0]`` to ``scan_out[7:0]``
   * - lengths
     - 1,083 and 1,084 flops, four chains each (8,668 scan flops)
   * - lockup latches
     - 1 (``scan_lockup_1``, ``sky130_fd_sc_hd__dlxtn_1``), where a chain
       passes from the ``clk_core`` flops to the pixel flops, which run on
       their own branch of the tree in shift; it adds no shift cycle
   * - shift clock
     - ``clk_core`` at 40 ns, ``clk_pix`` held
   * - port budgets
     - 8 ns on each side of every port

The chain figures are the scan stitch's own report at global placement of the
run named above (``scan: 8 chains of 1083 1084 ... flops, 1 lockup latches``).
To shift, the tester:

#. holds ``rst_core_n`` and ``rst_pix_n`` high, sets ``test_mode`` high and
   holds ``clk_pix``;
#. sets ``scan_en`` high and applies 1,084 ``clk_core`` cycles, a bit on each
   ``scan_in`` at each cycle, while each ``scan_out`` shows the chain's last
   flop;
#. for capture, sets ``scan_en`` low for one ``clk_core`` cycle with
   ``test_mode`` still high, then shifts again.

The scan shift simulation has run on the placed netlist of an earlier
database (*Kamakura-VDEC verification plan*, section What has run), not on
the final netlist of this run.

Clock trunks
------------

The specification keeps all trunk wire on met3 and met4 at the double-width
rule (section Clock tree). On the final database of the run named above,
73.70% of it is there (13,449.7 um on 365 of 1,745 trunk nets is off met3 and
met4 or below the rule width, 85.64% of the wire away from pins is on the
rule), by ``scripts/check_trunks.tcl`` with its clock net search as corrected
at 1e0b909 (*Closure chain, second run*, in ``runs/``). The views of this
release were written before that correction, and their ``vdec_trunks.txt``
reads 79.90% on the 158 trunk nets that the old search found. ``make views``
runs the check on the database that it reads. The figure is not signed off.

Hand-off views
--------------

``make views`` writes the views from the final database, its GDS and its
extraction into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``vdec.gds``
     - the whole block, with the cell and SRAM layouts of the kit merged in
   * - abstract
     - ``vdec.lef``
     - signal pins on met3 at their edges, the met5 supply straps as ``VDD``
       and ``VSS`` pins, obstructions over the block on every layer up to
       met4, cut around the keep-out
   * - timing model
     - ``vdec_ss_100C_1v60.lib``, ``vdec_ff_n40C_1v95.lib``
     - each from its own corner's libraries and extraction, in a session of
       its own, with the block's derates
   * - input edges of the models
     - ``vdec_ss_100C_1v60_inputs.sdc``, ``vdec_ff_n40C_1v95_inputs.sdc``
     - the transition at each input with which the model of the corner was
       written
   * - netlist
     - ``vdec.v``
     - without supplies, and without fill, decap and tap cells
   * - netlist with supplies
     - ``vdec_pg.v``
     - every instance of the layout, with its supply pins
   * - parasitics
     - ``vdec_ss_100C_1v60.spef``, ``vdec_ff_n40C_1v95.spef``
     - the final stage's extraction with the kit's maximum and minimum rules
   * - constraints
     - ``vdec_func.sdc``, ``vdec_shift.sdc``
     - each mode at ss, with the aging derate, as sign-off reads the SDC; at ff
       the late cell derate is 1.05
   * - trunk figure
     - ``vdec_trunks.txt``
     - the report of the trunk check

Timing models
~~~~~~~~~~~~~

The models carry the block's own derates. At ss that is 0.95 early and 1.113
late on cells (5% OCV and 6% aging), 0.95 and 1.05 on wires, and 0.90 and
1.166 on the SRAMs. At ff it is 0.95 and 1.05 on cells and wires, and 0.90
and 1.10 on the SRAMs. ``write_timing_model`` sets every SDC derate aside, so
``write_views.tcl`` writes the block's delays to an SDF, multiplies them there
by the SDC's factors and reads them back as annotations, and it stops unless
the block's worst setup and hold slacks are then the same as with the derates.
The chip therefore must not derate the model again:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells vdec_ss_100C_1v60/vdec]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells vdec_ss_100C_1v60/vdec]
   set_timing_derate -cell_check -early 1.0 [get_lib_cells vdec_ss_100C_1v60/vdec]
   set_timing_derate -cell_check -late 1.0 [get_lib_cells vdec_ss_100C_1v60/vdec]

and the same at ff, after the chip's own derates.

The models are written without the driving cells and the output loads of the
SDC, so that the chip's own drivers and loads are counted once. Each input is
given instead the transition that the ``buf_4`` of the SDC gives it at that
corner (``vdec_ss_100C_1v60_inputs.sdc``, ``vdec_ff_n40C_1v95_inputs.sdc``),
and the clock-to-output arcs are tables over the output load. The model's
setup, hold and clock arcs do not change with the input edge, so the chip's
drivers should give edges at least as fast as those.

The clock-to-output arcs hold the late arrival, and OpenSTA takes the same
table for hold at the chip. Hold at chip registers that take a ``vdec`` output
is therefore to be timed flat, with ``vdec.v``, the SPEF of the corner and
``vdec_func.sdc`` (with the late cell derate at 1.05 at ff), or with a margin
for the difference between the late and the early arrival.

Integration trial
-----------------

``make integration-trial`` takes the views of ``make views`` as the chip takes
them. OpenROAD reads the kit's technology and cell LEFs, the SRAM LEF and
``vdec.lef``, and builds a test top (``vdec_trial_top``) from the pin list of
the LEF, with every signal pin of the block wired to a top port of its own
name. The block is placed fixed at (100, 100) um in a die that is 100 um
larger than the block on each side. The views are read from ``build/views/``
unless ``VIEWS_DIR`` names another folder, and the results go to
``build/integration/``.

.. list-table:: Checks of the trial
   :header-rows: 1

   * - check
     - passes when
   * - outline
     - the LEF size is 3,417 x 2,278 um
   * - pin list
     - the LEF and both timing models list the same signal pins with the same
       directions (the models list ``VDD`` and ``VSS`` as plain inputs)
   * - pin places
     - every signal pin is on met3 at its edge and within its rows of the pin
       table above
   * - pins outside the keep-out
     - no signal or supply pin shape lies in the keep-out square
   * - obstructions on met1 to met4
     - every point of a 50 um grid over the block, outside the keep-out, is
       covered by an obstruction on each of met1 to met4
   * - keep-out free of obstructions
     - no obstruction on any layer enters the keep-out square
   * - supply ``VDD``, ``VSS``
     - the pin is connected to the top's net by a global connection, all of its
       shapes are on met5, and straps reach both the west and the east edge
   * - parasitics, per corner
     - every driven net of ``vdec.v`` is fully annotated in the corner's SPEF
       (tie cells aside)
   * - timing, per corner
     - every setup, hold and clock-to-output arc of the model is within the
       tolerance of the block's own figure, and neither side has an arc that
       the other lacks

The tolerance is 50 ps on every arc. The model comes from the same netlist,
parasitics and derates as the block's own timing, so the differences we expect
are the interpolation of its load tables and the chip driver's view of each
input pin as one lumped load, which stay below that on a pin with a small load.

The model is timed in the test top as the chip would time it: every input
driven by a ``buf_4`` and every output loaded with 10 fF, propagated clocks
with no wire to the block's pins, the chip's own OCV of 5% on cells and wires,
and the model's cell held at 1.0 as above. The block is timed on ``vdec.v``,
the SPEF of the same corner and ``constraints/vdec.sdc`` at that corner, with
its derates and drivers, as sign-off times it. On both sides each data input
is timed from zero against one clock at a time, and the worst figure over its
endpoints and both edges is kept:

- Setup is the data delay less the capture clock latency, plus the
  register's setup time.
- Hold is the capture clock latency less the data delay, plus the register's
  hold time.
- Clock-to-output is the arrival at the output from the clock port's edge, on
  paths launched by registers only.

The two block sessions run side by side, and ``REFERENCE_DIR`` lets a later
trial reuse the figures of an earlier one.

Two tests in ``tests/integration/`` each give the trial one bad input and need
it to fail on that input. They take the views folder, a finished trial on those
views and a work folder, and need ``GRADE_DIR`` set:

- ``moved_pin.sh`` moves ``pix_data[0]`` to the west edge in a copy of the LEF.
- ``swapped_model.sh`` hands over the ff model in place of the ss model.

Results
~~~~~~~

We ran ``make views`` and ``make integration-trial`` on the final database of
the run named at the top of these notes. The views took 8 minutes and the
trial 2 minutes, on two cores. The trial fails one check of 19:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - outline, pin list, placement
     - pass (153 signal pins in the LEF and both models)
   * - pin places
     - pass (88 west and 65 east pins)
   * - pins outside the keep-out, keep-out free of obstructions
     - pass
   * - obstructions on met1 to met4
     - pass (12,288 points)
   * - supply ``VDD``, ``VSS``
     - pass (233 and 235 met5 shapes)
   * - parasitics at ss and ff
     - pass, every driven net fully annotated
   * - timing at ss, setup and hold
     - pass, worst -0.050 ns (``rst_pix_n``) and -0.010 ns (``in_valid``)
   * - timing at ss, clock-to-output
     - fail: the 64 ``clk_pix`` arcs are 0.051 to 0.052 ns late in the
       model; the 29 ``clk_core`` arcs are within 0.007 ns
   * - timing at ff
     - pass, worst -0.008 ns (setup), -0.004 ns (hold), +0.008 ns
       (clock-to-output)

Every ``clk_pix`` arc is off by the same amount, and the cause is the
``clk_pix`` pin net. In the block the ``buf_4`` drives the net's resistance
and capacitance, and the edge leaves the test clock mux 1.996 ns after the
clock edge. In the test top the same driver sees the model's 339.7 fF as one
lumped load (1.090 ns), and the model's own path from the pin through the mux
takes 0.963 ns, since an ideal transition at the pin picks up the net's wire
delay (0.066 ns) and a slower edge at the mux (1.58 ns against 1.46 ns): 2.053
ns in all, 0.057 ns late. A pin capacitance cannot express a driven RC net,
so the model stays about 0.05 ns late on ``clk_pix`` at ss (early on the
setup of ``rst_pix_n``) until ``clk_pix`` gets a clock buffer at its pin, as
``clk_core`` has. The pin load would then be about that of ``clk_core``. For
the chip the error is pessimistic for setup at registers that take the pixel
outputs, and optimistic by as much for their hold, which is timed flat as
given above.

With the moved pin the trial fails on ``pix_data[0]`` in the pin places check,
which passes on the views themselves. With the ff model in place of the ss
model the worst deviation at ss grows from 0.052 ns to 6.860 ns
(``scan_out[1]``). Both tests pass.

The trial on the views of the previous final database failed 9 checks: the
obstructions covered the keep-out, the models carried no derates (up to
1.126 ns optimistic at ss), and 202 clock nets were open in its extraction.

Estimates
---------

The SRAMs have a typical Liberty view only. Every figure that rests on them is
an estimate:

- the SRAM arcs inside both timing models, which carry the typical view with
  the SRAM derates above at ss and at ff;
- sign-off's setup and hold figures on paths through the SRAMs at ss and ff;
- the block's share of the IR drop, whose SRAM power comes from that view.
