Run 29: release 2.0's testbench, its new cases, mutants and coverage
=====================================================================

Release 2.0's RTL (commit 160290d) answers an access outside the register
map with SLVERR, reads ``ID`` as 0x534D5532 and the IDCODE as 0x2534D001, and
takes review items R18 to R20: the pixel tracker's write fields and the
partition's ``lbc_start_q`` are loaded without a reset, and the ``!hold``
term of the partition's ``res_busy`` is gone. Release 1.1's testbench, as
commit 160290d holds it, fails all twelve runs on this RTL in the simulator,
each first at its ``ID`` read and then at the unmapped accesses:

.. code-block:: text

   BENCH FAIL: 276.504 ns: ID reads 534d5532, expected 534d5530 (mask ffffffff)
   BENCH FAIL: 1147.298 ns: AXI read of 044 answered 10

The testbench now holds release 1.2's bench
changes as source for revision 2, takes the revision and the core period
from the command line, and places every reset release and short pulse at a
fixed fraction of its clock's period. The verification plan describes the
cases (sections Clocks and resets, Revision under test, Register error cases
and Release 2.0 cases).

The simulator runs below used the testbench of commit 5e52681, and so did the
sign-off runs unless a line says otherwise.

New cases on release 1.2
------------------------

Release 1.2 was checked out from tag v1.2 into a second worktree with its
own build folder, ``make eco-sources`` patched its RTL there, and the new
testbench ran on ``build/eco/src/rtl`` in the simulator at 8.547 ns. The
worktree was removed afterwards.

Every one of the twelve runs fails, and only on the revision. Each run fails
its ``ID`` and IDCODE reads after reset, register_errors and reset_axil_tap
fail their further ``ID`` and IDCODE checks as well (9 and 5 checks):

.. code-block:: text

   BENCH FAIL: 327.786 ns: ID reads 534d5531 after reset: revision 1, expected 2
   BENCH FAIL: 2990.862 ns: IDCODE reads 1534d001 after reset: version 1, expected 2
   ID: read of 000 returned 534d5531, expected 534d5532
   ID after a write: read of 000 returned 534d5531, expected 534d5532
   mapped accesses after the register reset: read returned 534d5531, expected 534d5532
   ID in the core reset: read of 000 returned 534d5531, expected 534d5532
   IDCODE reads 1534d001 after jtag_trst_n: version 1, expected 2
   IDCODE reads 1534d001 after Test-Logic-Reset by TMS: version 1, expected 2
   IDCODE reads 1534d001 after the TAP reset: version 1, expected 2
   IDCODE reads 1534d001 after a load through Pause-IR: version 1, expected 2
   IDCODE reads 1534d001 after Select-IR to Test-Logic-Reset: version 1, expected 2

