Cornerstone-SMU integration guide
=================================

``smu`` is delivered as one hard block in IHP SG13G2 of 4,002 x 3,001.32 um
(run 14), with 20 SRAM macros inside: eight strip banks of the top and
three macros in each of the four matching partitions, which are merged into
the block. It takes keypoint records from the detector and the pixel streams
of both cameras, and sends stereo matches on an AXI4-Stream. This guide gives
what your SoC must provide around the block and what you receive with it.
It covers release 2.1, a new layout on every layer, and the differences of
earlier releases are listed under Release 2.1, Release 2.0 and Release 1.2.
The ports, records and registers are in the Cornerstone-SMU interface
description, and the power figures in full in the Cornerstone-SMU power
document.

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. The
block routes signals up to TopMetal1 and uses TopMetal2 for its own power
straps across the whole die, so no SoC signal can cross it on any layer. The
signal pins are 0.2 x 0.72 um, on Metal2 and Metal4 along the north edge and
on Metal3 along the east edge.

================ =========================================== ======================================
edge             ports                                       position (run 14)
================ =========================================== ======================================
north            ``pix_left_*``, ``pix_right_*``,            x = 2,401.4 to 2,412.0 um
                 ``clk_pix``, ``rst_pix_n``
north            ``clk_core``, ``clk_axil``, ``rst_core_n``, x = 3,226.1 to 3,999.8 um
                 ``rst_axil_n``, ``kp_*``, ``s_axil_*``,
                 ``irq``, ``jtag_*``, ``scan_en``,
                 ``test_mode``, ``scan_in``, ``scan_out``
east             ``m_axis_*``                                y = 1,950.9 to 2,993.3 um
north and south  TopMetal2 supply taps                       see Power taps
================ =========================================== ======================================

The west and south edges carry no signal pins.

Clocks
------

================ ========= ===========================================================
clock            frequency what the SoC provides
================ ========= ===========================================================
``clk_core``     117 MHz   the main clock (8.547 ns)
``clk_axil``     58.5 MHz  ``clk_core`` divided by two, rising edges aligned with those
                           of ``clk_core`` at the block's pins
``clk_pix``      39 MHz    the sensors' pixel clock, asynchronous to the others
``jtag_tck``     25 MHz    the test clock, at most 25 MHz, asynchronous
================ ========= ===========================================================

Paths between ``clk_axil`` and ``clk_core`` are timed inside the block as
synchronous, and the block builds the ``clk_axil`` tree to the insertion
delay of ``clk_core`` at both corners. The block's timing takes the two pins
as aligned, so any skew between them at the pins must be closed in your own
timing. Pixel words, the TAP's request and the BIST status cross between the
asynchronous clocks through synchronizers inside the block.

The constraints take a setup uncertainty of 3% of each period and a hold
uncertainty of 0.05 ns, with on-chip variation of 5% on cells and wires. The
mean clock arrival at the block's port registers, from the sign-off's clock
check on the routed layout, is:

================ =========== =========== =========== =====
clock            slow        typical     fast        run
================ =========== =========== =========== =====
``clk_core``     2.538 ns    1.638 ns    1.133 ns    14
``clk_axil``     2.477 ns    1.530 ns    1.004 ns    14
``clk_pix``      1.002 ns    0.651 ns    0.455 ns    14
``jtag_tck``     0.572 ns    0.373 ns    0.262 ns    14
================ =========== =========== =========== =====

Port timing
-----------

Each budget below is the share of the period that your SoC takes outside the
block. It counts from the mean clock arrival at the block's port registers,
so add the block's insertion delay from its Liberty view when you time your
side. Drive every input at least as strongly as ``sg13g2_buf_4`` and load
every output with 20 fF at most.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - ports
     - clock
     - budget outside the block
   * - ``kp_valid``, ``kp_data``, ``kp_ready``
     - clk_core
     - 5.6 ns input and output delay
   * - ``pix_left_*``, ``pix_right_*``
     - clk_pix
     - 45% of the period, inputs
   * - ``m_axis_*``
     - clk_core
     - 40% of the period
   * - ``s_axil_*``, ``irq``
     - clk_axil
     - 50% of the period
   * - ``jtag_tms``, ``jtag_tdi``
     - jtag_tck
     - 50% of the period
   * - ``jtag_tdo``
     - jtag_tck
     - 25% of the period, because it changes on the falling edge
   * - ``scan_en``, ``test_mode``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - clk_core
     - 50% of the period in functional use, and 50% of the 40 ns shift
       period in scan shift
   * - ``scan_in[14]``, ``scan_out[14]``
     - clk_axil
     - the same
   * - ``scan_in[15]``, ``scan_out[15]``
     - clk_pix
     - the same
   * - ``rst_core_n``, ``rst_axil_n``, ``rst_pix_n``, ``jtag_trst_n``
     - none
     - 8.547 ns from the pin, with no hold check

