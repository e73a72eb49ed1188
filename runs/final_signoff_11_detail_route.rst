Full sign-off on the routed database before timing repair
=========================================================

The timing repair stages had not finished a run, so we ran the final stage
(flow/final.tcl: grid snap, fill, database, DEF and netlist, then extraction)
on 11_detail_route.odb of 98f9a5d, streamed the GDS as the Makefile does, and
ran the whole `signoff run` with `--record` on that database and GDS. This is
the first full sign-off of the routed block. Its figures are in
runs/signoff.csv, and the worst path of each group in
final_signoff_paths_11_detail_route.txt.

::

   SIGNOFF FAIL vdec (not signed off): 24 passed; failed: antenna, drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl
     - pass
   * - structure, crossings
     - pass, with the scan lockup latch, the status bits that are zero by
       specification and one scan_out port listed
   * - placement, macros, grid, power, ir, parasitics, corners
     - pass. Static IR drop 8.13 mV (0.45%) on VDD and 7.92 mV (0.44%) on VSS
       against 3%, with the supplies fed at the met5 strap ends on the west
       and east edges. Power 127.3 mW
   * - sdc, constrained, exceptions
     - pass
   * - routing, lvs
     - pass
   * - drc
     - fail: 26 met5 vertices off the grid (x.1b), see below
   * - antenna
     - fail: 4 nets, as the detailed route stage left them
   * - slack
     - fail: setup -0.723 ns at ss in func; hold -0.852, -0.360 and
       -0.269 ns at ss, typical and ff in shift; recovery -0.303 ns at ss in
       shift
   * - clocks
     - fail: 206 ps at typical on 230 of 8,597 register clock pins against
       150 ps. Port register skew passes
   * - electrical
     - fail: 6,641 pins over the slew limit and 64 over capacitance at ss

The failing groups are the ones that the repair stages are written for,
apart from clocks and drc. The misses are listed in signoff/pending.

Two earlier attempts at this run decided the final stage's order:

- With the final stage of 17d0aa7, which wrote the database after
  extraction, routing and drc both failed on 1,718 met3 wire ends below the
  minimum area (m3.6). The extractor rewrites the wires (repair_reroute.rst).
  With the database written first, routing passed and m3.6 was clean.
- The 26 off-grid met5 vertices lie at x = 3,035.733 um, where the VDD straps
  and the VDD pin shapes over them stop at the corner keep-out. The final
  stage pulled the straps onto the grid in this run, but not the pin shapes,
  which the stream draws on the same layer. It now snaps both (c25745d).
  `signoff run --only drc` on a final database made so from the same routed
  database passed every DRC item.

The project's own checks on that final database, with the final stage's
extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - `make check-skew`
     - FAIL: `clk_core` spreads 1.407 ns at ss and 0.475 ns at ff, `clk_pix`
       0.481 and 0.177 ns, against 0.6 ns
   * - `make check-clock-slew`
     - FAIL: 439 clock pins over 0.40 ns at ss (worst 1.633 ns, the clk_core
       branch to the pixel clock mux's test input, with its antenna diodes),
       44 at ff
   * - `make check-trunks`
     - FAIL: 84.20% of trunk wire on met3 and met4 at the wide rule
   * - `make scan-shift` on the final netlist
     - PASS: 8 chains of 1,074 to 1,075 flops shift as traced over 2,250
       cycles, 0 unknown and 0 mismatched bits

With sign-off's own SPEF files in place of the final stage's, check-skew and
check-clock-slew stopped on 29 clock net drivers without parasitics
(clock_split_019937/X first), so they ran on the final stage's extraction.

`make views` on the same final database wrote the GDS, LEF, netlist, the SDC of
each mode, and SPEF and Liberty timing models at ss and ff.

Not run here: the timing repair stages.
