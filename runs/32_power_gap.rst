Run 32: the two full-load power figures of the top
==================================================

Over the same band time of the full-load workload (270,023 to 403,356 ns)
the sign-off gives release 1.1's top 81.95 mW and the flat power script
(``make power``) 72.57 mW (runs 21 and 27). Run 27 split the 9.38 mW into
3.84 mW in the four partitions, 4.25 mW in the top's clock network and 1.29
mW elsewhere in the top, and left the causes open. This run traces them on
the clean build of release 1.1 that run 27 made, whose layout digests equal
run 22's, with the sign-off's output of both levels from that build.

Both methods were compared instance by instance: the sign-off's
``power/instances.tsv`` of each level against the flat script's power of
every cell (``scripts/power_units.tcl``). Then the flat script's inputs were
swapped one at a time for the sign-off's, on the flat netlists of both
levels, until the figure reached the sign-off's.

What each method reads
----------------------

=================== ======================================== ========================================
item                flat script                              sign-off
=================== ======================================== ========================================
activity            the simulator, on both levels' routed    Verilator, without cell delays: the
                    netlists together, without cell delays,  top's netlist with the partitions as RTL,
                    registers without reset from random      and for the partition its four netlists
                    values                                   with the top as RTL
window              270,023 to 403,356 ns                    the same
annotated pins      499,660 of 499,660                       200,208 (top) and 76,300 (partition),
                                                             all
parasitics          the flow's SPEF of both levels           its own extraction of each level, typical
constraints         ``func.sdc``, with its four clocks       drivers and loads of the ports, no clock
                    (until this run)
Liberty             the kit's typical cells and SRAMs        the same cells, and its own copies of the
                                                             SRAM Liberty
timer               the router's                             OpenROAD's
partitions          four copies in the flat netlist, each    each copy at the partition's own run,
                    with its own activity                    13.39 mW
clock network       buffers, inverters and clock gates       every instance with a clock on an output
                    traced from the clock ports
=================== ======================================== ========================================

The two clock networks hold the same 2,486 cells at the top.

Causes
------

Each row below changes one input of the flat run to the sign-off's, in the
order given, and adds the change in mW. The last row is the sign-off's own
figure, by instance. ``top other`` is the top's registers and logic.

