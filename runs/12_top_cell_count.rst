Run 12: cell count of the top by unit
=====================================

At RTL freeze (commit fbdad8b) the top synthesizes to 42,658 cells against
a first plan of 17,000. The flat netlist keeps the names of registers only,
so it cannot be split by unit. The top was therefore synthesized a second
time with the same script, constraints, libraries and partition views, but
with every module built alone at its own borders. The cell report of that
run lists each module, and ``scripts/unit_cells.py`` adds the modules up by
unit and holds the sum against the flat run. Both runs used four threads:

.. code-block:: sh

   make unit-cells UNIT_CELLS=/var/cache/smu-h3/unit_cells THREADS=4
   make unit-cells-bad UNIT_CELLS=/var/cache/smu-h3/unit_cells THREADS=4

The flat run of this target gave a netlist equal, byte for byte, to that of
run 10. A unit takes the whole subtree of the modules it names, less the
modules that another unit names. The four ``smu_reset_sync`` instances,
two of them inside the pixel input, form a unit of their own. What no unit
names (the top and ``smu_pixel_path`` themselves, and the root gate of the
SAD control and match output) is top glue. The strip ring's count holds its eight SRAMs, and
each partition instance counts as one cell, as in the flat count.

Result
------

====================== ============================= ========= ====== =========
unit                   modules                       instances cells  registers
====================== ============================= ========= ====== =========
SAD slices             smu_sad_slice                 4         10,688 1,852
SAD control            smu_sad                       1         2,222  244
pixel input and FIFOs  smu_pixel_in                  1         6,488  1,386
strip ring             smu_strip_ring                1         726    0
matcher                smu_matcher                   1         5,097  1,484
band and group control smu_band_ctrl, smu_group_ctrl 2         8,055  1,987
keypoint input         smu_kp_input                  1         2,511  561
match output           smu_match_out                 1         1,317  322
test unit              smu_test, smu_tap             2         4,399  822
registers              smu_regs                      1         669    99
counters               smu_counters                  1         1,539  295
reset synchronizers    smu_reset_sync                4         16     8
partitions             smu_partition                 4         4      0
top glue               smu                           1         102    0
sum of the units                                               43,833 9,060
smu flat                                                       42,658 9,060
====================== ============================= ========= ====== =========

The band control alone is 5,814 cells and the group control 2,241. The
matcher's own row is ``smu_merge`` (2,982), ``smu_match_pass`` (2,097) and
18 cells of its own level. The test unit is eight MBIST engines of 493
cells, 227 cells of ``smu_test`` with its gate and synchronizer, and the
TAP's 228. The pixel path as a whole (pixel input, strip ring, SAD slices,
SAD control, match output and its own glue) is 21,518 cells, and the matcher
with its band control and keypoint input is 15,663.

Difference from the flat count
------------------------------

The units add up to 1,175 cells (2.8%) more than the flat top. Both runs
hold the same 9,060 registers, and their areas differ by 0.06%
(7,072,385 against 7,068,151 um²). The difference is optimization across
the unit borders:

==================== ======== ============ ===========
cells                flat     units alone  difference
==================== ======== ============ ===========
buffers              3,122    4,453        +1,331
inverters            6,786    7,103        +317
tie cells            14       53           +39
clock gates          387      263          -124
other logic          23,277   22,889       -388
registers            9,060    9,060        0
SRAMs and partitions 12       12           0
total                42,658   43,833       +1,175
==================== ======== ============ ===========

From the script's report:

.. code-block:: text

   unit-cells: units, each alone 43,833 cells, 9,060 registers
   unit-cells: flat              42,658 cells, 9,060 registers
   unit-cells: difference        +1,175 cells (+2.8% of flat)
   unit-cells: sg13g2_buf_1                        285 flat   1838 by unit  +1553
   unit-cells: sg13g2_o21ai_1                     3533 flat   3066 by unit   -467
   unit-cells: sg13g2_slgcp_1                      387 flat    263 by unit   -124

Most of the extra buffers drive output ports of a module built alone. The
strip ring holds 523 of them, 512 on the SRAM read data at its outputs, and
each MBIST engine 78, 64 of them on its outputs. The flat top, in turn,
gates registers whose enable comes from another module: the storage and
write pointer of the right pixel FIFO (536 bits), the right packer (67 bits)
and 58 bits of the register slave. Built alone, these modules see such an enable only at a
port and leave the registers ungated. The TAP's ten gates appear only in the
run of the units. The synthesis estimate met the core clock with 0.05 ns to
spare flat and with 0.48 ns built by unit, so the flat run also spent logic
on paths that cross the borders.

Checks
------

``make unit-cells-bad`` fed the script a report with one cell line of the
SAD control taken out and a unit that names a module outside the design.
Both failed as they must:

.. code-block:: text

   unit-cells: FAIL, smu_sad: its cell lines add up to 2155, not to its count of 2222
   unit-cells: FAIL, no module or cell smu_fit under smu

As a check of the method, the SAD slice and the band control were also
synthesized as tops of their own, outside the make targets, with a clock on
their clock pins and no port budgets. They gave 2,533 and 5,793 cells
against 2,672 and 5,814 built in place. The constraints of this check were
not kept, so it cannot be repeated from the repository.

The unit counts are not a split of the flat netlist. They are each unit as
synthesis builds it alone, so the strip ring and the test unit carry border
buffers that the flat top does not have.
