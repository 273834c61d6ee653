Runs
====

Each row is one layout run at the slow corner. Slack is setup unless the
column says hold. Placed figures are read with ideal clocks before the clock
tree, so their hold figure decides nothing. A record of each run that decided
something stands beside this table.

===== =============== ========== ========= ========= ========= ========== ========= =========== ======================
run   level           stage      WNS (ns)  TNS (ns)  hold (ns) overflow   DRC       area (um2)  record
===== =============== ========== ========= ========= ========= ========== ========= =========== ======================
01    smu_partition   placement  -0.033    -0.03     not read  not run    not run   1,184,526   01_first_synthesis
01    smu             placement  -0.320    -1.44     not read  not run    not run   9,821,966   01_first_synthesis
02    smu_partition   placement  +0.580    0.00      -0.462    not run    not run   1,355,458   02_eight_comparators
02    smu             placement  -0.108    -0.13     -0.511    not run    not run   12,011,283  02_eight_comparators
04    smu_partition   GDS        +1.039    0.00      +0.057    1          0         1,355,458   04_partition_routed
05    smu             GDS        -0.637    -3.33     +0.021    14         0         12,011,283  05_top_congestion
07    smu_partition   sign-off   +1.039    0.00      +0.057    1          0         1,355,458   07_partition_signoff
09    smu             GDS        -0.205    -0.44     not read  not read   1         12,011,283  09_top_first_signoff
10    smu             GDS        +0.046    0.00      +0.063    35         0         12,011,283  10_top_signoff
14    smu             placement  +0.216    0.00      not read  not run    not run   12,011,283  14_top_columns
14    smu             GDS        +0.583    0.00      +0.054    0          0         12,011,283  14_top_columns
16    smu_partition   sign-off   +0.654    0.00      +0.044    3          0         1,355,458   16_release
16    smu             sign-off   +0.583    0.00      +0.054    0          0         12,011,283  16_release
19    smu_partition   GDS        +1.343    0.00      +0.087    0          0         1,355,458   19_spares_small_eco
19    smu             GDS        +0.642    0.00      +0.098    0          0         12,011,283  19_spares_small_eco
21    smu_partition   sign-off   +1.268    0.00      +0.063    0          0         1,355,458   21_release_1_1
21    smu             sign-off   +0.716    0.00      +0.084    0          0         12,011,283  21_release_1_1
26    smu_eco         sign-off   +0.716    0.00      +0.084    0          0         12,011,283  26_eco_signoff
27    smu_partition   sign-off   +1.268    0.00      +0.063    0          0         1,355,458   27_release_1_2
27    smu             sign-off   +0.716    0.00      +0.084    0          0         12,011,283  27_release_1_2
31    smu_partition   GDS        +1.120    0.00      +0.074    0          0         1,355,458   31_release_2_0_layouts
31    smu             GDS        +0.609    0.00      +0.084    0          0         12,011,283  31_release_2_0_layouts
33    smu_partition   sign-off   +1.120    0.00      +0.074    0          0         1,355,458   33_release_2_0_signoff
33    smu             sign-off   +0.609    0.00      +0.084    0          0         12,011,283  33_release_2_0_signoff
34    smu_partition   sign-off   +1.120    0.00      +0.074    0          0         1,355,458   34_clean_checkout_signoff
34    smu             sign-off   +0.609    0.00      +0.084    0          0         12,011,283  34_clean_checkout_signoff
35    smu_partition   GDS        +1.471    0.00      +0.101    0          0         1,355,458   35_bist_grid_layouts
35    smu             GDS        +0.755    0.00      +0.099    0          0         12,011,283  35_bist_grid_layouts
36    smu_partition   sign-off   +1.395    0.00      +0.087    0          0         1,355,458   36_release_2_1_signoff
36    smu             sign-off   +0.712    0.00      +0.093    0          0         12,011,283  36_release_2_1_signoff
37    smu_partition   sign-off   +1.395    0.00      +0.087    0          0         1,355,458   37_kp_ready_checks
37    smu             sign-off   +0.712    0.00      +0.093    0          0         12,011,283  37_kp_ready_checks
===== =============== ========== ========= ========= ========= ========== ========= =========== ======================