The keypoint budget leaves 2.69 ns inside the block after the setup
uncertainty, so ``kp_valid`` and ``kp_data`` go straight into flops at the
pins and ``kp_ready`` comes straight from one. The route from the detector
must fit in the 5.6 ns without a retiming stage. On the routed layout of run
14, ``kp_ready`` meets its budget with 1.394 ns to spare at the slow corner.

Resets
------

Each reset is asserted asynchronously, low active, and released inside the
block through a synchronizer of its own domain, except ``jtag_trst_n``,
which resets the TAP directly. No port accepts a transfer while the logic
behind it is in reset. At power-up, hold all four resets low until the
clocks run, and then release them in any order. Hold ``jtag_trst_n`` low
whenever the TAP is not in use.

``jtag_trst_n`` has no synchronizer, and its release is safe only because
the TAP stays in Test-Logic-Reset while ``jtag_tms`` is high. Release it
with ``jtag_tms`` high, which its IEEE 1149.1 pull-up holds when the pin is
not driven, or with ``jtag_tck`` stopped.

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
                  ``STATUS.RESYNC`` is set if the matcher was in step, and
                  the block discards records and pixels until the next
                  start of frame.
``rst_axil_n``    The registers return to their reset values and ``irq``
                  falls, while matching goes on. Program the window, ratio,
                  frame height and interrupt enables again, because the
                  next band uses the reset values.
``jtag_trst_n``   The TAP returns to Test-Logic-Reset. A BIST run ends, and
                  the matcher waits for the next start of frame.
================= ===========================================================

Keypoints and frames
--------------------

Your SoC sends the records of band B (rows 4B to 4B+3) in raster order
before the first pixel of row 4B+4 reaches the matcher, so it must delay the
pixel streams by at least the detector's latency. Records of the next
frame's first bands may arrive in the vertical blanking. A record that
arrives before the pixels reach row 4B can find its slot still held by band
B-2 and wait there with ``kp_ready`` low. A record more than two bands ahead
of the pixels is dropped and counted.

On average a full band is 512 records in 15,600 cycles, but the detector may
send them in bursts at one a cycle. ``kp_ready`` can then fall for about
one group load (some 20 cycles) at a time, and the detector must hold its
records while it is low.

The budgets assume lines of 1,300 pixel clocks and 30 frames a second, and
a worst band still fits without horizontal blanking. A line has 1,280
pixels, and the two cameras must start a frame within one line of each
other. ``FRAME_HEIGHT`` sets the rows of a frame in steps of 12, from 12 to
960, for a cropped sensor window. It is copied at each start of frame, so
write it before the frame that should use it.

Power
-----

Power taps
~~~~~~~~~~

Each rail has six TopMetal2 taps, 5 um wide, three on the north edge and
three on the south edge, and your grid must feed all twelve. Each tap runs
from the edge to the block's outermost TopMetal2 strap of its rail. The
positions below are the tap centres of run 14's layout.

====== ====== ================================ ==========================
rail   edge   x of the tap centres, um         y span, um
====== ====== ================================ ==========================
VDD    north  677.68, 1,997.68, 3,317.68       2,990.06 to 3,001.32
VSS    north  657.68, 1,977.68, 3,297.68       2,960.06 to 3,001.32
VDD    south  2,637.68, 3,157.68, 3,677.68     0 to 55.06
VSS    south  2,657.68, 3,177.68, 3,697.68     0 to 25.06
====== ====== ================================ ==========================

