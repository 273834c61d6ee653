Run 31: both levels of release 2.0 laid out
===========================================

Run 31 lays out the partition and then the top of release 2.0, on the RTL
of commit 160290d and with run 30's flow, which adds the partition's
planned reset tree and the spare scan flops. Each level was built once from RTL to GDS
and views at ``THREADS=8`` (``make gds-partition views-partition gds-top
views-top``), about six minutes in all. The reference is the same RTL laid
out with release 1.1's flow just before, which gives the columns headed
"release 1.1 flow". The top is synthesized again on each new set of
partition views, and the reference's top synthesis was not kept.

Partition
---------

========================================= ================== ==================
figure                                    release 1.1 flow   run 31
========================================= ================== ==================
synthesized cells                         14,434             14,434
final cells without fill, spares included 21,418             21,443
design area, utilization                  857,674 um2, 65%   860,949 um2, 65%
setup WNS, TNS at global route            +1.250, 0 ns       +0.946, 0 ns
hold at global route, fast corner         +0.086 ns          +0.105 ns
gcell edges over capacity                 0                  0
setup WNS, TNS, final                     +1.449, 0 ns       +1.225, 0 ns
hold, final, fast corner                  +0.081 ns          +0.079 ns
post-route ECO                            23 cells           19 cells
reset tree depth, in buffers              13, by repair      10, planned
recovery, slow and fast corner            +1.47, +2.95 ns    +1.979, +3.168 ns
the sign-off's recovery, slow and fast    not run            +1.906, +3.158 ns
spare cells                               143 in 13          156 in 13
farthest flop from a cluster              242 um             243 um
spare flops on chains 0 and 1             none               8 and 5
chains 0 and 1                            2,275 and 2,275    2,283 and 2,280
========================================= ================== ==================

The stage figures are the flow's own, from each stage's ``timing.log``.
The final row is the post-route ECO's database, timed after a fresh
extraction. The post-route ECO by cause:

.. code-block:: text

   eco: 19 cells new, resized, moved or removed, 38 nets to route again
   eco: cause new hold, 7 cells
   eco: cause new max_cap, 12 cells

The sign-off's ``slack`` and ``electrical`` checks pass on the final
partition:

.. code-block:: text

   signoff run signoff/smu_partition.toml --only slack,electrical --out build/signoff_part_quick
   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        42 of 42 items passed, 54 s
   figures: period_ns=8.547 setup_slack_ns=1.1198 hold_slack_ns=0.074333
   worst-paths: smu_partition func setup +1.120 ns at slow_1p08V_125C: ent_rd_valid to u_root_gate.u_cell/GATE
   worst-paths: smu_partition func hold +0.074 ns at fast_1p32V_m40C: cfg_nright[3] to cfg_nright_q[3]$_DFFE_PP_/D

The worst setup path is the root clock gate's enable from ``ent_rd_valid``.
Its input budget counts from the mean clock arrival of the partition's
registers, which is 0.14 ns later than with release 1.1's flow (run 30).
Global routing is tightest in the corridor under the left SRAM, at 92% of
what detailed routing can fill, as before.

Top
---

========================================= ================== ==================
figure                                    release 1.1 flow   run 31
========================================= ================== ==================
synthesized cells                         not kept           40,502
final cells without fill, spares included 58,103             57,869
design area, utilization                  7,665,931 um2, 64% 7,659,189 um2, 64%
setup WNS, TNS at global route            +0.620, 0 ns       +0.444, 0 ns
hold at global route, fast corner         +0.065 ns          +0.080 ns
gcell edges over capacity                 0                  0
setup WNS, TNS, final                     +0.662, 0 ns       +0.613, 0 ns
hold, final, fast corner                  +0.102 ns          +0.097 ns
post-route ECO                            112 cells          138 cells
reset tree depth, in buffers              18, 2 of them      20, 4 of them
                                          repair's           repair's
recovery, slow and fast corner            +4.729, +6.848 ns  +4.245, +6.617 ns
the sign-off's recovery, slow and fast    not run            +4.168, +6.655 ns
spare cells                               429 in 39          468 in 39
farthest flop from a cluster              240 um             241 um
spare flops on chains 8 to 15             none               33, 1 and 5
========================================= ================== ==================

The top's post-route ECO by cause:

.. code-block:: text

   eco: clk_axil chain changed by -1 stages, gap 0.053 ns slow, -0.041 ns fast
   eco: 138 cells new, resized, moved or removed, 275 nets to route again
   eco: cause new clock_split, 1 cells
   eco: cause new hold, 91 cells
   eco: cause new load_slew, 6 cells
   eco: cause new max_cap, 39 cells
   eco: cause removed clk_axil_delay, 1 cells

