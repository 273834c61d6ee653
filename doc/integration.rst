Cornerstone-SMU integration notes
=================================

``smu`` is delivered as one hard block in IHP SG13G2, about 3.4 x 2.55 mm
(an estimate until the partitions are synthesized), with 20 SRAM macros
inside. It takes keypoint records from the detector and both pixel streams,
and sends stereo matches on an AXI4-Stream. These notes give what the SoC
must provide around it. The ports, records and registers are in the
Cornerstone-SMU interface description.

Clocks
------

================ ========= ===========================================================
clock            frequency what the SoC provides
================ ========= ===========================================================
``clk_core``     117 MHz   the main clock
``clk_axil``     58.5 MHz  ``clk_core`` divided by two, rising edges aligned with those
                           of ``clk_core`` at the block's pins
``clk_pix``      39 MHz    the sensors' pixel clock, asynchronous to the others
``jtag_tck``     25 MHz    the test clock, at most 25 MHz, asynchronous
================ ========= ===========================================================

Paths between ``clk_axil`` and ``clk_core`` are timed inside the block as
synchronous, and the block builds the ``clk_axil`` tree to the insertion
delay of ``clk_core`` at both corners. The block's timing takes the two pins
as aligned, so any skew between them at the pins must be closed in the
SoC's own timing.

Port timing
-----------

Each budget is the share of the period that the SoC takes outside the block.
It counts from the mean clock arrival at the block's port registers, so add
the block's clock insertion delay from its Liberty view when you time the
SoC side. The SoC drives every input as strongly as ``sg13g2_buf_4`` at
least and loads every output with 20 fF at most.

================================ ========== ===================================
ports                            clock      budget outside the block
================================ ========== ===================================
``kp_*``                          clk_core   5.6 ns input and output delay
``pix_left_*``, ``pix_right_*``  clk_pix    45% of the period
``m_axis_*``                     clk_core   40% of the period
``s_axil_*``, ``irq``            clk_axil   50% of the period
``jtag_tms``, ``jtag_tdi``       jtag_tck   50% of the period
``jtag_tdo``                     jtag_tck   25%, because it changes on the
                                            falling edge
``scan_*``, ``test_mode``        all        50% of the 40 ns shift period
================================ ========== ===================================

The keypoint budget leaves 2.69 ns inside the block after the setup
uncertainty, so ``kp_valid`` and ``kp_data`` go straight into flops at the
pins and ``kp_ready`` comes straight from one. The route from the detector
must fit in the 5.6 ns without a retiming stage.

Resets
------

Each reset is asserted asynchronously, low active, and released inside the
block through a synchronizer of its own domain, except ``jtag_trst_n``,
which resets the TAP directly. No port accepts a transfer while the logic
behind it is in reset. At power-up, hold all four resets low until the
clocks run, and then release them in any order. Hold ``jtag_trst_n`` low
whenever the TAP is not in use.

The matcher starts at the first start of frame after ``rst_core_n`` and
``rst_pix_n`` have both been released, so you can program the registers
before the first frame and the order of release does not matter.

================= ===========================================================
reset alone       what follows, and what the SoC does
================= ===========================================================
``rst_core_n``    All bands, counters and status are cleared, and the block
                  discards records and pixels until the next start of frame.
                  Registers keep their values.
``rst_pix_n``     The bands in flight are flushed with the flush flag set,
                  ``STATUS.RESYNC`` is set, and the block discards records
                  and pixels until the next start of frame.
``rst_axil_n``    The registers return to their reset values and ``irq``
                  falls, while matching goes on. Program the window, ratio,
                  frame height and interrupt enables again, because the
                  next band uses the reset values.
``jtag_trst_n``   The TAP returns to Test-Logic-Reset. A BIST run ends, and
                  the matcher waits for the next start of frame.
================= ===========================================================

Keypoints and frames
--------------------

The SoC sends the records of band B (rows 4B to 4B+3) in raster order before
the first pixel of row 4B+4 reaches the matcher, so it must delay the pixel
streams by at least the detector's latency. Records of the next frame's
first bands may arrive in the vertical blanking. A record that arrives
before the pixels reach row 4B can find its slot still held by band B-2 and
wait there with ``kp_ready`` low. A record more than two bands ahead of the
pixels is dropped and counted.

