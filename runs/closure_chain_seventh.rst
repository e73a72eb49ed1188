Closure chain: the eleventh run signed off, the twelfth run
============================================================

This record follows ``closure_chain_sixth.rst``. It covers three faults found
in the repair session and the ECO stage, the sign-off run on the eleventh run's
final database, and the twelfth run of the chain.

EST-0104 in the repair session
------------------------------

The trial of the repairs after the last complete route (ea84d5d) stopped in the
repair session after its antenna repair:

::

  [INFO GRT-0015] Inserted 1449 diodes.
  ...
  [INFO GRT-0015] Inserted 317 diodes.
  [ERROR EST-0104] inconsistent parasitics state

The estimator starts to follow database edits at an estimate and stops at the
end of the next resizer command. The antenna repair ran right after the spread
estimate, so its diodes left nets marked stale, and the next resizer command
refused to start. In the earlier repairs of the same session the antenna repair
follows a resizer command and ran clean. The session now repairs hold for the
balance's delay cells, routes the changes, and then repairs antennas (4abbf0a).
The twelfth run went through without the error.

ECO route: one violation after the antenna round
------------------------------------------------

The eleventh run's ECO stage stopped on one router violation after its antenna
round. The violation is a met1 spacing between the wire of
``u_parser/net29031`` at the D pin of ``u_parser/timing[58]`` and an
obstruction, the held leaf wire at the same register's clock pin. The release
of held leaf nets at a violation, which the stage already made after its first
route, did not run after an antenna round. It now does (3fb3856). On the
eleventh run's routed database:

::

  report: 12_eco route_round nets 19 held 5115 wires_copied 71 router_violations 1 seconds 854
  report: 12_eco release_round 1 clock_leaf_nets 2 clock_trunk_nets 0
  report: 12_eco route_round nets 21 held 5113 wires_copied 7 router_violations 0 seconds 538
  report: 12_eco router_violations 0

The ECO then took setup from -0.241 to +0.012 ns at ss on the flow's
extraction, with hold at ff +0.100 ns, 116 slew pins (194 before) and no
capacitance pin, 0 of 93,736 nets in pieces.

Sign-off of the eleventh run
----------------------------

The final stage and ``signoff run signoff/vdec.toml`` ran in a second checkout
at 3fb3856 on the eleventh run's ECO database (the lock was not compared
there). The verdict:

::

  SIGNOFF FAIL vdec (not signed off): 22 passed; failed: routing, antenna, drc, lvs, clocks, record; open: electrical

For the first time every slack item passes, at every corner in both modes, and
the clocks group fails only on its pending row, which no longer has a miss
under it. The worst paths:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - path
   * - setup, func, ss
     - +0.072
     - ``u_ssd_2/position[7]`` to ``u_parser/stage_length[13]``
   * - setup, func, tt
     - +2.643
     - ``scan_in[6]`` to ``u_transform/residual_data[473]`` (SCD)
   * - setup, func, ff
     - +3.417
     - the same
   * - hold, func, ss
     - +0.477
     - ``u_linebuf/u_ram_0/read_data[5]`` to ``u_recon/corner[5]``
   * - hold, func, tt
     - +0.393
     - the same
   * - hold, func, ff
     - +0.233
     - ``u_transform/assembled[508]`` to ``u_transform/residual_data[508]``
   * - setup, shift, ss
     - +7.070
     - ``rst_pix_n`` to a clone of ``u_vout/u_timing_gate``
   * - hold, shift, ss
     - +0.477
     - ``u_linebuf/u_ram_0/read_data[5]`` to ``u_recon/corner[5]``
   * - hold, shift, ff
     - +0.182
     - ``u_reorder/u_read/return_entries[38]`` to ``u_reorder/u_write/free_map[102]``

The own checks on the same database (``make check-skew check-clock-slew
check-trunks check-gate-radius``):

.. list-table::
   :header-rows: 1

   * - check
     - eighth run
     - eleventh run
   * - arrival spread at ss, ``clk_core`` / ``clk_pix``
     - 0.594 / 0.590 ns
     - 0.519 / 0.278 ns, pass
   * - worst clock pin at ss
     - 1.242 ns, 331 pins over 0.40 ns
     - 0.317 ns, pass
   * - worst register under a gate
     - 188.6 um, 33 gates over 150 um
     - 129.7 um over 490 gates, pass
   * - trunk wire on met3 and met4 at the rule
     - 70.07% (84.73% away from pins)
     - 67.33% (85.00% away from pins), fail

