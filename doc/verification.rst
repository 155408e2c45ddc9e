Verification
============

The design is verified against its specification at three levels: a reference
model with known-answer tests, a self-checking top-level testbench written from
the interface specification apart from the RTL, and the sign-off command's
function checks (bench, coverage and mutants). The bench also replays a case
that the reference model generated, so the model and the bench's own
scoreboard are checked against each other.

Testbench runs
--------------

Every run checks each east beat (address, data and order), each remap record,
the credit rule on every port and the AXI4-Lite responses against the bench's
own model of the block. Runs are selected with ``+test=NAME``. Sign-off runs the
first nine in Verilator. ``make bench`` runs them in Verilator and ``make sim``
in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - All eight streams, m up to the engine count, writes of 1 to 8 sectors
       across segment ends, seals, the free list kept refilled, 16 credits a
       port returned 8 to 12 cycles after each beat. Prints
       ``FIGURE ingest_beats_per_cycle``.
   * - ``latency``
     - Credits always available. Prints ``FIGURE data_latency_cycles`` and
       ``FIGURE parity_latency_cycles``, the largest seen.
   * - ``geometry``
     - k from 1 to 12 and m from 0 to 4, geometry written while a segment is
       open, and the one-lane case of R3 on two segments of one stream.
   * - ``errors``
     - Malformed headers, ``tlast`` on the header, early and missing ``tlast``,
       also across a segment end.
   * - ``backpressure``
     - An empty free list (R5), a full seal queue, each east port out of
       credit, and the limit of 63 credits.
   * - ``tables``
     - Reset values, every refused access, table switch, ``cfg_rst_n`` alone
       with every stream mid-segment on a programmed table (R7).
   * - ``seals``
     - Over 300 seals at m = 0 with k = 1 and 12 beside streams at m = 4 (R1),
       and over 256 records through the seal queue (R3).
   * - ``resets``
     - Each reset alone and both together in mid-traffic, with an access in
       the first cycle after each; 16 beats outstanding on every port at a
       core reset (R9); resets at their minimum length from each core cycle of
       a refill and of a read (R6).
   * - ``model_case``
     - Replays ``tests/cases/model_case.txt`` from the reference model.
   * - ``r2``, ``r4``
     - ``make bench-n2``, at ``NUM_ENGINES`` = 2: parity credits withheld and
       returned slowly at m = 4 (R2), and latency and pacing at m = 3 from a
       source that never pauses (R4).

Results
-------

On commit ``ab0ba75`` (run ``function-1``) every bench run passes in Verilator:
0.987 ingest beats a cycle, a data latency of 3 and a parity latency of 5. The
runs take 1.9 s of simulation together. Coverage reaches 98.4% of lines and
98.3% of branches against a bar of 90%. The three uncovered branches are in the
sequencer. They serve beats that take two cycles, which only occur when m
exceeds ``NUM_ENGINES``, so only the two-engine bench reaches them. The mutant check passes with 29 of 30 mutants caught over all
modules and 19 of 20 in control logic.

Two mutants survive. Both were read against the RTL and neither changes what
the block presents at its ports, so no test can catch them:

- The reset of engine 0's E2 valid bit held off. The sequencer's issue valid is
  itself cleared by the same reset one stage earlier, so the only effect is one
  more accumulator write of the beat in flight while the core domain is in
  reset. Every segment opens again after that reset at its first shard, which
  writes without reading, so the stale word is never read.
- The configuration's response error loaded in every cycle instead of only when
  a request is performed. The request fields stay fixed until the next request,
  and ``cfg_clk`` samples the response on the second ``core_clk`` edge after the
  request, before a change of state that the access caused can reach it.

Not covered
-----------

The following are not tested by any run:

- the same-cycle collisions of a refill, a geometry write or a select write
  with a segment open, which the bench cannot align from outside the block,
- error counter saturation at 65,535 and the wrap of the 17-bit index and
  sequence number (the reference model's tests cover both),
- scan behaviour beyond ``scan_en`` pulses during reset; scan shift is checked
  on the placed netlist by its own script.

The bench allows about one cycle of slack where a check crosses between the two
clock domains around a reset.

Own checks on netlists
----------------------

Two short checks of the project's own run in CI after placement:

- ``make scan-shift`` shifts a pattern of 0011 and a walking one through all
  16 chains of the placed netlist at once, with ``scan_en`` at 1 and both
  clocks at 5 ns, and compares every ``scan_out`` and every flop in every
  chain with the chain definitions that the flow wrote. Each scan flop
  inverts, so a chain of odd length shows the pattern inverted. A copy with one
  chain cut and one with two flops swapped between chains both fail
  (``make scan-shift-bad``).
- ``make reset-x`` starts the RTL and the synthesized netlist from an unknown
  state, holds both resets for their minimum length and checks, from the first
  cycle in reset on, that no control output (``s_axis_tready``, every east
  ``valid``, the AXI4-Lite readies and valids, and ``bresp`` and ``rresp``
  while valid) is unknown, through 300 idle cycles, a register read, a refill
  and a one-sector write. A copy of the ingest with one valid bit's reset
  removed fails (``make reset-x-bad``).

Targets outside sign-off
------------------------

Sign-off measures timing, clock skew at the port registers, insertion delay,
clock-pin slew, IR drop, power and the bench figures itself, so no script of
the project repeats them. The constraints set no slew limit on clock paths, so
no clock-path slew script is needed. The project's own checks cover the targets
that the command does not judge:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - Utilization near 52%, aspect ratio about 1.3, bands, channels, keep-outs,
       pin sides and the east pin order, macro orientation, chains, routing
       layers
     - ``make floorplan-check``
   * - SLVT at most 32% of cells
     - ``make vt-share``
   * - Every scan chain shifts
     - ``make scan-shift``
   * - No control output unknown after reset
     - ``make reset-x``

Each was seen to fail on a bad input, as the run records and the sections above
describe.
