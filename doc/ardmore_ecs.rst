Ardmore-ECS block specification
===============================

Ardmore-ECS seals erasure-coded segments for one 200GbE port of the storage
target. It takes host writes on a 256-bit AXI4-Stream port, appends each write
to the open segment of its stream, computes up to four Reed-Solomon parity
shards on the fly, and sends data beats, parity beats and a 64-bit remap record
for every sealed segment to the write buffer on its east side. It is one flat
ASAP7 block, ``ardmore_ecs``, closed at 1.0 GHz on ``core_clk`` at the SS
corner (0.63 V, 100 C), with nine SRAM macros. The ports, registers and the
outcome of every collision are given in the Ardmore-ECS interface
specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``ecs_ingest``
     - Two-entry skid buffer at the west edge, header parsing on the header
       marker, ``tlast`` checks, padding and dropping, pacing of slow beats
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
sequencer issues a beat at E1. Each credit input is registered before its
counter, so a credit pulse that the block samples at edge X is counted at
X + 1 and can be spent by a beat issued at X + 2. At one beat a cycle, 16
credits therefore sustain a loop of 16 cycles from issue to issue. A data beat
launches two edges after its issue and a parity beat four. This leaves the
write buffer 12 edges on ``m_data_`` and 10 on a parity port, from the edge
that launches a beat to the edge at which the block samples its credit. The
workload run's write buffer returns credits in the order of their beats, and
the block samples each 7 to 11 edges after the launch of its beat, 11 while
beats come every cycle. Its parity ports therefore run one edge past the loop,
and the run measures 0.988 beats a cycle at four engines (run signoff-13).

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
     - ``core_clk`` divided by 2 outside the block, rising edges within
       50 ps at the pins
     - AXI4-Lite slave

``cfg_clk`` is defined as a clock generated from ``core_clk``, so paths
between the domains are timed by static timing analysis and carry no
synchronizer. A ``cfg_clk`` cycle lasts two ``core_clk`` cycles, so requests
and acknowledgements between the domains are toggles or levels. Each reset is
synchronized in its own domain by two flip-flops, and each domain reads the
other's synchronized reset as a timed level. The synchronized level turns off
the port readies at once, and two more flip-flops delay it to the domain's
registers. A ready is registered, so one that was launched high before the
reset arrived still completes a transfer at the next edge, and the delay lets
that transfer reach logic that is not yet in reset. The AXI4-Lite slave also
closes on the ``core_clk`` domain's synchronized level, which reaches it by
the first ``cfg_clk`` edge at or after its own.

A core reset can come for the block alone, so both neighbours on the
``core_clk`` ports must recover from it without seeing the pin. On the east
side, a flip-flop loads the inverted synchronized reset and drives
``m_credit_enable``. Each port samples that flip-flop beside its credit input
and counts a credit only if both are high, so the block counts exactly the
credits that the write buffer sees counted, and every count is 0 while the
output is low. On the west side, the header beat carries ``s_axis_tuser``.
Ingest leaves reset expecting a header and drops beats without the marker, so
the rest of a write that the reset cut off is never parsed as a header.

The block has two modes. In ``func`` both clocks run at their functional
periods and ``scan_en`` is 0. In ``shift`` both clocks run at 5 ns, and
``scan_en`` is an input with a port delay, buffered as a tree, so its paths to
every scan flop, clock-gate test enable and SRAM enable are timed. Every flop
is in one of 16 chains, and ``cfg_clk`` flops have chains of their own. The
spare flops of release 1.2 (section Spare cells) are the exception. They are
not in a chain while unused, and a fix that takes one into use must also link
it into a chain of its clock, between two flops of that chain's leaf, and
trace the chain file again.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. The two
clocks reach the block on separate pins, and ``cfg_clk`` passes through the
chip's divider, so the chip guarantees their rising edges within 50 ps of each
other, either one first. Every path between the domains therefore carries 80 ps
of setup and 58 ps of hold uncertainty. Without this allowance a path from
``core_clk`` to ``cfg_clk`` that meets hold by 0 ps fails by 42 ps once
``cfg_clk`` arrives 50 ps late, at any frequency. Cells and nets are derated by
5% early and late. Hold is met at the FF corner as well as at SS.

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
   * - ``m_data_``, ``m_parN_``, ``m_seal_``, ``m_credit_enable``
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
The AXI4-Lite ``bready`` and ``rready`` pass through logic instead, and the
three request valids also feed the logic that starts an access (Ardmore-ECS
interface, section Ports).

Floorplan
---------

The die is 276.3 um wide and 212.3 um tall, an aspect ratio of 1.30, with the
core 1.08 um inside it. It is the smallest outline that holds the bands and
channels below, and the outline is to be fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - West band
     - 30 um wide
     - Ingest, sequencer, free list, configuration, the seal-queue macro
       against the west edge at mid-height, and the AXI4-Lite slave at its
       north end
   * - Units
     - 106.5 um wide, four
     - Bank a (33.25 um), a 40 um channel for the engine's logic, bank b
   * - Centre band
     - 42.1 um tall
     - Beat broadcast to the four channels and the data-out bus to the east
       band
   * - East band
     - 30.1 um wide
     - Port registers and credit counters

The width is 2 x 1.08 + 30 + 2 x 106.5 + 1 + 30.1 = 276.3 um, with 1 um between
the two units of a row. The height is 2 x 1.08 + 2 x 84 + 42.1 = 212.3 um. The
south row (parity slots 0 and 1) is flush with the south core edge and the north
row (slots 2 and 3) with the north one. Bank a is mirrored so its pins face east
and bank b's face west, so both open into the channel that holds their
read-XOR-write logic. Each row is also flipped so that the read-data pins, and
with them the parity registers, lie next to the centre band. Each macro has a
2 um halo, and a 6 um strip in front of each bank's pins is held to 40% cell
density during global placement.

