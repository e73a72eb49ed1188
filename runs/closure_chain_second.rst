Closure chain, second run
=========================

The first run of the closure chain (``closure_chain.rst``) missed the routing
gate on five figures and could not finish its ECO stage. This record covers the
changes made against its causes, two global routes that were stopped, the
trials of the new ECO route and of the hand-off views, a correction to the
project's own clock checks, and the third run of the chain from the
floorplan.

Global route, attempt 1 (11a7a00)
---------------------------------

Changes on the first run's tree (``09_cts`` of da9d119, whose scripts only
gained default arguments):

- Antenna repair ahead of the repairs. In the first run the jumpers and diodes
  after the repair took setup from +0.158 to -0.030 ns and left hold at ff at
  +0.030 ns.
- The slow leaves split and the branches balanced again on the route's own
  parasitics, each change routed before it is timed.
- ``repair_design`` with ``test_mode``'s case analysis lifted, wires split at
  500 um, 20% margins on slew and capacitance. In sign-off a single buf_2 drove
  the 670 fF ``test_mode`` net at 6.3 ns, and the nets with the most antenna
  diodes were 80 to 175 fF behind buf_2 and buf_4 drivers (2.58 ns at the far
  pins).
- The routing gate also holds slew and capacitance at 0.

::

  clock_balance: clk_core round 1, branch means 6.073 to 6.761 ns, target 6.761 ns
  clock_balance: clk_core 396 delay cells
  clock_balance: clk_pix 60 delay cells
  report: 10_global_route_tree arrival_spread_clk_core_slow 0.607
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.513
  report: 10_global_route_tree clock_pin_slew_max 0.189
  [INFO RSZ-0034] Found 1165 slew violations.
  [INFO RSZ-0038] Inserted 1827 buffers in 1595 nets.
  [WARNING GRT-0115] Global routing finished with congestion.
       0* | ... |   -2.935 |  -5.1 |  -955.5 |  600 | u_reorder/u_ram_1/read_data\[16\]$_DFFE_PP_/SCE

``repair_design`` took 35 minutes, since every repeater is routed again at once
on the route's parasitics, and ``repair_timing`` had printed no pass after 25
more minutes. The run was stopped. Samples of its stack showed the resizer's
buffer removal estimate and the router's incremental updates.

Global route, attempt 2 (33eced3)
---------------------------------

The second attempt added a clkbuf_16 at the ``clk_pix`` pin. The tree stage
leaves the test clock mux 1.4 mm from that pin (x = 1,984 um against the pin
at 3,416 um), so the port's driver alone drove 340 fF with 29 antenna diodes
at 1.45 ns of slew at ss. The same net made the timing model's ``clk_pix``
clock-to-output arcs 0.052 ns late in the integration trial (below).

::

  report: 10_global_route before_repair setup_slack -1.414 hold_slack_fast -0.049 hold_slack_slow 0.001
  report: 10_global_route_tree arrival_spread_clk_core_slow 0.562
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.506
  report: 10_global_route_tree sram_clock_offset_slow 0.377
       0* | ... |   -3.036 |  -5.4 | -1010.0 |  601 | u_reorder/u_ram_1/read_data\[16\]

``repair_timing`` again faced 601 violating endpoints and was stopped. All of
them are scan enable pins of pixel-side flops. A path report on the tree
(``09_cts``) shows the cause::

  Startpoint: scan_en (input port clocked by clk_core)
  Endpoint: u_reorder/u_read/count_retimed[10]$_DFF_PN0_ (clocked by clk_pix)
  Path Group: path delay
                            6.389 ^ input external delay
    ... 20 buffers of the scan enable tree ...
                           13.128   data arrival time
                           13.333   max_delay
                           -0.320   slack (VIOLATED)

In the flow's own mode ``scan_en`` is free, and its paths to pixel flops fall
under the core to pixel crossing bound of one core period. The port's
reference arrival takes 6.4 ns of it, which leaves 6.9 ns to cross the block.
In use ``scan_en`` is held low while ``clk_pix`` clocks those flops, and it
moves only in test mode, where ``clk_core`` clocks them at the 40 ns shift
period. The flow's constraints now give these paths that period
(``set_max_delay 40.0 -ignore_clock_latency -from scan_en -to clk_pix``, in the
flow's mode only; sign-off holds ``scan_en`` by case analysis in both of its
modes). The same report then reads 26.347 ns of slack on that endpoint.