Area is the die area. Overflow is global routing's, in tracks, and DRC counts
the router's markers. Routed figures are the sign-off command's, read at the
slow corner for setup and the fast corner for hold.

Function runs of the sign-off command:

===== ======================================== ============================================== ==================
run   command                                  result                                         record
===== ======================================== ============================================== ==================
03    ``--only bench`` at both levels          12 of 12 runs pass, worst band 9,595 cycles    02_eight_comparators
03    ``--only mutants``, ``smu``              19 of 30 and 17 of 20 caught                   03_first_mutants
03    ``--only mutants``, ``smu_partition``    21 of 30 and 7 of 20 caught                    03_first_mutants
03    the same, with all twelve runs           27 of 30 and 14 of 20 caught, pass             03_first_mutants
06    ``--only mutants``, ``smu``              24 of 30 and 17 of 20 caught                   06_top_mutants
07    whole run, ``smu_partition``             SIGNOFF PASS                                   07_partition_signoff
05    ``make scan-shift-top``                  16 chains pass at the top's ports              05_top_congestion
08    ``--only mutants``, ``smu``              26 of 30 and 17 of 20 caught, pass             08_top_mutants_coverage
08    ``--only mutants``, ``smu_partition``    27 of 30 and 15 of 20 caught, pass             08_top_mutants_coverage
08    ``--only coverage`` at both levels       top 97.9% and 97.5%, partition 97.5% and       08_top_mutants_coverage
                                               97.6% of lines and branches
08    ``--only bench`` at both levels          12 of 12 runs pass, worst band 9,595 cycles    08_top_mutants_coverage
09    whole run, ``smu``, stopped in DRC       14 checks failed or open, answered in run 10   09_top_first_signoff
10    whole run, ``smu_partition``, repeated   SIGNOFF PASS                                   10_top_signoff
10    whole run, ``smu``                       SIGNOFF FAIL: levels, electrical and sdc open  10_top_signoff
10    whole run, ``smu_partition``, frozen RTL SIGNOFF PASS                                   10_top_signoff
10    ``--only levels``, ``smu``               pass                                           10_top_signoff
10    the project's scripts on the top         flat timing, scan, four-state, BIST and gated  10_top_signoff
                                               flops pass; clock tree and idle power miss
11    ``--only bench,mutants,coverage`` at     12 of 12 runs pass; top coverage 98.9% and     11_verification_holes
      both levels, after release 1.0           98.6%, partition mutants 27 of 30 and 16 of 20
11    ``make entry-rule``, ``entry-rule-bad``  the rule holds in all twelve runs; a forced     11_verification_holes
                                               read beside a result write fails it
12    ``make unit-cells``                      units 43,833 cells, flat 42,658                12_top_cell_count
13    ``make edge-drc`` on run 10's top        no marker in the merged GDS; the five pads in  13_partition_edge_drc
                                               the sign-off's checked GDS; bad input fails
14    ``--only slack,electrical,clocks,sdc,``  all pass                                       14_top_columns
      ``crossings,routing,antenna``, ``smu``
14    the project's scripts on the top         all pass, ``clk_axil`` +0.074 ns slow          14_top_columns
15    ``make power`` on run 14                 partial 19.0%, idle 9.8% of full load          15_idle_power
16    ``make signoff``, clean checkout         SIGNOFF PASS at both levels, every script      16_release
                                               passes
16    ``--release``, ``smu_partition``         SIGNOFF PASS, record matches the whole run     16_release
17    ``--only bench,mutants,coverage``,       12 of 12 runs pass; lines 99.6%, branches      17_entry_bypass
      ``smu_partition``, bypass removed        99.6%; mutants 28 of 30 and 17 of 20
17    synthesis of ``smu_partition``, whole    14,403 cells against 15,118; entry port logic  17_entry_bypass
      and by unit                              502 cells against 986
18    ``--only bench,mutants,coverage``,       12 of 12 runs pass, 26 of 30 and 17 of 20      18_top_mutants
      ``smu``                                  caught, coverage 98.9% and 98.6%
18    ``make mutant-probe``,                   none of the seven survivors reaches a port or  18_top_mutants
      ``mutant-probe-bad``                     readable register; a caught mutant does