Before the ECO the top read -0.193 ns of setup at 1.12 times the
capacitance, on the address of strip bank right 0 from
``u_pixel_path.u_sad.read_word[0]``. A ``sg13g2_o21ai_1`` and a chain of
``sg13g2_inv_1`` and ``sg13g2_inv_2`` drove 0.16 to 0.21 pF of the wire
round the banks with edges of 1 to 2.3 ns. The ECO's load repair (39
cells) buffers such nets, and its timing repair then found no setup
violation at the 0.2 ns margin. The 91 hold buffers are more than release
1.1's flow gave (46), but the top as a whole holds 1,314 hold buffers
against 1,607 then. Global routing's tightest spot, at (2,678, 2,549) um
in the spine, reaches 115% of what detailed routing can fill (123% with
release 1.1's flow) with no edge over capacity, and detailed routing closed.

The sign-off's ``slack`` and ``electrical`` checks pass on the final top,
with the partition timed by its views:

.. code-block:: text

   signoff run signoff/smu.toml --only slack,electrical --out build/signoff_top_quick
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        45 of 45 items passed, 137 s
   figures: period_ns=8.547 setup_slack_ns=0.60893 hold_slack_ns=0.084247
   worst-paths: smu func setup +0.609 ns at slow_1p08V_125C: u_pixel_path.u_pixel_in.u_fifo_left.rd_bin[2]$_DFFE_PP0P_/Q to u_pixel_path.u_strip_ring.u_strip_left_0.u_macro/A_DIN[13]
   worst-paths: smu func hold +0.084 ns at fast_1p32V_m40C: u_pixel_path.u_sad_slice_1.left_capture[40]$_DFF_P_/Q to u_test.g_strip[1].u_march.read_data[14]$_DFFE_PP_/SCD

Project checks
--------------

.. code-block:: text

   flat: func slow setup wns 0.613 ns tns 0.00 ns, hold wns 0.191 ns tns 0.00 ns
   flat: func fast setup wns 2.011 ns tns 0.00 ns, hold wns 0.095 ns tns 0.00 ns
   flat: shift slow setup wns 3.591 ns tns 0.00 ns, hold wns 0.191 ns tns 0.00 ns
   flat: shift fast setup wns 6.525 ns tns 0.00 ns, hold wns 0.095 ns tns 0.00 ns
   flat-timing: pass
   clock: slow mean of clk_axil registers against clk_core top registers +0.035 ns, pass
   clock: slow mean of clk_core partition registers against clk_core top registers -0.104 ns, pass
   clock: fast mean of clk_axil registers against clk_core top registers +0.004 ns, pass
   clock: fast mean of clk_core partition registers against clk_core top registers -0.024 ns, pass
   clock-tree: pass
   scan: PASS, 16 chains
   scan-shift: all chains passed
   gated-flops: 26862 of 27406 flops behind a clock gate, 98.0% (limit 90%)
   spare-cells: smu_partition: 156 spare cells in 13 clusters, 0.73% of 21443 cells without fill, counted apart from the units
   spare-cells: smu: 468 spare cells in 39 clusters, 0.81% of 57869 cells without fill, counted apart from the units
   spare-cells: PASS

The scan shift test traced and flushed these chains:

============= ========== ================ ======================== ===============
level         chain      clock            flops, spares included   spares
============= ========== ================ ======================== ===============
partition     0, 1       ``clk_core``     2,283 and 2,280          8 and 5
top           0 to 7     ``clk_core``     the partitions' chains   as above
top           8 to 13    ``clk_core``     1,294, 1,295, 1,292,     6, 7, 3, 7, 5,
                                          1,295, 1,293, 1,294      5
top           14         ``clk_axil``     103                      1
top           15         ``clk_pix``      1,231                    5
============= ========== ================ ======================== ===============

``make edge-drc`` passes on the top's GDS (``edge-drc: PASS, no polygon
under the minimum area within 10.0 um of a partition edge``). Two checks that
simulate the testbench were run as well, and both fail only on release
2.0's own changes, which the testbench and the four-state test do not expect
yet. ``make four-state-gates`` finds no unknown output on the final
netlists (``4800 checks, 0 unknown``) and fails on the ``ID`` and IDCODE
values (0x534D5532 and 0x2534D001 read, release 1.1's expected). ``make
bist-final`` ends both BIST runs with ``done fffff, fail 00000`` and fails
the testbench's four register checks of ``ID``, IDCODE and the SLVERR
answers to reads of 0x044 and 0xFFC.

The shares of the spare cells are 1.1% and 1.2% of the synthesized cells
(14,434 and 40,502). Every flop lies within 243 um of a cluster at the
partition and 241 um at the top (``spares_fix.tcl``).

IR drop
-------

The sign-off's ``ir`` check needs the workload's power, which was not run,
so the limits of 0.6% and 1.0% were not judged. The stock flow's final
report analyses the grid without a workload, at the slow corner, from its
own supply points. It gives 0.14% on both rails of the partition at
31.6 mW (0.15% with release 1.1's flow) and 0.38% on VDD and 0.33% on VSS
of the top at 123 mW (0.29% and 0.28% at 116 mW).

Layout pictures and digests
---------------------------

``make layout-pictures`` drew ``doc/images/smu_partition_r20.png`` and
``doc/images/smu_r20.png`` with the spare cells marked. ``make
layout-digest`` on the final layouts:

.. code-block:: text

   0a10f5ab03822c8452ea9a44e73c44d333f50b14b1f61260217dc7d200467208  smu_partition.def (as written)
   c604e6dccfc38fa616ea08eb9b126992e11554c9cfd294321c49e32002c5ed69  smu_partition.gds (346 write times cleared)
   0f473b37cd016458a2f1adc256fbf3dca7fd20541527d58f5f3f28bd1917130e  smu.def (as written)
   8da1f5e30dd95f7040ce633921cbc0b779e67f9bf3156fa2b946f4a8f4249d8c  smu.gds (364 write times cleared)

Partition views and a second build
----------------------------------

From release 1.2.1 the partition's views that the hand-off and the tops'
timing views use are read from its final DEF, with the technology LEF's
via resistance (run 28). Release 2.0's top was first laid out on those
views instead of the flow's own. Its synthesis then differed, and detailed
routing left 227 violations in the spine after four rounds, 166 of them
spacing and 28 shorts on TopMetal1 around (2,450, 2,400) to (2,600,
2,575) um, where global routing is tightest:

.. code-block:: text

   Violations left: 166 Metal Spacing on TopMetal1, 28 Short on TopMetal1, 16 Short on Metal5, 12 LoosePatch, 4 Metal Spacing on Metal5, 1 Cut Short on TopVia1.
   route_again: 227 violations left

The top's layout therefore stays on the flow's views of the partition
(``TOP_VIEWS`` in the Makefile), and the sign-off, the hand-off and the
top's own views take the views read from the DEF. The congestion in that
corner of the spine was not worked on further.

Both levels were then built again in a second checkout with the merged
flow, from an empty build folder (``make THREADS=8 handoff``, 5 minutes 56
seconds). All four digests above came out the same. The sign-off's
``slack`` and ``electrical`` checks of the top, with the partition timed by
the views read from its DEF, give the same figures as with the flow's
views:

.. code-block:: text

   signoff run signoff/smu.toml --only slack,electrical --out build/signoff_top_quick
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        45 of 45 items passed, 148 s
   figures: period_ns=8.547 setup_slack_ns=0.60893 hold_slack_ns=0.084247

The flat timing and clock tree checks with both levels read from their
DEFs, which is how they read from release 1.2.1 on:

.. code-block:: text

   flat: func slow setup wns 0.637 ns tns 0.00 ns, hold wns 0.222 ns tns 0.00 ns
   flat: func fast setup wns 1.854 ns tns 0.00 ns, hold wns 0.075 ns tns 0.00 ns
   flat: shift slow setup wns 3.586 ns tns 0.00 ns, hold wns 0.222 ns tns 0.00 ns
   flat: shift fast setup wns 6.513 ns tns 0.00 ns, hold wns 0.075 ns tns 0.00 ns
   clock: slow mean of clk_axil registers against clk_core top registers -0.028 ns, pass
   clock: slow mean of clk_core partition registers against clk_core top registers -0.087 ns, pass
   clock: fast mean of clk_axil registers against clk_core top registers -0.082 ns, pass
   clock: fast mean of clk_core partition registers against clk_core top registers -0.006 ns, pass

The figures in the project checks above were read from the flow's own
databases, before the merge.

Not done and not checked
------------------------

* No whole sign-off run was made at either level. Only ``slack`` and
  ``electrical`` ran at both levels, and ``structure`` and ``crossings`` at
  the partition (run 30). DRC, LVS, antenna, power, IR, equivalence and the
  function checks were not run on these layouts.
* ``make test`` and the function checks were not run, because the
  testbench is being updated for release 2.0 apart from this run.
* ``make power``, ``bist-final-fault`` and the other levels of ``make
  four-state`` were not run on these layouts. ``four-state-gates`` and
  ``bist-final`` fail as described above.
* The layouts were built once each, so the digests were not repeated from a
  clean checkout.
* The partition's setup slack fell by 0.22 ns against release 1.1's flow,
  through a later clock tree (run 30), and no setting was tried against it.
