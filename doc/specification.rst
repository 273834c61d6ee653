Cornerstone-SMU specification
=============================

Cornerstone-SMU matches the keypoints of two rectified 1280x960 cameras of
an ADAS camera SoC. The detector sends each keypoint as a 288-bit record.
The matcher sorts the records by four-row band, stores each band's
descriptors in four identical matching partitions and finds, for every left
keypoint, the right keypoint with the smallest Hamming distance inside a
programmable disparity window. The top level keeps a match that passes the
ratio test and the right-to-left cross-check, refines its disparity by an
8x8 SAD at three disparities and a parabola fit, and sends it out on a
64-bit AXI4-Stream. Configuration is on AXI4-Lite.

The process is IHP SG13G2. The core clock is 117 MHz. What you see at the
ports and registers is in the Cornerstone-SMU interface description. This
document gives the behaviour, the internal structure, the floorplan and the
budgets.

Levels
------

====================== ====================================== ====================== ===============
level or unit          module                                 copies                 planned cells
====================== ====================================== ====================== ===============
top                    ``smu``                                1                      42,658
SAD slices             ``smu_sad_slice``                      4                      10,688
band and group control ``smu_band_ctrl``, ``smu_group_ctrl``  1 each                 8,055
pixel input and FIFOs  ``smu_pixel_in`` with two              1                      6,488
                       ``smu_async_fifo``, two
                       ``smu_pixel_pack`` and
                       ``smu_pixel_track``
matcher                ``smu_matcher`` with ``smu_merge``     1                      5,097
                       and ``smu_match_pass``
test unit              ``smu_test`` with eight                1 each                 4,399
                       ``smu_mbist_march``, ``smu_tap``
keypoint input         ``smu_kp_input``                       1                      2,511
SAD control            ``smu_sad``                            1                      2,222
counters               ``smu_counters``                       1                      1,539
match output           ``smu_match_out``                      1                      1,317
strip ring             ``smu_strip_ring`` with eight SRAMs    1                      726
registers              ``smu_regs``                           1                      669
top glue               ``smu``, ``smu_pixel_path``            1                      102
reset synchronizers    ``smu_reset_sync``                     4                      16
partition instances    ``smu_partition``                      4                      4
units, each alone                                                                    43,833
partition              ``smu_partition``                      4 (``u_partition_0``   15,000 each
                                                              to ``u_partition_3``)
spare cells, top       ``spare_*``, placed by the layout      39 clusters            468
spare cells, partition ``spare_*``, placed by the layout      13 clusters each       156 each
====================== ====================================== ====================== ===============

The spare cells are no part of the function and stand apart from its counts
(see Spare cells under Floorplan).

The top was first planned at 17,000 cells, before the pixel path and the
matcher were written, and both outgrew that plan. The four SAD slices alone
take 10,688 cells. The pixel path as a whole (pixel input, strip ring, SAD
slices, SAD control and match output) takes about 21,400, and the matcher
with its band control and keypoint input about 15,700. The top's plan is
therefore its count at RTL freeze.

The units are counted in one synthesis of the top in which every module is
built alone at its own borders (run 12). A strip SRAM and a partition
instance count as one cell each. The units add up to 43,833 cells, which is
1,175 (2.8%) more than the top synthesized whole. The difference is
optimization across the unit borders. Built alone, the units hold 1,331 more
buffers and 317 more inverters, most of them driving output ports (512 of the
buffers sit on the SRAM read data at the strip ring's outputs). The whole top
holds 124 more clock gates, which gate the right pixel FIFO and packer and
part of the register slave by enables from other modules, and 388 more logic
gates. Both counts hold the same 9,060 registers.

The partition is hardened once and placed four times in the same
orientation. ``COMPARATORS`` in ``smu_pkg`` sets the comparators of each
partition. It is never overridden at an instance.

RTL freeze
~~~~~~~~~~

The RTL of both levels was first frozen at commit fbdad8b. It was changed
four times after that, each time to answer a report:

======== ============================================ ==============================================
commit   change                                       report it answers
======== ============================================ ==============================================
4baddb7  Each bank column has its own copy of the     Placed timing of the top with the SAD slices
         SAD control's slice registers (a, b, c,      and march engines under their columns, in
         step and pair) and decodes its fill enables  one of run 14's placement steps: setup missed
         from them.                                   by 2.21 ns from ``b_offset_right`` to slice
                                                      2's ``right_row``, because one set of
                                                      registers fed the slices across the die.
59653aa  Each pixel FIFO entry has its own clock      The power run of run 10: idle at 16.8% of
         gate, enabled by its write select.           full load against the limit of 15%, with the
                                                      FIFOs' write side the largest unit at idle
                                                      (2.02 mW).
5061557  The partition's pin fields are captured on   The same power run: the pin fields of the
         its gated clock, and the raw pin valids      four partitions took 1.97 mW at idle behind
         open the root gate.                          leaf gates on the free clock.
a471017  The entry SRAM's read bypass and write       The coverage of run 11: the bypass's branch
         hold-back are removed. A read returns the    points were never reached in the twelve runs
         stored word, and port B no longer waits for  of either level, and the entry rule, asserted
         port A.                                      in every run, never fired.
======== ============================================ ==============================================

The placement steps are in "Run 14: the SAD slices in their columns"
(section "Placing the columns"), the power figures in "Run 10: root gates,
RTL freeze and the top's sign-off" (section "The top's whole run") and the
breakdown by unit in "Run 15: idle power of the pixel FIFOs and the
partitions' pin fields". The bypass and its coverage are in "Run 11: entry
rule, cameras out of step and a BIST time bound" (sections "Entry SRAM read
bypass" and "Open"). None of the four changes alters what is seen at the ports of a
top that keeps to the rules at the partition.

The RTL is frozen again at commit a471017, at which synthesis gives the
partition 14,403 cells with 4,550 registers (run 17). At commit 5061557
synthesis gave the top 40,667 cells with 9,114 registers and the partition
15,118 cells with 4,620 registers (run 14). A later change to ``rtl/``
needs a reason from a sign-off report, a design review or a failing test,
and the commit that makes it names that reason. Release 2.0 changes the RTL
of both levels once more, at commit 160290d, for the reasons given under
Revisions.

Clocks and resets
-----------------

============= ========= ========= ================================ ==============
clock port    frequency period    relation                         reset port
============= ========= ========= ================================ ==============
``clk_core``  117 MHz   8.547 ns  main clock                       ``rst_core_n``
``clk_axil``  58.5 MHz  17.094 ns ``clk_core`` divided by two in   ``rst_axil_n``
                                  the SoC, rising edges aligned
``clk_pix``   39 MHz    25.641 ns asynchronous                     ``rst_pix_n``
``jtag_tck``  25 MHz    40 ns     asynchronous                     ``jtag_trst_n``
============= ========= ========= ================================ ==============

Every reset but the TAP's is asserted asynchronously and released through a
two-stage synchronizer of its own domain (``smu_reset_sync``). The TAP
controller is reset directly by ``jtag_trst_n``. In scan shift
(``test_mode`` high) every reset synchronizer's output is held inactive.

Pixel words cross into ``clk_core`` through one asynchronous FIFO per camera
with Gray-coded pointers. Both sides of each FIFO are reset asynchronously by
either raw reset (``rst_pix_n`` or ``rst_core_n``) and released by their own
domain's synchronizer, so that a short pulse on one pin resets both pointers.
The TAP reaches ``clk_core`` through a synchronized request, and the BIST
status returns through a synchronized valid bit that qualifies the captured
status word. Paths between ``clk_axil`` and ``clk_core`` are synchronous and
timed.

What a reset of one domain alone does:

================= ===========================================================
reset             effect
================= ===========================================================
``rst_core_n``    Every band, slot, FIFO word and counter is cleared, and the
                  partitions are reset. ``kp_ready`` and ``m_axis_tvalid``
                  are low. After release the matcher discards pixels and
                  records until the next start of frame (``in_sync`` low),
                  then starts again at band 0. Registers on ``clk_axil``
                  keep their values. A BIST run restarts from the beginning
                  after the release while BIST_CTRL holds 1.