The currents below are estimates. They divide the total power of run 36 at
the typical corner by 1.20 V and share it evenly among a rail's six taps.
How the current actually divides among the taps was not analysed, and no
peak or slow-corner current is given.

=============================== =========== ============ ===========
figure                          rail        tap (even    run
                                            share)
=============================== =========== ============ ===========
full load, 74.65 mW             62.2 mA     10.4 mA      36
1.25 times full load            77.8 mA     13.0 mA      36
partial load, 12.74 mW          10.6 mA     1.8 mA       36
idle, 6.37 mW                   5.3 mA      0.9 mA       36
=============================== =========== ============ ===========

Inside the block the static drop from the taps to any cell stays within 2%
at 1.25 times full-load power, which is 1.6% at full load, shared as 1.0%
for the top's grid and 0.6% for the partitions'. Your own grid's drop up to
the taps comes on top of this. At full load the sign-off measured 0.81% on
both rails at the top, with each partition at its own 13.75 mW, and 0.019%
on VDD and 0.028% on VSS in the partition (run 36).

Power figures
~~~~~~~~~~~~~

The figures are at the typical corner (1.20 V, 25 C), from testbench
activity on the routed netlists of both levels over one band time. In every
workload all four clocks run and both cameras stream pixels.

==================== =========== ============ ========= =====
figure, mW           full load   partial load idle      run
==================== =========== ============ ========= =====
total                74.65       12.74        6.37      36
standard cells       54.60       10.22        5.17      36
clock network        26.07       5.60         3.23      36
SRAM macros          20.05       2.53         1.20      36
==================== =========== ============ ========= =====

Full load is 256 left and 256 right records a band, partial load 64 and 64,
and idle none. Idle draws 9.5% and partial load 18.7% of full load's
standard-cell power (limits 15% and 40%), and 98.0% of the flops sit behind
a clock gate (run 36).

Test
----

Test modes
~~~~~~~~~~

============== =========== =============== ======================================
mode           ``scan_en`` ``test_mode``   clocks and other ports
============== =========== =============== ======================================
functional     0           0               as in Clocks; tie ``scan_in`` low
scan shift     1           1               every clock at 25 MHz from the tester
memory test    0           0               functional clocks; ``clk_core`` must
                                           run; the TAP starts and reads the run
============== =========== =============== ======================================

In scan shift ``scan_en`` opens every clock gate and ``test_mode`` holds the
internal resets inactive. Only the shift is constrained and checked. No
capture timing and no test patterns are delivered.

Memory test
~~~~~~~~~~~

The TAP follows IEEE 1149.1 without boundary scan, and its instructions are
listed in the interface description. To run the memory test:

1. Load ``BIST_CTRL`` and shift in 1. The matcher enters the test hold at
   Update-DR and the BIST starts on ``clk_core``.
2. Load ``BIST_STATUS`` and shift out its 41 bits until bit 0 is set, after
   about 5,200 core cycles (about 44 us at 117 MHz).
3. Read the fail bits of the 20 macros. Macros 0 to 3 are the left strip
   banks, 4 to 7 the right strip banks, and 8 + 3p + k is the left (k = 0),
   right (k = 1) or entry SRAM (k = 2) of partition p.
4. Load ``BIST_CTRL`` and shift in 0. The matcher leaves the hold in its
   reset state and starts again at the next start of frame.

Bands in flight when the request arrives are abandoned, so start the BIST
while no frames are sent, or accept the loss of those bands.

Scan chains
~~~~~~~~~~~

The block has 16 chains of muxed scan flops, each within one clock domain.
Every flop but the TAP's 57 is on a chain, spare flops included, 27,346 in
all in release 2.1. The lengths below are release 2.1's, traced in run 36's
final layouts, and a shift of its longest chain takes 2,282 cycles, or
91.3 us at 25 MHz.

============== ====================== ====================== ========== ================= =====
chains         inputs                 outputs                clock      flops             run
============== ====================== ====================== ========== ================= =====
0 to 7         ``scan_in[2p+1:2p]``   ``scan_out[2p+1:2p]``  clk_core   2,282 on 2p,      36
               for partition p        for partition p                   2,280 on 2p+1
8 to 13        ``scan_in[n]``         ``scan_out[n]``        clk_core   1,293, 1,295,     36
                                                                        1,293, 1,297,
                                                                        1,293, 1,294
