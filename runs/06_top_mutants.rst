Run 06: better tests for the top's mutants
==========================================

Run 03 left eleven survivors among the 30 mutants drawn over the top. Each
was traced to the stimulus that would show it, and the testbench was
extended within its twelve runs:

* The pixel function's lowest bit equals the seed's parity on every even
  row, and every case had an odd seed, so a bit stuck at 1 in a SAD slice
  could never show. The border case now uses seed 84 and holds three pairs
  whose fit quotient is a whole number.
* The BIST run faults port B of the entry SRAM in every partition, not only
  in the first.
* The TAP walk takes every arc out of Update-IR and Update-DR and the pause
  states of both scans.
* The backpressure run requires ``STATUS.MATCHING`` while a held band is
  refined and sent.
* The window and ratio run sends lines of 1,281 pixels, which put two words
  into a pixel FIFO back to back.

``signoff run signoff/smu.toml --only mutants`` before and after:

============ ================== ==================
draw         run 03             run 06
============ ================== ==================
all, 30      19 caught (63%)    24 caught (80%)
control, 20  17 caught (85%)    17 caught (85%)
============ ================== ==================

The check still misses its bar of 85%. The six survivors:

==== ============================================ =========================================
no.  mutant                                       why no run shows it
==== ============================================ =========================================
6    ``!start`` stuck at 1 in the march engine's  it acts only if a BIST run restarts while
     compare                                      an engine is mid-read, within a few cycles
                                                  of an element boundary
9    the partition's hold term in ``res_busy``    the top holds its own test hold longer than
                                                  the partition's and ignores ``res_busy`` in it
15   the strip SRAM's read enable in a write      the SAD never reads in a pixel-write cycle
19   one address bit of the ``BAND_CYCLES_LAST``  probably only the upper 16 read bits, which
     decode                                       are zero in both registers; not proved
25   the right FIFO's read-pointer synchronizer   the FIFO never holds more than about three
                                                  of its eight words
27   the first stage of the FIFO's core reset     the write side stays in reset two pixel
     synchronizer                                 clocks longer, so the release is unchanged
==== ============================================ =========================================

The same runs added two directed checks from a review of the plan. The
frame-boundary run now cuts a frame two rows short with a band in flight,
whose matches must leave flushed before band 0 of the next frame matches
exactly, and offers a stale record of the last band in the vertical
blanking, which must be dropped as late without stopping band 0.