``rst_pix_n``     The pixel packers and both sides of both pixel FIFOs are
                  reset. The core side loses its row count, so it flushes
                  the bands in flight as for a frame cut short and then
                  discards pixels and records until the next start of frame.
``rst_axil_n``    The AXI4-Lite slave and the configuration registers return
                  to their reset values, and ``irq`` is low. In release 1.2
                  the read response register is reset with the read data.
                  Matching goes on.
                  A band already being matched keeps its copy of the window
                  and ratio.
``jtag_trst_n``   The TAP returns to Test-Logic-Reset with IDCODE selected.
                  A BIST run in progress ends, and the matcher leaves the
                  test hold in its reset state.
================= ===========================================================

Keypoints and bands
-------------------

``kp_data[287:0]`` holds the descriptor in bits 255:0, x in bits 266:256,
y in bits 276:267 and the camera in bit 277 (0 for left). Bits 287:278 are
reserved and ignored. Band B holds rows 4B to 4B+3. Within a band, the i-th
accepted left keypoint goes to partition i mod 4, entry i div 4, and rights
are spread the same way, so each partition holds at most 64 of each camera.

The frame height H is ``FRAME_HEIGHT`` x 12 rows (960 after reset). It can be
lowered for a cropped sensor window and is lowered by the testbench to
cross frame boundaries in short runs. The range rule below takes the copy
of H in force, which is 960 until the first start of frame and then the
copy of the latest start of frame, also in the vertical blanking.

A record is dropped and counted, and never closes or opens a band, when:

* x is 1280 or more, or y is H or more (``KP_DROPPED_RANGE``);
* the matcher is not in step with the pixel streams (after a reset, a lost
  frame or a BIST run, until the next start of frame), or its band is below
  the open band or below the band of the current pixel row, or more than two
  bands ahead of the band of the current pixel row (``KP_DROPPED_LATE``);
* its band already holds 256 keypoints of its camera (``KP_DROPPED_FULL``).

A record is judged once, in this order, when it leaves the skid buffer, against
the row count on the core side. The current pixel row is the latest row in
which either camera has delivered a pixel. Between the end of a frame and the
next start of frame the current pixel row counts as row 0 of the next frame,
so that bands 0 to 2 are accepted in vertical blanking.

An accepted record of a later band than the open one closes the open band and
opens its own, in slot B mod 2. A record of a later band whose slot still
holds band B-2 closes the open band and waits in the skid buffer, with
``kp_ready`` low, until the slot is released. It is judged and counted when
it leaves, so it can still be dropped as late.

Band B closes at the first of: an accepted record of a later band, the first
pixel of row 4B+4 on either camera, or the end of the frame. A band with no
accepted record is never opened and takes no time.

The end of a frame is the end of line H-1 on both cameras. It counts as the
completion of rows H to H+3, so the last band starts its pass then, and the
band order restarts at band 0: records of the next frame's first bands may
arrive in vertical blanking, before its first pixel. A start of frame that
arrives before line H-1 has ended (a frame cut short), or a loss of the row
count by ``rst_pix_n``, closes the open band and flushes every band in flight:
each finishes its matching, and its matches leave with integer disparity and
the flush flag set, without waiting for rows, before band 0 can use its slot.

A flushed match is sent without SAD, so its subpixel and overrun flags are
clear. Its border flag is still set when one of its windows leaves the image.
If the frame is cut short while a band's SAD reads are under way, the match
whose reads are under way when the next frame's first pixel is written
leaves with the overrun flag instead of the flush flag and counts in
``OVERRUNS``, and the rest of the band leaves with the flush flag.

Each camera's rows are tracked on their own. The rows begun are the latest
row begun on either camera, and the rows done are those completed on both.
When one camera starts the next frame before the other has finished, the
next frame's rows count on from H for the bands of the frame still open. A
start of frame that arrives early on either camera cuts the frame short,
and the other camera's words are discarded until its own start of frame.

Schedule
~~~~~~~~

The schedule of band B counts from R, the first pixel of row 4B+4.

=============================== ==================================================
step                            when
=============================== ==================================================
keypoints written               during rows 4B to 4B+3, into slot B mod 2
matching, up to 13,000 cycles   from the band's close (at most R), once the
                                previous band's matching has ended
match pass, SAD, fit, output    once rows up to 4B+6 are complete on both cameras
                                (R + 11,700) and matching has ended, and before
                                the first pixel of row 4B+8 (R + 15,600)
slot B mod 2 released           when the match pass has handed the band's last
                                candidate to the refinement pipeline
=============================== ==================================================

A band whose SAD reads have not completed when the first pixel of row 4B+8 is
written sends its remaining matches with integer disparity, the subpixel flag
clear and the overrun flag set, and sets ``STATUS.OVERRUN``. Rows of the next
frame count as rows H and up for the bands of the previous frame.

A stall of the match stream holds its band's pass and with it the band's
slot, so a record of band B+2 waits with ``kp_ready`` low, and it is dropped
as late if its rows pass first. A stall longer than the schedule's slack
therefore costs records of later bands, which are counted in
``KP_DROPPED_LATE``.

Matching
--------

The disparity of a pair is d = x_left - x_right. A pair is in the window when
``DISP_MIN`` <= d <= ``DISP_MAX``. Both bounds are unsigned (0 to 2047), and d is
signed, so that a negative d is never in the window. The distance of a pair is the number of
differing bits of the two descriptors (0 to 256). 511 stands for no
candidate.

For each left keypoint l the matcher finds, over the rights in its window,
the best distance d1, the second-best distance d2 and the best right index.
Each new distance h of right r is applied in one cycle:

* if h < d1: d2 takes d1, d1 takes h and the index takes r;
* otherwise, if h < d2: d2 takes h.

A tie at d1 therefore keeps the lower index and sets d2 to d1. Ties are
broken toward the lower keypoint index everywhere.

For each right keypoint r the matcher keeps the running best left: the
smallest distance over all lefts in its window, with the lowest left index on
a tie.

The ratio test passes when d1 is not 511 and 256 x d1 < ``RATIO`` x d2. A left
keypoint l with best right r is a match when it passes the ratio test and
the running best left of r is l. Matches leave in the order of their left
keypoint index within the band.

Refinement
~~~~~~~~~~

The SAD of a match at disparity k sums ``|L(x+i, y+j) - R(x-k+i, y+j)|``
over i and j from -4 to 3, where (x, y) is the left keypoint. It is computed for
k = d-1, d and d+1, which reads right columns x_right-5 to x_right+4.
With s_m, s_0 and s_p the three sums and D = s_m + s_p - 2 s_0, the fit is
applied when s_0 <= s_m, s_0 <= s_p and D > 0. The disparity is then
16 d + trunc(8 (s_m - s_p) / D), rounded toward zero, in units of 1/16 pixel
with the subpixel flag set. Otherwise it is 16 d with the flag clear.

A match whose rows y-4 to y+3 leave rows 0 to H-1, whose left columns x-4 to
x+3 leave columns 0 to 1279, or whose right columns x_right-5 to x_right+4
leave columns 0 to 1279, leaves with integer disparity and the border flag
set, and does not set the overrun flag.

Partition
---------

Each partition holds three macros along its north edge.

============================================ =================== ===============================================
macro                                        instance            contents
============================================ =================== ===============================================
``RM_IHPSG13_1P_512x64_c2_bm_bist``          ``u_left_sram``     left descriptors, word address
                                                                 {slot, entry[5:0], word[1:0]}
``RM_IHPSG13_1P_512x64_c2_bm_bist``          ``u_right_sram``    right descriptors, same address
``RM_IHPSG13_2P_256x32_c2_bm_bist``          ``u_entry_sram``    entries, address {slot, side, entry[5:0]};
                                                                 port A reads, port B writes with a bit mask
============================================ =================== ===============================================

Word w of a descriptor holds its bits 64w+63 to 64w.

Entry words
~~~~~~~~~~~