Other changes for the third run
-------------------------------

- Wires are split at 500 um at placement (07_repair), with ``test_mode``'s
  case lifted there, where ``repair_design`` takes a minute or two. The route's
  ``repair_design`` keeps its margins only.
- Every trunk net takes the wide rule, the short links of the delay chains too
  (1,188 nets were left at the default width). Global routing strips every
  rule anyway, so the reason to leave them narrow is gone. Nets that the
  route's split and balance turn into trunks take the rule before detailed
  routing.
- The flow's clock net search passes over antenna diodes, which had turned
  trunk nets with a diode into leaf nets.

ECO route that holds the clock
------------------------------

The ECO stage's incremental route broke 153 clock nets in the first run. The
route now runs in a scratch session read from the patched DEF and the route
guides: every held clock net is made special without wires, each shape of its
wire becomes a blockage on its layer (met3 and met4 trunk shapes widened by
the rule's extra spacing), the changed nets are routed, and their new wires,
with those of any neighbour that the router moved, are copied back into the
stage's database. The stage stops if any held clock shape differs.

Trial on the first run's routed database with 20 resized cells and 10
inserted buffers (106 changed nets), 3 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - router violations by pass
     - 434, 76, 39, 0
   * - wires copied back
     - 132 (106 changed nets, 26 neighbours)
   * - antenna nets among the changed nets
     - 0
   * - clock nets with any shape changed
     - 0 of 2,895
   * - nets in pieces (``flow/spef_opens.py``)
     - 0 of 86,668
   * - stage time
     - 1,833 s

The shape comparison was seen to fail on a copy with one ``clk_core`` wire
cut. Holding the clock wires as special wires, as first tried, left 2,560
violations (mostly met1 spacing), because the router extends each special box
by half its width at both ends; blockages of the exact shapes do not. The full
ECO stage has not run with this route yet.

Own clock checks
----------------

The project's clock checks found 458 clock nets where the flow finds 2,895:
their search stopped at every delay cell of the latency balance
(``clkdlybuf4s50_2``), which its pattern did not name, and took antenna diodes
for registers. With the search corrected, on the final database of the first
run:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - corrected
   * - trunk nets
     - 158
     - 1,745
   * - trunk wire at the rule on met3 and met4
     - 79.90%
     - 73.70% (85.64% away from pins), 13,449.7 um on 365 nets off it
   * - clock pins over 0.40 ns at ss
     - 367 of 2,484
     - 367 of 15,421
   * - arrival spread, gate radius
     - unchanged
     - unchanged

Of the 13,449.7 um, 9,987.3 um lies on 241 nets with the rule (routed off
met3 and met4 or narrower), 1,823.9 um on the two clock port nets, 967.8 um on
the 107 short trunk nets left at the default width, and 670.9 um on 15 other
nets without the rule.

Views and integration trial
---------------------------

``make views`` on the first run's final database, then ``make
integration-trial``: 18 of 19 checks pass. The 64 ``clk_pix`` clock-to-output
arcs at ss are 0.051 to 0.052 ns late in the model against the 0.050 ns
tolerance, since the unbuffered ``clk_pix`` pin net is a lumped 339.7 fF load
in the model. The trial failed on a pin moved to the wrong edge and on the ff
model in place of the ss one, as intended.

Third run of the chain
----------------------

From the floorplan at 045f046, with the constraints above, 4 threads up to
the global route. Synthesis was not repeated (its inputs did not change).

::

  report: 07_repair utilization_pct 46.27
  report: 08_detail_place setup_slack_all 1.156
  report: clone_gates gates 106 clones 270 worst_sink_um_before 4021.6 worst_sink_um_after 129.8
  report: 09_cts trunk_nets 1758
  report: 09_cts setup_slack_all 0.077
  report: 09_cts arrival_spread_clk_core_slow 0.517
  report: 09_cts arrival_spread_clk_pix_slow 0.477
  report: 09_cts clock_pin_slew_max 0.181
  report: 09_cts_shift shift_hold_slack_fast 0.111
  report: 10_global_route first_overflow 0
  report: 10_global_route before_repair setup_slack -1.259 hold_slack_fast -0.051 hold_slack_slow 0.004
  clock_balance: clk_core 334 delay cells
  clock_balance: clk_pix 56 delay cells
  report: 10_global_route_tree arrival_spread_clk_core_slow 0.329
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.472
  report: 10_global_route_tree clock_pin_slew_max 0.190
  [INFO RSZ-0038] Inserted 443 buffers in 443 nets.
  [WARNING GRT-0115] Global routing finished with congestion.
    final | ... |    0.181 |  0.0 |  0.0 |   0 | u_ssd_2/position\[1\]$_DFFE_PN0P_/D
  [INFO RSZ-0046] Found 2078 endpoints with hold violations.

.. list-table:: Tree and global route, first run and third run
   :header-rows: 1

   * - figure
     - first run (da9d119)
     - third run (045f046)
     - gate
   * - setup at ss before the route's repair
     - -1.239 ns
     - -1.259 ns
     -
   * - setup at ss after the route's setup repair
     - +0.158 ns
     - +0.181 ns
     - +0.15 ns
   * - ``clk_core`` arrival spread at ss, tree
     - 0.512 ns
     - 0.517 ns
     -
   * - ``clk_core`` arrival spread at ss, route
     - 0.661 ns
     - 0.329 ns (after the balance on the route)
     - 0.45 ns
   * - ``clk_pix`` arrival spread at ss, route
     - 0.989 ns
     - 0.472 ns (after the balance on the route)
     - 0.45 ns
   * - register clock pin slew at ss, route
     - 0.218 ns
     - 0.190 ns
     - 0.215 ns

The balance on the route levels the branches to within one delay step: it
adds a clkbuf_2 (0.53 ns) only where a branch lies more than 0.32 ns below the
latest, so ``clk_pix``, whose latest branch stands alone, keeps 0.472 ns. A
finer step is the next change there.

The hold repair on the route ran for 55 minutes on 2,078 endpoints below its
0.15 ns margin and inserted 13 buffers (RSZ-0064, "Unable to repair all hold
checks within margin"). In every sample of its stack the resizer was waiting
on the router's incremental update (``updateDirtyRoutes``) inside its passes
against overflow: the incremental routes of the clock changes had left the
route congested (GRT-0115 after each of them), and every later move paid for
it. The incremental route after the repair ended with 94 overflows.

::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 13 hold buffers.
  Total          2956608        662111           22.39%             3 /  5 / 94
  report: 10_global_route overflow 94
  report: 10_global_route new_wide_rule_nets 397
  report: 10_global_route trunks_off_layers 16
  report: 10_global_route setup_slack_all 0.164
  report: 10_global_route hold_slack_fast 0.051
  report: 10_global_route arrival_spread_clk_core_slow 0.459
  report: 10_global_route arrival_spread_clk_pix_slow 0.507
  report: 10_global_route clock_pin_slew_max 0.189

The stage saved its database and then stopped on a line of its own script,
which had been edited in the checkout while it ran (the tool reads a script
as it executes it), so the shift session did not run. Against the routing
gate the stage misses on overflow (94 against 0), hold at ff (+0.051 against
+0.10 ns) and the arrival spread at ss (0.459 and 0.507 against 0.45 ns). It
meets setup (+0.164 ns) and the register clock pin slew (0.189 ns). It was not
routed.

.. list-table:: Global route, first run and third run, at the end of the stage
   :header-rows: 1

   * - figure
     - first run (da9d119)
     - third run (045f046)
     - gate
   * - overflow
     - 0
     - 94
     - 0
   * - setup at ss
     - -0.030 ns
     - +0.164 ns
     - +0.15 ns
   * - hold at ff
     - +0.030 ns (+0.046 after the shift session)
     - +0.051 ns
     - +0.10 ns
   * - arrival spread at ss, ``clk_core`` and ``clk_pix``
     - 0.661, 0.989 ns
     - 0.459, 0.507 ns
     - 0.45 ns
   * - register clock pin slew at ss
     - 0.218 ns
     - 0.189 ns
     - 0.215 ns
   * - cells, utilization
     - 92,501, 48.02%
     - 94,581, 48.33%
     -

Fourth run (2a89db6)
--------------------

Two changes follow from the third run, and a fourth run from the tree began
in a second checkout with the third run's placement (the placement scripts are
unchanged):

- The tree stage repairs hold to 0.3 ns on placement estimates, since the
  route's parasitics took hold at ff 0.14 ns lower (+0.092 ns at the tree,
  -0.051 ns on the route) and a repair at the tree costs no routing.
