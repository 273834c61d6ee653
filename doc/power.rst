Cornerstone-SMU power
=====================

Most of the block's power at full load goes into the comparator arrays of
the four partitions and the clock trees that feed them. Every branch that
has no work without keypoint records sits behind a clock gate at its root,
so the partitions' core clocks, the matcher and the SAD slices stop at idle.
What keeps running at idle is the pixel input, which stores both pixel
streams whether or not records arrive, and the registers that must sample
every cycle on a free clock.

All figures below are at the typical corner (1.20 V, 25 C). They come from
testbench activity on the routed netlists of both levels, read with the
extracted parasitics of both, over one band time (133.3 us from the start of
row 8 of frame 0, while band 1 is matched). ``clk_core`` runs at 117 MHz,
``clk_pix`` at 39 MHz and ``clk_axil`` at 58.5 MHz. Each figure names the
run that made it. ``make power``, ``make power-units`` and
``make gated-flops`` give them again on a new layout.

Workloads
---------

================ ======================================== ===================
workload         keypoint records                         in the window
================ ======================================== ===================
full load        256 left and 256 right a band            512 records
partial load     64 left and 64 right a band              128 records
idle             none                                     none
================ ======================================== ===================

In every workload all four clocks run and both cameras stream pixels, 1,280
to a line.

Power by workload
-----------------

The clock network is the clock buffers, inverters and clock gates, and is
part of the standard cells.

==================== ========== ============ ========= =====
figure, mW           full load  partial load idle      run
==================== ========== ============ ========= =====
total                77.17      17.10        10.86     10
standard cells       57.38      14.58        9.66      10
clock network        27.69      8.98         6.86      10
SRAM macros          19.79      2.52         1.20      10
==================== ========== ============ ========= =====

By level, in mW as standard cells (of which clock network) and SRAM macros:

=============== ==================== ==================== ==================== =====
level           full load            partial load         idle                 run
=============== ==================== ==================== ==================== =====
top             19.49 (8.98), 6.00   8.35 (4.38), 2.30    6.42 (3.72), 1.20    10
partition 0     9.49 (4.69), 3.46    1.56 (1.15), 0.05    0.81 (0.78), 0.00    10
partition 1     9.49 (4.69), 3.46    1.56 (1.16), 0.05    0.81 (0.78), 0.00    10
partition 2     9.46 (4.66), 3.43    1.56 (1.15), 0.05    0.81 (0.78), 0.00    10
partition 3     9.46 (4.67), 3.44    1.55 (1.15), 0.05    0.81 (0.78), 0.00    10
=============== ==================== ==================== ==================== =====

The top's SRAMs are the eight strip banks, which the pixel input writes in
every workload. Each partition holds three SRAMs, which stand still at idle.

Largest units
-------------

Standard-cell power in mW. A unit includes the clock cells that serve it
alone. The partition units add up all four partitions.

========================================== ========== ============ ======= =====
unit                                       full load  partial load idle    run
========================================== ========== ============ ======= =====
partition comparators                      20.00      1.55         0.01    10
partition clock trees below the root gate  5.57       0.53         0.00    10
band control                               4.00       0.64         0.18    10
SAD slices                                 2.44       0.58         0.03    10
partition SRAM output capture              2.39       0.20         0.00    10
partition pin fields                       2.37       2.07         1.97    10
pixel FIFOs, write side                    2.02       2.02         2.02    10
keypoint pin stage                         1.55       1.48         1.45    10
partition clock trees, free clock          0.91       0.91         0.91    10
top ``clk_core`` tree, free clock          0.81       0.81         0.81    10
========================================== ========== ============ ======= =====

At idle 6.43 of the 6.86 mW of the clock network are on free clocks, and
most of the rest lies below gates that stay open. The largest shares are the
``clk_pix`` tree to the FIFO storage, the free tree inside each partition to
the leaf gates of its pin fields, and the tree to the keypoint pin stage's
281 flops. Synthesis left the storage of one FIFO without a gate and gated
the other's on the pixel valid, which is high in nearly every ``clk_pix``
cycle, so both write their clock into all 1,056 storage flops although an
entry is written once in 64 cycles.

Ratios
------

The specification holds the standard-cell power of the lighter workloads to
a share of full load.

=================== ======= ========= ======== =====
ratio               limit   measured  verdict  run
=================== ======= ========= ======== =====
partial / full load 40%     25.4%     pass     10
idle / full load    15%     16.8%     fail     10
=================== ======= ========= ======== =====

Idle misses the limit by 1.05 mW of standard-cell power in run 10.

Clock gating
------------

=============================== ======= ============================== =====
figure                          limit   measured                       run
=============================== ======= ============================== =====
flops behind a clock gate       90%     26,414 of 27,540, 95.9%        10
=============================== ======= ============================== =====

Each partition's flops are counted four times. Note that the share does not
bound idle power, because a gate whose enable stays high, or the free tree
above many small leaf gates, still toggles every cycle.

IR drop
-------

The limit is a static drop of 2% on each rail at 1.25 times full-load power,
which is 1.6% at full load. It is shared as 1.0% for the top's grid, from the
twelve taps to the partitions' pins and the top's cells, and 0.6% for each
partition's grid, from its pins to its cells. Your own grid's drop up to the
taps comes on top.

=========== ====== ========= ==================== ====================== =====
level       rail   limit     static drop          analysed at            run
=========== ====== ========= ==================== ====================== =====
top         VDD    1.0%      0.74% (estimate)     59.0 mW (estimate)     10
top         VSS    1.0%      0.75% (estimate)     59.0 mW (estimate)     10
partition   worse  0.6%      0.025%               8.99 mW                07
=========== ====== ========= ==================== ====================== =====

Both analyses are static, with ideal supplies at the feed points, the top's
at its twelve TopMetal2 taps and the partition's at its TopMetal1 pins. The
power is that of the sign-off's own workload, the whole full-load testbench
run from reset. SRAM currents come from the macros' Liberty power. At the top
the eight strip banks enter one by one, and each partition enters as one
block at its own run's 8.99 mW, which holds its three SRAMs.

The sign-off's workload averages the whole run, reset and the first rows of
the frame included, so its 59.0 mW lies below the 77.17 mW of the full-load
window. Scaled by that ratio, the top's drop at full load is about 0.97% on
VDD and 0.98% on VSS (estimates), within the 1.0% share but with little
room. The partition's drop scaled to its 12.95 mW in the window is about
0.036% (estimate).

Estimates
---------

The figures marked as estimates rest on an abstract view or on scaling:

* the top's drops and the 59.0 mW at which they were analysed, because the
  top's analysis takes each partition as one block at its own run's power,
  not at its power in the top's workload;
* the drops scaled to the full-load window, because static drop was analysed
  at the sign-off's power only.

The power figures of the workloads come from the flat routed netlists and
need no such view. No power figure is given at the slow or fast corner.