On average a full band is 512 records in 15,600 cycles, but the detector may
send them in bursts at one a cycle. ``kp_ready`` can then fall for about
one group load (some 20 cycles) at a time, and the detector must hold its
records while it is low.

The budgets assume lines of 1,300 pixel clocks and 30 frames a second, and
a worst band still fits without horizontal blanking. A line has 1,280
pixels, and the two cameras must start a frame within one line of each
other. ``FRAME_HEIGHT`` sets the rows of a frame in steps
of 12, from 12 to 960, for a cropped sensor window. It is copied at each
start of frame, so write it before the frame that should use it.

Floorplan and power
-------------------

================================ ==============================================
edge                             ports
================================ ==============================================
north, east part                 ``kp_*``, ``clk_core``, ``rst_core_n``,
                                 ``s_axil_*``, ``irq``, ``clk_axil``,
                                 ``rst_axil_n``, ``jtag_*``, ``scan_en``,
                                 ``test_mode``, ``scan_in``, ``scan_out``
north, west part                 ``pix_*``, ``clk_pix``, ``rst_pix_n``
east                             ``m_axis_*``
================================ ==============================================

The block routes signals up to TopMetal1 and uses TopMetal2 for its own
power straps across the whole die, so no SoC signal can cross it. Each rail
has six TopMetal2 taps, three on the north edge and three on the south edge,
and the SoC grid must feed all twelve. Inside the block the static drop from
the taps to any cell stays within 2% at 1.25 times the full-load power,
which is 1.6% at full load, shared as 1.0% for the top and 0.6% for the
partitions. The SoC's own drop up to the taps comes on top of this. The
full-load power and the current at each tap come from the sign-off power
analysis and are not measured yet.

Test
----

The TAP follows IEEE 1149.1 without boundary scan, and its instructions are
listed in the interface description. To run the memory test:

1. Load ``BIST_CTRL`` and shift in 1. The matcher enters the test hold at
   Update-DR and the BIST starts on ``clk_core``, which must run.
2. Load ``BIST_STATUS`` and shift out its 41 bits until bit 0 is set, after
   about 5,200 core cycles (about 44 us at 117 MHz).
3. Read the fail bits of the 20 macros. Macros 0 to 3 are the left strip
   banks, 4 to 7 the right strip banks, and 8 + 3p + k is the left (k = 0),
   right (k = 1) or entry SRAM (k = 2) of partition p.
4. Load ``BIST_CTRL`` and shift in 0. The matcher leaves the hold in its
   reset state and starts again at the next start of frame.

Bands in flight when the request arrives are abandoned, so start the BIST
while no frames are sent, or accept the loss of those bands.

The block has 16 scan chains of muxed scan flops, each within one clock
domain. Chains 0 to 7 run through the partitions, two each, with partition p
on ``scan_in[2p+1:2p]`` and ``scan_out[2p+1:2p]``, and chains 8 to 15 are the
top's own. In shift mode ``scan_en`` and ``test_mode`` are high and every
clock runs at 25 MHz. ``test_mode`` holds the internal resets inactive and
``scan_en`` opens every clock gate. In functional use ``scan_en``,
``test_mode`` and ``scan_in`` must be tied low.

Hand-off views
--------------

``make handoff`` builds these from a clean checkout and copies them, for
the top and for the partition, to ``build/handoff/smu`` and
``build/handoff/smu_partition``.

============ ==================================================================
view         content
============ ==================================================================
GDS          the whole block, with the four partitions merged in
LEF          the abstract: outline, pins and the TopMetal2 taps, with the
             occupied layers blocked
Liberty      the timing model at the slow, typical and fast corners, with the
             clock insertion delays, each written in a session of its own
netlist      the final netlist with the scan chains stitched
SPEF         parasitics extracted at nominal RC; time the slow corner at 1.12
             and the fast corner at 0.88 times its capacitance
SDC          the constraints of the functional and the scan shift mode
============ ==================================================================
