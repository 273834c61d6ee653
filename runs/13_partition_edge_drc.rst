Run 13: Metal4 area markers at the partitions' east edge
========================================================

The four ``smu_partition`` instances are stacked on the west side of the
top, each 2,380 x 569.52 um with its origin at x = 7.68 um, so their east
edges lie at x = 2,387.68 um. The partitions' pins sit on that edge on
Metal3 and Metal5, and the router's top-level wires land on them. In run 10
the DRC's extra deck 5 marked five Metal4 pads of 0.21 x 0.29 um under rule
M4.d (minimum area 0.144 um²), all of them 1.975 um inside the east edge:

====== ======================================== ========= ============= ====================
marker box (um)                                 area      instance      net, pin layer
====== ======================================== ========= ============= ====================
1      (2385.495,1322.035;2385.705,1322.325)    0.061 um² u_partition_1 res_data[169], Metal5
2      (2385.495,1322.875;2385.705,1323.165)    0.061 um² u_partition_1 res_data[170], Metal5
3      (2385.495,1325.395;2385.705,1325.685)    0.061 um² u_partition_1 res_data[176], Metal5
4      (2385.495,1328.755;2385.705,1329.045)    0.061 um² u_partition_1 res_data[183], Metal5
5      (2385.495,335.015;2385.705,335.305)      0.061 um² u_partition_3 lbc_data[64], Metal3
====== ======================================== ========= ============= ====================

The sign-off's DRC item passed with no marker counted, and its report notes
``black boxes, not checked inside: smu_partition``. The markers lie inside
a partition outline, so none of them was counted, and they were left open.

Whose shapes they are
---------------------

