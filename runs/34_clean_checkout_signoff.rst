Run 34: release 2.0's ``make signoff`` from a clean checkout
=============================================================

``make signoff`` ran once end to end on a fresh clone of the release
commit, 63d71ac (tag ``v2.0``), with an empty build folder inside the
clone, in the background:

.. code-block:: sh

   git clone <main line> repo && cd repo && git checkout v2.0
   make signoff THREADS=8 SIGNOFF_JOBS=8

It rebuilt both levels from synthesis to GDS and their hand-off views,
ran the sign-off of the partition and then of the top, each with
``--record``, and then every one of the project's scripts on the final
layouts. It ended ``signoff: both levels passed`` with exit 0 after 79
minutes: the rebuild took 3, the partition's run 17, the top's 55, nearly
all of it in DRC with the kit's extra rules, and the scripts 4.

.. code-block:: text

   SIGNOFF PASS smu_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS smu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff: every script passed
   signoff: both levels passed

Each level passed one check fewer than in run 33, because the lock check
did not apply: the clone had no copy of the specification's locked limits
beside it, so the sign-off compared nothing and said so. In the working
checkout ``signoff lock`` passes on the same ``signoff/`` files
(``LOCK PASS``, 0 of 2 locked files missing or changed), and run 33's whole
runs passed the check.

Against the README
------------------

Every figure that the README gives for release 2.0 came out the same:

================================ ============================ ============================
figure                           README (run 33)              this run
================================ ============================ ============================
partition sign-off               SIGNOFF PASS                 SIGNOFF PASS
partition setup, hold            +1.120 ns, +0.074 ns         +1.120 ns, +0.074 ns
partition power at full load     13.41 mW                     13.41 mW (13.4057)
top sign-off                     SIGNOFF PASS                 SIGNOFF PASS
top setup, hold                  +0.609 ns, +0.084 ns         +0.609 ns, +0.084 ns
flat timing, func                setup +0.637, hold +0.075 ns setup +0.637, hold +0.075 ns
clock skew across the levels     -0.087 slow, -0.006 fast     -0.087 slow, -0.006 fast
``clk_axil`` to ``clk_core``     -0.028 slow, -0.082 fast     -0.028 slow, -0.082 fast
full-load power, flat            72.673 mW                    72.673 mW
partial and idle load            19.6% and 10.4%              19.6% and 10.4%
flops behind a clock gate        26,862 of 27,406, 98.0%      26,862 of 27,406, 98.0%
spare cells                      468 top, 156 partition       468 top, 156 partition
================================ ============================ ============================

The sign-off's ``--record`` wrote ``runs/signoff.csv`` again, and the file
came out byte for byte as committed: the 16 figures of the partition and
the 18 of the top are those of run 33. ``make worst-paths`` gave run 33's
eight worst paths, and ``make layout-digest`` the README's four digests:

.. code-block:: text

   layout-digest: 0a10f5ab03822c8452ea9a44e73c44d333f50b14b1f61260217dc7d200467208  smu_partition.def (as written)
   layout-digest: c604e6dccfc38fa616ea08eb9b126992e11554c9cfd294321c49e32002c5ed69  smu_partition.gds (GDS, 346 write times cleared)
   layout-digest: 0f473b37cd016458a2f1adc256fbf3dca7fd20541527d58f5f3f28bd1917130e  smu.def (as written)
   layout-digest: 8da1f5e30dd95f7040ce633921cbc0b779e67f9bf3156fa2b946f4a8f4249d8c  smu.gds (GDS, 364 write times cleared)

The release runs (``--release``) were not repeated here; run 33's stand.

After the release commit
------------------------

The same clone then took the main line's later commits, which change no
design, constraint or flow file and no file of the testbench that the
sign-off runs, and ran the following on the same layouts.

The entry rule now simulates in the testbench's time unit (commit
7c7e7e2), so its clocks run at 8.547, 17.094 and 25.641 ns where
``clk_core`` ran at 8 ns before. ``make entry-rule`` passed all twelve runs
with the rule bound, and ``entry-rule-bad-sim`` and
``entry-rule-bad-keypoint`` failed on their forced reads as they must.

The four-state test releases ``rst_axil_n`` a quarter core period after
``clk_axil`` falls (commit eb7cb61), no longer on the rising core edge that
falls with it. ``make four-state`` passed on the RTL and the three netlist
mixes (4,800 output checks, none unknown, in each), ``four-state-bad``
failed on an unknown ``kp_valid`` as it must, and ``bench-revision-bad``
failed both of its cases as it must.

Unknown nets of the power runs
------------------------------

