Nampula-DRU interface
=====================

Nampula-DRU takes a rectified depth stream and gives the color ISP one depth
value for every color pixel. You feed it depth rows on ``s_depth_``, tell it
when each color frame and color line starts on ``color_frame`` and
``color_line``, and read one output row for every color line on ``m_isp_``.
Everything runs on ``clk_core``. This page gives what is seen at the ports,
and it is written to be verified against. The algorithm that fills each
output row is in the specification (:doc:`spec`, section "Search").

Ports
-----

Every port is sampled or launched on the rising edge of ``clk_core``.

=================== ===== ===== ======= ==========================================================
Port                Dir   Width Edge    Meaning
=================== ===== ===== ======= ==========================================================
``clk_core``        in    1     south   133 MHz clock (7.52 ns)
``rst_n``           in    1     south   reset, active low, asserted asynchronously
``s_depth_tdata``   in    16    north   depth in millimeters (0 is invalid, and 65,535 from release 1.2), or a configuration word
``s_depth_tuser``   in    2     north   bit 0 frame start, bit 1 configuration word
``s_depth_tlast``   in    1     north   last pixel of a depth row
``s_depth_tvalid``  in    1     north   word offered
``s_depth_tready``  out   1     north   word taken when high together with ``s_depth_tvalid``
``color_frame``     in    1     east    one-cycle pulse, a color frame starts
``color_line``      in    1     east    one-cycle pulse, a color line needs its depth row
``m_isp_tdata``     out   16    east    depth in millimeters, 0 where there is no depth
``m_isp_tuser``     out   1     east    first pixel of the first row of a color frame
``m_isp_tlast``     out   1     east    last pixel of a row
``m_isp_tvalid``    out   1     east    word offered
``m_isp_tready``    in    1     east    word taken when high together with ``m_isp_tvalid``
``scan_en``         in    1     south   scan shift enable, 0 in function
``test_mode``       in    1     south   1 in scan test, 0 in function
``scan_in``         in    8     south   scan chain inputs
``scan_out``        out   8     south   scan chain outputs
=================== ===== ===== ======= ==========================================================

Both streams follow AXI4-Stream. A word moves in a cycle in which ``tvalid``
and ``tready`` are both high. ``s_depth_tready`` comes from a register and
never depends on the word offered in the same cycle. ``m_isp_tvalid`` stays
high and ``m_isp_tdata``, ``m_isp_tuser`` and ``m_isp_tlast`` stay unchanged
until the word is taken.

``scan_en``, ``test_mode`` and ``scan_in`` must be 0 in function. The scan
ports are stitched to the chains in the layout. In the RTL ``scan_out`` is
driven low and ``scan_in`` is not read.

Depth stream
------------

A word with ``s_depth_tuser[1]`` high is a configuration word. Its
``tuser[0]`` and ``tlast`` are ignored. Every other word is a depth pixel.

A depth row is the run of pixel words up to and including one with
``s_depth_tlast`` high. A pixel with ``s_depth_tuser[0]`` high starts a new
depth frame and a new row. If a row is still open when a frame start
arrives, it is closed first, as if its last pixel had carried ``tlast``.

Pixel x of a row (counted from 0) belongs to column x. A row shorter than
the frame's width is filled with disparity 0 up to the width, and pixels past
the width are dropped. A row of a frame is never longer than 1,024
columns.

Each pixel is converted to a 12-bit disparity in 8.4 fixed point:

.. code-block:: text

   d = 0                             if z = 0 or z = 65535 (0xFFFF)
   d = 4095                          if 2K + z >= 2 * 4096 * z
   d = floor((2K + z) / (2z))        otherwise

This is round(K / z) with ties rounded up, saturated to 4,095. K is the
24-bit unsigned register value below, so it already carries the 8.4 scale.

A depth of 65,535 (0xFFFF) is invalid from release 1.2 and converts to
disparity 0, as a depth of 0 does. Release 1.1 converts it as a depth, to
round(K / 65535), which is 1 or more for K of 32,768 or more. Only depth
pixels change: a configuration word of 0xFFFF still writes register 15,
which is ignored. The farthest valid depth is 65,534, and on ``m_isp_``
65,535 keeps its meaning, the saturated depth of a far surface.

Configuration registers
-----------------------

