Closure chain, third record
===========================

This record follows ``closure_chain_second.rst``. Its runs start from the
fourth run's clock tree (``09_cts`` made at 2a89db6 in a second checkout; the
scripts of every stage up to the tree are the same at every commit below), so
each one redoes only the global route stage and what follows it.

Sixth run: balance after the second route (e29d36e)
---------------------------------------------------

Changes against the fifth run's two findings:

- The complete second route moves from the first session into the repair
  session (``flow/route_repair.tcl``), ahead of the antenna repair, the clock
  balance and the repairs. The balance now times the route that detailed
  routing follows, and the session holds the whole route, so the overflow
  after its last incremental route is a figure of the whole route.
- The shift session no longer writes the gate's overflow figure; it prints the
  count of its own router, which holds only the nets that it routes again.

::

  report: 10_global_route first_overflow 0
  report: route_clock_split nets 7 buffers 11
  report: 10_global_route_split arrival_spread_clk_core_slow 0.654
  report: 10_global_route_split arrival_spread_clk_pix_slow 1.121
  Total          2956609        668619           22.61%             0 /  0 /  0
  report: 10_global_route second_overflow 0
  clock_balance: clk_core 267 delay cells
  clock_balance: clk_pix 70 delay cells
  report: 10_global_route_tree arrival_spread_clk_core_slow 0.332
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.379
  [INFO RSZ-0034] Found 1047 slew violations.
  [INFO RSZ-0038] Inserted 497 buffers in 503 nets.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  Total          2956609        679834           22.99%             3 /  4 / 99
  report: 10_global_route overflow 99
  report: 11_detail_route gate overflow 99 max 0 MISSED
  report: 11_detail_route gate slew_violations 669 max 0 MISSED
  report: 11_detail_route gate capacitance_violations 11 max 0 MISSED
  report: 11_detail_route gate setup_slack 0.102 min 0.15 MISSED
  report: 11_detail_route gate hold_slack_fast 0.134 min 0.10 met
  report: 11_detail_route gate shift_hold_slack_fast 0.122 min 0.10 met
  report: 11_detail_route gate clock_pin_slew_slow 0.194 max 0.215 met
  report: 11_detail_route gate arrival_spread_clk_core_slow 0.384 max 0.45 met
  report: 11_detail_route gate arrival_spread_clk_pix_slow 0.508 max 0.45 MISSED

The balance after the complete route met the spread (0.332 and 0.379 ns at
ss), and the stage took 28 minutes. The gate stopped the route on five
figures. Their causes, read from the stage's log and from a session on its
database (``report_check_types -max_slew``, ``report_net``):

- Overflow 99, in the repair session's own whole-route count: the incremental
  routes of the repairs (497 buffers, 913 resized cells) go through crowded
  channels without the complete route's passes against overflow.
- Slew: of the 669 pins, 231 lie in ``u_recon`` and 137 in ``u_color`` on tie
  nets. One conb_1 (``u_recon/_15761_``) drives 320 adder inputs across the
  block (1.85 pF, 3.18 ns at ss), and two in ``u_color`` 96 and 97; synthesis
  leaves one tie cell for each constant, and ``repair_design`` does not buffer
  tie nets. In ``u_parser`` 68 pins lie on links that the incremental route
  stretched: a buf_4 at (428, 973) drives a buf_6 at (677, 956) through
  0.669 pF of wire (207 guide boxes), 3.89 ns at ss; another buf_4 drives six
  registers and six antenna diodes 400 um away through 0.626 pF. The diodes of
  the antenna repair after the timing repair land on such wires, and no
  electrical repair followed them.
