Cornerstone-SMU power
=====================

Most of the block's power at full load goes into the comparator arrays of
the four partitions and the clock trees that feed them. Every branch that
has no work without keypoint records sits behind a clock gate at its root,
so the partitions' core clocks, the matcher and the SAD slices stop at idle.
Each pixel FIFO entry is clocked only in the cycle that writes it. What keeps
running at idle is the keypoint input's pin stage, the free part of the
clock trees, the strip ring, which stores both pixel streams whether or not
records arrive, and the other registers that must sample every cycle.

All figures below are at the typical corner (1.20 V, 25 C). They are the
project's flat power script's (``make power``). It simulates the testbench
on the routed netlists of both levels together, and reads the activity with
the extracted parasitics of both, over one band time (133.3 us from the
start of row 8 of frame 0, while band 1 is matched). The SDC gives the
ports' drivers and loads but no clock, so every clock pin toggles as
simulated and every clock tree has its own slews. The sign-off's figure at
full load differs by the causes given in `Sign-off power`_. ``clk_core``
runs at 117 MHz, ``clk_pix`` at 39 MHz and ``clk_axil`` at 58.5 MHz. Each
figure names the run that made it. Release 2.1's totals by workload are
run 36's. The breakdowns after them are release 2.0's, run 33's, with run
34's on unknown nets and clock cells by type, and were not made again for
release 2.1; release 1.1's (run 32) are given beside them for comparison.
``make power``, ``make power-units``, ``make power-unknown`` and ``make
gated-flops`` give them again on a new layout.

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
total                74.65      12.74        6.37      36
standard cells       54.60      10.22        5.17      36
clock network        26.07      5.60         3.23      36
SRAM macros          20.05      2.53         1.20      36
total                72.67      12.83        6.68      33
standard cells       52.64      10.31        5.48      33
clock network        24.85      5.77         3.55      33
SRAM macros          20.03      2.52         1.20      33
total                72.09      12.20        6.05      32
standard cells       52.05      9.68         4.84      32
clock network        24.42      5.12         2.89      32
SRAM macros          20.03      2.53         1.20      32
==================== ========== ============ ========= =====

Release 2.1 (run 36) gives partial load at 18.7% and idle at 9.5% of the
full load's standard-cell power. Against release 2.0 its full load is
1.98 mW higher, 1.22 mW of it in the clock network, and its idle 0.31 mW
lower, on a new placement, clock tree and partition grid with the same
function but for the BIST; the difference was not broken down further.

Release 2.0 (run 33) gives partial load at 19.6% and idle at 10.4% of the
full load's standard-cell power, against 18.6% and 9.3% for release 1.1
(run 32). The standard cells include the spare cells. The spare gates have
tied inputs and draw leakage only, but every spare flop of release 2.0 is a
scan flop on its domain's chain, clocked from the leaf of its nearest chain
flop, and draws clock power whenever that leaf runs.

Standard-cell power rose by about 0.6 mW in every workload, by 0.59 mW at
full load and 0.63 mW at partial load and at idle. At idle the clock network
rose by 0.66 mW and the other standard cells fell by 0.03 mW. By clock
(see `Clock network`_), 0.39 mW of the idle rise is on the top's
``clk_core``, 0.11 mW on ``clk_axil``, 0.05 mW on ``clk_pix`` and 0.10 mW in
the partitions. The top's ``clk_core`` tree rose by 0.39 to 0.41 mW in each
workload, and its gated part draws only 0.05 mW at idle (run 33), so nearly
all of its rise lies above every gate. The partitions' trees and the
``clk_axil`` tree draw almost nothing below a gate at idle.

The figures do not tie this rise to the spare flops or to the partition's
reset tree. Of the 91 spare flops, 89 sit behind a clock gate. The other two
are on free leaves of the keypoint pin stage, whose 283 flops draw 2.5 uW
each on average at idle (run 33). Run 30 put the clock power of all 91
spares at 0.165 mW, with every clock toggling at its rate and no
workload. The reset tree's
buffers are not part of the clock network, and the partitions' cells off the
clock network draw 0.10 mW at idle in all.

