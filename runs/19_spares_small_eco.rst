Run 19: spare cells, a planned reset tree and a small post-route ECO
====================================================================

Release 1.0 had no spare cells, and its post-route ECO changed 1,315 cells
of the routed top (run 14), 812 of them buffers from slew and load repair.
Repair before routing had worked at no margin and on the flow's own wire
estimate, while the ECO repairs at 35% slew and load margins on the routed
wires at the sign-off's 1.12 times capacitance. Run 19 lays out both levels
again at the RTL of commit a471017 (run 17) with the changes below, all in
the flow.

Changes
-------

* Repair after placement, after the clock tree and after global routing
  takes the ECO's margins (``flow/repair.mk``: 35% slew and load, 0.5 ns
  setup), and its wire estimate is scaled to the sign-off's capacitance,
  1.12 at the slow corner and 0.88 at the fast one (``flow/wire_rc.tcl``).
* The ECO leaves out the router's noise cures, the buffers that its repair
  puts on nets into and over hardened blocks (``tools/eco_hook.tcl``). No
  limit of the sign-off asks for them, and on a trial top they were 246 of
  the ECO's 385 changed cells.
* Spare clusters at both levels (``flow/spares.tcl``, ``flow/spares_fix.tcl``)
  and the planned reset tree at the top (``flow/reset_tree.tcl``), as the
  specification's Floorplan section describes.
* The partition stops on any global-route overflow, as the top does, and
  gets the same post-route ECO as the top. The router is called again after
  detailed routing while violations are left.

Partition global routing
------------------------

Run 16's partition started detailed routing with 3 gcell edges over
capacity. Every edge over capacity lay in one corridor, where some 350 pins
in the bottom 200 um of the east edge carry their buses west under the left
SRAM's pin field:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: ... net:lbc_data[101] net:lbc_data[103] net:lbc_data[106] ...
   	comment: capacity:20 usage:21 congestion:1
   	bbox = (1965.6000, 7.2000) - (1972.8000, 14.4000) on Layer -

The cells fill 52% of the free area. Tried at global routing on the
current RTL, other placement densities moved the corridor's load but did
not clear it:

============================================ ======================
setting                                      gcell edges over
============================================ ======================
density 0.56                                 30
density 0.58                                 3
density 0.60 (stock, kept)                   2
density 0.65                                 11
density 0.70                                 5
density 0.60, Metal3 reserve 0.4             1
density 0.60, Metal2 0.5 and Metal3 0.4      0
============================================ ======================

Lower targets spread logic into the corridor, and higher ones packed it
round the comparators. Spreading the pins over the edge did not help
either (2 and 17 edges). The density stays at 0.60, and Metal2 and Metal3
keep 0.5 and 0.4 of their tracks in reserve instead of 0.65 and 0.5, which
gives the corridor's horizontal wires and the pin column's vias their
tracks.

With the Metal2 and Metal3 reserves lowered, the partition's global routing
ends with no edge over capacity, and its detailed routing closes in one
call.

Top detailed routing
--------------------

The first tops of this run closed global routing with no overflow, but
detailed routing stopped with 171 to 414 violations, nearly all TopMetal1
spacing and Metal5 shorts over strip bank right 3, and further calls of the
router did not clear them:

.. code-block:: text

   [WARNING DRT-9910] 414 violations are left after 4 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_pixel_path.u_strip_ring.u_strip_right_3.u_macro) ...

Over a bank row only TopMetal1 runs upright, so every net between the spine
and column 3's channel logic crosses bank 3 on TopMetal1. The count of nets
whose pins lie on both sides of that bank, after the tree, shows what the
repair settings did to it:

============================================ ===============================
top                                          nets across bank right 3
============================================ ===============================
run 16, repair at no margin                  228
0.5 ns setup margin                          259, routing did not close
0.5 ns setup margin, port buffers kept       335, routing did not close
0.2 ns setup margin                          227, routing closed
============================================ ===============================

