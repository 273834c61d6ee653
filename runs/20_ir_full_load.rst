Run 20: power and IR drop at full load
======================================

Until run 19 the sign-off's power window was the whole full-load testbench
run from reset, so its power (55.45 mW at the top in run 16) lay below the
74.50 mW of run 14's busiest band time, and the power guide scaled the
drops up to full load as estimates. Each partition entered the top's
analysis at its own run's whole-run average (8.67 mW).

Changes
-------

* The workload run prints the window as figures, one band time from the
  start of row 8 of frame 0, while band 1 is matched and band 2 loaded
  (``tb/smu_tb.sv``). Every full-load band carries the same 512 records, and
  this is the first band time in that steady state, the window of run 14's
  power figures:

  .. code-block:: text

     FIGURE window_from_ns 270020
     FIGURE window_to_ns 403360

* Both levels' ``[power]`` sections take ``from_ns = "window_from_ns"`` and
  ``to_ns = "window_to_ns"``, so that power and drops are those of that
  window.
* The top's ``[power]`` gives each partition its power over the same
  window, from the partition's sign-off run (``macro_mw.smu_partition =
  13.39``), rather than its whole-run average.

Only the 1.25 times scaling from full load to the requirement's load stays
arithmetic.

Partition
---------

The partition's sign-off run (run 19's layout) gives 13.39 mW over the
window, against 8.67 mW over the whole run in run 16:

.. code-block:: text

   Worstcase IR drop: 2.60e-04 V
   Percentage drop  : 0.02 %

======== ============= ============= =========
rail     run 16        run 20        limit
======== ============= ============= =========
VDD      0.021%        0.022%        0.6%
VSS      0.015%        0.021%        0.6%
======== ============= ============= =========

Top
---

At full load the top's first analysis missed its share:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1745 s
           fail drop/VDD: 1.0394 % (at most 1), 12.5 mV at u_partition_1 (1181.75, 1491.53)
           fail drop/VSS: 1.0565 % (at most 1), 12.7 mV at u_partition_1 (1163.49, 1485.22)

The drop map (``ir/VDD.voltage.csv``), as the worst drop in each 500 um
tile, rows from north to south and columns from west to east:

.. code-block:: text

   y 2500   4.5  4.8  5.1  5.6  6.4  6.8  7.0  7.0
   y 2000   4.5  4.9 10.9  5.8 10.2 10.0  9.3  8.8
   y 1500    -    -    -    -  11.5 11.4 10.5  9.8
   y 1000    -    -  12.5   -  11.6 11.4 10.5  9.8
   y  500    -    -  11.3   -  10.6 10.5  9.6  8.7
   y    0    -    -   8.0   -   8.0  7.9  7.0  6.4

The partitions (the tiles with a single figure at x 1000 to 1500) and the
spine drop alike, about 7 mV beside the edge taps and some 4 mV more in the
middle rows. The six taps a rail feed the whole die along the north and
south edges, and TopMetal2's straps, 5 um wide at a 60 um pitch, spread
their current along the edges and into the TopMetal1 straps that carry it
north and south. TopMetal2 carries power alone, so its straps were widened
to 10 um at the same pitch, with no loss of signal tracks. The taps and the
share stay as they were.

With the wider straps, the top's sign-off run of run 21 gives:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1727 s
   Worstcase IR drop: 9.42e-03 V
   Percentage drop  : 0.79 %

.. code-block:: text

   y 2500   3.2  3.1  3.4  3.7  4.3  4.6  4.8  4.9
   y 2000   3.1  3.3  7.9  3.9  7.6  7.5  7.1  6.9
   y 1500    -    -    -    -   8.9  8.9  8.3  8.0
   y 1000    -    -   9.4   -   9.0  8.9  8.4  8.0
   y  500    -    -   8.5   -   8.1  8.1  7.6  7.2
   y    0    -    -   5.6   -   5.8  5.8  5.4  5.1

================ ============= ============= ============= =========
rail             run 16        run 20, 5 um  run 21, 10 um limit
================ ============= ============= ============= =========
top VDD          0.69%         1.04%         0.79%         1.0%
top VSS          0.70%         1.06%         0.79%         1.0%
partition VDD    0.021%        0.022%        0.022%        0.6%
partition VSS    0.015%        0.021%        0.021%        0.6%
================ ============= ============= ============= =========

Run 16's figures are over the whole run at 55.45 mW and each partition at
8.67 mW, the others over the full-load window with each partition at
13.39 mW. At 1.25 times full load the two levels' drops add to about
(0.79 + 0.02) x 1.25 = 1.0% against the 2% of the requirement.

Not done and not checked
------------------------

* The drops are static. No dynamic drop was analysed.
* The window is the first steady band time of the full-load run, not a
  search over all band times; every full-load band carries the same
  records.
* The wider straps were judged by the sign-off's static drop only. Their
  current density is not judged by the sign-off and was not checked here.
