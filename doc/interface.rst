SPU interface
=============

This chapter specifies what is seen at the ports and registers of ``spu``:
the port list, the register map, the stamp-table entry, the two packet
formats, the resets and the outcome wherever two requests meet on one
address or resource. A testbench written from this chapter alone can check
the block.

Ports
-----

Every input is sampled on the rising edge of the clock named in the table.
Every output changes only after a rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 10 28 6 10 46

   * - side
     - port
     - dir
     - clock
     - meaning
   * - west
     - ``cam_clk0`` .. ``cam_clk3``
     - in
     -
     - camera clock, 12.5 MHz, from the camera deserializer
   * - west
     - ``cam_rst_n0`` .. ``cam_rst_n3``
     - in
     - async
     - camera reset, active low
   * - west
     - ``cam_data0[15:0]`` .. ``cam_data3[15:0]``
     - in
     - ``cam_clkN``
     - pixel value
   * - west
     - ``cam_valid0`` .. ``cam_valid3``
     - in
     - ``cam_clkN``
     - the pixel, markers and parity are valid in this cycle
   * - west
     - ``cam_line0`` .. ``cam_line3``
     - in
     - ``cam_clkN``
     - the pixel is the last of its line
   * - west
     - ``cam_frame0`` .. ``cam_frame3``
     - in
     - ``cam_clkN``
     - the pixel is the last of its frame (the camera also raises
       ``cam_lineN`` with it)
   * - west
     - ``cam_parity0`` .. ``cam_parity3``
     - in
     - ``cam_clkN``
     - even parity: the XOR of ``cam_dataN``, ``cam_lineN`` and
       ``cam_frameN``
   * - east
     - ``stamp_data[31:0]``, ``stamp_valid``, ``stamp_last``
     - out
     - ``core_clk``
     - stamp packet stream
   * - east
     - ``stamp_ready``
     - in
     - ``core_clk``
     - the downlink compressor takes a word
   * - north
     - ``guide_data[31:0]``, ``guide_valid``, ``guide_last``
     - out
     - ``core_clk``
     - guide packet stream
   * - north
     - ``guide_ready``
     - in
     - ``core_clk``
     - the attitude-control neighbour takes a word
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``host_clk``
     - register request
   * - south
     - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``host_clk``
     - register acknowledge and read data
   * - south
     - ``core_clk``, ``host_clk``
     - in
     -
     - core clock (75 MHz, or 100 MHz in the faster grade) and host clock
       (50 MHz)
   * - south
     - ``core_rst_n``, ``host_rst_n``
     - in
     - async
     - core and host resets, active low
   * - south
     - ``scan_mode``, ``scan_en``
     - in
     - static / ``test_clk``
     - test mode and scan shift enable; both 0 in functional operation
   * - south
     - ``scan_in[7:0]``
     - in
     - ``test_clk``
     - scan chain inputs
   * - south
     - ``scan_out[7:0]``
     - out
     - ``test_clk``
     - scan chain outputs

Camera input
~~~~~~~~~~~~

A camera presents a pixel by raising ``cam_validN`` for one ``cam_clkN``
cycle. Pixels of a line come in column order, lines of a frame in row order.
Gaps between valid cycles are allowed anywhere. Each line must take at
least 256 ``cam_clkN`` cycles from its first pixel to the first pixel of the
next line, and a frame must be followed by at least one such line time
without pixels (the frame blanking). The block counts rows and columns
itself from the markers. The first pixel after a frame marker is row 0,
column 0.

A pixel whose parity does not match has a parity error. The pixel keeps its
place in the line. A marker pixel with a parity error is treated as the
marker that it carries, and it also stops the frame (see `Frame checks`_).

Streams
~~~~~~~

``stamp_*`` and ``guide_*`` are valid/ready streams. A word moves in a
``core_clk`` cycle in which both ``valid`` and ``ready`` are high. ``last``
marks the final word of a packet. Once ``valid`` is high it stays high, with
data and ``last`` unchanged, until the word moves. ``ready`` may change in
any cycle and may be high without ``valid``. The outputs are driven straight
from flip-flops.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``host_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and (for a
   write) ``reg_wdata`` stable. They must stay stable until ``reg_ack``
   rises.
2. The block performs the access and raises ``reg_ack``. On a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise the next request in the
   cycle after it sees ``reg_ack`` low.

