Run 11: entry rule, cameras out of step and a BIST time bound
=============================================================

Run 08 left three holes in the verification of the top. The entry SRAM's
read bypass of a pending write was never reached, and whether the top's
schedule can reach it was not settled (R2 in the review table). The
testbench drove both cameras in lockstep, so the logic for one camera ahead
of the other was never reached. Four of the top's mutants of the whole draw
survived. All figures below are on the RTL of commit 5061557, the last RTL
change of run 15. The figures before this run's changes come from the
testbench of commit 362e239 on that RTL.

Entry SRAM read bypass
----------------------

The bypass never acts at the top, because the top never reads an entry
while a write to that entry is pending in its partition. Port A of the entry
SRAM serves the x read of a group load (left entries), the match pass
(left and right entries) and the scan's prefetch (right entries). Port B
writes three kinds of word:

* A keypoint entry word is pending from the record's first beat until its
  credit returns. The band control starts matching a slot only when no
  record of that slot is uncredited, and a slot takes records only while it
  is free or holds the open band, so no keypoint word of a slot is pending
  while the slot is matched or passed.
* A result write of group g goes to the entries of lefts gC to gC+C-1, and
  group g+1 loads other lefts. The match pass starts only after matching has
  ended, which the group control declares once the merge has been quiet for
  four cycles and every ``res_busy``, which covers the result queue, has been
  seen low.
* A running-best write goes to port B before its scan ends, because
  ``done`` waits for ``best_valid`` to fall, and the next group's prefetch starts
  only after that group's ``lbc_start``. R2's failing case, a read for group
  g+1 while group g's running-best write is still in the pipeline, therefore
  cannot occur.

The specification now states this under Group sequence, and a checker
asserts it in every run of the testbench. It was first bound from the
testbench itself, which the sign-off's design check refuses (``fail
bench/inside: tb/smu_tb_checker.sv:183 bind smu_partition_entry``, seen in a
CI trial), so it now lives in ``tests/entry_rule`` and ``make entry-rule``
runs all twelve runs with it bound; CI runs that target. A checker bound to
``smu_partition_entry`` follows
the result queue from the module's pins and fails the run when port A reads
an entry with a keypoint, queued, pushed or running-best write pending. It
never fired in the twelve runs of either level. The netlists and the
mutants' designs are flat, so the checker is absent there. The simulator
warns that the bind has no target, and Verilator passes over it.

``make entry-rule-bad`` runs one_right with a read of a left entry sent to
partition 0 in the cycle of that entry's result write
(``tests/entry_rule``), which is the schedule that R2 feared. The run must
fail on the rule in both simulators, and does. From the simulator's log::

   smu_entry_rule_bad: 139006.000 ns entry read of slot 0 left entry 0 beside its result write
   BENCH FAIL: 139018.000 ns: smu_tb.dut.u_partition_0.u_entry.u_entry_rule: slot 0 left entry 0 read with a result write pending
   simulator exit 1

and from Verilator's::

   smu_entry_rule_bad: 137245.453 ns entry read of slot 0 left entry 0 beside its result write
   BENCH FAIL: 137258.273 ns: smu_tb.dut.u_partition_0.u_entry.u_entry_rule: slot 0 left entry 0 read with a result write pending
   %Error: tb/smu_tb_pkg.sv:86: Verilog $stop
   bench exit 1

Cameras out of step
-------------------

Each camera has its own pixel FIFO, word packer and row count, and the core
side pops each FIFO as its words arrive, so neither the FIFOs nor the
packing limit how far one camera runs ahead. The limits come from the row
counts. Rows begun follow the camera ahead and rows done the camera behind,
so the time by which one is ahead is taken from the one line time between
the end of row 4B+6 on the camera behind and row 4B+8 on the camera ahead.
The interface description gives the rule in its Pixel streams section.

Each camera of the testbench now sends the common timeline through a queue
of its own. It can pause before a row, and then drops the same number of
idle pixel times from the vertical blanking that follows. In one_right the
right camera pauses 4,200 pixel times (the three blank lines and 300
pixels) before row 20 of frame 0, after band 3 has sent its matches, and the
left camera does the same in frame 1. From the run's log::

   smu_tb:    670.02 us right camera paused for 4200 pixel times before row 20 of frame 0
   smu_tb:    878.49 us frame 0 band 4: 4 records as expected
   smu_tb:    911.05 us right camera 300 pixel times behind after its shortened blanking
   smu_tb:    918.45 us left camera 4200 pixel times ahead at the end of frame 0
   smu_tb:   1570.02 us left camera paused for 4499 pixel times before row 20 of frame 1
   smu_tb:   1818.67 us frame 1 band 5: 6 records as expected
   smu_tb:   1837.35 us right camera 4200 pixel times ahead at the end of frame 1

Every match is still exact, band 4 keeping about 1,000 pixel times for its
SAD. The run checks that nothing is discarded and that frame 1 is counted
when the right camera ends frame 0. In frame_boundary a fourth frame follows
in which only the right camera stops two rows early, so that its start of
frame cuts the frame short with the left camera already in the next one.
reset_pix pulses ``rst_pix_n`` a second time while the matcher waits for
the next start of frame. The ten points of ``smu_pixel_track`` that run 08
listed are now reached.

