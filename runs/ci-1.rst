ci-1: CI on a clean checkout
============================

``bash .ci/run`` in a fresh clone of commit ``984c378``, with an empty ``build/``
and without the lock folder beside it (so sign-off's lock check was N/A here; in
CI it is compared).

::

   === reference model: pass (1 s)
   === sign-off: lock, design, bench, mutants: pass (107 s)
   === flow through global placement: pass (202 s)
   === equivalence of the placed netlist: pass (143 s)
   === early sign-off on the placed design: pass (247 s)
   === floorplan and scan targets: pass (171 s)
   6 passed, 0 failed

The steps took 14 minutes in all, two of them for the placement checks, which
ran twice; the later steps now depend on placement alone. Placement gave a worst
setup slack of +69.4 ps at SS with no failing endpoint, and a utilization of
51.5%. The early sign-off passed sdc (23 items), constrained (19) and exceptions
(3) in both modes, and the tap rule.

Each of the project's own checks was seen to fail on a bad input:

- The floorplan check, on a copy of the placed DEF with bank 0a turned to R0,
  exits 1 with ``bank ... (R0) faces its channel``.
- The placed-design check, on a copy with the seal-queue macro moved onto a
  bank, exits 1 with ``macros g_engine[0].u_engine.u_bank0_a.u_ram and
  u_seal_queue.u_sram.u_ram overlap`` and the grid of both supplies in pieces.
- The constraint check, on a copy of the functional constraints with the ingest
  ports misspelt, fails with 5 problems.

In an OpenROAD session that reads the placed DEF, every register behind a
clock gate came out unclocked, while OpenSTA on the placed Verilog and OpenROAD
on the synthesized Verilog clock them. The constraint part of the check
therefore runs in OpenSTA on the placed netlist.
