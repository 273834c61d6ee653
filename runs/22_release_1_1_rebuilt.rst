Run 22: release 1.1 rebuilt from a clean checkout
=================================================

Release 1.1's routed top is the start of the metal-only ECO of release 1.2,
so its layouts were first rebuilt where nothing of an earlier build could
reach them: a fresh clone of main at commit f721129 (whose design and flow
files are those of release 1.1), an empty build folder, and eight threads:

.. code-block:: sh

   make gds-top gds-partition THREADS=8
   make layout-digest

The whole rebuild, both levels from synthesis to GDS, took 5 minutes 52
seconds. The digests of the four final files equal those recorded at
release 1.1 (run 21), so no step reads an input from outside the checkout
and every step repeats at a fixed thread count:

.. code-block:: text

   layout-digest: 52221ce98d64662962a091bc094717b7fa1c74916fc6d3166a9625c564936d4a  .../smu_partition/final/smu_partition.def (as written)
   layout-digest: 30a35d2f55379372429c572b03cd8f5acc5068c617e87f88005c83a77472a398  .../smu_partition/final/smu_partition.gds (GDS, 351 write times cleared)
   layout-digest: 659f204596b3f638f985d240372c29e196772d3e27e0ada048d15237812e9a61  .../smu/final/smu.def (as written)
   layout-digest: 7bb1dcf7bafbf74ef2037e961023b8c66db6d1a33ba69fe3b3494e6067efa034  .../smu/final/smu.gds (GDS, 366 write times cleared)

============================== =================== ===================
file                           release 1.1         rebuilt
============================== =================== ===================
``smu_partition.def``          52221ce9...         52221ce9...
``smu_partition.gds``          30a35d2f...         30a35d2f...
``smu.def``                    659f2045...         659f2045...
``smu.gds``                    7bb1dcf7...         7bb1dcf7...
============================== =================== ===================

Nothing differed, so no cause had to be found before the ECO. The GDS
digests are taken with the stream's write times cleared, as the digest
script does. The sign-off command was not run on the rebuilt layouts in
this step; ``make signoff`` from a clean checkout judges them again with the
ECO (run 25).
