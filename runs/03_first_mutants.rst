Run 03: first mutant runs
=========================

The sign-off's mutant check first refused to start. With no mutant on, every
run that produced a match failed on the RTL as the netlist reader sees it,
while the same runs passed in the simulator:

.. code-block:: text

   BENCH FAIL: 391531.523 ns: frame 0 band 1 output: record 3 differs
       got  x 204 y 4 disparity 207 d1 7 d2 109 sub 1 border 0 overrun 0 flush 0 last 0
       want x 204 y 4 disparity 208 d1 7 d2 109 sub 0 border 0 overrun 0 flush 0 last 0

The pixel path's own testbench, run on a netlist written by that reader,
showed every eighth pixel of each row stored as zero. The packer wrote the
current pixel through a part-select indexed by its lane, and the reader
dropped that write for lane 7. Each lane now has its own constant select
(``smu_pixel_pack``), and the check then ran.

============ =================== ================== ==================
level        all mutants         control mutants    verdict
============ =================== ================== ==================
``smu``      19 of 30 (63%)      17 of 20 (85%)     fail, 85% needed
partition    21 of 30 (70%)      7 of 20 (35%)      fail, 85% and 70%
============ =================== ================== ==================

At the top the survivors sit in logic that the runs reach without showing
its effect: a decode of ``BAND_CYCLES_LAST`` that no run reads, the TAP's
Update-IR to Run-Test/Idle step that no run takes, the pixel FIFOs' full
logic that the core side never lets fill, the strip SRAM's read enable
during writes, a synchronizer stage, and one bit of the SAD slice's shifted
window. In the partition most survivors are in the BIST sequence and the
March engine of the entry SRAM's port B, whose effects the BIST run does not
separate, and in the result capture's reset values.

Each survivor needs a better test. The mutant check stays open in
``signoff/pending`` until the testbench catches enough of them.

The partition's own configuration had run only the workload where the
partition stands, so its BIST sequence, its resets and most of its entry
logic were never exercised. With all twelve runs, and the testbench's newer
BIST and register checks, the partition's check passed:

============ =================== ================== ==================
level        all mutants         control mutants    verdict
============ =================== ================== ==================
partition    27 of 30 (90%)      14 of 20 (70%)     pass
============ =================== ================== ==================

Its remaining survivors are the entry read's reset value, the port B
enable of the entry SRAM's march, the scan's read hold, and three bypass
selects whose effect the runs do not separate from the stored data.