A configuration word writes ``tdata[11:0]`` into the register numbered by
``tdata[15:12]``. Register numbers 6 to 15 are ignored. The words change a
shadow set. The shadow set becomes the active set on the next frame start
pixel, and that pixel is already converted with the new set. A frame keeps
its active set to its end, so one row never mixes two settings.

====== ============= ====== ============= ===============================================
Number Register      Bits   Reset value   Meaning
====== ============= ====== ============= ===============================================
0      ``K_LOW``     11:0   0             K bits 11:0
1      ``K_HIGH``    11:0   0             K bits 23:12
2      ``DISP_MIN``  11:0   0             minimum disparity, 8.4
3      ``DISP_MAX``  11:0   4095          maximum disparity, 8.4
4      ``WIDTH_M1``  9:0    1023          row width minus one (value bits 11:10 ignored)
5      ``SHIFT_DIR`` 0      0             0 adds the disparity to the column, 1 subtracts it
====== ============= ====== ============= ===============================================

Configuration words are decoded at all times after reset, also while depth
pixels are being dropped (see "Frame pairing").

Color pulses
------------

``color_frame`` marks the start of a color frame and ``color_line`` asks
for one output row. A ``color_line`` in the same cycle as ``color_frame``
is the first line of the new frame. Each pulse is one cycle high. Two
pulses of one kind in adjacent cycles count as two events.

Output stream
-------------

The block sends exactly one output row for each ``color_line`` that it
takes, in the order of the pulses. An output row has as many pixels as the
width of the depth frame paired with its color frame (see "Frame pairing").
Pixel x of output row j of color frame c is the searched depth of column x of
depth row j of depth frame c. Where depth frame c has no row j, the output
row is all zeros.

``m_isp_tuser`` is high on pixel 0 of the first output row of each color
frame, and ``m_isp_tlast`` on the last pixel of every output row. The depth
sent is the winning disparity converted back:

.. code-block:: text

   z = 0                             if d = 0
   z = 65535                         if 2K + d >= 2 * 65536 * d
   z = floor((2K + d) / (2d))        otherwise

with the K of the depth frame that the row came from.

Frame pairing
-------------

Depth frames and color frames are counted from a pairing point, and depth
frame c pairs with color frame c. You must offer the start of a depth frame on
``s_depth_`` after the ``color_frame`` of the frame before, and normally
before the ``color_frame`` of the same frame. The block may take it later than
that ``color_frame`` while it holds the depth stream itself, and that is
legal as long as it is taken before the ``color_frame`` of the next frame.

**Pairing after reset.** The block leaves reset unpaired and pairs in three
steps:

1. Depth pixels are taken and dropped, and ``color_line`` is ignored, until
   a ``color_frame`` arrives while no line request is outstanding.
2. Depth pixels are taken and dropped until the next frame start pixel.
   That pixel starts depth frame 0. ``color_line`` is still ignored.
3. The next ``color_frame`` starts color frame 0, and from it on every
   ``color_line`` is a request.

A frame start taken within 4 cycles after the ``color_frame`` of step 1 may
or may not be the pixel of step 2, and a ``color_frame`` within 4 cycles after
the pixel of step 2 may or may not be the one of step 3. The order is free
there, and you must keep at least 5 cycles between the two to know the
outcome.

**Rows of the wrong count.** Row j of depth frame c serves line j of color
frame c. Depth rows past the last line of their color frame are dropped
unsearched once the next ``color_frame`` has arrived, one word a cycle and
one more cycle a row, and the next depth frame is taken only after them.
Lines past the last row of their depth frame get a row of zeros once the next
depth frame has started, or once the block re-pairs (below). A row that is
still held behind the block's own stall is never replaced by zeros.

**Outstanding requests.** A request is outstanding from its ``color_line``
until the block has started to send its row, which happens when a stored row or
the decision for zeros is there and the output stage has room. The output
stage holds up to four rows that it has not yet passed to its output
converter, and up to 23 words behind them, so the ISP may see a row after up
to four rows and 23 words whose requests ended before it (27 rows of one
pixel).

**Re-pairing.** The block starts pairing again in any of these cases:

* At a ``color_frame``, requests of the color frame before the previous one are
  still outstanding (the ISP or the depth stream is more than a frame late).
  The block is sure not to re-pair if the ISP has taken every row of that
  frame before the ``color_frame``.
* At a ``color_frame``, fewer depth frames than color frames minus one have
  started at the depth port (counted from the pairing point, a frame start
  counting once its pixel is taken).
