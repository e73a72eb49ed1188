Kamakura-VDEC microarchitecture
===============================

These notes fix the signals between the units, so that each unit can be
written and tested on its own. Types come from ``vdec_pkg``. Every handshake
below is valid/ready: a transfer happens at a rising edge with both high, and
the sender holds its data while valid is high and ready low. All core-side
units run on ``clk_core`` and take ``reset_n`` (synchronous to the clock,
asserted asynchronously, from ``vdec_reset_sync``) and ``scan_enable`` (for
their clock gates).

Package
-------

.. code-block:: systemverilog

   typedef struct packed {
     logic [11:0]      width;          // PIC_WIDTH
     logic [10:0]      height;         // PIC_HEIGHT
     logic [9:0]       block_bits;     // BLOCK_BITS
     logic [15:0]      rc_init;
     logic [15:0]      rc_size;
     logic [2:0]       pred_enable;
     logic [6:0][15:0] rc_thresh;
     logic [7:0][2:0]  rc_qp;
   } decode_config_t;

   typedef struct packed {
     logic [11:0] width;
     logic [10:0] height;
     logic [7:0]  h_front;
     logic [7:0]  h_sync;
     logic [7:0]  h_back;
     logic [7:0]  v_front;
     logic [7:0]  v_sync;
     logic [7:0]  v_back;
     logic [1:0]  sync_pol;
   } video_timing_t;

   typedef struct packed {
     logic       picture_first;   // first block of a picture
     logic       picture_last;    // last block of a picture
     logic       new_timing;      // first block of a picture with a newly applied set
     logic       row_first;       // block row 0
     logic       column_first;    // block column 0
     logic       column_last;     // last block of its block row
     logic [3:0] valid_columns;   // columns inside the picture, 1 to 8
     logic [1:0] mode;            // mode after PRED_ENABLE
     logic [2:0] qp;
     logic [7:0] block_column;
   } block_info_t;

Coefficients, residuals and pixels of a block are packed arrays indexed
``[component][band or row][column]``, with component 0 Y, 1 Co, 2 Cg.

Front end
---------

``vdec_rx``
  Stream input, configuration registers and pending set.

  - from the port: ``in_data``, ``in_valid``, ``in_ready``. Words enter a
    two-entry buffer (``head_data``, ``tail_data``), and the packet logic
    works on ``head_data`` alone. ``in_ready`` is its own register, set to
    the inverse of the next ``tail_valid`` and cleared by ``reset_n``, so it
    is 0 in reset and 1 from the first edge after ``reset_n`` rises.
  - a head word is used (``take``) unless it is a configuration header with
    ``tag_passed`` set, or a compressed word with ``full`` or
    ``insert_pending`` high. A held head lets one more word into the tail,
    and ``in_ready`` falls at that edge. When the head is used the tail moves
    up and ``in_ready`` rises at the same edge.
  - ``pending_apply`` clears ``tag_passed`` at its edge, and a held header is
    used at the next edge.

  - to ``vdec_bitbuf``: ``write_valid``, ``write_data[31:0]``; from it
    ``write_address[10:0]`` (words written since reset, modulo 2,048) and
    ``full``.
  - to ``vdec_parser``: ``pending_valid``, ``pending_tag[10:0]``,
    ``pending_decode`` (``decode_config_t``), ``pending_timing``
    (``video_timing_t``); from it ``pending_apply`` (one-cycle pulse, the set
    has become active).
  - to ``vdec_status``: ``stream_error`` (one-cycle pulse).

``vdec_bitbuf``
  Two macros. ``read_available`` is high when at least two words lie between
  the read and write addresses. ``read_request`` takes the mux word at the read
  address and advances it by two; ``read_data[63:0]`` follows two cycles later
  with ``read_data_valid``. ``read_address[10:0]`` is visible to the parser.

``vdec_parser``
  Picture and block counters, the mux word request order of the
  specification, the step control of the four substream decoders, the
  configuration switch, and block assembly. A step happens when every
  decoder that takes part holds at least 60 bits (38 for substream 0) and the
  request queue has room. Requests enter a queue of substream numbers, and the
  bit buffer serves it in order, one mux word a cycle.

  - to ``vdec_bufmodel``: ``block_valid`` with ``block_bits[9:0]``,
    ``qp_offset[1:0]``, ``picture_first``; back ``qp[2:0]`` for the next block
    and the picture's ``underflow`` and ``overflow`` flags.
  - to the transform: ``coef_valid``, ``coef_ready``,
    ``coef_data[2:0][1:0][7:0][11:0]`` (band, k), ``coef_info``
    (``block_info_t``).
  - to ``vdec_reorder``: ``timing`` (``video_timing_t`` of the newest applied
    set); back ``timing_taken``, a pulse when the writer has latched it. A new
    set is not applied while the previous one's timing has not been taken.
  - to ``vdec_status``: ``picture_done`` pulse with ``picture_flags[4:0]``
    (bit 0 buffer underflow, 1 buffer overflow, 2 mode error, 4 new
    configuration; bit 3 is filled by the status unit).

