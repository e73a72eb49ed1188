Closure chain: the thirteenth run, on the repaired timing register
==================================================================

This record follows ``closure_chain_seventh.rst``. The RTL changed once
(2a322b8): ``active_timing`` in ``vdec_reorder_write`` has no reset any more,
because a core reset during a timing update could let an idle display load the
reset timing. The layout of the twelfth run no longer matches the RTL, so the
chain was run again from synthesis, with the global route stage of f9bdd8b and
the ECO stage of a8f0166.

Synthesis to the clock tree
---------------------------

Synthesis gave 70,029 cells (70,075 at 84bbf85). The stages up to the tree
are the same scripts as in the twelfth run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss
     - hold at ff
     - utilization
   * - global placement
     - -0.124 ns
     - +0.058 ns
     - 45.86%
   * - repair
     - +0.260 ns
     - +0.139 ns
     -
   * - detailed placement
     -
     -
     - 46.28%
   * - clock tree
     - -0.591 ns
     - +0.115 ns
     - 48.43%

At the tree the arrival spread was 0.214 and 0.215 ns at ss, and the worst
register clock pin 0.202 ns at ss.

Global route
------------

In the twelfth run the repairs after the last complete route (1,766 diodes,
500 jumpers, then 121 buffers) left 35 overflows at the north-west corner of
``u_bitbuf/u_ram_0``, which the incremental route does not clear. The stage
now routes the whole design again, with its balance check and repairs, while
overflow remains, at most twice (f9bdd8b). In this run the repairs after the
second complete route left 123 overflows; one more round ended with none:

::

  report: 10_global_route second_overflow 0
  report: 10_global_route incremental_overflow 123 round 1
  report: 10_global_route rerouted_spread_slow 0.449 0.289
  report: 10_global_route overflow 0
  report: 10_global_route trunks_off_layers 35

The gate was met on overflow, hold and every clock figure, and missed on setup
and on 42 slew pins:

.. list-table::
   :header-rows: 1

   * - at the routing gate
     - gate
     - twelfth run
     - thirteenth run
   * - overflow
     - 0
     - 35
     - 0
   * - setup at ss
     - +0.15 ns
     - +0.116 ns
     - -0.257 ns
   * - slew pins
     - 0
     - 22
     - 42
   * - capacitance pins
     - 0
     - 0
     - 0
   * - antenna nets
     - not gated
     - 17
     - 14
   * - hold at ff, func / shift
     - +0.10 ns
     - +0.142 / +0.121 ns
     - +0.156 / +0.156 ns
   * - arrival spread at ss, ``clk_core`` / ``clk_pix``
     - 0.45 ns
     - 0.325 / 0.219 ns
     - 0.418 / 0.293 ns
   * - register clock pin at ss
     - 0.215 ns
     - 0.203 ns
     - 0.183 ns
   * - trunk nets with guides off met3 and met4
     - not gated
     - 163
     - 35

The one setup miss is a scan path timed at the functional clock: ``scan_in[4]``
to the scan data pin of ``u_reorder/u_write/completed_count[11]``, the first
flop of chain 4, 3.45 mm from its pin. The path has 8 ns of input delay, six
``buf_16`` repeaters and a 0.91 ns setup time on the scan data pin at ss, and
misses by 0.257 ns. The kit's scan flops have no condition on that check, so
sign-off's functional mode times it as well. The chains are cut from one
serpentine over the whole block, so a chain's ends can lie anywhere.

Of the 42 slew pins, 12 are on the net of a detour buffer (``buf_4``, 0.31 pF
to pins 700 um away, 1.41 ns), one is a repeater net at the same corner of
``u_bitbuf/u_ram_0`` (0.84 ns), and the rest are on two nets of transform lane
3 at 0.79 to 0.80 ns. The repairs buffer along the Steiner tree of a net's pins
and do not see where the route took it. A probe on this database replaced the
drivers of these nets by the strongest cell of their family and left no slew
pin; the ECO stage does this on the routed parasitics since a8f0166.

The run was routed under ``ROUTE_GATE=measure`` (11 threads), since the gate
missed on setup and slew only and both have a repair after routing.

Detailed route
--------------

The detailed route took 1 hour 11 minutes on 11 threads and reached 0
violations. Its antenna rounds found 105, 11 and 3 nets and put in 657, 77
and 26 diodes, and left 4 nets over the ratio:

::

  [INFO ANT-0002] Found 105 net violations.
  [INFO GRT-0015] Inserted 657 diodes.
  [INFO ANT-0002] Found 11 net violations.
  [INFO GRT-0015] Inserted 77 diodes.
  [INFO ANT-0002] Found 3 net violations.
  [INFO GRT-0015] Inserted 26 diodes.
  [INFO ANT-0002] Found 4 net violations.
  report: 11_detail_route antenna_nets 4
  report: 11_detail_route router_violations 0

ECO stage
---------