Ingest pins are on the west edge. The east pins run from south to north as
``m_par0_``, ``m_par1_``, ``m_data_``, ``m_credit_enable``, ``m_seal_``,
``m_par2_`` and ``m_par3_``, so each row's parity buses run east on M6 over their own banks
and the centre band carries the data-out bus alone. AXI4-Lite, clocks, resets
and scan are on the north edge.

With 23,046 um2 of macros and 6,635 um2 of cells after placement (scan flops,
taps and port buffers included) the utilization is 51.5% (runs ``route-2``
and ``route-3``),
against the 52% the plan starts from.

Spare cells
-----------

Release 1.2 adds clusters of spare cells to the routed layout of release 1.1,
so that a later fix can be made in the metal layers alone. Each cluster holds
the same mix, and every register of the design lies within 40 um of a
cluster's centre, measured Manhattan from the register's origin. The centre of
a cluster is the mean of its cells' origins.

The mix follows from the logic that release 1.1's change took and from what a
fix of a few gates needs. The 295 cells of release 1.1's cones (run
``eco-1``) were mostly inverters (107), AND-OR and OR-AND gates (79, of which
49 were AO32), OR2 (40), AND2 to AND5 (22), NAND2 (21) and OR3 (16). That change
rebuilt two 16-bit counters, which is far more than a fix in metal can take.
A fix of a few gates adds a term to a condition, changes a mux select, a parity
or count bit, or a pipeline stage, or holds a signal at a constant. The mix
therefore has two of each cell that such fixes use most (inverters, NAND2,
NOR2 and OR2, the commonest gate in the design), one of each other type, and
two scan flops. A larger AND-OR gate is built from AO21, AO22 and AND3 or OR3.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - In the block
     - Use in a fix
   * - ``INVx1``, ``INVx4``
     - 2, 1
     - 50, 25
     - Polarity, and driving a longer net
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - 25, 25
     - Repeating a net or fixing a hold path
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 50, 50
     - Gating a condition
   * - ``AND2x2``, ``OR2x2``
     - 1, 2
     - 25, 50
     - Adding a term
   * - ``AND3x1``, ``OR3x1``
     - 1, 1
     - 25, 25
     - Adding a term of three inputs
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x1``
     - 1, 1, 1
     - 25, 25, 25
     - And-or and or-and terms
   * - ``AO22x1``, ``AOI22x1``
     - 1, 1
     - 25, 25
     - Two-input mux
   * - ``XOR2x2``, ``XNOR2x2``
     - 1, 1
     - 25, 25
     - Parity and count bits
   * - ``FAx1``, ``HAxp5``
     - 1, 1
     - 25, 25
     - Count and compare bits
   * - ``SDFHx1``
     - 2
     - 50
     - A pipeline or state bit, the scan flop of the design
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - 25, 25
     - A constant input
   * - ``TIELOx1``, holding the inputs
     - 6
     - 150
     - None, held by the spares
   * - All
     - 33
     - 825
     -

Every spare is RVT (``_R``), as 95% of the logic cells around it. No spare is
SLVT, so the SLVT share stays at 0%. A cluster's 27 spares have 59 inputs, and
each is held low by one of the cluster's own ``TIELOx1`` cells, at most 10
inputs on each. No input is tied straight to a rail. With every input low,
each spare output sits at a fixed level and each spare flop's clock stays low,
so the spares draw leakage alone. Outputs are left open. The spare flops'
clock, data, scan-in and scan-enable pins are tied like the rest. The spares
and their ties are ``dont_touch`` in the routed database, so that no later
repair step resizes or removes them.

Clusters are placed by region. ``spares/plan_clusters.py`` takes the 9,354
registers (flip-flops and clock gates) of release 1.1 and covers them with
centres allowed by the floorplan, first greedily and then by moving one
centre at a time, which took the count from 28 to 25. It aims at 36 um, so
that the shift of a centre during legalization stays inside the 40 um
target. A centre keeps 3 um from each macro's 2 um halo, from the 6 um strip
in front of each bank's pins, and from a 12 um square at each west corner of
the east units' bank b, where the router's estimate is already at capacity
(runs ``route-2`` and ``route-3``). It also needs 20 um2 of fill, about four
times a cluster's area, within 5 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells
   * - West band
     - ``W1`` to ``W4``
     - 132
   * - Engine 0's channel
     - ``U0A``, ``U0B``
     - 66
   * - Engine 1's channel
     - ``U1A`` to ``U1C``
     - 99
   * - Engine 2's channel
     - ``U2A``, ``U2B``
     - 66
   * - Engine 3's channel
     - ``U3A`` to ``U3C``
     - 99
   * - Centre band
     - ``C1`` to ``C6``
     - 198
   * - East band
     - ``E1`` to ``E5``
     - 165
   * - Block
     - 25
     - 825

The 825 cells are 2.0% of the 41,292 logic cells of release 1.1. The furthest
register lies 37.0 um from its nearest full cluster (run ``spares-1``).
Each cluster's cells are placed from ``spares/clusters.txt`` in rows about
6 um wide around its centre and legalized into free sites, with every cell of
release 1.1 held in place.

The cover is uneven in two places. ``E4`` and ``E5`` lie 5 um apart, and
``C5`` and ``C6`` 8 um apart, because the second pass of the plan moved each
centre only while the count fell. Each of the four still serves registers
that no other cluster reaches: without ``E5`` one register lies 40.4 um from
the nearest full cluster, without ``E4`` ten lie up to 41.7 um away, and
without ``C5`` or ``C6`` 14 and 6 registers lie up to 42.0 um away. A
derivative's plan should therefore merge each pair into one cluster, placed
again between the pair's registers, and keep the merge only where the reach
check passes. That saves 66 cells. Release 1.2 and later keep all 25 clusters.

Power grid and layers
---------------------

