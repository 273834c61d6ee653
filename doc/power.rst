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
figure names the run that made it. ``make power``, ``make power-units`` and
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
total                72.09      12.20        6.05      32
standard cells       52.05      9.68         4.84      32
clock network        24.42      5.12         2.89      32
SRAM macros          20.03      2.53         1.20      32
total                74.50      12.87        6.53      14
standard cells       54.45      10.34        5.33      14
clock network        26.01      5.67         3.33      14
SRAM macros          20.05      2.53         1.20      14
==================== ========== ============ ========= =====

Release 1.1 (run 32) gives partial load at 18.6% and idle at 9.3% of the
full load's standard-cell power. Its standard cells include the spare cells,
whose inputs are tied and which draw leakage only. Runs 21 and 27 read the
same activity with the functional SDC's clocks, which set the free clock
trees' toggle rates from the clocks' periods and gave every clock pin ideal
edges. They gave 72.57 mW at full load, 12.37 mW at partial load and 6.17
mW at idle, and release 1.2's top the same to 1 uW. The breakdown below is
run 14's, on release 1.0's layouts and with the SDC's clocks.

By level, in mW as standard cells (of which clock network) and SRAM macros:

=============== ======================== ======================== ======================== =====
level           full load                partial load             idle                     run
=============== ======================== ======================== ======================== =====
top             17.285 (8.274), 5.999    6.537 (3.525), 2.304     4.752 (2.855), 1.197     14
partition 0     9.297 (4.441), 3.520     0.949 (0.535), 0.056     0.145 (0.120), 0.001     14
partition 1     9.304 (4.444), 3.523     0.955 (0.541), 0.056     0.145 (0.120), 0.001     14
partition 2     9.280 (4.422), 3.500     0.952 (0.536), 0.055     0.145 (0.120), 0.001     14
partition 3     9.285 (4.426), 3.509     0.946 (0.532), 0.055     0.145 (0.120), 0.001     14
=============== ======================== ======================== ======================== =====

The top's SRAMs are the eight strip banks, which the pixel input writes in
every workload. Each partition holds three SRAMs, which stand still at idle.

Units
-----

Standard-cell power in mW. A unit includes the clock cells that serve it
alone. The partition units add up all four partitions. The units add up to
the totals above, with less than 0.01 mW in no unit.

The largest units at full load:

========================================== ========== ============ ======= =====
unit                                       full load  partial load idle    run
========================================== ========== ============ ======= =====
partition comparators                      19.73      1.55         0.01    14
partition clock trees below the root gate  7.37       0.72         0.00    14
band control                               4.10       0.65         0.18    14
partition SRAM output capture              2.40       0.20         0.00    14
matcher's ``clk_core`` tree below its gate 1.86       0.21         0.00    14
SAD slices                                 1.59       0.37         0.01    14
group control                              1.56       0.23         0.00    14
match pass                                 1.39       0.16         0.00    14
keypoint pin stage                         1.39       1.34         1.31    14
partition scan                             1.34       0.10         0.00    14
========================================== ========== ============ ======= =====

The largest units at idle:

========================================== ========== ============ ======= =====
unit                                       full load  partial load idle    run
========================================== ========== ============ ======= =====
keypoint pin stage                         1.39       1.34         1.31    14
top ``clk_core`` tree, free clock          1.12       1.12         1.12    14
partition pin valids                       0.48       0.47         0.47    14
strip ring                                 0.47       0.41         0.39    14
registers on ``clk_axil``                  0.39       0.39         0.38    14
pixel FIFOs, write side                    0.37       0.37         0.37    14
pixel packers                              0.31       0.31         0.31    14
band control                               4.10       0.65         0.18    14
top ``clk_core`` buffers to partition pins 0.18       0.18         0.18    14
pixel FIFOs, read side                     0.16       0.16         0.16    14
========================================== ========== ============ ======= =====

The keypoint pin stage's 281 flops run on the free clock and draw 0.71 mW
of their 1.31 mW in the flops themselves. The stage stays on the free clock
because a gate enabled from ``kp_valid`` does not meet the keypoint budget
with margin (see the Cornerstone-SMU specification, section Clocking). The
free ``clk_core`` tree of the top feeds this stage, the strip banks, the
root gates and the partitions' clock pins. Its buffers that serve the
partitions' clock pins alone are counted as a unit of their own.

Sign-off power
--------------

The sign-off gives the top 81.95 mW at full load, over the same band time,
which is 9.87 mW above the figure of run 32. It counts each partition at
13.39 mW, its own run's figure for one copy. Giving the flat script the
sign-off's inputs one at a time, in the order of the table, brings it to the
sign-off's figure (run 32):

=============================== ========== ========= ========= ====== =======
mW                              partitions top clock top other strips total
=============================== ========== ========= ========= ====== =======
these figures                   49.50      7.70      8.89      6.00   72.09
the sign-off's parasitics       -0.28      -0.19     -0.02     0.00   -0.49
the sign-off's activity         +0.05      0.00      -0.01     0.00   +0.05
the sign-off's timer            +4.30      0.00      +6.01     0.00   +10.31
residue                         -0.01      0.00      0.00      0.00   0.00
the sign-off, by instance       53.56      7.51      14.88     6.00   81.95
=============================== ========== ========= ========= ====== =======

