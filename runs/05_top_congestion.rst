Run 05: top routing and the strip band
======================================

The top was synthesized and placed again on the routed partition's views and
taken through the tree and routing. Its first global routing, with the
partition's free fractions of 0.65, 0.5, 0.15, 0.15 and 0.15 on Metal2 to
TopMetal1, did not converge, and its detailed routing was stopped at the
start:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 122361 tracks on 31288 gcell edges, 20336 edges short of tracks.
   [INFO GRT-9038] Overflow: 6260 tracks on 4309 gcell edges, 76 edges short of tracks.

The congestion map put all of it in the north band, east of x = 1,500 um:
along the strip channel, at its east end, and where the band meets the
partition stack and the spine. Two causes were read from the nets there.

* The SAD slices are not under their columns. The placer pulls all four
  towards the reducer in the spine, so the banks' data (``left_row``,
  ``right_capture``, ``left_window``) runs along the channel and then down
  between banks 2 and 3 or over bank 3, where only TopMetal1 runs upright.
* The keypoint, register and test pins were spread over the whole north edge
  east of the partition stack, so 440 pins sat above bank 3 and their wires
  crossed both bank rows (``kp_data``, ``scan_in``, ``scan_out``).

The pins of the spine are now placed east of the strip block, where the
corridor leads them into the spine without crossing a bank. The free
fractions were lowered, because the top uses under a fifth of its tracks and
its overflow was against the reserve alone (GRT-9010: all edges have free
tracks). Regions that held each slice between its banks were tried and
dropped. Synthesis names only a slice's registers after its module, so with
the registers alone in the region the gates between them stayed near the
reducer (placed WNS -4.05 ns). With the gates of each slice's own fan-in
added, the shared SAD control and the top MBIST's reads of the banks missed
by 0.78 ns after the tree (TNS -929.7 ns, 2,058 endpoints). One further try
was discarded, because an editing slip had left the partitions unplaced.

Global routing, judged after repair:

================================================= ============ ================
change                                            overflow     setup WNS, tree
================================================= ============ ================
partition's fractions                             6,260        +0.631 ns
0.3, 0.15, 0.1, 0.1, 0.1 (without repair)          1,160        +0.631 ns
slices held in their columns, fan-in included     not routed   -0.780 ns
all fractions 0.05                                474          +0.631 ns
and the spine's pins east of the strip block      135          +0.253 ns
and no fractions                                  14           +0.253 ns
================================================= ============ ================

The last 14 tracks are on gcells along the lower edge of the right bank row
and at the corner of ``u_partition_0``, which have 0 to 2 tracks. Detailed
routing was started on that result and converged to no violations after
14 minutes (4,459 markers after the first pass). Antenna repair left no
violation, after 2,662 diodes had been put at the partitions' pins.

================================ =================
figure                           routed top
================================ =================
setup WNS, slow                  +0.125 ns
setup WNS, fast                  +1.791 ns
hold WNS, slow                   +0.073 ns
hold WNS, fast                   +0.033 ns
router violations                0
slew and capacitance violations  43
die                              12,011,283 um2
================================ =================

These figures are the flow's own, from its extraction. The sign-off's layout
and timing checks (``--only timing,placement,macros,grid,routing,antenna``,
in ``build/signoff/smu_check1``) read this layout as follows:

============================ ======== ==============================================
check                        verdict  figures
============================ ======== ==============================================
placement, grid, macros      PASS
routing                      PASS     0 router markers, 6,193,772 um of wire
antenna                      PASS
slack, func                  FAIL     setup -0.637 ns slow (13 endpoints), +1.065 typ,
                                      +1.520 fast; hold +0.021 ns fast
slack, shift                 FAIL     setup -2.341 ns slow, ``jtag_tdo`` alone
clocks                       FAIL     clock slew 581.7 ps at 2 flops (150 allowed)
electrical                   FAIL     23 slew and 47 capacitance pins over,
                                      11 ``kp_data`` ports without a buffer
sdc, constrained, exceptions PASS
============================ ======== ==============================================

The func setup miss runs from the right pixel FIFO's ``rd_bin[1]`` to
``A_DIN[8]`` of right bank 0, across the band. The shift miss is the TAP's
``tdo``, launched on the falling edge of ``jtag_tck``, against a full output
budget, which is a matter for the shift constraints and not for the layout.
The slew and load misses are on weak gates in the channel that drive across
bank 3 into the spine (``_58249_``, an ``sg13g2_a22oi_1``, 4.0 ns against
2.5 ns) and on ``max_cap28975`` (503 fF against 300 fF). Their wires detour
around the banks in detailed routing, which global routing did not foresee.

A second route with repair keeping half the slew and load limits in hand
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 50) was tried and dropped. Global
routing then ended with 3 tracks of overflow and detailed routing again with
no markers, but the flow's own timing after routing was worse (setup -0.669
ns at the slow corner, TNS -3.97 ns, from ``u_test.g_strip[1].u_march.done``
to ``u_test.state[2]``) and 44 nets still broke the slew or load limit (up to
3.75 ns). The final files in ``build/smu/final`` are those of the route
without the margins, which the sign-off checks above read. The settings are
back at that route's, so the next ``make gds-top`` redoes it.

What remains open at the top:

* The SAD slices and the MBIST reads of the banks must be registered near
  each column before the slices can be held under their banks. Until then
  their wires cross bank 3, which causes the slew, load and clock slew misses.
* 11 ``kp_data`` ports meet logic without a buffer.
* The shift constraints give ``jtag_tdo`` a full output budget from a
  falling-edge flop.
* drc, lvs, power, ir and the function checks were not run at the top, and
  neither was a whole sign-off run.
