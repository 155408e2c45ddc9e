Ardmore-ECS block specification
===============================

Ardmore-ECS seals erasure-coded segments for one 200GbE port of the storage
target. It takes host writes on a 256-bit AXI4-Stream port, appends each write
to the open segment of its stream, computes up to four Reed-Solomon parity
shards on the fly, and sends data beats, parity beats and a 64-bit remap record
for every sealed segment to the write buffer on its east side. It is one flat
ASAP7 block, ``ardmore_ecs``, closed at 1.0 GHz on ``core_clk`` at the SS
corner (0.63 V, 100 C), with nine SRAM macros. The ports, registers and the
outcome of every collision are given in the interface specification
(``doc/interface.rst``).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``ecs_ingest``
     - Two-entry skid buffer at the west edge, header parsing, ``tlast``
       checks, padding and dropping, pacing of slow beats
   * - Sequencer
     - ``ecs_sequencer``
     - Per-stream fill pointers, segment open and seal, free-list pop, seal
       numbering, credit and queue reservation, coefficient selection
   * - Free list
     - ``ecs_free_list``
     - 32 physical segment numbers, with the head popped ahead into a register
   * - Parity engines
     - ``ecs_engine``
     - GF(2^8) multiply of 32 byte lanes and read-XOR-write of the accumulator
       banks; ``NUM_ENGINES`` of them
   * - Accumulator banks
     - ``ecs_sram_acc``
     - Eight ``fakeram7_256x256``, two per parity slot
   * - Seal queue
     - ``ecs_seal_queue``, ``ecs_sram_seal``
     - 256 remap records in one ``fakeram_256x64``
   * - East ports
     - ``ecs_out_port``
     - Port registers and credit counters
   * - AXI4-Lite slave
     - ``ecs_axil``
     - The protocol in the ``cfg_clk`` domain
   * - Configuration
     - ``ecs_config``
     - Register file in the ``core_clk`` domain, two coefficient tables
   * - Wrappers
     - ``ecs_clock_gate``, ``ecs_reset_sync``
     - The kit's clock gate, and a two-flop reset synchronizer

Throughput and sizes
--------------------

One 32-byte beat a cycle at 1.0 GHz is 32 GB/s. The port delivers 25 GB/s of
data. A one-sector write adds one header beat to 16 data beats, so the worst
header overhead raises the demand to 25 x 17 / 16 = 26.6 GB/s, which leaves
17% of the beat rate for credit stalls and seals.

A shard is 64 beats. Each parity slot keeps a 2 KiB column for each of the eight
streams, which is 8 x 64 = 512 beats, held as two banks of 256 words of 256
bits. Beat offset t of stream s lives in bank t[0] at address ``{s, t[5:1]}``.
A write starts on a sector boundary and has an even length, so consecutive
beats of one stream alternate banks. A bank is read in one cycle and written in
the next, and the next access to the same word is the next shard's beat at
least 64 cycles later.

Segment opens are at least 17 cycles apart (a header and one sector), so one
free-list entry popped ahead serves every open. The seal queue holds 256
records, which covers 256 x 64 beats of sealing at k = 1 before the write
buffer must return a seal credit.

The write buffer grants 16 credits a port. A credit is spent when the
sequencer issues a beat at E1 and is counted again one cycle after its return
pulse, because each credit input is registered before its counter. At one beat
a cycle, 16 credits therefore sustain a loop of 16 cycles from issue to count.
A data beat launches two cycles after its issue and a parity beat four, so the
write buffer has about 14 cycles on ``m_data_`` and about 11 on a parity port
from the launch of a beat to the return of its credit. The workload run holds
one beat a cycle with parity credits returned within 11 cycles, and 0.987 with
returns of up to 12.

Pipeline and latency
--------------------

Edges are counted from E0, the edge that accepts a beat at the west port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - E0
     - Ingest skid buffer
     - West band
   * - E1
     - Sequencer output: stream, shard, offset, flags, address, coefficients
     - West band
   * - E2
     - Engine input register, data-out pipeline register
     - Channels, centre band
   * - E3
     - Product register P, bank read; ``m_data_`` port register
     - Channel; east band
   * - E4
     - Read data XOR P written back, or the engine's parity register
     - Channel
   * - E5
     - ``m_parN_`` port register
     - East band

A data beat is launched at E3, within the bound of 5. A last-shard beat's
parity is launched at E5, or one edge later for each extra cycle that a slow
beat takes when m exceeds ``NUM_ENGINES``, within the bound of 7. The remap
record enters the seal queue at the edge that launches the later of the
segment's last data beat and last parity beat.

The sequencer's loop closes in one cycle. Within a write every beat belongs to
one stream, so the current stream's state stays in a working register and is
written back to the eight-entry stream table at the end of the write. A header
for the stream in the working register reads the working register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - Chip clock controller
     - Everything but the AXI4-Lite slave
   * - ``cfg_clk``
     - 2.0 ns
     - ``core_clk`` divided by 2 outside the block, rising edges aligned
     - AXI4-Lite slave

``cfg_clk`` is defined as a clock generated from ``core_clk``, so paths
between the domains are timed by static timing analysis and carry no
synchronizer. A ``cfg_clk`` cycle lasts two ``core_clk`` cycles, so requests
and acknowledgements between the domains are toggles or levels. Each reset is
synchronized in its own domain, and each domain reads the other's synchronized
reset as a timed level.

The block has two modes. In ``func`` both clocks run at their functional
periods and ``scan_en`` is 0. In ``shift`` both clocks run at 5 ns, and
``scan_en`` is an input with a port delay, buffered as a tree, so its paths to
every scan flop, clock-gate test enable and SRAM enable are timed. Every flop
is in one of 16 chains, and ``cfg_clk`` flops have chains of their own.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Cells and
nets are derated by 5% early and late. Hold is met at the FF corner as well as
at SS.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay
   * - ``s_axis_``
     - West
     - ``core_clk``
     - 450 ps, because the receive path abuts
   * - ``m_data_``, ``m_parN_``, ``m_seal_``
     - East
     - ``core_clk``
     - 400 ps into the write buffer
   * - ``s_axil_``
     - North
     - ``cfg_clk``
     - 1.0 ns
   * - ``scan_``, and every port in ``shift``
     - North
     - both
     - 40% of the period

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF, and is
registered inside the block with no logic between the pin and its flip-flop.
