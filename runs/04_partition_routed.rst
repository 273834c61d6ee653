Run 04: partition routed to GDS
===============================

The partition was taken from placement through the clock tree, routing,
antenna repair and fill to GDS, and its views were written from the routed
layout. The flow repairs at the slow and the fast corner. Routing tracks were
put on the site grid (0.48 um across, 0.42 um along the rows on Metal1 to
Metal5), and global routing kept 0.65, 0.5, 0.15 and 0.15 of Metal2 to Metal5
free. Rows were filled with fill cells alone.

Global routing converged. Its first pass overflowed by 7,875 tracks and its
last by 3, and after repair one gcell edge stayed a track over its adjusted
capacity, with free tracks in the reserve:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 7875 tracks on 2922 gcell edges, 258 edges short of tracks.
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 110 antenna violations.
   [INFO GRT-0302] Inserted 49 jumpers for 110 nets.

Detailed routing was clean after its third pass. Antenna repair added 200
diodes after global routing. After detailed routing it found 110 violations,
which 49 jumpers and 5 diodes cleared, and then 3, which 2 more jumpers
cleared. The tree has 1,171 buffers for 4,628 sinks, and repair added 163
hold buffers after the tree and 16 at global routing.

The sign-off's layout and timing checks (``--only
timing,placement,macros,grid,routing,antenna``) then passed on the final DEF:

=================================== ============ ============
figure                              placed       routed
=================================== ============ ============
setup WNS, func, slow               +0.641 ns    +1.039 ns
setup WNS, func, typical            not read     +2.346 ns
setup WNS, func, fast               not read     +2.865 ns
setup TNS                           0            0
hold WNS, func, fast                -0.432 ns    +0.057 ns
hold WNS, func, typical             not read     +0.135 ns
hold WNS, func, slow                not read     +0.234 ns
setup WNS, shift, slow              not read     +16.176 ns
global routing overflow             not run      1 track, in the reserve
router violations                   not run      0
antenna violations                  not run      0
cells, fill excluded                19,192       20,906
cell area                           not read     467,330 um2
utilization of the free area        50.1%        52.2%
clock latency, slow                 ideal        1.839 ns
clock skew, slow                    ideal        0.156 ns
die                                 1,355,458 um2
=================================== ============ ============

Placed figures are read with ideal clocks. The worst setup path runs from
``u_entry.capture_kind[1]`` to ``u_scan.queue_mask[19]``, and the worst hold
path from the port ``kw_x[8]`` to ``kw_x_q[8]`` at the fast corner.

The views carry the clock pin's insertion delay with the root gate: at the
slow corner the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give
1.10 and 1.77 ns at the sharpest input edge, and 0.49 and 0.77 ns at the fast
corner.

The whole sign-off run (``signoff run signoff/smu_partition.toml -j 8``) then
gave FAIL, with every layout, timing and deck check passing:

============================ ======== ==========================================
check                        verdict  figures
============================ ======== ==========================================
slack, both modes            PASS     setup +1.039 ns, hold +0.057 ns
clocks                       PASS     latency 1.839 ns, skew 0.156 ns, slew 64 ps
electrical, sdc, constrained PASS
routing                      PASS     0 router markers, 1,945,013 um of wire
antenna                      PASS
drc                          PASS     0 markers, 59 minutes
lvs                          PASS     SRAMs as black boxes
ir                           PASS     0.303 mV (0.025%) against 0.6%
power                        PASS     8.99 mW, 3.41 mW of it in the clock
equiv, rtl, gatesim          PASS
structure                    FAIL     16 unread inputs
coverage                     FAIL     63.9% of lines, 66.1% of branches
mutants                      OPEN     21 of 30 and 7 of 20 caught
record                       FAIL     no row for the partition in
                                      ``runs/signoff.csv``
============================ ======== ==========================================

What failed is outside the layout. ``ent_wr_data`` has 32 bits at the
partition's ports and only bits 30 to 13 are read. The coverage and mutant
figures belong to the testbench, and ``record`` needs a run with
``--record``. The IR drop was taken with the supplies ideal at the
partition's TopMetal1 pins, so the top's share is not in it.