``make power-unknown`` (new) counts, for each power run, the nets that the
simulation leaves unknown, by level and by what drives them. With the
start of run 33 (seed 1):

.. code-block:: text

   unknown: idle: top: 946 of 57013 nets unknown (946 for the whole window, 0 toggling): 512 macro outputs, 434 behind macro outputs, 0 registers, 0 other logic, 0 ports
   unknown: idle: u_partition_0: 237 of 21621 nets unknown (237 for the whole window, 0 toggling): 192 macro outputs, 45 behind macro outputs, 0 registers, 0 other logic, 0 ports
   unknown: idle: u_partition_2: 3672 of 21621 nets unknown (3672 for the whole window, 0 toggling): 192 macro outputs, 45 behind macro outputs, 160 registers, 3275 other logic, 0 ports
   unknown: idle: 5329 of 143497 nets unknown, 3.71% of the nets' time, 0 of them toggling
   unknown: workload: 15613 of 143497 nets unknown, 0.62% of the nets' time, 13921 of them toggling

Partitions 1 and 3 give partition 0's line. At idle no unknown net
toggles, so none adds switching power. A monitor module on the clock pin of
``left_rdata_q[0]`` in partitions 0 and 2, added by hand to the idle run of
the netlists and not kept, saw one rising edge at 2 ns in partition 2,
before the resets were released, and none in partition 0. That edge loads
the SRAMs' unknown outputs into partition 2's read registers.

With other starts (``SIM_REG_SEED``, ``SIM_REG_START``, each into its own
``POWER`` folder):

============== ================================= ============== ====================
start          partitions with unknown registers unknown time   idle standard cells
============== ================================= ============== ====================
seed 1         2                                 3.71%          5.475 mW
seed 2         0 and 3                           6.07%          not run
seed 3         none                              1.32%          not run
seed 4         0                                 3.71%          not run
zero           none                              1.32%          5.474 mW
============== ================================= ============== ====================

Started at zero, ``make power`` gave full load 52.632 mW, partial load
10.307 mW and idle 5.474 mW of standard cells (seed 1: 52.641, 10.310 and
5.475 mW), with the ratios 19.6% and 10.4% as before. The unknown time moves
the idle figure by 0.001 mW. ``make power-unknown-bad`` fails on an
activity file cut short, as it must:

.. code-block:: text

   unknown: FAIL, .../power/bad/cut.saif: not a complete SAIF file

Clock cells by type
-------------------

``make power-units`` now also gives the clock network by level, clock,
branch and cell type, with each type's internal and switching power in the
first run. On release 2.0 it gave the table below, and the same script run
by hand on run 32's cell figures with release 1.1's final netlists gave the
other column:

.. code-block:: sh

   python3 scripts/power_units.py --netlist smu_partition.v --netlist smu.v \
     --liberty <the three typical Liberty files of make power-units> --top smu \
     --unattributed-limit 2 --units scripts/power_units.txt \
     --run idle=<run 32>/idle/cells.txt --run workload=<run 32>/workload/cells.txt \
     --run partial=<run 32>/partial/cells.txt --report units_run32.txt

=============================================== ====================== ======================
top, at idle                                    release 1.1 (run 32)   release 2.0
=============================================== ====================== ======================
clock cells: buffers, inverters, gates          659, 1,521, 306        1,774, 6, 307
clock network, mW                               2.417                  2.976
of which internal, switching, mW                1.060, 1.359           1.589, 1.382
``clk_core`` above every gate: buffers,         121, 14                171, 0
inverters
of which ``sg13g2_buf_16``, ``sg13g2_buf_8``    11, 32                 20, 56
their power, mW                                 1.836                  2.212
``clk_axil`` above every gate, mW               0.227                  0.344
partitions' free trees with root gates, mW      0.476                  0.579
=============================================== ====================== ======================

Release 2.0's six inverters are on ``jtag_tck``. Both tops were built with
the same clock tree settings. The clock tree step's log of release 2.0's
top ends with two lines that release 1.1's lacks, saying that it kept the
tree to one family of buffers for alike paths from a clock to its
registers, at 15% more latency; the tool notes quote them. What in release
2.0's input set this off was not traced, and no layout was built to try it.

Continuous integration
----------------------

``.ci/run`` ran on a fresh clone of commit a4c2952 with an empty home
folder and ended ``ci: all checks passed`` after 13 minutes, the entry rule
in the testbench's time unit and ``bench-revision-bad`` with the changed
four-state test among its checks. The commit after it adds only this
section.

Not run
-------

* The release runs were not repeated on the clean checkout.
* The idle power of seeds 2 to 4 was not computed, only their unknown nets.
* Why the clock tree step kept to buffers for release 2.0's top.