=============== =========================================
field           bits
=============== =========================================
x               10:0 (both sides)
row in band     12:11 (both sides)
right entry     best left distance 21:13, best left index 29:22
left entry      best right index 20:13, d2 29:21, ratio test passed 30
=============== =========================================

A right entry holds the best left distance in bits 21:13 and the best left
index (0 to 255 within the band) in bits 29:22. A left entry holds the best
right index (0 to 255 within the band) in bits 20:13, d2 in bits 29:21 and
the ratio result in bit 30. The record's d1 is read from the right entry of
the best right, whose best left distance equals d1 whenever the cross-check
passes. A keypoint write sets x and row and initializes
the rest: distance 511 and index 0 for a right, zero for a left. The
running-best write of a right entry writes bits 29:13, and a result write of
a left entry writes bits 30:13, under the port B bit mask.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is driven and captured by a flop at the pin on both
sides of the boundary. Times below are cycles at the partition's ports.

====================================== ===== =========================================================
port                                   dir   meaning
====================================== ===== =========================================================
``clk_core``, ``rst_core_n``           in    clock, and the top's synchronized core reset
``test_mode``, ``scan_en``             in    scan controls
``scan_in[1:0]``                       in    scan chain inputs
``scan_out[1:0]``                      out   scan chain outputs (tied low in the RTL)
``kw_valid``                           in    one beat of a keypoint write
``kw_first``                           in    the beat carries word 0 and the header
``kw_side``, ``kw_slot``               in    camera (1 right) and slot, valid on every beat
``kw_entry[5:0]``                      in    entry, valid on every beat
``kw_x[10:0]``, ``kw_row[1:0]``        in    position, valid on every beat
``kw_data[63:0]``                      in    descriptor word, beats in word order 0 to 3
``kw_credit``                          out   one-cycle pulse when a record's buffer is free again
``lbc_start``                          in    group command: clears the comparators' best values
``lbc_slot``                           in    slot of the band being matched, valid with lbc_start
``lbc_group[5:0]``                     in    group number g, valid with lbc_start
``lbc_count[3:0]``                     in    active comparators (1 to COMPARATORS), with lbc_start
``lbc_valid``                          in    a broadcast beat
``lbc_pair[1:0]``, ``lbc_word[1:0]``   in    comparator pair q (comparators 2q and 2q+1) and word w
``lbc_data[127:0]``                    in    word w of comparator 2q in 63:0, of 2q+1 in 127:64
``lbc_x[21:0]``                        in    x of comparator 2q in 10:0, of 2q+1 in 21:11, with w 0
``lbc_scan``                           in    start the scan of the loaded group
``lrd_valid``                          in    read word ``lrd_word`` of left entry ``lrd_entry`` of
                                             slot ``lrd_slot``
``lrd_data_valid``                     out   response, exactly LRD_LATENCY (4) cycles after the request
``lrd_data[63:0]``, ``lrd_x[10:0]``    out   the word, and the left's x from its entry word
``res_valid``                          out   one-cycle pulse: the group's results are on res_data
``res_data[24*C-1:0]``                 out   for comparator j, bits 24j+8:24j d1, 24j+17:24j+9 d2,
                                             24j+23:24j+18 best entry; held until the next lbc_start
``res_busy``                           out   a scan, running-best write or result write is pending
``ent_rd_valid``                       in    read entry ``ent_rd_entry`` of side ``ent_rd_side``,
                                             slot ``ent_rd_slot``
``ent_rd_data_valid``                  out   response, exactly ENT_LATENCY (4) cycles after the request
``ent_rd_data[31:0]``                  out   the entry word
``ent_wr_valid``                       in    result write of left entry ``ent_wr_entry`` of slot
                                             ``ent_wr_slot``, bits 30:13 of ``ent_wr_data[31:0]``
``cfg_disp_min[10:0]``                 in    the band's window and this partition's number of rights,
``cfg_disp_max[10:0]``                 in    each stable from lbc_start to the end of the group's scan
``cfg_nright[6:0]``                    in
``bist_start``                         in    level: run March C- on the three macros
``bist_done``                          out   the run has ended (level, until bist_start falls)
``bist_fail[2:0]``                     out   failing macro: left, right, entry (valid with bist_done)
====================================== ===== =========================================================

Rules at the partition:

* A keypoint write is four beats of one record, not necessarily in
  consecutive cycles. The top starts with KW_CREDITS (2) records of credit
  for each partition, spends one per record and regains one with each
  ``kw_credit`` pulse. The partition writes the descriptor into the left or
  right SRAM and the entry word through port B.
* A left read wins over a keypoint write to the left SRAM. A keypoint write
  to the right SRAM wins over the scan, which stalls for that cycle.
* Port A of the entry SRAM serves, in order of priority: the x read of a left
  read with word 0, an entry read, and the scan. The top never sends a left
  read and an entry read to one partition in one cycle, so both keep their
  fixed latency.
* Port B serves, in order of priority: running-best writes, result writes and
  keypoint entry writes. Result and keypoint writes wait in the partition.
* A read returns the stored word, and port B does not wait for port A. The
  top must therefore never read an entry while a write to it is pending in
  the partition: a keypoint entry word from the cycle after the record's
  first beat until its ``kw_credit``, a result write from its
  ``ent_wr_valid`` until ``res_busy``, once it covers that write, is low,
  and a running-best write until the scan that makes it has sent
  ``res_valid``. A read that meets a write of its entry in one cycle returns
  undefined data, because the macro has no conflict handling.
* ``res_busy`` covers every result write that reached the partition's port
  at least three cycles earlier.
* A left read or a scan of a band's rights starts only after the credits of
  that band's records have returned, because words still in a record buffer
  are not forwarded.
* An entry read in the cycle of a record's first beat returns the old entry
  word.
* After a BIST run the data outputs (``res_data``, ``lrd_data``,
  ``ent_rd_data``) keep their last values, and every valid and busy output
  returns to its reset state.

Group sequence
~~~~~~~~~~~~~~

The top matches one band at a time. A band of NL lefts and NR rights takes
G = ceil(NL / C) groups. For each group g:

1. ``lbc_start`` with the slot, g and the count min(C, NL - gC), and
   ``cfg_nright`` = ceil((NR - p) / 4) for partition p.
2. The load: for each pair q and word w, the top reads word w of lefts
   gC+2q and gC+2q+1 from their owners (left l lives in partition l mod 4,
   entry l div 4; the two are always in different partitions) and
   broadcasts both words on one beat, with the x values on the word 0 beat.
3. ``lbc_scan``. Each partition scans its rights, entries 0 to
   cfg_nright-1. A right whose x is outside the window of every active
   comparator is skipped in one cycle. Otherwise its four words are read,
   each comparator adds the ones of its XOR, and the distances go through the
   keep-best update and the running-best update of that right.
4. ``res_valid``. The top merges the four reports of each comparator j: the
   best distance wins, with the lower global index 4 x entry + p on a tie,
   and d2 is the smallest of the other reports' d1 and the winner's d2. It
   applies the ratio test and writes the result into the owning partition's
   left entry. The next group's load may start at once.

Matching of a band has ended when every partition's ``res_busy`` is low
after the last result write. The band's matching time, from its first
``lbc_start`` to that point, is kept in ``BAND_CYCLES_LAST`` and
``BAND_CYCLES_MAX``. A band without left keypoints runs no group and leaves
both registers unchanged.

The top never reads an entry while a write to that entry is pending in its
partition, as the rules at the partition require. A band is matched only
after the credits of its records have returned, a scan ends only after its
last running-best write, each group loads lefts that no earlier group
writes, and the match pass starts only after matching has ended.

Top level
---------

========================= ===================================================== ==================
unit                      job                                                   module
========================= ===================================================== ==================
keypoint input            278-bit capture, one skid register, kp_ready          ``smu_kp_input``
                          from a flop
band control              band tracking, drop rules, slots, distributor and     ``smu_band_ctrl``
                          the partitions' keypoint credits