* A frame start pixel is taken while the depth port has already started one
  more frame than there have been color frames (a ``color_frame`` was lost). That
  pixel is dropped. A ``color_frame`` within 4 cycles of the pixel may or may
  not count before it, so the order is free there. A ``color_frame`` lost
  while the block holds the depth stream is not seen, because the frame start
  after it is taken only after the next ``color_frame``. From then on each
  color frame pairs with the depth frame before its own, until a reset or
  another re-pair.

Every outstanding request is then answered with a row of zeros, in order,
and a ``color_line`` in the same cycle as a re-pairing ``color_frame`` is
ignored. Every row stored, being written or still in flight, and every row
begun before the next pairing start, is dropped. Pairing restarts at step 1
above, and a re-pairing ``color_frame`` never counts for step 1.

**Width of a row of zeros.** A row of zeros takes the width of the depth frame
paired with its color frame. If that depth frame has not started when the
color frame starts, it takes the width of the latest depth frame that had
started by then, and changes to its own frame's width when that frame starts.
At a re-pair the width of every outstanding request is fixed as it stands.

**Request count.** Each color frame counts its outstanding requests up to
2,047: the new count is the smallest of 2,047 and the old count plus the line
minus a row started in that cycle. Which line is the first to be ignored
therefore depends on when rows are sent, and you can only be sure of it while
the depth stream is stopped.

Stalls
------

``s_depth_tready`` is low while the writer FIFO has no free slot for another
word, and while two frame starts already wait for their rows. The writer
takes one word a cycle. It spends one more cycle beginning each row and one
on each four columns that it pads. The FIFO fills by what these cost, as well
as when neither bank can take the next row. With a word offered in every
cycle, ``s_depth_tready`` is low for one cycle a row, and a 640-pixel row
takes 641 cycles.
``m_isp_tready`` may be low for any number of cycles. The block keeps every
row and request meanwhile, within the limits above. When the ISP takes a word
in every cycle, rows of more than 2 x ``LANES`` columns follow one another
with no gap, and a narrower row can take up to 12 cycles more, 6 a row on
average. The block sends
one pixel every three cycles on average with four lanes (see the
specification, section "Throughput").

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. You must hold it low for at least 4 cycles of ``clk_core``.

=============================== ========================================================
While reset is asserted          ``s_depth_tready`` and ``m_isp_tvalid`` are low, and
                                 ``color_frame`` and ``color_line`` are ignored
After ``rst_n`` rises            the block is in reset on the first two rising edges; on
                                 the third it samples its inputs (on the fourth if
                                 ``rst_n`` rises within a setup time of the first edge)
``s_depth_tready``               rises at the earliest on the third rising edge after
                                 ``rst_n`` rises
State after reset                configuration at its reset values, no stored rows, no
                                 requests, unpaired (step 1 of "Frame pairing")
=============================== ========================================================

A word held on ``s_depth_`` through a reset is taken afterwards, like any
other word, and is dropped by step 1 unless it is a configuration word.
There is only one reset, so no part of the block is reset alone.

Where two events meet
---------------------

=============================================== =========================================================
Events in one cycle or on one resource          Outcome
=============================================== =========================================================
``color_frame`` and ``color_line``              the line is the first of the new frame
``color_line`` and a row start for an older     the request count takes both; no request is lost
request (count up and down)
configuration word and frame start              cannot meet: they are different words; a configuration
                                                word before a frame start pixel takes effect at it
write into a bank and a search read             cannot meet: each bank is written only while free of
                                                searches, and read only after its row is stored
frame start within 4 cycles of the              order free (see "Pairing after reset")
``color_frame`` of pairing step 1
depth frame start and the ``color_frame`` that  the depth frame counts as started if its frame start
checks it for re-pairing                        pixel was taken at least 4 cycles before; closer, the
                                                order is free, and where that frame start is too close
                                                to know whether it counts, the rows of zeros may take
                                                either frame's width
``color_line`` and a frame start pixel that     up to the pixel's cycle the line is a request, answered
re-pairs                                        with a row of zeros, and after it the line is ignored
``rst_n`` during a transfer on either stream    the transfer is abandoned; ``s_depth_tready`` and
                                                ``m_isp_tvalid`` fall at once, since the reset is
                                                asserted asynchronously
=============================================== =========================================================