19    ``make grt-partition`` at other          0.56: 30 edges over capacity, 0.60: 2, 0.65:   19_spares_small_eco
      densities and reserves                   11; Metal2 0.5 and Metal3 0.4: none
19    ``make eco-top``, ``eco-partition``      85 and 29 cells changed, each cause counted    19_spares_small_eco
19    ``make spare-cells``                     418 spares in 38 clusters at the top, 99 in 9  19_spares_small_eco
                                               in the partition, every cluster's mix held
20    ``--only`` all but DRC, ``smu``, 5 um    IR 1.04% and 1.06% at full load, fail; the     20_ir_full_load
      TopMetal2 straps                         run was stopped
21    whole run, ``smu_partition``             SIGNOFF PASS, 29 checks                        21_release_1_1
21    ``--release``, ``smu_partition``         SIGNOFF PASS, 30 checks, record matches        21_release_1_1
21    ``--only`` all but DRC, ``smu``          28 checks pass, IR 0.79% on both rails         21_release_1_1
21    ``--release``, ``smu``                   SIGNOFF PASS, 31 checks, record matches        21_release_1_1
21    ``--release``, ``smu_partition``, on     SIGNOFF PASS, 30 checks, record matches        21_release_1_1
      the top's release commit
21    the project's scripts on the final       every script passes                            21_release_1_1
      layouts
22    ``make gds-top gds-partition``,          the four digests equal release 1.1's           22_release_1_1_rebuilt
      ``layout-digest``, clean clone
23    ``--only lock,design,bench,mutants,``    12 of 12 runs pass, 26 of 30 and 17 of 20      23_eco_change_and_tests
      ``coverage``, ``smu_eco``                caught, coverage 99.5% and 99.1%
23    ``make eco-bench-bad``                   every release 1.2 case fails on release 1.1's  23_eco_change_and_tests
                                               RTL, 15 messages
24    ``make eco-map``                         27 cells on 22 spares in six clusters          24_eco_gate_patch
25    ``make eco-route eco-top-final``         53 nets changed, 51 rerouted, 0 DRC and 0      25_eco_stage
                                               antenna violations
25    ``--only frozen,equiv,rtl,goals``,       frozen 12 of 12, no cell added, removed,       25_eco_stage
      ``smu_eco``                              moved or resized
26    whole run, ``smu_eco``, ``--record``     SIGNOFF PASS, 31 checks, frozen 12 of 12, 51    26_eco_signoff
                                               nets rerouted
26    ``--release``, ``smu_eco``               SIGNOFF PASS, 32 checks, record 20 of 20       26_eco_signoff
26    ``make eco-base-read``                   release 1.1's top read from its DEF gives the  26_eco_signoff
                                               ECO'd top's flat and clock figures to 1 ps
27    ``make signoff``, clean checkout         partition and release 1.1's top pass; the      27_release_1_2
                                               ECO'd top's run, side by side, stopped out of
                                               memory; every script passes on both tops
28    ``make eco-top-final views-eco``         DEF reading's vias right, resistance within    28_release_1_2_1_views
      ``handoff-eco``, ``eco-base-read``,      0.5% of the sign-off's, views unchanged,
      flat timing and clock tree, 6 readings   flat timing and clock tree pass in all six
28    release 1.2.1: ``make handoff``, flat    every level's views read from its DEF; both    28_release_1_2_1_views
      timing, clock tree and power on both     tops pass with setup +0.681 ns, hold +0.069
      tops, ``layout-digest``,                 and +0.070 ns, power 72.569 mW; the six
      ``layout-digest-eco``                    digests unchanged
29    ``--only lock,design,bench,mutants,``    12 of 12 runs pass at 8.547 and 7.692 ns;      29_release_2_0_function
      ``coverage`` at both levels, release     top 27 of 30 and 19 of 20 caught, 99.52% and
      2.0                                      99.114%; partition 28 of 30 and 17 of 20,
                                               99.645% and 99.567%
29    new bench on release 1.2's RTL           fails only on the revision, and the R20 case   29_release_2_0_function
                                               fails in all four partitions