The rise lies in the kind of cell that the clock tree step chose for the
top's trees (run 34, from the cell figures of runs 32 and 33). With the same
settings it built release 1.1's top trees of 659 buffers and 1,521
inverters, and release 2.0's of 1,774 buffers and, on ``jtag_tck`` alone,
6 inverters. Its log of release 2.0 says that it kept to one family of
buffers so that the paths from a clock to its registers are alike, at 15%
more latency (tool notes); what set this off was not traced. A buffer is two
stages and an inverter one, so the same toggles cost more internal power: at
idle the top's clock network draws 2.98 mW against 2.42 mW, of which
internal power 1.59 mW against 1.06 mW and switching power 1.38 mW against
1.36 mW. Above every gate the top's ``clk_core`` tree holds 171 buffers,
20 of them ``sg13g2_buf_16`` and 56 ``sg13g2_buf_8``, where release 1.1's
held 121 buffers (11 and 32 of these) and 14 inverters, and these draw
2.21 mW against 1.84 mW. The partitions' trees keep their inverters; their
free part holds one more ``sg13g2_buf_16`` each and draws 0.58 mW against
0.48 mW in all four, root gates included. ``make power-units`` gives the
clock network by cell type.

At idle the simulation leaves 15,304 pins unknown for part of the window,
3.71% of the nets' time, where full and partial load leave 0.62% (run 33).
Release 1.1's idle simulation left 1.23% (run 27). ``make power-unknown``
counts the unknown nets by level and driver (run 34). At idle every one of
them is unknown for the whole window and none toggles, so they add no
switching power. In each level they start at the SRAM macros' outputs,
which the kit's models hold at X until a macro is read, and run through the
buffers and inverters behind them: 946 nets at the top and 237 in each
partition. In one partition, 3,435 more nets are its read registers and the
logic behind them. The simulation starts its unreset registers and clock
gate latches from random values of one seed, and with seed 1 the gated
clock of that partition's read registers passes one edge at 2 ns, before
the resets are released, which loads the X of its SRAMs into them. Which
partitions it hits depends on the seed and the netlist: seeds 2, 3 and 4
(``SIM_REG_SEED``) hit two partitions, none and one, and release 1.1's
netlists with seed 1 none. Started at 0 instead (``make power SIM_REG_START=zero``),
the idle run leaves 1.32% of the nets' time unknown, the macros' outputs
alone, and its standard-cell power is 5.474 mW against 5.475 mW, so the
unknown time moves the idle figure by 0.001 mW. Full and partial load give
52.632 and 10.307 mW against 52.641 and 10.310 mW, and the ratios stay
19.6% and 10.4% (run 34).

The breakdown below is run 33's, on release 2.0's routed netlists.

By level, in mW as standard cells (of which clock network) and SRAM macros:

=============== ======================== ======================== ======================== =====
level           full load                partial load             idle                     run
=============== ======================== ======================== ======================== =====
top             17.140 (8.276), 5.997    6.560 (3.631), 2.304     4.794 (2.972), 1.197     33
partition 0     8.882 (4.150), 3.516     0.936 (0.533), 0.055     0.170 (0.145), 0.001     33
partition 1     8.887 (4.153), 3.519     0.942 (0.538), 0.056     0.170 (0.145), 0.001     33
partition 2     8.863 (4.132), 3.496     0.938 (0.533), 0.055     0.170 (0.145), 0.001     33
partition 3     8.869 (4.136), 3.505     0.933 (0.530), 0.055     0.170 (0.145), 0.001     33
=============== ======================== ======================== ======================== =====

The top's SRAMs are the eight strip banks, which the pixel input writes in
every workload. Each partition holds three SRAMs, which stand still at idle.

Units
-----

Standard-cell power in mW. A unit includes the clock cells that serve it
alone. The partition units add up all four partitions. A spare flop of the
top counts in the unit of the flop that follows it on its chain, and a
partition's spare flops count in its other logic. The units add up to the
totals above, with less than 0.01 mW in no unit.

The largest units at full load:

