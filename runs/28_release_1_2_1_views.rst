Run 28: release 1.2.1, every view read from its DEF
===================================================

Release 1.2's ECO'd top got its database, netlist and SPEF from
``eco_views.tcl``, which reads its spliced DEF in a fresh session, while
release 1.1's top and the partition got theirs from the flow's final step.
Runs 26 and 27 found the same capacitance in both readings but several
times the resistance in the DEF reading, and left open which is right. This
run settles it. The DEF reading is the right one and agrees with the
sign-off's own extraction to 0.5%. It is the flow's databases that hold too
little via resistance. Release 1.2.1 therefore reads every level from its
final DEF, writes every hand-off view from that reading, and leaves the
layouts as they were.

Cause
-----

A session was run on release 1.1's top in each reading. It printed the
technology's resistance of every routing and cut layer before and after
the platform's ``setRC.tcl`` was sourced, and extracted after each with the
platform's rules, with and without ``-lef_res``. Its findings:

* The extraction takes the wires' resistance from the rules file and each
  via's from the resistance of its cut layer in the session's technology.
  The wires agree in every reading, and a net differs only by its cuts, 18
  ohm for each single Via1 to Via4 cut (``_20253_`` below has 16 cuts and
  differs by 288.0 ohm). ``-lef_res`` takes the wires from the technology
  instead, which the project does not use.
* ``set_layer_rc`` writes its values into the technology, in the session's
  resistance unit. With a Liberty file read, as in the flow, that unit is
  the kilohm, so Via1 to Via4 get 2 ohm a cut, TopVia1 0.4 ohm and TopVia2
  0.22 ohm. Each later ``write_db`` keeps them. The flow's final database,
  read alone without ``setRC.tcl``, gives the flow's SPEF again (57,332 of
  57,364 nets exactly, and the total to 0.001%).
* Without a Liberty file the same values are taken as ohms, and the vias
  get 0.002 ohm. That explains the 0.68 times the flow's resistance that run
  26 saw with the settings sourced in the DEF session. With a Liberty file
  read first, the DEF reading gives the flow's total resistance to 0.03%.
* Read from the DEF, the technology holds the LEF's values, 20 ohm a Via1
  to Via4 cut.

The values of each source are below. Metal is in ohm a square and vias in
ohm a cut. The platform's settings give metal per micron, and the figure in
parentheses is that value at the layer's minimum width. The kit's figures
are from the SG13G2 process specification, sections 2.13 and 2.14.

=========== ========== ================= ====================== ========== ===========
layer       technology platform's RC     process specification, rules file sign-off's
            LEF        settings          min, target, max                  extraction
=========== ========== ================= ====================== ========== ===========
Metal1      0.135      8.55/um (1.37)    0.085, 0.110, 0.135    0.110      rules file
Metal2      0.103      2.54/um (0.51)    0.073, 0.088, 0.103    0.088      rules file
Metal3      0.103      1.54/um (0.31)    0.073, 0.088, 0.103    0.088      rules file
Metal4      0.103      0.63/um (0.13)    0.073, 0.088, 0.103    0.088      rules file
Metal5      0.103      0.68/um (0.14)    0.073, 0.088, 0.103    0.088      rules file
TopMetal1   0.021      not set           0.015, 0.018, 0.021    0.018      rules file
TopMetal2   0.0145     not set           0.0075, 0.011, 0.0145  0.011      rules file
Via1-Via4   20         2                 5, 9, 20               none       20
TopVia1     4.0        0.4               1, 2.2, 4              none       4.0
TopVia2     2.2        0.22              0.5, 1.1, 2.2          none       2.2
=========== ========== ================= ====================== ========== ===========

