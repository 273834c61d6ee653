Run 18: the top's surviving mutants
===================================

On the testbench of ``main`` the top's mutant check caught 26 of the 30
mutants of its whole draw and 17 of the 20 of its control draw, and passed.
Seven survived. Runs 06, 08 and 11 had given reasons why such survivors
cannot be seen at the ports, but no simulation stood behind them, and they
spoke of the ports alone, not of the registers that a read returns. This run took each
survivor again, traced it from its change to the ports and to the read
multiplexer of ``smu_regs`` and the BIST status, and simulated it.

None of the seven can be seen at a port or in a readable register, so no
testbench case was added and the figures are unchanged. The reasons are in
the verification plan, under Surviving mutants. Three of the survivors sit
in logic that serves no function, and their fixes are proposed in the design
review as R18 to R20 for the next RTL change. Mutants 15 and 104 sit in
logic that saves power only: ``A_REN`` low in a write keeps the bank output
still, and the ``step_copy != 2'd2`` term saves the last shift of a slice's
right window. Mutants 26 and 28 sit in the pixel FIFOs' protection. The full
flag keeps the pointers consistent if the core side ever falls behind, and
the first synchronizer stage gives a released reset a cycle to settle, and
neither can act in an RTL simulation with the clocks that the interface
description gives.

The probe
---------

``make mutant-probe`` makes each survivor on the RTL from a probe module,
simulates every run unchanged and with each survivor, and compares the output
ports and every readable register, sampled each core cycle. For each survivor
it also reports the nodes next to the change (near) and those where its effect
must stop (far). Mutants 15, 26 and 28 are stuck nodes and are made by a
force. The stuck term of mutant 9, the changed condition of 104 and the lost
resets of 107 and 108 are made by a shadow register forced onto the node.

In the twelve runs every survivor but mutant 9 changed its near nodes (104
in eleven runs, because idle has no SAD), none changed its far nodes, and
none of the 19,012 port and register samples differed. Mutant 9 acts only
when a BIST hold begins while partition 2 scans or writes results, which no
run does. Four stress runs reach such conditions. They break the
testbench's own checks, so only the comparison counts in them:

==================================== ======== ==================================================
stress run                           mutant   result
==================================== ======== ==================================================
every pixel ends a line, rows 2 to   26       at most 3 words counted by the write side, against
10, both cameras                              the 7 that the changed full flag needs
BIST request while partition 2       9        ``res_busy`` high one cycle longer at the start of
scans                                         the hold, ``busy_seen`` and ``settled`` after it,
                                              the group control idle throughout
core reset pulse just after          108      ``lbc_start_q`` kept at 1 through the pulse, the
``lbc_start_q`` of partition 1 rises          comparators' results unchanged
second pixel reset three core        28       a second reset event under the mutant, against
edges after the first                         one, and no frame state changed
==================================== ======== ==================================================

From the probe's log::

   mutant-probe: mutant 28 in stress_double_pixel_reset: near nodes differ in 19 samples, far nodes in 0, ports and registers in 0; most words in the FIFOs 1 left, 1 right
   mutant-probe: mutant 26 in stress_dense: near nodes differ in 10912 samples, far nodes in 0, ports and registers in 0; most words in the FIFOs 3 left, 3 right
   mutant-probe: PASS, no mutant reaches a port or a readable register
   mutant-probe: mutant 97 in window_ratio: near nodes differ in 0 samples, far nodes in 0, ports and registers in 171; most words in the FIFOs 2 left, 2 right
   mutant-probe-bad: mutant 97 reaches the ports, as it should

``make mutant-probe-bad`` takes mutant 97 (``kw_valid_q`` of partition 3
stuck at 1), which the testbench catches, and the comparison fails on it.
The probe took 8 minutes with ``-j 2``.

Figures
-------

``signoff run signoff/smu.toml --only mutants -j 4`` before, and ``--only
bench,mutants,coverage -j 4`` after, each into its own folder::

   PASS  bench        18 of 18 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 961 s
      all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
      control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

========================== ========================= =========================
check                      before                    after
========================== ========================= =========================
mutants, whole draw        26 of 30 caught, 4        26 of 30 caught, 4
                           survived (9, 15, 26, 28)  survived, none visible
mutants, control draw      17 of 20 caught, 3        17 of 20 caught, 3
                           survived (104, 107, 108), survived, none visible,
                           1 proved equivalent       1 proved equivalent
survivors                  reasons alone             reasons and the probe
bench                      12 of 12 pass (run 11)    12 of 12 pass, 23.8 s of
                                                     simulation
coverage, top              98.916% lines, 98.587%    98.916% lines, 98.587%
                           branches (run 11)         branches
========================== ========================= =========================

``make test`` passes its 75 tests.

Not done and not checked
------------------------

* The probe makes the mutants from the sign-off's description of each, not
  from the sign-off's own mutated design. The stuck nodes of 15, 26 and 28
  are exact. The shadow registers of 9, 104, 107 and 108 were written from
  the RTL lines and checked only by reading them against those lines.
* The probe runs in the simulator, from unknown values, while the sign-off
  runs Verilator from random ones. A Verilator build of the testbench with
  the probe took 23 minutes.
* That no port or register differs is shown for the twelve runs and the
  four stress runs. For every other input it rests on the reasons in the
  verification plan.
* The numbers are those of this draw. The partition's RTL is being changed
  elsewhere, and if that renumbers the draw, the probe's list of survivors
  must follow.
* ``make entry-rule`` gives the simulator no time unit, so its runs have
  ``clk_core`` at 8 ns and ``clk_pix`` at 26 ns. The probe gives the unit,
  and the entry rule was left as it is.
* No whole sign-off run, no run of the probe on the netlists, and no mutant
  check of the partition were made.
