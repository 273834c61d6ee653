Run 17: the entry SRAM's read bypass removed
============================================

The entry SRAM's port logic in each partition (``smu_partition_entry``)
held a read bypass and a write hold-back. A read of an entry with a write
pending took that write's data, merged over the stored word under the
write's bit mask, and a port B write that met a port A read of its own entry
waited a cycle. Since R2 was fixed in the group sequence, the top never
reads an entry while a write to it is pending in its partition, so neither
ever acts. Run 11 showed this twice over. The bypass's branch points for a
queued result write, a result write being pushed and a running-best write,
and the merge of the captured word, were never reached in the twelve runs of
either level. The entry rule, which fails a run when port A reads an entry
with a keypoint, queued, pushed or running-best write pending, never fired.
The bypass also kept the partition's control mutants 91 and 106 alive.

The comparison with the pending keypoint words was reached 35 times in the
twelve runs before this change, but only in cycles without a read. With port
A idle, the port logic compares the scan's next prefetch address, and a read
in such a cycle would have failed the entry rule.

Changes
-------

* bd7e316 binds the entry rule to ``smu_partition`` instead of
  ``smu_partition_entry``. It watches the same pins of the port logic, and
  reads the pending keypoint words inside the record buffers (``u_write``),
  because the port logic no longer receives them.
* a471017 removes the bypass, the hold-back and the 70 registers that
  carried a bypassed write beside each read. A read returns the captured
  macro output, and port B writes whenever it has a write and the partition
  is not held. The record buffers keep their pending entry words to
  themselves. ``hold`` stays, because the read pipeline, the result queue and
  port B still use it. The partition's ports are unchanged.
* e445bc4 adds a second bad input to ``make entry-rule-bad``, a read of an
  entry whose keypoint word waits in the second record buffer, because the
  first one only reaches the rule's result path.

The specification's rules at the partition now forbid a read of an entry
with a write pending and give the window of each kind of write, where they
used to promise the written data. The design review holds the change as R17,
and the specification lists it under RTL freeze.

Checks
------

The runs before the change used commit 867c929 and those after it commit
a471017, with the same testbench. ``make entry-rule-bad`` ran again at
e445bc4, which added its second bad input. Each sign-off run had its own
folder and four threads::

   signoff run signoff/smu_partition.toml --only bench,mutants,coverage -j 4 --out build/signoff/before
   signoff run signoff/smu_partition.toml --only bench,mutants,coverage -j 4 --out build/signoff/after
   signoff run signoff/smu_partition.toml --only design -j 4 --out build/signoff/partition_design_after
   signoff run signoff/smu.toml --only design,bench -j 4 --out build/signoff/top_after
   make entry-rule
   make entry-rule-bad
   make test

The partition was synthesized whole by its own target, and again with every
module built alone by the step that the top's cells by unit use. The same
script as in run 12 added up the units:

.. code-block:: sh

   make synth-partition THREADS=4
   make THREADS=4 --eval 'units: ; $(call synthesize_units,smu_partition,$(CHECKS)/unit_cells_partition_after/units,$(PART_SLOW_LIBS),$(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef,,$(PARTITION_RTL),constraints/smu_partition/func.sdc)' units
   python3 scripts/unit_cells.py --top smu_partition \
     --units build/checks/unit_cells_partition_after/units/cells.txt --flat build/smu_partition/synth/cells.txt \
     --unit "entry SRAM ports=smu_partition_entry" --unit "keypoint record buffers=smu_partition_write" \
     --unit "right scan=smu_partition_scan" --unit "comparators=smu_partition_comparator" \
     --unit "memory self-test=smu_partition_bist" --unit "SRAMs=smu_sram_512x64,smu_sram_2p_256x32" \
     --unit "root clock gate=smu_clock_gate"

The script failed its own register check at both commits:

.. code-block:: text

   unit-cells: FAIL, 4621 registers by unit against 4620 flat, so the runs differ in more than logic
   unit-cells: FAIL, 4551 registers by unit against 4550 flat, so the runs differ in more than logic

The extra register is bit 5 of ``lbc_group_q``, which the whole partition
drops as unread (the sign-off configuration allows ``lbc_group[5]`` for
that reason) and which the pin capture keeps when built alone, because it
drives a port of the scan. It counts in the top glue. Apart from this one
register, the registers of the two runs agree.

Results
-------

Cells by unit, each unit built alone, and the partition synthesized whole,
with the registers in parentheses where they changed:

======================= ============================ =============== ===============
unit                    modules                      before          after
======================= ============================ =============== ===============
entry SRAM ports        ``smu_partition_entry``      986 (260)       502 (190)
keypoint record buffers ``smu_partition_write``      1,346           1,304
right scan              ``smu_partition_scan``       1,706           1,693
comparators, 8          ``smu_partition_comparator`` 9,320           9,320
memory self-test        ``smu_partition_bist``       1,272           1,270
SRAM wrappers, 3        ``smu_sram_512x64``,         9               9
                        ``smu_sram_2p_256x32``
root clock gate         ``smu_clock_gate``           1               1
top glue                ``smu_partition``            1,232           1,224
sum of the units                                     15,872 (4,621)  15,323 (4,551)
partition whole                                      15,118 (4,620)  14,403 (4,550)
cell area, whole                                     744,310 um²     734,016 um²
======================= ============================ =============== ===============

The entry port logic lost 484 cells: the 70 registers with 14 clock gates,
the 59 XOR and XNOR gates of the address comparisons, and the selection and
merge logic around them. The record buffers lost 20 tie cells and 16
buffers that drove the pending words out. The scan, the self-test and the
top glue were not changed. They moved by 13, 2 and 8 cells because
synthesis repairs the timing of the design as a whole, and the latest path
of both runs lies in the scan. The partition synthesized whole is 715 cells
smaller.