``vdec_ssd``
  Parameter ``SUBSTREAM`` (0 to 3). A 192-bit bit buffer with a funnel
  shifter. ``fill_valid`` with ``fill_data[63:0]`` appends a mux word;
  ``clear`` empties it at a picture start. ``level[7:0]`` counts the bits held.
  The current field is decoded combinationally at the read position:
  ``field_length[5:0]``, and either ``mode[1:0]``, ``qp_offset[1:0]``
  (substream 0) or ``values[3:0][11:0]`` (groups, registered: they follow one
  cycle after the ``step`` that consumes them). ``step`` consumes the
  field. The position, shift, length and next position form the
  one-cycle funnel shifter loop.

``vdec_bufmodel``
  Fullness, rate-control index and QP, underflow and overflow flags.

Back end
--------

``vdec_transform``
  Holds LANES instances of ``vdec_lane`` and hands each lane one residual a
  cycle: 48/LANES cycles a block. Input is the coefficient block with its info
  (QP in the info); output ``residual_valid``, ``residual_ready``,
  ``residual_data[2:0][1:0][7:0][11:0]`` (row, column), ``residual_info`` and
  ``residual_select`` (``predict_select_t``). The output register decodes the
  predictor select from the block info with ``vdec_pkg::predict_select`` and
  holds the flags beside it, so they change exactly when ``residual_info``
  does.

``vdec_lane``
  ``D = q << QP`` for the 16 coefficients of one component, then one output
  ``R[r][n]`` of the specification a cycle. Its adders are parallel-prefix
  adders.

``vdec_recon``
  Prediction, residual add and clamp for the whole block in one cycle, with
  the left columns fed back. Reads the pixels above from ``vdec_linebuf``
  ahead of the block, and writes the block's second line after it. Output
  ``pixel_valid``, ``pixel_ready``, ``pixel_data[1:0][7:0][31:0]`` (row,
  column, YCoCg-R as stored in the line buffer), ``pixel_info``.

  The predictor select comes in decoded (``residual_select``), because the
  flags fan out to all 24 prepare adders and a decode here would lengthen
  the feed-forward path from the transform output register. The block info
  still gives the line buffer row and is passed on with the pixels. Each
  prepare adder forms the operand X + Y + Z + c, and the loop adds the left
  value to it:

  ===============  ======================================================
  Flag             Effect
  ===============  ======================================================
  ``use_middle``   X is the middle value (512 for Y, 0 for Co and Cg)
  ``use_corner``   X is A[0], the pixel above column 0
  ``use_above``    X is the pixel above
  ``add_above``    Y is the pixel above (average prediction in column 0)
  ``average``      Z is the residual doubled, c is 1, and the loop halves
                   its sum
  ``fixed``        The loop adds no left value
  ===============  ======================================================

  Without any of the first three flags X is 0, and without ``add_above``
  Y is 0. The decode rule is written only in ``vdec_pkg``, and the unit
  testbenches use the same function.

``vdec_linebuf``
  Four macros; read and write ports of 8 pixels a block, two per macro.

``vdec_color``
  ``rgb_valid``, ``rgb_ready``, ``rgb_data[1:0][7:0][29:0]`` (row, column),
  ``rgb_info``.

Queue and pixel side
--------------------

``vdec_reorder``
  Core side: queue writer with the free map, look-ahead allocation, the two
  chains, completion counts, the timing update request, the discard state
  after a flush, and the queue flush handshake. Pixel side: chain reader,
  segment return FIFO writer, underflow detection. Reads ``rgb_*`` and
  ``timing``; gives ``vdec_vout`` two pixels a clock on request.

``vdec_vout``
  Video timing counters, frame start, picture start decision, output
  registers for ``pix_*``.

``vdec_status``
  Four-entry FIFO, picture and underflow counts, the lost-word bit, the
  ``st_*`` port. A display underflow arrives from the pixel side as a level
  request through a two-flop synchronizer, held until the core has answered
  with the flush, and the core counts its rising edge. A toggle would not do,
  because a pixel reset that clears it would look like an event.

Resets and flush
----------------

``vdec`` holds one ``vdec_reset_sync`` for each domain, and ``vdec_flush``
takes the synchronized resets of those two instances. In test mode the
reset synchronizers pass the raw resets and ``vdec_clock_mux`` gives the pixel
domain ``clk_core``.