14             ``scan_in[14]``        ``scan_out[14]``       clk_axil   102               36
15             ``scan_in[15]``        ``scan_out[15]``       clk_pix    1,231             36
============== ====================== ====================== ========== ================= =====

Chain n of chains 8 to 15 uses ``scan_in[n]`` and ``scan_out[n]``. Release
1.1's chains held 2,310 flops each in the partitions, 1,288 or 1,289 on
chains 8 to 13, 101 on chain 14 and 1,226 on chain 15 (run 14), and release
1.2's chain 14 held 102, because its read response register joins it.
Release 2.0's held 2,283 on the partitions' even chains, 1,294, 1,295,
1,292, 1,295, 1,293 and 1,294 on chains 8 to 13, and 103 on chain 14,
whose spare flop release 2.1 does not have (run 31). A test program tells the layouts apart by the IDCODE version, which the
interface description lists by release.

Spare cells
-----------

For a fix on the metal layers alone, both levels carry clusters of spare
cells, fixed in the rows and named ``spare_N_*``. Each cluster holds a flop,
a ``sg13g2_nand2_1``, a ``sg13g2_nor2_1``, a ``sg13g2_a21oi_1``, a
``sg13g2_xor2_1``, inverters ``sg13g2_inv_1`` and ``sg13g2_inv_4``, buffers
``sg13g2_buf_2`` and ``sg13g2_buf_8``, and two ``sg13g2_tielo`` that hold
the unused inputs low. The outputs are open. In release 1.1 the top has 38
clusters (418 cells) and each partition 9 (99 cells), and every flop lies
within about 250 um of one (run 19). The specification gives the mix and
the spacing.

In release 2.0 the cluster's flop is a scan flop (``sg13g2_sdfrbpq_1``) with
its data input tied. It is clocked from a nearby leaf of the clock domain
whose flops are nearest and sits on a chain of that domain, so a fix can use
it without gates of its own and it stays scanned. A fix that puts it on
another clock also moves it, on the metal layers alone, into a nearby chain
of the new domain: its two neighbours' scan pins are joined, and a link of
the new chain is opened and routed through it. A spare flop taken into the
TAP, which has no chain, only leaves its chain. A move changes the length
of two chains and a flop taken into the TAP that of one, so the release that
carries the fix takes a new IDCODE version. In releases 1.1 to 1.2.1 the
flop is a ``sg13g2_dfrbpq_1`` whose clock and reset are tied low, on no
chain and behind no clock gate.

To use a spare, disconnect its inputs from the tie net, wire it in, and
reroute only the nets that changed. The final netlists and DEFs list the
spares like any other cell. ``make spare-cells`` counts them in the final
layouts and checks each cluster's mix.

Release 1.2 uses 22 of the top's spares in six clusters. Its spare flop
sits on a leaf of the read data's gated clock and joins chain 14 through a
scan select made of spare gates, so it is scanned like the flops around it.
The Cornerstone-SMU specification lists the spares in its Revisions section.

Hand-off files
--------------

``make handoff`` writes the files of both levels to ``build/handoff/smu``
and ``build/handoff/smu_partition``. You need the top's files to place the
block. The partition's files are those the top was built on, and are
delivered for reference. An earlier release is built from a checkout of its
own tag (``v1.0`` to ``v1.2.1``). Releases 1.2 and 1.2.1 write their ECO'd
top to ``build/handoff/smu_eco``, with the files below under the same names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``smu.gds``
     - the whole block, with the four partitions and the SRAM macros merged in
   * - ``smu.lef``
     - the abstract: outline, pins and the TopMetal2 taps, with the occupied
       layers blocked
   * - ``smu_slow.lib``, ``smu_typ.lib``, ``smu_fast.lib``
     - the timing model at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C (SRAMs at -55 C), with the clock insertion delays, each corner
       written in a session of its own and timed through the partition's views
   * - ``smu.v``
     - the final netlist, with the scan chains stitched
   * - ``smu.spef``
     - parasitics extracted at nominal RC; time the slow corner at 1.12 and the
       fast corner at 0.88 times its capacitance
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of the functional and the scan shift mode