At a 0.5 ns setup margin, repair after the tree rebuffered the long paths
between the spine and column 3, and the added nets crossed the bank. The
top's repair and its ECO therefore aim at 0.2 ns of setup slack, and the
partition's at 0.5 ns. Keeping every buffer through repair
(``SKIP_BUFFER_REMOVAL``) kept the rebuffering's leftovers as well and was
dropped. Only the input port buffers are kept: repair after global routing
took out 45 of them and the ECO put them back, so the top now buffers its
bare input ports before global routing, as the ECO would, and holds every
port buffer with dont_touch. Global routing reserves nothing over the banks:
a reserve of 0.3 or 0.5 of Metal5 and TopMetal1 there left 15 and 6 edges
over capacity at the gap beside bank 3.

Reset tree
----------

The core reset's synthesis and placement buffers, 304 cells, are replaced
after global placement by a tree of 523 planned buffers, at most 16 stages
from the synchronizer's gate with the repeaters. Repair added 16 buffers on
its longest wires. The final top, with run 20's grid (``eco/timing.txt``),
gives:

================================== ====================== ======================
figure                             run 16                 run 19
================================== ====================== ======================
deepest reset sink, in buffers     41                     21
of which repair's                  379 on the whole net   16 on the whole net
worst recovery slack, ``clk_core``  +1.26 ns               +4.35 ns
the sign-off's recovery, slow      +1.090 ns (strip 6)    +4.222 ns (run 21)
================================== ====================== ======================

Results
-------

The figures are those of the final layouts, which take run 20's wider
TopMetal2 straps at the top. The trial top before that change gave an ECO of
111 cells (88 load repairs, 18 hold buffers, two slew repairs, one wire
repair and two chain stages).

===================================== ============== =================
figure                                run 14 and 16  run 19
===================================== ============== =================
partition, gcell edges over capacity  3              0
partition, ECO cells                  no ECO         29
top, gcell edges over capacity        0              0
top, limit violations before the ECO  1              0
top, setup before the ECO (1.12 C)    -0.416 ns      +0.625 ns
top, hold before the ECO (0.88 C)     +0.006 ns      +0.014 ns
top, ECO cells                        1,315          85
top, spare cells                      none           418 in 38 clusters
partition, spare cells                none           99 in 9 clusters
===================================== ============== =================

The top's ECO, cause by cause:

.. code-block:: text

   eco: clk_axil chain changed by -3 stages, gap -0.022 ns slow, 0.001 ns fast
   eco: 0 register clock pins given a buffer of their own for slow edges
   eco: 0 input ports buffered
   eco: 0 drivers upsized against their extracted loads
   eco: 85 cells new, resized, moved or removed, 165 nets to route again
   eco: cause new hold, 25 cells
   eco: cause new load_slew, 2 cells
   eco: cause new max_cap, 55 cells
   eco: cause removed clk_axil_delay, 3 cells

Its timing repair finds no setup violation at the 0.2 ns margin and adds no
cell. The partition's ECO added 18 load repairs, 7 hold buffers, 2 clock
pin buffers and 2 slew repairs.

Spare cells
-----------

``make spare-cells`` on the final layouts:

.. code-block:: text

   spare-cells: smu_partition: 99 spare cells in 9 clusters, 0.46% of 21406 cells without fill, counted apart from the units
   spare-cells: smu: 418 spare cells in 38 clusters, 0.72% of 58288 cells without fill, counted apart from the units
   spare-cells: PASS

The reach rule sets the count. At the top 38 clusters keep every flop within
241 um of one, about 1% of the 41,246 synthesized cells. The partition's
flops lie in a band under its SRAMs, which 9 clusters reach within 236 um,
so it has 99 spare cells, 0.7% of its 14,403 synthesized cells and fewer
than the 150 that 1% would give. The spare flops enter the gated-flop count
as flops not behind a gate, 38 at the top and 9 in each partition, 74 of
the 27,388 flops that the count reads (0.3 points of the share).

Not done and not checked
------------------------

* Spacing by reach was chosen over a fixed count, so the partition carries
  fewer spares than 1%.
* No metal-only ECO was tried on these layouts, so the spares' use is not
  shown.
* The partition's reset net keeps its repair-built buffering (684 sinks, at
  most 10 buffers deep), which the tree script was not applied to.
