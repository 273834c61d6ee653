Run 08: the top's mutants and coverage
======================================

Run 06 left the top's mutant check at 24 of 30, two short of its bar of 26.
Of the six survivors, two can be shown at the ports, and the testbench was
extended within its twelve runs to catch them:

* Mutant 6 holds ``!start`` at 1 in the compare of partition 0's port A
  engine on the entry SRAM, so that a compare still pending when a run
  restarts counts against the new run. A cut engine steps about five cycles
  more with its macro cut off before the partition's clock gate stops it,
  and five more when the next request wakes it. The bist run now cuts a run
  by ``jtag_trst_n`` 2,304 cycles after ``kp_ready`` falls for its hold,
  when the port A engines have just made their last reads of ones, so that
  they wake in the closing reads of zeros. A full run is then requested and
  must pass. The window is 2,300 to 2,308 cycles.
* Mutant 19 inverts ``s_axil_araddr[2]`` in the decode of
  ``BAND_CYCLES_LAST``, which puts bit 7 of that register into a read of
  ``IRQ_ENABLE``. Every band time of the workload, partial and drops runs
  has bit 7 clear. These runs and one_right now read ``IRQ_ENABLE`` in full
  beside each new ``BAND_CYCLES_LAST``, and in one_right the band times of
  137 and 158 cycles set the bit.

The same runs now reach five coverage points that no run reached before: a
request withdrawn one cycle into the hold, which the partitions see in their
quiet cycles, and one withdrawn two cycles in, seen in their settle cycles, a
write to ``IRQ_ENABLE`` without its low strobe, Capture-DR straight to
Exit1-DR, and lines that go on for three pixels past column 1279.

``signoff run signoff/smu.toml --only mutants``::

   PASS  mutants      2 of 3 items passed, 764 s
   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The third item failed only because the pending row of the top's mutants
had nothing left under it, and that row has been removed.

========================== ========================= =========================
check                      before                    after
========================== ========================= =========================
mutants, top               24 of 30, 17 of 20        26 of 30, 17 of 20
mutants, partition         27 of 30, 14 of 20        27 of 30, 15 of 20
coverage, top              97.7% lines, 96.9%        97.9% lines, 97.5%
                           branches                  branches
coverage, partition        96.8% lines, 96.8%        97.5% lines, 97.6%
                           branches                  branches
bench, both levels         12 of 12 pass, worst      12 of 12 pass, worst
                           band 9,595 cycles         band 9,595 cycles
========================== ========================= =========================

The runs end at the same simulated times as before, within 2 us. The twelve
runs took 18.1 s of processor time together in the bench check.

Survivors
---------

==== ============================================ =========================================
no.  mutant                                       why no run shows it
==== ============================================ =========================================
9    the partition's hold term in ``res_busy``    the partition's hold lies inside the
                                                  top's test hold, in which the top ignores
                                                  ``res_busy``
15   the read enable of right strip bank 1 held   a write then also drives the bank output,
     high in a pixel write                        but the SAD reads in no write cycle and
                                                  captures each read on the next edge
25   bit 0 of the right pixel FIFO's read-pointer it changes the full flag only with seven
     synchronizer stuck at 0                      or more words held, and the core side
                                                  pops every word as it arrives
27   the first stage of the FIFO's core-side      the read side leaves reset a cycle
     reset synchronizer stuck at 1                earlier, while the write side stays in
                                                  reset for two pixel clocks
91   ``cut_seen`` of the band control never reset it copies ``frame_cut`` every cycle, and
                                                  no band is in flight after a reset
106  ``wr_camera`` of the pixel tracking never    it is read only with ``wr_valid``, which
     reset                                        is reset, and every write sets it
107  ``lbc_start_q`` of partition 1 never reset   a stale start only clears the
                                                  comparators before the first group
==== ============================================ =========================================

Mutant 25 could be shown only by stopping ``clk_core`` for about eight pixel
words while the pixels run. The interface description does not provide for
a stopped core clock, and it does not say what the block must then do with
the words, so no run does it.

Not covered
-----------

These points are still not reached at the top:

* the entry SRAM's bypass of a pending result or running-best write to an
  entry being read (``smu_partition_entry``, five points). The one_right
  case was meant to reach it, but no run reads an entry while such a write
  is pending, and whether the top's group schedule ever allows it was not
  determined.
* a camera ahead of the other (``smu_pixel_track``, ten points). This needs
  one camera to start a frame before the other has ended line H-1, and the
  testbench drives the cameras in lockstep with at least three blank lines.
* a closed band that waits while the other slot matches, a band with
  rights only, a group that waits in its settle state, an overrun found
  after the SAD job has started, and a clear of ``BAND_CYCLES_MAX`` in the
  cycle in which a band time arrives. Each needs a case or a timing that the
  testbench does not have.
* the default arms of three state machines (``smu_partition_bist``,
  ``smu_band_ctrl``, ``smu_group_ctrl``), which no state code reaches.

Both catches depend on timing. The cut window follows the latency from the
request to the engines' start and the length of the hold, and the catch of
mutant 19 follows the band times of the one_right case. A change to either
can lose a catch without failing a run, and only the mutant check will show
it.