The platform's via values lie below the kit's documented minimum, and its
metal values, which the extraction does not read, above the documented
maximum on every metal layer, ten times on Metal1. They are the estimates
that placement and global routing use. The technology LEF gives the
documented maximum for every via and metal, and the rules file the
documented target for the metal. The sign-off's extraction takes the rules
file, the kit's copy of the platform's, and the LEF's cut values, which is
exactly what the DEF reading holds. The documented maximum is pessimistic
for a via at the typical corner, and it is kept because the sign-off judges
with it.

Nets compared
-------------

Each net's total resistance, in ohm, and capacitance, in fF, in the flow's
SPEF (``build/smu/final/smu.spef``), in the DEF readings of release 1.1's
top (``build/eco/base_read/smu.spef``) and of the ECO'd top
(``build/eco/final/smu.spef``), in the sign-off's typical-corner SPEFs of
release 1.1's top and of the ECO'd top (runs 26 and 27), and in the DEF
read with a Liberty file and the platform's settings sourced, which is what
a session like the flow's final step would give:

================================ =============== =============== =============== ===============
net                              flow's          read from the   sign-off        DEF read with
                                 database        DEF             (typical)       the platform's
                                                                                 settings
================================ =============== =============== =============== ===============
``_20253_``, 20 um on Metal2     40.5, 3.95      328.5, 3.95     330.4, 3.36     40.5, 3.95
and Metal3, 16 cuts
``net10905``, 1,160 um, 1,035    560.7, 149.13   1,028.7, 149.13 1,029.5, 142.46 560.7, 149.13
on Metal2, 26 cuts
``clknet_8_0_0_clk_core``,       569.6, 222.78   872.0, 222.78   873.9, 209.25   569.6, 222.78
1,607 um on Metal5 and
TopMetal1, 20 cuts
``eco_write_in_map_far``, ECO    none            796.0, 111.04   800.9, 112.47   328.0, 111.04
net, 630 um on Metal2 to
Metal4, 26 cuts
================================ =============== =============== =============== ===============

The first three nets have the same resistance in both tops, and their
capacitance differs by at most 0.06 fF where the ECO's new wires pass by.
The ECO net exists in the ECO'd top alone.

Over all nets, the totals compare as follows:

============================== ================== ================== ==================
level, nets                    DEF reading        sign-off against   sign-off against
                               against the flow,  the DEF reading,   the DEF reading,
                               resistance         resistance         capacitance
============================== ================== ================== ==================
top, 55,187 signal nets        3.35 times         1.004 times        0.980 times
top, 2,177 clock nets          4.63 times         1.004 times        0.917 times
top, all 57,364 nets           3.42 times         1.004 times        0.978 times
ECO'd top, all 57,383 nets     3.42 times (1)     1.004 times        0.978 times
partition, all 21,613 nets     3.66 times         1.004 times        0.977 times
============================== ================== ================== ==================

(1) Against the ECO'd DEF read with the platform's settings, since the
ECO'd top has no database of the flow's.

The DEF reading has the flow's capacitance on every net, to 0.001%. The
median net has 5.4 times the flow's resistance, since short nets are mostly
vias. Run 26's "about 3.8 times" was taken on 8,480 signal nets alone.
The sign-off's capacitance is a little lower, most of all on the clock
nets' wide wires, and that difference of the two extractors was not
followed further.

Fix
---

``eco_views.tcl`` already extracted the right way. It was first made to
print the cut resistances that its extraction takes, with a comment on why
the platform's ``setRC.tcl`` must stay out of its session, and ``make
eco-top-final views-eco handoff-eco`` was run with it at 8 layout threads.
The netlist, SPEF, LEF, the three timing views and both SDC files in
``build/handoff/smu_eco`` came out byte for byte release 1.2's, and the GDS
differed only in its write times. The script was then generalized for
release 1.2.1, as described below.

Flat timing and clock tree
--------------------------

Before the change, the project's flat timing and clock tree scripts were
run on six combinations of the two tops and the two readings. The partition
is read either as the flow left it (``build/smu_partition/final``) or from
its DEF by ``eco_views.tcl`` (``FLAT_PART_SPEF`` pointed at that SPEF):