group control             group loads, broadcast, scan start                    ``smu_group_ctrl``
merge                     merge of the four reports, ratio test, result writes  ``smu_merge``
match pass                entry reads, cross-check, candidates in order         ``smu_match_pass``
pixel input               FIFOs, word packing, row and frame tracking           ``smu_pixel_in``
strip ring                four banks a camera, row r in bank r mod 4            ``smu_strip_ring``
SAD and fit               one slice a bank column, reducer, parabola fit        ``smu_sad``
match output              record, FIFO and AXI4-Stream master                   ``smu_match_out``
registers                 AXI4-Lite slave, configuration, status, counters      ``smu_regs``
test                      TAP, top MBIST, test hold                             ``smu_tap``,
                                                                                ``smu_test``
========================= ===================================================== ==================

The strip ring holds 12 rows of each camera in four ``RM_IHPSG13_1P_512x64``
banks. Row r lands in bank r mod 4 at word ((r mod 12) div 4) x 160 + x div 8,
with pixel 8w+i of the row in bits 8i+7 to 8i of word w. The pixel writer has
priority over the SAD reads of each bank.

The SAD control starts the reads of a match in all four columns at once.
Its slice registers (the a, b, c, step and pair stages of a read) are kept
once for the logic that starts reads and once more in each column
(``g_column[k]``), where they drive that column's slice: fill enables,
rotation offsets, copy, shift, compute and add. Every copy takes the same value on the same cycle as the
shared register, so that no control net has to cross the die from one
register to four slices in a cycle.

Test
----

Every flop but the TAP's is on a scan chain with muxed scan flops, each chain
within one clock domain. In scan shift the clock gates' test enable is
``scan_en``.

The MBIST runs March C- through each macro's BIST pins on ``clk_core``, and
through both ports of the two-port macro, one after the other. A
controller marches its macros in parallel, port B of the two-port macro
after port A, so a run takes about 5,140 cycles. Each
partition has one controller for its three macros and the top one for the
eight strip banks. A BIST request from the TAP first puts the matcher in the
test hold: ``kp_ready`` is low, pixels are discarded and counted, the scan and
the SAD stop, and the SRAM wrappers hold the functional enables low. The BIST
enable changes only after two idle cycles and is followed by two more. When
the request is withdrawn the matcher returns to its reset state and waits for
the next start of frame. A keypoint write whose first beat has gone out
finishes its beats, so that no partition is left with half a record, and
records still in the skid register are dropped and counted as late. The SRAM wrappers tie ``A_DLY`` and ``B_DLY`` high
on every macro, as the datasheet asks.

Macro numbers in the BIST status: 0 to 3 left strip banks 0 to 3, 4 to 7
right strip banks 0 to 3, and 8 + 3p + k for partition p with k = 0 left,
1 right, 2 entry SRAM.

Throughput
----------

Band time
~~~~~~~~~

At 39 MHz and 30 frames a second a camera has 1.3 million pixel clocks a
frame. The budgets assume that the sensors spend them as 1,000 lines of
1,300 pixel clocks, which is 960 lines of 1,280 pixels with their blanking.
A line then lasts
1,300 x 25.641 ns = 33.3 us, or 3,900 ``clk_core`` cycles, and a band of four
rows lasts 15,600 cycles. Without horizontal blanking a row is 3,840 cycles
and a band 15,360, and the worst band below still fits.

The SAD windows of band B cover rows 4B-4 to 4B+6. The strip ring keeps 12
rows of each camera (four banks of three rows of 160 words, 480 of the 512
words of a bank), so row 4B+8 is the first to overwrite a row that band B
needs. This is why the band's pass must end by R + 15,600.

Matching budget
~~~~~~~~~~~~~~~

The match pass, SAD and fit of a full band take about 1,800 cycles (see SAD
pass) and must end by R + 15,600, so matching must end by R + 13,800 at the
latest. The limit of 13,000 cycles keeps 800 of them for the latency of the
refinement pipeline and for short stalls of the match stream.

The worst band holds 256 left and 256 right keypoints with every pair in the
window, so no right is skipped, while the next band's records arrive at one
a cycle. At six comparators it needs ceil(256 / 6) = 43 groups:

============================================================ ============
item                                                         cycles
============================================================ ============
scan, 43 groups x 64 candidates x 4 cycles                   11,008
group loads, 43 x about 20 cycles                            860
next band's right writes, charged to the slowest partition   384
total                                                        about 12,250
============================================================ ============

A load at six comparators is 12 broadcast beats (three pairs, four words,
two words a beat). Its first beat waits about 8 cycles for the left reads,
which is LRD_LATENCY and the flops on both sides of the boundary. The result
writes of a group overlap the next group's load and add nothing.

A right record holds the right SRAM of its partition for four cycles, and
that partition's scan stalls for them. A group lasts as long as its slowest
partition, and rights are dealt round robin, so a group in which n rights
are written grows by at most 4 x ceil(n / 4) <= n + 3 cycles. Over 43 groups
and 256 rights this is at most 256 + 3 x 43 = 385 cycles, or 384 as a
multiple of four. Left records cost the scan nothing. They lose only to the
reads of a group load and wait in the partition, and ``kp_ready`` can fall
while that load lasts.

=========== ====== ====== ===== ============ ============
comparators groups scan   loads right writes total
=========== ====== ====== ===== ============ ============
5           52     13,312 1,040 412          about 14,760
6           43     11,008 860   384          about 12,250
7           37     9,472  888   364          about 10,720
8           32     8,192  768   352          about 9,310
=========== ====== ====== ===== ============ ============

Seven and eight comparators load four pairs, 16 beats or about 24 cycles a
group. Five comparators cannot meet the limit. The scan alone takes 13,312
cycles, and with the pass the worst band needs about 16,560 cycles of its
15,600, so it overruns its rows. Six to eight fit, and ``COMPARATORS`` is set
after the first synthesis to the count that comes nearest the planned cells.

SAD pass
~~~~~~~~

The eight rows of a SAD window lie two in each bank column, and the four
columns are read in parallel. From each row a match needs the left words
that hold columns x-4 to x+3 (two at most) and the right words that hold
columns x_right-5 to x_right+4 (three at most), so a right bank reads at
most six words. The pixel writer, which has priority, takes one cycle in 24
from the bank of the row being written. A match therefore takes about 7
cycles, and a full band of 256 matches about 1,800.

Timing budgets
--------------

SRAM reads
~~~~~~~~~~

The slowest read is that of the 512x64 macro at the slow corner.

============================================================ =========
item                                                         ns
============================================================ =========
period of ``clk_core``                                       8.547
clock to output of ``RM_IHPSG13_1P_512x64_c2_bm_bist``       6.48
setup uncertainty, 3% of the period                          0.26
on-chip variation, 5% of the read                            0.32
setup of the capture scan flop                               0.30
skew between the macro and its capture flop (allowance)      0.10
left for the wire to the capture flop                        about 1.1
============================================================ =========

Every SRAM read is therefore captured in a flop next to the output pin, with
no logic in between. The clock tree may bring a macro's clock pin up to a few
hundred picoseconds ahead of its capture flops, which gives that time back
to the read. The two-port macro reads in about 5.3 ns and follows the same
rule.

Keypoint interface
~~~~~~~~~~~~~~~~~~

The detector sits across the image pipeline with no retiming stage on the
way, so it takes 5.6 ns of the period on the inputs and on ``kp_ready``.
Inside the block 8.547 - 5.6 - 0.26 = 2.69 ns remain after the setup
uncertainty. That covers an input buffer, the wire and a flop's setup, or a
flop's clock to output and the wire to the pin, and no logic. The capture
flops of ``kp_valid`` and ``kp_data`` and the flop that drives ``kp_ready``
sit at the pins, and the next value of ``kp_ready`` is computed a cycle ahead
from the skid buffer and the partitions' credits.

Floorplan
---------

Partition
~~~~~~~~~

The three macros of a partition sit in one row along its north edge, in R0,
with their pins facing south into the logic. From west to east they are the
entry SRAM, the right-descriptor SRAM with the comparator array below it,
and the left-descriptor SRAM, whose reads and writes carry the most traffic
to the pins. Every pin is on the east edge, which faces the spine. Each
macro has a 10 um halo on every side, and the core keeps a 5.04 um margin
to the outline.

