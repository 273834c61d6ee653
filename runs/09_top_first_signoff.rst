Run 09: the top's first whole sign-off run
==========================================

The top was rebuilt from placement on the routed partition's views. Two
changes went into its clock tree and routing before the run:

* After the tree, a chain of ``sg13g2_buf_4`` beside the ``clk_axil`` port
  delays that clock until its registers see ``clk_core``'s insertion delay.
  The tree alone left ``clk_axil`` 0.99 ns early at the slow corner (2.165
  against 3.153 ns) and 0.56 ns at the fast one. The chain's length is the
  one that leaves the smaller worst gap of the two corners: nine stages gave
  -0.107 ns slow and +0.093 ns fast.
* A scripted ECO stage now runs on the routed database. It reads the route
  stage's extracted parasitics, buffers each input port that meets logic
  directly, repairs slew, load, setup and hold with no single-strength
  buffers, and routes only the changed nets again. A first version with
  margins of 20% took the limit violations from 45 to 1 in one round. Two
  rounds with ``buf_1`` allowed left 15, because the buffers that repair
  chose were too weak for the detours round the banks.

The shift constraints gave ``jtag_tdo`` a quarter of the period, as in
functional mode, since TDO changes on the falling edge of TCK.

``signoff run signoff/smu.toml --record -j 8`` ran for two hours. It was
stopped in DRC, because the next layout had been built by then, and so wrote
no report or record. The log had these verdicts:

============ ======== ===================================================================
check        verdict  cause
============ ======== ===================================================================
structure    FAIL     4 constant AXI4-Lite response bits and 24 unread inputs not listed
crossings    FAIL     6,496 crossings not listed (pixel FIFOs, BIST status, resets)
parasitics   FAIL     26 nets without parasitics: the port buffers had bracketed names
antenna      FAIL     one net rerouted by the ECO, ratio 351.67 against 200
electrical   FAIL     only the pending row, which no longer failed
slack        OPEN     -0.205 ns, right pixel FIFO to right bank 0 ``A_DIN[54]``
power, ir    ERROR    the parasitics did not fit the bracketed port buffer names
clocks       OPEN     220 ps clock slew at 3 SAD slice flops against 150 ps
sdc          FAIL     ``jtag_tdo`` given 25% of the shift period against the limit's 50%
routing      FAIL     one TopMetal1 spacing marker on a net rerouted by the ECO
rtl          FAIL     934 registers: the slot arrays of the band control had no partner
mutants      OPEN     24 of 30
drc          stopped  main deck: 2 TM1.b markers at the routing marker, extra decks unfinished
============ ======== ===================================================================

Every other check passed: lock, design, size, bench, equiv, corners,
placement, grid, coverage, exceptions, constrained, macros, gatesim and lvs.

The answers, each in the layout of run 10:

* The ports, constant outputs and crossings are listed in the top's
  configuration with their reasons. Both checks pass.
* The slot arrays of ``smu_band_ctrl`` are packed, so that synthesis and the
  RTL reader name their flops alike. The rtl check passes (7 of 7).
* The port buffers' names are cleaned of brackets.
* The ECO times the slow corner at 1.12 and the fast corner at 0.88 times
  the extracted capacitance, the factors that the sign-off uses, with a
  setup margin of 0.5 ns. The flow's own extraction had put the run's worst
  path at +0.312 ns.
* The ECO gives each register clock pin whose edge is slower than 0.11 ns
  at the slow corner a buffer of its own, repeats antenna repair up to three
  times, and routes again any net that the router's check still finds at
  fault.
* The jtag_tdo budget stays at a quarter of the shift period and is listed
  as open, because the limit gives every port half the period in shift.
