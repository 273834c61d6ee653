Cornerstone-SMU verification plan
=================================

The matcher is checked against a reference model by one self-checking
testbench of the top level, ``smu_tb``, which is written from the
specification and not from the RTL. The sign-off command then checks the
RTL, the netlists and the layouts of both levels, and a few scripts of the
project's own measure the targets that the command does not.

Reference model and cases
-------------------------

``model/smu_model.py`` computes, bit for bit, what the matcher sends for a
list of keypoint records. It sorts the records into bands and applies the
range, order and full drop rules, deals them to the partitions, runs the
keep-best update, the merge, the ratio test and the cross-check, and refines
each match by the SAD, the border test and the parabola fit. It also
estimates each band's matching cycles from the scan and load counts.
``model/make_cases.py`` builds the cases from fixed seeds and writes each of
them to ``tests/cases/NAME/``. Run it again whenever the model changes, and
commit the cases with it:

.. code-block:: sh

   python3 model/make_cases.py            # all cases, with the workload's band cycles
   python3 model/make_cases.py --work     # the matching work of every band

The expected results assume that no band overruns and that no record is
dropped for its timing. Runs that test those effects check counters and flags
instead.

========================= =====================================================
file                      content, one value a line in hexadecimal
========================= =====================================================
``params.hex``            14 words: ``FRAME_HEIGHT``, ``DISP_MIN``, ``DISP_MAX``,
                          ``RATIO``, pixel seed s, pixel shift k, frames sent,
                          records, expected outputs, and the expected
                          ``KP_ACCEPTED``, ``KP_DROPPED_RANGE``,
                          ``KP_DROPPED_LATE``, ``KP_DROPPED_FULL`` and
                          ``MATCHES``
``records.hex``           292 bits a record, the frame index f in bits 291:288
                          and ``kp_data`` below, in send order
``expected.hex``          68 bits an output, ``m_axis_tlast`` in bit 64 and
                          ``m_axis_tdata`` below, in output order
========================= =====================================================

Both cameras send the same image in every frame. With 32-bit unsigned
arithmetic:

* L(x, y) = (x² + 3y² + 5xy + 11x + 7y + 13s) mod 256
* R(x, y) = L(x + k, y) when x + k <= 1279, and (x + 2y + s) mod 256 otherwise

The testbench drives both cameras on ``clk_pix`` from one timeline. A line
is 1,280 valid pixels and then 20 idle cycles, and frames are separated by 8
idle line times. In the window_ratio and one_right runs each line goes on for
one or three pixels past column 1279, which the matcher must ignore. A camera
can pause before a row and then trails the timeline, and it drops the same
number of idle pixel times from the vertical blanking that follows. The
testbench sends the records in file order at up to one a cycle, each no
earlier than the start of row 4 x min(B, H/4 - 1) of frame f on the
timeline, where B is the record's band. Only in the frame_boundary run does
it send records of band 0 during the blanking before their frame.

================== ============================================================
case               content
================== ============================================================
workload           four full bands of 256 left and 256 right keypoints, most
                   of them true pairs at the pixel shift
partial            four bands of 64 left and 64 right keypoints
idle               no records
frame_boundary     two frames of 24 rows, keypoints on the first and last rows
                   and columns, the last bands of frame 0, and band 0 of
                   frame 1 sent in blanking
one_right          one to four rights a band for 5 to 25 lefts, each closer
                   than the lefts before it, with ties
drops              out-of-range x and y, more than 256 lefts and rights in a
                   band, and records of earlier bands among later ones
window_ratio       a narrowed window and ratio, pairs at and just past the
                   window edges and the ratio limit, rights beyond every
                   window, and equal distances within one partition
border_sad         pairs within five columns of either image edge, and pairs
                   whose fit comes out at exactly -8 or +8
================== ============================================================

Testbench runs
--------------

The testbench has twelve runs, each chosen by ``+test=NAME``. Every run
resets all four domains, programs the registers it needs, and prints its
progress as it goes. It ends with ``BENCH PASS``, or with ``BENCH FAIL`` and
the first mismatch, and a watchdog ends a run that hangs. In every run the
testbench checks that:

* each record on ``m_axis_tdata`` and ``m_axis_tlast`` equals the next
  expected output, when the run has a case,
* a record stays unchanged while ``m_axis_tvalid`` is high and
  ``m_axis_tready`` low,
* no transfer is accepted on a port while the logic behind it is in reset,
* the counters and ``STATUS`` read back at the end equal the case's figures
  or the run's own count,
