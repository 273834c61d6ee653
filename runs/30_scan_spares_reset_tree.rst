Run 30: scan spare flops and the partition's reset tree
=======================================================

Run 30 changes the layout flow of both levels for release 2.0, on the RTL
of commit 160290d. The spare flop of every cluster becomes a scan flop on a
clock leaf and a chain, the partition's reset gets a planned tree like the
top's, and the ECO's map learns to move a spare scan flop between domains.
Both levels were first laid out with release 1.1's flow on the same RTL,
as the reference for the figures below, and then with the new flow. The
layouts themselves, and their sign-off figures, are in run 31.

Partition reset tree
--------------------

A partition has no reset synchronizer. Its ``rst_core_n`` comes synchronized
from a leaf of the top's tree (``u_core_reset_sync`` at the top), so the
partition's own tree starts at its pin (``SMU_RESET_TREE_PORT``), where the
top's starts at the gate after its synchronizer. ``reset_tree.tcl`` is
otherwise unchanged, with the same fanout of five, span of 300 um and buffers.
With release 1.1's flow, timing-driven placement and repair buffered the
683 reset pins of the partition as chains:

.. code-block:: text

   reset-depth: rst_core_n reaches 683 sinks through 135 buffers and inverters, 0 of them planned
   reset-depth: deepest sink u_bist.u_march_left.mem_addr\[5\]$_DFFE_PN0P_/RESET_B, 13 buffers from the root, 13 of them not planned

With the tree, on the final layout:

.. code-block:: text

   reset_tree: rst_core_n has 683 sinks behind 114 buffers and inverters
   reset_tree: 232 buffers, 683 sinks at most 10 buffers from rst_core_n
   reset-depth: rst_core_n reaches 683 sinks through 232 buffers and inverters, 232 of them planned
   reset-depth: deepest sink u_bist.u_march_entry_a.mem_addr\[7\]$_DFFE_PN0P_/RESET_B, 10 buffers from the root, 0 of them not planned

The slack is that of the post-route repair's timing (``eco/timing.log``),
with extracted parasitics. The release 1.1 flow's report gave two decimals:

========================================= ================== ==================
partition reset                           release 1.1 flow   run 30
========================================= ================== ==================
buffers                                   135, by repair     232, planned
deepest sink, in buffers                  13                 10
recovery, slow corner                     +1.47 ns           +1.979 ns
recovery, fast corner                     +2.95 ns           +3.168 ns
removal, slow corner                      +0.45 ns           +0.649 ns
removal, fast corner                      +0.15 ns           +0.230 ns
========================================= ================== ==================

Every stage's ``timing.log`` now prints the recovery and removal slack, and
``make reset-depth`` gives the depth of both levels' trees (``make
reset-depth-bad`` fails on a port that the partition lacks).

The tree costs the partition some setup slack elsewhere. The worst setup
path runs from ``ent_rd_valid`` through two ``sg13g2_or4_1`` to the root
clock gate's enable, about 780 um west of the pins, and counts its input
budget from the mean clock arrival at the partition's registers. On the
final layout, read without the sign-off's capacitance factor, that path lost
0.36 ns. The mean arrival rose from 1.55 to 1.69 ns with the same 12
buffer levels, the gates and wires from the pin took 1.16 ns against 0.90
ns, and the gate's own clock came 0.04 ns later. The flow's final worst
setup slack fell from +1.449 to +1.225 ns. A trial with the tree
alone, without the scan spares, gave +1.050 ns at global routing against
+1.250 ns for release 1.1's flow, so the tree, not the spares, moved it.
That trial also stopped with 2 gcell edges over capacity at the corridor
under the left SRAM, and the full run 30 flow gave none.

The extra delay builds up at the top of the clock tree, between the
``clk_core`` pin and the second buffer level below the root gate, which
sits about 780 um west of the pin, and stays constant below:

========================================= ================== ==================
slow corner arrival                       release 1.1 flow   run 30
========================================= ================== ==================
root gate's clock pin                     0.192 ns           0.240 ns
root gate's output                        0.373 ns           0.449 ns
second level below the gate, mean         0.618 ns           0.773 ns
registers, mean                           1.55 ns            1.69 ns
========================================= ================== ==================

Below the root gate the tree builder built the branch's top differently.
Its first ``sg13g2_inv_16`` drives four buffers spread from x = 454 to
1,837 um, one of them a ``sg13g2_buf_1``, where release 1.1's flow gave it
two, at 748 and 1,639 um. The longer wire makes that level 0.155 ns
later. The builder chose that topology from the sinks' places, which the
reset tree's 232 buffers and the spares moved, and the flow was not
changed for it, because the partition keeps +1.12 ns at the sign-off.

Spare flops as scan flops
-------------------------

Release 1.1's spare flop was a ``sg13g2_dfrbpq_1`` with every input on the
cluster's tie-low net, its clock pin included, so it had no clock, stood on
no chain and counted as a flop not behind a gate. Now each is a
``sg13g2_sdfrbpq_1``. The spares are still placed after the second global
placement (``POST_GLOBAL_PLACE_TCL``), which comes after the chains are
stitched (after the first global placement) and before the clock tree.
``spares.tcl`` finds the flop already on a chain that lies nearest each
cluster and gives the spare that flop's clock net and scan enable. It then
opens the chain link into that flop and routes it through the spare, so
the chain's ends do not move. The spare's D stays on the tie-low net, and a
``sg13g2_tiehi`` per cluster holds its reset high, because with the reset
tied low, as before, the flop could not shift. The mix, the sites by reach
and the 235 um radius are unchanged.

.. code-block:: text

   spares: 39 clusters, 468 cells, sites within 235 um of every flop
   spares: 33 spare scan flops on clk_core, each ahead of its nearest chain flop
   spares: 5 spare scan flops on clk_pix, each ahead of its nearest chain flop
   spares: 1 spare scan flops on clk_axil, each ahead of its nearest chain flop

``scripts/spare_cells.py`` now counts the tie-high cell with the ties, fails
a cluster without it (``make spare-cells-bad`` has a second bad layout for
this), and takes a spare scan flop as free while its D is tied. The chain
tracer (``tests/scan/chains.py``) now fails when a scan flop is on none of
the level's chains, unless its scan enable is tied low (``make
scan-chains-bad`` fails it on a trace of chain 0 alone).

The tree builder puts each spare on a leaf beside its neighbour, behind the
same clock gate where there is one. Of the 91 spare flops of the flat
design, 89 now sit behind a gate:

========================================== ================== ==================
figure                                     release 1.1 flow   run 30
========================================== ================== ==================
partition chains 0, 1                      2,275, 2,275       2,283, 2,280
top chains 8 to 13                         1,288 to 1,289     1,292 to 1,295
top chain 14 (``clk_axil``)                102                103
top chain 15 (``clk_pix``)                 1,226              1,231
partition ``clk_core`` sinks               4,550 flops        4,563
top ``clk_core`` sinks                     7,730 flops        7,763
top ``clk_axil`` sinks                     102                103
top ``clk_pix`` sinks                      1,226              1,231
flops behind a gate (``make gated-flops``) 26,773 of 27,406,  26,862 of 27,406,
                                           97.7%              98.0%
========================================== ================== ==================

The clock power of the spare flops was read without a workload, at the
typical corner with every clock toggling at its rate (``make clock-power``).
The 13 spare flops of a partition take 0.008 mW and the top's 39 take
0.133 mW, against a clock tree of 7.2 mW and 19.9 mW. The group totals of
the two layouts differ by more than the spares. The partition's clock group
fell from 7.292 to 7.192 mW, and the top's rose from 17.98 to 19.88 mW, its
register group from 51.36 to 55.75 mW. The top was synthesized again on the
new partition views, so its netlist and its vectorless activity changed
too, and these totals do not measure the spares. ``make power``, which
simulates the workload, was not run, because the testbench is being updated
for release 2.0.

