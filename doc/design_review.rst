Cornerstone-SMU design review
=============================

The plan of the matcher was reviewed before any design work, from the
customer's requirements and the plan alone. Every point of that review was shown
with a concrete case worked step by step through the plan: the last band of a
frame, one right keypoint per partition, short reset pulses, a BIST request
under traffic, the worst band at the full keypoint rate, idle power from the
flop and clock-tree counts, clock insertion delays at both corners, and the
layers of the power taps and straps. Each fault was then fixed in the
specification. Rows R12 to R15 come from a second
pass, worked the same way, over the band and frame rules of the fixed
specification. Row R16 comes from the power measured on the routed
netlists, and row R17 from the coverage of run 11 and the entry rule. Rows
R18 to R20 come from survivors of the top's mutant check whose logic serves
no function (run 18), and their fixes are in the RTL of release 2.0. Rows
R21 to R25 come from a review of the plan of release 1.2, a metal-only ECO on
release 1.1's routed top, worked the same way, and row R26 from writing its
gate patch on the synthesized netlist.

Rows R27 to R30 come from a review of the plan of release 2.0, which writes
release 1.2's change into the RTL, fixes R18 to R20 and makes the spare
flops scan flops. That plan was reviewed by reading, with one reviewer. The
review found four serious faults, and the fix of each is folded into the
plan. It also made three minor remarks, which are folded in as well. The
top's sign-off allows a constant output on bit 0 of each response alone, the
top takes each partition's power from that partition's own release 2.0 run,
and the 9.38 mW between release 1.2's full-load power in the sign-off and in
the flat power script is traced (run 32). The review checked the reset
removals of R18 and R19 and found them sound. The strip ring reads the
unreset registers only with ``wr_valid``, which keeps its reset, and
``lbc_start_q`` is on the free clock, which runs during reset in the
testbench and in the four-state simulation. It found R20's ``res_busy``,
which falls one cycle later in a BIST hold, sound too, because the
partition's rule that its busy outputs return to reset after a BIST run
still holds.

Budgets that were recomputed and held have no row here. They are the SRAM
address maps, the ring schedule, the matching budget at six to eight
comparators, the keypoint interface and SRAM read budgets, the pin counts of
both outlines and the IR-drop split, and the specification derives each of
them.

A serious fault stops the block or breaks a target in ordinary use. A
moderate one gives a wrong result in a corner case or puts a target at risk.
A minor one leaves a gap in the build or the test.