The width follows from the macro row:

============================================================ ===========
item                                                         um
============================================================ ===========
two 512x64 macros, 2 x 784.48                                1,568.96
one 256x32 two-port macro                                    702.83
six halos, 6 x 10                                            60
two core margins, 2 x 5.04                                   10.08
the rest, a strip east of the left-descriptor SRAM           38.13
width                                                        2,380
============================================================ ===========

The height follows from 52% utilization, which is the standard-cell area
(without fill) over the core less the macros and their halos, measured on
the routed database. Until synthesis gives the real area, the cell area is
an estimate of 15,000 cells at about 18.5 um². That average comes from a
typical mix in which one cell in six is a scan flop (``sg13g2_sdfrbpq_1``,
63.5 um²) and the rest average about 9.5 um² (two-input gates and small
buffers of 7 to 9 um², XOR and adder cells of 14.5 um²).

============================================================ ===========
item                                                         um² or um
============================================================ ===========
cell area, 15,000 x 18.5 (estimate)                          277,500
logic area at 52%                                            533,700
two 512x64 macros with halos, 2 x 804.48 x 211.34            340,000
256x32 macro with halo, 722.83 x 156.97                      113,500
core area                                                    987,200
core height over the 2,369.92 um core width                  417
height with the margins, 417 + 2 x 5.04                      about 427
============================================================ ===========

At the first freeze, synthesis gave the partition 14,826 cells, and 52% of
the free area gave the outline below. The partition keeps that outline,
which its flow settings fix, because the top is built around it. At the RTL
of commit 5061557 synthesis gives the partition 15,118 cells, 4,620 of them
registers (run 14), 292 more than at the first freeze because the pin fields
take the gated clock. Their area with scan flops is 386,322 um², and the
floorplan allows 21% more for the clock tree, repair and port buffers
(467,450 um²). This fills 52.2% of the 895,556 um² of free area, a little
over the 52% that set the height, and the routed cells fill 52.3%.

============================================================ ===========
item                                                         um
============================================================ ===========
core                                                         2,369.92 x 559.44
outline                                                      2,380 x 569.52
============================================================ ===========

Each 1 um² of average cell area moves the partition's height by about 12 um
and the top's by about 50 um. The east edge has 1,119 tracks of Metal3 and as
many of Metal5 (pitch 0.42 um). The 612 pins at six comparators (660 at
eight) take one track in two on these two layers, which gives 1,118 places
around the Metal5 straps.

Top
~~~

The top is 4:3. A north band spans its width. Below it the four partitions
are stacked on the west side, all in R0, with plain 25 um channels between
them, and the spine fills the east side from the north band to the south
edge. The partitions' pins face the spine, so the broadcast and the merge
never cross a strip macro.

::

   +------------------------------------------------------------+
   | port band                                                  |
   | [left 0]     [left 1]     [left 2]     [left 3]            |
   | column 0     column 1     column 2     column 3            |
   | [right 0]    [right 1]    [right 2]    [right 3]           |
   +-------------------------------------------+----------------+
   | u_partition_0                      pins > |                |
   | u_partition_1                      pins > |     spine      |
   | u_partition_2                      pins > |                |
   | u_partition_3                      pins > |  match out  >  |
   +-------------------------------------------+----------------+

A 20 um port band runs along the north edge. Below it is the strip block:
the left-camera banks 0 to 3 in an upper row (R0, pins south), the strip
channel, and the right-camera banks 0 to 3 in a lower row (MX, pins north).
Bank k of both cameras forms column k. The strip block sits against the west
margin, and the keypoint, register and test paths reach the spine east of
it without crossing a macro.

The strip channel is 200 um high between the bank rows, halos included.
Under each column the floorplan places that column's own logic: its SAD
slice, the march engines of its two banks, which read the same data pins,
and its copy of the SAD control's slice registers, together with every cell
whose outputs feed that group alone. The four groups hold about 4,200 cells
each and fill 52% of the channel (run 14). The read data of a bank and the
slice controls thus stay inside one column, and no net of a column crosses a
bank row. The regions steer global placement only. They are released after
it, so that repair and clock buffers can also stand in the channel.

The height is made of these parts (run 14):

============================================================ ===========
item                                                         um
============================================================ ===========
port band, with the upper banks' halo                        20
upper bank row, ``RM_IHPSG13_1P_512x64``                     191.34
strip channel, with both halos                               200
lower bank row                                               191.34
halo and clearance above the partition stack                 30.44
four partitions, 4 x 569.52                                  2,278.08
three channels, 3 x 25                                       75
core height                                                  2,986.20
two core margins, 2 x 7.56                                   15.12
height                                                       3,001.32
============================================================ ===========

The port band was 60 um and the channel 160 um until run 14. The 40 um moved
from one to the other, so the height did not change with them. At 4:3 the
width is 4,002 um. Along the north band it holds the strip block (4 x
804.48 = 3,217.92 um with halos) and about 770 um of open core east of it.
Along the partitions it holds a partition (2,380 um), a 25 um channel and a
spine of 1,582 um.

At the RTL of commit 5061557 the top synthesizes to 40,667 cells (861,366 um²
with scan flops), against the first plan of 17,000 (run 14). The macros set
the outline, so the top's cells fill only 20% of its free area, and the 52%
utilization binds the partitions alone. The top is placed at a density of
0.35, which leaves each bin room for the tree and repair buffers and spreads
the cells at the partitions' pins. The outline of run 14 is 4,002 x 3,001.32
um, the same as at the first freeze.

================================ ==============================================
edge                             ports
================================ ==============================================
north, above the spine           ``kp_*``, ``clk_core``, ``rst_core_n``,
                                 ``s_axil_*``, ``irq``, ``clk_axil``,
                                 ``rst_axil_n``, ``jtag_*``, ``scan_en``,
                                 ``test_mode``, ``scan_in``, ``scan_out``
north, above the strip block     ``pix_left_*``, ``pix_right_*``, ``clk_pix``,
                                 ``rst_pix_n``
east                             ``m_axis_*``
north and south                  TopMetal2 supply taps, three a rail on each
================================ ==============================================

Reset distribution
~~~~~~~~~~~~~~~~~~

