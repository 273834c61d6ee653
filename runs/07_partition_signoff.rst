Run 07: the partition signs off
===============================

The first whole sign-off run of the partition (run 04) passed every layout,
timing and deck check and failed four others. Each was answered without a
change to the layout:

================ =========================================== ==========================================
check            cause                                       answer
================ =========================================== ==========================================
structure        16 unread bits of ``ent_wr_data``, then     listed under ``[[allow]]`` with their
                 ``lbc_group[5]`` and ``test_mode``          reasons in the partition's configuration
coverage         63.9% of lines: the partition's             all twelve runs now test the partition
                 configuration ran only the workload         where it stands
mutants          21 of 30 and 7 of 20 caught                 the same, with the newer testbench
record           no row in ``runs/signoff.csv``              this run, with ``--record``
================ =========================================== ==========================================

``signoff run signoff/smu_partition.toml -j 6 --record`` then ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 50 s
   PASS  slack        42 of 42 items passed, 656 s
   PASS  lvs          11 of 11 items passed, 1161 s
   PASS  coverage     3 of 3 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  gatesim      24 of 24 items passed, 2670 s
   PASS  mutants      2 of 2 items passed, 3191 s
   PASS  drc          3 of 3 items passed, 3422 s
   SIGNOFF PASS smu_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=========================== ==============================
figure                      value
=========================== ==============================
setup slack                 +1.039 ns, func, slow
hold slack                  +0.057 ns, fast
synthesized cells           14,823
placed cells, fill aside    20,906
die                         2,380 x 569.5 um
power, workload             8.99 mW, typical corner
IR drop                     0.025% of the supply
DRC, LVS, antenna           clean
mutants                     27 of 30, 14 of 20
=========================== ==============================

The run took 57 minutes at six jobs, most of it in DRC. It wrote the
figures above to ``runs/signoff.csv``, against which later runs are held.
The partition's IR drop is judged with ideal supplies at its TopMetal1 pins,
so it leaves out the top's share.
