Run 25: the ECO stage of release 1.2
====================================

The ECO stage starts from release 1.1's routed and filled top
(``build/smu/final``, equal to the digests of run 22) and the patched DEF of
run 24, in which the 53 changed nets have no wiring. It is four scripted
steps, each from the make targets of ``make/eco.mk``:

============== ================================================ =================
step           what it does                                     time, 4 threads
============== ================================================ =================
``eco-map``    maps the patch, unroutes the changed nets         6 s
``eco-route``  scratch session from the DEF: every other net     13 s
               held as special wiring shape by shape, the
               changed nets routed on Metal1 to Metal4
``eco-top-``   splice of the routed nets into the patched DEF,   about 40 s
``final``      database, netlist and parasitics, the stock
               flow's GDS merge
``eco-picture`` the layout picture with the used spares marked   6 s
============== ================================================ =================

An incremental route of the routed database was not tried: it moves other
nets and the clock trunks whatever their wire type, and reaches the upper
layers through old guides, and the plan's review asks for the scratch
session instead (review row R23).

Route and splice
----------------

.. code-block:: text

   eco-route: 53 nets to route
   eco-route: 57361 nets held, 564261 wire shapes and 459330 vias
   eco-route: 0 DRC violations
   eco-route: net eco_bresp_tie_open has one pin or none, and needs no wire
   eco-route: net eco_rresp_tie_open has one pin or none, and needs no wire
   eco-route: net spare_15_low_0 has one pin or none, and needs no wire
   eco-route: 8099.43 um routed
   eco-route: 0 antenna violations on the routed nets

   def-splice: 53 nets listed in build/eco/map/nets.txt
   def-splice: kept the base's 1 comment lines at the top
   def-splice: took the wiring of 50 nets from build/eco/route/smu.def
   def-splice: 51 nets rerouted
   def-splice: 2 listed nets of one pin need no wiring: eco_bresp_tie_open eco_rresp_tie_open
   def-splice: all other text is as in the base build/smu/final/smu.def

The 51 rerouted nets are the 50 routed ones and the tie net of cluster 15,
whose last load went to the patch and which now has no wiring. The routed
nets use Metal1 to Metal4 and Via1 to Via3 and nothing above. The splice
first failed on the DEF writer's comment line at the top, which names the
run that wrote the file; it now keeps the base's line, and the comparison
covers every other line of the file.

The splice check is the project's own; it was seen to fail on a list that
names a net the route left open, on a pin that differs between the scratch
and patched DEFs, on an unlisted net whose wiring differs, on a moved cell
and on the base given as the spliced DEF. The route fails on any DRC or
antenna violation, on an open net and on a wire above Metal4; a pin boxed in
by another net's metal gave 17 violations and failed it.

Final layout
------------

The database, netlist and parasitics are written from the spliced DEF with
the platform's extraction rules, and the stock flow's merge streams it with
the cells, the SRAMs and the partition's GDS. Against release 1.1's SPEF, 325
unchanged nets differ by more than 1% in total capacitance, all of them
neighbours of the rerouted wires.

.. code-block:: text

   layout-digest: 99bf04a09158a1e0f3dee1f6af8a9a53432ecb6ef9e87e4dfc8aa2ca6a86a0ca  build/eco/final/smu.def (as written)
   layout-digest: 13eff9fec34a22eeb72ef9bf7e03380f670c3728322e7b9a80511085717e9ca7  build/eco/final/smu.gds (GDS, 366 write times cleared)

The map, route and splice were run three times on the same inputs while the
patch was written; the last patch's files came out the same each time it
was rebuilt. The layout picture (``doc/images/smu_eco.png``) marks the 22
spares used.

The sign-off's frozen check against release 1.1's top (``--only
frozen,equiv,rtl,goals``) passed all 12 items: base layers, pins, pin order,
outline, the clock tree with the joined spare flop excepted, and the six
layers from Via4 up. Its figures were 0 cells added, removed, resized or
moved and 51 nets rerouted. The first such run counted 2 cells removed: the
two port ties, whose outputs the patch had left on no net. They now keep a
one-pin net each, as the emptied spare tie of cluster 15 does.