The misses:

- Routing, DRC and LVS fail on one net, the leaf
  ``u_linebuf/u_ram_1/clock_delay_net_clk_core_6722281``: 20 met1 shorts to
  VDD, off-grid shapes and a short in LVS. Its wire in the ECO database is not
  the detailed route's. A step-by-step probe of the ECO stage on the routed
  database shows it changed in ``global_route -end_incremental``: the
  incremental route writes its own wire, in 7.04 um gcell pieces along the
  gcell centres, over every net at a changed cell, and this leaf feeds
  ``read_data[24]``, which the repair resized in place. Its clock pin kept its
  shape, so the net stayed out of the change set and kept the global wire,
  with met1 on the supply rail. The stage now saves the detailed wires of the
  nets at changed cells outside the change set and puts them back after the
  incremental route (49c9f73). The probe, run again with the fix, reports
  ``wires_kept 2 wires_restored 2`` and this net's shapes equal to the routed
  database's.
- Antenna: 5 nets, ratios 505 to 1,987 against 400, the same 5 that the
  detailed route left; the diodes of the ECO's antenna round do not reach them.
- Electrical: 116 pins over 0.75 ns at ss, 22 at tt and 17 at ff, in both
  modes. The worst are 17 scan enable pins of ``u_ssd_3/slot`` registers at
  3.59 ns. Their net is driven by a ``buf_16`` at (627, 951) in the bit buffer
  channel, and the registers stand west of ``u_bitbuf/u_ram_0`` at x = 280 um,
  y = 800 to 877 um. The net has 0.602 pF of wire for a 500 um span: its route
  runs around the macro's north-west corner, which is where the global route
  overflows. The repairs buffer by the Steiner tree and do not see the detour.
  The others are diodes and buffer inputs on long nets (up to 1.22 ns).
- Record: cell area, excepted endpoints and power differ from the recorded
  run, since this was not the recorded run.

The own checks were run without ``check-utilization``, ``scan-shift`` and the
others that do not read the final database.

Twelfth run: global route
-------------------------

The twelfth run (4abbf0a) is the same as the eleventh up to the balance after
the last complete route, figure for figure. After it, hold repair put in 4
buffers, the antenna repair put in 500 jumpers and 1,766 diodes, and the
electrical repair then found 179 slew and 3 capacitance pins on the diode
nets and put in 121 buffers. The setup repair could not mend all 11 of its
endpoints (RSZ-0062). The last incremental route left 35 overflows in 7
gcells, at the north-west corner of ``u_bitbuf/u_ram_0`` and above its read
data pins, where the eleventh run's 2 stood.

.. list-table::
   :header-rows: 1

   * - at the routing gate
     - gate
     - eleventh run
     - twelfth run
   * - overflow
     - 0
     - 2
     - 35
   * - setup at ss
     - +0.15 ns
     - +0.047 ns
     - +0.116 ns
   * - slew pins
     - 0
     - 82
     - 22
   * - capacitance pins
     - 0
     - 4
     - 0
   * - antenna nets
     - not gated
     - 541
     - 17
   * - hold at ff, func / shift
     - +0.10 ns
     - +0.151 / +0.121 ns
     - +0.142 / +0.121 ns
   * - arrival spread at ss, ``clk_core`` / ``clk_pix``
     - 0.45 ns
     - 0.306 / 0.219 ns
     - 0.325 / 0.219 ns
   * - trunk nets with guides off met3 and met4
     - not gated
     - 166
     - 163

Marking the balance's nets as clocks before each incremental route changed the
trunk figure by 3 nets, so the router's choice of layers for them is not
settled by the signal type alone.

Twelfth run: detailed route
---------------------------

The twelfth run was routed in detail under ``ROUTE_GATE=measure`` (11
threads), since its global route missed the gate on overflow, setup and slew.
The router reached 0 violations in its passes, and the antenna rounds then
found 152, 12 and 3 nets and put in 737, 57 and 8 diodes, each with a full
pass of the router (2,132, 258 and 76 diodes in the eleventh run). The stage
took 2 hours 21 minutes against about three hours:

::

  report: 11_detail_route antenna_nets 2
  report: 11_detail_route router_violations 0
  report: 11_detail_route spef_opens: 0 of 93850 nets in pieces in .../11_detail_route.slow.spef