===== ================================================ ================================
case  top and partition                                command
===== ================================================ ================================
A     release 1.1, both from the flow                  ``make flat-timing clock-tree``
B     release 1.2 from its DEF, partition from the     ``make flat-timing clock-tree``
      flow, as ``make signoff-scripts-eco`` runs it    with ``TOP_FINAL=build/eco/final``
C     release 1.2 and the partition from their DEFs    as B, with ``FLAT_PART_SPEF``
D     release 1.1 and the partition from their DEFs    as C, on ``build/eco/base_read``
E     release 1.2 from its DEF with the platform's     as B, on the SPEF of that session
      settings, partition from the flow
F     release 1.1 from its DEF, partition from the     ``make eco-base-read``
      flow
===== ================================================ ================================

=========================== ========== ========== ========== ========== ========== ==========
figure                      A          B          C          D          E          F
=========================== ========== ========== ========== ========== ========== ==========
func setup, slow            +0.642     +0.681     +0.681     +0.681     +0.642     +0.681
func hold, fast             +0.087     +0.048     +0.070     +0.069     +0.087     +0.048
shift setup, slow           +3.353     +3.339     +3.339     +3.340     +3.352     +3.340
``clk_axil``, slow          +0.069     -0.034     -0.034     -0.035     +0.069     -0.035
``clk_axil``, fast          -0.023     -0.159     -0.159     -0.160     -0.023     -0.160
partitions, slow            -0.023     -0.079     -0.029     -0.029     -0.023     -0.079
partitions, fast            +0.002     -0.073     -0.010     -0.010     +0.002     -0.073
=========================== ========== ========== ========== ========== ========== ==========

Figures are in ns, and every case passes. Case B gives release 1.2's
figures as ``make signoff-scripts-eco`` ran them before release 1.2.1,
equal to run 27's. ``build/eco/base_read`` is the folder that ``make
eco-base-read`` wrote then, and that target now gives case D. The ECO moves none of
the figures in any reading, since E equals A, F equals B and D equals C,
each to 1 ps. Case B mixes the two readings. The top's clock nets get their
full via resistance and the partitions' do not, so the partitions' clock
arrives 0.073 ns before the top registers' at the fast corner, against
0.010 ns with both levels read right (C). The right figures for release 1.2
are those of case C. ``clk_axil`` keeps about 0.04 ns of the clock tree
check's 0.2 ns at the fast corner in every DEF reading.

Release 1.2.1
-------------

``eco_views.tcl`` became ``def_views.tcl``, which reads any level's final
DEF with the technology LEF and the cell and macro LEFs and writes its
database, netlist and SPEF. The make files read every level with it:

==================================== ========================================== ==========================
target                               reads                                      writes
==================================== ========================================== ==========================
``read-partition``                   ``smu_partition/final/smu_partition.def``  ``smu_partition/def_read``
``views-partition-read``             that reading, one corner a session         ``smu_partition/def_views``
``read-top``                         ``smu/final/smu.def``                      ``smu/def_read``
``views-top``                        that reading, through ``def_views``        ``smu/views``
``eco-top-final``, ``views-eco``     the spliced DEF, through ``def_views``     ``eco/final``, ``eco/views``
==================================== ========================================== ==========================

The hand-off of every level, the tops' timing views and the flat timing,
clock tree and power scripts now read these. The top's layout still reads
the flow's partition views (``smu_partition/views``), through the make
variable ``TOP_VIEWS``, so that release 1.1's top rebuilds to its digests.
The flat scripts take the readings from ``PART_READ`` and ``TOP_READ``,
which can be pointed at the ``final`` folders to time the flow's databases.
``make eco-base-read`` now times release 1.1's top with both levels read
from their DEFs.

Every session printed the LEF's cut values:

.. code-block:: text

   def-views: Cont 22.0 ohm a cut
   def-views: Via1 20.0 ohm a cut
   def-views: Via2 20.0 ohm a cut
   def-views: Via3 20.0 ohm a cut
   def-views: Via4 20.0 ohm a cut
   def-views: TopVia1 4.0 ohm a cut
   def-views: TopVia2 2.2 ohm a cut
   def-views: database, netlist and parasitics of smu_partition in .../build/smu_partition/def_read

``make THREADS=1 -j4 handoff`` wrote all three folders of ``build/handoff``
in one minute, with the final DEFs held by ``-o`` so that no layout could
be rebuilt. Each file was compared with the file that ``make handoff``
copied before (the flow's ``final`` and ``views`` files for the partition
and release 1.1's top, release 1.2's hand-off for the ECO'd top). Release
1.1's top had no views in this build folder, so its earlier views were
written again from the flow's database for the comparison. Timing view
changes are those of the middle entry of each table, in ns:

================ ======================= ================================================
level            file                    against the earlier hand-off
================ ======================= ================================================
smu_partition    ``.v``                  the same lines in another order
smu_partition    ``.spef``               3.66 times the resistance, the same capacitance
smu_partition    ``.lef``                the same pins and shapes, supply pins first
smu_partition    ``.lib``, slow          clock insertion delay +0.05, clock to output
                                         +0.05 on average (+0.11 at most), setup -0.01,
                                         hold +0.02 on average
smu_partition    ``.lib``, fast          clock insertion delay +0.07 to +0.08, clock to
                                         output +0.06 (+0.16), setup -0.03, hold +0.04
smu, 1.1         ``.v``                  the same lines in another order
smu, 1.1         ``.spef``               3.42 times the resistance, the same capacitance
smu, 1.1         ``.lef``                the same pins and shapes, supply pins first
smu, 1.1         ``.lib``, slow          every table of the 501 pins: clock to output
                                         +0.11 on average (+0.19), setup -0.08, hold +0.09
smu, 1.1         ``.lib``, fast          clock to output +0.14 (+0.40), setup -0.11,
                                         hold +0.12
smu, 1.2         ``.v``, ``.spef``,      byte for byte release 1.2's
                 ``.lef``
smu, 1.2         ``.lib``, three         55 to 57 of 2,019 tables, those of ``scan_in``
                 corners                 and ``scan_out`` 0 to 7, whose chains run
                                         through the partitions: clock to output up to
                                         +0.08, setup down to -0.06
================ ======================= ================================================

The GDS and SDC files of every level are copied as before.

Flat timing, clock tree and power, before and after
---------------------------------------------------

``make flat-timing clock-tree power`` was run on release 1.1's top, and the
same with ``TOP_FINAL=build/eco/final CHECKS=build/checks_eco`` and the
ECO's RTL, benches and design file (the settings of ``make
signoff-scripts-eco``) on the ECO'd top. The figures before are run 28's
cases A and B above for flat timing and clock tree, ``make power`` with
``PART_READ`` and ``TOP_READ`` at the flow's ``final`` folders for release
1.1's power, and run 27 for the ECO'd top's power. Every run passed:

=========================== ============ ============ ============ ============
figure                      1.1 before   1.1 after    1.2 before   1.2 after
=========================== ============ ============ ============ ============
func setup, slow            +0.642       +0.681       +0.681       +0.681
func hold, fast             +0.087       +0.069       +0.048       +0.070
shift setup, slow           +3.353       +3.340       +3.339       +3.339
``clk_axil``, slow          +0.069       -0.035       -0.034       -0.034
``clk_axil``, fast          -0.023       -0.160       -0.159       -0.159
partitions, slow            -0.023       -0.029       -0.079       -0.029
partitions, fast            +0.002       -0.010       -0.073       -0.010
full-load power, mW         72.567       72.569       72.568       72.569
partial, idle               18.7%, 9.5%  18.7%, 9.5%  18.7%, 9.5%  18.7%, 9.5%
=========================== ============ ============ ============ ============