Signals route on M1 to M7. M8 and M9 belong to the chip's grid, so the block's
grid ends with M7 straps, which are its supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch
   * - M1, M2
     - Rails along the rows
     - 0.018 um
   * - M5
     - Vertical straps over the core and over each macro, down to the macros'
       M4 supply stripes
     - 0.12 um every 5.4 um
   * - M6
     - Horizontal straps
     - 0.288 um every 10.8 um
   * - M7
     - Vertical straps, the block's supply pins
     - 0.544 um every 10.8 um

M6 straps are twice the usual pitch to leave room for the parity buses that run
east over the banks. M6 is the one horizontal layer over a bank, and bank b of
each east unit carries both parity buses of its row, 572 wires over 84 um, so
global routing derates M6 by 15% and the other layers by 25% (run
``route-2``). Vias between M6 and M7 are placed at a cut pitch of 0.34
by 0.08 um, because the default array breaks the V6 spacing rule. Static IR
drop must stay within 2% of each rail, with 4.5 mW for each 256x256 macro and
1.2 mW for the seal-queue macro, and each figure is the macro's whole power
at full load. Sign-off adds these figures to the power of the macros' Liberty
view, so it computes the drop at a higher power than this (Ardmore-ECS
integration, section Power).

Cells and threshold voltages
----------------------------

``NUM_ENGINES`` is 4. The first full-size synthesis at 4 engines gave 32,320
cells, which is below the planned 47,000, and 4 is the largest engine count the
plan accepts, so it stays at 4. The RTL of the freeze gives 32,687 cells, of
which 9,176 are registers. Each engine with its banks is about 4,700 cells,
the sequencer 2,970, the configuration 2,100, the ingest 1,430 and the free
list 1,150. The placed design holds 46,338 instances, of which 7,359 are taps
and the rest logic cells with scan flops, the ``scan_en`` tree and repair
buffers (runs ``route-2`` and ``route-3``, whose placement is the same). The
routed design holds 40,980 cells with the clock tree and the hold buffers,
beside the 7,359 taps and the nine macros (run ``route-3``).

The plan takes LVT as the base flavour. Synthesis and repair are given LVT and
RVT cells and take RVT, which leaks less, wherever timing allows, so 95% of the
placed logic cells (taps aside) are RVT, flip-flops included. SLVT is not used,
which keeps the design well inside the limit of 32% SLVT cells. The 7,359 tap
cells are LVT.

Clock tree
----------

The ``core_clk`` tree is built of LVT buffers with a skew bound of 30 ps, and
the clock wires are estimated on M5. Its registers see a mean arrival of
288 ps at SS and 178 ps at FF, with 25 ps of skew (run ``signoff-6``).

Every SRAM input must hold for 50 ps against a register of its own engine, and
the two are clocked on the same edge. The nine SRAM clock pins are therefore
taken off the clock net before the tree is built, so the tree builder does not
balance them against the registers. Afterwards each pin is hung on an ungated
trunk of the register tree through its own line of repeaters, aimed to arrive
60 ps ahead of the registers that feed it at the FF corner. The SRAM clock
pins lie at the banks' outer corners, 70 to 190 um from a trunk that is early
enough, so the leads reached 28 to 58 ps at FF. Every SRAM input still meets
hold at FF without a buffer, and setup from the product register to the write
data keeps over 700 ps.

``cfg_clk`` has 91 registers and a far smaller tree than ``core_clk``, although
the two arrive at the pins within 50 ps of each other. A chain of 12
buffers at its root brings its registers near the mean arrival of
``core_clk``, so that the paths between the domains need few hold buffers. The
chain slows more than the tree from FF to SS, so ``cfg_clk`` arrives 29 ps late
at SS and 2 ps early at FF. The 50 ps of pin skew still cost hold buffers on
the paths between the domains.

Hold is repaired only on the ends that miss it, to 5 ps after the tree and on
global routes and to 12 ps on extracted routes, because sign-off reads up to
4.5 ps less than the flow and a block's hold can read a few picoseconds worse
in flat timing at the top. The scan chains are stitched by place after global
placement and regrouped by clock leaf once the tree is built, so that a shift
path joins two flops on one leaf wherever it can (801 of 9,160 links cross
between leaves). The routed design has 1,119 hold buffers, none of them on an
SRAM input: 676 serve the ingest inputs, whose input delay has a minimum of 0,
100 the AXI4-Lite inputs, 86 the paths between the domains, 72 the shift
paths and the rest other paths of ``core_clk`` (run ``route-3``).

RTL freeze
----------

The RTL was first frozen at commit ``ab0ba75``, and the outline with it at
276.3 by 212.3 um. The second review of the plan (design review, R13 to R20)
then found that a core reset of the block alone could stop the east credits
and let host data be parsed as a header. Both fixes add a port, which changes
the block's abstract and the chip's connections, so they were made in the RTL
rather than as an ECO, and the block was laid out again from it with the
outline unchanged. The RTL is now frozen at commit ``c1acd33``, the last to
change ``rtl/``. From here on a functional change is made as an ECO: the
frozen RTL and scripts stay as they are so that ``make`` rebuilds the frozen
database, and the change is a patch under ``eco/`` with a script on that
database and its own sign-off configuration. CI runs coverage with the bench
from the freeze on.

Release 1.1
-----------

Release 1.1 is the first functional change made that way. A write clears
``HDR_ERRORS`` or ``TLAST_ERRORS`` (Ardmore-ECS interface, section Clearing
the error counters). ``eco/rtl.patch`` makes both counters writable in
``ecs_config``, which changes the next state of 33 registers: the two 16-bit
counters and the response's error bit. The patched RTL is synthesized with
release 1.0's script, and ``eco/eco_cones.py`` takes those registers' fan-in
cones from the new netlist, 295 cells that read the outputs of 115 registers
of release 1.0. ``eco/eco_layout.tcl`` puts them into release 1.0's routed
database. Each net of release 1.0 that the cones read gets one new buffer and
the cones hang on its output, so that no net of release 1.0 carries more than
one new small load. The gates that only fed the old cones are removed, the
new cells go into free sites with every other cell held, only the new logic
is repaired, and only the nets whose pins changed are routed again. The
ECO's sign-off configuration (``signoff/ardmore_ecs_eco.toml``) includes the
same locked limits and holds the ports, pins, pin order, outline, placement
and clock tree of release 1.0, with goals on the ECO's size that follow from
the patch (run ``eco-1``).

