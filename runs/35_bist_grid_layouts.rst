Run 35: partition BIST after an ended run, the partition's Metal5 grid, and both levels laid out again
======================================================================================================

Run 35 mends three faults of release 2.0 and lays out both levels again
through the same flow: the partition's BIST engines after an ended run, CI's
check for unconstrained endpoints, and the partition's power grid, which
had no Metal5 straps over its logic. Release 2.0 was first rebuilt from an
empty build folder on this machine (``make THREADS=8 handoff``), and gave
the README's four digests, so its figures below are release 2.0's own. Each
level was built from RTL to GDS and views at ``THREADS=8``, about six
minutes a run.

BIST after an ended run
-----------------------

The partition's BIST controller connected each march engine to its macro
whenever its sequencer was in RUN. Port B's engine of the entry SRAM starts
only after port A has finished, so a run ended during port B's march left
that engine stopped in mid-march with its memory enable set, once the
partition's clock gate closed. The next run woke it as soon as RUN began,
and it wrote the entry SRAM through port B during the new port-A march, so
port A's compares failed. Each engine is now connected only once its own
start has reached it (commit f20d667), as the top's strip BIST already was.

The BIST case of the testbench gains two runs cut 3,700 cycles into their
hold, inside port B's march (which runs from about 2,573 to 5,134 cycles),
one by loading BIST_CTRL with 0 and one by ``jtag_trst_n``, each followed by
a new run that must end with every done bit and no fail bit (commit
9b7f516). The case checks that the cut lies in the second half of a full
run. The only earlier cut, at 2,304 cycles, falls before port B starts. On
the RTL before the fix (commit c5d6ebc) the new runs fail, and with the fix
they pass, with the fault plan of the sign-off's run (``+fault=-ab``) and
without it:

.. code-block:: text

   before the fix, the cut by BIST_CTRL 0
   smu_tb:    336.44 us BIST ended within 5162 core cycles of the request: done fffff, fail 92400
   before the fix, the cut by jtag_trst_n alone
   BENCH FAIL: 336580.986 ns: BIST fail bits 92400, expected 00000 (fault plan -)
   after the fix
   smu_tb:    289.63 us BIST run ended by BIST_CTRL 0 3700 cycles into the hold, in port B's march
   smu_tb:    336.44 us BIST ended within 5162 core cycles of the request: done fffff, fail 00000
   smu_tb:    370.19 us BIST run ended by jtag_trst_n 3700 cycles into the hold, in port B's march
   smu_tb:    417.01 us BIST ended within 5162 core cycles of the request: done fffff, fail 00000
   BENCH PASS

Fail bits 92400 are macros 10, 13, 16 and 19, the four entry SRAMs. The
runs were made in the simulator on the RTL, one case at a time.

CI's endpoint check
-------------------

``flow/check_stage.tcl`` searched the timer's report for the plural form
only, so one unconstrained endpoint passed. It now reads both forms, passes
only on an empty report over a netlist with endpoints, and fails on any
other text. ``make check-stage-bad`` runs it on CI's placed partition with
constraints that drop ``kw_credit``'s output delay, and CI runs it:

.. code-block:: text

   before, bad constraints   check: PASS every endpoint is constrained
   after, good constraints   check: PASS every endpoint is constrained, none of 11435 unconstrained
   after, bad constraints    check: FAIL 1 unconstrained endpoint (1 listed): kw_credit

The partition's Metal5 grid
---------------------------

The partition's grid joined its Metal1 rails straight to the TopMetal1
straps and had Metal5 only over the SRAMs. It now has horizontal Metal5
straps over the logic, 1 um wide, in pairs of one strap of each rail
7.56 um apart, every 105.84 um from y = 69.93 um. Each strap lies midway
between two rows' rails, so that the rails' via stacks to TopMetal1 pass
beside it, and joins only the TopMetal1 straps of its rail. The floorplan
check now holds each level's grid to its layers (``SMU_GRID``), with a
Metal5 strap of each rail within 80 um of every row point outside the
macros, their halos and the last 40 um of the rows, and the hand-written bad
layout fails it.

The straps took some trials, each judged at global route on the RTL with
the BIST fix:

================================================= ======== ======= ======== ========= ===================
partition grid                                    Metal5   Metal3  edges    tightest  total wire at
                                                  capacity demand  over               global route
================================================= ======== ======= ======== ========= ===================
release 2.0, RTL of release 2.0                   293,750  85,420  0        92%       2,333,982 um
release 2.0, RTL with the fix                     293,750  89,928  0        87%       2,391,829 um
1.8 um, alternating, 37.8 um apart                277,700  97,820  3        89%       2,436,943 um
1.8 um, alternating, 75.6 um apart                285,732  95,395  0        89%       2,431,949 um
1.8 um pairs every 151.2 um from y = 32.13 um     284,192  92,771  6        91%       2,391,736 um
1.8 um pairs every 105.84 um from y = 69.93 um    283,443  93,394  1        88%       2,388,278 um
1.0 um pairs every 105.84 um from y = 69.93 um    287,516  92,610  0        88%       2,387,943 um
================================================= ======== ======= ======== ========= ===================

Straps 37.8 um apart pushed horizontal wiring from Metal5 onto Metal3, whose
demand rose 14%, and left three Metal3 edges over capacity at the edges of
the SRAMs. Straps 75.6 um apart routed, but the bottom rows and the rows
beside the SRAMs' halos lay about 90 to 110 um from a strap of one rail. A pair
in the rows just below the SRAMs, where their pins draw the most wires,
left Metal3 and Metal5 edges over there, and 1.8 um straps still one. Straps
taken to the die's edge (``-extend_to_boundary``) made Metal5 supply pins
and left a Metal2 edge over, so they were dropped. Straps end at the
outermost TopMetal1 strap of their rail, within one TopMetal1 pitch of the
core's edge, which is why the check leaves the rows' last 40 um out.

