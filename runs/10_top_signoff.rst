Run 10: root gates, RTL freeze and the top's sign-off
=====================================================

Power of the routed netlists of run 09, measured with the testbench's
activity over one band time, missed two of its three targets, and the
gated-flop count missed its own:

============================ ============ =========== ========
figure                       run 09       run 10      limit
============================ ============ =========== ========
full load, standard cells    67.90 mW     57.38 mW
partial load                 49.9%        25.4%       40%
idle                         44.4%        16.8%       15%
flops behind a clock gate    83.0%        95.9%       90%
============================ ============ =========== ========

At idle the top's own cells took 26.9 of the 30.1 mW, 16.8 mW of it in the
clock network and 12.9 mW in flops, because the matcher, the test unit and
the counters, about 3,900 flops, ran on the free clock. These branches and
the SAD control with the match output now have root gates enabled from
registered state (R16 in the review table). Idle still misses by 0.98 mW.
What remains at idle is the partitions (3.2 mW), the pixel input on
``clk_pix`` (about 2.2 mW) and the keypoint pin stage (about 1.1 mW), which
stays on the free clock because the keypoint budget leaves no time for a
gate's enable on ``kp_valid``.

The slot arrays of the band control were packed, so that the sign-off's rtl
check finds every register (run 09). The RTL was then frozen at commit
fbdad8b.

Layout
------

The top was synthesized (42,658 cells), placed, given its tree and routed
again. Detailed routing converged, but the extracted timing had a SAD slice
gate driving 0.51 pF across a bank row, and the ECO, timed at the sign-off's
capacitance, changed 2,611 cells and routed 4,735 nets again:

============================== ============= =============
figure, flow's own extraction  after routing after the ECO
============================== ============= =============
setup, slow                    -3.130 ns     +0.521 ns
hold, fast                     +0.014 ns     +0.072 ns
slew and load violations       195           0
router markers                 0             0
============================== ============= =============

Global routing ended with 35 tracks of overflow. The ECO's first route
left 102 markers, and its further passes and the re-routing of nets still at
fault took them to none. The ``clk_axil`` chain
has ten stages.

The partition's whole run was repeated on the rebuilt partition, whose
layout equals run 07's, and again ended in SIGNOFF PASS (28 checks passed,
47 minutes). It ran before the testbench gained the runs of run 08.

The top's whole run
-------------------

``signoff run signoff/smu.toml --record -j 8`` on this layout:

============ ======== ===================================================================
check        verdict  figures
============ ======== ===================================================================
slack        PASS     setup +0.046 ns func slow, hold +0.063 ns fast, 45 of 45 items
clocks       PASS     28 of 28, the clock slew at the SAD slices' flops within 150 ps
electrical   OPEN     10 pins over the slew limit, worst 2.958 ns against 2.507 ns, on
                      the scan and antenna pins of ``u_sad_slice_2.right_capture[54]``
sdc          OPEN     ``jtag_tdo`` in shift, 25% of the period against the limit's 50%
routing      PASS     no marker, no open or short
rtl          PASS     7 of 7, one compare point on random cycles
power        PASS     6 of 6, each partition counted at its own run's 8.989 mW
ir           PASS     0.74% on VDD and 0.75% on VSS, fed at the twelve taps alone
                      (limit 1.0%)
lvs          PASS     11 of 11
mutants      PASS     26 of 30 and 17 of 20
drc          PASS     862 rules, no marker counted, 2 h 27 min in all
levels       FAIL     the partition's passing run predates the RTL change of the top
goals        PASS     12,793 matching cycles scaled to six comparators
============ ======== ===================================================================

From the run's log:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 526 s
   OPEN  electrical   17 of 19 items passed, 515 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst u_pixel_path.u_sad_slice_2.right_capture[54]$_DFF_P_/SCD 2.958 ns (at most 2.507)
   PASS  clocks       28 of 28 items passed, 1494 s
   OPEN  sdc          24 of 25 items passed, 1500 s
           fail output_delay/shift: jtag_tdo: [0, 10] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 20)
   PASS  routing      6 of 6 items passed, 1685 s
   PASS  rtl          7 of 7 items passed, 2398 s
   PASS  ir           2 of 2 items passed, 2592 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  lvs          11 of 11 items passed, 3445 s

The run ended ``SIGNOFF FAIL smu (not signed off): 27 passed; failed:
levels; open: electrical, sdc`` and wrote its figures to
``runs/signoff.csv`` (power 59.0 mW at the typical corner, each partition
counted at its own run's 8.989 mW). The levels check compares the files that
the partition's run read with today's. That run tests the partition where it
stands, through the top's testbench, so it read the top's RTL too, which the
root gates changed after it.

The partition's whole run was then repeated on the frozen RTL and the
testbench of run 08. It ended ``SIGNOFF PASS smu_partition: 28 passed`` in
32 minutes, with setup +1.039 ns, hold +0.057 ns, mutants 27 of 30 and 15
of 20, coverage 97.5% of lines and 97.6% of branches, and 8.97 mW on the
new workload. ``signoff run signoff/smu.toml --only levels`` then passed
(``PASS  levels  1 of 1 items passed``). The top's whole run was not
repeated, because its DRC alone takes about two and a half hours, so the
top's last whole verdict stays the FAIL above.

DRC's extra deck 5 marked five Metal4 pads of 0.061 um² (minimum 0.144 um²)
at x = 2,385.5 um, on the east edge of the partition stack, where the top's
vias land on partition pins. The check leaves the inside of the partitions to
their own runs, and counted none of them. The partition's own DRC is clean,
so whether the pads belong to the partition's pins or to the top's vias was
not settled.

Lock, design, size, structure, bench, equiv, crossings, coverage,
parasitics, corners, placement, grid, antenna, exceptions, constrained,
gatesim and macros passed as well. Slack and hold are the worst of the
run's reports at each corner.

The project's scripts on the same layout:

=========================== ======== =============================================
script                      verdict  figures
=========================== ======== =============================================
flat timing                 pass     func setup +0.521 ns slow, hold +0.066 ns fast;
                                     shift setup +2.601 ns, hold +0.066 ns
clock tree                  fail     ``clk_axil`` +0.233 ns slow (limit 0.2),
                                     +0.073 ns fast; partitions -0.079 and
                                     -0.022 ns from the top's registers
gated flops                 pass     26,414 of 27,540, 95.9%
scan shift                  pass     16 chains at the top's ports, 2 in the partition
four-state                  pass     7,354 checks on RTL and both final netlists
BIST on final netlists      pass     all 20 macros; planted faults give exactly
                                     00400, 92400 and then 00000 after the cut
power                       fail     partial 25.4% (pass), idle 16.8% (limit 15%)
=========================== ======== =============================================

Each bad-input target failed as it should: flat timing with a 5 ns core
clock, a cut partition SPEF and netlists without the antenna diodes, the
clock tree check with 2 ns added to ``clk_axil``, the gated-flop count on a
netlist of ungated flops, scan shift with one link broken, four-state with
``kp_valid`` unknown, BIST with an unannounced stuck bit, and the power
ratio with the workload given as the idle run.

``clk_axil``'s delay chain was set against the placed wires after the tree,
where it left ``clk_axil`` 0.100 ns late at the slow corner and 0.161 ns
early at the fast one. On the routed layout the mean arrival at the top's
registers is 2.705 ns and at ``clk_axil``'s 2.939 ns at the slow corner.
One stage fewer, about 0.12 ns at the slow corner and 0.05 ns at the fast
one, would put both corners within the limit.