Release 1.3
-----------

Release 1.3 adds ``FREE_LOW`` in ``STATUS[3]`` (Ardmore-ECS interface,
section Free-list low flag) and is made in the metal layers alone, with three
spare cells of release 1.2 and no other cell. ``metal/rtl.patch``, applied
after release 1.1's patches, sets status bit 3 to ``free_count < 8``. Only
the next state of ``u_config.resp_data[3]`` changes, and only for a read of
``STATUS``.

The free-list count is not a register. It is the sum of the free list's 5-bit
``stored`` register and ``head_valid``, and synthesis merged its upper bits
into the read mux, so release 1.2's netlist has no net for count bits 3 and 4.
The patch is therefore built from three nets that the netlist does have. They
were found by simulating the netlist's cones on random register values and
comparing each net with the intended functions.

.. list-table::
   :header-rows: 1

   * - Net of release 1.2
     - Function
   * - ``u_config._0358_``
     - Status decode, ``req_address == 2``
   * - ``_00086_``
     - Inverted output of ``stored[4]``, so 1 while fewer than 16 bases are
       stored
   * - ``u_config._0532_``
     - 0 while ``stored[3]`` is 0 and no carry reaches bit 3, that is while
       ``stored[3:0] + head_valid`` is below 8
   * - ``u_config._0536_``
     - The read mux's term for bit 3, inverted by ``u_config._1553_`` on its
       way to ``resp_data[3]``'s enable logic

The count is below 8 exactly when ``_00086_`` is 1 and ``_0532_`` is 0. A
NAND2 of the status decode and ``_00086_``, followed by a NOR2 with
``_0532_``, gives a status read with fewer than 8 bases (``free_low_status``).
An OR2 adds that term to ``_0536_`` ahead of ``_1553_``, whose input moves to
the OR2's output (``free_low_read``). During a status read every other source
of read bit 3 is 0, so the OR changes nothing else, and the response
register's enable still gates the bit. ``metal/patch.txt`` lists the ten pin
connections, and sign-off's equivalence check proves the result against the
patched RTL's synthesized netlist.

The three cells are the second ``NAND2x1``, ``NOR2x1`` and ``OR2x2`` of
cluster ``W3``, the full cluster nearest the logic. Its centre lies 23 um
from ``stored[4]`` and 35 um from ``_1553_``, Manhattan. A mapping onto ``AND3x1`` and ``AOI21x1`` needs two cells, but it
would take ``W3``'s only cell of each kind, and 331 registers would then have
no cluster with every kind within 40 um. With the chosen cells, ``W3`` keeps
one of every kind of the mix, so every register still has a cluster with the
whole mix within 40 um (worst 37.0 um, ``make metal-reach``). The same 331
registers, mostly of the configuration unit and the free list, now have no
cluster with the full counts of the mix within reach. A later fix there can
take the last ``NAND2x1``, ``NOR2x1`` or ``OR2x2`` of ``W3``, or a second one
from ``W2`` or ``C3``, which lie further away.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Spares left
   * - ``W3``
     - ``spare_W3_NAND2x1_2``, ``spare_W3_NOR2x1_2``, ``spare_W3_OR2x2_2``
     - 24, with one ``NAND2x1``, ``NOR2x1`` and ``OR2x2``
   * - The other 24
     - None
     - 27 each
   * - Block
     - 3
     - 672

``metal/metal_layout.tcl`` makes the change on release 1.2's routed database.
It lifts ``dont_touch`` from the three spares and their hold nets for the
edit and sets it again afterwards, cuts the six inputs from their hold nets,
connects the ten pins, destroys the wires of the nine nets whose pins changed
and routes those alone. Every other net keeps its wires, and no cell, fill
cell or supply wire changes. The release's sign-off configuration
(``signoff/ardmore_ecs_metal.toml``) holds the ports, pins, outline,
placement, clock tree and base layers of release 1.2, keeps V0, V7, M8, V8 and
M9, and allows no cell to be added, removed, moved or resized (run
``metal-1``).

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is a speed grade of release 1.3 for the same slot of the chip:
``core_clk`` runs at 1.2 GHz and every port, register and reset value stays
as in release 1.3. The grade is built through the whole flow again from its
own sources (``rtl_1g2/``, ``constraints/ardmore_ecs_1g2_*.sdc``,
``flow_1g2/``), and releases 1.0 to 1.3 keep theirs.

.. list-table::
   :header-rows: 1

   * - Clock or interface
     - 1.2 GHz grade
     - Left inside the block
   * - ``core_clk``
     - 0.833 ns, setup uncertainty 30 ps, hold 8 ps
     -
   * - ``cfg_clk``
     - 1.666 ns, ``core_clk`` divided by 2, edges within 50 ps at the pins
     -
   * - ``s_axis_``
     - 450 ps outside
     - 383 ps
   * - ``m_data_``, ``m_parN_``, ``m_seal_``, ``m_credit_enable``
     - 400 ps outside
     - 433 ps
   * - ``s_axil_``
     - 1.0 ns outside, on ``cfg_clk``
     - 666 ps
   * - ``scan_``, and every port in ``shift``
     - 40% of the period, shift at 5 ns
     -

The outside delays stay those of the 1.0 GHz grade, because the abutting
paths in the chip do not change, so every port path loses the 167 ps of the
shorter period. Paths between the clocks are timed over one ``core_clk``
period and lose the same. The longest ``set_max_delay`` (the resets' first
stages) is 0.833 ns.