The global route's own antenna check counted 17 nets where the detailed route's
first check found 152, so the wires that the router lays differ enough from
the guides to matter for the ratio.

Twelfth run: ECO stage
----------------------

On the kit's extraction of the routed database, setup is -0.141 ns at ss, 0.257
ns below the global route's estimate (+0.116 ns), with hold at ff +0.122 ns, 88
slew pins and 1 capacitance pin. The ECO stage (49c9f73) added 8 cells and
resized 5, changing 42 nets, routed them with every clock net held and 0
router violations in 586 s, put diodes on 4 nets in its antenna round and
routed those in 569 s, again with 0 violations. No net at a changed cell had
a wire to put back (``wires_kept 0``). After the stage, on the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh run, ECO at 3fb3856
     - twelfth run, ECO at 49c9f73
   * - setup at ss
     - +0.012 ns
     - +0.071 ns
   * - hold at ff / ss
     - +0.100 / +0.478 ns
     - +0.121 / +0.530 ns
   * - slew / capacitance pins at ss
     - 116 / 0
     - 76 / 1
   * - arrival spread at ss, ``clk_core`` / ``clk_pix``
     - 0.512 / 0.278 ns
     - 0.462 / 0.257 ns
   * - worst register clock pin at ss
     - 0.195 ns
     - 0.224 ns
   * - antenna nets after the detailed route
     - 5
     - 2
   * - nets in pieces in the extraction
     - 0 of 93,736
     - 0 of 93,858
   * - cell area
     - 842,632 um2, 49.11%
     - 845,730 um2, 49.15%

What was not run
----------------

The twelfth run's final database has not been through sign-off or the own
checks, so its routing, DRC, LVS, antenna and slew figures stand only as the
flow reports them. The eleventh run's sign-off ran without the lock comparison
(second checkout) and without ``check-utilization``, ``scan-shift``,
``xcheck`` and the tests of the own checks. Neither run has met the routing
gate, and ``make signoff`` has not run from a clean checkout. The next causes
to work on are the crowding at the north-west corner of ``u_bitbuf/u_ram_0``
(overflow, the detoured scan enable net), the antenna nets that the detailed
route leaves, and the trunk nets that the global route puts off met3 and met4.

Twelfth run: final database, partial sign-off
---------------------------------------------

The final stage made the twelfth run's final database and GDS. ``signoff run
signoff/vdec.toml --only antenna,slack,electrical,clocks,routing,lvs`` was
started on it, and the own checks ran on the same database. The session ended
before the LVS group finished, and DRC was not run. The clocks group passes,
and the routing group has no miss left (the short of the eleventh run is gone
with 49c9f73), so its pending row was removed. What finished:

::

  OPEN  antenna      0 of 1 items passed, 262 s
  OPEN  electrical   13 of 19 items passed, 858 s
  PASS  slack        45 of 45 items passed, 858 s
  PASS  clocks       13 of 13 items passed, 1111 s
  FAIL  routing      6 of 7 items passed, 1361 s
          fail pending/*: nothing fails under the pending row vdec:routing: remove the row

.. list-table::
   :header-rows: 1

   * - check
     - eleventh run
     - twelfth run
   * - sign-off slack items
     - 45 of 45
     - 45 of 45
   * - slew pins at ss / tt / ff
     - 116 / 22 / 17, worst 3.59 ns
     - 76 / 0 / 0, worst 0.891 ns (a diode)
   * - capacitance pins at ss
     - 0
     - 1, ``u_bitbuf/u_ram_0/macro/dout1[0]`` at 29.9 fF against 27.56 fF
   * - antenna nets
     - 5
     - 2, ratios 728 and 1,880 on met1
   * - arrival spread at ss (own check)
     - 0.519 / 0.278 ns
     - 0.484 / 0.257 ns, pass
   * - worst clock pin at ss (own check)
     - 0.317 ns
     - 0.311 ns, pass
   * - worst register under a gate (own check)
     - 129.7 um
     - 129.7 um, pass
   * - trunk wire at the rule (own check)
     - 67.33%
     - 69.14% (87.01% away from pins), fail

The repairs after the last complete route took the detoured scan enable net
of ``u_ssd_3`` out of the slew misses, and the 76 left at ss are diodes and
buffer inputs on long nets, up to 0.891 ns. The one capacitance pin is an SRAM
read data output; its net has not been read yet.