========================================= ========== ========= ========= ====== =======
step                                      partitions top clock top other strips total
========================================= ========== ========= ========= ====== =======
flat script, release 1.1 (run 21)         49.725     7.804     9.040     5.998  72.567
power SDC without clocks (this run's fix) -0.229     -0.104    -0.149    0.000  -0.482
the sign-off's parasitics                 -0.276     -0.191    -0.018    0.000  -0.485
the sign-off's activity                   +0.054     0.000     -0.009    0.000  +0.045
the sign-off's port constraints           0.000      0.000     0.000     0.000  0.000
the sign-off's SRAM Liberty               0.000      0.000     0.000     0.000  0.000
the sign-off's timer                      +4.296     +0.003    +6.013    0.000  +10.312
residue                                   -0.007     +0.001    +0.004    0.000  -0.003
sign-off, by instance                     53.563     7.513     14.880    5.998  81.953
========================================= ========== ========= ========= ====== =======

The sign-off's total of 81.95 mW counts each partition at
``macro_mw.smu_partition = 13.39``. The partition run's instances add up to
13.3907 mW, so the table's last row is 0.003 mW higher.

**The timer.** With every input the sign-off's, the two timers differ by
10.31 mW, all of it internal power: 10.17 mW in the registers (6.01 mW at
the top and 4.16 mW in the partitions), 0.08 mW in the clock gates and 0.06
mW in other logic. Their switching power agrees to 1 uW. The kit's flip-flops
carry, on the clock pin, internal power tables under ``when`` conditions
and one table without a condition. A lone ``sg13g2_sdfrbpq_1`` clocked at
117 MHz, with its data still, gives:

========================================= ============== ==============
Liberty of the flop                       router's timer sign-off's timer
========================================= ============== ==============
as in the kit                             2.535 uW       5.112 uW
without the unconditional table           2.535 uW       2.535 uW
with the unconditional table alone        2.577 uW       2.577 uW
========================================= ============== ==============

The sign-off's timer adds the unconditional table to the conditional one
that holds, and the router's timer takes the conditional one alone. The
standalone OpenSTA 3.1.0 gave the sign-off's column, and the sign-off's own
report gives the same register (``u_matcher.u_band_ctrl.rows_done[7]``)
5.05 uW against the flat script's 2.54 uW. Measured with the flat script's
own inputs, the timers differ by 9.42 mW (81.99 against 72.57 mW).

**The SDC's clocks.** The flat script read ``func.sdc`` with its clocks.
Every pin of a free clock tree then took its toggle rate from the clock's
period, 1,203 pins in all, and every clock pin had ideal edges in place of
the tree's slews. The ``jtag_tck`` tree and the TAP, whose clock is stopped
in every workload, drew 0.083 mW at its 25 MHz. The ideal edges added 0.40
mW at full load, most of it in the registers and the partitions' gated
trees. This is a fault of the flat script and was fixed (below).

**Parasitics.** The sign-off's extraction gives 0.49 mW less switching
power than the flow's SPEF, 0.28 mW in the partitions and 0.19 mW in the
top's clock network.

**Activity.** The two simulations differ by 0.045 mW, 0.054 mW of it in the
partitions, whose four copies take copy 0's activity in the sign-off.

**Port constraints and SRAM Liberty.** Neither changes the router's figure.
The sign-off's SRAM copies time the read data pins by combinational arcs
where the kit's Liberty has clock-edge arcs. Under the sign-off's timer
with the kit's Liberty, the read data pins lose their simulated activity
(``u_right_sram.u_macro/A_DOUT[51]`` of partition 0: 32.2 M toggles/s with
the copies, none with the kit's Liberty), which takes 1.00 mW from the
cells that they feed. With the copies the activity holds, as in the table.

Run 27's split
--------------

============================== ============= ======================================================
run 27's part                  difference    causes, mW
============================== ============= ======================================================
four partitions                3.84          timer +4.30, parasitics -0.28, SDC clocks -0.23,
                                             activity +0.05, residue -0.01
top's clock network            4.25          bookkeeping +4.54, parasitics -0.19, SDC clocks -0.10
the rest of the top            1.29          timer +6.01, SDC clocks -0.15, parasitics -0.02,
                                             activity -0.01, bookkeeping -4.54
total                          9.38          timer +10.31, parasitics -0.49, SDC clocks -0.48,
                                             activity +0.05, residue -0.01
============================== ============= ======================================================

The residue of the total also holds the 0.003 mW of ``macro_mw``.

The top's clock network differs by no 4.25 mW of power. Run 27 took the flat
figure, 3.27 mW, from the rows of ``make power-units`` that stay in the
clock tree (``clock, top ...``), and left out the 4.54 mW of clock cells
that serve one unit alone and are counted in that unit. The level table of
the same report gives the top's clock network 7.80 mW, on the 2,486 cells
that the sign-off counts at 7.51 mW, so the flat script is 0.29 mW higher
there. The same 4.54 mW sat in run 27's third part.

The fix
-------

``constraints/smu/power.sdc`` reads ``func.sdc`` for its port drivers,
loads and held scan pins, and deletes its clocks. Every power run now reads
it (``POWER_SDC`` in ``make/power.mk``). ``scripts/power_read.tcl`` counts
the pins whose toggle rate comes from an SDC clock and fails the run if
there is one. ``make power-bad`` gives the idle run ``func.sdc`` in place of
the power SDC and sees it fail:

.. code-block:: text

   power: idle: activity from the simulation on 499660 of 499660 pins (100.0%), 0 defaulted
   power: idle: 1203 pins take their toggle rate from an SDC clock
   power: FAIL, idle: 1203 pins take their toggle rate from an SDC clock, not from the simulation

The scripts were run again on release 1.1's layouts and on the clean
build's activity files, which the fix does not touch, so the simulations
were not repeated:

.. code-block:: sh

   make power power-bad power-units power-units-bad gated-flops power-compare power-compare-bad \
     THREADS=2 PART=/var/cache/smu-rel12/smu_partition TOP_FINAL=/var/cache/smu-rel12/smu/final \
     POWER_SIGNOFF=/var/cache/smu-rel12/signoff

.. code-block:: text

   power: full (workload): standard cells 52.052 mW, 20 SRAMs 20.033 mW, total 72.085 mW, simulated activity on 100.0% of pins
   power: partial (partial): standard cells 9.679 mW, 20 SRAMs 2.525 mW, total 12.204 mW, simulated activity on 100.0% of pins
   power: idle (idle): standard cells 4.844 mW, 20 SRAMs 1.201 mW, total 6.045 mW, simulated activity on 100.0% of pins
   power: partial/full 18.6% of standard-cell power, limit 40%: PASS
   power: idle/full 9.3% of standard-cell power, limit 15%: PASS

============================================ ========== ==========
figure                                       run 21     run 32
============================================ ========== ==========
full load, total                             72.567 mW  72.085 mW
full load, standard cells                    52.535 mW  52.052 mW
full load, clock network of both levels      24.689 mW  24.422 mW
full load, top's clock network               7.804 mW   7.700 mW
partial load, total                          12.365 mW  12.204 mW
partial load, standard cells                 9.841 mW   9.679 mW
idle, total                                  6.169 mW   6.045 mW
idle, standard cells                         4.968 mW   4.844 mW
TAP and its ``jtag_tck`` tree, any workload  0.083 mW   0.000 mW
partial / full load                          18.7%      18.6%
idle / full load                             9.5%       9.3%
flops behind a clock gate                    97.7%      97.7%
============================================ ========== ==========

The SRAMs' figures do not change. ``make power-compare`` sets the sign-off's
instances against the fixed flat run, with the sign-off's clock network in
both columns:

.. code-block:: text

   level       part              sign-off      flat  difference  internal  switching  leakage
   partitions  clock network       16.690    16.722      -0.032     0.085     -0.116   -0.000
   partitions  registers           12.343     8.188       4.155     4.165     -0.010   -0.000
   partitions  logic               10.467    10.551      -0.084     0.059     -0.143    0.000
   partitions  SRAMs               14.062    14.035       0.028     0.029     -0.001    0.000
   top         clock network        7.513     7.700      -0.188    -0.004     -0.184   -0.000
   top         registers           13.299     7.303       5.996     5.999     -0.003   -0.000
   top         logic                1.580     1.588      -0.007     0.006     -0.013   -0.000
   top         SRAMs                5.998     5.998      -0.000     0.000     -0.000    0.000
   total                           81.953    72.085       9.868

``make power-compare-bad`` gives it the flat run without the partitions'
cells, and it stops with ``power-compare: FAIL, u_partition_0/_10185_ of
the sign-off's partitions run is not in .../cells_top.txt``.

Not done and not checked
------------------------

* Which reading of a pin with both conditional and unconditional internal
  power tables the Liberty format intends was not settled. The power guide
  keeps the flat script's figures, with the sign-off's difference by cause.
* The swaps were made once each, in the order of the table. With the flat
  script's own inputs the timer alone makes 9.42 mW, not 10.31 mW, so the
  shares depend on the order by a few tenths of a milliwatt.
* The swaps ran in a Tcl file of the power script's commands, kept outside
  the repository, under the router's timer and the standalone OpenSTA
  3.1.0. Only ``make power-compare`` is kept as a target.
* The levels' boundary in the sign-off (the partition's ports driven by
  ``sg13g2_buf_4`` and loaded with 20 fF in its own run, and its pins as
  Liberty pins at the top) was not swapped on its own. It lies within the
  residue of 0.003 mW.
* The fill and antenna cells, which the flat netlists lack, draw 0.015 uW
  in the sign-off.
* Partial load and idle were not compared, since the sign-off has full load
  alone.
* The unit, level and clock tables of the power guide remain run 14's, made
  with the SDC's clocks. Release 1.2's top was not run again with the fix.