The top clock column is the top's clock network, and the top other column
its registers and logic. The sign-off's port constraints and its copies of
the SRAM Liberty change nothing here.

Nearly all of the difference is internal power in the registers. The kit's
flip-flops carry, on the clock pin, internal power tables under conditions
and one table without a condition. The sign-off's timer adds the latter to
the conditional table that holds, and the router's timer, which ``make
power`` runs, takes the conditional table alone. A register's clock-pin
power about doubles, 2.54 against 5.11 uW for an ``sg13g2_sdfrbpq_1`` at
117 MHz. The two timers agree on switching power. The sign-off's own
extraction gives 0.49 mW less switching power than the flow's SPEF, and the
two simulations differ by 0.05 mW.

``make power-compare`` sets the sign-off's power by instance against the
flat run, by level and part, with the sign-off's clock network in both
columns. Set ``POWER_SIGNOFF`` to the folder that holds both levels'
sign-off output.

Clock network
-------------

At idle 3.18 of the 3.33 mW of the clock network are on free clocks, that
is above every gate (run 14):

=============== ============ ============ ============ =====
clock           full load    partial load idle         run
=============== ============ ============ ============ =====
top clk_core    7.17         2.54         1.89         32
top clk_pix     0.30         0.30         0.30         32
top clk_axil    0.23         0.23         0.23         32
top jtag_tck    0.00         0.00         0.00         32
partitions      16.72        2.05         0.48         32
top clk_core    7.62         2.88         2.21         14
top clk_pix     0.30         0.30         0.30         14
top clk_axil    0.30         0.30         0.30         14
top jtag_tck    0.05         0.05         0.05         14
partitions      17.73        2.14         0.48         14
=============== ============ ============ ============ =====

Each row adds up the level's clock buffers, inverters and clock gates on
that clock, in mW. The ``jtag_tck`` tree stands still in every workload,
and run 14 charged it 0.05 mW at the SDC's 25 MHz. The partitions' free
trees draw 0.48 mW at idle in all. They feed only each partition's root
gate and its eight pin valid registers.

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
partial / full load 40%     18.6%     pass     32
idle / full load    15%     9.3%      pass     32
partial / full load 40%     19.0%     pass     14
idle / full load    15%     9.8%      pass     14
=================== ======= ========= ======== =====

Clock gating
------------

=============================== ======= ============================== =====
figure                          limit   measured                       run
=============================== ======= ============================== =====
flops behind a clock gate       90%     26,765 of 27,388, 97.7%        21
flops behind a clock gate       90%     27,045 of 27,594, 98.0%        14
=============================== ======= ============================== =====

In run 21 the 74 spare flops (38 at the top and 9 in each partition) count
as flops that are not gated, because their clock pins are tied low and no
gate stands in front of them. They lower the share by 0.3 points. The
partitions' flops are fewer than in run 14 because the entry bypass's 70
registers went with it.

Each partition's flops are counted four times. Of the 549 flops on a free
clock, 403 are on ``clk_core`` (the keypoint pin stage, the band control's
copy of the frame status, the FIFOs' read side, the synchronizers and the
partitions' pin valid registers), 69 on ``clk_axil``, 57 in the TAP and 20
on ``clk_pix``. Note that the share does not bound idle power, because a
gate whose enable stays high, or the free tree above many small leaf gates,
still toggles every cycle.

IR drop
-------

The limit is a static drop of 2% on each rail at 1.25 times full-load power,
which is 1.6% at full load. It is shared as 1.0% for the top's grid, from the
twelve taps to the partitions' pins and the top's cells, and 0.6% for each
partition's grid, from its pins to its cells. Your own grid's drop up to the
taps comes on top.

The figures below are the sign-off's, on the layouts of release 1.1 (run
21), over the full-load window that the workload prints (one band time from
the start of row 8 of frame 0).

=========== ====== ========= ==================== ====================== =====
level       rail   limit     static drop          analysed at            run
=========== ====== ========= ==================== ====================== =====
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
the same window, 13.39 mW with its three SRAMs. The worst drop lies at
partition 1, in the middle rows, farthest from the taps on the north and
south edges.

At 1.25 times full load the two levels' drops add to about (0.79 + 0.02) x
1.25 = 1.0%, against the requirement's 2%. Only that scaling is
arithmetic. The top's TopMetal2 straps are 10 um wide, because at 5 um the
drop at full load was 1.04% (run 20).

Estimates
---------

No figure above is an estimate. The top's analysis takes each partition as
one block at the partition's own sign-off power over the same window, and
the partition's testbench position (``u_partition_0``) stands for all four,
whose full-load powers lie within 0.4% of each other (run 14).

The power figures of the workloads come from the flat routed netlists and
need no such view. No power figure is given at the slow or fast corner.