``reg_rdata`` is 0 while ``reg_ack`` is low. An access takes at most 11
``host_clk`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack``,
and a write to a table word 1 at most 13, at both speed grades. The port never
acknowledges while ``host_rst_n`` or ``core_rst_n`` is asserted (see
`Resets`_).

Registers
---------

``reg_addr`` selects a 32-bit register. Addresses not listed read 0 and
ignore writes. Bits not listed read 0 and ignore writes. Every register is
cleared by the core reset, except where the table says otherwise. W1C bits
are cleared by writing 1 to them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - addr
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x53505531
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] global enable; [4+N] enable of camera N
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - [0] a table write was refused (W1C); [4+N] camera N is processing
       frames (RO)
   * - 0x03
     - ``FLAGS``
     - W1C
     - eight sticky flags for each camera, at bits [8N+7:8N] (table
       below)
   * - 0x04 + N
     - ``GEOMETRY``\ N
     - RW
     - [11:0] pixels per line; [27:16] lines per frame. ``GEOMETRY``\ N is
       written while camera N is not processing; a write while it processes
       takes effect at once, and the outcome for the frame in progress is
       not specified
   * - 0x08
     - ``CADENCE``
     - RW
     - [11:0] ``cadence_blocks``, 1 to 3,640 blocks of ten exposures (0
       counts as 1). A write takes effect at each camera's next block end:
       a cadence ends at the first block end whose block is ``CADENCE`` - 1
       or later
   * - 0x09
     - ``APID``
     - RW
     - [10:0] APID of stamp packets; [26:16] APID of guide packets
   * - 0x0A
     - ``TABLE_ADDR``
     - RW
     - [8:0] stamp-table word address (entry x 2 + word)
   * - 0x0B
     - ``TABLE_DATA``
     - RW
     - reads or writes the table word at ``TABLE_ADDR``, after which
       ``TABLE_ADDR`` increments by one (511 wraps to 0)
   * - 0x0C + N
     - ``CAMERA``\ N
     - RO
     - [3:0] exposure in the block (0 to 9); [15:4] block in the cadence;
       [31:16] cadences completed since the camera was enabled (low 16
       bits). Each processed frame's end steps them, the stop's included
       (see `Enables`_), and they hold while the camera is stopped
   * - 0x10
     - ``CAPABILITY``
     - RO
     - [7:0] ``ROW_WINDOWS``; [15:8] stamp-table entries less one (255)
   * - 0x11
     - ``GUIDE_LOST``
     - RO
     - [8N+7:8N] frame ends of camera N that the guide framer did not take,
       modulo 256 (see `Guide packets`_)

The stamp table is an SRAM. It is not cleared by any reset, and it holds
arbitrary data after power-up or a scan test. ``TABLE_ADDR`` and
``TABLE_DATA`` are the only way to it.

Camera flags, bit k of the byte of camera N in ``FLAGS``:

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - k
     - name
     - set when
   * - 0
     - line length
     - a line of the camera ends at another column count than
       ``GEOMETRY``\ N gives, or runs past it
   * - 1
     - frame height
     - a frame ends at another row count than ``GEOMETRY``\ N gives, or runs
       past it
   * - 2
     - marker parity
     - a pixel that carries a marker has a parity error
   * - 3
     - FIFO overflow
     - the camera's input FIFO was full when a pixel arrived
   * - 4
     - window overflow
     - a row had more active windows than ``ROW_WINDOWS``
   * - 5
     - pixel parity
     - any pixel has a parity error
   * - 6
     - stamp overrun
     - the co-adds of a camera's cadence were written again before the stamp
       framer had sent them
   * - 7
     - guide overrun
     - a half of the guide memory was written while the guide framer was
       still busy with the frame end that wrote it

Flags 0 to 5 are counted only while the camera is processing frames (see
`Enables`_).

Stamp table
-----------

The table holds 256 entries of two words. Entry E is at word addresses 2E
(word 0) and 2E + 1 (word 1).

.. list-table:: word 0
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [31]
     - enable
     - the entry takes part in matching
   * - [30:29]
     - camera
     - camera 0 to 3
   * - [28]
     - kind
     - 0 stamp, 1 guide window
   * - [27]
     - binned
     - stamps only: two horizontally adjacent pixels share one word (2x1)
   * - [23:12]
     - first row
     - row of the window's first line
   * - [11:0]
     - height
     - rows in the window, 1 or more (0 matches no row, and a stamp of
       height 0 never starts)

.. list-table:: word 1
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [31:22]
     - base
     - stamps: first word in the pixel memory (0 to 1,023); guide windows:
       first pixel in a half of the guide memory (0 to 255, bits [31:30]
       ignored, bit 22 taken as 0)
   * - [19:12]
     - width
     - pixels in a row of the window, 1 to 255 (0 matches no column, and a
       stamp of width 0 never starts)
   * - [11:0]
     - first column
     - column of the window's first pixel

A window covers rows ``first row`` to ``first row + height - 1`` and
columns ``first column`` to ``first column + width - 1``. A stamp has
``words per row`` = width, or (width + 1) / 2 rounded down when binned. The
pixel at row r, column c of a stamp goes to word
``base + (r - first row) x words per row + (c - first column) / b``, with b
= 2 when binned and 1 otherwise, modulo 1,024. A guide pixel goes to pixel
``base + (r - first row) x width + (c - first column)`` of the camera's
current half, modulo 256. The host lays windows out so that they do not
share words. The outcome for a word that two entries share is unspecified.

Windows
~~~~~~~

An entry is active on a row of its camera when it is enabled, started, and
the row lies within it. The loader keeps, for each camera and row, at most
``ROW_WINDOWS`` active entries, the lowest-numbered ones. An active entry
beyond that limit is not matched on that row. It sets the camera's window
overflow flag and, for a stamp, the stamp's overflow quality flag.

A pixel updates at most one stamp and one guide window: of several stamps
that cover it, the lowest-numbered entry, and likewise for guide windows.

The window set of a row, and its overflow, are taken from the table and the
started flags when the loader reads them, up to two line times before the
row. A host write takes effect from the next row that the loader reads
after it. The window overflow flags (camera flag 4 and the frame flag) are
raised when the row's first pixel is taken, so a row that a frame never
reaches raises none. The overflow quality flag of a stamp is set when the
loader leaves the entry out, even for a row that the frame then does not
reach.

Started entries
~~~~~~~~~~~~~~~

Every entry has a started flag. A host write to either word of an entry
clears it. A stamp entry starts at its camera's next cadence start. A guide
entry starts at its camera's next frame start. Only an entry whose word 0
the host has written with the enable bit set since the core reset can
start, so the arbitrary contents of the
table after power-up, a scan test or a core reset are never used.

The host writes an entry's word 0 and then its word 1, as ``TABLE_ADDR``
steps from one to the other. The write to word 0 stops the entry, and the
write to word 1 lets it start again from both words as they stand in the
table then. An entry whose word 1 has not been written since its word 0
never starts, so a changed entry is never matched with one new word and one
old. A host that changes only word 1 writes only word 1; one that changes
word 0 writes word 1 again after it.

A stamp entry also starts only if it has at least one word and at most
1,024: a height and a width of 1 or more, and height x words per row of
1,024 or less. The block applies this rule at the write to word 1. A stamp
that breaks it is written to the table as usual and is never matched or
sent. The host sees nothing else: no flag, no refused write and no packet.
Such an entry would cost the block-end walk time for no word, or walk
words that it shares with itself. The
started flags, and the record of written entries, are cleared by the core
reset: after a core reset the host writes every entry that it uses again.

Every entry also has a send-pending flag, which the block sets as follows.
At a cadence end of a camera that the stamp framer takes, each started
stamp entry of that camera becomes pending, before new entries start. At a
frame end of a camera that the guide framer takes, each started guide entry
of that camera becomes pending. A cadence end that the stamp framer skips
(see `Stamp packets`_) and a frame end that the guide framer does not take
(see `Guide packets`_) leave every pending flag as it is, so an entry is
sent only for a period that it saw whole. The flag is cleared in the
cycle after the framer takes the packet's trailer, when up to two of the
packet's words may still wait in the output buffer (section Enables gives
when that is seen at the ports). A host write to either word of a pending
entry is refused: the table is not written, ``STATUS[0]`` is set, and
``TABLE_ADDR`` still increments. The host reads ``STATUS[0]`` after writing
an entry and writes it again if the flag is set. The framers use the
geometry of pending entries only, which therefore cannot change under them.

An entry's camera and kind are those of its word 0 when it was last
written.

Exposures
---------

An exposure is one frame of one camera. Each camera counts exposures 0 to 9
in a block and blocks 0 to ``cadence_blocks - 1`` in a cadence.

Enables
~~~~~~~

A camera processes frames while ``CONTROL[0]`` and ``CONTROL[4+N]`` are
set. The enables are sampled at each frame end of the camera: the frame
that follows is processed if both were set then. After a reset, the frame
marker that the ingest waits for counts as such a frame end. The first frame processed
after the camera was disabled starts a cadence at exposure 0 of block 0.
While a camera is not processing, its pixels are counted (so that frames
stay in step) and discarded, and its flags 0 to 5 are not set.

The frame end at which a processing camera's enables are found clear ends
its block and its cadence, whatever its exposure. The cadence's stamp
packets are then sent as at any cadence end, with that cadence's number in
word 2, and the words that the stop cut short are flagged as dropped (see
`Accumulation`_). A camera that is disabled in the frame that ends its
cadence therefore sends exactly the packets that it would have sent had it
gone on.

The global enable also gates the guide framer: a guide packet starts only
while ``CONTROL[0]`` is set. A packet that has started is finished. The
stamp packets of a cadence that has ended are sent whatever the enables
are, so a stop by ``CONTROL[0]`` also sends the cadences that it ends, and
leaves no stamp entry pending. Only entries that the host has written and
that have started since the core reset can be pending, so nothing from
power-up or a scan test is sent.

The stamp framer is busy with a camera's cadence from the cadence end until
the cycle after its walk over the stamp table has passed entry 255, whether
the walk waits behind another camera's or sends packets. Words that still
wait in the stream's output buffer do not keep it busy. After the trailer
of the cadence's last packet, of entry e, the walk passes each later entry
in three core cycles and nothing delays it, so the framer stops being busy
3 x (255 - e) + 2 cycles after it takes that trailer. A cadence without
packets keeps the framer busy for 768 cycles once the cadences queued ahead
of it are done.

A stop that comes while the framer is busy with the camera's previous
cadence is held. Once the framer is no longer busy with that cadence, the
stopped block is walked into the co-adds, its cadence ends and its packets
are queued as at any cadence end. The stop ends when that walk ends. Until
then the camera cannot start again: a frame end at which both enables are
set leaves the camera stopped, as if they were clear, and the first such
frame end after the stop has ended starts the camera.

Seen at the ports, the framer takes a trailer at least one cycle before it
leaves the block, and only after the packet's last word but two has left,
because the output buffer holds two words. A held stop therefore ends no
earlier than 3 x (255 - e) + 4 core cycles after the last word but two of
the previous cadence's last packet has left the block, and no later than
3 x (255 - e) + 4 cycles after that packet's last word has left, plus the
walk of the stopped block and of any block ends queued ahead of it, which
the SPU specification bounds in section Budgets. Whether a frame end
between the two bounds starts the camera is not specified.

The frame end at which a camera stops steps ``CAMERA``\ N as any processed
frame's end does: the exposure by one, or to 0 with the block by one after
exposure 9. The cadence count steps only if the block was its cadence's
last, so the cadence that the stop ended and sent is not counted. All
three then hold until the camera starts processing again, and its first
processed frame clears them.

The core reset clears ``CONTROL``, so nothing is accumulated or sent after a
reset, or after a scan test, until the host enables it.

Accumulation
~~~~~~~~~~~~

Each stamp word holds, for the current block, the sum of its samples (20
bits, saturating at 1,048,575 with a saturation flag), the count of valid
samples, and the minimum and maximum sample. A sample is one pixel that the
stamp covers; a binned word has two samples an exposure.

* A pixel with a parity error is a sample that adds nothing: it is not
  counted, summed or compared.
* A word's stored values count only if the word was last written in the
  current block of its camera, and never in exposure 0 at the word's first
  sample. Otherwise the word starts afresh. No clearing pass is needed for
  sums.
* A camera's block ends at the frame end of its exposure 9, and at the
  frame end at which the camera stops processing. The block then ends for
  every word of the camera's stamp entries that took part in it, whether or
  not the word had its last sample. A word with a count of 3 or more adds
  sum minus minimum minus maximum to its co-add. A word with a count below
  3 adds nothing. A count below the expected one (10, or 20 for a binned
  word that covers two columns) sets the stamp's dropped quality flag, and a
  word without a sample in the block counts as 0.
* A saturated sum sets the co-add to 2^32 - 1. The co-add also saturates at
  2^32 - 1 and then stays there for the cadence.
* In block 0 of a cadence the old co-add does not count.

The block's words are ended in the frame blanking that follows the block
end, and the camera's next frame is held in its FIFO until they are. For
every layout of stamps in which no two entries share a word this ends in
time, whatever the other cameras and the host do meanwhile: at worst the
first pixels of the camera's next frame wait in its FIFO for a while, and no
frame is cut. Where entries share words it can take much longer, up to
about 262,000 cycles for 256 entries of 1,024 words on the same words, and
the frames of that camera and of every camera whose block end comes in that
time can then be cut with the FIFO overflow flag (see `Frame checks`_).

A word that misses samples (a cut frame, a window overflow, a late start)
therefore holds only samples of the current block and co-adds of the
current cadence. The block is recognised by a 6-bit block sequence number
kept in the sum word, and a word's block end clears its count, as does
every core reset for all words. A word that the host takes from an entry
that it rewrote in mid-block keeps that block's count until a block end of
the new entry reaches it. If its sequence number matches the new entry's
block and it misses its first sample of exposure 0 (or has none in that
block), its old samples count for that block. This is the one case in which
data can cross a block.

A stamp word that never gets a sample, because a lower-numbered stamp
covers its pixel or it lies outside the programmed geometry, ends every
block with a count of 0, so the stamp's packets carry the dropped flag in
every cadence.

The outcome of each way in which a word can miss samples of a block:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - cause
     - added to the co-add
     - stamp packet
     - what else the host sees
   * - exposure 9 cut by a camera reset or a FIFO overflow before the
       word's row
     - the block's samples of exposures 0 to 8
     - dropped
     - ``FLAGS`` bit 3 for an overflow; the guide packets' cut flag
   * - exposure 9 stopped before the word's row (a line length or marker
       parity error)
     - the block's samples up to the stop
     - dropped
     - ``FLAGS`` bit 0 or 2
   * - exposure 9 short (too few rows)
     - the block's samples of the rows that came
     - dropped
     - ``FLAGS`` bit 1
   * - a window overflow leaves the entry out of the word's row in any
       exposure
     - the block's other samples
     - dropped and overflow
     - ``FLAGS`` bit 4
   * - camera disabled before its exposure 9
     - the block's samples up to the stop, and the cadence ends there
     - dropped, sent at the stop with the cadence's number
     - ``STATUS`` bit 4+N clear
   * - the last block of a cadence
     - added before the packets are read
     - as for any block
     -
   * - a word with no sample in the block
     - nothing
     - dropped
     -
   * - fewer than 3 valid samples (parity errors included)
     - nothing
     - dropped, and parity for a parity error
     - ``FLAGS`` bit 5 for a parity error

Frame checks
~~~~~~~~~~~~

While a camera is processing, each line is checked against the pixels per
line of ``GEOMETRY``\ N and each frame against its lines per frame. A line
that ends early or runs past the width, a frame that runs past the height,
and a marker pixel with a parity error stop the frame: no later pixel of
that frame updates a stamp or guide window, and the flag is set. A frame
that ends with too few rows sets the frame height flag. A FIFO overflow
drops the rest of the frame in the same way, and a reset of the camera or
core cuts it (see `Resets`_).

The pixel that reveals a line-length or marker-parity error still updates
its windows; only later pixels do not. A pixel outside the programmed
geometry (a column at or beyond the pixels per line, or a row at or beyond
the lines per frame) never updates a window. A frame that runs past the
height is stopped only after its last programmed row, so it costs no stamp
inside the programmed height a sample.

A frame that was stopped, cut or short still counts as an exposure, so
blocks and cadences keep their places. So does a frame that the ingest
drops from its first pixel after a camera reset or a FIFO overflow: it is a
cut exposure with no samples, and its guide packets are sent with the cut
flag. Every frame whose marker comes while the camera's FIFO is still full
counts in this way, however many come before the FIFO has room again. The
ingest keeps count of them, up to 255, which is more frames than any
block-end walk holds a camera, and passes on one cut frame end for each as
the FIFO makes room. A pixel that comes while such a frame end is still
held in the ingest is dropped with the rest of its frame. The core takes
these frame ends one row-0 scan of the loader apart, at least 263 core
cycles, not one frame apart, so the guide framer takes each of them only if
it has finished the camera's previous frame end by then (see
`Guide packets`_). A frame end that it does not take is lost and counted in
``GUIDE_LOST`` like any other. A camera reset that lasts across a frame
marker joins the frame that it cut and the frames that it hides into one
cut exposure, so the camera's later blocks start that many frames late.
Samples that its rows gave before the cut stay in the words; later rows
miss that exposure. Each stamp word that misses a sample ends its block
with a low count and sets the stamp's dropped flag (see `Accumulation`_).

Quality flags
~~~~~~~~~~~~~

Each stamp entry collects four quality flags over a cadence: saturated (a
word's block sum saturated), dropped (a word ended a block with a count
below the expected one, or without a sample of the block), parity (a pixel with a parity error hit the
stamp), and overflow (the entry was left out of a row by window overflow).
They are sent in the stamp's packet for that cadence and start clear in the
next.

Packets
-------

Both streams carry space packets as 32-bit words, most significant byte
first. Every packet has a 6-byte primary header, a 10-byte secondary
header, its data, two spare bytes of 0 and a CRC-16. The packet data length
field is the number of bytes after the primary header, less one. The CRC is
CRC-16/CCITT (polynomial 0x1021, preset 0xFFFF, no reflection, no final
inversion), over every byte of the packet before it, from the first byte of
the primary header through the spare bytes.

.. list-table:: stamp packet
   :header-rows: 1
   :widths: 10 90

   * - word
     - contents
   * - 0
     - [31:29] version 0; [28] type 0; [27] secondary header 1; [26:16]
       stamp APID; [15:14] sequence flags 3; [13:0] sequence count
   * - 1
     - [31:16] packet data length = 4 x words + 13; [15:8] entry; [7:4]
       quality flags (saturated, dropped, parity, overflow); [3:2] camera;
       [1] kind 0; [0] binned
   * - 2
     - cadences completed by the camera before this one, since it was
       enabled
   * - 3
     - [31:20] first row; [19:8] first column; [7:0] words per row
   * - 4 ..
     - co-adds, row by row, the words of each row in column order
   * - last
     - [31:16] 0; [15:0] CRC-16

.. list-table:: guide packet
   :header-rows: 1
   :widths: 10 90

   * - word
     - contents
   * - 0
     - as for stamps, with the guide APID and the guide stream's sequence
       count
   * - 1
     - [31:16] packet data length = 4 x words + 13; [15:8] entry; [7:4]
       frame flags (lost, cut, parity, overflow); [3:2] camera; [1] kind 1;
       [0] 0
   * - 2
     - frames processed by the camera before this one, since the core reset
   * - 3
     - [31:20] first row; [19:8] first column; [7:0] width
   * - 4 ..
     - pixels in row order, two a word, the earlier in [31:16]; an odd last
       pixel has 0 in [15:0]
   * - last
     - [31:16] 0; [15:0] CRC-16

Each stream has its own 14-bit sequence count, which starts at 0 after the
core reset and counts packets modulo 16,384. A guide pixel with a parity
error is sent as 0. Guide pixels that the frame did not write (a cut frame)
hold what was written two frames earlier; the cut flag marks them. The
frame flags are those of the frame just ended: cut (stopped, cut or short),
parity (a pixel of the frame had a parity error), overflow (a row of the
frame had a window overflow). The lost flag is set when one or more earlier
frames of the camera got no packets since the last frame that was taken
(see `Guide packets`_).

Stamp packets
~~~~~~~~~~~~~

At a camera's cadence end, once the cadence's last block has ended for
every word of the camera, the stamp framer sends one packet for each
pending stamp entry of the camera, in entry order. A cadence ends at the
frame end of exposure 9 of its last block, or at the frame end at which the
camera stops processing. Cadence ends of several cameras are served in the
order in which their last blocks have ended.

The framer must finish a camera's cadence before the camera's co-adds are
written again, by the walk of the next cadence's block 0, ten processed
frames later at the earliest. If the co-adds are written again, or the
camera's next cadence ends, while the framer is busy with the camera's
previous cadence (see `Enables`_), the stamp overrun flag is set. The framer then goes
on with the cadence that it was sending: the rest of its packets carry that
cadence's number in word 2 but the co-adds and quality flags that the new
walk left. A cadence that ends meanwhile is skipped. It sends no packet
under its own number, and its cadence end leaves the pending flags as they
are, so the walk of its last block takes only the entries that the framer
has still to send and leaves their co-adds for those packets. Its entries
become pending at the camera's next cadence end that the framer takes, and
are sent then with that cadence's number and co-adds. With
``cadence_blocks`` at 1 the new walk and the skipped cadence end come at
one block end. The packets themselves carry no mark of the
overrun, only ``FLAGS`` bit 6 does. Cameras wait in the framer's queue
behind one another, so a camera with no stamp entry can raise the flag
too, when its cadence end finds its previous one still queued. A stop ends
its cadence only once the framer is no longer busy with the previous
cadence (see `Enables`_), so it causes no overrun.

Guide packets
~~~~~~~~~~~~~

At a camera's frame end the guide framer sends one packet for each pending
guide entry of the camera, in entry order, from the half of the guide
memory that the frame wrote. Each camera alternates halves by its frame
count. If the next-but-one frame of the camera writes that half while the
framer is still busy with the frame end that wrote it, the guide overrun
flag is set. A frame end of the camera that comes while the framer is
still busy with the camera's previous frame end is not taken: that frame
gets no packets, and the pending flags stay as they are. The framer looks
for the camera's pending guide entries sixteen entries at a time, and it
is busy from the cycle after a frame end is taken up to and including the
cycle after its search has passed entries 240 to 255, whether the search
waits behind another camera's or sends packets. Only the frame ends of a
processing camera reach the framer. Words that still wait in the stream's
output buffer do not keep it busy.

A frame end that is not taken is lost: it is counted in the camera's byte
of ``GUIDE_LOST``, and the camera's lost flag is set. The flag is taken
with the frame flags of the camera's next frame end that is taken, so the
packets of that frame carry it, and it clears. While the camera processes,
their frame count (word 2) then steps by one more than the number of frames
lost. A frame is counted as lost whether or not the camera has guide
entries, and the count wraps from 255 to 0. The core reset clears the
counts and the lost flags. A camera reset or a host reset alone changes
neither, although a frame that a camera reset cuts can itself be lost.

Frame ends of several cameras are served in the order in which they come.
While ``guide_ready`` is high, a frame end takes 33 core cycles of the
framer, and each packet 13 + b + 4 x n cycles more, where n is the packet's
number of data words and b the number of bits in the window's width (1 for
a width of 1, 8 for a width of 128 or more), so at most 21 + 4 x n. A frame
end without packets that finds the framer idle keeps it busy for 42 cycles
after it is taken. After the trailer of the frame's last packet, of entry
e, the framer stops being busy 2 x (15 - g) + 2 cycles after it takes that
trailer, where g is e / 16 rounded down. A cycle in which ``guide_ready``
is low can add one cycle. The two table reads of each packet also wait
while port 0 of the stamp table serves another user (see
`Shared resources`_): a host access to ``TABLE_DATA`` for one cycle, or up
to three for a write, the block-end walk for two cycles for each stamp
entry that it walks, and the stamp framer for two cycles for each stamp
packet, which it starts at most once in 20 cycles.

A frame end waits behind at most one frame end of each other camera, so the
framer takes every frame end of every camera when 139 + P + W is at most T.
P is the sum of 21 + 4 x n over the guide entries of all four cameras, W
the port-0 cycles that the host, the walk and the stamp framer take
meanwhile, and T the shortest time in core cycles between two frame ends of
one camera. For the shortest frames that section `Camera input`_ allows, T
is 1,416 cycles at 75 MHz and 2,048 at 100 MHz: the frame blanking of 1,536
or 2,048 cycles, less the 120 cycles by which a block-end walk can delay
the next frame end at 75 MHz (SPU specification, section Budgets). Without
guide entries P and W are 0, and the 139 cycles fit both grades. With host
accesses and stamp packets at their fastest rates (SPU specification,
section Cycle budgets at 100 MHz) and S stamp entries walked, W can reach
346 + 2 x S cycles at 75 MHz and 443 + 2 x S at 100 MHz. The host therefore
keeps P at most 931 - 2 x S at 75 MHz and 1,466 - 2 x S at 100 MHz.

For example, the 128 words of a half of the guide memory sent as four
windows of 64 pixels, one for each camera, give P = 596, which the 75 MHz
grade allows with up to 167 stamp entries and the 100 MHz grade with all
the 252 that remain. Sent as 128 windows of one or two pixels they give P =
3,200, and even at their exact 18 or 19 cycles a packet neither grade
allows them. A frame end beyond the limit is lost as above. Frames whose
markers came while the camera's FIFO was full can come closer together than
T (see `Frame checks`_).

Resets
------

Each reset is asserted asynchronously and released synchronously within its
own domain. Every flip-flop that a reset clears is cleared as soon as the
reset is asserted, and the reset synchroniser of each domain holds that
domain in reset for two more of its own clock cycles after the release. The
synchronisers that carry values from another domain are either cleared with
it or flushed in those two cycles, so no clear waits for the slowest clock.
The one exception is the read side of each camera's FIFO, which takes
``cam_rst_nN`` as a synchronous clear on ``core_clk`` through a two-stage
synchroniser. The FIFO reads as empty from the second or third ``core_clk``
edge after ``cam_rst_nN`` falls, and the words in it are dropped, so a
camera reset must span two ``core_clk`` periods. A host reset must outlast
the core's answer to the access before it, which takes three ``core_clk``
periods and two crossings, less the two ``host_clk`` cycles of the host
side's synchroniser. Each reset must therefore be held low for at least
26.7 ns (26.667 ns, two periods of the 75 MHz grade's core clock), with
every clock running, at both speed grades (at 100 MHz the camera resets
need 20.0 ns and the host reset 10 ns). A reset that is
shorter, or that is applied with clocks stopped, leaves the block in an
unspecified state until the next proper reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - Clears every register, both streams (``valid`` low at once; a packet
       that was cut is not resumed), the sequence counts, every camera's
       counters, the started, pending and quality flags, and all four FIFOs.
       A block-end walk in progress stops, and the walks that were queued
       are dropped; since the reset also clears the started flags and
       ``CONTROL``, none of those co-adds is sent. After the reset the
       block clears the count of every stamp word, in 1,024 core cycles,
       and no camera starts processing before that is done. Each camera's
       ingest waits for a frame marker. The memories keep their contents
       otherwise. A register request that was raised before or during
       the reset is served once the reset has ended.
   * - ``cam_rst_nN``
     - Empties camera N's FIFO, whose read side is cleared at a ``core_clk``
       edge as above, and resets its ingest, which then waits for a frame
       marker. A frame of camera N in progress is cut, counts as an
       exposure, and the camera's next frame is processed as usual. A
       block-end walk of any camera, camera N's included, goes on. Nothing
       else changes.
   * - ``host_rst_n``
     - Resets the host side of the register port: ``reg_ack`` and
       ``reg_rdata`` go low at once. An access that the core had begun is
       completed in the core. A request raised after the reset is served.
       Nothing else changes.

While a FIFO is empty because of either of its resets, it accepts nothing.
It reopens only after both of its sides have seen both resets released.
The register port does not acknowledge while either ``host_rst_n`` or
``core_rst_n`` is asserted. A request that is raised, or still raised,
while either is asserted is served once both have been released. A write
that a core reset cut is performed again after the reset: writes to
``CONTROL`` and the other registers take effect then. Because the core
reset clears ``TABLE_ADDR``, a cut ``TABLE_DATA`` access is made again at
table address 0. That is word 0 of entry 0, so the write stops entry 0 and
the entry cannot start before the host writes its word 1. A request that a
host reset cut, and that the host still holds after the reset, is served
again, so a ``TABLE_DATA`` access can be made twice and step
``TABLE_ADDR`` by two. The second write puts the same data into the next
word. If the cut write was to word 0, that is word 1 of the same entry,
which then starts from a word 1 that the host did not mean, so the host
rewrites the entry, word 0 first. If it was to word 1, the next entry's
word 0 is written and that entry stops until the host writes its word 1.
After either reset the host therefore writes ``TABLE_ADDR`` before it uses
``TABLE_DATA``, and after a host reset it writes again the entries whose
words a cut access reached.

A frame marker seen in the first cycle after a reset ends counts as the
frame marker that the ingest waits for. A register request seen in the
first cycle after a reset ends is served. Neither stream offers a word in
the first cycles after the core reset ends, because the reset clears
``CONTROL``. A word that waited in an output register when the reset was
asserted is dropped with its packet.

Pixels of camera N that are still in the ingest's three input stages or in
the FIFO when a camera or core reset is asserted are dropped. They were
presented in the last few camera cycles before the reset, or, while the
camera waits behind a block-end walk, in up to the last 32, and which of
those pixels are processed is not specified.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - resource
     - outcome when requests meet
   * - stamp table, host write and loader read of one address
     - The loader's read goes first. The write waits one cycle, so the
       loader reads the old word. A host write clears the entry's started
       flag, so the new word takes effect only when the entry starts again.
   * - stamp table port 0
     - Host accesses go first, each table write with its read of the
       entry's other word, then the reads of the block-end walk, then the
       stamp framer's, then the guide framer's. A walk or framer that waits
       loses only time, which for the guide framer counts against the limit
       in `Guide packets`_.
   * - stamp table, host write to an entry that a block-end walk reads
     - A write to a pending entry is refused. A write to another entry
       clears its started flag, and a walk that reads the entry takes its
       geometry only if the entry is still started after both words have
       been read; otherwise it skips the entry, whose cadence is not sent.
   * - co-add memory, block-end walk and framer reads
     - The walk goes first; the framer reads in free cycles. The framer
       reads a camera's co-adds only after the walk of its cadence's last
       block is done.
   * - sum and min/max words, the block-end walk and pixels
     - The walk takes only the cycles in which no stamp pixel enters the
       accumulator, and a camera's pixels wait in its FIFO while its own
       block end is walked, so the walk never meets a pixel of its camera.
   * - sum and min/max words, pixels of one word in flight
     - Every pixel sees the result of every earlier pixel of the same word,
       however close (binned pairs back to back, or the same word again one,
       two or three pixels later).
   * - guide memory halves
     - Each frame of a camera writes one half and the framer reads the other.
   * - one pixel in a stamp and a guide window
     - Both are updated; they use different memories.
   * - several cameras' block, cadence or frame ends
     - They come a cycle or more apart, one with each frame-marker word, and
       are served in the order in which they come.
   * - the matcher, words of several cameras
     - The block takes at most one word from the four camera FIFOs in each
       core cycle. Of the cameras whose next word may be taken, it takes
       the first after the camera that it took from last, in ascending
       order and wrapping from 3 to 0. A word in the FIFO may be taken
       unless its camera's window set for the row is not loaded yet, its
       camera's frame ended in the cycle before, or it belongs to the frame
       after a block end of its camera that is still being walked. After a
       core reset camera 0 counts as the camera taken last, so camera 1 has
       the first turn. The four cameras' input paths have the same latency,
       so words that cameras with clocks in phase present at one
       ``cam_clkN`` edge may be taken from the same core cycle on. If every
       word since a core reset has been presented at the same edges on all
       four cameras, with their clocks in phase, and none was held by the
       rules above, the words of each edge are taken in the order 1, 2, 3,
       0. Frames that end at the same edge then give their guide packets
       and their block ends in that camera order.
   * - host write to an entry's word and the framer reading it
     - The write is refused while the entry is pending (``STATUS[0]``).