The ECO stage (a8f0166) took 10 minutes on 11 threads. On the kit's extraction
of the routed database, setup stood at -0.426 ns and 89 pins were over the
slew limit at ss. The repair and the new driver step (7 drivers replaced by
the strongest cell of their family) cleared every slew pin, and the route of
the 45 changed nets left no violation and no net in pieces:

::

  report: 12_eco before setup_slack -0.426 hold_slack_fast 0.151 hold_slack_slow 0.552 slew_violations 89 capacitance_violations 0
  report: 12_eco slow_net_drivers_upsized 7
  report: 12_eco cells_added 5 cells_resized 11 cells_moved 0 cells_removed 0 changed_nets 45
  report: 12_eco route_round nets 45 held 4259 wires_copied 95 router_violations 0 seconds 298
  report: 12_eco after slew_violations 0 capacitance_violations 0
  report: 12_eco setup_slack_clk_core -0.543
  report: 12_eco hold_slack_fast 0.151

The one setup endpoint below zero is the scan path from ``scan_in[4]`` at
-0.543 ns, whose capture clock arrives 1.21 ns ahead of the port registers'
mean. The next worst path, in transform lane 2, has +0.106 ns. A change of
cells cannot recover the 3.3 ns of wire and repeaters, so the fix is in the
scan stitch (41a0107, from the fourteenth run on), which puts every chain's
ends near the west edge.

.. list-table::
   :header-rows: 1

   * - after the ECO stage, flow extraction
     - twelfth run
     - thirteenth run
   * - setup at ss
     - +0.071 ns
     - -0.543 ns (one scan path), +0.106 ns on every other path
   * - hold at ff
     - +0.121 ns
     - +0.151 ns
   * - slew pins at ss
     - 76
     - 0
   * - capacitance pins at ss
     - 1
     - 0
   * - arrival spread at ss, ``clk_core`` / ``clk_pix``
     - 0.462 / 0.257 ns
     - 0.508 / 0.314 ns

Sign-off of the thirteenth run
------------------------------

The final stage made the final database and GDS, and ``signoff run
signoff/vdec.toml --only`` with every layout and timing group ran on them:

::

  OPEN  antenna      0 of 1 items passed, 113 s
  PASS  placement    4 of 4 items passed, 153 s
  PASS  grid         7 of 7 items passed, 240 s
  PASS  power        4 of 4 items passed, 263 s
  PASS  macros       7 of 7 items passed, 265 s
  PASS  parasitics   3 of 3 items passed, 440 s
  FAIL  electrical   19 of 20 items passed, 440 s
          fail pending/*: nothing fails under the pending row vdec:electrical: remove the row
  FAIL  slack        44 of 45 items passed, 441 s
          fail setup/func/ss_100C_1v60: -0.54375 ns (at least 0), scan_in[4] to u_reorder/u_write/completed_count[11]$_DFFE_PN0P_/SCD; 1 of 18354 endpoints miss, by 0.5437 ns in all
  PASS  corners      12 of 12 items passed, 441 s
  PASS  clocks       13 of 13 items passed, 618 s
  PASS  exceptions   3 of 3 items passed, 618 s
  PASS  constrained  19 of 19 items passed, 618 s
  PASS  sdc          23 of 23 items passed, 618 s
  PASS  ir           2 of 2 items passed, 628 s
  PASS  routing      6 of 6 items passed, 738 s

The electrical group has no miss at any corner in either mode (worst slew
0.647 ns at an SRAM address pin, worst capacitance 22.98 fF at an SRAM read
data pin), so its pending row is gone. The sign-off's functional mode times
the scan data pins as the flow does, and the ``scan_in[4]`` path is the one
slack miss, with hold at +0.182 ns at ff. The antenna group finds the 4 nets
that the detailed route left: ``u_recon/net12332`` at 404 on met2, a clock
leaf of ``u_parser`` at 425, ``u_reorder/net16376`` at 674 and the scan enable
net ``scan_enable_2_16`` at 2,019, all on met1.

The project's checks on the same final database:

.. list-table::
   :header-rows: 1

   * - check
     - twelfth run
     - thirteenth run
   * - arrival spread at ss (``make check-skew``)
     - 0.484 / 0.257 ns
     - 0.508 / 0.314 ns, pass
   * - worst clock pin at ss (``make check-clock-slew``)
     - 0.311 ns
     - 0.319 ns, pass
   * - worst register under a gate (``make check-gate-radius``)
     - 129.7 um
     - 140.9 um over 503 gates, pass
   * - trunk wire at the rule (``make check-trunks``)
     - 69.14% (87.01% away from pins)
     - 72.52% (89.47% away from pins), fail
   * - utilization at detailed placement (``make check-utilization``)
     - not run
     - 47.12%, pass
   * - scan shift through every chain of the final netlist (``make scan-shift``)
     - not run
     - 8 chains of 1,083 and 1,084 flops shift as traced in 2,268 cycles, pass

The layout picture ``routed_a8f0166.png`` is the routed database after the ECO
stage, drawn by ``flow/picture.py`` (the final database's own picture shows
only the fill).

The DRC and LVS groups ran on the same final database in a run of their own
(``--only drc,lvs``). Both pass, and each failed only on its pending row,
which cited the eleventh run's short and is removed:

::

  FAIL  lvs          10 of 11 items passed, 1057 s
          fail pending/*: nothing fails under the pending row vdec:lvs: remove the row
  FAIL  drc          3 of 4 items passed, 1754 s
          fail pending/*: nothing fails under the pending row vdec:drc: remove the row

LVS compared 632,873 instances, 96,253 nets and 155 ports with no short or
open, and DRC ran 236 KLayout rules. The SRAMs are black boxes to both, and
density was not checked.

Antenna nets of the detailed route in the ECO stage
---------------------------------------------------

The ECO stage now adds every net that the detailed route left over the
antenna ratio to its change set, clock nets aside (704c7fe). A probe ran the
whole stage with it on the thirteenth run's routed database, in a folder of
its own on 8 threads:

::

  report: 12_eco routed_antenna_nets 3
  report: 12_eco antenna_round 1 nets 3 diode_nets 6
  report: 12_eco antenna_round 2 nets 1 diode_nets 2
  report: 12_eco antenna_round 3 nets 1 diode_nets 2
  report: 12_eco antenna_nets 1
  report: 12_eco router_violations 0

``u_recon/net12332`` and ``scan_enable_2_16`` are mended, and
``u_reorder/net16376`` and the clock leaf of ``u_parser`` are left. Timing,
slew and the clock figures came out as in the stage without the change, and
the stage took 28 minutes instead of 10. The probe's database did not go
through the final stage or sign-off.

Views and integration trial
---------------------------

``make views`` wrote the hand-off views of the thirteenth run's final database,
and ``make integration-trial`` took them into its test top. All 19 checks
pass. The 64 ``clk_pix`` clock-to-output arcs that were 0.052 ns late on the
eighth run's views now deviate by at most 0.007 ns, since this run has the
``clk_pix`` port buffer:

::

  integration_trial: PASS timing slow setup arcs: 44 arcs, worst deviation +0.002 ns (scan_in[5] to clk_core) against 0.050 ns
  integration_trial: PASS timing slow hold arcs: 42 arcs, worst deviation -0.011 ns (in_valid to clk_core) against 0.050 ns
  integration_trial: PASS timing slow clock-to-output arcs: 93 arcs, worst deviation -0.007 ns (pix_hsync to clk_pix) against 0.050 ns
  integration_trial: PASS

Equivalence, crossings, structure and the RTL rules were run on the same
database (``--only equiv,crossings,structure,rtl`` with the groups that need
nothing else) and pass:

::

  PASS  structure    7 of 7 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 34 s
  PASS  crossings    9 of 9 items passed, 54 s
  PASS  rtl          7 of 7 items passed, 264 s

Gate simulation (``--only gatesim``) passes all 24 items: the 12 bench runs on
the synthesized netlist and on the final netlist.

Fourteenth run: global route
----------------------------

The fourteenth run takes the scan stitch of 41a0107 and starts from global
placement (synthesis to scan insertion are the thirteenth run's, since their
inputs did not change). It ran in a second checkout with its own build folder.
The chains come out as in the trial (8 of 1,083 and 1,084 flops, one lockup
latch), and the clock tree stage reached setup 0.000 ns at ss, where the
thirteenth run had -0.591 ns on the scan path.

The global route did not repeat the thirteenth run's: its first complete
route left 623 overflows (0 in the thirteenth run), the repair session's
complete route 488, and the incremental route after its repairs 1,199. The
rounds of complete route and repairs that follow did not converge: after each
complete route the ``clk_core`` arrival spread at ss stood at 1.794 and 1.712
ns (the balance's aim is 0.45 ns), and the second round's incremental route
left 1,686 overflows:

::

  report: 10_global_route second_overflow 488
  report: 10_global_route incremental_overflow 1199 round 1
  report: 10_global_route rerouted_spread_slow 1.794 0.261
  report: 10_global_route incremental_overflow 1686 round 2
  report: 10_global_route rerouted_spread_slow 1.712 0.247

A probe routed the stage's first database again with the same settings (451
overflows) and wrote the congestion report. The overflow lies in one region:
horizontal edges in the channel between the two ``u_bitbuf`` macros and at
its east mouth (x 400 to 1,000 um, y 1,000 to 1,400 um), and vertical edges
west of and over the lower bit buffer macro (x 400 to 600 um, y 400 to
1,000 um). Most edges are one track over (capacity 16, usage 17). This is
the corner that overflowed in the eleventh and twelfth runs; the channel is
routed at its limit, so small changes of placement decide whether it
overflows.

What was not run
----------------

The goals group reads figures of the bench and placement groups and reported
an error in that split run, so it has not been judged. The record group and
the lock comparison were not run on the thirteenth run's final database.

The fourteenth run had not finished its global route stage when this record
was written (its second round of repairs was running), so it has no routing
gate figures, detailed route or sign-off. With this overflow and spread it
would not meet the gate.