Every pad is the Metal4 enclosure of a ``VIA_Via4_YX`` cell that the
partition places where a Metal4 wire meets its Metal5 wire. In the
partition's own GDS and in the merged top GDS the enclosure is part of a
larger Metal4 polygon, together with a short Metal4 wire of the partition
(at markers 3 and 5 the router's area patch) and, at all markers but 2, the
enclosure of a ``VIA_Via3_XY`` cell. No
top-level shape of the router touches any of these polygons. The nearest
top-level Metal4 is a wire at x = 2,388.705 um (from y = 1,299.8 to 1,330.24
um for markers 1 to 4, and from 328.34 to 376.84 um for marker 5), 3.000 um
east of the pads.

====== ==================================== ===================================== ========== ==============
marker partition GDS, local box (um)        merged top GDS, box (um)              area       checked GDS
====== ==================================== ===================================== ========== ==============
1      (2377.815,125.015;2378.025,125.725)  (2385.495,1321.615;2385.705,1322.325) 0.1449 um² pad, 0.0609 um²
2      (2377.335,125.015;2378.025,126.565)  (2385.015,1321.615;2385.705,1323.165) 0.4198 um² pad, 0.0609 um²
3      (2377.815,128.795;2378.025,129.505)  (2385.495,1325.395;2385.705,1326.105) 0.1449 um² pad, 0.0609 um²
4      (2377.815,131.735;2378.025,132.445)  (2385.495,1328.335;2385.705,1329.045) 0.1449 um² pad, 0.0609 um²
5      (2377.815,327.455;2378.025,328.165)  (2385.495,335.015;2385.705,335.725)   0.1449 um² pad, 0.0609 um²
====== ==================================== ===================================== ========== ==============

The boxes bound each Metal4 polygon that holds a marker, and the area is
that of the polygon in both files. In the checked GDS only the pad is left.

The shapes of marker 1 in the merged top GDS, and what became of them in
the checked GDS:

========= ====================================== ================================ ===========
layer     box (um)                               cell                             checked GDS
========= ====================================== ================================ ===========
Metal4    (2385.495,1322.035;2385.705,1322.325)  smu/smu_partition/VIA_Via4_YX    kept
Metal4    (2385.5,1321.66;2385.7,1322.28)        smu/smu_partition (wire)         removed
Metal4    (2385.5,1321.615;2385.7,1321.905)      smu/smu_partition/VIA_Via3_XY    removed
Via4      (2385.505,1322.085;2385.695,1322.275)  smu/smu_partition/VIA_Via4_YX    removed
Metal5    (2385.5,1322.08;2387.62,1322.28)       smu/smu_partition (pin wire)     kept
Metal5    (2387.48,1322.08;2388.49,1322.28)      smu (the router's wire)          kept
========= ====================================== ================================ ===========

Markers 2 to 4 sit on pins of the same output bus and are built alike.
At marker 5 the pin is on Metal3 and the Metal5 wire runs west into the
partition. The checked GDS (``checked.gds`` in the run's ``drc`` folder)
holds all its shapes flat in ``smu`` and has no ``smu_partition`` cell, so
there the pads are shapes of ``smu`` alone.

Cause
-----

The checked GDS keeps only a rim of each partition. The rim is not a fixed
distance from the partition's edge. It matches, with no area left over on
any metal layer of the four partitions, the following rule. A partition
shape is kept if it lies within 3.000 um of a top-level shape on the same
layer (touching counts), where the partition's own wires are judged as
merged polygons and the shapes of its via and standard cells one by one.
Every partition shape on Via1 to Via4 and TopVia1 is removed. At 2.995 um
the rule leaves 0.32 um² of kept Metal4 unexplained, at 3.005 um it keeps
0.71 um² of Metal4 that the checked GDS does not hold, and with the wires
judged one shape at a time it leaves 2.4 um² of Metal4 and 8,820 um² of
Metal5 unexplained.

At the markers the top's nearest Metal4 track is 1.025 um outside the
partition edge, so the cut falls 1.975 um inside it. The Via4 enclosure
reaches exactly to 3.000 um of that track and is kept. The wire and the
Via3 enclosure stop 5 nm short of it, at 3.005 um, and are removed. What is
left is the via's pad alone, under the minimum area. Share of each
partition layer's area that survives in the checked GDS, by distance from
the east edge, over all four partitions:

========= ====== ====== ========= ========= ====== ====== ====== ====== ====== ======= ========
distance  0-1    1-1.5  1.5-1.975 1.975-2   2-2.5  2.5-3  3-4    4-6    6-10   10-50   over 50
========= ====== ====== ========= ========= ====== ====== ====== ====== ====== ======= ========
Metal1    none   none   none      none      none   none   none   0%     0%     0%      0%
Metal2    100%   100%   100%      100%      100%   100%   0%     0%     0%     0%      0%
Metal3    100%   100%   100%      100%      100%   100%   99.1%  96.5%  84.3%  34.5%   0.6%
Metal4    99.8%  100%   100%      99.8%     88.2%  0.6%   0%     0%     0%     0%      0%
Metal5    99.8%  99.4%  99.2%     99.2%     99.1%  98.7%  97.2%  92.9%  86.8%  45.6%   1.0%
Via4      0%     0%     0%        0%        0%     0%     0%     0%     0%     0%      0%
========= ====== ====== ========= ========= ====== ====== ====== ====== ====== ======= ========

Distances are in um, and "none" means that the partition has no shape
there. Metal3 and Metal5 survive far inside because their wires run to the
pins, where the router's wires touch them, and are kept whole. Metal4
reaches at most 2.66 um inside the edge, and every piece of it lies within
3 um of a top-level Metal4 shape.

The markers are therefore an artifact of the cut and not a fault of the
layout. On the merged GDS every one of the five pads is part of a polygon
of 0.1449 um² or more. Note that four of the five polygons are only
0.0009 um² above the limit.

A check on the flat edges
-------------------------

``scripts/edge_drc.py`` stands in for the flat view at the partition edges.
It finds every placement of ``smu_partition`` in the merged GDS, flattens
all levels inside a band that reaches 10 um to each side of every outline,
merges Metal1 to Metal5 and TopMetal1 layer by layer, and marks each
polygon under the minimum area of the kit's KLayout deck (rules M1.d to
M5.d of its maximal rule set, 0.09 and 0.144 um²). A polygon that touches
the band's own boundary may be cut by it, so it is skipped, and the number
skipped is printed. The kit's deck has no minimum-area rule for TopMetal1,
so TopMetal1 is merged and counted but not judged. Run it with:

.. code-block:: sh

   make edge-drc TOP=/var/cache/smu-run10/smu EDGE_DRC=/var/cache/smu-run13/edge_drc
   make edge-drc-bad EDGE_DRC=/var/cache/smu-run13/edge_drc

``make -n`` showed that the first target starts nothing but the script. The
checked GDS has no ``smu_partition`` cell, so the script was run on it
directly, with the placements taken from the merged GDS:

.. code-block:: sh

   $PYTHON_EXE scripts/edge_drc.py /var/cache/smu-build/signoff/smu/drc/checked.gds \
     --outlines-from /var/cache/smu-run10/smu/final/smu.gds

========================== ======== ======== ======== ======== ======== ============ =======
input                      M1.d     M2.d     M3.d     M4.d     M5.d     skipped M4   verdict
========================== ======== ======== ======== ======== ======== ============ =======
merged top GDS, run 10     0        0        0        0        0        2,376        PASS
checked GDS, run 10        0        0        0        5        0        576          FAIL
``tests/cases/edge_drc``   0        0        0        1        0        0            FAIL
========================== ======== ======== ======== ======== ======== ============ =======

On the merged GDS it took 28 s:

.. code-block:: text

   edge-drc: band 10.0 um to each side of the outlines, 471923 um2 under smu
   edge-drc: Metal4: 5974 polygons, 2376 touch the band's boundary and are skipped, 0 of the rest under 0.144 um2 (26 s)
   edge-drc: TopMetal1: 1927 polygons, 1879 touch the band's boundary and are skipped
   edge-drc: PASS, no polygon under the minimum area within 10.0 um of a partition edge

On the checked GDS it finds exactly the five pads of extra deck 5, so the
check sees such a pad where it is real:

.. code-block:: text

   edge-drc: M4.d Metal4 0.0609 um2 at (2385.495,335.015;2385.705,335.305)
   edge-drc: M4.d Metal4 0.0609 um2 at (2385.495,1322.035;2385.705,1322.325)
   edge-drc: M4.d Metal4 0.0609 um2 at (2385.495,1322.875;2385.705,1323.165)
   edge-drc: M4.d Metal4 0.0609 um2 at (2385.495,1325.395;2385.705,1325.685)
   edge-drc: M4.d Metal4 0.0609 um2 at (2385.495,1328.755;2385.705,1329.045)
   edge-drc: FAIL, 5 polygon(s) under the minimum area within 10.0 um of a partition edge

The bad input is generated by ``tests/cases/edge_drc/make_bad.py``. It holds
a partition with two Metal5 pins, one whose Via4 pad joins a Metal4 wire and
one whose pad stands alone 2 um inside the edge, in a top with the router's
wires on both pins. ``make edge-drc-bad`` fails on the lone pad alone:

.. code-block:: text

   edge-drc: M4.d Metal4 0.0609 um2 at (105.495,37.995;105.705,38.285)
   edge-drc: FAIL, 1 polygon(s) under the minimum area within 10.0 um of a partition edge
   edge-drc-bad: the bad GDS failed as it must

What was not checked
--------------------

The check covers minimum area only, and only inside its bands. A
polygon cut by a band's boundary is not judged there. TopMetal1 is not
judged, because the kit's deck gives it no minimum area. The rule that
describes the cut was read off the GDS files, and the sign-off's own
account of how it builds its checked GDS was not consulted. In the merged
top GDS, 201 of the 346 cells that the partition shares by name with the top
(via cells such as ``VIA_Via4_YX``, which both levels place, and the SRAM's
cells) hold each of their shapes more than once. Every copy equals the
partition's own, so the merged polygons, and this check, are not affected.
