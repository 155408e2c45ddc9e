netlist-1: sign-off's netlist checks on the global-routed design
================================================================

Sign-off's netlist checks, run on the global-routed DEF of ``grt-1`` (commit
``984c378``) in place of a final layout, to find faults before detailed
routing. The checks that need routing, parasitics or a GDS were not run.

The first run passed size (32,402 cells against a ceiling of 94,000), equiv
and rtl, and failed three checks:

::

   PASS  size         2 of 2 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  rtl          6 of 6 items passed, 63 s
   FAIL  structure    4 of 6 items passed, 24 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rresp[0]
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
   FAIL  crossings    2 of 4 items passed, 57 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset.sync_stage1 ...
   FAIL  gatesim      17 of 18 items passed, 210 s
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL [cycle 7473] s_axis_tready high during a reset

The unused AXI4-Lite bits and the two resets are now listed with their reasons.
The gate-level failure was the bench's: its reset run raised ``scan_en`` for two
cycles inside a reset, which the interface specification rules out in
functional operation. In the RTL ``scan_en`` only reaches the clock gates and
the SRAM enables, but in the scan-inserted netlist it turns every flop into a
shift register, so the reset was not applied. The bench now keeps ``scan_en`` at
0 (commit ``e03a3c0``). The second run repeated the failed checks, with coverage and mutants, after
both changes:

::

   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    6 of 6 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 198 s
   PASS  gatesim      18 of 18 items passed, 209 s

Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the scan
outputs out, as the configuration's inserted-logic entry states.
