Run 15: idle power of the pixel FIFOs and the partitions' pin fields
====================================================================

Run 10's power script left idle at 16.8% of full load against the limit of
15%, 1.05 mW of standard-cell power too much:

.. code-block:: text

   power: idle (idle): standard cells 9.656 mW, 20 SRAMs 1.201 mW, total 10.857 mW, simulated activity on 100.0% of pins
   power: idle/full 16.8% of standard-cell power, limit 15%: FAIL

The breakdown by unit on run 10's layouts showed that most of the idle power
was clocks that run whether or not records arrive:

========================================== ======= =====================================
unit, standard cells                       idle    what toggles
========================================== ======= =====================================
pixel FIFOs, write side                    2.02 mW all 1,056 storage flops, every
                                                   ``clk_pix`` cycle
partition pin fields, all four             1.97 mW their leaf gates and the clock
                                                   buffers that serve them alone
keypoint pin stage                         1.45 mW 281 flops on the free clock
partition clock trees, free clock          0.91 mW the trees to those leaf gates
top ``clk_core`` tree, free clock          0.81 mW the free part of the top's tree
strip ring                                 0.48 mW pixel writes into the banks
all other units                            2.03 mW
standard cells                             9.66 mW
========================================== ======= =====================================

Synthesis had left the left FIFO's 528 storage flops on the free
``clk_pix`` and gated the right FIFO's on the pixel valid, which is high in
98.5% of the cycles, so all storage was clocked in every pixel cycle though
an entry is written once in eight words. In each partition the 322 flops of
the pin fields ran behind small leaf gates whose free tree toggled at
``clk_core``.

The keypoint pin stage
----------------------

The pin stage was the third share. A gate for it, enabled from
``kp_valid``, was timed on run 10's routed top at the slow corner, with the
extracted capacitance times 1.12:

* ``kp_valid`` reaches ``offered``'s D pin with +1.051 ns, and the worst
  ``kp_data`` capture flop has +0.667 ns, with an enable mux (a22oi and an
  inverter, 0.32 ns) in front of each capture flop;
* the stage's branch-root clock buffers are clocked about 0.95 ns before
  the capture flops, the level-18 buffers 0.26 to 0.29 ns before and the
  leaf buffers 0.13 to 0.16 ns before.

================================ ============= =============
gate placed at                   ``kp_valid``  ``kp_data``
================================ ============= =============
the stage's branch root          +0.10 ns      -0.27 ns
level 18                         +0.16 ns      -0.19 ns
the leaves                       +0.10 ns      -0.26 ns
================================ ============= =============

These margins come before the gate's own enable logic and setup, so no gate
from ``kp_valid`` meets timing with margin. The stage stays on the free clock
(1.45 mW at idle in run 10).

Changes
-------

Two RTL changes answer the report, and the RTL is frozen again after them
(see the Cornerstone-SMU specification, section RTL freeze):

* 59653aa gives each of the eight entries of each pixel FIFO a clock gate of
  its own, enabled by its write select, with ``scan_en`` as test enable. The
  crossings entry of the sign-off configuration names the entries'
  registers.
* 5061557 captures the partition's pin fields on its gated clock, and lets
  the raw pin valids open the root gate for the edge that captures them. The
  eight pin valid registers of each partition stay on the free clock.

