Kamakura-VDEC design review
===========================

Before any RTL was written, the plan of ``vdec`` was read against the
requirements by reviewers who had no part in it. They worked concrete cases by
hand through the floorplan, the budgets, the clock and power plans and the
decoder's own hazards, and reported only faults that they could show. A second
reading of the plan followed, aimed at mode changes, resets and errors. The
tables below keep every case that held, the fix that is now in the
specification, and the test or run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 1920-wide picture with line 1 of each block row in fixed segments.
       Line 0 takes segments 127 down to 64, line 1 takes 0 to 63. At pixel
       1,024 line 1 needs segment 64, which still holds line 0 pixels 1,008
       to 1,023, so the writer stalls and the display underflows in every
       frame.
     - serious
     - Both lines take segments from one free pool and are kept as chains.
       Each segment carries the next segment of its chain in spare bits, and
       finished segments return through an asynchronous FIFO.
     - Bench run ``workload`` (1920 wide, display at 44.1 MHz, no underflow
       over several block rows and a frame boundary) and run ``underflow``
   * - R2
     - A macro turned a quarter turn puts its met4 ring sides parallel to the
       met5 straps, which then land a via on the ring only by chance.
     - serious
     - Macros are placed unrotated only (R0, MX, MY, R180), in three columns
       in data-flow order.
     - Floorplan check in CI (macro orientation), sign-off ``macros`` and
       ``grid``
   * - R3
     - A reset of one domain alone clears its end of the queue crossings.
       A core reset in mid-frame clears a Gray count while the pixel side
       samples it, and a pixel reset alone makes the core see 89 segments
       freed at once.
     - serious
     - Either reset flushes both ends of every crossing through a queue
       reset that is synchronized into each domain. The pixel timing
       generator stays on ``rst_pix_n`` alone.
     - Bench runs ``stream_reset``, ``reset_pix``, ``reset_both``,
       ``reset_sweep`` and ``reset_timing``, each at the minimum length and with an access in the
       first cycle after release
   * - R4
     - With the bit buffer full, a configuration packet for picture N+1 takes
       effect while 1,024 words of picture N are still buffered, so N's last
       block row decodes with the wrong rate control.
     - serious
     - The pending set is tagged with its bit buffer address and applied when
       the parser passes the tag. New video timing is loaded at the first
       frame start after the marked block.
     - Bench run ``config``
   * - R5
     - LANES of 5 or 7 gives 10 or 7 cycles a block, so cycles times lanes is
       50 or 49, over the limit of 48.
     - moderate
     - LANES takes only 4, 6 or 8.
     - Bench run ``workload`` prints cycles per block and lanes, and the
       sign-off goal holds their product
   * - R6
     - A register inside the funnel shifter loop gives one group every two
       cycles, 8 cycles a block, so eight lanes would reach 64.
     - moderate
     - The loop stays one cycle, aimed at 10 ns at placement, and is
       shortened by a look-ahead length decode if needed.
     - Placed timing report of the shifter path in runs/, and the workload
       figure
   * - R7
     - Macros in flush rows put one short edge's control pins against the
       core boundary, where they can be reached only from outside the core.
     - moderate
     - Columns stand 30 um inside the core edge, with 60 um channels between
       stacked macros.
     - Floorplan check in CI, and the global route overflow figure
   * - R8
     - The SRAM Liberty asks 0.04 ns on its address and mask pins, and
       buf_16 gives 0.046 ns at ss. A clock tree built to 0.40 ns at ss
       reaches about 0.26 ns at typical, over sign-off's 150 ps.
     - moderate
     - The flow uses a run-time Liberty copy without the 0.04 ns limit, and
       sign-off lists the pins under ``timing.macro_pin`` with that reason.
       The tree aims at about 0.23 ns at ss.
     - Sign-off ``electrical`` and ``clocks``

