Run 33: release 2.0 signed off
==============================

Both levels of release 2.0 were built from an empty build folder in a
second checkout of the merged main line (run 31), at eight layout threads,
and judged by the sign-off command one after the other with eight jobs:

.. code-block:: sh

   make THREADS=8 handoff
   make signoff-partition SIGNOFF_JOBS=8
   make signoff-top-alone SIGNOFF_JOBS=8
   make signoff-scripts

The partition ran first, since the top takes each partition's power from
the partition's own run. Its figure, 13.406 mW, went into the top's
configuration as ``macro_mw.smu_partition = 13.41`` before the top's run.
Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``.

Whole runs
----------

=================== =========================== ========= =================================
run                 verdict                     time      figures
=================== =========================== ========= =================================
``smu_partition``   SIGNOFF PASS, 29 checks     25 min    setup +1.120 ns, hold +0.074 ns,
whole, ``--record``                                       13.41 mW, IR 0.025%, 0 DRC
``smu``, whole,     SIGNOFF PASS, 30 checks     82 min    setup +0.609 ns, hold +0.084 ns,
``--record``                                              82.60 mW, IR 0.79%, 0 DRC
=================== =========================== ========= =================================

.. code-block:: text

   SIGNOFF PASS smu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS smu: 30 passed; not applicable: frozen, rebuilt, faults, record

The function checks of both runs read the testbench as it stands at the
sign-off commit, apart from one comment line that changed later. The
partition's run used the testbench before its scan band took the
comparator count from the ``COMPARATORS`` register, which gives the same 16
lefts (run 29).

The sign-off's figures against release 1.1's (run 21):

================================ ================== ==================
figure                           release 1.1        release 2.0
================================ ================== ==================
partition cells, synthesized     14,400             14,431
partition cell area              461,438 um2        464,477 um2
partition setup, hold            +1.268, +0.063 ns  +1.120, +0.074 ns
partition power, IR drop         13.39 mW, 0.022%   13.41 mW, 0.025%
partition mutants, all, control  93.3%, 85%         93.3%, 85%
partition lines, branches        99.6%, 99.6%       99.6%, 99.6%
top cells, synthesized           41,246             40,490
top cell area                    1,035,320 um2      1,036,540 um2
top setup, hold                  +0.716, +0.084 ns  +0.609, +0.084 ns
top power at full load           81.95 mW           82.60 mW
top IR drop, both rails          0.79%              0.79%
top mutants, all, control        86.7%, 85%         90.0%, 95%
top lines, branches              99.5%, 99.1%       99.5%, 99.1%
================================ ================== ==================

The top's allowance for a constant response output now names bit 0 of each
response alone, and its structure check passes with the two listed. The
top's sign-off times the partition by the views read from its DEF (run 31),
and its DRC and LVS take the partition as a black box that passed in the
partition's own run. The top's mutant survivors are 15, 26 and 28 of the
whole draw and 104 of the control draw, all release 1.1's, which the
verification plan lists. The survivors of R18 to R20 are gone (run 29).

Worst paths
-----------

``make worst-paths`` read the reports of both whole runs:

.. code-block:: text

   worst-paths: smu_partition func setup +1.120 ns at slow_1p08V_125C: ent_rd_valid to u_root_gate.u_cell/GATE
   worst-paths: smu_partition func hold +0.074 ns at fast_1p32V_m40C: cfg_nright[3] to cfg_nright_q[3]$_DFFE_PP_/D
   worst-paths: smu_partition shift setup +15.903 ns at slow_1p08V_125C: ent_rd_valid to u_root_gate.u_cell/GATE
   worst-paths: smu_partition shift hold +0.074 ns at fast_1p32V_m40C: cfg_nright[3] to cfg_nright_q[3]$_DFFE_PP_/D
   worst-paths: smu func setup +0.609 ns at slow_1p08V_125C: u_pixel_path.u_pixel_in.u_fifo_left.rd_bin[2]$_DFFE_PP0P_/Q to u_pixel_path.u_strip_ring.u_strip_left_0.u_macro/A_DIN[13]
   worst-paths: smu func hold +0.084 ns at fast_1p32V_m40C: u_pixel_path.u_sad_slice_1.left_capture[40]$_DFF_P_/Q to u_test.g_strip[1].u_march.read_data[14]$_DFFE_PP_/SCD
   worst-paths: smu shift setup +3.378 ns at slow_1p08V_125C: u_pixel_path.u_pixel_in.u_fifo_left.g_entry[1].entry[13]$_SDFF_PP0_/Q to u_pixel_path.u_strip_ring.u_strip_left_0.u_macro/A_DIN[13]
   worst-paths: smu shift hold +0.084 ns at fast_1p32V_m40C: u_pixel_path.u_sad_slice_1.left_capture[40]$_DFF_P_/Q to u_test.g_strip[1].u_march.read_data[14]$_DFFE_PP_/SCD

The top's worst setup path is a strip SRAM's write data from the pixel
FIFO's read pointer, as in release 1.1. The partition's is the root clock
gate's enable from ``ent_rd_valid``, whose budget counts from a clock tree
0.14 ns later than release 1.1's (run 30).

The project's scripts
---------------------

``make signoff-scripts`` ran every script on the final layouts. Its first
pass failed the power and BIST runs, whose testbench then named the RTL's
package, which a routed netlist lacks. The testbench took the count from
the ``COMPARATORS`` register instead, and the three scripts passed:

.. code-block:: text

   flat: func slow setup wns 0.637 ns tns 0.00 ns, hold wns 0.222 ns tns 0.00 ns
   flat: func fast setup wns 1.854 ns tns 0.00 ns, hold wns 0.075 ns tns 0.00 ns
   clock: slow mean of clk_axil registers against clk_core top registers -0.028 ns, pass
   clock: slow mean of clk_core partition registers against clk_core top registers -0.087 ns, pass
   clock: fast mean of clk_axil registers against clk_core top registers -0.082 ns, pass
   clock: fast mean of clk_core partition registers against clk_core top registers -0.006 ns, pass
   power: full (workload): standard cells 52.641 mW, 20 SRAMs 20.032 mW, total 72.673 mW, simulated activity on 100.0% of pins
   power: partial/full 19.6% of standard-cell power, limit 40%: PASS
   power: idle/full 10.4% of standard-cell power, limit 15%: PASS
   gated-flops: 26862 of 27406 flops behind a clock gate, 98.0% (limit 90%)
   scan-shift: all chains passed
   four_state: 400 cycles idle, 4800 checks, 0 unknown
   four-state: all levels passed
   bist-final: pass
   bist-final-fault: reported fail 00400 fail 92400 fail 00000
   bist-final-fault: pass
   edge-drc: PASS, no polygon under the minimum area within 10.0 um of a partition edge
   spare-cells: smu_partition: 156 spare cells in 13 clusters, 0.73% of 21443 cells without fill, counted apart from the units
   spare-cells: smu: 468 spare cells in 39 clusters, 0.81% of 57869 cells without fill, counted apart from the units
   spare-cells: PASS

The scan shift test flushed the chain lengths of run 31 (2,283 and 2,280 in
each partition, 1,292 to 1,295 on chains 8 to 13, 103 on chain 14 and
1,231 on chain 15). ``make power-units`` splits the 72.673 mW by unit, and
the power guide gives its tables.

Mutant probe
------------

The mutant probe now lists the top's four survivors of release 2.0 (15, 26,
28 and control 104) and the two stress runs that bear on them. Mutants 9,
107 and 108 of release 1.1's list sat in the logic that release 2.0 removed,
and the sign-off's draw now catches them (run 29). ``make -j 4
mutant-probe`` ran the twelve runs with each survivor and the stress runs on
the RTL in 1 minute 41 seconds, and ``make mutant-probe-bad`` failed on the
caught mutant 97 as it must:

.. code-block:: text

   mutant-probe: mutant 15: near nodes changed in 12 of 12 runs, far nodes in 0, 19310 port and register samples compared
   mutant-probe: mutant 26: near nodes changed in 12 of 12 runs, far nodes in 0, 19310 port and register samples compared
   mutant-probe: mutant 28: near nodes changed in 12 of 12 runs, far nodes in 0, 19310 port and register samples compared
   mutant-probe: mutant 104: near nodes changed in 11 of 12 runs, far nodes in 0, 19310 port and register samples compared
   mutant-probe: PASS, no mutant reaches a port or a readable register
   mutant-probe-bad: mutant 97 reaches the ports, as it should

The probe's own cases for mutants 9, 107 and 108 stay in its testbench and
are no longer run. The partition's survivors are not in the probe.

Digests
-------

.. code-block:: text

   layout-digest: 0a10f5ab03822c8452ea9a44e73c44d333f50b14b1f61260217dc7d200467208  smu_partition.def (as written)
   layout-digest: c604e6dccfc38fa616ea08eb9b126992e11554c9cfd294321c49e32002c5ed69  smu_partition.gds (GDS, write times cleared)
   layout-digest: 0f473b37cd016458a2f1adc256fbf3dca7fd20541527d58f5f3f28bd1917130e  smu.def (as written)
   layout-digest: 8da1f5e30dd95f7040ce633921cbc0b779e67f9bf3156fa2b946f4a8f4249d8c  smu.gds (GDS, write times cleared)

These equal run 31's first build in another checkout.

Release runs
------------

After the whole runs' figures were committed (``runs/signoff.csv``), both
levels ran with the release bars, the partition first:

.. code-block:: sh

   signoff run signoff/smu_partition.toml --release -j 8
   signoff run signoff/smu.toml --release -j 8

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS smu: 31 passed; not applicable: frozen, rebuilt, faults

They took 22 and 34 minutes. The top's release DRC left out the kit's extra
rules, as the sign-off does for a release of over 10,000 cells, and says
so; its whole run ran them. A release run empties the folder of the whole
run before it, so copies of both whole runs' reports were kept for this
record and for ``make power-compare``.

Continuous integration
----------------------

``.ci/run`` ran on a fresh clone of commit c4b6ab9 with an empty home folder
and ended ``ci: all checks passed`` after 19 minutes. It runs the lock,
design, bench, mutant and coverage checks of both levels, the entry rule,
``bench-revision-bad``, ``partition-hold`` and ``partition-hold-bad``, the
partition's flow through global placement with its equivalence proof, and
the floorplan, spare cell and early constraint checks. The commits after it
change only the run table's notes and the README.

Not run
-------

* ``make signoff`` once end to end from a clean checkout of the release
  commit. It takes about three hours, and did not fit beside the whole and
  release runs above. Its steps ran here one by one on the same sources.
  Run 34 ran it later on a clean checkout of the release commit.
* The ECO stage's spare flop checks (``make eco-spare-flop``,
  ``eco-spare-flop-bad``, ``chain-moves-bad``) ran on run 31's layouts,
  whose digests these equal, and were not repeated.