The top's core reset leaves its synchronizer at the north edge of the spine
and reaches 1,548 register reset pins and the four partitions'
``rst_core_n``. Its release is timed as recovery within one ``clk_core``
period. Synthesis and placement buffer it as chains, which repair had grown
to 41 buffers in series at the farthest march engine (about 6.2 ns of the
8.5 ns period). The layout therefore replaces those buffers after global
placement with a tree planned from the sinks' places. Each group of sinks
is cut at the median of its longer side, twice over, until it holds at most
five sinks (the fanout limit of eight less repair's 35% margin) within
300 um. A ``sg13g2_buf_4`` drives each leaf group and a ``sg13g2_buf_8`` each
node, at the middle of its group, and a wire longer than 300 um gets evenly
spaced ``sg13g2_buf_8`` repeaters. Repair may not rebuild the tree's
buffers. Run 19's tree has 523 buffers and at most 16 planned stages, and repair
added 16 more on its longest wires.

A partition has no reset synchronizer of its own. Its ``rst_core_n`` arrives
synchronized from a leaf of the top's tree, and the partition's constraints
give it half a period, as every pin has. Inside the partition the reset
reaches 683 register reset pins across the whole 2,380 um width, which
repair used to buffer as chains up to 13 buffers deep. The partition
therefore gets a tree of its own by the same rules, rooted at its
``rst_core_n`` pin. Its release is timed as recovery at the pin's budget:

========================================= ============= ============= =====
partition reset                           repair        planned tree  run
========================================= ============= ============= =====
buffers                                   135           232           31
deepest sink, in buffers                  13            10            31
recovery slack, slow corner               +1.47 ns      +1.979 ns     31
recovery slack, fast corner               +2.95 ns      +3.168 ns     31
removal slack, slow corner                +0.45 ns      +0.649 ns     31
removal slack, fast corner                +0.15 ns      +0.230 ns     31
========================================= ============= ============= =====

The slack is that of the post-route repair's timing on the extracted
parasitics. The sign-off's slack check reads a recovery slack of +1.906 ns
at the slow corner and +3.158 ns at the fast one (run 31). Repair added no
buffer to the partition's tree.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only fixes. A cluster
holds one cell of each kind that a typical fix of this design needs, a
register bit, a compare and a select, with drive to spare:

==================================== =====================================
cell                                 use
==================================== =====================================
``sg13g2_sdfrbpq_1``                 a register bit with reset, on a scan
                                     chain
``sg13g2_nand2_1``                   logic, a compare's reduction
``sg13g2_nor2_1``                    logic, a compare's reduction
``sg13g2_a21oi_1``                   an AND-OR, a select
``sg13g2_xor2_1``                    a bit compare
``sg13g2_inv_1``, ``sg13g2_inv_4``   inversion, small and strong
``sg13g2_buf_2``, ``sg13g2_buf_8``   buffering, small and strong
``sg13g2_tielo``                     ties every logic input and the flop's
                                     D low, at most eight each
``sg13g2_tiehi``                     ties the flop's reset high
==================================== =====================================

A cluster of nine logic cells and three tie cells takes 12 cells. The
clusters are placed after global placement, once the chains are stitched
and before the clock tree is built, fixed once legal, and named
``spare_N_*``. The logic cells' outputs are open, and they are dont_touch.

The spare flop is a scan flop, so that a fix can use it as a register
without losing scan coverage. It takes the clock net of the flop already
on a chain that lies nearest it, so the tree builder puts it on a leaf
beside that flop, behind the same clock gate if there is one. It is
stitched into that flop's chain just ahead of it. Its D is tied low, and
its reset is tied high because a flop held in reset cannot shift. Each
spare flop thus belongs to the clock domain whose flops lie nearest, and
each chain grows by the spares that join it. The flops are not dont_touch,
because the tree builder stops on a dont_touch flop.

A fix must reach a spare on short wires, so every flop of a level lies
within about 250 um of a cluster, the length that a ``sg13g2_buf_8``
drives on Metal3 within the slew limit with repair's margin. The sites are
chosen on a 25 um grid over the rows outside the macros' halos, each time
the site that reaches the most flops not yet within 235 um, until every
flop is. The 15 um left over covers legalization. The sites thus follow
the logic: the partition's rows under its comparators and pins, and at the
top the spine, each column of the strip channel and the open core east of
the strip block.

============== ========= ========= ============= ===================== =====
level          clusters  cells     share         farthest flop         run
============== ========= ========= ============= ===================== =====
partition      12        144       1.0%          237 um                36
top            40        480       1.2%          250 um                36
============== ========= ========= ============= ===================== =====

The shares are of the level's synthesized cells (14,458 and 40,559). The spare cells
are counted apart from the function's cells in the level table, in
``make unit-cells`` (``make spare-cells``) and in the README, so that the
function's counts stay comparable with release 1.0. Power, IR drop and the
gated-flop count include them.

The spare flops join the clock domains and chains below (run 36). No
cluster lies nearest a ``clk_axil`` flop, so chain 14 has no spare flop:

============== ================ =========================== ==================
level          clock            chains                      spare flops
============== ================ =========================== ==================
partition      ``clk_core``     0, 1                        12 (7 and 5)
top            ``clk_core``     8 to 13                     35
top            ``clk_axil``     14                          0
top            ``clk_pix``      15                          5
============== ================ =========================== ==================

Moving a spare flop
^^^^^^^^^^^^^^^^^^^

A metal-only fix that needs a register takes the free spare flop of a
nearby cluster, free meaning that its D is still tied. If the register
belongs to the spare's own domain, the fix moves its D, Q and, where the
register needs one, its reset pin, and the spare stays on its chain. If
the register belongs to another domain, the fix moves the flop as follows:

#. Its clock pin moves to a leaf of the new domain, which must stay within
   the fanout limit of eight.
#. On the old chain, its neighbours' scan pins are joined. The flop or port
   that took the spare's Q on its scan input takes the spare's scan input
   net instead.
#. A link of a nearby chain of the new domain is opened and routed through
   the spare. The spare's scan input takes the link's net, and the flop
   that ended the link takes the spare's Q.
#. A spare taken into the TAP, whose flops are on no chain, only leaves its
   chain. Its scan input and scan enable go to the cluster's tie-low net.

The scan shift test traces the chains in the patched layout, so it then
expects both chains' new lengths, the old chain one flop shorter and the
new one flop longer, or only the old chain shorter for a TAP register.
Each spare cell used and each pin moved is listed in the fix's own section
of Revisions.

Power grid
----------

A partition routes signals on Metal1 to Metal5. Its grid is made of the
Metal1 rails of the rows, horizontal Metal5 straps and vertical TopMetal1
straps, with Metal5 straps across the macros' Metal4 supply pins. Its
TopMetal1 straps are its supply pins. The Metal5 straps over the logic are
1 um wide and come in pairs, one of each rail, every 105.84 um. Each lies
midway between two rows' rails and joins the TopMetal1 straps of its rail,
and ends at the outermost of them.

The top routes signals up to TopMetal1 and uses TopMetal2 for power only.
Horizontal TopMetal2 straps cross the whole die and join the partitions'
TopMetal1 pins and the top's own TopMetal1 straps. The strip banks get
Metal5 straps across their supply pins, as in the partition.

Each rail has six taps from the SoC grid, three on the north edge and three
on the south edge, twelve in all. A tap is a TopMetal2 pin placed over a
TopMetal1 strap of its own rail. On each edge the outermost TopMetal2 strap
belongs to one rail, so it is broken where the other rail's taps pass.

IR drop
~~~~~~~

The limit is a static drop of 2% on each rail at 1.25 times full-load power.
Static drop scales with current, so at the measured full-load power the
limit is 2% / 1.25 = 1.6%. A cell in a partition sees the drop of the top's
grid up to the partition's pins and then that of the partition's own grid,
and the two add, so the 1.6% is shared between the levels:

=========== ============================================== ========
level       path                                           limit
=========== ============================================== ========
top         taps to the partitions' pins and the top cells 1.0%
partition   partition pins to its cells                    0.6%
=========== ============================================== ========

The top takes the larger share because its straps carry the current of all
four partitions and its own from the edges, over up to half the die height.
SRAM currents come from their Liberty views.

Clocking
--------

================ ============================================ =====================================
clock            tree reaches                                 insertion delay
================ ============================================ =====================================
``clk_core``     the top's registers, the eight strip banks   one delay at every sink, with the
                 and the clock pins of the four partitions    partitions' own delay included
``clk_axil``     the AXI4-Lite slave and the configuration    that of ``clk_core`` at the top's
                 registers (``smu_regs``)                     registers, at the slow and fast
                                                              corners
``clk_pix``      the pixel packers and the write side of      its own
                 both FIFOs, each FIFO entry behind a gate
                 of its own
``jtag_tck``     the TAP                                      its own
================ ============================================ =====================================

Each partition has one clock gate at its clock input (``u_root_gate``),
inside the hardened block. It is enabled while a keypoint write, a group
load, a scan, an entry access or a BIST run is pending, and it must already
be open at the edge that captures a new command at the pins. The gate is the
same in all four partitions and is part of the insertion delay that the
partition's timing views give, so the top's tree balances the partitions'
clock pins against its own registers with the gate included. At idle the
partitions' clocks stop.

The pin fields of a partition (the ``kw_*``, ``lbc_*``, ``lrd_*``,
``ent_rd_*``, ``ent_wr_*`` and ``cfg_*`` inputs, captured under their valid)
sit behind the root gate. A command's fields are captured at the same edge
as its valid, so the raw valids at the pins (``kw_valid``, ``lbc_start``,
``lbc_valid``, ``lrd_valid``, ``ent_rd_valid`` and ``ent_wr_valid``) open
the gate for that edge, besides the registered valids and the busy flags.
Each raw valid comes from a flop at the pin on the top's side of the
boundary, so the enable is still formed from registered state, and the
gate's setup check on its enable times the path from that flop. The eight
valid registers themselves stay on the free clock, so that between records
only they and the tree above the gate are clocked.

The top gates every branch that is idle without keypoints at its root in the
same way, through ``smu_clock_gate``. Each enable is formed from registered
state. Every command reaches a branch from a flop, either in the unit that
sends it or in the branch's own pin stage on the free clock, so the gate is
already open at the edge that acts on it.

=============================== ======================== =============================================
gate                            branch                   enabled while
=============================== ======================== =============================================
``u_matcher.u_root_gate``       keypoint skid register,  a record waits, a band is to close, to start
                                band and group control,  matching or to start its pass, a band is
                                merge, match pass        being matched, a keypoint write or credit is
                                                         outstanding, a record or frame event is to
                                                         be taken, the merge or the match pass has
                                                         work, or the test hold is up
``u_pixel_path.u_refine_gate``  SAD control and fit,     a candidate is offered, either unit has work,
                                match output             a sent record is still to be counted, or the
                                                         test hold is up
``u_sad_slice_k.u_root_gate``   SAD slice k              a read is in flight through the slices
``u_pixel_in.u_root_gate``      row and frame tracking   a pixel word waits or is popped, both cameras
                                                         are through the frame, the pixel side's reset
                                                         changes, or the test hold meets a frame in
                                                         progress, and for one cycle after
``u_counters.u_root_gate``      event counters, status   an event or a clear arrives, or the read-only
                                                         status changes
``u_test.u_root_gate``          test sequence, strip     a BIST request is seen, the sequence is out of
                                MBIST engines            idle, or an engine steps, and for two cycles
                                                         after its last access
=============================== ======================== =============================================

On ``clk_pix`` each entry of a pixel FIFO (66 flops: eight pixels, ``sof``
and ``eol``) has a gate of its own (``g_entry[i].u_gate``), enabled by the
entry's write select, that is a push to its address. Its test enable is
``scan_en``. An entry is written once in eight words, or once in 64
``clk_pix`` cycles, so the storage stands still between words while the
pixel clock and valid run on. The read side takes an entry only after its
write pointer has passed the synchronizer.

The registers that must sample every cycle stay on the free clock: the
keypoint input's pin stage (``kp_valid``, ``kp_data`` and ``kp_ready``), the
band control's copy of the frame status, the partitions' pin valid
registers, the reset and request synchronizers, the pixel FIFOs' pointers
and read side, the registers on ``clk_axil`` and the TAP.

The keypoint input's pin stage (281 flops) stays on the free clock because a
gate enabled from ``kp_valid`` does not meet timing with margin. The
keypoint budget leaves the stage +1.051 ns on ``kp_valid`` and +0.667 ns on
the worst ``kp_data`` flop (run 10, slow corner), and a gate sees its clock
earlier than the flops below it (about 0.95 ns at the stage's branch roots),
so its enable has that much less time. At any level of the tree the gate is
left with about +0.10 to +0.16 ns on ``kp_valid`` and -0.19 to -0.27 ns on
``kp_data`` before its own enable logic and setup. "Run 15: idle power of
the pixel FIFOs and the partitions' pin fields" gives the figures.

No other gate sits near a root, because its delay would skew the branches
below it against the rest of the tree. Below these, synthesis turns register
enables into leaf gates, so that at least 90% of the flops sit behind a gate.
Leaf gates alone would leave the tree above them toggling at idle, at about a
third of full-load power.

``clk_axil`` and ``clk_core`` arrive aligned at the ports, and the paths
between them are timed as synchronous. The ``clk_axil`` tree is therefore
built to the insertion delay of ``clk_core`` at the top's registers, at both
corners. Otherwise a register write captured on ``clk_core`` misses hold by
the difference between the two delays.

The tree builder gives the 102 registers of ``clk_axil`` a shorter tree than
the 7,700 sinks of ``clk_core``, so a chain of ``sg13g2_buf_4`` beside the
``clk_axil`` port makes up the difference. The chain is set in the
post-route ECO from the routed arrivals. The ECO measures the mean arrival
of both clocks at the slow and fast corners on the routed parasitics, adds
one stage to measure its delay at each corner, and then keeps the count that
leaves the smaller worst gap of the two corners. Routing moves both
insertion delays away from the placed estimate, which is why the count is
not taken from the tree.

Both gaps, and the gap between the partitions' registers and the top's
registers on ``clk_core``, must stay within 0.2 ns, which the clock tree
check measures on the routed layout:

============================================================== ========== ========== =====
gap of the mean arrivals                                       slow       fast       run
============================================================== ========== ========== =====
``clk_axil`` registers less ``clk_core``'s top registers       +0.074 ns  -0.024 ns  14
``clk_core``'s partition registers less its top registers      +0.089 ns  +0.040 ns  14
============================================================== ========== ========== =====

In run 14 the ECO took the chain from 7 to 4 stages, and by its own timing
left gaps of -0.036 ns at the slow corner and +0.006 ns at the fast one.

In scan shift every clock runs at 25 MHz, ``scan_en`` is the test enable of
every clock gate and ``test_mode`` holds the reset synchronizers' outputs
inactive.

Revisions
---------

The releases of the block differ as follows:

======== ================================ =================================================
release  masks                            change
======== ================================ =================================================
1.0      every layer                      first release
1.1      every layer                      spare cells, a planned reset tree at the top, the
                                          entry SRAM's bypass removed
1.2      Metal1 to Metal4, Via1 to Via3   SLVERR outside the register map and revision 1,
                                          made by rewiring the top's spare cells
1.2.1    those of release 1.2             the hand-off views of release 1.2's top corrected
2.0      every layer                      release 1.2's change and revision 2 in the RTL,
                                          the dead logic of review rows R18 to R20
                                          removed, scan spare flops, a planned reset tree
                                          in the partition
2.1      every layer                      the partition's BIST after an ended run,
                                          Metal5 straps over the partition's logic, IDCODE
                                          version 3
======== ================================ =================================================

Release 2.1
~~~~~~~~~~~

Release 2.1 is a new mask set on every layer with release 2.0's clocks,
targets, locked limits, outlines and macro placement. It changes three
things:

* The partition's BIST controller connects each march engine to its macro
  only once that engine's own start has reached it. An engine has no stop
  input, so one cut off by an ended run keeps its old march and steps on
  as soon as the clock runs again. Before, port B's engine of the entry
  SRAM, cut off in its march, wrote the macro during the next run's port-A
  march, and four good macros failed.
* The partition's grid has the horizontal Metal5 straps over its logic that
  Power grid describes.
* The layout is new, so the partition's pins, the spare clusters and the
  scan chains differ from release 2.0's, and the IDCODE is 0x3534D001
  (version 3). ``ID`` stays 0x534D5532, because nothing that a driver sees
  has changed.

``rtl/`` and ``tb/`` hold release 2.1. Release 2.0 builds from its own
commit and tag (``v2.0``).

Release 2.0
~~~~~~~~~~~

Like release 1.1, release 2.0 is a new mask set on every layer. The
clocks (117 MHz), the targets, the locked limits, both outlines, the
partition's shape, the placement of the macros and pins and the power grid
are those of release 1.1.

An AXI4-Lite access outside the register map, at word addresses 0x011 to
0x3FF, is answered with SLVERR. Its read data is zero and its write is
ignored, and every mapped register answers OKAY. This is release 1.2's
behaviour, which ``smu_regs`` now holds in its RTL instead of a gate patch
on spare cells. The read response is a register that is loaded with the read
data when the read address is accepted and reset with it by ``rst_axil_n``.
The write response is decoded from the held write address and gated by
``s_axil_bvalid``, because the write address register has no reset. Bit 0
of both responses stays 0, and the top's sign-off allows a constant output
on that bit of each response alone.

``ID`` reads 0x534D5532 and the TAP's IDCODE is 0x2534D001 (version 2). A
driver knows that the error response is present when the revision digit of
``ID`` (its low byte, in ASCII) is 1 or above. A test program tells the scan
chains apart by the IDCODE version. Every later layout with other chains
therefore takes a new version, a faster speed grade included. The
Cornerstone-SMU interface description gives the values of every release.

The logic that rows R18 to R20 of the Cornerstone-SMU design review find
dead is removed:

* ``smu_pixel_track`` loads ``wr_camera``, ``wr_bank`` and ``wr_addr``
  without a reset (R18). The strip ring reads them only with ``wr_valid``,
  which keeps its reset.
* The partition captures ``lbc_start_q`` without a reset (R19). It copies
  the top's reset ``lbc_start`` on the free clock, which runs during reset.
* The partition's ``res_busy`` loses its ``!hold`` term (R20), so it falls
  one cycle later in a BIST hold. The rules at the partition still hold, and
  every busy output is in its reset state after a BIST run.

The spare flops become scan flops, so that a metal-only fix can use one
without gates of its own, and the partition's reset release gets a planned
tree like the top's. Spare cells and Reset distribution, under Floorplan,
describe both.

The testbench follows the core period given on its command line and takes
the revision digit and the IDCODE version from it, so that the same bench
judges a faster speed grade unchanged. The Cornerstone-SMU verification plan
describes it.

Release 1.2's patches in ``eco/``, the ECO's sign-off configuration and
design file, and their CI, sign-off and script targets leave the main line
in one commit, so that nothing left reads the patched copy. Releases 1.0 to
1.2.1 build from their own commits and tags (``v1.0``, ``v1.1``, ``v1.2``
and ``v1.2.1``). The stage that makes a metal-only ECO stays in the flow,
updated for scan spare flops, and first runs again at the next real fix.

Release 1.2.1 came before any change to the RTL. It corrects the extraction
of release 1.2's top, whose database is read from a DEF, and with it the
top's hand-off views. Its layout and revision values are those of release
1.2.

Release 1.2
~~~~~~~~~~~

Release 1.1 is signed off at both levels, the top ``smu`` and the partition
``smu_partition``. Release 1.2 is a metal-only ECO on release 1.1's routed
top. It makes two functional changes by rewiring the top's spare cells, and
every cell keeps its place. The partition, both outlines, the fill, the pins,
the power grid and the limits are those of release 1.1.

Changes
^^^^^^^

An AXI4-Lite access outside the register map, at word addresses 0x011 to
0x3FF, is answered with SLVERR. The SoC's interconnect turns SLVERR into a
bus error, so a driver fault is reported rather than read as zeros. Accesses
inside the map keep OKAY, and the read data and the write of an unmapped
access behave as before. The read response is a register, loaded with the
read data in the cycle in which the read address is accepted and reset with
it by ``rst_axil_n``. The write response is a decode of the held write
address gated by ``s_axil_bvalid``, because the write address register is
not reset and the response must stay known.

``ID`` reads 0x534D5531 and the TAP's IDCODE becomes 0x1534D001 (version 1).
A driver can otherwise tell the revision only by the unmapped access that it
must avoid, so it reads ``ID`` before it relies on the error response. Test
programs read the IDCODE. The Cornerstone-SMU interface description gives the
responses and the values of both releases.

Sources
^^^^^^^

``rtl/`` and ``tb/`` stay at release 1.1, so that ``make`` still rebuilds
release 1.1. The RTL change, the testbench change and the four-state test's
expected ``ID`` and IDCODE are kept as patches in ``eco/``. ``make
eco-sources`` applies them with no fuzz to a copy under the build folder,
and the copy's synthesis (``make eco-synth``) is the ECO's reference
netlist. Release 1.2 has a sign-off configuration of its own, with the top's
locked limits, the patched copy as its RTL and testbench, and release 1.1's
routed top as its start.

Gate patch
^^^^^^^^^^

The change is first written as a small gate netlist in the spare cells'
kinds, on the net names of the base netlist. It reuses decode nets that the
base netlist already holds. The read decode is one AOI on three decode terms
of the read multiplexer, and the write decode uses existing decodes of the
held write address. A script maps each patch cell onto the nearest free
spare of its kind by query, so the patch names no spare. The patch takes 22
spares in six clusters:

=========== =================================================== ======================================
cluster     spares used                                         job
=========== =================================================== ======================================
3           ``sg13g2_xor2_1``, ``sg13g2_buf_8``                 ``ID`` bit 0
15          ``sg13g2_dfrbpq_1``, ``sg13g2_nand2_1``,            read response register, its hold and
            ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,              scan select, ``s_axil_rresp[1]``
            ``sg13g2_xor2_1``, ``sg13g2_inv_1``,                driver
            ``sg13g2_buf_8``
19          ``sg13g2_xor2_1``, ``sg13g2_inv_1``                 IDCODE version bit 28
21          ``sg13g2_nand2_1``, ``sg13g2_a21oi_1``,             write decode
            ``sg13g2_inv_1``, ``sg13g2_inv_4``,
            ``sg13g2_buf_8``
24          ``sg13g2_a21oi_1``, ``sg13g2_buf_2``                write response, ``s_axil_bresp[1]``
                                                                driver
31          ``sg13g2_a21oi_1``, ``sg13g2_nor2_1``,              read decode
            ``sg13g2_inv_4``, ``sg13g2_buf_8``
=========== =================================================== ======================================

By kind these are four ``sg13g2_a21oi_1``, one ``sg13g2_buf_2``, four
``sg13g2_buf_8``, one ``sg13g2_dfrbpq_1``, three ``sg13g2_inv_1``, two
``sg13g2_inv_4``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1`` and three
``sg13g2_xor2_1``. Five existing instances have pins moved: the two tie
cells leave the response ports, and one flop's scan input, one read data
bit's AOI input and one TAP flop's D input move to new nets.

53 nets change, and 51 of them are rerouted. The other two are one-pin stubs
left on the freed port ties, with no wiring. A spare ``sg13g2_buf_8`` drives
every new net over 300 um: the read decode's crossing, the write decode's
crossing of about 600 um, the ``ID`` bit's crossing and the
``s_axil_rresp[1]`` net of about 1,130 um. Each response port is driven by a
spare buffer with the port as its only load, a ``sg13g2_buf_8`` on
``s_axil_rresp[1]`` and a ``sg13g2_buf_2`` on ``s_axil_bresp[1]``.

The read response register is a spare ``sg13g2_dfrbpq_1`` on a leaf of the
read data's gated clock, which goes from five to six sinks (the fanout limit
is eight), and on the read data's reset net, which then has eight loads.
That clock gate opens whenever a read address is valid, so the register holds
through a select on the address-ready term, as the read data flops do. A
scan select of spare gates on a scan enable net puts the register on
``clk_axil``'s chain 14 between two register-file flops, which makes the
chain 102 flops long instead of 101. This flop is the only spare on a scan
chain or behind a clock gate.

Layers
^^^^^^

The changed nets are routed on Metal1 to Metal4 alone, in a scratch session
started from the patched DEF in which every other net is held as special
wiring, shape by shape. Only the changed nets' wiring is spliced into the
patched DEF, and a check requires the result to differ from release 1.1's
DEF in the wiring of exactly those nets and nowhere else. The router leaves
no DRC or antenna violation.

============================== ====================================================
layers                         in release 1.2
============================== ====================================================
Metal1 to Metal4, Via1 to Via3 the masks that the ECO changes, all four metals and
                               three via layers used by the routed nets
Via4, Metal5, TopVia1,         held by the sign-off's frozen check, with the base
TopMetal1, TopVia2, TopMetal2  layers, the pins, their order, the outline and the
                               clock tree (the joined spare flop excepted)
============================== ====================================================

The ECO's sign-off holds release 1.2 to these goals: no cell added, moved,
removed or resized, and at most 53 nets rerouted. Its structure check
allows a constant output on bit 0 of both responses alone. The release 1.2
section of the README and the run records give its verdicts.

The logic that rows R18 to R20 of the Cornerstone-SMU design review find
dead stays in release 1.2, whose ECO does not touch it. Release 2.0 removes
it.