Mutants and a BIST time bound
-----------------------------

None of the top's four survivors of the whole draw can be shown at the
ports:

==== ============================================ =========================================
no.  mutant                                       why no run shows it
==== ============================================ =========================================
9    the partition's hold term in ``res_busy``    the partition's hold lies inside the
                                                  top's test hold, in which the top ignores
                                                  ``res_busy``
15   the read enable of right strip bank 1 held   the SAD reads in no write cycle and
     high in a pixel write                        captures each read on the next edge
26   bit 0 of the right FIFO's read-pointer       it changes the full flag only with seven
     synchronizer stuck at 0                      words held, which a running core clock
                                                  never lets happen
28   the first stage of the FIFO's core-side      the read side leaves reset a cycle
     reset synchronizer stuck at 1                earlier, while the write side is still
                                                  in reset
==== ============================================ =========================================

A partition's survivor was caught instead. The mutant that makes the left
SRAM's closing read element of March C- read each word twice adds 512 cycles
to every BIST run, and every fault plan still passes. The bist run now
shifts only the done bit of ``BIST_STATUS`` near the end of a run, which
sees the end within about 30 cycles, and fails a run that takes more than
5,300 cycles from its Update-DR. The runs took 5,162 to 5,164 cycles, and
the interface description now gives the bound.

Figures
-------

Each check ran alone, at both levels, with its own output folder::

   signoff run signoff/smu.toml --only bench --out FOLDER -j 4
   signoff run signoff/smu.toml --only coverage --out FOLDER -j 4
   signoff run signoff/smu.toml --only mutants --out FOLDER -j 4
   signoff run signoff/smu_partition.toml --only bench --out FOLDER -j 4
   signoff run signoff/smu_partition.toml --only coverage --out FOLDER -j 4
   signoff run signoff/smu_partition.toml --only mutants --out FOLDER -j 4
   make entry-rule-bad

``--only mutants`` on the partition::

   PASS  mutants      2 of 2 items passed, 416 s
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

========================== ========================= =========================
check                      before                    after
========================== ========================= =========================
mutants, top               26 of 30, 17 of 20        26 of 30, 17 of 20
mutants, partition         27 of 30, 15 of 20        27 of 30, 16 of 20
coverage, top              97.974% lines (2,079 of   98.916% lines (2,099 of
                           2,122), 97.5% branches    2,122), 98.587% branches
                           (897 of 920)              (907 of 920)
coverage, partition        97.504% lines, 97.581%    97.504% lines, 97.581%
                           branches                  branches
bench, both levels         12 of 12 pass, worst      12 of 12 pass, worst
                           band 9,595 cycles         band 9,595 cycles
========================== ========================= =========================

The caught mutant is number 92 of the partition's control draw, now failed
by the bist run. one_right now ends at 1,837 us and frame_boundary at 2,737
us of simulated time, against 1,710 and 2,043 us. The bench check put the
twelve runs at 17.6 s (top) and 21.3 s (partition) of simulation, against
19.1 and 15.6 s before, and these figures move with the machine's load.

The top's survivors of the control draw are 104, 107 and 108. Number 104
holds ``step_copy`` of bank column 3 at 0 through the steps of a SAD row, a
copy that run 14 added, so that the slice also shifts its right window in
the last step. That window is reloaded before it is used again, so no run
can show it.

The partition's survivors:

==== ============================================ =========================================
no.  mutant                                       why no run shows it
==== ============================================ =========================================
1    the hold term of the right SRAM's scan read  a read in the first held cycle reaches
                                                  only the scan, which the hold has stopped
14   the enable of port B's march engine stuck at the engine sets neither write nor read
     1                                            while it waits for port A
24   ``ent_rd_data`` never reset                  the top reads it only with its valid
91,  the read bypass of a queued result write     the top never reads an entry with a
106                                               pending write
96   the window and right count captured every    the top holds them from a band's first
     cycle                                        ``lbc_start`` to the end of its last scan
104  the BIST done and fail cleared a cycle into  the top freezes the status when the last
     the report                                   macro reports, and the four partitions
                                                  report last, in the same cycle
==== ============================================ =========================================

Open
----

The read bypass and the write hold-back of ``smu_partition_entry`` never
act at the top. They cost a comparison of every pending write with the
read address and a 32-bit merge, they leave the five bypass points
unreached at both levels, and they keep the partition's control mutants 91
and 106 alive. They should go at the next change that the RTL freeze
admits, together with the bypass rules of the partition ports. Until then
they stay as they are.

These points are still not reached at the top: a closed band that waits
while the other slot matches, a band with rights only, a group that waits
in its settle state, an overrun found after the SAD job has started, a clear
of ``BAND_CYCLES_MAX`` in the cycle in which a band time arrives, and the
default arms of three state machines.

The entry rule acts only where ``smu_partition_entry`` is simulated from its
RTL. The gate-level runs and the mutants' flattened designs do not contain
it, so it catches no mutant and checks no netlist. The Verilator half of
``make entry-rule-bad`` takes the clock gate cell from
``tests/entry_rule/sg13g2_slgcp_1.sv``, a latch model written from the
cell's function, and builds at -O0, because the bench's main process is a
single function of 116,000 lines that took over 20 minutes to compile at
-O1.