30    ``--only structure,crossings``,          both pass with the tied spare scan flops on    30_scan_spares_reset_tree
      ``smu_partition``                        chains 0 and 1
30    ``make eco-spare-flop``,                 both moves give the chain lengths expected;    30_scan_spares_reset_tree
      ``eco-spare-flop-bad``                   the three bad patches fail
31    ``--only slack,electrical`` at both      all pass, setup +1.120 and +0.609 ns, hold     31_release_2_0_layouts
      levels                                   +0.074 and +0.084 ns
31    the project's scripts on the final       flat timing, clock tree, scan shift, gated     31_release_2_0_layouts
      layouts                                  flops (98.0%), spare cells and edge DRC pass;
                                               four-state and BIST fail only on revision 2's
                                               ID, IDCODE and SLVERR
32    ``make power power-compare``, release    full load 72.085 mW without the SDC's clocks;  32_power_gap
      1.1's layouts, power SDC                 the sign-off's 9.87 mW more is its timer's
                                               internal power, 10.31 mW, less 0.44 mW
33    whole runs, ``--record``, both levels    SIGNOFF PASS, 29 checks (partition) and 30     33_release_2_0_signoff
                                               (top); 13.41 and 82.60 mW, IR 0.025% and 0.79%
33    ``--release``, both levels               partition SIGNOFF PASS, 30 checks, record 18   33_release_2_0_signoff
                                               of 18; top 31 checks, record 20 of 20
33    ``make signoff-scripts power-compare``   every script passes; flat 72.67 mW, the        33_release_2_0_signoff
                                               sign-off 9.91 mW more
34    ``make signoff``, clean checkout of      SIGNOFF PASS, 28 checks (partition) and 29     34_clean_checkout_signoff
      release 2.0                              (top), the lock not applicable; every script
                                               passes; record, worst paths and digests as
                                               run 33's
34    ``make entry-rule``, ``four-state``      all pass in the testbench's time unit and      34_clean_checkout_signoff
      after their fixes, with their bad        with the later ``rst_axil_n`` release; the
      inputs                                   bad inputs fail
34    ``make power-unknown`` at five starts,   no unknown net toggles at idle; a zero start   34_clean_checkout_signoff
      ``power-units`` by cell type             moves idle by 0.001 mW; the top's trees hold
                                               buffers alone, +0.53 mW internal at idle
35    BIST case with cuts in port B's march,   fails 92400 on release 2.0's RTL, passes       35_bist_grid_layouts
      before and after the engine fix          with the fix
35    ``make check-stage-bad``                 one unconstrained endpoint fails with its      35_bist_grid_layouts
                                               count
35    partition Metal5 straps, judged at       1 um pairs every 105.84 um: 0 overflow,        35_bist_grid_layouts
      global route                             Metal5 capacity -2.1%
36    whole runs, ``--record``, both levels    SIGNOFF PASS, 29 checks (partition) and 30     36_release_2_1_signoff
                                               (top); 13.75 and 84.57 mW, IR 0.028% and 0.81%
36    ``--release``, both levels               partition SIGNOFF PASS, 30 checks, record 18   36_release_2_1_signoff
                                               of 18; top 31 checks, record 20 of 20
36    ``make signoff-scripts power-compare``   every script passes; flat 74.65 mW, the        36_release_2_1_signoff
                                               sign-off 9.93 mW more
36    bench at 7.692 ns, ECO stage tests       all twelve runs pass; spare-flop moves and     36_release_2_1_signoff
                                               bad patches as expected on release 2.1
37    ``kp_ready`` rate checks, ``make         all twelve runs pass on the RTL and fail on a  37_kp_ready_checks
      kp-ready-bad``                           ready flop low in every other cycle
37    ``make signoff``, clean checkout of      SIGNOFF PASS, 28 checks (partition) and 29     37_kp_ready_checks
      52583de                                  (top), the lock not applicable; every script
                                               passes; record and digests as run 36's
===== ======================================== ============================================== ==================

``runs/signoff.csv`` is written by the sign-off command's ``--record`` and
holds the figures of the last whole run of each level. Its ``smu_eco`` rows
are those of release 1.2's ECO configuration (run 26), which the main line no
longer holds, so no run reads them.
