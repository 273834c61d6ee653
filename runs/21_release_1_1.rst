Run 21: release 1.1 signed off
==============================

Run 21 signs off the layouts of runs 19 and 20 at both levels, on the RTL
of commit a471017, the testbench of run 18 and the flow of commit 06e6663,
the last commit that changes a design, constraint or flow file. The
partition's layouts were built once and the top's after the grid change of
run 20. The sign-off runs were made in the project's own folder, one whole
run at a time, each ``--only`` run in a folder of its own:

===== ============================================ ========== =========================================
step  command                                      commit     verdict
===== ============================================ ========== =========================================
1     ``signoff run signoff/smu_partition.toml``   aade0e7    SIGNOFF PASS smu_partition: 29 passed
      ``--record``                                            (recorded at 14cc204)
2     ``signoff run signoff/smu_partition.toml``   14cc204    SIGNOFF PASS smu_partition: 30 passed,
      ``--release``                                           record 18 of 18
3     ``signoff run signoff/smu.toml --only``      06e6663    28 passed, DRC and levels not run
      every check but DRC and levels ``--record``             (recorded at fe8fba0)
4     ``signoff run signoff/smu.toml --release``   fe8fba0    SIGNOFF PASS smu: 31 passed,
                                                              record 20 of 20
5     ``signoff run signoff/smu_partition.toml``   fe8fba0    SIGNOFF PASS smu_partition: 30 passed,
      ``--release``, in a clean worktree                      record 18 of 18
6     the project's scripts (``make``              7f6c40f    every script passed
      ``signoff-scripts``)
===== ============================================ ========== =========================================

No commit between aade0e7 and fe8fba0 changes a file that the partition's
runs read: the later commits change the top's flow, the project's scripts,
documents and the record. Step 5 repeats the partition's release run on
commit fe8fba0, in a worktree of that commit that reads the same layouts,
so that both levels' release runs stand on one commit. The whole run of the
top is its ``--release`` run, which also applies the release bars.

Partition
---------

.. code-block:: text

   figures: ... synth_cells=14400 ... power_mw=13.391 period_ns=8.547 setup_slack_ns=1.2677 hold_slack_ns=0.063365 timed_endpoints=22840 ...
   SIGNOFF PASS smu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

.. code-block:: text

   figures: ... synth_cells=41246 ... power_mw=81.95 period_ns=8.547 setup_slack_ns=0.71568 hold_slack_ns=0.08377 timed_endpoints=44128 exceptions=22 excepted_endpoints=2932 ...
   SIGNOFF PARTIAL smu (not signed off): 28 passed; not applicable: frozen, rebuilt, faults, record; not run: drc, levels

The top's release run, its whole sign-off run:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS smu: 31 passed; not applicable: frozen, rebuilt, faults

Before and after
----------------

========================= ======================= =======================
figure                    release 1.0 (run 16)    release 1.1 (run 21)
========================= ======================= =======================
partition cells           15,115                  14,400, and 99 spares
top cells                 40,655                  41,246, and 418 spares
partition setup, hold     +0.654 ns, +0.044 ns    +1.268 ns, +0.063 ns
top setup, hold           +0.583 ns, +0.054 ns    +0.716 ns, +0.084 ns
partition power           8.67 mW, whole run      13.39 mW, full load
top power                 55.45 mW, whole run     81.95 mW, full load
partition IR drop         0.021%, whole run       0.022%, full load
top IR drop               0.70%, whole run        0.79%, full load
top post-route ECO        1,315 cells             85 cells
partition mutants         90% and 75%             93.3% and 85%
top mutants               86.7% and 85%           86.7% and 85%
partition coverage        97.5% and 97.6%         99.6% and 99.6%
top coverage              98.0% and 97.5%         99.5% and 99.1%
========================= ======================= =======================

The top's power now counts each partition at its power over the full-load
window, so the two power figures are not alike: the flat power script gives
72.57 mW for the same window at release 1.1 and 74.50 mW at release 1.0.

Project scripts
---------------

.. code-block:: text

   flat: func slow setup wns 0.642 ns tns 0.00 ns, hold wns 0.167 ns tns 0.00 ns
   flat: func fast setup wns 2.061 ns tns 0.00 ns, hold wns 0.087 ns tns 0.00 ns
   clock: slow mean of clk_axil registers against clk_core top registers +0.069 ns, pass
   clock: fast mean of clk_axil registers against clk_core top registers -0.023 ns, pass
   power: partial/full 18.7% of standard-cell power, limit 40%: PASS
   power: idle/full 9.5% of standard-cell power, limit 15%: PASS
   gated-flops: 26765 of 27388 flops behind a clock gate, 97.7% (limit 90%)
   scan-shift: all chains passed
   four-state: all levels passed
   bist-final: pass
   bist-final-fault: pass
   edge-drc: PASS, no polygon under the minimum area within 10.0 um of a partition edge
   spare-cells: PASS
   signoff: every script passed

``clk_axil`` stays within 0.2 ns of ``clk_core`` at both corners with the
chain that the ECO set from the routed tree, so its structure was not
changed.

Layout digests
--------------

``make layout-digest`` on the final layouts. The GDS stream records the time
it was written, so its digest is taken with those fields cleared; a second
merge of the partition's GDS gave the same digest.

.. code-block:: text

   52221ce98d64662962a091bc094717b7fa1c74916fc6d3166a9625c564936d4a  smu_partition.def
   30a35d2f55379372429c572b03cd8f5acc5068c617e87f88005c83a77472a398  smu_partition.gds (write times cleared)
   659f204596b3f638f985d240372c29e196772d3e27e0ada048d15237812e9a61  smu.def
   7bb1dcf7bafbf74ef2037e961023b8c66db6d1a33ba69fe3b3494e6067efa034  smu.gds (write times cleared)

Not done and not checked
------------------------

* ``make signoff`` was not run from a clean checkout in this run. The
  layouts were built step by step in the project's folder from committed
  files, and every stage's inputs are hashed, so a clean rebuild should give
  the digests above; that was not tried.
* The partition's whole run, with ``--record``, is on an earlier commit
  than the release runs, with the same partition inputs.