- After the clock changes on the route, the whole design is routed again with
  the passes against overflow, so that the repairs start from a route without
  overflow.

::

  report: 09_cts hold_slack_fast 0.217
  report: 09_cts setup_slack_all 0.041
  report: 09_cts cells 90779
  report: 09_cts utilization_pct 48.29
  report: 09_cts arrival_spread_clk_core_slow 0.519
  report: 09_cts arrival_spread_clk_pix_slow 0.475

The tree's hold repair stopped at +0.217 ns and added about 6,000 cells
(90,779 against 84,758 in the third run).

::

  report: 10_global_route first_overflow 0
  report: route_clock_split nets 7 buffers 11
  report: 10_global_route_tree arrival_spread_clk_core_slow 0.328
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.422
  report: 10_global_route_tree clock_pin_slew_max 0.188
  report: 10_global_route second_overflow 0
  report: 10_global_route before_repair setup_slack -0.571 hold_slack_fast 0.100 hold_slack_slow 0.291
  [ERROR EST-0104] inconsistent parasitics state
  Error: global_route.tcl, 109 EST-0104

On the route, after the balance and the second route, every clock figure of
the gate is met (spread 0.328 and 0.422 ns at ss, clock pins 0.188 ns), the
route has no overflow, and hold at ff stands at +0.100 ns before any repair
on the route (-0.051 ns in the third run). The stage then stopped in its
first ``repair_design`` with EST-0104: the parasitics estimator does not
accept a complete global route after the incremental ones in the same
session. At c4e47d9 the stage is split there: the first session saves the
route with its clock changes, second route and antenna repair, and the repairs
run in a session of their own (``flow/route_repair.tcl``) on the saved route,
as the shift session already did.

