Run 24: the gate patch of release 1.2 on spares
================================================

The change of release 1.2 is written as a gate netlist of 27 cells in the
spare kinds (``eco/patch.v``), on the net names of release 1.1's routed
top. ``make eco-map`` maps it onto the nearest free spares by query and
unroutes the nets it changes.

Decode nets reused
------------------

A search of the base netlist's cones (each net's truth table over the
address bits) found terms that the read multiplexer and the write decode
already hold, so the decodes are far smaller than the plan's estimate of
nine and ten gates:

====================== ================================================ =========
function               built from                                       cells
====================== ================================================ =========
read address above     one AOI on three decode terms of the read        1
0x010                  multiplexer (``_33148_``, ``_33144_``,
                       ``net24982``)
write address above    NAND of two low-bit decodes, inverter, AOI with   4
0x010                  the bits 7:4 decodes, inverter
write response         AOI with the bits 9:8 decode and the inverted     1
                       ``s_axil_bvalid``
``ID`` bit 0           XOR of the bit's read value with the word-0      1
                       decode, which is 0 there before the change
IDCODE bit 28          XOR of the old next state with the inverted      2
                       Capture-DR-and-IDCODE term, and an inverter
====================== ================================================ =========

A first version loaded the response register straight from the decode.
The sign-off's equivalence check failed on it (``2 of 9115 registers' next
states differ``): the read data's clock gate opens whenever
``s_axil_arvalid`` is high, and the read data flops hold through an
address-ready select inside it. The same was true of the first ``ID`` XOR,
placed ahead of that select. The register now holds through an AOI on the
inverted address-ready net, and the ``ID`` XOR feeds the select's data input.
Review row R26 records the case.

Spares used
-----------

.. code-block:: text

   eco-map: 27 cells in eco/patch.v
   eco-map: 342 spare cells free before the patch
   eco-map: read_error               sg13g2_dfrbpq_1  -> spare_15_dfrbpq_1_0      cluster 15 at ( 3577.7,  2043.1),    41 um from its neighbours
   eco-map: read_unmapped_gate       sg13g2_a21oi_1   -> spare_31_a21oi_1_0       cluster 31 at ( 3633.4,  2303.9),   278 um from its neighbours
   eco-map: write_low_gate           sg13g2_nand2_1   -> spare_21_nand2_1_0       cluster 21 at ( 3292.3,  2296.3),   243 um from its neighbours
   eco-map: id_revision_gate         sg13g2_xor2_1    -> spare_3_xor2_1_0         cluster  3 at ( 3312.5,  1876.8),   317 um from its neighbours
   eco-map: idcode_version_gate      sg13g2_xor2_1    -> spare_19_xor2_1_0        cluster 19 at ( 2569.0,  2148.9),   119 um from its neighbours
   eco-map: 53 nets changed

22 spares in six clusters, against the plan's 28 to 32 in seven or eight;
five base cells have a pin moved (the two port ties, the flop after the new
register on chain 14, one AOI of the read data and one TAP flop). Cluster
15 lies beside the read data flops and holds the register, its hold and scan
select and the ``s_axil_rresp[1]`` driver. The farthest clusters are 3 and
21, about 380 um and 300 um from the register file's decodes.

=========== ==================================== ===============================
cluster     used                                 left
=========== ==================================== ===============================
3           xor2, buf_8                          flop, nand2, nor2, a21oi, inv_1,
                                                 inv_4, buf_2
15          flop, nand2, nor2, a21oi, xor2,      inv_4, buf_2
            inv_1, buf_8
19          xor2, inv_1                          flop, nand2, nor2, a21oi, inv_4,
                                                 buf_2, buf_8
21          nand2, a21oi, inv_1, inv_4, buf_8    flop, nor2, xor2, buf_2
24          a21oi, buf_2                         flop, nand2, nor2, xor2, inv_1,
                                                 inv_4, buf_8
31          nor2, a21oi, inv_4, buf_8            flop, nand2, xor2, inv_1, buf_2
=========== ==================================== ===============================

``make spare-cells`` gives the same split on the final layout and the free
spares of the top: 34 a21oi, 37 buf_2, 34 buf_8, 37 flops, 35 inv_1, 36
inv_4, 36 nand2, 36 nor2 and 35 xor2.

Net lengths
-----------

Routed lengths from the ECO stage (run 25). Every new net over 300 um is
driven by a spare ``sg13g2_buf_8``; the map stops on one that is not.

========================== ========== ================= ===================
net                        routed um  driver            base net's span
========================== ========== ================= ===================
``s_axil_rresp[1]``        1,150      buf_8             new load
``net13764``               706        buf_1 (base)      523 um
``eco_write_in_map_far``   631        buf_8             new
``_33269_``                445        inv_2 (base)      216 um
``eco_id_bit_0_far``       399        buf_8             new
``_33144_``                372        nor2_2 (base)     28 um
``_33211_``                360        nand4_1 (base)    48 um
``_33148_``                341        nor4_2 (base)     4 um
``eco_read_taken_far``     307        buf_8             new
========================== ========== ================= ===================

Four base nets of the read decode and read data now reach a spare 300 to 450
um away on their own weak drivers. The sign-off's slack and electrical
checks pass on them (run 26), and they were left so rather than given a
second spare buffer each.

The register
------------

The response register is ``spare_15_dfrbpq_1_0`` on ``clknet_0__01813_``, a
leaf of the read data's gated clock with five sinks before and six after,
and on the read data's reset net ``net23231``, eight loads after. A scan
select of NAND, NOR, XOR and an inverter on the scan enable net ``net18288``
puts it on chain 14 between ``u_regs.clear_status[0]`` and
``u_regs.clear_status[2]``. The chain tracer now follows such a select, and
chain 14 has 102 flops against 101 before.