With ``+revision=1 +idcode_version=1`` all twelve runs pass on release 1.2's
RTL, so no other case sees a difference at the top's ports. The R20 case
(``make partition-hold`` with release 1.2's RTL) fails in all four
partitions at the first request, which meets every partition scanning:

.. code-block:: text

   BENCH FAIL: 138993.314 ns: smu_tb.dut.u_partition_0.u_partition_hold: res_busy fell in the first cycle of the BIST hold with a scan or result write pending
   BENCH FAIL: 138993.314 ns: smu_tb.dut.u_partition_1.u_partition_hold: res_busy fell in the first cycle of the BIST hold with a scan or result write pending
   BENCH FAIL: 138993.314 ns: smu_tb.dut.u_partition_2.u_partition_hold: res_busy fell in the first cycle of the BIST hold with a scan or result write pending
   BENCH FAIL: 138993.314 ns: smu_tb.dut.u_partition_3.u_partition_hold: res_busy fell in the first cycle of the BIST hold with a scan or result write pending

The four-state test fails on the same RTL with ``ID read 534d5531, expected
534d5532`` and ``IDCODE read 1534d001, expected 2534d001``, and no output is
unknown. On release 2.0's RTL, R18 and R19 reach no port, which is the
review's finding, and have no failing case. The four-state test passes on
release 2.0's RTL (7,354 checks, none unknown), so the registers left
without a reset make no output unknown.

Comparison at 8.547 ns
----------------------

Release 1.2's testbench on release 1.2's patched RTL, both from the v1.2
worktree, against the new testbench on release 2.0's RTL, all in the
simulator at ``+period_ns=8.547``, and the new testbench at 7.692 ns:

=================== ============== ============== ============== ===========================
run                 1.2 at 8.547   2.0 at 8.547   2.0 at 7.692   records in bands (all three)
=================== ============== ============== ============== ===========================
workload            pass           pass           pass           926 in 4
partial             pass           pass           pass           230 in 4
idle, errors        pass           pass           pass           0
backpressure        pass           pass           pass           230 in 4
frame_boundary      pass           pass           pass           103 in 10
one_right           pass           pass           pass           55 in 11
drops               pass           pass           pass           38 in 5
window_ratio        pass           pass           pass           15 in 3
reset_core          pass           pass           pass           17 in 8
reset_pix           pass           pass           pass           19 in 9
reset_axil_tap      pass           pass           pass           155 in 4
bist                pass           pass           pass           15 in 6
=================== ============== ============== ============== ===========================

The band-time figures of the workload run and the BIST times of the bist
run:

=============================== ============ ============ ============
figure                          1.2 at 8.547 2.0 at 8.547 2.0 at 7.692
=============================== ============ ============ ============
``FIGURE band_cycles``          9,595        9,595        9,595
``BAND_CYCLES_LAST``            9,340        9,340        9,340
bound seen at the ports         11,689       11,689       11,689
band cycles at six comparators  12,793       12,793       12,793
margin to 13,000                207          207          207
BIST, first run (core cycles)   5,164        5,164        5,170
BIST, later runs                5,162        5,162        5,155
=============================== ============ ============ ============

Every figure in cycles is equal at 8.547 ns. The pixel clock is three core
periods at both periods, so the band time in core cycles does not move with
the period either. The BIST times move at 7.692 ns because the TAP's 40 ns
clock takes more core cycles per TCK cycle. The runs end 0.05 us later on
release 2.0's testbench, because the staggered start-up releases now wait
for their clocks' edges (51 ns), and the power window moves with them
(``window_from_ns`` 270,074 against 270,023). The bist run is not the same
run on both sides: release 2.0's fills band 0 with the scan band before the
first request, release 1.2's sends one_right's band 0, and the band counts
agree because both abandon frame 0.

The whole testbench at 7.692 ns
-------------------------------

All twelve runs pass at ``+period_ns=7.692`` in the simulator (table above),
and ``make partition-hold PERIOD_NS=7.692`` passes with every partition
showing the late fall of ``res_busy``. The sign-off's own Verilator build of
the bench (below) was also run at 7.692 ns, each run by its ``.cmd`` line
with the period changed, and all twelve pass in 14.5 s of CPU time
together, with the same band figures:

.. code-block:: text

   smu_tb: clk_core period 7.692 ns, clk_axil 15.384 ns, clk_pix 23.076 ns, jtag_tck 40.000 ns
   smu_tb:    711.90 us band cycles: last 9340, max 9595, at most 11689 seen at the ports, 12793 at six comparators

Mutants and coverage
--------------------

The function checks of both levels ran on commit 5e52681:

.. code-block:: sh

   signoff run signoff/smu_partition.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff_part_function
   signoff run signoff/smu.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff_top_function
   signoff run signoff/smu_partition.toml --only coverage -v -j 2 --out build/signoff_part_coverage
   signoff run signoff/smu.toml --only coverage -v -j 2 --out build/signoff_top_coverage

The coverage check was run a second time with ``-v`` at each level for its
figures. Every check passes at both levels (SIGNOFF PARTIAL, 5 passed, the
other groups not run):

================== ============================== ==============================
check              ``smu``                        ``smu_partition``
================== ============================== ==============================
bench              12 of 12 runs, 15.6 s of CPU   12 of 12 runs, through all
                   time together in Verilator     four partitions
coverage, lines    99.52% (2,075 of 2,085)        99.645% (562 of 564)
coverage, branches 99.114% (895 of 903)           99.567% (230 of 231)
mutants, all       27 of 30, survivors 15, 26,    28 of 30, survivors 1, 23
                   28
mutants, control   19 of 20 (106 proved           17 of 20, survivors 91, 97,
                   equivalent), survivor 104      104
================== ============================== ==============================

Against release 1.2's patched copy (run 23):

================== ============================= =============================
figure             release 1.2, ``smu``          release 2.0, ``smu``
================== ============================= =============================
coverage, lines    99.5% (2,077 of 2,087)        99.52% (2,075 of 2,085)
coverage, branches 99.1% (895 of 903)            99.114% (895 of 903)
mutants, all       26 of 30, survivors 9, 15,    27 of 30, survivors 15, 26,
                   26, 28                        28
mutants, control   17 of 20, survivors 104,      19 of 20, survivor 104
                   107, 108
================== ============================= =============================

The survivors that came from R18 to R20 are gone. Numbers 9, 107 and 108
now fall on other logic (a BIST engine's start, partition 0's abort on a
withdrawn request, and a record buffer's word write), and the bist and
partial runs catch them. The top's four survivors and the partition's five
are release 1.1's, with the same changes, so there is no new survivor to
answer. The two lines fewer are the resets that R18 and R19 removed. The
missed lines and branches are the ones of release 1.2, none of them in
``smu_regs`` or ``smu_tap``.

Partition survivor 91 loads ``ent_rd_data`` in every cycle. A force that
does the same in partition 0 fails ``make partition-hold`` at the end of
three of its BIST holds:

.. code-block:: text

   BENCH FAIL: 185745.404 ns: smu_tb.dut.u_partition_0.u_partition_hold: a data output changed over the BIST hold
   BENCH FAIL: 304283.747 ns: smu_tb.dut.u_partition_0.u_partition_hold: a data output changed over the BIST hold
   BENCH FAIL: 352215.323 ns: smu_tb.dut.u_partition_0.u_partition_hold: a data output changed over the BIST hold

The force was a scratch file and is not kept. The sign-off's mutant check
runs only its own testbench, so 91 stays a survivor there.

The final commit takes the comparator count of the scan band from the
``COMPARATORS`` register instead of the RTL's package, which gives the same
16 lefts. After it the twelve runs and ``make partition-hold`` passed again
in the simulator, and ``signoff run signoff/smu.toml --only lock,design,bench
--out build/signoff_top_bench`` passed on commit 71d1739, whose testbench is the same (lock, design and
bench, 12 of 12 runs in 16.9 s of CPU time, ``FIGURE band_cycles`` 9,595).

What was not run
----------------

* The gate-level checks of the function group (gatesim) and the rtl check,
  which need release 2.0's netlists. No netlist of release 2.0 is built.
* The four-state test, the scan shift and the BIST run on netlists, for the
  same reason. The four-state test ran on the RTL only.
* The mutant probe, which still makes run 18's seven survivors.
* ``make ci`` as a whole. Its new targets (``bench-revision-bad``,
  ``partition-hold``, ``partition-hold-bad``) were run one by one and pass,
  and so do ``make entry-rule`` and the simulator parts of
  ``entry-rule-bad``. The Verilator part of ``entry-rule-bad`` was not run.
  The ECO targets that ``make ci`` listed then (``signoff-function-smu_eco``
  and ``eco-bench-bad``) could no longer run, because ``make eco-sources``
  stopped at the first hunk of the RTL patch, which release 2.0's RTL already
  holds (``Hunk #1 FAILED at 37`` in ``smu_tap.sv``). They leave the main
  line with release 1.2's patches.
* ``make partition-hold`` and the partition-level sign-off at 7.692 ns in
  Verilator. The partition's hold rules ran at 7.692 ns in the simulator.
* The window of 2,300 to 2,308 cycles in which the bist run cuts a BIST
  run was not measured again at 7.692 ns. The cut and the restarted run
  pass there.