========================================== ========== ============ ======= =====
unit                                       full load  partial load idle    run
========================================== ========== ============ ======= =====
partition comparators                      18.53      1.43         0.01    33
partition clock trees below the root gate  7.92       0.78         0.00    33
band control                               3.98       0.62         0.15    33
partition SRAM output capture              2.19       0.18         0.00    33
matcher's ``clk_core`` tree below its gate 2.02       0.22         0.00    33
SAD slices                                 1.63       0.39         0.03    33
partition scan                             1.50       0.12         0.00    33
group control                              1.35       0.20         0.00    33
keypoint pin stage                         1.34       1.27         1.24    33
match pass                                 1.30       0.15         0.00    33
========================================== ========== ============ ======= =====

The largest units at idle:

========================================== ========== ============ ======= =====
unit                                       full load  partial load idle    run
========================================== ========== ============ ======= =====
keypoint pin stage                         1.34       1.27         1.24    33
top ``clk_core`` tree, free clock          1.19       1.19         1.19    33
partition pin valids                       0.57       0.54         0.54    33
registers on ``clk_axil``                  0.42       0.42         0.42    33
strip ring                                 0.47       0.41         0.39    33
pixel FIFOs, write side                    0.35       0.36         0.36    33
pixel packers                              0.34       0.34         0.34    33
top ``clk_core`` buffers to partition pins 0.19       0.19         0.19    33
pixel FIFOs, read side                     0.16       0.16         0.16    33
band control                               3.98       0.62         0.15    33
========================================== ========== ============ ======= =====

The keypoint pin stage's 283 flops, two of them spare flops on its leaves,
run on the free clock and draw 0.70 mW of their 1.24 mW at idle in the flops
themselves (run 33). The stage stays on the free clock because a gate
enabled from ``kp_valid`` does not meet the keypoint budget with margin (see
the Cornerstone-SMU specification, section Clocking). The
free ``clk_core`` tree of the top feeds this stage, the strip banks, the
root gates and the partitions' clock pins. Its buffers that serve the
partitions' clock pins alone are counted as a unit of their own.

Sign-off power
--------------

The sign-off gives release 2.1's top 84.57 mW at full load, 9.93 mW above
the flat figure of 74.65 mW over the same band time, with each partition at
its own run's 13.75 mW; 10.21 mW of the difference is the registers'
internal power (``make power-compare``, run 36). The table below is release
2.0's.

The sign-off gives release 2.0's top 82.60 mW at full load, over the same
band time, which is 9.93 mW above the flat figure of 72.67 mW (run 33). It
counts each partition at 13.41 mW, its own run's figure for one copy.
``make power-compare`` sets the sign-off's power by instance against the
flat run, by level and part, and splits the difference by kind (run 33):

=========== ============== ======== ======= ========== ======== =========
level       part           sign-off flat    difference internal switching
=========== ============== ======== ======= ========== ======== =========
partitions  clock network  16.549   16.571  -0.022     +0.096   -0.118
partitions  registers      12.828   8.678   +4.150     +4.167   -0.017
partitions  logic          10.183   10.252  -0.069     +0.059   -0.128
partitions  SRAMs          14.063   14.035  +0.028     +0.029   -0.001
top         clock network  8.091    8.276   -0.185     +0.001   -0.186
top         registers      13.336   7.322   +6.013     +6.013   0.000
top         logic          1.539    1.542   -0.002     +0.005   -0.007
top         SRAMs          5.997    5.997   0.000      0.000    0.000
total                      82.586   72.673  +9.912     +10.370  -0.457
=========== ============== ======== ======= ========== ======== =========

The partitions are four copies of the partition's own sign-off run, whose
instances add up to 13.406 mW, so the sign-off's total of 82.603 mW lies
0.017 mW above the table's. The clock network is every instance with a
clock on an output, as the sign-off lists them, in both columns. Leakage
differs by less than 1 uW, and the fill and antenna cells, which the flat
netlists lack, add 0.015 uW.

