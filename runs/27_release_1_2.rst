Run 27: release 1.2, ``make signoff`` from a clean checkout
============================================================

``make signoff`` was run once on a fresh clone of commit 5ab43fe, with an
empty build folder, eight layout threads and 14 sign-off jobs:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_JOBS=14

Commit 5ab43fe holds every design, patch, constraint and flow file of release
1.2. The commits after it change the CI's package install, the order in which
``make signoff`` judges the two tops (below), the way ``make eco-bench-bad``
reads its log, and add ``make eco-base-read`` (run 26), a script that reads
the worst paths from the reports, and documents and records.

Rebuild
-------

From the empty build folder to the hand-off views of both levels and of the
ECO'd top took about 5.5 minutes (11:05:24 to 11:11). Every digest equals
release 1.1's (run 22) and the ECO's (run 25):

.. code-block:: text

   layout-digest: 52221ce98d64662962a091bc094717b7fa1c74916fc6d3166a9625c564936d4a  .../smu_partition/final/smu_partition.def (as written)
   layout-digest: 30a35d2f55379372429c572b03cd8f5acc5068c617e87f88005c83a77472a398  .../smu_partition/final/smu_partition.gds (GDS, 351 write times cleared)
   layout-digest: 659f204596b3f638f985d240372c29e196772d3e27e0ada048d15237812e9a61  .../smu/final/smu.def (as written)
   layout-digest: 7bb1dcf7bafbf74ef2037e961023b8c66db6d1a33ba69fe3b3494e6067efa034  .../smu/final/smu.gds (GDS, 366 write times cleared)
   layout-digest: 99bf04a09158a1e0f3dee1f6af8a9a53432ecb6ef9e87e4dfc8aa2ca6a86a0ca  .../eco/final/smu.def (as written)
   layout-digest: 13eff9fec34a22eeb72ef9bf7e03380f670c3728322e7b9a80511085717e9ca7  .../eco/final/smu.gds (GDS, 366 write times cleared)

The sign-off runs
-----------------

=================== =========================== ========= =================================
run                 verdict                     time      figures
=================== =========================== ========= =================================
``smu_partition``   SIGNOFF PASS, 29 checks     27 min    setup +1.268 ns, hold +0.063 ns,
whole, ``--record``                                       13.39 mW, IR 0.022% and 0.021%
``smu`` (release    SIGNOFF PASS, 30 checks     85 min    setup +0.716 ns, hold +0.084 ns,
1.1), whole,                                              81.95 mW, IR 0.785% and 0.786%
``--record``
``smu_eco``, whole, stopped by the kernel, out  about 20  none
``--record``, side  of memory                   min
by side
``smu_eco``, whole, SIGNOFF PASS, 31 checks     87 min    setup +0.716 ns, hold +0.084 ns,
``--record``, alone                                       81.95 mW, IR 0.786%, frozen 12
(run 26)                                                  of 12, 51 nets rerouted
=================== =========================== ========= =================================

The partition's and release 1.1's top's figures equal run 21's, and their
``--record`` wrote the same rows into ``runs/signoff.csv`` as run 21 had.
Release 1.1's configurations pass on the rebuilt layouts.

.. code-block:: text

   SIGNOFF PASS smu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS smu: 30 passed; not applicable: frozen, rebuilt, faults, record
   make[1]: *** [make/eco.mk:113: signoff-eco] Killed
   signoff: failed: eco

Release 1.1's top's DRC ran the kit's 862 rules and counted no marker in
5,123 s; its LVS took 1,749 s and found no open and no short.

The tops side by side
---------------------

Commit 5ab43fe's ``make signoff`` judged release 1.1's top and the ECO'd top
side by side once the partition had passed, each with half the jobs. About
20 minutes in, with both tops' DRC decks and checks running, the machine's
47 GB ran out and the kernel stopped the ECO's sign-off process (10.3 GB
resident at the time); release 1.1's top went on and passed. ``make
signoff`` then ran both tops' scripts and ended failed on the ECO alone.
The ECO's sign-off was then run alone in the same checkout, with ``make
signoff-eco`` (run 26), and passed.

Commit 3570b30 changes ``make signoff`` to judge the partition, release
1.1's top and the ECO'd top one after the other. That recipe was not run end
to end from a clean checkout in this run: each of its steps was, on commit
5ab43fe, in the checkout above. Alone, a top's run takes about 85 minutes,
most of it the DRC's longest deck (about 68 minutes on one core), so the
recipe now takes about three and a half hours: 6 minutes of rebuild, 27
for the partition, 85 and 87 for the two tops and 10 for the scripts.

