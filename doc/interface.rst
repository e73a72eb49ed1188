Kamakura-VDEC interface
=======================

``vdec`` talks to the link layer on the west edge and to the video output port
on the east edge. The link layer sends compressed video and configuration
packets on a 32-bit valid/ready stream and takes status words back on a second
one, both on ``clk_core``. Decoded pixels leave on the east edge, two a clock
on ``clk_pix``, with sync and data enable. Each clock domain has its own
asynchronous reset. These notes give what is seen at the ports and in the
configuration registers, and what happens where two requests meet on one
resource. The coding of the compressed data is in the specification
(*Kamakura-VDEC specification*, section Compressed pictures).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 12 20 20 10

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - in reset
   * - ``clk_core``
     - in
     - 1
     - 13.333 ns
     - west, mid-height
     -
     -
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - west
     - 13.333 ns to every register
     -
   * - ``in_data``
     - in
     - 32
     - ``clk_core``
     - west
     - input 5.3 ns
     -
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - input 5.3 ns
     -
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - output 5.3 ns
     - 0
   * - ``st_data``
     - out
     - 32
     - ``clk_core``
     - west
     - output 6.7 ns
     - 0
   * - ``st_valid``
     - out
     - 1
     - ``clk_core``
     - west
     - output 6.7 ns
     - 0
   * - ``st_ready``
     - in
     - 1
     - ``clk_core``
     - west
     - input 6.7 ns
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - west, south of the streams
     - held in every mode
     -
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - west, south of the streams
     - held in every mode
     -
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - west, south of the streams
     - input 8 ns in shift
     -
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - west, south of the streams
     - output 8 ns in shift
     - 0
   * - ``clk_pix``
     - in
     - 1
     - 22.676 ns
     - east
     -
     -
   * - ``rst_pix_n``
     - in
     - 1
     - asynchronous
     - east
     - 13.333 ns to every register
     -
   * - ``pix_data``
     - out
     - 60
     - ``clk_pix``
     - east, south of the keep-out, in bit order
     - output 10.2 ns
     - 0
   * - ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - out
     - 1 each
     - ``clk_pix``
     - east, south of the keep-out
     - output 10.2 ns
     - 0

The value in reset is held while the reset of the port's own domain is low:
``rst_core_n`` for the ``in_``, ``st_`` and scan ports, ``rst_pix_n`` for the
``pix_`` ports. In the RTL ``scan_out`` is tied low. Once the chains are
stitched it shows the last register of each chain, which has a meaning in
shift mode only.

Budgets
~~~~~~~

A budget is the time that the outside takes of the period, counted from the
mean clock arrival at the port registers. An input arrives at most that long
after the clock edge, and an output must be stable that long before the next
edge. Minimum delays are 0 ns at every port, so every port register holds
against an outside with no delay.

.. list-table:: Time left inside the block
   :header-rows: 1

   * - interface
     - period
     - budget
     - inside, less setup uncertainty
   * - stream input
     - 13.333 ns
     - 5.3 ns (40%)
     - 13.333 - 5.3 - 0.40 = 7.63 ns
   * - status stream
     - 13.333 ns
     - 6.7 ns (50%)
     - 13.333 - 6.7 - 0.40 = 6.23 ns
   * - pixel output
     - 22.676 ns
     - 10.2 ns (45%)
     - 22.676 - 10.2 - 0.68 = 11.80 ns
   * - scan ports in shift
     - 40 ns
     - 8 ns
     - 40 - 8 - 0.40 = 31.6 ns

``test_mode`` is a static pin, held at 0 in functional use and at 1 by the
tester. ``scan_en`` is held at 0 in functional use and is timed only in the
flow, since each sign-off mode fixes it. In shift mode the functional ports are
held by the tester and take the same 8 ns as the scan ports.

Stream input
------------