Nearly all of the difference is internal power in the registers. Run 33
made no run with the sign-off's inputs swapped in. Run 32 did so on release
1.1, giving the flat script the sign-off's inputs one at a time, in the
order of the table, until it reached the sign-off's figure:

=============================== ========== ========= ========= ====== =======
mW                              partitions top clock top other strips total
=============================== ========== ========= ========= ====== =======
flat script, release 1.1        49.50      7.70      8.89      6.00   72.09
the sign-off's parasitics       -0.28      -0.19     -0.02     0.00   -0.49
the sign-off's activity         +0.05      0.00      -0.01     0.00   +0.05
the sign-off's timer            +4.30      0.00      +6.01     0.00   +10.31
residue                         -0.01      0.00      0.00      0.00   0.00
the sign-off, by instance       53.56      7.51      14.88     6.00   81.95
=============================== ========== ========= ========= ====== =======

The top clock column is the top's clock network, and the top other column
its registers and logic. The sign-off's port constraints and its copies of
the SRAM Liberty change nothing here. The same comparison by kind gave
release 1.1 +10.34 mW of internal and -0.47 mW of switching power (run 32),
against the timer's +10.31 mW and the -0.44 mW of the parasitics and the
activity in the table. The internal column thus stands for the timer within
a few hundredths of a milliwatt, and by the same reading nearly all of
release 2.0's +10.37 mW is the timer's, 4.17 mW in the partitions' registers
and 6.01 mW in the top's.

The kit's flip-flops carry, on the clock pin, internal power tables under
conditions and one table without a condition. The sign-off's timer adds the
latter to the conditional table that holds, and the router's timer, which
``make power`` runs, takes the conditional table alone. A register's
clock-pin power about doubles, 2.54 against 5.11 uW for an
``sg13g2_sdfrbpq_1`` at 117 MHz (run 32). The two timers agree on switching
power. The sign-off's own extraction gives less switching power than the
flow's SPEF.

Set ``POWER_SIGNOFF`` to the folder that holds both levels' sign-off output
before you run ``make power-compare``.

Clock network
-------------

At idle 3.39 of the 3.55 mW of the clock network are on free clocks, that
is above every gate (run 33):

=============== ============ ============ ============ =====
clock           full load    partial load idle         run
=============== ============ ============ ============ =====
top clk_core    7.58         2.93         2.28         33
top clk_pix     0.35         0.35         0.35         33
top clk_axil    0.34         0.34         0.34         33
top jtag_tck    0.00         0.00         0.00         33
partitions      16.57        2.13         0.58         33
top clk_core    7.17         2.54         1.89         32
top clk_pix     0.30         0.30         0.30         32
top clk_axil    0.23         0.23         0.23         32
top jtag_tck    0.00         0.00         0.00         32
partitions      16.72        2.05         0.48         32
=============== ============ ============ ============ =====

Each row adds up the level's clock buffers, inverters and clock gates on
that clock, in mW. The ``jtag_tck`` tree stands still in every workload.
The partitions' free trees draw 0.58 mW at idle in all (0.48 mW in run 32).
They feed only each partition's root gate and its eight pin valid
registers. Run 30 found the clock 0.05 ns later at the partition's root
gate, at the slow corner, with the reset tree and the spare flops in place.

Idle power
~~~~~~~~~~

In run 10 idle power was 9.66 mW of standard cells, 16.8% of full load
against the limit of 15%. The largest shares were the write side of the two
pixel FIFOs (2.02 mW), whose 1,056 storage flops were clocked in every pixel
cycle although an entry is written once in 64, and the pin fields of the
partitions (1.97 mW), which ran behind leaf gates under a free tree. Each
FIFO entry now has a clock gate of its own, and the pin fields take the
partition's gated clock. In run 14 the FIFOs' write side draws 0.37 mW and
the pin fields 0.002 mW at idle, and the four partitions together 0.58 mW
against 3.24 mW. "Run 15: idle power of the pixel FIFOs and the
partitions' pin fields" gives the breakdown before and after.

Ratios
------

The specification holds the standard-cell power of the lighter workloads to
a share of full load.