Worst paths
-----------

The worst setup and hold path of each level and mode, as
``scripts/worst_paths.py`` (``make worst-paths``, added after commit
5ab43fe) reads them from the partition's and release 1.1's top's reports of
this run and the ECO's whole run (run 26). The script stops on a report without a slack check and
on an item it can't read; it was seen to stop on a report with a garbled
item.

.. code-block:: text

   worst-paths: smu_partition func setup +1.268 ns at slow_1p08V_125C: lrd_valid to u_root_gate.u_cell/GATE
   worst-paths: smu_partition func hold +0.063 ns at fast_1p32V_m40C: kw_entry[4] to kw_entry_q[4]$_DFFE_PP_/D
   worst-paths: smu_partition shift setup +16.051 ns at slow_1p08V_125C: lrd_valid to u_root_gate.u_cell/GATE
   worst-paths: smu_partition shift hold +0.063 ns at fast_1p32V_m40C: kw_entry[4] to kw_entry_q[4]$_DFFE_PP_/D
   worst-paths: smu func setup +0.716 ns at slow_1p08V_125C: u_pixel_path.u_strip_ring.u_strip_left_1.u_macro/A_DOUT[26] to u_test.g_strip[1].u_march.read_data[26]$_DFFE_PP_/D
   worst-paths: smu func hold +0.084 ns at fast_1p32V_m40C: scan_in[15] to u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD
   worst-paths: smu shift setup +3.167 ns at slow_1p08V_125C: u_pixel_path.u_pixel_in.u_fifo_left.g_entry[3].entry[20]$_SDFF_PP0_/Q to u_pixel_path.u_strip_ring.u_strip_left_0.u_macro/A_DIN[20]
   worst-paths: smu shift hold +0.084 ns at fast_1p32V_m40C: scan_in[15] to u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD
   worst-paths: smu_eco func setup +0.716 ns at slow_1p08V_125C: u_pixel_path.u_strip_ring.u_strip_left_1.u_macro/A_DOUT[26] to u_test.g_strip[1].u_march.read_data[26]$_DFFE_PP_/D
   worst-paths: smu_eco func hold +0.084 ns at fast_1p32V_m40C: scan_in[15] to u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD
   worst-paths: smu_eco shift setup +3.167 ns at slow_1p08V_125C: u_pixel_path.u_pixel_in.u_fifo_left.g_entry[3].entry[20]$_SDFF_PP0_/Q to u_pixel_path.u_strip_ring.u_strip_left_0.u_macro/A_DIN[20]
   worst-paths: smu_eco shift hold +0.084 ns at fast_1p32V_m40C: scan_in[15] to u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - level
     - mode
     - check
     - slack
     - start and end
   * - ``smu_partition``
     - func
     - setup
     - +1.268 ns
     - ``lrd_valid`` to ``u_root_gate.u_cell/GATE``
   * - ``smu_partition``
     - func
     - hold
     - +0.063 ns
     - ``kw_entry[4]`` to ``kw_entry_q[4]$_DFFE_PP_/D``
   * - ``smu_partition``
     - shift
     - setup
     - +16.051 ns
     - ``lrd_valid`` to ``u_root_gate.u_cell/GATE``
   * - ``smu_partition``
     - shift
     - hold
     - +0.063 ns
     - ``kw_entry[4]`` to ``kw_entry_q[4]$_DFFE_PP_/D``
   * - ``smu``
     - func
     - setup
     - +0.716 ns
     - ``u_pixel_path.u_strip_ring.u_strip_left_1.u_macro/A_DOUT[26]`` to ``u_test.g_strip[1].u_march.read_data[26]$_DFFE_PP_/D``
   * - ``smu``
     - func
     - hold
     - +0.084 ns
     - ``scan_in[15]`` to ``u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD``
   * - ``smu``
     - shift
     - setup
     - +3.167 ns
     - ``u_pixel_path.u_pixel_in.u_fifo_left.g_entry[3].entry[20]$_SDFF_PP0_/Q`` to ``u_pixel_path.u_strip_ring.u_strip_left_0.u_macro/A_DIN[20]``
   * - ``smu``
     - shift
     - hold
     - +0.084 ns
     - ``scan_in[15]`` to ``u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD``
   * - ``smu_eco``
     - func
     - setup
     - +0.716 ns
     - ``u_pixel_path.u_strip_ring.u_strip_left_1.u_macro/A_DOUT[26]`` to ``u_test.g_strip[1].u_march.read_data[26]$_DFFE_PP_/D``
   * - ``smu_eco``
     - func
     - hold
     - +0.084 ns
     - ``scan_in[15]`` to ``u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD``
   * - ``smu_eco``
     - shift
     - setup
     - +3.167 ns
     - ``u_pixel_path.u_pixel_in.u_fifo_left.g_entry[3].entry[20]$_SDFF_PP0_/Q`` to ``u_pixel_path.u_strip_ring.u_strip_left_0.u_macro/A_DIN[20]``
   * - ``smu_eco``
     - shift
     - hold
     - +0.084 ns
     - ``scan_in[15]`` to ``u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry[18]$_SDFF_PP0_/SCD``