Fifth run: the split stage on the fourth run's tree
---------------------------------------------------

The first session of the split stage (c4e47d9) repeated the fourth run's
figures and saved the route (second route: 0 overflow, 22.61% of the
resources used). Its repair session stopped on three of the repair's buffers
that found no place within 100 sites and 20 rows (DPL-0036); with 400 sites
and 100 rows it was run again by hand on the saved route (the make target
would have repeated the first session too) and finished in about 15 minutes:

::

  [INFO RSZ-0038] Inserted 437 buffers in 482 nets.
    final | ... |    0.188 |  0.0 |  0.0 |   0 | u_status/entry\[54\]$_DFF_PN0_/D
  [INFO RSZ-0046] Found 14 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 15 hold buffers.
  Total          2956555         75936            2.57%             0 /  0 /  0
  report: 10_global_route overflow 0
  report: 10_global_route setup_slack_all 0.185
  report: 10_global_route hold_slack_fast 0.127
  report: 10_global_route arrival_spread_clk_core_slow 0.516
  report: 10_global_route arrival_spread_clk_pix_slow 0.628
  report: 10_global_route clock_pin_slew_max 0.191

Setup, hold and the register clock pins now meet the gate (+0.185, +0.127,
0.191 ns), and the repairs took 15 minutes where the third run's took over an
hour. Two findings stand against the result:

- The repair session's router counts 2.57% of the resources as used, against
  22.61% when the first session saved the route. A router started from a saved
  database holds only the nets that it routes again, so its overflow figure
  says nothing about the rest of the route. The shift session, which the first
  run's gate took its overflow from, starts the same way. The overflow figure
  for the gate must come from a session that holds the whole route.
- The arrival spread at ss rose from 0.328 and 0.422 ns after the balance to
  0.516 and 0.628 ns. The balance was measured before the second complete
  route, which routes the clock nets again, so the balance has to follow the
  second route (or be measured and trimmed again after it).

This run was not routed.

Full ECO stage on the first run's routed database
-------------------------------------------------

The ECO stage at 045f046 ran on a copy of the first run's routed database
with 3 threads. Its repair made the same change set as before (58 buffers,
156 resized cells, 1,550 changed nets, 8 leaf nets that follow a moved
register). In the scratch route with every other clock wire as a blockage the
router reached 5 violations by its fourth pass and kept 5 or 6 through 51
passes of stubborn tiles, after which the run was stopped. With the stage's
check on router violations it cannot pass with them. Which shapes the
violations lie against was not read; the router's report is written only at
the end of the route.
