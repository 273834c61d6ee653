Run 26: the ECO's sign-off
==========================

The ECO'd top of runs 24 and 25 is judged by its own configuration,
``signoff/smu_eco.toml``: the top's locked limits, the patched copy as its
RTL and bench, the copy's synthesis as its synthesized netlist, a
``[frozen]`` table against release 1.1's routed top and the ECO's own goals.
Both runs below were made in the clean checkout of commit 5ab43fe that
``make signoff`` had built (run 27), on the layouts whose digests run 27
lists, one whole run at a time:

===== ================================================= ==========================================
step  command                                           verdict
===== ================================================= ==========================================
1     ``make signoff-eco SIGNOFF_JOBS=10``, which runs  ``SIGNOFF PASS smu_eco: 31 passed``, in 1 h
      ``signoff run signoff/smu_eco.toml --record``     27 min
2     ``signoff run signoff/smu_eco.toml --release``    ``SIGNOFF PASS smu_eco: 32 passed``, record
      ``-j 14 --out build/signoff/smu_eco_release``     20 of 20, in 32 min
===== ================================================= ==========================================

The same run inside ``make signoff``, side by side with release 1.1's top,
was stopped by the kernel when memory ran out (run 27); step 1 repeats it
alone.

The whole run
-------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  bench        18 of 18 items passed, 262 s
   PASS  electrical   19 of 19 items passed, 265 s
   PASS  slack        45 of 45 items passed, 276 s
   PASS  frozen       12 of 12 items passed, 430 s
   PASS  clocks       28 of 28 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 536 s
   PASS  power        6 of 6 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 724 s
   PASS  routing      6 of 6 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  rtl          7 of 7 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  lvs          11 of 11 items passed, 1728 s
   PASS  drc          3 of 3 items passed, 5193 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=40563 ... power_mw=81.951 period_ns=8.547 setup_slack_ns=0.71568 hold_slack_ns=0.083815 timed_endpoints=44135 ...
   SIGNOFF PASS smu_eco: 31 passed; not applicable: rebuilt, faults, record

The lines left out above (size, placement, crossings, grid, parasitics,
corners, macros, constrained, exceptions and sdc) passed as well. The
equivalence check proved 9,115 of 9,115 registers' next states, clocks and
resets and 110 of 110 outputs of the ECO'd netlist equal to the patched
copy's synthesis, and the RTL check the same against the patched RTL but for
one compare point that rests on 20,000 random cycles, as in release 1.1's
run. LVS compared 357,512 instances and 57,736 nets with no open and no
short. The mutant survivors are release 1.1's seven (verification plan).

The patched copy synthesizes to 40,563 cells against release 1.1's RTL's
41,246. That netlist is only the equivalence check's reference: the layout's
netlist is release 1.1's with the 22 spares joined.

Frozen and goals
----------------

.. code-block:: text

   frozen base_layers      0 changes
   frozen pins             0 changes
   frozen pin_order        0 changes
   frozen outline          0 changes
   frozen clock_tree       0 changes
   frozen layer/Via4       0 changes
   frozen layer/Metal5     0 changes
   frozen layer/TopVia1    0 changes
   frozen layer/TopMetal1  0 changes
   frozen layer/TopVia2    0 changes
   frozen layer/TopMetal2  0 changes
   frozen listed           0 frozen.except names that match no change
   goals cells_added       0 (at most 0)
   goals cells_removed     0 (at most 0)
   goals cells_moved       0 (at most 0)
   goals cells_resized     0 (at most 0)
   goals nets_rerouted     51 (at most 53)

The clock tree item holds with the spare flop ``spare_15_dfrbpq_1_0``
excepted, the one sink that the ECO adds to a leaf of the tree. The
``listed`` item shows that the exception matches a change.

Before and after
----------------

Release 1.1's top is judged by ``signoff/smu.toml`` in the same checkout
(run 27), the ECO'd top by ``signoff/smu_eco.toml``:

============================ ======================= =======================
figure                       release 1.1 (``smu``)   release 1.2 (``smu_eco``)
============================ ======================= =======================
placed cells                 58,276                  58,276
cell area                    1,035,320 um2           1,035,320 um2
registers                    9,114                   9,115
wire length                  5,777,109 um            5,783,547 um
Metal1 to Metal4             4,323,441 um            4,329,878 um
Metal5, TopMetal1            1,355,588, 98,080 um    1,355,588, 98,080 um
vias                         459,619                 459,746
setup, slow                  +0.716 ns               +0.716 ns
hold, fast                   +0.084 ns               +0.084 ns
recovery, slow               +4.222 ns               +4.216 ns
timed endpoints              44,128                  44,135
clock skew, slew             0.246 ns, 63.7 ps       0.246 ns, 63.7 ps
power at full load           81.950 mW               81.951 mW
IR drop at full load         0.786%                  0.786%
DRC, LVS, antenna            clean                   clean
coverage, lines, branches    99.5%, 99.1%            99.5%, 99.1%
mutants caught               86.7% and 85%           86.7% and 85%
checks passed                30                      31, frozen included
============================ ======================= =======================

The ECO adds 6,438 um of wire on Metal1 to Metal4 and 127 vias, of which
175 um lie on Metal1, which release 1.1's routing does not use. The
worst setup, hold and recovery paths are release 1.1's (run 27).

The release run
---------------

The release run repeats every check with the release bars, compares the
run's figures with the whole run's rows in ``runs/signoff.csv`` and allows
no open row:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 456 s
   PASS  lvs          11 of 11 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 1933 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS smu_eco: 32 passed; not applicable: rebuilt, faults

Its DRC ran 590 of the kit's rules, since the sign-off leaves the kit's
extra rules out of a release run at this size; the whole run above ran all
862 and counted no marker. Every other check passed as in the whole run,
and all 20 recorded figures matched.

Reading the DEF
---------------

The ECO'd top's database, netlist and parasitics are written from its
spliced DEF (run 25), while release 1.1's come from the flow's own
database. ``make eco-base-read`` reads release 1.1's top from its DEF in the
same way and runs the flat timing and clock tree checks on it:

=========================== ================== ================== ==================
figure                      release 1.1, flow  release 1.1, read   release 1.2, read
                            database (run 27)  from its DEF        from its DEF
                                                                   (run 27)
=========================== ================== ================== ==================
flat func setup, slow       +0.642 ns          +0.681 ns          +0.681 ns
flat func hold, fast        +0.087 ns          +0.048 ns          +0.048 ns
flat shift setup, slow      +3.353 ns          +3.340 ns          +3.339 ns
``clk_axil``, slow, fast    +0.069, -0.023 ns  -0.035, -0.160 ns  -0.034, -0.159 ns
partitions, slow, fast      -0.023, +0.002 ns  -0.079, -0.073 ns  -0.079, -0.073 ns
=========================== ================== ================== ==================

Read the same way, release 1.1's top gives the ECO'd top's figures to 1 ps,
so the ECO itself moves none of them; the differences come from the
reading. A comparison of the two SPEFs of release 1.1's top, made with a
throwaway script that the project does not keep, found the same total
capacitance on the nets compared and about 3.8 times the resistance in the
one read from the DEF (8,480 signal nets; 3.7 to 4.9 times on 722 clock
nets). The
extraction takes its resistances from the technology as the session holds
it: the DEF-read session has the technology LEF's values (20 ohm a via
cut), and with the platform's RC settings sourced before extraction the
same reading gave 0.68 times the flow's resistance. The sign-off extracts
the layouts itself and gives both tops the same slack (above), and both
readings pass the clock tree check's 0.2 ns.

Run 28 settled which resistance is right. The DEF reading keeps the LEF's
via values, the maximum that the kit documents, and its resistance is
within 0.5% of the sign-off's own extraction. The flow's databases hold
the platform's via estimates, a tenth of the LEF's values, which its RC
settings write into the technology. The 0.68 times above came from a
session without a Liberty file, which reads those settings as ohms rather
than kilohms. Over all nets the DEF reading has 3.42 times the flow's
resistance (run 28).