From release 1.2.1, every netlist, SPEF and timing view in the hand-off is
read from the level's final DEF, so its vias have the technology LEF's
resistance (20 ohm a Via1 to Via4 cut), as in the sign-off's own
extraction. The tops' timing views are timed through the partition's views
made the same way. Earlier hand-offs of release 1.1's top and of the
partition carried the layout flow's via estimates of 2 ohm a cut and less
than a third of the sign-off's total resistance. Replace them with those of
release 1.2.1. The layouts and the GDS files are unchanged, and each LEF
holds the same pins and shapes (run 28).

The constraints take each port budget from the mean clock arrival through
the sign-off command's SDC procedures (``sdc.tcl``), so read them where
that file is installed, or put the arrivals of the Liberty view in their
place.

Release 2.1
-----------

Release 2.1 is a new layout on every layer, built from changed RTL. The
outline, the pins and their positions, the power taps, the clocks and the
port budgets are those of release 2.0, so the block takes the same place in
your floorplan, feeds from the same grid and meets the same budgets.

============================== ============================================ ==========================================
item                           release 2.0                                  release 2.1
============================== ============================================ ==========================================
a BIST run after a run ended   reports macros 10, 13, 16 and 19 as failed   reports every good macro as good
during the entry SRAMs' port-B
march
``ID``                         0x534D5532                                   0x534D5532
IDCODE                         0x2534D001                                   0x3534D001
scan chains                    release 2.0's                                release 2.1's, under Scan chains
============================== ============================================ ==========================================

A driver runs unchanged, since ``ID`` is the same. A test program reads
the IDCODE, whose version 3 stands for release 2.1's scan chains. On
release 2.0, after a BIST run that was ended early (a time-out or a
retest), the next run can report the entry SRAMs as failed, and only the
run after it judges them.

Release 2.0
-----------

Release 2.0 is a new layout on every layer, built from changed RTL. The
outline, the pins and their positions, the power taps, the clocks and the
port budgets are those of release 1.1, so the block takes the same place in
your floorplan, feeds from the same grid and meets the same budgets. The
figures in this guide that name a run are those of release 1.1's layout.