A word moves on a rising edge of ``clk_core`` at which ``in_valid`` and
``in_ready`` are both high. The link holds ``in_data`` while ``in_valid`` is
high and ``in_ready`` low, and it may keep ``in_valid`` high for any number of
cycles while ``in_ready`` is low. Packets, their header word and their types
are given in the specification (*Kamakura-VDEC specification*, sections Stream
input and Configuration).

``in_ready`` is the output of a register on ``clk_core``. No path runs from
``in_data`` or ``in_valid`` to ``in_ready``, or to any other output, within a
cycle, so the two 5.3 ns budgets are independent and the link may derive
``in_valid`` from ``in_ready`` without closing a loop.

Every word that is taken enters a two-word buffer, and the receiver works on
the older word in it. A word that can be used leaves the buffer at the edge
after it entered, so a stream with nothing held moves one word at every edge
and ``in_ready`` stays high. A word is held at the buffer output in two cases:

- a compressed data word, while the bit buffer holds 1,024 words or the
  alignment word of a configuration header (*Kamakura-VDEC specification*,
  section Configuration) is still waiting for room;
- a configuration header, while a pending set exists and a compressed word has
  been written since that set's header.

Configuration payload words, words of unknown packets and data headers are
never held. ``in_ready`` is low exactly when the buffer holds two words, and
during and after a core reset as given below. Seen from the link:

.. list-table:: ``in_ready`` outside reset
   :header-rows: 1

   * - case
     - what the link sees
   * - nothing held
     - ``in_ready`` high, one word taken at every edge at which ``in_valid`` is
       high
   * - word W taken at edge k is held, the link offers the next word at once
     - the next word is taken at edge k + 1, and ``in_ready`` reads 0 from
       edge k + 2 until W leaves
   * - word W is held and the link offers nothing after it
     - ``in_ready`` stays high, and reads 0 from the edge after the one that
       takes the next word
   * - W leaves the buffer at edge m
     - ``in_ready`` reads 1 again at edge m + 1, and the word that the link
       holds is taken there

So ``in_ready`` falls only after an edge at which a word was taken, at most
two words are taken past a held word, and whenever a word is refused the two
words taken last are both in the buffer, the older of them held. No word is
lost or taken twice.

A configuration header with another tag is the usual case. It is taken at
edge k, the word after it at edge k + 1, and ``in_ready`` reads 0 from edge
k + 2 until the pending set has become active and the header has left the
buffer. With the bit buffer full, its normal state while a picture streams,
``in_ready`` falls and rises as the decoder reads mux words, and on average
one compressed word is taken for each word read.

In reset
~~~~~~~~

``in_ready`` is cleared asynchronously when ``rst_core_n`` falls and stays low
while it is low, so no word is taken during a core reset. Words still in the
buffer are discarded with the packet that the reset cuts.

Edges are counted from edge 1, the first rising edge of ``clk_core`` after
``rst_core_n`` rises. The two stages of the core reset synchronizer take the
release at edges 1 and 2, the receiver leaves reset after edge 2, and the
``in_ready`` register is set at edge 3. ``in_ready`` therefore reads 0 at
edges 1 to 3 and 1 at edge 4, and a word that the link offers in any cycle
from the release on is taken at edge 4. A release that falls within the
recovery time of edge 1 may be taken one edge later, which moves every step by
one (first word at edge 5). In test mode the synchronizer is bypassed, and
``in_ready`` is set at edge 1.

Configuration registers
-----------------------

A configuration packet writes the pending set, which becomes active at the
start of the picture that follows it in the stream. Registers that no packet
writes keep their value from the previous set. Every register returns to the
value below after a core reset.

