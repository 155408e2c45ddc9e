Ardmore-ECS interface
=====================

Ardmore-ECS appends host writes to per-stream segments, computes up to four
Reed-Solomon parity shards on the fly and sends data beats, parity beats and a
remap record for every sealed segment to the write buffer. This document gives
what you see at every port and register, fully enough to verify the block from
it. The parameter ``NUM_ENGINES`` (2 to 4, default 4) sets the number of parity
engines and of parity ports.

Ports
-----

Every input is sampled and every output is launched on the rising edge of its
clock. Every port is registered inside the block, with no logic between the pin
and its flip-flop, except ``s_axil_bready`` and ``s_axil_rready``. Those two
end a response in the cycle of the handshake, as AXI4-Lite requires, so they
pass through the logic that clears ``s_axil_bvalid`` and ``s_axil_rvalid``.
``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid`` reach a
flip-flop with no logic in between, and also the logic that starts an access,
so that an access starts only at a handshake, even when a master in reset
drops its valid while the ready is out.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, ``core_clk`` divided by 2, rising edges within
       50 ps of those of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the ``core_clk`` domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the ``cfg_clk`` domain, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - Ingest beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - Ingest ready, driven from a flip-flop
   * - ``s_axis_tdata``
     - in
     - 256
     - core
     - Header or data beat
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a write
   * - ``s_axis_tuser``
     - in
     - 1
     - core
     - Header marker, 1 on a header beat and 0 on a data beat
   * - ``m_data_valid``
     - out
     - 1
     - core
     - Data beat valid, one cycle per beat
   * - ``m_data_data``
     - out
     - 256
     - core
     - Data beat
   * - ``m_data_addr``
     - out
     - 30
     - core
     - Beat address
   * - ``m_data_credit``
     - in
     - 1
     - core
     - One credit returned per cycle high
   * - ``m_parJ_valid``, J = 0 to 3
     - out
     - 1
     - core
     - Parity beat valid
   * - ``m_parJ_data``
     - out
     - 256
     - core
     - Parity beat
   * - ``m_parJ_addr``
     - out
     - 30
     - core
     - Beat address
   * - ``m_parJ_credit``
     - in
     - 1
     - core
     - One credit returned per cycle high
   * - ``m_seal_valid``
     - out
     - 1
     - core
     - Remap record valid
   * - ``m_seal_record``
     - out
     - 64
     - core
     - Remap record
   * - ``m_seal_credit``
     - in
     - 1
     - core
     - One credit returned per cycle high
   * - ``m_credit_enable``
     - out
     - 1
     - core
     - 1 while the block counts the credits of every east port, driven from a
       flip-flop
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - cfg
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - cfg
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - cfg
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - cfg
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - cfg
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

``scan_en`` must be 0 in functional operation. While it is 1, the clock gates
pass the clock and the SRAMs are disabled. The RTL ties ``scan_out`` low, and
the chains are stitched during layout.

Segments and addresses
----------------------

A stream (0 to 7) appends to its own open segment. A segment holds k data
shards (1 to 12) and m parity shards (0 to 4). A shard is 2 KiB, which is 64
beats of 32 bytes. Each stream's k and m come from its ``STREAM_GEOMETRY``
register and are latched, together with the current coefficient table select,
when the segment opens.

A beat address is 30 bits: ``{base[19:0], shard[3:0], beat[5:0]}``. ``base``
is the physical segment number taken from the free list when the segment
opens. Data shard i (0 to k-1) holds the stream's data in order, and parity
shard j sits at shard index k + j.

A segment opens at its first data beat and seals at its last, the data beat at
shard k-1 and offset 63. A write that crosses the end of a segment is split
there, and its remaining beats open the stream's next segment. There is no other
way to close a segment, and a segment that is open when ``core_rst_n`` is
asserted is abandoned.