A tied register on a chain against the sign-off
-----------------------------------------------

The sign-off's structure checks (``structure`` and ``crossings``) were run
on the final partition, whose spare flops have their D tied low and their
Q on a chain:

.. code-block:: text

   signoff run signoff/smu_partition.toml --only structure,crossings --out build/signoff_structure
   PASS  structure    7 of 7 items passed, 8 s
           note: unread inputs that are listed: 16
   PASS  crossings    2 of 2 items passed, 16 s
           note: mode shift only shifts scan chains, and was not searched

Neither rejects a tied register on a chain, so the scan spares stay. The
crossings check does not search the shift mode, so the chain hops into and
out of the spares are covered by the scan shift test alone.

Moving a spare flop in a metal-only fix
---------------------------------------

``flow/eco_map.tcl`` now maps a patch flop onto a free spare scan flop
through ``flow/eco_spare_flop.tcl``, as the specification's "Moving a spare
flop" gives. The clock pin takes a named net or, with ``@DOMAIN``, the
nearest leaf of that domain's free clock with fewer than eight sinks. The
flop leaves its old chain with its neighbours' scan pins joined, and then
opens a link of the new domain's nearest chain, or of the one that a
``scan_link`` attribute names. A flop on an unscanned clock only leaves its
chain, with its scan pins on the cluster's tie-low net with the fewest
loads. ``make eco-spare-flop`` maps two test patches onto run 31's top:

.. code-block:: text

   eco-map: eco_test_axil_flop leaves the chain of clk_core and joins one of clk_axil ahead of u_regs.s_axil_rdata\[6\]$_DFFE_PP0P_
   chain-moves: chain 9 goes from 1295 to 1294 flops (-1)
   chain-moves: chain 14 goes from 103 to 104 flops (+1)
   chain-moves: PASS
   eco-map: eco_test_tap_flop leaves the chain of clk_core for jtag_tck, which is not scanned
   chains: 1 scan flops have their scan enable tied low and stay off the chains
   chain-moves: chain 11 goes from 1295 to 1294 flops (-1)
   chain-moves: PASS

The TAP case first failed on the fanout of the cluster's first tie net,
which already held eight loads, so the scan pins now take the tie net with
the fewest loads. ``make eco-spare-flop-bad`` maps three bad patches, and
each fails with its own message:

.. code-block:: text

   eco-map: FAIL no free sg13g2_sdfrbpq_1 in cluster 2 for eco_test_second
   eco-map: FAIL eco_test_flop: scan_link u_regs.no_such_flop is no chain link of the base
   eco-map: FAIL eco_test_flop: scan_link u_counters.counter[54]$_DFFE_PP0P_ is on a chain of another clock than clk_axil

``make chain-moves-bad`` reads the TAP move against the expectation of a
move to ``clk_axil`` and fails as it must (``chain-moves: FAIL, chain 14
changed by +0, expected +1``). The test patches were mapped only. Their patched DEFs were not routed, and
no real fix used the scripts.

Not done and not checked
------------------------

* ``flow/eco_clock_chain.tcl`` was left as it is. It sets the ``clk_axil``
  delay chain in the post-route repair and has no part in moving spares.
* ``make/eco.mk`` was not changed. Its ``eco-map`` rule passes no
  ``SMU_SCAN_CLOCKS``, so a patch with a spare scan flop fails there with
  "SMU_SCAN_CLOCKS does not name the scanned clocks" until that rule passes
  it, as ``make/eco_stage.mk`` does.
* ``make spare-cells`` now holds every layout to the scan flop mix, so it
  fails on release 1.1's top and on release 1.2's ECO'd top.
* The test patches name clusters 2 and 28 of run 31's top and need new
  clusters after any new layout.
* The partition's clock tree is 0.14 ns later with the reset tree, through
  the tree builder's topology at the root gate's branch. No setting was
  tried against it.
* The workload power (``make power``) and the sign-off's ``power`` and
  ``ir`` checks were not run.