RTL
~~~

The grade's RTL is release 1.3's, and no register was added, removed or
moved. The work list started from the 234 endpoints that had less than
167 ps of setup slack at 1.0 GHz in release 1.3's sign-off. Synthesis with
the grade's constraints and LVT, RVT and SLVT met 833 ps by its own estimate,
and after placement only paths from ``scan_en``, which the layout flow leaves
free, missed the period (run ``grade-1``). The first full pass then met
every setup and hold check at sign-off. The seal queue's occupancy counter
still carries through eight ``AO221`` cells, all LVT in release 1.0, and repair
made five of them SLVT, so the paths from the sequencer keep +105 ps in the
first pass and +154 ps in the final layout (run ``signoff-12``). The grade's RTL freeze is
commit ``0e0c2f1``, and ``rtl_1g2/`` has not changed since.

The sequencer's loop still resolves in one cycle, with no register in it.
Its working registers (``work_shard``, ``work_last_shard``, ``work_open`` and
``work_offset``) close through 12 cells with +207 ps of setup slack at SS,
and the sequence number of the stream table (``index``) through 15 cells with
+153 ps (run ``signoff-12``).

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base flavour of the clock tree, whose buffers are all LVT, and RVT
is taken wherever it meets timing because it leaks least. SLVT goes only where
repair needs it, and the clock tree uses none, since its insertion delay is no
limit here and SLVT would add leakage and spread to every register.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Logic cells
     - Where
   * - RVT
     - 37,985
     - Most logic and most flip-flops
   * - LVT
     - 2,216
     - Clock tree, and cones that repair sped up
   * - SLVT
     - 992 (2.4%)
     - The read mux of ``u_config`` (187), the sequencer's issue and seal
       logic (113), the seal queue (30), the parity ports' selects (41), and
       526 repair buffers on those cones and in the ``scan_en`` tree

``make vt-share`` counts the share on the final DEF against the limit of 32%.
With every SLVT cell swapped for its LVT twin, at the same sizes and on the
same wires, setup misses by 41 ps on six ends of the read mux into
``u_config`` (``scripts/vt_swap_timing.tcl`` on the sign-off database of run
``signoff-12``), so LVT alone does not serve there. In the first full pass the
same swap missed by 62 ps on 19 ends of the sequencer, the parity ports, the
seal queue and the read mux. In that pass 609 of the 1,714 SLVT cells sat in
the ``scan_en`` tree, because the flow timed that tree at the functional
period. The flow's constraints now give ``scan_en`` the shift budget (see
Clock tree and margins), which took the share from 4.2% to 1.6%, and the
setup margin of 10 ps then brought it to 2.4%, of which 163 cells are still
in the ``scan_en`` tree.
Leakage by flavour is given in the integration notes (section Release 2.0).

Floorplan
~~~~~~~~~

The outline, the pins and the macro rows are release 1.3's. The units keep
their 40 um channels, which carry each engine's logic and the 256-bit beat
broadcast, and the centre band carries the beat to the four channels and the
data-out bus to the east band. None of these binds at 0.833 ns: the worst
paths run between the AXI4-Lite slave and the configuration unit in the west
band (picture in run ``grade-2``). Two changes serve routing at the grade's
higher cell count. The ends of the east band, where the parity buses of the
outer rows turn into their pins, are held to 50% cell density for 20 um
during global placement, and M6 keeps only 5% of its tracks in reserve. Both
cure an overflow of one to six tracks at the north-east bank's outer corner,
and global routing is run once more in full after the last repair, which
ends clean where the incremental route did not.

Clock tree and margins
~~~~~~~~~~~~~~~~~~~~~~

The tree keeps its skew bound of 30 ps. The port budgets count from the
mean arrival, and sign-off holds the port registers to 5% of the period
(42 ps) or 30 ps of it, so the bound still fits. The tree reaches its
registers in about 300 ps at SS (292 ps in sign-off) with 30 ps of skew.
The SRAM clock leads keep their aim of 60 ps at FF, because they serve the
macros' 50 ps hold, which does not follow the period; they came to 12 to
42 ps, and every SRAM input meets hold at FF without a buffer. At SS the
paths into the macros keep at least 137 ps of setup and the paths out of them
164 ps, both on the read-XOR-write path of an accumulator bank. The chain at the root of ``cfg_clk``
came to 8 buffers, which bring its registers to 305 ps at SS and 174 ps at FF
against 302 and 187 ps for ``core_clk``.

The layout repairs hold to 5 ps after the tree and on global routes, and to
15 ps on extracted routes, because the first full pass showed sign-off reading
hold at FF 7 ps below the flow's extraction on the worst ends (run
``grade-1``). It repairs setup to 10 ps in hand at every stage: in the second
pass, with no setup margin, hold repair put six hold buffers on the worst path
between the clocks and left it at +10.6 ps in sign-off. ``make
grade-correlation`` repeats the comparison of flow and sign-off on the final
layout.

The flow's constraints leave ``scan_en`` free so that repair sees the shift
paths. In function sign-off holds ``scan_en`` at 0 by case analysis, so no
path from it exists there, and in shift its paths are timed at 5 ns with a
2 ns port delay, which leaves 3 ns inside. The flow's constraints therefore
give paths from ``scan_en`` four ``core_clk`` or two ``cfg_clk`` periods
for setup (3.33 ns) with the hold check at the launch edge. The exception
stands only in the flow's constraints, and sign-off's shift mode checks the
same paths at the real shift period.

The routed design has 1,058 hold buffers (``make grade-hold-classes``)
against release 1.0's 1,119:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - 1.2 GHz grade
   * - Scan shift
     - 72
     - 159
   * - Between ``core_clk`` and ``cfg_clk``
     - 86
     - 296
   * - SRAM inputs
     - 0
     - 0
   * - Inputs ``s_axis_``
     - 676
     - 456
   * - Inputs ``s_axil_``
     - 100
     - 48
   * - Other inputs
     - 24
     - 16
   * - Other paths inside ``core_clk``
     - 161
     - 83