Each stream counts the segments it has opened since reset, from 0, in a 17-bit
index that wraps. The logical segment number is ``{stream[2:0], index[16:0]}``.
Seals are numbered in the order in which their sealing beats are accepted, by a
17-bit sequence number that starts at 0 after reset and wraps.

Parity
------

Arithmetic is in GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D). For parity slot j (0 to m-1) and byte lane b (0 to 31) of beat offset
t, the parity byte is the XOR over data shards i < k of ``g[T][j][i]`` times
byte b of data beat t of shard i. T is the table latched at the segment's open.
Byte lane b is ``tdata[8b+7:8b]``, and parity bytes are placed likewise.

Both coefficient tables reset to the Cauchy matrix
``g[j][i] = 1 / ((12 + j) xor i)``:

.. list-table::
   :header-rows: 1

   * - j
     - i = 0 to 11 (hexadecimal)
   * - 0
     - 3d aa 5d 96 ad 9d dd 98 47 a7 7a ba
   * - 1
     - aa 3d 96 5d 9d ad 98 dd a7 47 ba 7a
   * - 2
     - 5d 96 3d aa dd 98 ad 9d 7a ba 47 a7
   * - 3
     - 96 5d aa 3d 98 dd 9d ad ba 7a a7 47

Ingest
------

A write is one header beat followed by its data beats, with ``s_axis_tlast``
on the last data beat. The header beat carries ``s_axis_tuser`` = 1 and every
data beat ``s_axis_tuser`` = 0. A beat is accepted on a rising edge of
``core_clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - Stream
   * - ``[11:8]``
     - Sector count n, 1 to 8
   * - all others
     - Reserved, ignored

A legal write carries 16·n data beats. The header's count always sets the
length of the write, so the stream's position stays on a sector boundary. The
block reads ``s_axis_tuser`` only where it expects a header, and ignores it on
every other beat:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``s_axis_tuser`` = 0 where a header is expected
     - The beat is dropped, and so is every beat after it up to the next beat
       with ``s_axis_tuser`` = 1, which is taken as a header. ``HDR_ERRORS``
       counts one for the run of dropped beats, except for a run that begins
       with the first beat accepted after a core reset, which is the rest of
       the write that the reset interrupted.
   * - Count 0 or above 8
     - The header and every beat up to and including the next beat with
       ``s_axis_tlast`` are dropped. ``HDR_ERRORS`` counts one.
   * - ``s_axis_tlast`` on the header beat, whatever its count
     - The header alone is dropped. ``HDR_ERRORS`` counts one.
   * - ``s_axis_tlast`` before the 16·n-th data beat
     - The beat is taken as data. The block then appends zero beats up to the
       declared length. ``s_axis_tready`` is low meanwhile, and is launched
       high again at the earliest two edges before ``m_data_`` launches the
       last zero beat, except that one more beat can be accepted in the cycle
       after the early ``tlast``. That beat waits in the skid buffer until the
       padding ends. ``TLAST_ERRORS`` counts one.
   * - No ``s_axis_tlast`` on the 16·n-th data beat
     - The declared beats are taken. The beats that follow, up to and
       including the next one with ``s_axis_tlast``, are dropped.
       ``TLAST_ERRORS`` counts one.

A data beat is therefore never taken as a header. The sender keeps a beat
valid across a core reset, as AXI4-Stream requires, and the block expects a
header once the reset ends, so the rest of an interrupted write is dropped by
the first rule and the next write is handled normally.

``s_axis_tready`` is low while either reset is active, for the cycles of a
dropped or padded write's gaps, while the next data beat cannot be issued, for
the extra cycles of a slow beat (below), and every other cycle while no beat
waits and the stream of the last write (stream 0 after a core reset) has m
above NUM_ENGINES. A data beat cannot be issued while any of these holds:

- its segment is not open yet and the free list is empty,
- ``m_data_`` has no credit,
- it belongs to the last data shard and a parity port that it needs has no
  credit (one credit on port e for each slot j < m with j mod NUM_ENGINES = e),
- it seals the segment and the seal queue has no free entry.

