Run 01: first synthesis and placement at six comparators
=========================================================

Both levels were synthesized at full size with six comparators a partition
and placed on their generated floorplans at the slow corner (1.08 V, 125 C),
with scan flops, clock gates, 5% derates and 3% setup uncertainty, and ideal
clocks.

======================== ================== ==================
figure                   ``smu_partition``  ``smu``
======================== ================== ==================
cells after synthesis    12,081             42,075
registers                3,723              8,684
die                      2,380 x 497.7 um   3,619 x 2,714 um
utilization              50.4%              27.1% of the spine
setup WNS, placed        -0.033 ns          -0.320 ns
setup TNS, placed        -0.03 ns           -1.44 ns
======================== ================== ==================

Every failing path at both levels ran from an SRAM's read data into the
MBIST engine's compare. At the top, all eight strip banks missed by 0.01 to
0.31 ns, for example ``u_strip_right_3`` to ``u_test.g_strip[7].u_march.fail``.
The read arrives 6.76 ns after the clock, and the 64-bit reduction and the
fail update behind it took another 1.4 ns.

The engine now captures the macro output in a flop before the compare, so
every SRAM read, functional or test, ends in a flop with no logic in front of
it. Run 02 has the result.

The partition's cell count decided the comparator count. Synthesized at each
allowed value:

============ ======== ========== ============================
comparators  cells    registers  cells without buffers, ties
============ ======== ========== ============================
6            12,081   3,723      11,695
7            13,330   4,072      12,886
8            14,606   4,420      14,115
============ ======== ========== ============================

Eight comes nearest the planned 15,000 cells and was chosen.

The top came out at 42,075 cells against a plan of 17,000. The pixel path
alone is about 15,200 (the four SAD slices 8,700, the two pixel FIFOs
2,300), and the matcher about 9,900, most of it in the keypoint capture,
the four keypoint-write senders and the report capture that the
specification asks for. The sign-off's size bar (1.5 times 34,000 logic
cells) holds. The difference from the plan is open and listed in the README.