Tests are named by their testbench run (``+test=NAME``), sign-off checks by
their check name, and the project's own scripts by what they measure. The
verification plan describes each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix now in the design
     - covered by
   * - R1
     - Band 239 (rows 956 to 959) waits for rows 960 to 962 before its pass
       and would be cut off at row 964, and neither row exists. Its slot is
       never released, so band 1 of the next frame finds slot 1 held and
       ``kp_ready`` stays low.
     - serious
     - The end of line H-1 on both cameras completes rows H to H+3, so the
       last band starts its pass. Rows of the next frame count as rows H
       and up for the previous frame's bands.
     - frame_boundary
   * - R2
     - With one right in a partition, its entry is read for group g+1 about
       four cycles after group g read it, while the running-best write of
       group g is still in the pipeline. The read returns the stale best
       left, or undefined data when read and write meet in one cycle, and
       the cross-check rejects a correct match. The match pass can also read
       the last group's entries before their writes land.
     - moderate
     - Matching ends only when every partition's ``res_busy`` is low after
       the last result write. A scan ends only after its running-best write,
       so group g+1 reads the right's entry after that write, and the top
       never reads an entry with a write pending. The rules at the partition
       forbid such a read (R17).
     - the entry rule in every run on the RTL, and the entry rule bad input
   * - R3
     - Only ``A_DLY`` was tied high, although the datasheet asks for
       ``B_DLY`` tied high as well on the two-port macros, and port B, which
       has its own BIST pins, was never tested.
     - minor
     - Both DLY pins are tied high on every macro, and March C- runs
       through port A and then port B of the two-port macro.
     - bist, on the RTL and both netlists (gatesim), and faults, with a
       stuck bit planted on each port of the entry SRAM's model
   * - R4
     - A record with y = 1000 opens band 250, which waits for row 1006 and
       closes every earlier band. A core reset during row 500 leaves the row
       count unknown, and the next band accepted waits about a frame with
       ``kp_ready`` low.
     - serious
     - Records with x of 1280 or more or y of H or more are dropped and
       counted, and never open or close a band. After a core or pixel reset
       the matcher discards and counts pixels and records until the next
       start of frame.
     - drops, reset_core, reset_pix
   * - R5
     - A BIST request during matching lets functional accesses fall next to
       the ``A_BIST_EN`` edge, which the datasheet forbids, and accepted
       records are lost without a count while the scan and the SAD read test
       data.
     - serious
     - A BIST request first puts the matcher in the test hold. The BIST
       enable changes only with two idle cycles on each side, and after the
       run the matcher returns to its reset state and waits for the next
       start of frame.
     - bist
   * - R6
     - A 4 ns pulse on ``rst_core_n`` can fall between two ``clk_pix``
       edges. The FIFO's read pointer returns to zero while its write
       pointer stays, and stale words enter the ring as new pixels.
     - moderate
     - Both sides of each pixel FIFO are reset asynchronously by either raw
       reset pin and released by their own domain's synchronizer.
       Discarded lines are counted.
     - reset_core and reset_pix (short pulses in mid-line), crossings
   * - R7
     - A TAP reset released through a two-stage synchronizer on TCK loses
       the first two TMS bits after ``jtag_trst_n`` rises, and the host's
       first instruction lands in the wrong state.
     - moderate
     - The TAP controller is reset directly by ``jtag_trst_n``. Only the
       request into ``clk_core`` and the status back are synchronized.
     - reset_axil_tap (an instruction shifted from the first TCK edge)
   * - R8
     - The next band's records at one a cycle were left out of the budget.
       Right writes stall the slowest partition of each group (384 cycles,
       not 256), and left writes that win over the load reads add up to 1,024
       more, 13,706 cycles in all against 13,000.
     - moderate
     - Load reads win over left writes, the broadcast carries two words a
       beat (about 20 cycles a load), and right writes are budgeted per
       group. The worst band takes about 12,250 cycles.
     - workload, goals (matching cycles at six comparators)
   * - R9
     - With about 14,000 flops gated only at the leaves, the ungated flops,
       the gates' clock pins and the whole tree above them toggle at idle.
       Idle power comes to about a third of full load against a limit of
       15%, and partial load to about 41% against 40%.
     - serious
     - One clock gate sits at the clock input of each partition, inside
       the hardened block and in its timing views, and the top gates its
       SAD slices and pixel path at their branch roots.
     - power, power ratios, gated-flop count
   * - R10
     - The top balances its registers against the partitions' insertion
       delay, while ``clk_axil`` reaches only the register block through a
       short tree. A register write captured on ``clk_core`` then misses
       hold at the slow corner by more than a nanosecond.
     - moderate
     - The ``clk_axil`` tree is built to the insertion delay of
       ``clk_core`` at the top's registers, at both corners.
     - slack, clocks, flat timing
   * - R11
     - On each edge the outermost horizontal TopMetal2 strap belongs to one
       rail and runs across the die, so the other rail's taps on that edge
       would have to cross it on TopMetal2.
     - minor
     - Each tap is a TopMetal2 pin over a TopMetal1 strap of its own rail,
       and the outer TopMetal2 straps are broken where the other rail's taps
       pass.
     - grid, ir, at the top with the twelve taps as the only sources
   * - R12
     - A start of frame arrives while bands of the previous frame are still
       in flight, either bands 238 and 239 of a full frame or any band of a
       frame cut short. Their rows never complete, so they hold their slots.
       Band 0 or 1 of the new frame then waits with ``kp_ready`` low, or its
       records are lost.
     - serious
     - Rows of the next frame count as rows H and up for the bands of the
       previous frame. A frame cut short, or a row count lost to
       ``rst_pix_n``, closes the open band and flushes every band in
       flight. Each finishes matching and sends its matches with integer
       disparity and the flush flag set, before band 0 takes its slot.
     - frame_boundary, reset_pix
   * - R13
     - The order of bands from 239 back to 0 was undefined. Band 0 of the
       new frame lies below the open band 239, so its records counted as
       late. A single late record of band 239 arriving after band 0 had
       opened counted as a later band, closed band 0 and waited for rows
       that never come, and the rest of the frame was discarded.
     - serious
     - The end of a frame restarts the band order at band 0, and records
       of the next frame's first bands may arrive in blanking. A record
       below the open band or more than two bands ahead of the current
       pixel row's band is dropped and counted alone, and never opens or
       closes a band.
     - frame_boundary, drops
   * - R14
     - The border test took right columns x_right-4 to x_right+3, but the
       SAD at d+1 and d-1 reads one column further on each side. A match
       with x_right = 4 read column -1 at d+1 and was fitted from stale ring
       data.
     - moderate
     - The border test takes right columns x_right-5 to x_right+4, the
       union of the three windows.
     - one_right (the border_sad case), frame_boundary
   * - R15
     - A write to ``DISP_WINDOW`` or ``RATIO`` while a band was matched
       changed the window between its groups, so its early and late groups
       and its ratio tests used different settings. The band's matches
       fitted neither setting.
     - moderate
     - The window and ratio are copied when a band's matching starts, and
       the copy serves the whole band, also across a reset of the register
       domain.
     - window_ratio, reset_axil_tap
   * - R16
     - On the routed netlists, standard-cell power at idle came to 44% and
       at partial load to 50% of full load, and 83% of the flops sat behind
       a clock gate. The matcher, the test unit and the counters, about 3,900
       flops, ran on the ungated clock, and the top's own cells took 26.9 of
       the 30.1 mW at idle.
     - serious
     - The top gates the matcher, the SAD control with the match output,
       the counters and the test unit at their roots, each from registered
       state. The keypoint input's pin stage and the band control's copy of
       the frame status stay on the free clock, so that a new record or
       frame event opens the gate before the edge that acts on it.
     - power ratios and gated-flop count on the routed netlists, and every
       testbench run
   * - R17
     - The entry SRAM's port logic compared each read address with every
       pending write, merged a pending write's data into the read word and
       held back a write that met a read of its own entry. With R2's fix the
       top never reads an entry with a write pending, so none of it ever
       acted. In run 11 its five branch points were never reached in the
       twelve runs of either level, the entry rule never fired, and two of
       the partition's control mutants inside it survived. It held 70
       registers, and 484 of the 986 cells of the entry port logic built
       alone (run 17).
     - minor
     - The bypass and the hold-back are removed. A read returns the stored
       word, and port B writes without waiting for port A.
     - the entry rule in every run on the RTL, and the entry rule bad input
   * - R18
     - ``smu_pixel_track`` resets ``wr_camera``, ``wr_bank`` and
       ``wr_addr``, but the strip ring reads all three only together with
       ``wr_valid``, which is reset, and every cycle that sets ``wr_valid``
       loads all three. The resets change nothing at the ports, so the mutant
       that removes the one on ``wr_camera`` can never be caught.
     - minor
     - Fixed in release 2.0: the three registers are loaded without a
       reset, as the other registers captured under a valid are loaded.
     - mutant probe (mutant 107) on release 1.1, and from release 2.0 the
       four-state simulation on the RTL and the final netlists
   * - R19
     - ``smu_partition`` resets ``lbc_start_q``, but the flop copies
       ``lbc_start`` on the free core clock and the top resets
       ``lbc_start``, so the flop is 0 from the first edge in reset. A 1 kept
       through a reset pulse shorter than a period only clears comparators
       that the same reset has cleared and opens the clock gate for one edge.
       The reset changes nothing at the ports, so the mutant that removes it
       can never be caught.
     - minor
     - Fixed in release 2.0: ``lbc_start_q`` captures ``lbc_start`` without
       a reset.
     - mutant probe (mutant 108) on release 1.1, and from release 2.0 the
       four-state simulation on the RTL and the final netlists
   * - R20
     - The ``!hold`` term of ``res_busy`` in ``smu_partition`` acts only in
       the first cycle of a BIST hold, because the hold clears the scan and
       the result queue at its first edge. That cycle lies inside the top's
       test hold, in which the group control is idle and does not read
       ``res_busy``, and the partition's rule that its busy outputs return
       to reset after a BIST run holds without the term. The mutant that
       holds it at 1 can therefore never be caught.
     - minor
     - Fixed in release 2.0: the term is dropped, and ``res_busy`` falls one
       cycle later in a hold.
     - mutant probe (mutant 9, with a BIST request during a scan) on release
       1.1, and from release 2.0 bist (a BIST request under traffic) and
       the entry rule in every run on the RTL
   * - R21
     - The plan fitted the patch into two to four spare clusters. Each
       address decode alone takes about nine or ten two-input gates, and the
       scan select and the revision need more, so that many clusters cannot
       hold it.
     - serious
     - The patch is written first as a gate netlist in the spares' kinds
       that reuses decode nets of the base netlist, and a script maps each
       cell onto the nearest free spare of its kind by query. A spare
       ``sg13g2_buf_8`` drives every new net over about 300 um, and the
       length of each new net is recorded. With the decode nets reused the
       patch takes 22 spares in six clusters.
     - the ECO's run record (spares used, net lengths), and slack and
       electrical in the ECO's sign-off
   * - R22
     - ``s_axil_rresp`` and ``s_axil_bresp`` are constant in release 1.1 and
       driven by tie cells, so the layout gave them no port buffer. The new
       responses would drive the SoC's load from a net inside the slave.
     - moderate
     - Each response port is driven by a spare buffer with the port as its
       only load, and the read response's scan branch is split from its
       port branch.
     - electrical in the ECO's sign-off
   * - R23
     - The plan rerouted the changed nets in the routed database, which holds
       neither the other nets nor the upper layers. The router may move and
       route again any regular wire, so nets outside the patch and layers up
       to TopMetal1 could change.
     - serious
     - The changed nets are routed in a scratch session from the DEF, in
       which every other net is held as special wiring, on Metal1 to Metal4
       alone. Only their wiring is spliced into the patched DEF, a check
       requires the rerouted nets to be exactly the changed ones, and the
       sign-off freezes only the layers that were held.
     - frozen in the ECO's sign-off (its layers and nets_rerouted), and the
       splice check
   * - R24
     - The plan changed ``rtl/`` for release 1.2, which breaks the rebuild
       and the sign-off of release 1.1, because its netlists, equivalence
       and testbench read the same sources.
     - serious
     - ``rtl/`` and ``tb/`` stay at release 1.1. The changes are patches in
       ``eco/`` applied with no fuzz to a copy under the build folder, and
       release 1.2 has a sign-off configuration of its own. Release 2.0
       takes the changes into ``rtl/`` and ``tb/`` and removes ``eco/``
       (R29).
     - ``make signoff`` from a clean checkout, which judges release 1.1 and
       the ECO, and CI running the ECO configuration's testbench and
       mutants
   * - R25
     - The plan changed only the IDCODE, which a driver does not read. A
       driver can then tell release 1.2 from release 1.1 only by the
       unmapped access that it must avoid.
     - moderate
     - The low byte of ``ID`` becomes '1' (0x534D5531), as well as the
       IDCODE's version field. Release 2.0 has revision 2 in its RTL
       (0x534D5532, IDCODE 0x2534D001).
     - register_errors, which reads ``ID`` over AXI4-Lite, and from release
       2.0 the start-up check of every testbench run (R27)
   * - R26
     - The plan took the read data's clock gate to open only on an accepted
       read. Synthesis gates it on a valid read address and keeps a hold
       select for the rest, so a response register on that leaf without the
       select would load while a read address waits unaccepted, and change
       the response of a read still waiting for ``s_axil_rready``.
     - moderate
     - The patch holds the register through a hold gate on the inverted
       address-ready net, as the read data flops are held.
     - equiv and rtl in the ECO's sign-off
   * - R27
     - Every testbench run compares the IDCODE at start-up and ``ID`` with
       fixed constants. The faster speed grade has other scan chains and so
       needs a new IDCODE version, and a bench locked with version 2 would
       fail on it. A locked bench with fixed revision constants therefore
       cannot judge a later layout.
     - serious
     - The bench checks the fixed fields of ``ID`` and the IDCODE exactly
       and takes the revision digit and the IDCODE version from its command
       line, with release 2.0's values as the default. A run given a wrong
       value is seen to fail.
     - the start-up check of every testbench run, and the bad-revision run
       (``make bench-revision-bad``, run 29)
   * - R28
     - A spare flop sits on a chain of the domain whose flops are nearest.
       A fix that needs it on another clock, the TAP's included, would leave
       it on a chain of the old domain, which would then shift through a
       flop of another clock. A spare flop chained in one domain could
       therefore not serve a fix in another.
     - serious
     - A fix that changes a spare flop's clock moves it by metal alone into
       a nearby chain of the new domain. The scan pins of its two neighbours
       are joined, and a link of the new chain is opened and routed through
       it. A spare taken into the TAP only leaves its chain. The scan shift
       test expects the new lengths of both chains.
     - the specification's Spare cells section, and the scan shift
       simulation on the final netlists (runs 30 and 31)
   * - R29
     - Release 2.0's RTL holds release 1.2's change, so ``eco/`` goes.
       Removed alone, it would leave the ECO's sign-off configuration, its
       design file and their CI, sign-off and script targets pointing at a
       patched copy that can no longer be made, as checks and targets that
       read nothing.
     - serious
     - The patches, the ECO's configuration and design file, and their CI,
       sign-off and script targets leave the main line in one commit.
       Releases 1.0 to 1.2.1 build from their own commits and tags. The
       failure of each new case on release 1.2 is a run recorded from
       release 1.2's commit (run 29), not a target on the main line. The
       ECO stage's scripts stay in the flow with their bad-input checks.
     - CI and ``make signoff`` on a clean checkout
   * - R30
     - The bench counts every wait in cycles of the clock that sets it, so
       that it follows the core period given on its command line. A reset
       pulse shorter than a period, placed between two edges (R6), would
       then become a whole number of cycles, and the short-reset cases
       would be lost.
     - serious
     - Each such offset is a fixed fraction of the period of the clock
       whose edges it falls between, clear of either edge. A run at 117 MHz
       is compared case by case with release 1.2's bench (run 29).
     - the reset cases of the testbench (reset_core, reset_pix and
       reset_axil_tap), and the comparison run (run 29)