When m exceeds NUM_ENGINES, a data beat of that segment takes ceil(m /
NUM_ENGINES) cycles, and ``s_axis_tready`` accepts at most one beat, headers
included, in that many cycles. A beat that is accepted at or before
``core_clk`` edge H + 3 of the ``STREAM_GEOMETRY`` write that its segment
latched can follow the previous beat at the old pace (H as defined in
Registers).

East ports
----------

All four parity ports exist in every build. With fewer than four engines, ports
``m_parJ_`` with J of NUM_ENGINES or more present nothing and ignore their
credits.

Each east port presents a beat by holding its ``valid`` high for one cycle,
with data and address. It presents a beat only against a credit that the write
buffer has granted. The write buffer grants a credit by holding the port's
``credit`` input high for one cycle. A port holds at most 63 credits, and
credits past that are lost. The write buffer must grant at least ceil(m /
NUM_ENGINES) credits on each parity port, for the largest m in use, because a
last-shard beat needs them all at once.

``m_credit_enable`` tells the write buffer whether its credits count. A
``credit`` input that is 1 at a rising edge of ``core_clk`` is counted when
``m_credit_enable`` is also 1 at that edge, and is ignored when it is 0.
``m_credit_enable`` falls at the first edge of a core reset and rises one edge
after the last (see Resets), and every credit count is 0 whenever it is 0. The
write buffer keeps its side consistent with three rules:

- When it samples ``m_credit_enable`` = 0, every credit that it granted before
  is void, and it grants none while ``m_credit_enable`` stays 0.
- From the first edge at which it samples ``m_credit_enable`` = 1, it grants one
  credit for each free entry.
- From then on it grants one credit for each entry that it frees, including the
  entries that still hold beats presented before the reset.

A reset of the write buffer alone would void credits that the block still
holds, so ``core_rst_n`` must be asserted no later than the write buffer leaves
its own reset, and after its reset the write buffer grants nothing until it has
sampled ``m_credit_enable`` = 0. The block and the write buffer then agree on
every port's credits whether a core reset comes alone or together with a reset
of the write buffer, and however long the write buffer takes to leave its own
reset.

Data beats leave on ``m_data_`` in the order in which they were accepted, with
their addresses. For each data beat of a segment's last data shard, the parity
beat of each slot j < m leaves on port ``m_parE_`` with E = j mod NUM_ENGINES.
Parity beats on one port leave in the order of their data beats, and in slot
order for one data beat.

A remap record leaves on ``m_seal_`` only after its segment's last data beat and
every one of its parity beats have been presented, and records leave in
sequence order.

.. list-table:: Remap record
   :header-rows: 1

   * - Bits
     - Field
   * - ``[16:0]``
     - Sequence number
   * - ``[20:17]``
     - k
   * - ``[23:21]``
     - m
   * - ``[43:24]``
     - Logical segment ``{stream, index}``
   * - ``[63:44]``
     - Physical base

Latency
-------

A beat's latency is the number of rising edges from the edge that accepts it at
``s_axis_`` to the edge that launches it at the east port, with every credit
available and the free list not empty. A data beat has a latency of at most 5.
A segment's last parity beat is launched at most 7 edges after the edge that
accepts the segment's last data beat.

Registers
---------