- Setup +0.102 ns: the setup repair stopped short of its 0.17 ns margin
  (RSZ-0062, worst endpoint in ``u_parser``'s stored entries), on the same
  stretched links.
- ``clk_pix`` spread 0.508 ns: 0.379 ns after the balance. The legalization
  after each repair moved registers and clock cells up to 400 sites to make
  room, and the incremental route took their clock nets along.

Seventh run: tie cells, locked legalization, electrical repair after the antennas (acfbce9)
-----------------------------------------------------------------------------------------

Changes against the sixth run's causes (d0af196, acfbce9):

- Each load of a tie cell gets a tie cell of its own (``repair_tie_fanout``),
  ahead of the complete route. Legalizing the new tie cells with the
  incremental route open crashed the router (``GlobalRouter::addDirtyNet``,
  first attempt at d0af196), so the split moved ahead of the route.
- After each repair only the new and resized cells are legalized; every other
  cell is locked meanwhile.
- ``repair_design`` runs again after the antenna repair that follows the
  timing repair, and the overflow figure comes from that last incremental
  route.

::

  [INFO RSZ-0042] Inserted 560 tie sky130_fd_sc_hd__conb_1 instances.
  [INFO RSZ-0042] Inserted 178 tie sky130_fd_sc_hd__conb_1 instances.
  report: 10_global_route second_overflow 0
  [INFO GRT-0012] Found 1565 antenna violations.
  [INFO GRT-0302] Inserted 613 jumpers for 546 nets.
  [INFO GRT-0015] Inserted 3766 diodes.
  [INFO GRT-0015] Inserted 1026 diodes.
  clock_balance: clk_core 393 delay cells
  report: 10_global_route_tree arrival_spread_clk_core_slow 0.543
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.448
  [INFO RSZ-0034] Found 1039 slew violations.
  [INFO RSZ-0038] Inserted 501 buffers in 499 nets.
      final |  2 | 25 | 10 |  2 |  2 | +0.0% |  0.173 | ... | u_bufmodel/fullness\[15\]$_DFF_PN0_/D
  [INFO RSZ-0034] Found 42 slew violations.
  [INFO RSZ-0038] Inserted 29 buffers in 29 nets.
  Total          2956599        673358           22.77%             1 /  3 / 29
  report: 10_global_route overflow 29
  report: 11_detail_route gate overflow 29 max 0 MISSED
  report: 11_detail_route gate slew_violations 98 max 0 MISSED
  report: 11_detail_route gate capacitance_violations 0 max 0 met
  report: 11_detail_route gate setup_slack 0.099 min 0.15 MISSED
  report: 11_detail_route gate hold_slack_fast 0.134 min 0.10 met
  report: 11_detail_route gate shift_hold_slack_fast 0.114 min 0.10 met
  report: 11_detail_route gate clock_pin_slew_slow 0.188 max 0.215 met
  report: 11_detail_route gate arrival_spread_clk_core_slow 0.677 max 0.45 MISSED
  report: 11_detail_route gate arrival_spread_clk_pix_slow 0.579 max 0.45 MISSED

Against the sixth run: overflow 99 to 29, slew pins at the gate 669 to 98,
capacitance pins 11 to 0, setup repair reaching its margin (+0.173 ns) where
it stopped at +0.105 ns. Still missed:

- The antenna repair after the complete route finds 1,565 violations and puts
  4,792 diodes (613 jumpers first). That repair legalizes every cell, and the
  balance that follows runs its incremental routes through the congestion
  that the diodes' reroutes leave (GRT-0115 in every round, none in the sixth
  run): ``clk_core``'s branches overshot the target (6.954 ns against 6.780 ns
  in the second round), and the spread after the balance was 0.543 ns
  (0.332 ns in the sixth run).
- The spread grew again to 0.677 and 0.579 ns by the end of the stage, though
  the repairs' legalization held every unchanged cell; the second antenna
  repair, which still legalized every cell, and the reroutes of clock nets
  with new diodes are left as causes.
- Setup fell from +0.173 ns after its repair to +0.099 ns after the second
  antenna and electrical repair, which no setup repair followed.

Trial: antenna repair with the cells locked (49da588)
-----------------------------------------------------

The second checkout repeated the first session of the stage and then ran the
repair session with the two antenna repairs holding every placed cell but the
tie cells (a diode beside a locked tie cell failed its padding check,
DPL-0033, in the first attempt of this trial), and with setup and hold
repaired again after the second antenna and electrical repair. Clock reports
were added after each step for the diagnosis; they are not in the committed
script.