* every register access is answered OKAY inside the register map (byte
  offsets 0x000 to 0x040) and SLVERR outside it (0x044 to 0xFFC), and bit 0
  of ``s_axil_bresp`` and ``s_axil_rresp`` is low in every ``clk_axil``
  cycle,
* ``ID`` and the IDCODE read after reset carry the revision under test (see
  Revision under test),
* ``kp_ready``, once high after a core reset, stays high until the first
  record is taken. The keypoint input holds no record until then, and
  ``kp_ready`` falls only once its skid register fills (Cornerstone-SMU
  interface, Keypoint stream). In the bist run the rule ends at the first
  BIST request, whose test hold lowers ``kp_ready``.

The sign-off's testbench may not reach inside the design, so the rule that
no partition reads an entry of its entry SRAM while a write to that entry is
pending is checked by ``make entry-rule``, which runs all twelve runs on the
RTL with a checker bound to each ``smu_partition``. The checker watches the
pins of the entry SRAM's port logic and the pending entry words in the
record buffers, which the netlists flatten. CI runs it on every landing.

=================== ============== ============================================
run                 case           what it checks beyond that
=================== ============== ============================================
workload            workload       Full bands with the next band's records at
                                   one a cycle, and some records of every
                                   band taken in the cycle after another.
                                   Prints ``BAND_CYCLES_MAX`` and the
                                   comparator count as figures, and gives
                                   the full-load activity for power.
partial             partial        The partial-load results, and the activity
                                   for the partial power ratio.
idle                idle           Clocks and pixel streams running with no
                                   records. No output and no keypoint or
                                   match count, and the idle activity. The
                                   design files add ``+register_errors``,
                                   which runs the register error cases after
                                   the run's own checks.
backpressure        partial        A sink that holds ``m_axis_tready`` low in
                                   random stretches, then long enough to
                                   overrun a band: overrun flags,
                                   ``OVERRUNS``, ``STATUS.OVERRUN``,
                                   ``STATUS.MATCHING`` and ``irq``.
frame_boundary      frame_boundary The last two bands of a frame finishing
                                   in the next frame's first rows, band 0
                                   records in blanking, a stale record of
                                   the last band in blanking, border flags,
                                   a frame cut two rows short (flush flags,
                                   ``RESYNC``), then a frame cut short by
                                   the right camera after the left one has
                                   started the next.
one_right           one_right,     The deciding left in a band's last group,
                    border_sad     ties, one camera ahead by the blanking and
                                   300 pixel times at each frame end (the
                                   left into frame 1, the right into frame
                                   2), then right keypoints at the image
                                   columns that the three SAD windows reach.
drops               drops          Each drop rule and its counter,
                                   ``STATUS.DROP`` and ``irq``, and a record
                                   that the testbench adds more than two
                                   bands ahead of the pixels.
window_ratio        window_ratio   Window and ratio writes during matching,
                                   each band matching the model under exactly
                                   one of the two settings, and the register
                                   rules (strobes, a read and a write in one
                                   cycle, unmapped addresses, a clear in the
                                   cycle of an event, ``FRAME_HEIGHT``
                                   writes of 0 and above 80).
reset_core          none           A ``rst_core_n`` pulse of three eighths of
                                   a core period in mid-line, ``kp_valid``
                                   offered in the first cycle after release,
                                   discarding until the next start of frame,
                                   registers kept, then a clean frame.
reset_pix           none           A ``rst_pix_n`` pulse of 0.12 pixel
                                   periods in mid-line, flush of the bands in
                                   flight, a second pulse while the matcher
                                   waits for the next start of frame,
                                   ``RESYNC``, ``LINES_DISCARDED``, then a
                                   clean frame.