Both levels were synthesized and laid out again with these changes in run
14, together with the SAD slices placed under their bank columns and the
``clk_axil`` chain set in the post-route ECO ("Run 14: the SAD slices in
their columns"). The figures below are those of run 14's final layouts, on
the partition's frozen outline. ``make power`` and ``make gated-flops`` ran
on those routed netlists, and the breakdown by unit was made from the same
activity files without simulating again, with four threads:

.. code-block:: sh

   make power-units THREADS=4 POWER=/var/cache/smu-docs14/power \
     -o /var/cache/smu-docs14/power/idle/pins.saif \
     -o /var/cache/smu-docs14/power/workload/pins.saif \
     -o /var/cache/smu-docs14/power/partial/pins.saif \
     -o $PWD/build/smu/final/smu.spef -o $PWD/build/smu_partition/final/smu_partition.spef

The three ``pins.saif`` files in that folder are links to those of
``make power``.

``make power-units`` first stopped on run 14's netlists with
``power-units: FAIL, pattern u_pixel_path.u_pixel_in.u_fifo_*.storage* of
unit fifo_write_side matches no cell``, because the entries' registers no
longer carry that name. Commit 53a6f95 removed the pattern from
``scripts/power_units.txt``, and the breakdown was made with that file.

Result
------

.. code-block:: text

   power: idle (idle): standard cells 5.332 mW, 20 SRAMs 1.201 mW, total 6.533 mW, simulated activity on 100.0% of pins
   power: partial/full 19.0% of standard-cell power, limit 40%: PASS
   power: idle/full 9.8% of standard-cell power, limit 15%: PASS
   gated-flops: 27045 of 27594 flops behind a clock gate, 98.0% (limit 90%)

============================ =========== =========== ========
figure                       run 10      run 14      limit
============================ =========== =========== ========
full load, standard cells    57.38 mW    54.45 mW
partial load                 25.4%       19.0%       40%
idle                         16.8%       9.8%        15%
flops behind a clock gate    95.9%       98.0%       90%
============================ =========== =========== ========

At idle, by unit:

========================================== ========== ==========
unit, standard cells                       run 10     run 14
========================================== ========== ==========
pixel FIFOs, write side                    2.02 mW    0.37 mW
partition pin fields, all four             1.97 mW    0.00 mW
keypoint pin stage                         1.45 mW    1.31 mW
partition clock trees, free clock          0.91 mW    0.08 mW
partition pin valid registers              0.33 mW    0.47 mW
top ``clk_core`` tree, free clock          0.81 mW    1.12 mW
top ``clk_pix`` tree, free clock           0.25 mW    0.09 mW
four partitions                            3.24 mW    0.58 mW
standard cells                             9.66 mW    5.33 mW
========================================== ========== ==========

Idle fell by 4.32 mW. The units that the two changes touched fell by 4.45
mW: 1.65 mW in the FIFOs' write side, 1.97 mW in the pin fields and 0.83 mW
in the partitions' free trees. The ``clk_pix`` free tree, which no longer
reaches the storage flops, fell by 0.15 mW. The pin valid registers rose by
0.14 mW, because they now carry the clock cells that serve them alone.

Full load fell by 2.93 mW. The FIFOs' write side fell by 1.65 mW, and the
pin fields and the partitions' free trees by 2.21 mW, while the partitions'
clock trees below the root gate, which now also feed the pin fields, rose
by 1.80 mW (5.57 to 7.37 mW). The SAD slices in the channel fell by 0.85 mW
(2.44 to 1.59 mW). Run 14 differs from run 10 in its layout as well, so the
units that the changes did not touch moved too.

The pin fields on the gated clock added 292 cells to the partition (15,118
against 14,826). The partition keeps the outline of the first freeze,
2,380 x 569.52 um (commit 53a6f95), so the top stays at 4,002 x 3,001.32 um.

Not done and not checked
------------------------

* The keypoint pin stage stays on the free clock, for the timing above. It
  draws 1.31 mW at idle in run 14, the largest unit at idle.
* The top's free ``clk_core`` tree grew from 0.81 to 1.12 mW at idle
  between runs 10 and 14. Its cause was not analysed.
* The outlines of run 14 lie within the outline goals of both levels'
  sign-off configuration (1,355,458 against 1,355,500 um² for the partition
  and 12,011,283 against 12,011,300 um² for the top), but the goals check
  itself has not run on run 14.
* IR drop, DRC, LVS and the other whole-run checks have not run on run 14's
  layouts. They belong to the whole sign-off runs of run 16.
