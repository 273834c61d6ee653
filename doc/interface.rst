Cornerstone-SMU interface
=========================

This page gives what you see at the ports and registers of ``smu``, fully
enough to drive the block and check what it returns. The behaviour behind it
(bands, matching, refinement) is in the Cornerstone-SMU specification. The
page describes release 2.1. The values by which earlier releases differ are
under Releases.

Ports
-----

================================ ===== ========== =========================================
port                             dir   clock      meaning
================================ ===== ========== =========================================
``clk_core``                     in               core clock, 117 MHz
``rst_core_n``                   in    async      core reset, low active
``clk_axil``                     in               register clock, ``clk_core`` / 2, aligned
``rst_axil_n``                   in    async      register reset, low active
``clk_pix``                      in               pixel clock, 39 MHz
``rst_pix_n``                    in    async      pixel reset, low active
``kp_valid``                     in    clk_core   keypoint record valid
``kp_ready``                     out   clk_core   record accepted when valid and ready
``kp_data[287:0]``               in    clk_core   keypoint record
``pix_left_valid``               in    clk_pix    left pixel valid
``pix_left_data[7:0]``           in    clk_pix    left pixel
``pix_left_sof``                 in    clk_pix    with the first pixel of a frame
``pix_left_eol``                 in    clk_pix    with the last pixel of a line
``pix_right_*``                  in    clk_pix    the same for the right camera
``m_axis_tvalid``                out   clk_core   match record valid
``m_axis_tready``                in    clk_core   sink ready
``m_axis_tdata[63:0]``           out   clk_core   match record
``m_axis_tlast``                 out   clk_core   last match of a band
``s_axil_awvalid``, ``awready``  in,   clk_axil   write address channel
``s_axil_awaddr[11:0]``          out,
                                 in
``s_axil_wvalid``, ``wready``,   in,   clk_axil   write data channel
``s_axil_wdata[31:0]``,          out,
``s_axil_wstrb[3:0]``            in
``s_axil_bvalid``, ``bready``,   out,  clk_axil   write response, OKAY or SLVERR
``s_axil_bresp[1:0]``            in,
                                 out
``s_axil_arvalid``, ``arready``, in,   clk_axil   read address channel
``s_axil_araddr[11:0]``          out,
                                 in
``s_axil_rvalid``, ``rready``,   out,  clk_axil   read data channel, OKAY or SLVERR
``s_axil_rdata[31:0]``,          in,
``s_axil_rresp[1:0]``            out
``irq``                          out   clk_axil   interrupt, high active, level
``jtag_tck``                     in               test clock, 25 MHz at most
``jtag_tms``, ``jtag_tdi``       in    jtag_tck   sampled on the rising edge
``jtag_tdo``                     out   jtag_tck   changes on the falling edge
``jtag_trst_n``                  in    async      TAP reset, low active
``scan_en``                      in               scan shift enable
``test_mode``                    in               scan test mode
``scan_in[15:0]``                in               scan chain inputs
``scan_out[15:0]``               out              scan chain outputs
================================ ===== ========== =========================================

``scan_en``, ``test_mode`` and ``scan_in`` must be low in functional use.

Keypoint stream
---------------

A record transfers in a cycle where ``kp_valid`` and ``kp_ready`` are both
high. ``kp_ready`` comes from a flop, so it can fall one cycle after the
skid buffer fills; a record offered in that cycle is still taken.

================ ===========================================
bits             field
================ ===========================================
255:0            descriptor
266:256          x, 0 to 1279
276:267          y, 0 to frame height - 1
277              camera, 0 left, 1 right
287:278          reserved, ignored
================ ===========================================

The SoC sends the records of band B (rows 4B to 4B+3) in raster order before
the first pixel of row 4B+4 reaches the matcher. A row reaches the matcher 5
to 8 core cycles after the ``clk_pix`` edge that takes its eighth pixel at
the pins, through the pixel FIFO's synchronizer and the row count. A record
taken within that time may be judged on either side of the new row. Which
records are dropped and counted is in the specification, under Keypoints and
bands.

Pixel streams
-------------

Each camera sends one 8-bit pixel in each ``clk_pix`` cycle in which its
valid is high, in raster order. Valid may be low between two pixels of a
line as well as between lines. ``sof`` marks the first pixel of a frame and
``eol`` the last pixel of a line. A line has 1280 pixels. A line that ends
early writes zeros into the rest of its last 8-pixel word and leaves the
columns after that word as they were. Pixels past column 1279 are ignored.