.. list-table:: Configuration registers
   :header-rows: 1

   * - address
     - name
     - bits
     - range
     - after core reset
   * - 0x00
     - ``PIC_WIDTH``
     - 12
     - 8 to 1,920, even
     - 1,920
   * - 0x01
     - ``PIC_HEIGHT``
     - 11
     - 2 to 1,024, even
     - 720
   * - 0x02
     - ``BLOCK_BITS``
     - 10
     - 16 to 1,023 (bits per block, 16 x bits per pixel)
     - 128
   * - 0x03
     - ``RC_INIT``
     - 16
     - 0 to ``RC_SIZE``
     - 4,096
   * - 0x04
     - ``RC_SIZE``
     - 16
     - 256 to 65,535
     - 16,384
   * - 0x05
     - ``PRED_ENABLE``
     - 3
     - bit 0 left, bit 1 above, bit 2 average
     - 0b111
   * - 0x08 to 0x0E
     - ``RC_THRESH0`` to ``RC_THRESH6``
     - 16
     - any
     - 1,024 x (k + 1)
   * - 0x10 to 0x17
     - ``RC_QP0`` to ``RC_QP7``
     - 3
     - 0 to 7
     - k
   * - 0x20
     - ``H_FRONT``
     - 8
     - 1 to 255 pixel clocks
     - 8
   * - 0x21
     - ``H_SYNC``
     - 8
     - 1 to 255 pixel clocks
     - 16
   * - 0x22
     - ``H_BACK``
     - 8
     - 1 to 255 pixel clocks
     - 16
   * - 0x23
     - ``V_FRONT``
     - 8
     - 1 to 255 lines
     - 5
   * - 0x24
     - ``V_SYNC``
     - 8
     - 1 to 255 lines
     - 5
   * - 0x25
     - ``V_BACK``
     - 8
     - 1 to 255 lines
     - 5
   * - 0x26
     - ``SYNC_POL``
     - 2
     - bit 0 hsync active high, bit 1 vsync active high
     - 0b11

The values after reset give 1920x720 at 60 Hz: 1,000 pixel clocks a line and
735 lines a frame at 44.1 MHz.

A write to an address outside the map is ignored and sets the stream error
flag. A value is cut to the register's width first, and a value outside its
range is then replaced by the nearest value in range. For ``PIC_WIDTH`` and
``PIC_HEIGHT`` an odd value is rounded down to the even value below it. The
range of ``RC_INIT`` is checked against the ``RC_SIZE`` of the same set, after
every write of the packet has been taken.

Status stream
-------------

Status words leave on ``st_data``, ``st_valid`` and ``st_ready``. A word moves
on a rising edge of ``clk_core`` at which ``st_valid`` and ``st_ready`` are
both high, and ``st_data`` holds still while ``st_valid`` is high and
``st_ready`` low, and ``st_valid`` stays high until the word is taken. The status stream never stalls decoding.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - code
   * - 27:16
     - count
   * - 15:0
     - detail

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - event
     - count
     - detail
   * - 1
     - picture decoded, after the buffer model has taken its last block
     - picture number since core reset, from 0, modulo 4,096
     - bit 0 buffer underflow, bit 1 buffer overflow, bit 2 mode error,
       bit 3 stream error since the previous picture, whether or not its
       word entered the FIFO, bit 4 new
       configuration applied at this picture, bit 15 words lost
   * - 2
     - display underflow
     - display underflows since core reset, from 1, modulo 4,096
     - bit 15 words lost, other bits zero

Detail bits that the table does not name are zero. Words wait in a four-entry
FIFO. When it is full a new word is dropped, and the next word that enters has
bit 15 set. The counts go on through dropped words, so the count fields show
how many were lost.

Resets at the ports
-------------------

Both resets are asserted asynchronously and released on their own clock. Each
must be held low for at least the minimum length in the specification
(*Kamakura-VDEC specification*, section Resets), with both clocks running. The
specification gives what each reset does inside the block. At the ports:

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_core_n`` low
     - after ``rst_core_n`` is released
     - ``rst_pix_n`` low, and after its release
   * - ``in_ready``
     - 0
     - 0 at edges 1 to 3 after the release, 1 from edge 4
       (see `In reset`_)
     - follows its rules, and decoding goes on
   * - ``st_valid``
     - 0
     - 0 until the first event, with counts from zero
     - follows its rules, and a display underflow is not reported
   * - ``pix_*``
     - the timing keeps running, and frames are blank
     - blank frames until a picture decoded after the reset is shown
     - all 0 while low, then blank frames in the reset timing from the
       first line of the vertical front porch, whose first clock is at the
       ports from edge 6 after the release, until the next picture is shown