reset_axil_tap      none           A ``rst_axil_n`` pulse of half a core
                                   period in mid-band (registers and ``irq``
                                   back to reset, matching goes on with the
                                   band's copy), an access in the first cycle
                                   after release, then a ``jtag_trst_n`` pulse
                                   with the TAP in Shift-DR and IDCODE loaded
                                   from the first TCK edge after release.
bist                none           Band 0 filled with 16 lefts and 256 rights
                                   inside their windows, and a BIST request
                                   through the TAP while band 1 arrives and
                                   every partition scans band 0's rights:
                                   the test hold, all 20 macros done without
                                   a fail in ``BIST_STATUS`` within 5,300
                                   cycles of the request, then runs with a
                                   read fault on port A of one entry SRAM and
                                   on port B of all four, requests withdrawn
                                   by ``jtag_trst_n`` one and two cycles into
                                   the hold, a run cut by ``jtag_trst_n``
                                   2,304 cycles into its hold, before port B
                                   of the entry SRAMs starts, and runs cut in
                                   port B's march 3,700 cycles into their
                                   holds by ``BIST_CTRL`` 0 and by
                                   ``jtag_trst_n``. A new request after each
                                   cut must pass with no fail bit. Then the
                                   hold ends and a clean frame follows the
                                   next start of frame.
=================== ============== ============================================

The workload, partial, drops and one_right runs also read ``IRQ_ENABLE`` in
full beside each new value of ``BAND_CYCLES_LAST`` while their bands are
matched, so that no bit of one register shows in the read of the other.

Every case lowers the frame height to 24 or 36 rows, so that the twelve
runs finish within 40 seconds together on the RTL. Gate-level
simulation and the mutants repeat them many times.

The workload run prints ``FIGURE band_cycles`` and
``FIGURE comparators``. The sign-off goal scales the largest band_cycles to six
comparators (measured cycles x C / 6) and holds it to the limit of 13,000.

Clocks and resets
~~~~~~~~~~~~~~~~~

The testbench takes the core period from ``+period_ns``, which the sign-off
command adds to every run, and rounds it to whole picoseconds. The other
clocks follow it, so that the bench judges a faster speed grade unchanged:

============ ====================== ==========================================
clock        period                 phase
============ ====================== ==========================================
``clk_core`` ``+period_ns``         first rising edge at 2 ns
``clk_axil`` two core periods       rising edges on core rising edges
``clk_pix``  three core periods     first rising edge at 10.621 ns, a start
                                    that no period ties to the core edges
``jtag_tck`` 40 ns                  runs only while the TAP is stepped
============ ====================== ==========================================

``jtag_tck`` keeps its own 40 ns period at every core period, because that
is the test clock's constraint and the TAP is not timed against
``clk_core``. Band times, the band-overrun check and every wait that counts
transfers are counted in the clocks that set them (core cycles, pixel times
and line slots), never in nanoseconds. Only the watchdog's limits are times,
and they are derived from the pixel period.

Every reset release and every short reset pulse is placed at a fixed
fraction of the period of the clock whose edges it sits between, clear of
both edges of that clock, and never as a count of whole clocks (review row
R30 of the Cornerstone-SMU design review):

======================== ============ =========================================
reset                    clock        placement, as a fraction of its period
======================== ============ =========================================
``rst_pix_n`` release    ``clk_pix``  0.25 after a rising edge, two pixel
                                      clocks into the run
``rst_core_n`` release   ``clk_core`` 0.25 after the next rising edge
``rst_axil_n`` release   ``clk_axil`` 0.125 after the next rising edge
``jtag_trst_n`` release  ``jtag_tck`` 0.25 after a falling edge
``rst_core_n`` pulse     ``clk_core`` from 0.25 to 0.625 (reset_core), and
                                      asserted and released at 0.25 around
                                      the accesses of register_errors
``rst_pix_n`` pulse      ``clk_pix``  from 0.2 to 0.32, shorter than a core
                                      period (reset_pix)
``rst_axil_n`` pulse     ``clk_axil`` from 0.125 to 0.375, half a core period
                                      (reset_axil_tap, register_errors)
``jtag_trst_n`` pulse    ``jtag_tck`` from 0.125 to 0.375 after a falling
                                      edge, TMS low (reset_axil_tap,
                                      register_errors)
``jtag_trst_n`` pulse    ``clk_core`` from 0.25 to 0.75 after the core edge
                                      that ends a BIST request (bist)
======================== ============ =========================================

A TRST pulse that ends a BIST request sits between core edges, because the
cycle of the hold in which it acts is counted on the core clock. The other
TRST pulses sit between a falling and the next rising TCK edge, so that no
falling edge finds the TAP in Test-Logic-Reset and the instruction after
the pulse is the one that TRST alone selected.

Revision under test
~~~~~~~~~~~~~~~~~~~

The testbench and the four-state test check the fields of ``ID`` and of the
IDCODE that no revision changes exactly, and take the revision from the
command line (review row R27 of the Cornerstone-SMU design review):

==================== =========== =============================================
field                bits        expected
==================== =========== =============================================
``ID`` fixed field   31:4        0x534D553
``ID`` revision      3:0         ``+revision=N``, 2 by default
IDCODE version       31:28       ``+idcode_version=N``, 3 by default
IDCODE part number   27:12       0x534D
IDCODE manufacturer  11:1        0x000
IDCODE bit 0         0           1
==================== =========== =============================================

The defaults are release 2.1's, which reads ``ID`` as 0x534D5532 and the
IDCODE as 0x3534D001. A failing read names each field that differs, for
example ``ID reads 534d5531 after reset: revision 1, expected 2``.
``make bench-revision-bad`` runs register_errors and the four-state test on
the RTL with ``+revision=1 +idcode_version=1`` and passes only when both
fail with the messages of the revision and version fields. It runs in
``make ci``.

Keypoint input rate
~~~~~~~~~~~~~~~~~~~

The records and results of a run do not show how fast the keypoint input
takes records, so two checks watch ``kp_ready`` itself. The rule above
holds it high from a core reset to the first record taken, in all twelve
runs. The workload offers each band's records back to back, as a detector
may send them at one a cycle (Cornerstone-SMU integration guide, Keypoints
and frames), and fails a band none of whose records was taken in the cycle
after another; on the RTL 386 of each band's 512 are (run 37). ``+kp_empty_rule=0``
turns the first rule off, so that the second can be seen to fail alone.
``make kp-ready-bad`` computes the ready flop of ``smu_kp_input`` as
``!(skid_valid_next || kp_ready || capture_kept)``, which lowers
``kp_ready`` in every other cycle and takes at most one record in two with
the same records and results, and passes only when the idle run fails on
the first rule and the workload, with that rule off, on the second. It
runs in ``make ci``.

Project scripts
---------------

These scripts cover what the sign-off command does not measure. Each prints
what it checks as it runs and fails when its check cannot run.

====================== ====================================================
script                 what it checks
====================== ====================================================
scan shift simulation  On the final netlists of both levels, in shift mode,
                       a pattern shifted through each of the 16 chains
                       (chains 0 to 7 through the partitions, two each,
                       on ``scan_in[2p+1:2p]`` for partition p) comes out
                       of its ``scan_out`` after the chain's length.
four-state simulation  A short run in four states from power-up in which no
                       valid, ready, last or interrupt output is unknown
                       after the resets have acted.
flat timing            Both levels' final netlists and the parasitics
                       extracted from their final DEFs, linked flat and
                       timed in both modes at the slow and fast corners, so
                       that paths across the partition boundary and the
                       ``clk_axil`` to ``clk_core`` paths are seen in full.
clock tree check       Mean clock arrival at the top's registers, inside
                       the partitions and at ``clk_axil``'s registers, at
                       both corners. The partitions' registers and
                       ``clk_axil`` must stand within 0.2 ns of ``clk_core``
                       at the top's registers.
BIST on final netlists The BIST run through the TAP on both final netlists:
                       all 20 macros pass, faults planted on both ports of
                       the two-port macros give exactly the expected fail
                       bits, and an unannounced stuck bit fails the bench.
power ratios           Standard-cell power of the routed netlists with the
                       activity of the idle and partial runs, over that of
                       the workload run: at most 15% idle and 40% partial.
                       The window is one band time from row 8 of frame 0,
                       found on the RTL and checked on the netlists, and
                       every cell pin must carry simulated activity.
gated-flop count       At least 90% of the flops of both levels behind a
                       clock gate, each partition's flops counted four
                       times.
entry rule bad input   The one_right run on the RTL, with a read of a
                       left entry sent to partition 0 in the cycle of its
                       result write (``tests/entry_rule``), must fail on
                       the entry rule in the simulator and in Verilator.
                       A read of an entry whose keypoint word waits in
                       the second record buffer must fail it in the
                       simulator.
floorplan check        In CI, on the placed design and the flow settings:
                       52% utilization of the partition, the macro halos,
                       pin sides, macro orientations, scan chains within
                       one clock domain, and routing layers. The special
                       wiring of ``VDD`` and ``VSS`` must lie on exactly
                       the layers of the level's ``SMU_GRID`` setting, with
                       Metal1 rails and straps of both rails in their
                       direction. Metal5 straps must cross each supply pin
                       shape of the SRAMs on its own rail. In the
                       partition, points every 50 um along the centre of
                       each row, clear of the macros and their halos and
                       of the last 40 um at either end of the row, must
                       each have a Metal5 strap of both rails within 80 um.
                       At the top, TopMetal2 carries six taps of each rail
                       in from the die edges. A line of the special nets
                       that cannot be read fails. The layout in
                       ``tests/cases/bad_floorplan``, whose grid has no
                       Metal5 over the logic, must fail.
mutant probe           Each survivor of the top's mutant check made on the
                       RTL and simulated beside the unchanged design in
                       the twelve runs and four stress runs. No output port
                       and no register that a read returns may differ. A
                       mutant that the testbench catches must fail it.
partition hold         The bist run with a checker bound to each
                       partition's pins: ``res_busy`` stays high one cycle
                       into a BIST hold that meets a scan or result write
                       and no longer, and the valid, busy and data outputs
                       after the hold keep the partition's rule. Partition
                       2's ``res_busy`` with the hold term forced back must
                       fail it.
revision bad input     register_errors and the four-state test, told to
                       expect revision 1 and IDCODE version 1, must fail on
                       the revision and version fields.
partition-edge check   The merged GDS of the top, flat along every
                       partition edge, holds no shape under a layer's
                       minimum area. A generated bad GDS must fail.
spare cell count       Each level's final layout holds spare clusters, and
                       every cluster holds exactly the specification's mix.
                       A layout whose cluster lacks its XOR must fail.
layout digests         The SHA-256 of both levels' final DEF and GDS, the
                       GDS with its write times cleared. A GDS cut short
                       must fail.
====================== ====================================================

Sign-off
--------

The sign-off command is configured in ``signoff/smu_partition.toml`` for the
partition and ``signoff/smu.toml`` for the top. It checks the testbench on
the RTL and the netlists, coverage and mutants, equivalence, the
clock-domain crossings, timing in both modes at the slow and fast corners
with extracted parasitics, the electrical limits, placement, routing,
antennas, the power grid, static IR drop, DRC and LVS. At the top it also
checks that each partition passed its own run and that the worst band's
cycles meet the goal.

CI runs on every landing:

* ``signoff run signoff/smu.toml --only lock,design,bench``, with mutants
  from the first landing whose testbench passes and coverage from RTL freeze,
* ``signoff run signoff/NAME.toml --early FILE`` on each level, with its
  placed DEF or else its synthesized netlist,
* the flow of the partition through global placement, whose layout must
  meet the functional constraints with no unconstrained endpoint, the
  macro rules and the supply connections, then an equivalence proof of its
  last netlist against the RTL,
* the floorplan check.

The timer prints nothing when every endpoint is constrained, so an empty
report passes only over a netlist that has endpoints, and a report that
cannot be read fails. The constraints in
``tests/cases/unconstrained_endpoint`` leave ``kw_credit`` without an output
delay and must fail the flow check with one unconstrained endpoint
(``make check-stage-bad``).

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the project scripts. It runs outside CI.
A check that is not met yet stands in ``signoff/pending`` with its figure.

Surviving mutants
-----------------

The sign-off's mutant check draws 30 mutants over the top and 20 more in its
control logic, and the testbench must catch 26 and 14 of them. On release
2.0's RTL four survive, three of the whole draw and one of the control draw
(27 of 30 and 19 of 20 caught, runs/29_release_2_0_function.rst), and none
of them can be seen at a port or in a register that a read returns. They
keep the numbers and changes of run 18's draw. Run 18's survivors 9, 107 and
108 (the hold term of ``res_busy``, and the resets of ``wr_camera`` and
``lbc_start_q``, review items R18 to R20) went with the logic that they
changed, and the draw puts other mutants at those numbers, which the
testbench catches. An edit elsewhere in the RTL can renumber the draw, so
each change is given in full.

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - id
     - change
     - why no port or readable register shows it
   * - 15
     - ``A_REN`` of right strip bank 1 held at 1 (``~write`` in
       ``smu_sram_512x64``)
     - In a pixel write to the bank the macro then writes the word through
       to its output. ``smu_sad`` reads the ring only in cycles without a
       pixel write (``issue`` needs ``~ring_write_busy``), and a slice fills
       its right row from its capture only in the cycle after a read
       (``b_valid``). The written-through word reaches ``right_capture`` but
       never ``right_row``. BIST reads use the macro's BIST pins, which
       ``A_REN`` does not reach.
   * - 26
     - bit 0 of the right pixel FIFO's read pointer after its synchronizer
       into ``clk_pix`` stuck at 0 (``smu_async_fifo``)
     - The pointer feeds only the full flag, which then compares against a
       pointer one word off and can change only with seven or more words
       counted by the write side. The core side pops each word within a few
       cycles. The write side counted at most 2 words in the twelve runs,
       and 3 with a word in every pixel clock on both cameras, the densest
       input that the pixel ports allow (run 18).
   * - 28
     - ``stage1`` of the FIFOs' core-side reset synchronizer stuck at 1
       (``smu_pixel_in``)
     - The FIFOs' read sides, ``fifo_core_alive`` and ``pixel_side_ready``
       leave reset one core cycle earlier. The write sides leave the same
       reset two ``clk_pix`` edges after it, so no word is written while a
       read side would still be in reset. An earlier ``pixel_side_ready``
       only arms ``reset_seen``. That adds a reset event when a second pixel
       reset starts within the cycle gained, and the event finds the frame
       already out of sync and both cameras waiting, as the first reset left
       them (stress run).
   * - 104
     - ``step_valid`` inverted as the condition that steps ``step_copy`` of
       bank column 3 (``smu_sad``)
     - ``step_copy`` then holds 0 through the three steps of a row, so
       ``shift[3]`` is also high in step 2 and slice 3 shifts its right
       window once more after the last compute. Only ``c_copy`` sets
       ``step_valid``, and ``copy`` wins over ``shift`` in the slice, so the
       window is reloaded before the next step 0 and the extra shift never
       reaches ``pair`` or ``sum``. The ``step_copy != 2'd2`` term only saves
       the toggling of that shift.

The partition's draw, which the sign-off makes on the partition's RTL and
judges with the same testbench through ``u_partition_0``, leaves the same
five survivors on release 2.1's RTL (run 36) as on release 2.0's (run 29)
and after the entry bypass was removed (run 17), with 28 of 30 and 17 of 20
caught. A mutant's number depends on how many drawn before it the check
replaces, as set aside or proved: run 37's draw, on the same RTL, numbers
two of the five 97 and 104, as release 2.0's did, and run 36's numbered
them 96 and 103. The changes are the same.

======= ====== ============================================== =========================================
draw    id     change                                         why no run shows it
======= ====== ============================================== =========================================
all     1      the hold term of the right SRAM's scan read    a read in the first held cycle reaches
                                                              only the scan, which the hold has stopped
all     23     ``ent_rd_data`` never reset                    the top reads it only with its valid
control 91     ``ent_rd_data`` loaded in every cycle, not     the top reads it only with its valid
               only with a read's response
control 97     the window and right count captured every      the top holds them from a band's first
               cycle                                          ``lbc_start`` to the end of its last scan
control 104    the BIST done and fail cleared a cycle into    the top freezes the status when the last
               the report                                     macro reports, and the four partitions
                                                              report last, in the same cycle
======= ====== ============================================== =========================================

Number 91 breaks the partition's rule that ``ent_rd_data`` keeps its last
value after a BIST run. ``make partition-hold`` compares ``ent_rd_data``
over every BIST hold at the partition's pins, and a force that loads it in
every cycle of partition 0, as the mutant does, fails that check three times
(runs/29_release_2_0_function.rst). The sign-off's mutant check runs only
the sign-off's testbench, which may not watch the partition's pins, so 91
stays a listed survivor there.

``make mutant-probe`` backs each reason with a simulation. The probe in
``tests/mutant_probe`` makes each survivor on the RTL, by a force on the
changed node, or for a stuck term, a changed condition or a lost reset by a
shadow register forced onto the node. Every run is simulated once unchanged and once with
each survivor. The probe samples the output ports and every register that a
read returns on each falling edge of ``clk_core``, TDO on each rising edge
of ``jtag_tck``, and for each survivor the nodes next to its change and
those where its effect must stop. The target fails when a port or register
sample differs. Four stress runs reach what no testbench run reaches, which
is a word in every pixel clock on both cameras from row 2 to row 10, a BIST
request while partition 2 scans, a core reset pulse just after
``lbc_start`` reaches partition 1, and a second pixel reset pulse three core
edges after the first. They break the testbench's own checks, so only the
comparison counts in them. ``make mutant-probe-bad`` runs mutant 97
(``kw_valid_q`` of partition 3 stuck at 1), which the testbench catches, and
the comparison must fail on it. The probe runs outside CI, in about two
minutes with ``-j 4``. From release 2.0 it makes the top's four survivors
(15, 26, 28 and 104) and the two stress runs on them, and passes on
release 2.0 (run 33) and release 2.1 (run 36).
Its cases for run 18's survivors 9, 107 and 108, whose logic release 2.0
removed, stay in its testbench and are no longer run.

Register error cases
--------------------

An access outside the register map is answered with SLVERR, which release
1.2 brought as a metal-only ECO and release 2.0 carries in its RTL. The
testbench checks the response of every access against the register map:
OKAY (2'b00) at byte offsets 0x000 to 0x040 and SLVERR (2'b10) from 0x044 to
0xFFC. The unmapped accesses that the other runs make (0x044, 0x100 and
0xFFC) expect SLVERR. Bit 0 of ``s_axil_bresp`` and ``s_axil_rresp`` must be
low in every ``clk_axil`` cycle. The rest of a response is checked only with
its valid, because the interface gives it no value otherwise.

The new cases form the run ``register_errors``. The sign-off command takes
twelve runs at most, so the design file runs them after the idle run's own
checks, as ``+test=idle +register_errors``. ``+test=register_errors`` runs
them alone after the usual start-up, in about 20 us of simulated time.

=================== ============================================================
case                what it checks
=================== ============================================================
ID                  ``ID`` reads the revision under test with OKAY, before and
                    after a write to it.
mapped registers    All 17 mapped registers answer a read with OKAY. Writes to
                    ``COMPARATORS`` (read-only), ``STATUS`` and ``FRAMES``
                    (cleared by a write) answer OKAY.
unmapped addresses  Writes and reads at 0x044 and 0xFFC, and at 0x048, 0x07C
                    and each address bit above the map set alone (0x080 to
                    0x800), in all three write orders, each followed by a read
                    of ``FRAMES`` at 0x040. They answer SLVERR and read zero,
                    and 0x040 answers OKAY. The settings are first moved away
                    from their reset values and an out-of-range record sets
                    ``KP_DROPPED_RANGE`` and ``STATUS.DROP``, and every mapped
                    register must read as before afterwards. With ``bready``
                    or ``rready`` held low for three cycles and the address
                    bus moved to an address of the other kind, the response
                    and the data must hold still.
read beside write   A read and a write taken in one cycle, the read with the
                    write's data and then with its address. An unmapped read
                    beside a ``RATIO`` write gets SLVERR with zero and the
                    write OKAY, and ``RATIO`` takes the new value. A ``RATIO``
                    read beside an unmapped write gets OKAY with its value and
                    the write SLVERR. A read taken in any other cycle fails.
register reset      An unmapped read and write presented in the first
                    ``clk_axil`` cycle after ``rst_axil_n`` is released, after
                    mapped accesses, answer SLVERR. Mapped ones after unmapped
                    ones answer OKAY.
core reset          An unmapped read and write while ``rst_core_n`` alone is
                    low answer SLVERR, and ``ID`` and ``RATIO`` read back with
                    OKAY.
IDCODE              The data register shifts out the IDCODE under test after
                    a ``jtag_trst_n`` pulse between a falling and a rising
                    TCK edge, so that no edge in Test-Logic-Reset selects the
                    IDCODE, and after Test-Logic-Reset entered with TMS high.
                    BYPASS is loaded and checked before each.
=================== ============================================================

These cases failed on release 1.1's RTL, each with its own message, when
they were written for release 1.2 (runs/23_eco_change_and_tests.rst). On
release 1.2's RTL the testbench fails only on the revision
(runs/29_release_2_0_function.rst).

Because release 1.2's mutant draw missed the response logic, 16 edits of it
were made by hand in a scratch copy of that RTL and each was run once with
``+test=register_errors`` in the simulator. Thirteen fail the run, among
them the compare at 0x010 made inclusive, an address bit dropped from the
decode, the read response loaded in every cycle, the write response taken
from the live write address, bit 0 of the read response set, TRST selecting
BYPASS and Test-Logic-Reset keeping the old instruction. Three pass. The
write response without its ``s_axil_bvalid`` gate and the read response
register without its reset change a response only while its valid is low,
which the interface gives no value and the testbench does not check, so a
mutant there would survive. The third, a read response gated with
``s_axil_rvalid``, is a correct design. These edits were not kept, so the
probe cannot be rerun; the four-state simulation, which would see an unknown
response after reset, was not run on them.

Release 2.0 cases
-----------------

Release 2.0 takes three proposals of the design review into its RTL: the
pixel tracker's ``wr_camera``, ``wr_bank`` and ``wr_addr`` are loaded without
a reset (R18), the partition's ``lbc_start_q`` is captured without a reset
(R19), and the ``!hold`` term of the partition's ``res_busy`` is gone (R20).

``res_busy`` now falls one cycle later when a BIST hold begins while the
partition scans or has a result write pending. No port of the top shows
this, because the top's test hold covers the partition's hold and the group
control does not read ``res_busy`` in it. The testbench may not reach inside
the design, so ``make partition-hold`` runs the bist run with a checker bound
to each ``smu_partition`` that watches its pins:

* at the edge after the one that takes ``bist_start``, ``res_busy`` must
  still be high exactly when a scan or result write was pending before it,
  and it must be low one edge later,
* when the partition's hold ends, ``bist_done``, ``kw_credit``,
  ``lrd_data_valid``, ``res_valid``, ``res_busy`` and ``ent_rd_data_valid``
  are low, and ``res_data``, ``lrd_data``, ``lrd_x`` and ``ent_rd_data`` hold
  the values that they had in the first cycle of the hold, which is the
  partition's rule for the end of a BIST run.

The bist run fills band 0 with 16 lefts and 256 rights inside their windows,
so that every partition scans 64 rights a group when the first request
arrives. The target fails unless at least one partition shows the late fall.
``make partition-hold-bad`` puts the hold term back on partition 2's
``res_busy`` by a force and must fail on it. Both targets run in ``make ci``.

The registers of R18 and R19 reach no port, which is the review's finding,
so they have no failing case. The four-state simulation checks that leaving
them without a reset makes no output unknown after the resets have acted.

How to run
----------

.. code-block:: sh

   python3 model/make_cases.py
   make ci
   make four-state four-state-bad
   make scan-shift scan-shift-bad
   make bist-final bist-final-fault bist-final-bad
   make flat-timing flat-timing-bad clock-tree clock-tree-bad
   make power power-bad gated-flops gated-flops-bad
   make entry-rule-bad
   make bench-revision-bad kp-ready-bad partition-hold partition-hold-bad
   make -j 2 mutant-probe mutant-probe-bad
   make signoff

Release 1.2's checks run from its own commit, with ``make eco-sources``
and ``make eco-bench-bad`` there.

``make ci`` is the command that CI runs. While you work on one run, start it
alone in the simulator with its ``+test=NAME``. To judge another speed grade,
give the core period as ``+period_ns=N`` (for example ``+period_ns=7.692``),
and ``make partition-hold PERIOD_NS=N`` for the partition's hold rules. The bench check of the
sign-off command runs all twelve in Verilator, so keep the testbench running
there too.

Status
------

================================ =============================================
item                             state
================================ =============================================
reference model, case generator  written, in CI
cases in ``tests/cases``         generated, held to the generator in CI
testbench ``smu_tb``             twelve runs, all pass on the RTL and the
                                 netlists, in CI
entry rule                       asserted in all twelve runs on the RTL by
                                 ``make entry-rule``, in CI, seen to fail by
                                 ``make entry-rule-bad``
mutants                          both levels pass
mutant probe                     the top's survivors 15, 26, 28 and 104
                                 reach no port or readable register on
                                 release 2.1's RTL (run 36), outside CI,
                                 seen to fail by ``make mutant-probe-bad``
coverage                         both levels pass, in CI
sign-off configuration           both levels written
scan shift simulation            passes on the final netlists
four-state simulation            passes on the RTL and on both final
                                 netlists (run 36)
BIST on final netlists           passes, with its fault and bad-input runs
floorplan check                  written, in CI, seen to fail by
                                 ``make check-floorplan-bad``. Both levels'
                                 final layouts pass it, the grid rules
                                 among them (runs 35 and 36).
flow check after placement       in CI, seen to fail by
                                 ``make check-stage-bad``
flat timing                      passes on the final netlists
clock tree check                 passes on the final layout
power ratios                     partial load 18.7% and idle 9.5% of
                                 full-load cell power, limits 40% and 15%
                                 (run 36)
gated-flop count                 26,861 of 27,403 flops, 98.0%, limit 90%
                                 (run 36)
``make signoff``                 both levels SIGNOFF PASS from a clean
                                 checkout (run 37), and its steps one by
                                 one (run 36)
register error cases             in ``tb/``, after the idle run, pass on
                                 release 2.1's RTL (run 37)
revision arguments               ``+revision`` and ``+idcode_version``, seen
                                 to fail by ``make bench-revision-bad``, in CI
core period                      twelve runs pass at 8.547 ns and 7.692 ns
partition hold (R20)             ``make partition-hold`` passes, seen to fail
                                 by ``make partition-hold-bad``, in CI
keypoint input rate              ``kp_ready`` held high until the first
                                 record in all twelve runs, consecutive takes
                                 in each workload band, seen to fail by
                                 ``make kp-ready-bad``, in CI
================================ =============================================