The cameras need not run in step, and either may pause between lines. Each
has its own FIFO, word packer and row count, and the core side takes each
camera's words as they arrive, so neither the FIFOs nor the packing limit
how far one camera runs ahead of the other. The rows do. Band B closes at
the first pixel of row 4B+4 on the camera ahead, its SAD starts once the
camera behind has completed row 4B+6, and the SAD must end before the
camera ahead begins row 4B+8. In step that leaves one line time, 3,900 core
cycles, and the time by which one camera is ahead comes out of it.

================================= ==============================================================
one camera ahead by               effect
================================= ==============================================================
up to 433 pixel clocks            none, because a band matched for its full 13,000 cycles starts
(1,300 core cycles)               its SAD no earlier
more, within a frame              the SAD of each band has that much less time. From a line on,
                                  every match leaves with the overrun flag, except in the last
                                  two bands of a frame, which have the vertical blanking as well.
more than the vertical blanking   the camera ahead starts the next frame before the other has
at the end of a frame             ended line H-1, and its rows count on from H for the bands
                                  still open. The last two bands of the frame keep their SAD
                                  time while it is ahead by at most 433 pixel clocks more than
                                  the blanking.
a second start of frame before    cuts the frame short, as any early start of frame
the camera behind has ended
line H-1
================================= ==============================================================

Records of the next frame are taken only once both cameras have ended line
H-1. A record of that frame offered earlier is dropped as late.

Match stream
------------

A record stays on ``m_axis_tdata`` with ``m_axis_tvalid`` high until it is
taken. Records of a band leave in the order of their left keypoint index,
and the last record of a band has ``m_axis_tlast`` set. A band without
matches sends nothing.

================ ============================================================
bits             field
================ ============================================================
10:0             x of the left keypoint
20:11            y of the left keypoint
36:21            disparity, signed, in 1/16 pixel
45:37            best distance d1
54:46            second distance d2 (511 when there was no second candidate)
55               subpixel: the parabola fit was applied
56               border: a SAD window left the image
57               overrun: the band's rows were overwritten before its SAD
58               flush: the frame was cut short or its row count was lost
63:59            zero
================ ============================================================

Registers
---------

The registers are 32 bits wide at word addresses, and address bits 1:0 are
ignored. Bits that the table does not list read as zero and ignore writes.
The slave takes one write
(address and data, in either order or together) and one read at a time. A read and a write accepted in the same
cycle are both carried out, and the read returns the value from before the
write. While ``rst_axil_n`` holds the slave in reset its ready outputs are low.
Byte strobes are honoured on the configuration registers; a write to
a counter or to ``STATUS`` acts whatever its strobes.

======= ==================== ====== =========== ==========================================
offset  name                 access reset       fields
======= ==================== ====== =========== ==========================================
0x000   ``ID``               RO     0x534D5532  block identifier and revision
0x004   ``COMPARATORS``      RO     C           [3:0] comparators per partition
0x008   ``DISP_WINDOW``      RW     0x007F0000  [10:0] DISP_MIN, [26:16] DISP_MAX
0x00C   ``RATIO``            RW     0x000000CC  [7:0] RATIO, the ratio test's factor x 256
0x010   ``FRAME_HEIGHT``     RW     0x00000050  [6:0] rows per frame / 12; a write whose
                                                bits 6:0 are 0 or above 80 is ignored
0x014   ``STATUS``           RW1C   0           [0] OVERRUN, [1] DROP, [2] RESYNC (sticky);
                                                [8] MATCHING, [9] IN_SYNC, [10] TEST_HOLD
                                                (read only)
0x018   ``IRQ_ENABLE``       RW     0           [2:0] enables of the sticky STATUS bits
0x01C   ``BAND_CYCLES_LAST`` RO     0           [15:0] matching time of the last band
0x020   ``BAND_CYCLES_MAX``  RC     0           [15:0] largest matching time since cleared
0x024   ``MATCHES``          RC     0           match records sent
0x028   ``KP_ACCEPTED``      RC     0           records accepted
0x02C   ``KP_DROPPED_RANGE`` RC     0           records dropped for x or y out of range
0x030   ``KP_DROPPED_LATE``  RC     0           records dropped out of step or band order
0x034   ``KP_DROPPED_FULL``  RC     0           records dropped beyond 256 a camera a band
0x038   ``LINES_DISCARDED``  RC     0           [15:0] left, [31:16] right camera lines
                                                discarded out of step or in the test hold
0x03C   ``OVERRUNS``         RC     0           matches sent with the overrun flag
0x040   ``FRAMES``           RC     0           frames started
======= ==================== ====== =========== ==========================================

The response of an access depends on its address alone. From release 2.0
the RTL itself gives these responses:

======================= ======================= ========= =====================================
byte offset             word address            response  effect
======================= ======================= ========= =====================================
0x000 to 0x040          0x000 to 0x010          OKAY      the register's access, as listed
0x044 to 0xFFC          0x011 to 0x3FF          SLVERR    a read returns zero, a write is
                                                          ignored
======================= ======================= ========= =====================================

SLVERR is 2'b10 on ``s_axil_rresp`` for a read and on ``s_axil_bresp`` for a
write. Read-only and read-to-clear registers answer OKAY, a write to a
read-only register included. Bit 0 of both responses is always 0. Releases
1.0 and 1.1 answer every access with OKAY (see Releases).

RC registers are cleared by a write of any value. An event in the cycle of
the clear is counted after it. Counters wrap at 2^32 (16-bit fields at
2^16). Counters, ``STATUS`` and ``BAND_CYCLES_*`` live on ``clk_core`` and are
reset by ``rst_core_n`` only. A STATUS bit that is set by an event in the
cycle of its clear stays set. ``irq`` is high while any sticky STATUS bit and
its enable are both set.

The window and ratio are copied when a band's matching starts, and that copy
serves the whole band. The frame height is copied when the left camera's
first eight pixels of a frame reach the matcher. A write answered before
then is used, and one that lands within the latency given under Keypoint
stream may or may not be.
``DROP`` is set by any dropped record, ``OVERRUN`` by any match sent with the
overrun flag, and ``RESYNC`` when a frame is cut short or the row count is
lost. ``MATCHING`` is high while a band is being matched or while matches are
being refined and sent. ``LINES_DISCARDED`` counts a line when its last
pixel is discarded. ``FRAMES`` counts once a frame, at the left camera's
start of frame, or at the end of the frame before when the left camera has
already begun the new one. ``IN_SYNC`` is high from a start of frame until a
reset, a loss of the row count or a BIST request, and ``TEST_HOLD`` while
the BIST request holds the matcher. The read-only bits follow their sources
one core cycle late.

The matcher sees the falling edge of ``rst_pix_n`` 3 to 5 core cycles after
it, through the pixel FIFOs' reset synchronizers. A record taken within that
time may be judged on either side of the edge. Judged before it, the record
joins the band in progress and is flushed with it, and judged after it, the
record is dropped as late. A record taken in the cycle in which the test
hold begins is dropped and counted as late.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0101. It has no boundary scan.

=========== ============= ======== ==============================================
instruction code          length   data register
=========== ============= ======== ==============================================
IDCODE      0001          32       0x3534D001, selected after reset
BIST_CTRL   1000          1        1 requests the BIST and the test hold, 0 ends them
BIST_STATUS 1001          41       [0] all done, [20:1] done of macros 0 to 19,
                                   [40:21] fail of macros 0 to 19; zero until the
                                   run has ended
BYPASS      1111, others  1
=========== ============= ======== ==============================================

The BIST_CTRL value takes effect at Update-DR, and Capture-DR of BIST_CTRL
takes the request in force. Loading 1 again during a run changes nothing. A
run of all 20 macros takes about 5,200 core cycles from that Update-DR to
the first Capture-DR of BIST_STATUS that shows the all-done bit, with
``jtag_tck`` at 25 MHz, and never more than 5,300. A request that arrives
while bands are in flight abandons them.

Releases
--------

``ID`` and the IDCODE tell the releases apart:

============= ============== ============== ======================================
release       ``ID``         IDCODE         access outside the register map
============= ============== ============== ======================================
1.0, 1.1      0x534D5530     0x0534D001     OKAY, read data zero, write ignored
1.2, 1.2.1    0x534D5531     0x1534D001     SLVERR, read data zero, write ignored
2.0           0x534D5532     0x2534D001     SLVERR, read data zero, write ignored
2.1           0x534D5532     0x3534D001     SLVERR, read data zero, write ignored
============= ============== ============== ======================================

The low byte of ``ID`` is the revision digit in ASCII. The error response is
present when the digit is 1 or above, so a driver reads ``ID`` before it
relies on SLVERR. The IDCODE's version field (bits 31:28) identifies the
layout's scan chains, and a test program chooses its chain lengths by it. Every layout
with other chains takes a new version. Release 1.2.1 keeps release 1.2's
layout, and with it the version.

Release 2.0 reports the four entry SRAMs (macros 10, 13, 16 and 19) as
failed in a BIST run that follows a run ended during their port-B march,
about 2,600 to 5,100 core cycles after its Update-DR, and a further run
reports them as they are. Releases 1.0 to 1.2.1 have the same BIST
controller in the partition and were not run this way.
