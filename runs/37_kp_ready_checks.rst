Run 37: checks of the keypoint input's rate, and ``make signoff`` from a clean checkout
=======================================================================================

A ready flop in ``smu_kp_input`` computed as
``!(skid_valid_next || kp_ready || capture_kept)`` in place of
``!(skid_valid_next && (kp_ready || capture_kept))`` passed every check that
CI ran. It lowers ``kp_ready`` in every other cycle, even with the input
empty, so the input takes at most one record in two; the records, results
and counters are those of the RTL, and no run offers records fast enough
for the lower rate to drop one.

Measured in Verilator with a counting monitor that was not kept, over the
twelve runs: on the RTL the workload takes 2,048 records with 524 cycles in
which a record was offered and not taken, in stretches of at most 5 cycles,
and up to 14 records in consecutive cycles; with the fault it takes the
same 2,048 with 2,044 such cycles and never two records in consecutive
cycles. Every run passed on both.

Checks added
------------

Commit c533d31 adds two checks to the testbench (verification plan,
Keypoint input rate):

* In every run, ``kp_ready``, once high after a core reset, must stay high
  until the first record is taken; in the bist run the rule ends at the
  first BIST request. ``+kp_empty_rule=0`` turns it off.
* In the workload, some records of every band must be taken in the cycle
  after another.

On the RTL all twelve runs pass, and the workload prints, for each of its
four bands:

.. code-block:: text

   smu_tb:    790.86 us band 1: 512 records taken, 386 of them in the cycle after another

With the fault all twelve runs fail at core cycle 13, and the workload with
``+kp_empty_rule=0`` fails on the second check:

.. code-block:: text

   BENCH FAIL: 113.111 ns: kp_ready fell in core cycle 13 with no record taken since the core reset
   BENCH FAIL: 790856.910 ns: frame 0 band 1: none of its 512 records was taken in the cycle after another

Commit 52583de adds ``make kp-ready-bad`` to ``make ci``. It writes the
faulty line into a copy of ``smu_kp_input`` in the build folder, checks
that the rewrite took, and passes only when the idle run fails with the
first message and the workload, with the rule off, with the second. It
passed, and ``make entry-rule`` passed all twelve runs on the RTL in the
simulator.

Function checks of both levels
------------------------------

``make signoff-function-smu`` and ``make signoff-function-smu_partition``
(lock, design, bench, mutants, coverage) pass with run 36's figures: top
coverage 99.5% of lines and 99.1% of branches, mutants 90.0% and 95%,
survivors 15, 26, 28 and control 104; partition coverage 99.6% and 99.6%,
mutants 93.3% and 85%, survivors 1, 23 and control 91, 97 and 104. Run
36's draw numbered the last two 96 and 103; the changes are the same (a
number depends on how many drawn before it the check replaces). The top's
twelve runs took 10.4 s in the bench check.

CI (``.ci/run`` on a fresh clone of 52583de, empty HOME) passed in 798 s.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran once on a fresh clone of
52583de with an empty build folder inside it, in 77 minutes. That commit
holds release 2.1's design, constraint, flow and sign-off files; only the
testbench and the make files differ. It rebuilt both levels, ran the
sign-off of the partition and then of the top with ``--record``, and then
every one of the project's scripts:

.. code-block:: text

   SIGNOFF PASS smu_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS smu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff: every script passed
   signoff: both levels passed

The lock check did not apply, as in run 34: the clone had no copy of the
specification's locked limits beside it. In the working checkout the
function runs above passed it. The gate-level check ran the new testbench
on both netlists of each level from its random starts and all ones (24 of
24 items at each level). ``--record`` wrote ``runs/signoff.csv`` byte for
byte as committed (run 36's figures), and ``make layout-digest`` gave run
36's four digests:

.. code-block:: text

   f3cdef5d1143009577592ccb7d88268e0a2815b55c077965456f87cdbecd0824  smu_partition.def (as written)
   2c4ba4265e91e7dce16af81f6e5a0897b5c5025a2370323af79f98e2a9670e17  smu_partition.gds (GDS, 350 write times cleared)
   8382f2c9109206dd9cc628557b56bffd2475780c6275dbd40f35b17b34fd1915  smu.def (as written)
   7da25a70691edaa53baffdfbacd1bf55f5eb34e3652801ab895a57f65a2b15f2  smu.gds (GDS, 368 write times cleared)

The scripts gave run 36's figures: flat timing setup +0.760 ns, power
74.648 mW at full load with 18.7% and 9.5%, four-state 7,354 checks, BIST
and its fault sessions (00400, 92400, then 00000 after each of three
cuts), 144 and 480 spare cells. The release runs (``--release``) were not
repeated; run 36's stand.