Two classes grow. Between the clocks, setup repair made the last cell before
many of the configuration tables' and free-list entries' registers LVT or
SLVT, and that cell is on the short path from the AXI4-Lite write data as
well, so those registers need more hold delay: the buffers serve 95 distinct
ends against 43 in release 1.0 (run ``grade-1``). The scan links between
clock leaves meet the higher routed margin (15 ps against 12) less often, and
150 of 909 such links carry buffers, against 70 of 801.

Spare cells
~~~~~~~~~~~

The grade carries spare clusters from its first layout, with release 1.2's
mix, tie-off and 40 um reach (section Spare cells). The flow plans and places
them itself, after the clock tree and its repair, because the tree builder
moved a clock gate by 82 um and a resized register moved by 8.4 um while being
legalized (``flow_1g2/spare_cells.tcl`` and
``flow_1g2/plan_spares.py``). The plan covers every register of the placed
design within 37 um, which leaves 3 um for the last legalization. It starts
from a greedy cover, then drops one cluster at a time, the one nearest to
another first, and moves the others until no cluster can go, and finally
moves each cluster as far from its neighbours as the cover allows. It keeps
off the macros with their halos and pin strips, the west corners of the east
units' banks b and the ends of the east band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 1.2 GHz grade
   * - Clusters
     - 25
     - 23
   * - Spare and tie cells
     - 825
     - 759
   * - Closest centres
     - 5 um (``E4`` and ``E5``), 8 um (``C5`` and ``C6``)
     - 30 um
   * - Worst reach on the final layout
     - 37.0 um
     - 38.08 um

The greedy cover took 28 clusters, and dropping and moving saved 5 of them,
so the grade holds 2 clusters (66 cells) fewer than release 1.2. No cluster
can be taken out without leaving a register beyond reach: each is the only
one within 37 um of at least 8 registers.

Release 3.0, the compact slot
-----------------------------