"Blank" means that ``pix_de``, ``pix_hsync`` and ``pix_vsync`` follow the
timing and ``pix_data`` is zero. Edges of ``clk_pix`` are counted as for
``in_ready`` (see `In reset`_), from the first rising edge after ``rst_pix_n``
rises. A transfer offered in the first cycle after
a core reset is held by the link until ``in_ready`` is high, and is then taken
at edge 4. A transfer offered in the first cycle after a pixel reset is not
affected. After a core reset the link restarts its packet stream with a
configuration packet header, and drops the packet that the reset cut.

Requests that meet on one resource
----------------------------------

Configuration against buffered data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet usually arrives while the bit buffer is still full of
the previous picture. The packet's header is taken at once, and the pending
set is tagged with the bit buffer write address (compressed words since core
reset, modulo 2,048). The set becomes active when the parser starts a picture
and every word before the tag has been read. Blocks of the previous picture
that are still in the pipeline finish with their own settings, because every
stage takes the new set from the picture's first block.

- Compressed words are taken whenever the bit buffer holds fewer than 1,024
  words, whether or not a set is pending.
- A second configuration header merges its writes into the pending set when
  no compressed word has been written since that set's header. Any other
  header is held (``in_ready`` low) until the pending set has become active.
- A configuration header that arrives at an odd write address makes the
  receiver write one zero word into the bit buffer, set the stream error flag,
  and tag the set with the even address that follows. The zero word takes a
  place in the bit buffer like a compressed word.
- A core reset discards a pending set. A pixel reset does not touch it.

Two configuration packets back to back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two packets with no compressed word between them have the same tag, so both
are accepted at once and merged into one pending set. Their writes are applied
in stream order, and a later write to a register replaces an earlier one. The
picture that follows carries one new configuration mark, and its status word
has bit 4 set once. Any number of packets in a row are handled the same way.

Line buffer read and write of one pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer holds the last line of the previous block row, one word per
pixel column (filled columns too). For each block the reconstruction unit
reads the eight words above the block and then writes the block's second line
over the same eight words. The read of the pixels above a block always comes
before the write of that block's second line, and the two never address the
same word in one cycle. The next block row therefore reads the line that the
current row wrote. Blocks of the first block row use no pixels from the line
buffer, since the edge rules of the specification replace them.

Queue segment write against read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core writes a segment of the reorder queue and the pixel side reads it, in
different clock domains. The pixel side reads a segment only after the
completion count of its chain has crossed and shows it complete, and the core
writes only into segments that the free map shows free. A segment becomes free
again only when its number has come back through the return FIFO, after the
pixel side has read its last pixel. A write and a read of one segment at the
same time cannot occur. The core stalls when no segment is free, and the
pixel side never waits.

Status FIFO full against a new event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event that finds the status FIFO full is dropped, its count is still
advanced, and the next word that enters the FIFO has bit 15 set. A word that
leaves on the port in the same cycle makes room first, so an event that meets
a transfer is not dropped. A picture word and a display underflow word raised
in the same core cycle both enter, picture word first, if the FIFO has room
for both. If it has room for one, the picture word enters and the underflow
word is dropped.

Display underflow against a running picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the display needs a pixel in a segment that is not complete, the rest of
that frame is blank and a display underflow word is sent. The queue is
flushed: the core discards decoded blocks until the first block of the next
picture, which is written with the active video timing. Decoding is not
disturbed, so every picture still gets its status word, including the
pictures whose blocks are discarded. The display resumes at the first frame
start after that picture's first segment is complete, so every later frame
again begins at line 0 of a picture. A frame that starts with no picture
ready is blank and is not an underflow.
