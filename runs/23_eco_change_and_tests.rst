Run 23: the change of release 1.2 and its tests
===============================================

Release 1.2 answers an access outside the register map (word addresses
0x011 to 0x3FF) with SLVERR and reads ``ID`` as 0x534D5531 and the IDCODE as
0x1534D001. ``rtl/`` and ``tb/`` keep release 1.1; the changes are three
patches in ``eco/``:

================== =================================================================
patch              change
================== =================================================================
``rtl.patch``      the read decode and its response register, loaded and reset with
                   the read data; the write response from the held write address,
                   gated by ``s_axil_bvalid``; ``BLOCK_ID`` and ``IDCODE``
``tb.patch``       the new ``ID`` and IDCODE, the response of every access checked
                   against the map, bit 0 of both responses watched, the run
                   ``register_errors``
``tests.patch``    the four-state test's expected ``ID`` and IDCODE
================== =================================================================

``make eco-sources`` copies ``rtl/``, ``tb/`` and the four-state test into
``build/eco/src`` and applies the patches with ``patch --fuzz=0``, so a hunk
that no longer fits stops the build. The release 1.1 bench on the patched
copy fails at its first ``ID`` read, as it must:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 92 s
           fail run/test=workload: BENCH FAIL: 276.504 ns: ID reads 534d5531, expected 534d5530 (mask ffffffff)

Synthesis of the patched copy with the top's script and constraints gives
40,575 cells against release 1.1's 41,258 before layout; the response
register is ``u_regs.read_error``. It is the ECO's reference netlist, not a
layout.

New cases on release 1.1's RTL
------------------------------

The new cases are described in the verification plan (section "Release 1.2
cases"). ``make eco-bench-bad`` runs them on release 1.1's RTL, where the run
must fail with each case's own message:

.. code-block:: text

   BENCH FAIL: 78 checks failed
   eco-bench-bad: failed as it should: unmapped, write order 0: write to 044 answered 00, expected 10
   eco-bench-bad: failed as it should: unmapped read taken with a RATIO write's data: read answered 00, expected 10
   eco-bench-bad: failed as it should: unmapped accesses after the register reset: read answered 00, expected 10
   eco-bench-bad: failed as it should: unmapped accesses in the core reset: write answered 00, expected 10
   eco-bench-bad: failed as it should: ID: read of 000 returned 534d5530, expected 534d5531
   eco-bench-bad: failed as it should: IDCODE reads 0534d001 after jtag_trst_n, expected 1534d001
   eco-bench-bad: failed as it should: IDCODE reads 0534d001 after Test-Logic-Reset by TMS, expected 1534d001
   eco-bench-bad: every release 1.2 case failed on release 1.1's RTL

All 15 messages were found. The target joins CI, with the ECO
configuration's lock, design, bench, mutant and coverage checks.

Function checks of the patched copy
-----------------------------------

``signoff run signoff/smu_eco.toml --only lock,design,bench,mutants,coverage``:

================== ============================= ============================
check              release 1.1 (run 18)          release 1.2
================== ============================= ============================
bench              12 of 12 runs                 12 of 12 runs, the new cases
                                                 after the idle run's own
coverage, lines    99.5%                         99.5% (2,077 of 2,087)
coverage, branches 99.1%                         99.1% (895 of 903)
mutants, all       26 of 30                      26 of 30, survivors 9, 15,
                                                 26, 28
mutants, control   17 of 20                      17 of 20, survivors 104, 107,
                                                 108
================== ============================= ============================

The sign-off takes twelve runs at most, so ``register_errors`` shares the
idle run's entry (``+test=idle +register_errors``); a thirteenth entry failed
the design check (``13 runs (at most 12)``). The survivors are release 1.1's,
with the same changes, and no mutant of the draw lies in the changed logic.
Sixteen edits of that logic made by hand and run once with the new cases
left three alive: the write response without its valid gate and the read
response register without its reset, which change a response only while
its valid is low and are listed as a weakness in the verification plan, and
a correct alternative design. The edits were not kept.