Timing figures are in ns. Both tops now give case C's figures, release 1.1's
to 1 ps. Power changes by 2 uW, since it follows the capacitance, which the
two readings share. ``make eco-base-read`` gave release 1.1's figures
again, and ``make flat-timing-bad clock-tree-bad`` failed each bad input
for its own reason with the new readings:

.. code-block:: text

   flat: FAIL func slow setup slack -2.760 ns
   flat: FAIL 78444 drivers lack parasitics, more than 10
   flat: FAIL 2002 warnings while reading the parasitics
   clock: FAIL slow: clk_axil registers off by more than 0.2 ns

Release 1.1's power read the activity files that were in the build folder,
held by ``-o``, because the checkout's files are newer than them but have
the same content. They were recorded by another checkout from netlists of
the same digests. The ECO'd top's power simulated its three runs again on
the patched copy.

Digests
-------

``make layout-digest layout-digest-eco`` after the runs, each equal to the
README's:

.. code-block:: text

   layout-digest: 52221ce98d64662962a091bc094717b7fa1c74916fc6d3166a9625c564936d4a  .../smu_partition/final/smu_partition.def (as written)
   layout-digest: 30a35d2f55379372429c572b03cd8f5acc5068c617e87f88005c83a77472a398  .../smu_partition/final/smu_partition.gds (GDS, 351 write times cleared)
   layout-digest: 659f204596b3f638f985d240372c29e196772d3e27e0ada048d15237812e9a61  .../smu/final/smu.def (as written)
   layout-digest: 7bb1dcf7bafbf74ef2037e961023b8c66db6d1a33ba69fe3b3494e6067efa034  .../smu/final/smu.gds (GDS, 366 write times cleared)
   layout-digest: 99bf04a09158a1e0f3dee1f6af8a9a53432ecb6ef9e87e4dfc8aa2ca6a86a0ca  .../eco/final/smu.def (as written)
   layout-digest: 13eff9fec34a22eeb72ef9bf7e03380f670c3728322e7b9a80511085717e9ca7  .../eco/final/smu.gds (GDS, 366 write times cleared)

Rebuild
-------

The build folder held both levels' layouts made from another checkout,
whose stamps name that checkout's paths, and no ECO stage. The ECO stage of
run 27's build was copied in after its digests were checked, and the flat
timing commands were given ``-o`` for the final DEFs so that make would not
rebuild the layouts. ``make eco-base-read`` runs flat timing in an inner
make, which did not get those options, and it rebuilt the partition at 4
threads and began the top's before it was stopped. The partition came out
with release 1.1's digests and views. The top was then rebuilt with ``make
THREADS=8 gds-top`` and the ECO stage with ``make THREADS=8 eco-top-final``,
both to the README's digests, and case F was run again on the rebuilt
layout.

Not checked and open
--------------------

* The sign-off was not run. It extracts from the DEF itself and the layouts
  did not change, so its verdicts and figures are runs 26 and 27's. Its
  configurations of the top and of the ECO'd top still read the flow's
  partition views (``smu_partition/views``), the views that the top was
  built on, and were left as they are.
* ``make signoff`` and ``signoff-scripts`` were not run. Of the project's
  scripts only flat timing, the clock tree check and power read the
  parasitics, and those were run on both tops. The others read the
  netlists and DEFs, which did not change.
* The hand-off files were compared with the earlier ones by their content
  and by the middle entry of each timing table, not by a timing run of an
  SoC that reads them.
* The timing views of release 1.1's top before the change were written
  again from the flow's database at the slow and fast corners alone, for
  the comparison. They were not part of this build folder.
* The sign-off's SPEFs were compared at the typical corner alone, whose
  capacitance is not scaled.
* The session that read the DEF with the platform's settings (case E) and
  the comparisons of the SPEFs and timing views were throwaway scripts that
  the project does not keep.
