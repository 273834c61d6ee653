Run 16: release 1.0 from a clean checkout
=========================================

Commit 5029f22 was cloned into an empty folder beside the project, with an
empty build folder, and ``make signoff`` was run once. It rebuilt both
levels from the committed files in 7 minutes 46 seconds, wrote the hand-off
views, ran the sign-off command on the partition and then on the top, each
with ``--record``, and then the project's scripts. The final DEF files and
netlists of both levels came out byte for byte those of run 14 (the same
SHA-256), so run 14's layout figures are the release's.

================ =================================================== =========
level            verdict                                             time
================ =================================================== =========
smu_partition    ``SIGNOFF PASS smu_partition: 29 passed``           40 min
smu              ``SIGNOFF PASS smu: 30 passed``                     2 h
================ =================================================== =========

Frozen, rebuilt, faults and record had nothing to judge at either level,
and levels at the partition. Both levels' figures are in
``runs/signoff.csv``.

================================= ====================== ======================
figure                            smu_partition          smu
================================= ====================== ======================
setup, slow corner                +0.654 ns              +0.583 ns
hold, fast corner                 +0.044 ns              +0.054 ns
setup in scan shift               +15.437 ns             +2.387 ns
clock slew at typical             60.1 ps                55.3 ps
power, typical, the bench's       8.67 mW                55.45 mW
workload from reset
static IR drop                    0.021% VDD, 0.015% VSS 0.69% VDD, 0.70% VSS
                                  (limit 0.6%)           (limit 1.0%)
DRC, LVS, antenna                 clean                  clean
mutants caught                    90% and 75%            86.7% and 85%
coverage, lines and branches      97.5% and 97.6%        98.0% and 97.5%
die area                          1,355,458 um2          12,011,283 um2
================================= ====================== ======================

The top's IR drop counts each partition at its own run's 8.67 mW, with the
twelve TopMetal2 taps as the only sources. At 1.25 times the full load the
two levels' drops add to about (0.70 + 0.02) x 1.25 = 0.9%, against 2%.
The power figure is the sign-off's own, averaged over the whole workload
run from reset; the project's power script gives 74.5 mW over the busiest
band time (run 14).

The top's DRC ran the kit's 862 rules in 1 h 53 min and counted no marker.
Its extra deck marked twelve shapes inside the partitions' east edge
(ten Metal4, one Metal3 and one Metal5 pad), which it leaves to the
partition's own run. They are the partitions' via pads, cut from their
wires where the sign-off trims a partition's inside to 3 um from the top's
own shapes, as run 13 found for the five of run 10. The project's edge
check finds none of them in the merged GDS and exactly these twelve in the
sign-off's checked GDS:

.. code-block:: text

   $ make edge-drc
   edge-drc: PASS, no polygon under the minimum area within 10.0 um of a partition edge
   $ scripts/edge_drc.py --band 10 --outlines-from build/smu/final/smu.gds CHECKED_GDS
   edge-drc: M3.d   markers 1
   edge-drc: M4.d   markers 10
   edge-drc: M5.d   markers 1
   edge-drc: FAIL, 12 polygon(s) under the minimum area within 10.0 um of a partition edge

The project's scripts then ran on the same layouts, all passing:

=========================== =====================================================
script                      result
=========================== =====================================================
flat timing                 func setup +0.578 ns slow, hold +0.097 ns fast
clock tree                  ``clk_axil`` +0.074 ns slow, -0.024 ns fast
power                       partial 19.0%, idle 9.8% of full load
gated flops                 27,045 of 27,594, 98.0%
scan shift                  16 chains at the top's ports, 2 in the partition
four-state                  RTL and both final netlists
BIST on final netlists      all 20 macros, planted faults as expected
=========================== =====================================================

After the tag, ``signoff run signoff/smu_partition.toml --release`` ran on
the release commit in 22 minutes and ended ``SIGNOFF PASS smu_partition: 30
passed``, its record check comparing all 16 figures of the whole run above
(``PASS  record  16 of 16 items passed``). Its DRC left out the extra rules,
as a release of over 10,000 cells does.

Not run: ``signoff run --release`` at the top. A second run of the top's
DRC (about two hours) did not fit before landing, so the top's release
verdict is that of its whole run above. The testbench additions of run 11
landed after this run and are not part of release 1.0; their function
checks are recorded in run 11.
