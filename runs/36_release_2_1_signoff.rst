Run 36: release 2.1 signed off
==============================

Both levels of release 2.1 were built from an empty build folder on a new
machine, at commit c6a718c, which holds run 35's design, constraint, flow
and sign-off files, at eight layout threads, and judged by the sign-off
command one run at a time with eight jobs:

.. code-block:: sh

   make THREADS=8 handoff
   signoff run signoff/smu_partition.toml --record -j 8
   signoff run signoff/smu.toml --record -j 8
   make THREADS=4 signoff-scripts

``make handoff`` took under five minutes for both levels. Its ECOs changed
25 cells in the partition and 256 at the top, each by the same causes as in
run 35, and every flow figure of run 35 came out again: final setup
+1.471 ns and +0.755 ns, final hold +0.265/+0.101 ns and +0.244/+0.099 ns
(slow/fast), route wire 1,928,184 um and 5,855,922 um.

The SHA-256 of the final layouts (``make layout-digest``, the GDS with its
write times cleared):

.. code-block:: text

   f3cdef5d1143009577592ccb7d88268e0a2815b55c077965456f87cdbecd0824  smu_partition.def (as written)
   2c4ba4265e91e7dce16af81f6e5a0897b5c5025a2370323af79f98e2a9670e17  smu_partition.gds (GDS, 350 write times cleared)
   8382f2c9109206dd9cc628557b56bffd2475780c6275dbd40f35b17b34fd1915  smu.def (as written)
   7da25a70691edaa53baffdfbacd1bf55f5eb34e3652801ab895a57f65a2b15f2  smu.gds (GDS, 368 write times cleared)

Whole runs
----------

The partition ran first, since the top takes each partition's power from
the partition's own run. A first top run, started on the same commit, was
stopped in its DRC when its configuration was seen to enter each partition
at release 2.0's 13.41 mW; commit a4437bb enters it at this run's 13.75 mW
and records the partition's figures, and the top's whole run was made on
that commit.

=================== =========================== ========= =================================
run                 verdict                     time      figures
=================== =========================== ========= =================================
``smu_partition``   SIGNOFF PASS, 29 checks     22 min    setup +1.395 ns, hold +0.087 ns,
whole, ``--record``                                       13.75 mW, IR 0.028%, 0 DRC
``smu``, whole,     SIGNOFF PASS, 30 checks     73 min    setup +0.712 ns, hold +0.093 ns,
``--record``                                              84.57 mW, IR 0.81%, 0 DRC
=================== =========================== ========= =================================

.. code-block:: text

   SIGNOFF PASS smu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS smu: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off's figures against release 2.0's (run 33):

================================ ================== ==================
figure                           release 2.0        release 2.1
================================ ================== ==================
partition cells, synthesized     14,431             14,455
partition cell area              464,477 um2        466,364 um2
partition setup, hold            +1.120, +0.074 ns  +1.395, +0.087 ns
partition recovery, slow         +1.906 ns          +2.241 ns
partition power, IR drop         13.41 mW, 0.025%   13.75 mW, 0.028%
partition mutants, all, control  93.3%, 85%         93.3%, 85%
partition lines, branches        99.6%, 99.6%       99.6%, 99.6%
partition DRC markers            0                  0 (862 rules)
top cells, synthesized           40,490             40,547
top cell area                    1,036,540 um2      1,058,810 um2
top setup, hold                  +0.609, +0.084 ns  +0.712, +0.093 ns
top power at full load           82.60 mW           84.57 mW
top IR drop, both rails          0.79%              0.81%
top mutants, all, control        90.0%, 95%         90.0%, 95%
top lines, branches              99.5%, 99.1%       99.5%, 99.1%
================================ ================== ==================

The top's DRC ran the kit's 862 rules with its extra rules in 59 minutes
of the run, and the partition's in 17. The top's IR drop rose from 0.79%
to 0.81% with the partitions' power, and its worst point lies in partition
1. The top's recovery slack is +3.147 ns at the slow corner (release 2.0:
+4.168 ns).

The partition's line and branch coverage leaves out lines 178 and 179 of
``smu_partition_bist.sv``, a default arm of the sequencer's case. Its
survivors are 1 and 23 of the whole draw and 91, 96 and 103 of the control
draw, the five that the verification plan lists, 96 and 103 being release
2.0's 97 and 104. The top's survivors are 15, 26 and 28 of the whole draw
and 104 of the control draw, as in release 2.0.

Worst paths
-----------

``make worst-paths`` read the reports of both whole runs:

.. code-block:: text

   worst-paths: smu_partition func setup +1.395 ns at slow_1p08V_125C: ent_wr_valid to u_root_gate.u_cell/GATE
   worst-paths: smu_partition func hold +0.087 ns at fast_1p32V_m40C: kw_data[63] to kw_data_q[63]$_DFFE_PP_/D
   worst-paths: smu_partition shift setup +16.178 ns at slow_1p08V_125C: ent_wr_valid to u_root_gate.u_cell/GATE
   worst-paths: smu_partition shift hold +0.087 ns at fast_1p32V_m40C: kw_data[63] to kw_data_q[63]$_DFFE_PP_/D
   worst-paths: smu func setup +0.712 ns at slow_1p08V_125C: u_pixel_path.u_strip_ring.u_strip_left_2.u_macro/A_DOUT[43] to u_test.g_strip[2].u_march.read_data[43]$_DFFE_PP_/D
   worst-paths: smu func hold +0.093 ns at fast_1p32V_m40C: s_axil_wdata[24] to u_regs.cfg_disp_max[8]$_DFFE_PP0P_/D
   worst-paths: smu shift setup +3.016 ns at slow_1p08V_125C: u_pixel_path.u_pixel_in.u_fifo_left.g_entry[6].entry[65]$_SDFF_PP1_/Q to u_pixel_path.u_pixel_in.u_track.row[10]$_DFFE_PP0P_/D
   worst-paths: smu shift hold +0.093 ns at fast_1p32V_m40C: s_axil_wdata[24] to u_regs.cfg_disp_max[8]$_DFFE_PP0P_/D

The project's scripts
---------------------

``make THREADS=4 signoff-scripts`` ran on the final layouts while the
partition's whole run went on, and ended ``signoff: every script passed``:

.. code-block:: text

   flat: func slow setup wns 0.760 ns tns 0.00 ns, hold wns 0.258 ns tns 0.00 ns
   flat: func fast setup wns 1.979 ns tns 0.00 ns, hold wns 0.079 ns tns 0.00 ns
   flat: shift slow setup wns 3.110 ns tns 0.00 ns, hold wns 0.258 ns tns 0.00 ns
   flat: shift fast setup wns 6.310 ns tns 0.00 ns, hold wns 0.079 ns tns 0.00 ns
   clock: slow mean of clk_axil registers against clk_core top registers +0.007 ns, pass
   clock: slow mean of clk_core partition registers against clk_core top registers -0.079 ns, pass
   clock: fast mean of clk_axil registers against clk_core top registers -0.100 ns, pass
   clock: fast mean of clk_core partition registers against clk_core top registers -0.029 ns, pass
   power: full (workload): standard cells 54.597 mW, 20 SRAMs 20.051 mW, total 74.648 mW, simulated activity on 100.0% of pins
   power: partial (partial): standard cells 10.215 mW, 20 SRAMs 2.526 mW, total 12.741 mW, simulated activity on 100.0% of pins
   power: idle (idle): standard cells 5.168 mW, 20 SRAMs 1.201 mW, total 6.369 mW, simulated activity on 100.0% of pins
   power: partial/full 18.7% of standard-cell power, limit 40%: PASS
   power: idle/full 9.5% of standard-cell power, limit 15%: PASS
   gated-flops: 26861 of 27403 flops behind a clock gate, 98.0% (limit 90%)
   scan: PASS, 2 chains
   scan: PASS, 16 chains
   four_state: IDCODE read 3534d001
   four_state: PASS, 7354 checks
   bist-final-fault: reported fail 00400 fail 92400 fail 00000 fail 00000 fail 00000
   edge-drc: PASS, no polygon under the minimum area within 10.0 um of a partition edge
   spare-cells: smu_partition: 144 spare cells in 12 clusters, 0.67% of 21634 cells without fill, counted apart from the units
   spare-cells: smu: 480 spare cells in 40 clusters, 0.82% of 58847 cells without fill, counted apart from the units

The four-state test passed on the RTL and on both final netlists, and the
scan flush on the partition's two chains and the top's sixteen, at the
partitions' pins and at the ports. The BIST on the final netlists ran
every case of the testbench's BIST run, the two new runs cut in port B's
march among them, each ending ``done fffff, fail 00000``; with stuck read
bits planted in the entry SRAMs the five sessions reported the fail bits
expected. The clock power of the top's network is 26.07 mW at full load
(``make power-units``, clock cells of both levels), 5.60 mW at partial
load and 3.23 mW at idle.

``make power-compare`` set the top's sign-off power by instance against
the flat run after the top's whole run:

.. code-block:: text

   level       part              sign-off      flat  difference  internal  switching  leakage
   partitions  clock network       17.211    17.222      -0.011     0.097     -0.109   -0.000
   partitions  registers           12.369     8.201       4.168     4.183     -0.015   -0.000
   partitions  logic               11.350    11.424      -0.073     0.059     -0.132    0.000
   partitions  SRAMs               14.080    14.053       0.027     0.029     -0.002    0.000
   top         clock network        8.657     8.848      -0.191     0.001     -0.192    0.000
   top         registers           13.356     7.335       6.022     6.025     -0.003   -0.000
   top         logic                1.559     1.568      -0.009     0.005     -0.014   -0.000
   top         SRAMs                5.998     5.998       0.000     0.000     -0.000    0.000
   total                           84.581    74.648       9.933

As in release 2.0 (9.91 mW, run 33), nearly all of the difference is the
registers' internal power, 10.21 mW.

The chains by length (``scan-shift``): 2,282 and 2,280 flops in each
partition (7 and 5 spare flops), 1,293, 1,295, 1,293, 1,297, 1,293 and
1,294 on chains 8 to 13 (35 spare flops), 102 on chain 14 and 1,231 on
chain 15 (5 spare flops). ``make reset-depth`` gave the partition's reset
tree 8 buffers from the root to its deepest sink, none of them added by
repair, and the top's 26, 11 of them repair's (release 2.0: 10 and 20, with
0 and 4).

Other checks on the final layouts
---------------------------------

.. code-block:: text

   check-floorplan        both levels pass, the grid rules among them
   check-floorplan-bad    fails on the bad layout, the Metal5 rule among its failures
   check-stage-bad        check: FAIL 1 unconstrained endpoint (1 listed): kw_credit
   bench-revision-bad     four_state: IDCODE read 3534d001, expected 1534d001 (fails as it should)
   eco-spare-flop         chain 14 +1 and chain 15 -1; chain 8 -1 for the TAP move: PASS
   eco-spare-flop-bad     the three bad patches fail
   chain-moves-bad        chain-moves: FAIL, chain 14 changed by +0, expected +1
   mutant-probe           the top's survivors 15, 26, 28 and 104: PASS, no mutant reaches a port or a readable register
   mutant-probe-bad       mutant 97 reaches the ports, as it should

The sign-off's Verilator build of the testbench from the top's whole run
was run again in each of its twelve runs at ``+period_ns=7.692``, four at
a time, and all twelve ended ``BENCH PASS``, the BIST run with its two
cuts in port B's march and every next run at ``fail 00000``:

.. code-block:: text

   smu_tb: clk_core period 7.692 ns, clk_axil 15.384 ns, clk_pix 23.076 ns, jtag_tck 40.000 ns
   smu_tb:    711.90 us band cycles: last 9340, max 9595, at most 11689 seen at the ports, 12793 at six comparators

Release runs
------------

After the whole runs' figures were committed (``runs/signoff.csv``), both
levels ran with the release bars, the partition first, each into a folder
of its own so that the whole runs' reports stayed:

.. code-block:: sh

   signoff run signoff/smu_partition.toml --release -j 8 --out build/signoff/rel_part
   signoff run signoff/smu.toml --release -j 8 --out build/signoff/rel_top

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS smu: 31 passed; not applicable: frozen, rebuilt, faults

They took 17 and 20 minutes. The partition's ran on commit 0224cfb, with
the top's figures in ``runs/signoff.csv`` as commit dfd2be5 then committed
them, and the top's on dfd2be5. Both release DRCs left out the kit's extra
rules, as the sign-off does for a release of over 10,000 cells, and say so;
the whole runs ran them. The top's release run took the partition as the
black box that passed in the partition's release run.

Continuous integration
----------------------

``.ci/run`` ran on a fresh clone of commit dfd2be5 with an empty home
folder and ended ``ci: all checks passed`` after 13 minutes, while the
top's release run went on. It runs the lock, design, bench, mutant and
coverage checks of both levels, the entry rule, ``bench-revision-bad``,
``partition-hold`` and ``partition-hold-bad``, the partition's flow through
global placement with its endpoint check and equivalence proof,
``check-stage-bad``, the floorplan check with its bad layout, the spare
cell check's bad input and the early constraint checks of both levels:

.. code-block:: text

   check: FAIL 1 unconstrained endpoint (1 listed): kw_credit
   check_floorplan: FAIL grid Metal5 over the logic: 92 points every 50 um along the rows but their last 40 um, VDD 92 without a strap within 80 um from (80.3, 9.4), VSS 92 ...
   ci: all checks passed

The commits after dfd2be5 change only documents and records.

Not run
-------

* ``make signoff`` on a clean checkout of the release commit. The layouts
  were built from an empty build folder on a new machine, which is what
  that command does first, and gave run 35's flow figures again.
* The power guide's breakdowns by unit and by cell type on release 2.1;
  only the workload totals, the clock network and the comparison with the
  sign-off were taken.