============================== ============================================ ==========================================
item                           release 1.2 and 1.2.1                        release 2.0
============================== ============================================ ==========================================
response to an access outside  SLVERR (2'b10), with read data zero and the  the same, built from the RTL
the register map               write ignored, made from spare cells
``ID``                         0x534D5531                                   0x534D5532
IDCODE                         0x1534D001                                   0x2534D001
``s_axil_rresp[1]``,           driven by a spare ``sg13g2_buf_8`` and a     driven as the other ``s_axil_*`` outputs
``s_axil_bresp[1]``            spare ``sg13g2_buf_2``
spare flops                    on no scan chain, but for the one that       on a chain of their clock domain
                               release 1.2 uses
============================== ============================================ ==========================================

A driver written for release 1.2 runs unchanged on release 2.0, because an
``ID`` revision digit of 1 or above tells it that the error response is
present. A test program reads the IDCODE, whose version 2 stands for
release 2.0's scan chains, so it applies no chain length of an earlier
release.

The other changes of release 2.0 stay inside the block. Three registers of
the pixel path and one in each partition lose a reset that had no effect.
A partition's ``res_busy``, which only the top's group control reads, falls
one cycle later in a BIST hold, while that control is idle in the test hold.
Neither change shows at the block's ports.

Release 1.2
-----------

Release 1.2 changes release 1.1's routed top on its metal layers alone. The
outline, the pins and their positions, the power taps, the partition and the
limits are those of release 1.1, so the block takes the same place in your
floorplan and feeds from the same grid.

============================== ========================== ===============================================
item                           release 1.1                release 1.2
============================== ========================== ===============================================
response to an access outside  OKAY                       SLVERR (2'b10), with read data zero and the
the register map                                          write ignored
``ID``                         0x534D5530                 0x534D5531
IDCODE                         0x0534D001                 0x1534D001
``s_axil_rresp[1]``            tied low                   switches, driven by a ``sg13g2_buf_8``
``s_axil_bresp[1]``            tied low                   switches, driven by a ``sg13g2_buf_2``
scan chain 14                  101 flops                  102 flops
============================== ========================== ===============================================

Your SoC's interconnect turns SLVERR into a bus error, so a driver that
reaches an unmapped address sees a fault rather than zeros. Accesses inside
the map answer OKAY in both releases, and bit 0 of both responses is always
0. A driver reads ``ID`` to tell the releases apart before it relies on
SLVERR, and a test program reads the IDCODE. The Cornerstone-SMU interface
description gives the responses in full.

Bit 1 of each response is driven by a buffer with the port as its only load.
The port budgets under Port timing are unchanged and hold for both bits as
for the other ``s_axil_*`` ports. A tester program that shifts chain 14
must allow for its extra flop.

Sign-off status
---------------

Release 2.1 is signed off at both levels. Its whole runs ended ``SIGNOFF
PASS smu_partition: 29 passed`` and ``SIGNOFF PASS smu: 30 passed``, its
release runs ``SIGNOFF PASS smu_partition: 30 passed`` and ``SIGNOFF PASS
smu: 31 passed``, and every one of the project's scripts passed on
its final layouts (run 36): top setup +0.712 ns and hold +0.093 ns,
partition +1.395 ns and +0.087 ns, flat timing +0.760 ns and +0.079 ns,
IR drop 0.81% at the top and 0.028% in the partition, no DRC marker, open,
short or antenna fault. The README's Release 2.1 section gives the rest.

The verdicts below are those of releases 1.1 and 1.2.

Release 1.1 is signed off at both levels. ``signoff run --release`` ended
``SIGNOFF PASS smu_partition: 30 passed`` and ``SIGNOFF PASS smu: 31 passed`` (run 21). The
sign-off checks and project scripts on these layouts gave:

============================ ======== =================================================
check                        verdict  figures
============================ ======== =================================================
slack                        pass     top setup +0.716 ns slow, hold +0.084 ns fast,
                                      recovery +4.222 ns; partition +1.268 ns and
                                      +0.063 ns
clocks                       pass     clock slew at most 63.7 ps at the top and
                                      66.8 ps in the partition (limit 150 ps)
electrical                   pass     19 of 19 at both levels, no pin over a slew,
                                      load or fanout limit at any corner
sdc                          pass     25 of 25, ``jtag_tdo``'s quarter period
                                      included
crossings                    pass     9 of 9
routing, antenna             pass     no violation, open or short, no antenna fault
IR drop at full load         pass     top 0.79% on both rails (share 1.0%),
                                      partition 0.022% (share 0.6%)
flat timing (script)         pass     setup +0.642 ns slow, hold +0.087 ns fast
clock tree (script)          pass     ``clk_axil`` +0.069 ns slow and -0.023 ns
                                      fast, partitions -0.023 and +0.002 ns
                                      (limit 0.2 ns)
power (script)               pass     partial 18.7%, idle 9.5% of full load
gated flops (script)         pass     26,765 of 27,388, 97.7%
scan shift (script)          pass     16 chains at the ports, 2 in the partition
four-state (script)          pass     7,354 checks on RTL and final netlists
BIST (script)                pass     all 20 macros on the final netlists;
                                      planted faults reported as expected
partition edges (script)     pass     no marker in the merged GDS
spare cells (script)         pass     418 at the top, 99 in each partition, every
                                      cluster's mix held
============================ ======== =================================================

The runs also passed DRC, LVS, the equivalence of the netlists to the RTL,
gate-level simulation, mutants (top 86.7% and 85%, partition 93.3% and 85%)
and coverage (top 99.5% and 99.1%, partition 99.6% and 99.6%). The
sign-off's DRC notes pads inside the partitions' east edge that it does not
count; they exist only in its trimmed copy of the GDS, and the project's edge
check finds none in the merged GDS (runs 13 and 21).

Release 1.2 is judged by a sign-off configuration of its own, against
release 1.1's routed top. It requires that no cell is added, moved, removed
or resized, that at most 53 nets are rerouted, and that Via4 to TopMetal2
stay as they are. Its whole run ended ``SIGNOFF PASS smu_eco: 31 passed``
with the frozen check's 12 items and 51 nets rerouted, and release 1.1's
configurations passed again on the rebuilt layouts (runs 26 and 27). The
release 1.2 section of the README gives the verdicts and digests.