=================== ======= ========= ======== =====
ratio               limit   measured  verdict  run
=================== ======= ========= ======== =====
partial / full load 40%     19.6%     pass     33
idle / full load    15%     10.4%     pass     33
partial / full load 40%     18.6%     pass     32
idle / full load    15%     9.3%      pass     32
=================== ======= ========= ======== =====

Clock gating
------------

=============================== ======= ============================== =====
figure                          limit   measured                       run
=============================== ======= ============================== =====
flops behind a clock gate       90%     26,862 of 27,406, 98.0%        33
flops behind a clock gate       90%     26,765 of 27,388, 97.7%        21
=============================== ======= ============================== =====

Each spare flop of release 2.0 takes the clock of the leaf beside it, behind
the same gate where there is one. Of the 91 spare flops (39 at the top and
13 in each partition), 89 are behind a gate and two are on free leaves of
the keypoint pin stage. In release 1.1 (run 21) the 74 spare flops had their
clock pins tied low and counted as flops that are not gated, which lowered
the share by 0.3 points.

Each partition's flops are counted four times. Of the 544 flops on a free
clock in run 33, 405 are on ``clk_core`` (the keypoint pin stage with its two
spare flops, the band control's copy of the frame status, the FIFOs' read
side, the synchronizers and the partitions' pin valid registers), 62 on
``clk_axil``, 57 in the TAP and 20 on ``clk_pix``. Note that the share does
not bound idle power, because a gate whose enable stays high, or the free
tree above many small leaf gates, still toggles every cycle.

IR drop
-------

The limit is a static drop of 2% on each rail at 1.25 times full-load power,
which is 1.6% at full load. It is shared as 1.0% for the top's grid, from the
twelve taps to the partitions' pins and the top's cells, and 0.6% for each
partition's grid, from its pins to its cells. Your own grid's drop up to the
taps comes on top.

The figures below are the sign-off's, on the layouts of release 2.1 (run
36), release 2.0 (run 33) and release 1.1 (run 21), over the full-load
window that the workload prints (one band time from the start of row 8 of
frame 0).

=========== ====== ========= ==================== ====================== =====
level       rail   limit     static drop          analysed at            run
=========== ====== ========= ==================== ====================== =====
top         VDD    1.0%      0.811%               full load              36
top         VSS    1.0%      0.813%               full load              36
partition   VDD    0.6%      0.019%               13.75 mW               36
partition   VSS    0.6%      0.028%               13.75 mW               36
top         VDD    1.0%      0.789%               full load              33
top         VSS    1.0%      0.790%               full load              33
partition   VDD    0.6%      0.021%               13.41 mW               33
partition   VSS    0.6%      0.025%               13.41 mW               33
top         VDD    1.0%      0.79%                full load              21
top         VSS    1.0%      0.79%                full load              21
partition   VDD    0.6%      0.022%               13.39 mW               21
partition   VSS    0.6%      0.021%               13.39 mW               21
=========== ====== ========= ==================== ====================== =====

Both analyses are static, with ideal supplies at the feed points, the top's
at its twelve TopMetal2 taps and the partition's at its TopMetal1 pins. The
power is that of the sign-off's own workload over the window. SRAM currents
come from the macros' Liberty power. At the top the eight strip banks enter
one by one, and each partition enters as one block at its own power over
the same window, 13.75 mW with its three SRAMs in release 2.1. The worst drop lies at
partition 1, in the middle rows, farthest from the taps on the north and
south edges.

At 1.25 times full load the two levels' drops add to about (0.81 + 0.03) x
1.25 = 1.05%, against the requirement's 2%. Only that scaling is
arithmetic. The top's TopMetal2 straps are 10 um wide, because at 5 um the
drop at full load was 1.04% (run 20).

Estimates
---------

No figure above is an estimate. The top's analysis takes each partition as
one block at the partition's own sign-off power over the same window, and
the partition's testbench position (``u_partition_0``) stands for all four,
whose full-load powers lie within 0.4% of each other (run 33).

The power figures of the workloads come from the flat routed netlists and
need no such view. No power figure is given at the slow or fast corner.
