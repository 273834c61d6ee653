Run 14: the SAD slices in their columns
=======================================

In run 10 the routed top missed setup by 3.13 ns before its ECO, which then
changed 2,611 cells. Global routing had ended with 35 tracks of overflow
near the strip banks, a SAD slice gate drove 0.51 pF across a bank row, and
10 pins stayed over the slew limit on a scan net of SAD slice 2 that detoured
round a bank. The layout picture showed why: the strip channel between the
two bank rows was nearly empty, and the four SAD slices, whose capture flops
take the 128 read-data bits of their column's two banks, had been pulled
east into the spine.

Placing the columns
-------------------

The floorplan script now finds, by name, each column's SAD slice and the
march engines of its two banks, and adds every cell whose outputs feed that
group alone. The group goes into a region of the channel under its column.
The first placement with the regions showed three further causes, each
fixed in turn:

================================================ ================= ========================================
placement                                        setup, placed     cause of the worst path
================================================ ================= ========================================
slices alone in their regions                    -25.15 ns         the slices' adders were left in the spine
with every cell that feeds a slice alone         -4.34 ns          bank data shared with a march engine in
                                                                   the spine
with the march engines of the column's banks     -2.21 ns          one set of slice controls in the SAD
                                                                   control drives all four columns
with a copy of the slice controls per column     -0.684 ns         buffers that placement adds stand
                                                                   outside the full channel (66%)
regions released after global placement         -0.435 ns         the same buffers, legalized in place
channel 200 um, port band 20 um                  -1.122 ns         the same buffers, across the bank rows
those buffers moved into their column            +0.228 ns
================================================ ================= ========================================

Global routing of the layout at -0.684 ns ended with 28,993 gcell edges
over capacity, nearly all on vertical tracks over the bank rows: the clock
and repair buffers of the columns stood above and below the rows, and
every wire to them crossed a bank.

The slice controls were the only RTL change (commit 4baddb7): each column
now has its own copy of the a, b, c, step and pair registers, which take the
same values on the same cycles as the shared ones. The channel grew by the
40 um that the port band above the banks gave up, so the outline is
unchanged, and the groups fill 51% of it. Timing-driven placement adds
buffers that belong to no region, and the regions kept them out of the
channel, so after global placement each such cell whose pins lie in one
column (or on that column's banks) is moved to the middle of them, and the
regions are released so that repair and clock buffers can stand in the
channel. 346 cells moved in this run.

Scan chains are stitched zone by zone: the open core in serpentine rows,
then the channel from its east mouth westwards, then the band above the
banks. No scan hop crosses a bank row.

The cells fill 21% of the free area. At the stock density of 0.60 the
placer had packed them into islands of 75% beside the partitions' pins,
where the overflow was. The density is now 0.35, which leaves each bin
room for the tree and repair buffers (15 to 20% more area) and spreads the
pin clusters over about twice the area.

Routing and ECO
---------------

``make grt-top`` now stops unless global routing's final congestion report
counts no gcell edge over capacity, and only then does ``make route-top``
route in detail.

===================================== ================= =================
figure                                run 10            run 14
===================================== ================= =================
setup, placed (ideal clocks)          not recorded      +0.228 ns
setup after the tree                  not recorded      +0.366 ns
global-route overflow                 35 tracks         0
setup after detailed routing          -3.130 ns         +0.672 ns
hold after detailed routing, fast     +0.014 ns         +0.069 ns
limit violations after routing        195               2
cells changed by the ECO              2,611             924
nets routed again by the ECO          4,735             1,818
router faults after the ECO           0                 0
setup after the ECO                   +0.521 ns         +0.555 ns
hold after the ECO, fast              +0.072 ns         +0.101 ns
===================================== ================= =================

Slack in this table is the flow's own extraction, slow corner for setup.
The ECO's 924 cells are: three ``clk_axil`` delay stages removed, seven
buffers for clock pins with slow edges, five input port buffers, 703
buffers from the slew and load repair at a 35% margin, 62 setup buffers
against its 0.5 ns margin, 147 hold buffers and 19 resized cells.

The first ECO on this layout put the clock buffer of a bank's slow clock
pin at the bank's origin, 1.2 ns of wire from the pin on its far edge, and
setup fell to -0.58 ns. The buffer now stands beside the pin.

``clk_axil``
------------

The ECO now measures ``clk_axil``'s registers against ``clk_core``'s at
both corners on the routed parasitics, measures one delay stage, and keeps
the stage count that leaves the smaller worst gap:

.. code-block:: text

   eco: clk_axil -0.322 ns before clk_core at slow, 0.122 ns a stage, 10 stages
   eco: clk_axil -0.173 ns before clk_core at fast, 0.051 ns a stage, 10 stages
   eco: clk_axil chain changed by -3 stages, gap 0.049 ns slow, -0.017 ns fast

The clock tree check on the final layout then gives ``clk_axil`` +0.011 ns
at the slow corner and -0.011 ns at the fast one against ``clk_core``'s top
registers (limit 0.2 ns; run 10: +0.233 and +0.073 ns). A delay stage
changes the slow corner 2.4 times as much as the fast one while the gap
between the trees changes 1.5 times as much, so a chain of one cell type
can match both corners only within about 0.2 ns in general; here it met
both with room.

Checks on this layout
---------------------

``signoff run signoff/smu.toml --only slack,electrical,clocks,sdc,crossings,routing,antenna``:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 116 s
   FAIL  electrical   19 of 20 items passed, 184 s
           fail pending/*: nothing fails under the pending row smu:electrical: remove the row
   PASS  slack        45 of 45 items passed, 185 s
   PASS  routing      6 of 6 items passed, 460 s

The electrical check's one failure was the stale pending row, which was
then removed. The project's flat timing passes in both modes at both
corners (functional setup +0.555 ns slow, hold +0.074 ns fast).