Function checks of the partition's sign-off, before and after:

========================= ================================ ================================
check                     before                           after
========================= ================================ ================================
bench                     12 of 12 runs pass, worst band   12 of 12 runs pass, worst band
                          9,595 cycles                     9,595 cycles
coverage, lines           97.504% (586 of 601)             99.645% (562 of 564)
coverage, branches        97.581% (242 of 248)             99.567% (230 of 231)
mutants, all              27 of 30 (1 equivalent, 1 set    28 of 30 (1 equivalent, 2 set
                          aside)                           aside)
mutants, control          16 of 20 (1 set aside)           17 of 20 (1 set aside)
========================= ================================ ================================

From the run after the change, its summary and its two mutant items::

   PASS  coverage     3 of 3 items passed, 271 s
   PASS  bench        15 of 15 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 660 s
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

What stays unreached is the default arm of the BIST controller's state
machine (two lines and one branch), as before.

At the top, ``--only design,bench`` passed: 14 of 14 design items, and 18
of 18 bench items with the worst band at 9,595 cycles. The partition's
design check passed with 14 of 14 items, and ``make test`` passed 75 tests.

``make entry-rule`` passed all twelve runs with the rule bound. Both bad
inputs of ``make entry-rule-bad`` failed as they must. From the simulator's
logs::

   smu_entry_rule_bad: 139006.000 ns entry read of slot 0 left entry 0 beside its result write
   BENCH FAIL: 139018.000 ns: smu_tb.dut.u_partition_0.u_entry_rule: slot 0 left entry 0 read with a result write pending
   smu_entry_rule_keypoint_bad: 5014.000 ns entry read of slot 0 right entry 0 beside its keypoint word
   BENCH FAIL: 5026.000 ns: smu_tb.dut.u_partition_0.u_entry_rule: slot 0 right entry 0 read with a keypoint entry write pending

and from Verilator's::

   smu_entry_rule_bad: 137245.453 ns entry read of slot 0 left entry 0 beside its result write
   BENCH FAIL: 137258.273 ns: smu_tb.dut.u_partition_0.u_entry_rule: slot 0 left entry 0 read with a result write pending
   bench exit 1

Mutants
-------

Four mutants of the draw stood in the removed logic and went with it, and
the numbers of the mutants drawn after them moved by one:

======= ====== =================================================== =========
draw    no.    mutant                                              verdict
======= ====== =================================================== =========
all     11     the bypass hit of a queued result write stuck at 1  caught
control 91     bit 1 of the kind of a bypassed queued result       survived
               inverted
control 102    the queued result's address match stuck at 1        caught
control 106    the queued result's address match stuck at 0        survived
======= ====== =================================================== =========

Their places were drawn again. In the whole draw, ``u_bist.done`` stuck at
1 after the report (31) and an inverted test of the scan's skip mask (32)
are caught. In the control draw, a record buffer's header taken for every
record (96) and a right march engine that never checks its reads (110) are
caught, and 91 is now a survivor.

No mutant that was caught before survives. Mutant 14 of the whole draw
(the enable of port B's march engine stuck at 1) survived before and is
now set aside by the sign-off's rule for a RAM's idle pins, as number 13.
Before the change the proof that sets it aside left no answer in its log,
within its CPU limit of 12 s, and after it the proof ended in 0.1 s.

The survivors after the change:

======= ====== ============================================== =========================================
draw    no.    mutant                                         why no run shows it
======= ====== ============================================== =========================================
all     1      the hold term of the right SRAM's scan read    as in run 11
all     23     ``ent_rd_data`` never reset                    as in run 11, where it was 24
control 91     ``ent_rd_data`` loaded in every cycle, not     the top takes ``ent_rd_data`` only with
               only with a read's response                    its valid
control 97     the window and right count captured every      as in run 11, where it was 96
               cycle
control 104    the BIST done and fail cleared a cycle into    as in run 11
               the report
======= ====== ============================================== =========================================

Number 91 is new. It breaks the rule that ``ent_rd_data`` keeps its last
value after a BIST run, because the BIST's reads through port A pass the
macro's capture register. No run of the top's testbench can see it, but a
testbench of the partition alone in ``tb/`` that compares ``ent_rd_data``
before and after a BIST run should catch it. That testbench was not written
in this run, so this is not tried.

Not done and not checked
------------------------

* Nothing was laid out. The layouts and the whole sign-off runs of release
  1.0 (runs 14 and 16) are of the RTL of commit 5061557. The sign-off's
  gate-level, equivalence, rtl, frozen and layout checks and the project's
  scripts on the final netlists were not run on the new RTL, and both
  levels must be laid out and signed off again before the next release.
  CI's flow through global placement, its equivalence proof and the early
  checks were not run either.
* At the top only the design and bench checks ran. The top's coverage and
  mutants, which also count the partition's RTL, were not run again.
* ``make unit-cells`` was not run, because it needs the partition's timing
  views from a layout. The top holds the partition as one cell, so its own
  count does not depend on the partition's RTL.
* No proof shows the new RTL equal to the old one under the entry rule. The
  argument rests on the rule, asserted in all twelve runs, and on the
  testbench's checks of every output.
* The bind of bd7e316 was also run on a copy of the sources with the RTL
  of 867c929: ``make entry-rule`` passed and both bad inputs failed in the
  simulator. Verilator ran it only after the RTL change.
* The simulation times that the bench check reports (17.6 s before, 21.4 s
  after) move with the machine's load and were not compared.