On the final layouts:

.. code-block:: text

   check_floorplan: PASS grid layers: ['Metal1', 'Metal5', 'TopMetal1'], wanted ['Metal1', 'Metal5', 'TopMetal1']
   check_floorplan: PASS grid straps Metal5: VDD 47, VSS 48 straps, 0 not horizontal
   check_floorplan: PASS grid Metal5 over the logic: 4506 points every 50 um along the rows but their last 40 um, VDD 0 without a strap within 80 um, VSS 0 without a strap within 80 um
   check_floorplan: PASS grid straps TopMetal2: VDD 53, VSS 55 straps, 0 not horizontal, VDD 6, VSS 6 taps from the die edge, wanted 6 each

Release 2.0's partition fails the Metal5 rule (VDD 3,788 and VSS 3,732 of
4,506 points without a strap within 80 um).

Post-route repair
-----------------

With the first strap plan, the partition's post-route repair ended 17 ps
short of hold at the slow corner, into the entry SRAM's ``B_DIN[24]``. Hold
repair had padded that path, and the load repair after it sized a driver on
it up. The repair now runs hold repair once more at its end (commit
35ca96f), and the same layout then ended at +0.202 ns (slow) and +0.095 ns
(fast). The stage changes nothing where no hold miss is left.

Flow figures
------------

========================================= ===================== =====================
partition                                 release 2.0           run 35
========================================= ===================== =====================
synthesized cells                         14,434                14,458
final instances with fill                 61,887                61,701
gcell edges over capacity                 0                     0
detailed route wire                       1,874,328 um          1,928,184 um
router violations                         0                     0
setup, hold at global route (slow, fast)  +0.946, +0.105 ns     +1.331, +0.087 ns
post-route ECO                            19 cells              25 cells
setup, final, slow corner                 +1.225 ns             +1.471 ns
hold, final, slow and fast corner         +0.191, +0.079 ns     +0.265, +0.101 ns
spare clusters, farthest flop             13, 243 um            12, 237 um
chains 0 and 1                            2,283 and 2,280       2,282 and 2,280
========================================= ===================== =====================

========================================= ===================== =====================
top                                       release 2.0           run 35
========================================= ===================== =====================
synthesized cells                         40,502                40,559
final instances with fill                 356,475               355,404
gcell edges over capacity                 0                     0
detailed route wire                       5,854,897 um          5,855,922 um
router violations                         0                     1, cleared by the ECO
post-route ECO                            138 cells             256 cells
setup, final, slow corner                 +0.613 ns             +0.755 ns
hold, final, slow and fast corner         +0.249, +0.097 ns     +0.244, +0.099 ns
spare clusters, farthest flop             39, 241 um            40 (35 ``clk_core``,
                                                                5 ``clk_pix``), 250 um
========================================= ===================== =====================

The router left one TopMetal1 spacing violation on the top after its
three rounds; the post-route ECO routes its nets again, and its check
reports none. The post-route ECO of the top by cause:

.. code-block:: text

   eco: 256 cells new, resized, moved or removed, 510 nets to route again
   eco: cause new hold, 175 cells
   eco: cause new load_slew, 8 cells
   eco: cause new max_cap, 72 cells
   eco: cause removed clk_axil_delay, 1 cells
   eco: check 1, 0 nets at fault

The top's signal pins stay where release 2.0 has them (commit 7f0aab3): the
pin placer had moved 243 of the 531 pins of a first top layout of this run,
by up to 1 mm, which would have moved the block's footprint in the SoC. Its
places are now written from release 2.0's final DEF and read before the pin
placer, and all 531 pins of the final layout equal release 2.0's. That
first layout needed 109 ECO cells (32 of them hold buffers) and had 41
spare clusters, the final one 256 (175) and 40.

The placements differ from release 2.0's, so the partition's pins, the
spare clusters and the scan chains differ too. Chain 0 of each partition
is one spare flop shorter, and the top has no spare flop on ``clk_axil``,
since no cluster now lies nearest a ``clk_axil`` flop. The specification
gives a layout with other chains an IDCODE version of its own, so the
IDCODE becomes 0x3534D001 (version 3, commit ed99234). ``ID`` stays
0x534D5532, since nothing that a driver sees has changed.

Latencies in the interface description
--------------------------------------

The latencies that the interface description gives for a row and for
``rst_pix_n`` were read off the RTL and then measured in the simulator by
a monitor module added beside the testbench for these runs and not kept,
over the frame_boundary and reset_pix cases. The bench's pixel clock edge
falls 0.074 ns after a core edge, so each count is the highest that its
path allows without the synchronizer's extra cycle:

.. code-block:: text

   lat_probe: band 5 seen 51.208 ns after the first word (L 670266.361 R 670266.361), 5.991 core periods
   lat_probe: cut_seen 1 in_sync 0 at 439351.988 ns, 28.986 ns after rst_pix_n fell (3.391 core periods)

A row's first word reaches the band control on the sixth core edge after
the pixel clock edge that takes its eighth pixel (23 band changes, all at
5.991 periods), and the falling edge of ``rst_pix_n`` on the fourth. A
synchronizer that resolves one cycle late, and the other camera's word
taken first, each add one cycle, which the description's 5 to 8 and 3 to 5
core cycles include.

Not done here
-------------

The sign-off runs are run 36. A Verilator build of the BIST case alone,
started beside the simulator's runs with the compiler's default
optimization, had not finished after 35 minutes and was stopped; built
again with the project's own Verilator options (``-O0``) it finished in
about two minutes, and the sign-off's bench check, run alone on that tree
(``--only bench``), passed all 18 cases.