Setup is worst at the slow corner and hold at the fast corner in every
case. The partition's worst setup path, from the input ``lrd_valid`` to
its root clock gate, is the same path in both modes, with more slack in
the shift mode's constraints. The ECO'd top's worst paths are release
1.1's top's, with the same slack to 1 ps.

Full-load power, two ways
-------------------------

Release 1.1's top gives 81.95 mW in the sign-off and 72.567 mW in the flat
power script (``make power``), over the same band time of the workload
(270,023 to 403,356 ns) at the typical corner. The sign-off's figures come
from its report (the top's cells and clock network as its figures split
them), the flat script's from ``make power`` in this checkout and from
``make power-units`` in another checkout whose layouts have the same
digests, its units summed by level and its SRAMs taken one by one from the
power report:

============================== ============ =============== ==========
part                           sign-off     flat script     difference
============================== ============ =============== ==========
each partition                 13.39        12.43 (8.92     0.96
                                            cells, 3.51
                                            SRAMs)
four partitions                53.56        49.72           3.84
top's own cells                22.39        16.85           5.54
of which clock network         7.51         3.27            4.25
top's eight strip SRAMs        6.00         6.00            0.00
total                          81.95        72.57           9.38
============================== ============ =============== ==========

Both cover the same band time of the same workload: the partition's run
reads the top's bench through a level above and takes the power of one
copy. The sign-off counts each of the four copies at that copy's 13.39 mW
and notes that its activity comes from a run without cell delays; the flat
script simulates both levels' routed netlists together and annotates them
with that activity and the flow's parasitics, and gives 12.43 mW a copy.
Most of the 9.38 mW lies in the top's clock network (4.25 mW) and the
partitions (3.84 mW); the cause within each was not traced further.
Figures in mW.

Project scripts
---------------

``make signoff`` ran the project's scripts on release 1.1's top
(``signoff-scripts``) and on the ECO'd top (``signoff-scripts-eco``), which
reads the patched RTL and benches. Both ended ``signoff: every script
passed``:

========================= ================================ ================================
script                    release 1.1's top                release 1.2's top
========================= ================================ ================================
flat timing, func         setup +0.642 ns, hold +0.087 ns  setup +0.681 ns, hold +0.048 ns
flat timing, shift        setup +3.353 ns, hold +0.087 ns  setup +3.339 ns, hold +0.048 ns
clock tree, ``clk_axil``  +0.069 ns slow, -0.023 ns fast   -0.034 ns slow, -0.159 ns fast
clock tree, partitions    -0.023 ns slow, +0.002 ns fast   -0.079 ns slow, -0.073 ns fast
power, full load          72.567 mW                        72.568 mW
partial, idle             18.7%, 9.5%                      18.7%, 9.5%
gated flops               26,765 of 27,388, 97.7%          26,766 of 27,388, 97.7%
scan shift                16 chains at the ports           16 chains, chain 14 of 102
four-state, BIST, faults  pass                             pass
partition edges           no marker                        no marker
spares                    418 free at the top              22 used, 396 free
========================= ================================ ================================

The flat timing and clock tree figures of the ECO'd top differ from
release 1.1's because the ECO'd top's database is read from its spliced DEF,
which gives its vias the technology LEF's resistance, ten times the
platform's estimates that the flow's own database holds. The clock nets
get 4.6 times the flow's resistance in total. Release 1.1's top read the
same way gave the same figures to 1 ps (run 26). Run 28 found the DEF
reading right, in agreement with the sign-off's own extraction, and gives
the figures with the partition read the same way. The tolerance of the
clock tree check is 0.2 ns.