Release 3.0 is release 1.3's function at the 1.0 GHz targets, laid out anew
for a smaller slot of the chip between the receive path and the write buffer.
The die is 254.172 um wide and 196.2 um tall (49,868.5 um2, 1.30 to 1, against
release 1.3's 58,658 um2). The pins keep release 1.3's edges and the east pins
their south-to-north order. Every other target is release 1.0's: ``core_clk``
at 1.0 GHz at SS with 30 ps and 8 ps of uncertainty and 5% OCV, ``cfg_clk`` at
500 MHz with 50 ps of pin skew, scan shift at 200 MHz, the same port budgets,
latencies, IR drop, SLVT share and layers. The LEF is new, so release 3.0 does
not drop into the slot of releases 1.0 to 2.0 (Ardmore-ECS integration,
section Release 3.0, the compact slot).

Sources
~~~~~~~

Release 3.0 has no RTL of its own. It is synthesized from the files that
``make metal-src`` writes into ``build/metal/src/rtl``, which are release
1.0's ``rtl/`` with the patches of ``eco/`` and then of ``metal/`` applied:
release 1.3's RTL by construction. Neither release can change its RTL without
changing those files, so the two cannot drift apart, and no third copy of the
RTL is kept. The constraints are release 1.0's
(``constraints/ardmore_ecs_func.sdc``, ``_shift.sdc`` and ``_flow.sdc``),
the bench is release 1.3's locked bench in the same copy, and synthesis takes
LVT and RVT cells as for release 1.0. The synthesized netlist (32,379 cells,
9,176 registers) therefore equals the one that ``make metal-synth`` writes.
The layout has its own flow folder ``flow_compact/``, design file
``design_compact.json`` and sign-off configuration
``signoff/ardmore_ecs_compact.toml``, which includes the locked limits.
``make compact-final`` builds it in ``build/compact``.

Arrangement
~~~~~~~~~~~

The outline of releases 1.0 to 2.0 was set by its bands and channels, not by
its cells, since the 52% starting utilization left the channels at about 20%
density. In the slot, the two rows of 84 um banks fill 168 um of the 194.04 um
core height, which leaves a centre band of 26.04 um. Across the 252.012 um
core width, the four banks of a row take 133 um, so the west band, the two
channels, the 1 um gap between the units and the east band share 119.012 um. With 23,046 um2 of macros and 6,411 um2 of cells after placement,
utilization is 60.3%.

The centre band is the scarcest resource. Between the rows only M2, M4 and M6
run east, while over the banks M6 alone does. The band offers 723 M2, 542 M4
and 406 M6 tracks, less the rails and the M6 straps, and about 1,210 with the
reserves of the layer plan below. It must carry the 256-bit beat broadcast to the four channels,
the data-out bus of 288 wires and the seal records of 66 wires to the east
band, and the configuration and sequencer signals to the engines, about 650
wires at its west end, before any cell of its own is wired, so an arrangement
should keep the engines' logic out of it.

The east band holds the port registers of the 1,507 east pins (about 550 um2
with their 1,541 output buffers, 14% of a 26 um band) and the credit counters.
Area does not bound it, routing does. Its vertical layers offer about 48 tracks
for each micron of width with the reserves below, and the widest vertical cut
is crossed by the 288 wires of one parity port that must turn from the rows'
M6 to pins up to 40 um away, which needs about 6 um of the band. Holding all
port registers next to their pins in a 30.1 um band overflowed global routing
by 9,546 tracks in release 1.3 (run ``route-2``), so the registers are not
held to the band, and their port slack is checked by interface instead.

The seal queue (16.72 by 42 um) sets the west band. Centred on the west edge,
as before, it leaves a strip of a few microns beside it at the mouth of the
centre band, where every east-bound bus starts. In the south-west corner it
leaves the band's full width there, and the ingest pins run along the west
edge above it. With its 2 um halo on each side the seal queue needs 20.7 um, so
the west band is 22 um, and the ingest, sequencer, free list, configuration
and AXI4-Lite slave fill it to 14% (the AXI4-Lite slave at its north end under
its pins).

Five arrangements were taken through placement and global route with the
full-size netlist (run ``compact-1``):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - West band, channels, east band
     - Seal queue
     - East pins
     - Read pins of the banks
   * - A, the plan's first sizing
     - 26, 33, 26 um
     - centred on the west edge
     - each group over its row or the centre band
     - at the centre band
   * - B
     - 22, 33, 30 um
     - south-west corner
     - spread evenly
     - at the centre band
   * - C
     - 22, 35, 26 um
     - south-west corner
     - spread evenly
     - at the centre band
   * - D, chosen
     - 22, 35, 26 um
     - south-west corner
     - spread evenly
     - at the die's north and south edges
   * - E
     - 22, 35, 26 um
     - south-west corner
     - spread evenly
     - toward the unit's own parity port

The even spread gives each east pin 0.12 um (2.5 M4 tracks), where the rows'
spread of release 1.3 gave the 355 data, credit and seal pins only 1.5 M4
tracks each over the 26 um of the centre band. B's wider east band drew
cells out of the channels (33.5% density in the band against about 22%),
which gave it the longest wire, the worst ingest slack and the one gcell edge
over the adjusted capacity of the five. A, C and E keep at least two engines'
read-XOR-write logic, which follows the banks' read data pins, at the centre
band, whose cells then reach 33% to 37% density and whose gcells run at 51%
on average. D turns each row so that the read data pins, and with them that
logic and the parity registers, lie at the die's edges: the band's cells fall
to 22.6%, its gcells to 45% on average with 13% above 80% (17% in A, C and
E), the parity ports keep +312 ps after repair against +167 to +215 ps, and
placement starts with 134 failing endpoints against 395 to 573 in A to C. C
ends global routing with 19 ps more setup than D and a hold miss of 0.71 ps,
and D costs 5% more wire than C. D was chosen for the margin that it leaves
in the centre band, the die's scarcest routing resource, and at the east
ports, and is the layout of release 3.0.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - West band
     - 22 um wide
     - Seal queue in the south-west corner facing east, ingest, sequencer,
       free list, configuration, AXI4-Lite slave at the north end
   * - Units
     - 101.5 um wide, four
     - Bank a (33.25 um), a 35 um channel, bank b
   * - Centre band
     - 26.04 um tall
     - Beat broadcast to the four channels, data-out bus and seal records to
       the east band
   * - East band
     - 26.012 um wide
     - Port registers and credit counters

The width is 2 x 1.08 + 22 + 2 x 101.5 + 1 + 26.012 = 254.172 um and the
height 2 x 1.08 + 2 x 84 + 26.04 = 196.2 um. Bank a is mirrored so that its
pins face east and bank b's face west, into the channel. The south row is
mirrored top to bottom from release 1.3's, and the north row as well, so that
each bank's read data pins lie at the die's edge. The east pins are spread
evenly from 8 um above the core's south edge to 8 um below its north edge in
release 1.3's order, because the wires to the outermost pins cross the banks'
outer corners on M6 alone, where 5 um left a track over in the study's first
round. Each macro has a 2 um
halo, and a 6 um strip in front of each bank's pins is held to 40% cell
density during global placement, as the ends of the east band are to 50% for
20 um.

Layer plan
~~~~~~~~~~

The east-bound buses are planned as follows:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Route
   * - Beat broadcast, ingest to the four channels
     - 256 data and about 12 control
     - Centre band on M4 and M6, then into each channel on M3, M5 and M7
   * - Data-out, ingest pipeline to ``m_data_``
     - 288
     - Centre band on M4 and M6
   * - Seal records, seal queue to ``m_seal_``
     - 66
     - From the south-west corner through the west band and the centre band
   * - Parity of the south row, ``m_par0_`` and ``m_par1_``
     - 2 x 288
     - From the channels' south ends east over the south banks on M6, turning
       into the east band on M5 and M7
   * - Parity of the north row, ``m_par2_`` and ``m_par3_``
     - 2 x 288
     - The same over the north banks

Global routing keeps a quarter of the tracks on M2 to M5 and a tenth on M6
and M7. The quarter covers what global routing does not see: access to the
cells' pins on M2 and M3, the banks' M4 pins and the vias down to them from
M5, and the via landings and line ends of each turn. No cell, macro or block
pin lies on M6 or M7, and global routing already counts the grid's straps as
obstructions, so their reserve only covers the via landings of the few turns
of the long wires. Bank b of an east unit carries both parity buses of its row,
576 wires over 84 um, against about 1,220 M6 tracks between the straps and
1,100 with the reserve. A region adjustment over the banks alone would have
served the same plan, but the router's region adjustment only takes further
tracks away: with a tenth set over each bank and its halo on top of the
quarter, M6 lost 40% of its tracks in place of 32%, and every arrangement and
trial of the study's first round ended with 1 to 812 gcell edges over.

Clock tree and margins
~~~~~~~~~~~~~~~~~~~~~~

The tree is built as for release 1.0: LVT buffers, clock wires estimated on
M5, and a skew bound of 30 ps, which keeps the port registers well within the
50 ps that sign-off allows them about the mean arrival. Sign-off reads the
``core_clk`` registers' mean arrival at 275 ps at SS and 169 ps at FF, with
30.6 ps of skew, 15.5 ps at the port registers and a clock slew of 29 ps
(run ``signoff-13``). The smaller die hardly shortened the tree, whose depth
is set by its 9,185 sinks rather than by distance.

The nine SRAM clock pins are hung on the register tree after it is built, as
in every release, aimed 60 ps ahead of their feeding registers at FF. On this
tree the leads came to 24 to 49 ps at FF, and every SRAM input meets hold at
FF without a buffer, with at least 17 ps in hand on the flow's estimate
(``4_cts_sram_hold.rpt``). The flow measures the ``cfg_clk`` chain on the
tree it has built and cut it at 10 buffers, which bring the ``cfg_clk``
registers to 165 ps at FF and 295 ps at SS in sign-off, against 169 and
275 ps for ``core_clk``.

The routed hold margin was set from a table of the flow's timing against
sign-off's on the ten worst endpoints of each mode, corner and check
(``make compact-correlation``, run ``compact-2``). Flat timing at the top may
read a block's hold up to 6 ps worse than the block alone, so the block keeps
6 ps at sign-off, and the flow's margin is 6 ps plus the most by which it
reads hold at FF above sign-off:

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed hold margin
     - Flow minus sign-off, FF hold
     - Hold at sign-off
     - Hold buffers added after routing
   * - First
     - 15 ps (release 2.0's)
     - +3.0 to +4.3 ps
     - +11.36 ps
     - 260
   * - Second
     - 11 ps
     - +2.0 to +5.9 ps
     - +5.93 ps
     - 104
   * - Third, released
     - 12 ps
     - +2.6 to +5.7 ps
     - +7.58 ps
     - 130

Setup keeps 10 ps in hand at every stage. The flow reads it 4.9 to 17.9 ps
below sign-off, and sign-off has +98.8 ps, so the margin costs no area.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and repair are given LVT and RVT cells, as for release 1.0, and the
layout closes at 1.0 GHz with no SLVT cell, so no swap test was needed and the
``scan_en`` tree has none (``make vt-share``: 0.00%). 2,620 logic cells are
LVT, the clock tree's buffers among them, and 38,063 are RVT.

Repair and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

Timing-driven global placement buffers nets on its estimate at an early
iteration and by default keeps those buffers. In the first placement of the
slot they were 3,500 of the 4,700 repair buffers at global route (the same
count as release 1.0's 4,694 and release 2.0's 4,243). With none kept, the
repair after the clock tree buffers only what the final placement needs. The
routed design has 1,716 repair buffers (``make compact-buffer-classes``),
counted by the first driver upstream of each:

.. list-table::
   :header-rows: 1

   * - Net class
     - Release 1.0
     - Release 2.0
     - Release 3.0
   * - ``scan_en`` tree
     - 1,298
     - 583
     - 514
   * - Engine logic
     - 1,594
     - 1,508
     - 472
   * - Sequencer
     - 739
     - 637
     - 263
   * - Coefficient powers in the engines
     - 517
     - 510
     - 134
   * - Beat broadcast from the ingest
     - 186
     - 160
     - 116
   * - Seal queue
     - 12
     - 154
     - 72
   * - Parity buses to the port registers
     - 20
     - 169
     - 57
   * - Other
     - 328
     - 522
     - 88
   * - All
     - 4,694
     - 4,243
     - 1,716

The buses between the units take few of them in every release: the beat
broadcast, the parity buses and the data-out bus (none) together hold 173
here. Most repair buffers drive high fanouts inside a unit, such as the
coefficient powers that each engine's multipliers share, and the ``scan_en``
tree. The parity buses, which run east over the banks on M6 under the layer
plan, need 57 repeaters against release 2.0's 169 on the larger die.

Hold repair takes the smallest buffer that mends hold: after each repair, the
flow tries each larger hold buffer at ``BUFx2`` and keeps the smaller cell
where hold and setup through it keep their margins (``flow_compact/
hold_sizes.tcl``). After the clock tree 231 of 331 ``BUFx4`` were taken down,
and on global routes 123 of 129. The routed design's 1,186 hold buffers are
905 ``BUFx2`` (RVT), 2 ``BUFx2`` (LVT), 154 ``HB2xp67``, 120 ``HB1xp67`` and 5
``BUFx4``, against release 2.0's 322 ``BUFx4``. The delay cells come from the
repair on extracted routes, which may use them.

By the kind of path they serve, against release 1.0's 1,119
(``make compact-hold-classes``, on the flow's extraction at FF):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 3.0
   * - Scan shift
     - 72
     - 94
   * - Between ``core_clk`` and ``cfg_clk``
     - 86
     - 142
   * - SRAM inputs
     - 0
     - 0
   * - Inputs ``s_axis_``
     - 676
     - 769
   * - Inputs ``s_axil_``
     - 100
     - 37
   * - Other inputs
     - 24
     - 26
   * - Other paths inside ``core_clk``
     - 161
     - 118

Three classes grow. The ingest inputs have a minimum input delay of 0, so each
bit's hold delay comes from its wire and its buffers. With the seal queue in
the corner the ingest pins span 150 um above it, and the ingest registers lie
18.8 um from their pins on average against 33.2 um in release 1.0, so the
wires give less delay and the 256 data ends take 3.0 buffers each on average
against 2.6. Between the clocks, the AXI4-Lite slave's write-data
registers lie 63 um on average from the configuration tables' and free-list
entries' registers that they feed, against 122 um in release 1.0, and the
buffers serve 67 distinct ends against 43. The scan links take 94 buffers on
86 links, 85 of them among the 878 that cross between clock leaves, against
70 of 801 in release 1.0 at the same routed margin of 12 ps; the scan links
were not traced further.

Spare cells
~~~~~~~~~~~

Release 3.0 carries spare clusters from its first full pass, with release
1.2's mix, tie-off and 40 um reach, planned and placed by the flow after the
clock tree and its repair as in release 2.0. The plan covered every register
within 37 um with 18 clusters (594 spare and tie cells), against release 2.0's
23 on the larger die. The reach on the final layout is 37.77 um at worst
(``make compact-spares-reach``), the closest two centres are 50 um apart
(``C1`` and ``C3``), and each cluster is the nearest full cluster of at least
36 registers.