::

  Total          2956599        664991           22.49%             0 /  0 /  0
  [INFO GRT-0015] Inserted 3766 diodes.
  [INFO GRT-0015] Inserted 959 diodes.
  clock_balance: clk_core 261 delay cells
  clock_balance: clk_pix 59 delay cells
  report: 10_global_route_tree arrival_spread_clk_core_slow 0.338
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.494
  [INFO RSZ-0034] Found 1027 slew violations.
  [INFO RSZ-0038] Inserted 474 buffers in 483 nets.
  [INFO GRT-0015] Inserted 427 diodes.
  [INFO GRT-0015] Inserted 170 diodes.
  [INFO RSZ-0034] Found 15 slew violations.
  [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
  Total          2956599        669331           22.64%             0 /  0 /  0
  report: 10_global_route overflow 0
  report: 10_global_route setup_slack_all 0.172
  report: 10_global_route hold_slack_fast 0.129
  report: 10_global_route arrival_spread_clk_core_slow 0.415
  report: 10_global_route arrival_spread_clk_pix_slow 0.633
  report: 10_global_route clock_pin_slew_max 0.188

No incremental route of the session finished with congestion (GRT-0115 in
every balance round of the seventh run), the whole-route overflow is 0, and
setup (+0.172 ns), hold at ff (+0.129 ns) and the register clock pins
(0.188 ns) meet the gate. The spread is still missed: 0.338 and 0.494 ns after
the balance, 0.415 and 0.633 ns at the end of the stage. The clock reports
between the steps of this trial did not estimate the parasitics again and so
repeat the balance's figures; they do not place the rise. The script was
committed as 49da588 on the strength of the overflow, setup and hold figures.

Seventh run routed under ``ROUTE_GATE=measure``
-----------------------------------------------

The seventh run's global route (acfbce9, gate missed on five figures above) was
routed in its checkout with 11 router threads, as a trial past the gate, while
the trial above ran beside it. The ECO stage's scripts were those of 49abafb.

::

  report: 11_detail_route gate_missed 5 routed under ROUTE_GATE=measure
  [INFO DRT-0199]   Number of violations = 55905.
  [INFO DRT-0199]   Number of violations = 23943.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 124 net violations.
  ...
  report: 11_detail_route antenna_nets 2
  report: 11_detail_route router_violations 0
  report: 11_detail_route spef_opens: 0 of 92276 nets in pieces in .../11_detail_route.slow.spef
  report: 12_eco before setup_slack 0.098 hold_slack_fast 0.118 hold_slack_slow 0.507 slew_violations 119 capacitance_violations 0

The route took 111 minutes (23:38 to 01:29 on 11 threads, three antenna
rounds included) and ended with 0 router violations and 2 nets over the
antenna ratio. On the kit's extraction, setup at ss is +0.098 ns (+0.099 ns
on the global route's estimate), hold at ff +0.118 ns, 119 pins over slew and
none over capacitance.

Spread between the balance and the end of the stage
---------------------------------------------------

A third trial of the repair session estimated the parasitics again before
each clock report and measured the trunks with and without their wide rule.
After the complete route the spread at ss was 0.608 and 1.170 ns without the
rule and 0.605 and 1.114 ns with it, and 0.613 and 1.001 ns after the first
antenna repair (the earlier trial's unrefreshed reports had read 1.383 and
1.027 ns there). The trial's balance, with these extra estimates, had not
finished its first ``clk_core`` round after 30 minutes (the earlier trial's
whole balance took a few minutes), and the trial was stopped. So the rule
moves the ``clk_pix`` spread by about 0.06 ns.

A fourth trial repeated the trial of 49da588 with the parasitics estimated
again before each clock report after the balance (no rule changes):

::

  report: 10_global_route_tree arrival_spread_clk_core_slow 0.338
  report: 10_global_route_tree arrival_spread_clk_pix_slow 0.494
  report: 10_diag_electrical arrival_spread_clk_core_slow 0.338
  report: 10_diag_timing arrival_spread_clk_core_slow 0.338
  report: 10_diag_antenna2 arrival_spread_clk_core_slow 0.340
  report: 10_diag_antenna2 arrival_spread_clk_pix_slow 0.494
  [ERROR EST-0104] inconsistent parasitics state
  Error: route_repair.tcl, 178 EST-0104

With the cells locked, the first electrical repair, the timing repair and the
second antenna repair leave the spread where the balance put it. The trial
then stopped with EST-0104 in the second electrical repair's estimate, after
the extra estimate that followed the antenna repair, so the steps after it
(second electrical repair, last timing repair, the trunks' rule put back for
the stage's own report) hold the rise to 0.415 and 0.633 ns, not yet told
apart. The ``clk_pix`` spread of 0.494 ns after the balance misses the gate's
0.45 ns by itself.

ECO stage route: violations against held clock wires
----------------------------------------------------

The full ECO stage on the first run's routed database (``closure_chain_second.rst``)
was stopped with 5 or 6 router violations. Its scratch route was run again
from the saved DEF and guides with the router stopping after 7 passes, so
that it writes its report:

::

  violation type: Short
    srcs: obstruction:  net:u_transform/g_lane\[0\].coefficients\[22\]
    bbox = (626.5900, 1121.7600) - (626.9100, 1121.9000) on Layer met1
  violation type: Metal Spacing
    srcs: net:scan_enable_2_5 obstruction:  obstruction:  obstruction:
    bbox = (839.6450, 967.0150) - (839.6600, 967.2000) on Layer met1
  (two more at the same place)
  violation type: Metal Spacing
    srcs: net:u_bitbuf/u_ram_0/net19724 obstruction:  obstruction:
    bbox = (282.5100, 939.7200) - (282.5850, 939.8150) on Layer met1

Every violation lies between a changed net and blockages, that is, held clock
shapes, which the router cannot move. At fd5059a and 49abafb the
stage finds the held clock nets with a shape within a micron of such a
violation and routes the leaf nets among them with the change set in up to two
more rounds; trunk nets there are reported only. Each round stops after 20
router passes. On this report the search finds 4 leaf nets and 1 trunk net;
on an entry without a bounding box it stops (seen on a made-up report).

CI at e29d36e
-------------

``bash .ci/run`` with an empty HOME on a clean clone of e29d36e, pinned to 8
cores: 7 passed, 0 failed. ``ci-place`` 1,381 s, then ``check-floorplan``
13 s and ``early`` 144 s (1,538 s on the critical path); ``signoff-ci`` 315 s
and the simulations 44 s beside the flow. The 20-minute aim is still missed
by global placement.

Seventh run: ECO stage (49abafb)
--------------------------------

::

  report: 12_eco cells_added 3 cells_resized 2 cells_moved 0 cells_removed 0 changed_nets 134
  report: 12_eco leaf_nets_rerouted 0
  [ERROR DRT-1231] Pin u_rx/head_data\[1\]$_DFF_PN0_/RESET_B does not have access point
  report: 12_eco attempt 1 stopped on DRT-1231, wires cleared on 10 nets
  [ERROR DRT-1231] Pin u_rx/remaining\[15\]$_DFFE_PN0P_/RESET_B does not have access point
  report: 12_eco attempt 2 stopped on DRT-1231, wires cleared on 5 nets
  [INFO DRT-0199]   Number of violations = 975.
  [INFO DRT-0199]   Number of violations = 518.
  [INFO DRT-0199]   Number of violations = 478.
  [INFO DRT-0199]   Number of violations = 460.   (unchanged to the 20th pass)
  report: 12_eco route_round nets 134 held 3402 wires_copied 126 router_violations 460 seconds 1350
  report: 12_eco release_round 1 clock_leaf_nets 0 clock_trunk_nets 5
  Error: eco.tcl, 180 eco: the route left 460 router violations

The change set was small (5 cells, 134 nets), but the scratch route found no
access point on the reset pins of two registers that the repair left alone,
and its retry cleared the wires of every net on those registers, the reset
nets among them. Of the 460 violations that stayed from the 4th pass to the
20th, 321 are shorts and 105 spacing violations, 338 between two nets, spread
over met1 to met4 along a few long nets (``detour_place_74_net`` in 41,
``u_transform/net15522`` in 36). Only 12 involve a held clock shape, beside 5
trunk nets, so no leaf net was released. Not yet read: whether the long nets
are the ones whose wires the retry cleared, and why the reset pins lose their
access points in the scratch session (held clock shapes over them are the
likely cause). The stage stopped, so the run has no final database.

Own checks on the seventh run's routed database
-----------------------------------------------

The project's clock checks, run on ``11_detail_route.odb`` with its own
extraction (``make check-skew check-clock-slew check-trunks
check-gate-radius`` with ``CHECK_FINAL`` and the SPEF files set to it):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - first run's final database
   * - arrival spread at ss, ``clk_core`` / ``clk_pix``
     - 0.746 / 0.575 ns (latest ``clk_core`` sink an SRAM clock pin); 0.312 / 0.210 ns at ff
     - 0.744 / 0.936 ns
   * - clock pins over 0.40 ns
     - 309 at ss (worst 1.580 ns at ``clkbuf_leaf_7_pixel_clock/A``), 37 at ff
     - 367 at ss, 51 at ff
   * - trunk wire at the rule on met3 and met4
     - 72.22% (13,009.5 um on 350 nets off it)
     - 73.70%
   * - gates with registers beyond 150 um
     - 33 of 376, worst 188.6 um
     - 34 of 375

The worst clock pins sit on ``clknet_2_0_0_pixel_clock``, a ``clk_pix``
trunk net of 3,997 um of which 1,124 um is off the rule; the tree's
``clk_pix`` branches from the test clock mux cross the block on it.

Pictures
--------

``routed_acfbce9.png`` is the seventh run's routed database, drawn by
``flow/picture.py`` from the DEF that ``flow/write_def.tcl`` wrote of
``11_detail_route.odb``. The congestion picture of its global route could not
be drawn: ``flow/congestion_picture.py`` stopped because the stage left no
``10_global_route.congestion.rpt``. Since the stage was split (c4e47d9) its
last route is incremental, and the router writes no congestion report in an
incremental route (OpenROAD pull request 4641, "avoiding generating congestion
reports in the incremental GRT stage"); a complete route writes one only when
it ends with overflow. So ``make groute`` stops at the picture too. Open.
