Repair stage reroute and the extracted wires
============================================

Every run of the timing repair stage (12_eco) before this one stopped in its
detailed route with DRT-1010 on nets that the repair had not touched:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.53, 1005.55) end=(28.98, 1005.89), layer met2 on net net18231
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3416.42, 1159.06) end=(3416.19, 1159.74), layer met3 on net pix_data[42]

Clearing the named nets and routing again named 49, 16, 8 and then 36 new
nets in four attempts (run at 8d52f03), so the count was not falling. Each
attempt names only the nets that the router's threads meet before the error
stops them.

Cause
-----

The stage extracted the routed database in its own session before the repair.
The extractor rewrites every wire as ordered paths of several points, and the
router reads a turn that is followed by an extended point as one segment from
the first point to the last. We read the wires of 11_detail_route.odb with a
short OpenROAD script, before and after `extract_parasitics` with the kit's
max rules:

.. list-table::
   :header-rows: 1

   * - wires
     - nets with paths of more than two points
     - nets with an extended point after a turn
   * - as the router wrote them
     - 0
     - 0
   * - after extraction
     - 52,160
     - 525

All eight nets of the third attempt are among the 525.

The same rewrite also reached the hand-off. A full `signoff run` on a trial
final database (fill and extraction on 11_detail_route.odb, with the final
stage's script of 17d0aa7) failed `routing` and `drc` on 1,718 met3 wire ends
below the minimum area (m3.6, 0.240 um2), while `signoff run --only routing`
on 11_detail_route.odb itself passed all six items.

Fix
---

- The routed database is extracted by flow/extract.tcl, in a session of its
  own, and 12_eco reads those SPEF files.
- 12_eco and 13_eco_shift write their database before they extract, so that
  the next stage routes on the router's own wires.
- The final stage writes its database, DEF and netlist before it extracts.
- The reroute also clears the nets of a cell whose pin the router finds no
  access point for (DRT-1231). The first run with the fix stopped there, on
  one pin of a register in the receiver that the repair had not moved.

Incremental route of the changed nets
-------------------------------------

With the wires read correctly (run at 9a44213), the route of the 9,947 nets
that the repair changed started from 40,619 violations, fell to 15,916 by the
fifth iteration and then stayed at 15,887 to the 64th, each late iteration
taking about 15 s:

::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0   1305      0    467      0   3549      0    246
   Short                3   4152      3   2902      2   1969      9   1233

Of the 15,629 entries in the router's report, 11,836 name two nets and 107 a
net and a cell. They touch 7,287 nets. The nets named most are the supplies
(VDD 220, VSS 290) and the clock nets, which carry the wide rule
(clknet_4_2__leaf_clk_core 100, clknet_2_1_0_pixel_clock 100). The run was
stopped in its antenna rounds.

The repair stage now routes every signal net again from the global route, as
the detailed route stage does, and 13_eco_shift locks every cell that kept
its master and place while it legalizes its new cells, so that its route
stays near the repair.

The same trial sign-off run found 26 met5 vertices off the 5 nm grid (x.1b):
the 13 VDD straps that stop at the corner keep-out, whose edge lies at a sixth
of the block height (1,898.333 um). The final stage now pulls those strap ends
back onto the grid. The floorplan still places the keep-out's edge off the grid.

Full detailed route
-------------------

The run at 7da2ff8 routed every signal net again from the incremental global
route. Its first detailed route went from 49,393 violations at the first
iteration to 0 in 43 minutes at eight threads, close to the detailed route
stage's own 49,917 and 70 minutes. Antenna repair then found 98 nets over the
ratio and inserted 653 diodes, and the next detailed route stopped at once:

::

   [ERROR DRT-0352] Input route guides are congested.

The incremental global route runs with -allow_congestion, and antenna repair
writes the guides back with their congestion marks, which the router refuses.
The routed database was not saved before the antenna rounds, so the run was
lost. The stage now clears the marks after each antenna repair, since the
router had routed the same guides to no violation.

With the marks cleared (run at a83ff8d), the first detailed route again ended
at 0 violations, antenna repair inserted 653 diodes on 98 nets, and the route
that followed went from 6,507 violations to 0. The next check found 5 nets
over the ratio, and the second round inserted 70 diodes. A third round inserted 20
diodes, and the stage ended with 0 router violations and 1 net over the
ratio. Its own timing, with the final extraction of its wires, is worse than
before the repair, because the repair was judged on the old wires and the
full reroute laid new ones:

::

   report: 12_eco setup_slack_clk_core -2.397
   report: 12_eco setup_tns -646.957
   report: 12_eco hold_slack_fast -0.075
   report: 12_eco after slew_violations 2220 capacitance_violations 76

Setup at ss was -0.720 ns on the routed database before the stage. A repair
round on the rerouted database is the next step; 13_eco_shift was started on
this database and has not finished.
