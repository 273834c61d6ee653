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
the same on the partition at its frozen outline  +0.216 ns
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
setup, placed (ideal clocks)          not recorded      +0.216 ns
setup after the tree                  not recorded      +0.538 ns
global-route overflow                 35 tracks         0
setup after detailed routing          -3.130 ns         +0.224 ns
hold after detailed routing, fast     +0.014 ns         +0.020 ns
limit violations after routing        195               1
cells changed by the ECO              2,611             1,315
nets routed again by the ECO          4,735             2,405
router faults after the ECO           0                 0
setup after the ECO                   +0.521 ns         +0.578 ns
hold after the ECO, fast              +0.072 ns         +0.098 ns
===================================== ================= =================

Slack in this table is the flow's own extraction, slow corner for setup.
The ECO times the routed wires at the sign-off's 1.12 times capacitance,
where setup read -0.416 ns. Its 1,315 cells are: three ``clk_axil`` delay
stages removed, six input port buffers, 812 buffers from the slew and load
repair at a 35% margin, 458 setup buffers against its 0.5 ns margin, 39
hold buffers and 24 resized cells. No clock pin needed a buffer of its own.

The partition was first rebuilt with its gated pin fields (run 15) at the
outline that its cells gave, one row taller than at freeze, and the top
grew to 4,022.16 x 3,016.44 um, over both outline goals. The partition now
keeps its frozen outline of 2,380 x 569.52 um, and the figures above are
those of the layout built on it, 4,002.00 x 3,001.32 um as before.

The first ECO on this layout put the clock buffer of a bank's slow clock
pin at the bank's origin, 1.2 ns of wire from the pin on its far edge, and
setup fell to -0.58 ns. The buffer now stands beside the pin.

``clk_axil``
------------

The ECO now measures ``clk_axil``'s registers against ``clk_core``'s at
both corners on the routed parasitics, measures one delay stage, and keeps
the stage count that leaves the smaller worst gap:

.. code-block:: text

   eco: clk_axil -0.406 ns before clk_core at slow, 0.122 ns a stage, 7 stages
   eco: clk_axil -0.149 ns before clk_core at fast, 0.051 ns a stage, 7 stages
   eco: clk_axil chain changed by -3 stages, gap -0.036 ns slow, 0.006 ns fast

The clock tree check on the final layout then gives ``clk_axil`` +0.074 ns
at the slow corner and -0.024 ns at the fast one against ``clk_core``'s top
registers (limit 0.2 ns; run 10: +0.233 and +0.073 ns). A delay stage
changes the slow corner 2.4 times as much as the fast one, and the gap
between the two trees does not scale so between corners (1.1 to 2.7 times
in the layouts so far), so a chain of one cell type cannot always match
both corners within 0.2 ns. Here it met both with room, and the check on
each layout says whether it still does.

Checks on this layout
---------------------

``signoff run signoff/smu.toml --only slack,electrical,clocks,sdc,crossings,routing,antenna``
on the first build, with the partition a row too tall, found only the
stale pending row of the electrical check; on the final layout:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  electrical   19 of 19 items passed, 230 s
   PASS  slack        45 of 45 items passed, 230 s
   PASS  routing      6 of 6 items passed, 537 s

The project's scripts on the final layout:

=========================== ======== ================================================
script                      verdict  figures
=========================== ======== ================================================
flat timing                 pass     func setup +0.578 ns slow, hold +0.097 ns fast;
                                     shift setup +2.599 ns, hold +0.097 ns
clock tree                  pass     ``clk_axil`` +0.074 ns slow, -0.024 ns fast;
                                     partitions +0.089 and +0.040 ns
power                       pass     partial 19.0%, idle 9.8% of full load's
                                     54.45 mW of standard cells
gated flops                 pass     27,045 of 27,594, 98.0%
scan shift                  pass     16 chains at the top's ports
four-state                  pass     7,354 checks
BIST on final netlists      pass     all 20 macros; planted faults give exactly
                                     00400, 92400 and 00000 after the cut
=========================== ======== ================================================