The AXI4-Lite port has a 12-bit byte address and 32-bit data. Accesses are
word aligned (``addr[1:0]`` is ignored). The port serves one access at a time.
It raises ``s_axil_awready`` and ``s_axil_wready`` together, once it has
sampled both ``s_axil_awvalid`` and ``s_axil_wvalid``, as the AXI protocol
allows a slave to do (AMBA AXI protocol specification, section Dependencies
between channel handshake signals). Your master must therefore raise
``s_axil_wvalid`` without waiting for ``s_axil_awready``, and
``s_axil_awvalid`` without waiting for ``s_axil_wready``, which the same
section requires of every master. AW may come any number of cycles before W or
after it.
A write is pending from the first ``cfg_clk`` edge at which
``s_axil_awvalid`` or ``s_axil_wvalid`` is 1. When a read and a write are both
pending, the write is served first. A write
with ``s_axil_wstrb`` other than 4'b1111, a write to a read-only register, an
access to an unmapped address and every refusal below end with SLVERR
(``resp`` 2'b10) and change nothing. A refused read returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x45435331
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - NUM_ENGINES
     - ``[3:0]`` number of parity engines
   * - 0x008
     - ``STATUS``
     - RO
     - 0x2 up to 1.2, 0xA from 1.3
     - ``[0]`` current table select, ``[1]`` free list empty, ``[2]`` free
       list full, ``[3]`` ``FREE_LOW``, fewer than 8 bases in the free list
       (from 1.3, 0 before), ``[5:4]`` tables in use by open segments (bit t
       for table t), ``[15:8]`` open bit of each stream
   * - 0x00C
     - ``TABLE_SELECT``
     - RW
     - 0
     - ``[0]`` table latched by the segments that open from now on
   * - 0x010
     - ``FREE_PUSH``
     - WO
     -
     - ``[19:0]`` a physical segment number to append to the free list
   * - 0x014
     - ``FREE_COUNT``
     - RO
     - 0
     - ``[5:0]`` bases held by the free list, 0 to 32
   * - 0x018
     - ``HDR_ERRORS``
     - RO in 1.0, WC from 1.1
     - 0
     - ``[15:0]`` malformed headers, saturating
   * - 0x01C
     - ``TLAST_ERRORS``
     - RO in 1.0, WC from 1.1
     - 0
     - ``[15:0]`` writes with a misplaced ``s_axis_tlast``, saturating
   * - 0x020
     - ``SEAL_COUNT``
     - RO
     - 0
     - ``[16:0]`` sequence number of the next seal
   * - 0x040 + 4·s
     - ``STREAM_GEOMETRY[s]``, s = 0 to 7
     - RW
     - 0x0408
     - ``[3:0]`` k, 1 to 12; ``[10:8]`` m, 0 to 4
   * - 0x200 + 0x100·t + 4·(16·j + i)
     - ``COEFF[t][j][i]``, t = 0 to 1, j = 0 to 3, i = 0 to 11
     - RW
     - Cauchy matrix
     - ``[7:0]`` coefficient of data shard i in parity slot j of table t

Reserved bits read as 0 and are ignored on write. A read of the write-only
``FREE_PUSH`` returns 0 with OKAY. Addresses of ``COEFF`` with
i of 12 to 15 are unmapped.

The following writes are refused:

- ``STREAM_GEOMETRY`` with k of 0 or above 12, or m above 4,
- ``FREE_PUSH`` when the list already holds 32 bases,
- ``COEFF[t]`` when t is the current table select, or when any open segment
  uses table t.

Call H the rising edge of ``cfg_clk`` at which a write's handshake completes,
the edge at which ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wvalid``
and ``s_axil_wready`` are all 1. H is also an edge of ``core_clk``. A register
write takes effect at ``core_clk`` edge H + 1, and "one cycle" in the table of
When requests meet is the cycle that ends at that edge. A segment opens at the
edge that issues its first data beat, two edges before ``m_data_`` launches
it.

A segment that opens at edge H + 2 or earlier latches the old k and m of a
``STREAM_GEOMETRY`` write, because the sequencer reads a registered copy of
the geometry, and one that opens at H + 3 or later latches the new ones. Once
``s_axil_bvalid`` of the write is presented, every later open of the stream
takes the new k and m. A segment that opens at H + 1 or earlier latches the
old ``TABLE_SELECT``, and one that opens at H + 2 or later the new one. A
``FREE_PUSH`` meets a segment open at H + 1, and is refused if the list held
32 bases after edge H.
Software writes the table that is not selected and then switches
``TABLE_SELECT``.

Clearing the error counters
---------------------------

In release 1.0, ``HDR_ERRORS`` and ``TLAST_ERRORS`` are read-only, so a write
to either ends with SLVERR, and only a core reset clears them. From release
1.1, a write to either register with ``s_axil_wstrb`` = 4'b1111 sets that
counter to 0 and ends with OKAY (WC, write clears, in the table above). The
write data is ignored. A write with other strobes ends with SLVERR and changes
nothing, as for every register. Reads are the same in both releases.

The clear takes effect at ``core_clk`` edge H + 1, H being the write's
handshake edge (see Registers). Once ``s_axil_bvalid`` of the write is
presented, the counter holds what it counted from edge H + 1 on.

Both counters count an error at the ``core_clk`` edge after the edge that
accepts its beat. A header beat that ``HDR_ERRORS`` counts, the first beat of
a run of beats without ``s_axis_tuser`` where a header is expected, or the
data beat that ``TLAST_ERRORS`` counts (the beat with an early
``s_axis_tlast``, or the 16·n-th data beat without one), accepted at edge E is
counted at edge E + 1. A count at edge H + 1 or later is kept, so an error
counted at the clear's own edge makes the counter read 1, even when the
counter was saturated. A count at edge H or earlier is cleared with the rest.
No error is lost or counted twice.

Free-list low flag
------------------

Release 1.3 adds ``FREE_LOW`` in ``STATUS[3]``, so that software can tell
from ``STATUS`` alone when to refill the free list. The bit is 1 while the
free list holds fewer than 8 bases, one for each stream, and 0 while it holds
8 to 32. At fewer than 8, a round of segment opens by every stream can find
the list empty and stall ingest until a ``FREE_PUSH`` arrives.

``FREE_LOW`` is read in the same way as bits 1 and 2. All three come from the
same free-list count in the same cycle, which is the count that a read of
``FREE_COUNT`` in that cycle would return. A read of ``STATUS`` in the cycle
in which a push or a segment open takes the count across 8 returns bits 1 to 3
either all from the count before that cycle or all from the count after it,
as for bits 1 and 2 in the earlier releases. The read latency, the response
and every other bit are unchanged.

After a core reset the list is empty, so ``STATUS`` resets to 0xA (``[1]``
and ``[3]`` set) from release 1.3, where earlier releases reset it to 0x2.
Software written for release 1.2 or earlier reads bit 3 as reserved and is
not affected. Software that relies on ``FREE_LOW`` should check the release
first, for example by a read of ``STATUS`` right after a core reset, which
returns 0xA from release 1.3 and 0x2 before.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests in one ``core_clk`` cycle
     - Outcome
   * - A ``FREE_PUSH`` and a segment open at edge H + 1
     - Both take effect. The push is refused only if the list held 32 bases
       after edge H.
   * - A ``FREE_PUSH`` to an empty list and a beat waiting for a base
     - The beat is issued in a later cycle with the pushed base.
   * - A ``TABLE_SELECT`` write and a segment open at edge H + 1
     - The opening segment latches the old select.
   * - A ``COEFF`` write and a segment open
     - Cannot conflict, because a segment only opens with the selected table,
       which cannot be written.
   * - A ``STREAM_GEOMETRY`` write and that stream's segment open at edge
       H + 1 or H + 2
     - The opening segment latches the old k and m.
   * - A credit pulse and a beat that spends a credit on that port
     - Both take effect.
   * - A credit pulse and ``m_credit_enable`` = 0 at the same edge
     - The credit is ignored.
   * - A read and a write pending together
     - The write is served first.
   * - An ``HDR_ERRORS`` clear and a header error counted at the same edge
       H + 1, whose header beat was accepted at the write's handshake edge H
       (release 1.1)
     - The clear takes effect first and the error is counted after it, so
       ``HDR_ERRORS`` reads 1.
   * - A ``TLAST_ERRORS`` clear and a ``tlast`` error counted at the same edge
       H + 1, whose data beat was accepted at the write's handshake edge H
       (release 1.1)
     - The clear takes effect first and the error is counted after it, so
       ``TLAST_ERRORS`` reads 1.

Resets
------

Each reset is asynchronous at its pin and synchronized in its own domain by two
flip-flops. The synchronized level closes the domain's ports at once and resets
its registers two edges later, so that no port accepts a transfer that the
reset then clears. No register has an asynchronous reset. Call A the first
rising edge of the domain's clock after the pin falls, and B the first after it
rises. The domain is in reset from edge A + 4, which is the first edge that
clears its registers, to edge B + 3, which is the last. Edge B + 4 is the first
normal update. An output register that loaded a value at edge A + 3 still
presents it until edge A + 4. At power-up every output is undefined until edge
A + 4 of its domain's first reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every ``core_clk`` register: streams closed, free list emptied, tables,
       select and geometry to reset values, counters and credits to 0, seal
       queue emptied. Beats in the pipeline are lost, and so is a write that
       the reset interrupted.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The AXI4-Lite port alone. The tables, geometry, free list and streams
       stay as they are.

``s_axis_tready`` is launched as 0 from edge A + 2 of a core reset.
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are launched as 0
from the first ``cfg_clk`` edge at or after edge A + 2 of a core reset, and
from edge A + 2 of a ``cfg_rst_n`` reset. All four stay 0 while either domain
is in reset. A transfer is therefore accepted at edge A + 3 at the latest,
before any register clears. A beat accepted then is lost with the pipeline, and
an access accepted then ends as described below.

Each ready is launched as 1 again at the first edge of its own clock that no
reset holds, as the table below gives. ``s_axis_tready`` rises there when the
ingest has room, which it always has after a core reset. An AXI4-Lite ready
rises there for a request that was already at the pins at the ``cfg_clk`` edge
before, with no other access in progress. The write readies rise together for
a write, and ``s_axil_arready`` for a read when no write is pending. A
transfer waiting at the pins is taken at the next edge of the port's clock.

.. list-table::
   :header-rows: 1

   * - Reset that ends
     - ``s_axis_tready`` launched as 1 at
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready`` launched as
       1 at
   * - ``core_rst_n`` alone
     - ``core_clk`` edge B + 4
     - The first ``cfg_clk`` edge at or after ``core_clk`` edge B + 4, which
       is ``core_clk`` edge B + 4 or B + 5
   * - ``cfg_rst_n`` alone
     - The ``core_clk`` edge after ``cfg_clk`` edge B + 3
     - ``cfg_clk`` edge B + 4
   * - Both
     - The later of the two edges above
     - The later of the two edges above

A ``cfg_rst_n`` reset holds ``s_axis_tready`` from the ``core_clk`` edge after
its ``cfg_clk`` edge A + 3. After a ``cfg_rst_n`` reset, a request that the
master presents just after ``cfg_clk`` edge B + 1 is taken at edge B + 5.

These edges are exact because ``cfg_clk`` is ``core_clk`` divided by 2 with
aligned rising edges (Ardmore-ECS integration, section Clocks). The core
domain's reset reaches the AXI4-Lite slave as a level launched at ``core_clk``
edge B + 3, so with unrelated clocks the readies would rise at the first or
the second ``cfg_clk`` edge after that edge, and the block does not support
such clocks.

While the ``core_clk`` domain is in reset, every east ``valid`` is 0. ``m_credit_enable`` is launched as 0 at
edge A + 4 and as 1 at edge B + 4, so it is 0 at edges A + 5 to B + 4. A beat
that is accepted in the first cycle after both resets end is handled normally.
It is taken as a header only if it carries ``s_axis_tuser`` = 1.

An AXI4-Lite access that is accepted but has no response presented when the
``core_clk`` domain enters reset completes with SLVERR (a read returns 0),
and the reset clears
whatever it did. A ``cfg_rst_n`` pulse alone during an access drops its
response. The access then took effect once or not at all. Read
``FREE_COUNT`` or the register itself to learn which.
