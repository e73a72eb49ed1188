Sign-off timing on the routed database of 98f9a5d
==================================================

The timing repair stage on the routed database had found 1,368 hold misses, up
to -1.354 ns, with the platform's extraction rules, and its repair could not
insert a single buffer. Before trusting those figures we ran sign-off's timing
groups on the same database, with its own extraction:

::

  signoff run signoff/vdec.toml --only timing   (odb set to 11_detail_route.odb)
  FAIL  slack   40 of 45 items passed
  FAIL  clocks  11 of 13 items passed
  FAIL  electrical  7 of 19 items passed

The items are in ``routed_signoff_timing_98f9a5d.txt``.

Extraction
----------

Sign-off extracts with the kit's own OpenRCX rules (max at ss, min at ff). The
platform's pattern rules, which the repair stage used, gave the wide-rule trunk
nets almost no wire capacitance. The same nets side by side:

.. list-table::
   :header-rows: 1

   * - net driver
     - platform rules (fF)
     - kit rules, max (fF)
   * - ``clk_core_port_buffer``
     - 8
     - 269
   * - ``clkbuf_0_clk_core``
     - 17
     - 188
   * - ``clkbuf_leaf_110_clk_core``
     - 36
     - 181

With the platform rules the clock arrived 2.3 ns early at ss on the trunks,
while the delay cells of the latency balance kept their delay, so the balance
looked wrong by that much and hold failed by up to 1.354 ns. With the kit's
rules hold passes in the functional mode at every corner (+0.193 ns at ss,
+0.088 ns at ff). The repair stage now extracts with the kit's rules.

What sign-off found
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup, func, ss
     - -0.723 ns, 89 endpoints, 19.9 ns in all
     - Transform to reconstruction, through a 1.15 ns clock-gate output slew on
       ``u_transform/output_clock`` and data nets that the flow's estimates had
       seen as shorter
   * - hold, shift, all corners
     - -0.852 ns at ss, 88 endpoints
     - Video timing registers (``active_timing`` to ``u_vout/timing``). They are a
       crossing in the functional mode, with no hold check, and on one clock in
       shift. The flow repairs hold in one mode only.
   * - recovery, shift, ss
     - -0.303 ns, 58 endpoints
     - ``rst_core_n`` reaches the registers directly in shift, through a buffer
       tree, 8 ns after the edge
   * - clock pin slew, typical
     - 206 ps against 150, 230 of 8,597 pins
     - Leaf nets of the transform's gated clocks
   * - slew and capacitance
     - 6,641 pins over 0.75 ns at ss, 64 over capacitance
     - Tie cells driving up to 321 pins (6.3 ns), the ``test_mode`` net on one
       buf_2 (case analysis keeps repair off it), and nets that the flow's
       estimates had seen as lighter
   * - port skew
     - passes, 0.477 ns against 0.5 at ss
     -

Fix
---

``flow/eco.tcl`` now extracts both corners with the kit's rules, splits the tie
cells (``repair_tie_fanout``), gives clock gates with more than 0.30 ns at their
output the four-times gate, runs ``repair_design`` with the case analysis on
``test_mode`` lifted, then repairs setup and hold. A trial of these steps on the
routed database, in a session without rerouting, read:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup, flow mode (ns)
     - -0.720
     - +0.009
   * - worst hold, flow mode (ns)
     - -0.002
     - +0.050
   * - pins over slew / capacitance
     - 6,641 / 64
     - 312 / 34
   * - tie cells added
     -
     - 742
   * - buffers added by ``repair_design`` / hold buffers
     -
     - 295 / 28

Hold in the shift mode needs a session of its own, because the flow reads one
mode a session (reading the shift SDC into a second mode of the same session
stopped on the input delays with reference pins). A new stage, 13_eco_shift
(``flow/eco_shift.tcl``), reads the shift mode on the functional repair's database
and repairs setup and hold there. Its steps, tried on the routed database of
98f9a5d in a session without rerouting, found 119 endpoints and took worst hold
in shift from -0.850 ns to +0.011 ns with 31 hold buffers. The shift recovery
path from ``rst_core_n`` (-0.301 ns in that session) was not repaired there.

The clock pin slew at typical needs the leaf nets split, which changes the
latency balance, so it waits for the next tree.

Runs of the repair stage
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - nets rerouted
     - where it stopped
   * - d055cfc (platform extraction)
     - none
     - ``global_route -end_incremental`` without ``-allow_congestion``: GRT-0116
   * - 167e293
     - 4,173
     - detailed route, iteration 0: DRT-1010 (non-orthogonal wire) on nets in
       the east strip
   * - b1beb77 (cells with rejoined pins counted too)
     - 9,947
     - the same, 43 nets; a scan of every stored wire found no diagonal segment
       on them (``diagonal_nets 0``)

The router refuses wires on nets that the repair did not touch. OpenROAD's issue
"Detailled Router complains about Non orthogonal Routes even though there aren't
any" reports the same message as false where stored wires hold vias. At 052a872
the stage clears the wires of the nets named in the messages and routes again,
up to three times. That run cleared 35 nets, then 12, and stopped at the third
attempt with some nets named again. Those were the nets with brackets in their
names, which the messages print escaped as the database stores them, and the
stage had looked them up without the escapes, so their wires were never cleared
(fdbb92d finds them). The run at fdbb92d then cleared 49 nets, 16 and stopped at
its third attempt on 8, only one of them named before, so the count falls with
each attempt; the stage now allows eight. The failing segments are short jogs of 0.3 to 0.7 um across
a track, near pins in the color, reorder and video output areas. The repair stage
had not finished a run when this record was written, and no routed figure after
repair exists.