The plan's outline arithmetic, keep-out, pin counts, derates, half-cycle SRAM
read, port budgets, line buffer size, bit buffer read width, average
predictor, QP timing and static IR drop were checked in the same reading and
found sound.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two configuration packets back to back. The first is pending with tag
       T and holds ``in_ready`` low until the read address passes T, but the
       word at T comes after the second packet, so the input hangs. A
       remaining odd word also hangs a 64-bit read.
     - serious
     - Packets with the same tag merge into one pending set. Compressed words
       are always taken while the bit buffer has room, and only a header
       with another tag waits. A header at an odd address first writes a
       zero word, so every picture's data is whole mux words.
     - Bench runs ``config`` (two packets back to back, bit buffer full) and
       ``errors`` (odd address)
   * - S2
     - After a display underflow at line 400 the decoder goes on producing
       lines 400 to 719, and nothing realigns the queue, so every later
       frame starts in the middle of a picture with no further error.
     - serious
     - An underflow flushes the queue like a pixel reset. The core discards
       decoded blocks until the next picture's first block, and the display
       resumes at the first frame start after that picture's first segment
       is complete.
     - Bench run ``underflow``
   * - S3
     - ``rst_pix_n`` alone, with no configuration packet after it. The timing
       generator returns to its reset values, the flush clears the update
       request, and the 1920x720 timing is never loaded again.
     - serious
     - After every queue flush the core sends the active timing with the
       first picture that it writes. The pixel side restarts from its reset
       values and takes that timing before it shows the picture.
     - Bench runs ``reset_pix`` (no packet after the reset) and
       ``reset_sweep``
   * - S4
     - Picture B has other rate-control tables and predictor enables. The
       switch happens when the read address passes B's tag, while the last
       blocks of picture A are still in the shifters, lanes and
       reconstruction, which then use B's settings.
     - serious
     - The set is applied at B's first block, whose new configuration mark
       travels down the pipeline. Each stage uses the settings that travel
       with the block, or latches them from the mark.
     - Bench run ``config`` (tables, enables, bits per block and size changed
       between pictures)
   * - S5
     - ``rst_pix_n`` falls alone close to a ``clk_core`` edge. The queue
       reset clears the core side's free map at once, and the writer's stall
       changes inside the setup window of registers that are not in reset,
       so a block is dropped or taken twice.
     - serious
     - In the domain whose own reset is low the flush acts at once. In the
       other domain the request passes a two-flop synchronizer and acts as a
       synchronous clear, held until both sides have cleared.
     - Sign-off ``crossings`` (the raw resets reach only reset synchronizers,
       and the flush request enters a running domain through a two-flop
       synchronizer), bench runs ``reset_sweep``, ``stream_reset``,
       ``reset_pix`` and ``reset_timing``
   * - S6
     - The link is part-way through a compressed packet when ``rst_core_n``
       alone is pulsed. After release the receiver takes the next payload
       word as a header, which can load a false configuration or swallow the
       next real header.
     - serious
     - A core reset also restarts the link's packet stream. The link drops the
       packet that the reset cut, and the first word after release is a
       configuration packet header. The interface notes state the rule.
     - Bench run ``stream_reset`` (the link restarts with a configuration
       packet)

Zero-delay simulation cannot show S5, because the fault lies in an
asynchronous assertion that static timing does not time either. Its cover is
therefore the structure that the crossings check finds in the netlist. S6 is a
rule on the link layer, so the bench follows it and no run shows what a link
that breaks it would do.

Corrections after the first full pass
-------------------------------------

The corrections that followed the trial synthesis, the first routed database
and its sign-off run (specification, sections Floorplan and Clocks, and the
closure flow in ``flow/``) were read against the requirements in the same way,
by one reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A leaf built to 0.23 ns at ss reaches 0.1495 ns at typical (ratio
       0.65). Detailed routing adds about 10% of leaf wire, and the pin
       reaches 0.156 ns, over sign-off's 150 ps, while no stage after the
       route may touch the clock. Hold that enters the route at 0 ns goes
       negative by the estimate's error.
     - serious
     - Leaves are built to 0.20 ns at ss. Detailed routing starts only when
       the global route meets a gate: no overflow, setup at least +0.15 ns at
       ss, hold at least +0.10 ns at ss and ff in both modes, register clock
       pins at most 0.215 ns at ss (0.14 ns at typical), every other pin of
       the clock nets at most 0.36 ns at ss, and an arrival spread within
       0.45 ns. The ECO stage holds every clock net and fails if it changes
       one.
     - The gate lines of stage ``11_detail_route``, sign-off ``clocks``, and
       the own skew and clock slew checks on the routed database
   * - C2
     - A registered ``in_ready`` that only means "buffer not full" is high
       during a core reset, so a link that offers words during a 10-cycle
       reset completes 10 handshakes and loses them.
     - moderate
     - The ``in_ready`` register is cleared by the core reset and rises at
       the first edge after the synchronized release (edge 4 after
       ``rst_core_n`` rises).
     - Receiver unit bench, and the bench's stream runs (words offered during
       a core reset are not taken, the first word after each reset is taken
       at the stated edge)
   * - C3
     - (2.845 + 0.47) mm2 over 7.784 mm2 is 42.6%, while the freeze placement
       reports 45.95%, so the outline does not give 46% on the stated basis.
     - moderate
     - Utilization is every placed instance at detailed placement over the
       core less the keep-out, stated in the specification and used by both
       checks.
     - The floorplan check in CI and ``make check-utilization``
   * - C4
     - The queue writer's data registers for the four reorder macros sit at
       pin edges 1,850 um apart, so one gate for that bank drives a subtree
       the height of the column.
     - moderate
     - The tree stage clones each gate beside each cluster of its registers
       (within 130 um before legalization), every clone on the same enable,
       clock and ``scan_en`` nets.
     - ``make check-gate-radius`` (150 um, and every gate's test enable on
       ``scan_en``), seen to fail on the placement before cloning (72 gates)
       and on a moved clone; the scan shift simulation; sign-off ``equiv``

What is not covered yet
-----------------------

The bench runs at the lane count that the package sets (four) only, so R1 is
not run at six and eight lanes; the queue's unit bench ran 1920x16 pictures at
8, 12 and 6 cycles a block with no underflow. The bench runs named above pass
on the RTL and in CI (``bash .ci/run`` on a clean clone of commit 1c3f00c). The
placed shifter and reconstruction loops for R6 are in the record of the first
placement at four lanes (``runs/place_lanes4.rst``): the shifter loop arrives
at 9.96 ns against its 10 ns aim. The floorplan check covers R2 and R7 in
CI. The sign-off checks for R8 (``electrical``, ``clocks``) and S5
(``crossings``) need a routed database and have not run.
