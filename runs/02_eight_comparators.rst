Run 02: eight comparators
=========================

``COMPARATORS`` was set to eight, the window check was fixed to treat the
disparity bounds as unsigned (bounds of 1024 and more had read as negative),
and the MBIST compare was registered as run 01 asked. Both levels were
synthesized and placed again under the same conditions as run 01.

======================== ================== ==================
figure                   ``smu_partition``  ``smu``
======================== ================== ==================
cells after synthesis    14,826             42,941
registers                4,620              9,058
instances after placing  19,267             52,397
die                      2,380 x 569.5 um   4,002 x 3,001.3 um
utilization              50.1%              19.5% of the free area
setup WNS, placed        +0.580 ns          -0.108 ns
setup TNS, placed        0                  -0.13 ns
hold WNS, placed         -0.462 ns          -0.511 ns
======================== ================== ==================

Hold is read with ideal clocks before the tree and repair, so it decides
nothing yet. Setup at both levels lies within the -0.43 ns (5% of the
period) allowed at placement.

The partition grew by about 72 um in height, so the top grew to 4.0 x 3.0 mm
to keep 4:3. Its spine is now much wider than its logic needs, which shows as
the low utilization.

The testbench's workload run measured a worst band of 9,595 matching
cycles, 12,793 when scaled to six comparators, against the limit of 13,000.
At six comparators the same run had given 12,619.

The placed pictures are ``doc/images/smu_partition_placed.png`` and
``doc/images/smu_placed.png``.
