review2-1: the cases of the second review on the design of commit 74ab5f3
=========================================================================

A second review of the plan raised four cases. Each was first run on the
design as it stood at commit ``74ab5f3``, before any change: cases 1, 2 and 4
in a short directed testbench of their own (Verilator 5.046, kept outside the
repository because it drives the ports of that commit), and case 3 in OpenSTA
on the routed layout of run ``signoff-3`` at FF. The design changes that
followed are in commits ``afb11f2``, ``aafcbfb`` and ``ab463b6``, and the
tests that now cover them are the bench runs ``test=recovery`` and
``test=framing`` (Ardmore-ECS verification, design review rows R13 to R16).

Case 1: east credits across a core reset alone
----------------------------------------------

With the write buffer idle and all 16 credits a port held by the block, a
reset of the block alone zeroed every count, and no port told the write
buffer. It granted nothing more, so a one-sector write stopped after the
header and two data beats had entered the skid buffer::

    [  2231] 1a: after 2000 cycles: 3 ingest beats accepted (header included), 0 data beats left on m_data_
    [  2231] 1a: block credits: data 0, par0 0, par1 0, par2 0, par3 0, seal 0
    [  2231] CHECK 1a   all 16 data beats of the write leave on m_data_: FAIL (0 of 16 in 2000 cycles)

With 10 beats still held and 16 credits granted again after the reset, the
block held 16 credits against 6 free entries, and with retiring held the next
write put 26 beats into 16 entries. Case 1 fails.

Case 2: a core reset in mid-write
---------------------------------

An eight-sector write on stream 0 was cut by a core reset after 40 data beats,
with the sender holding beat 41 valid as AXI4-Stream requires. Ingest left
reset expecting a header and took beat 41 (low bits 0x0203) as a header for
stream 3 with two sectors. Beats 42 to 73 of stream 0 went out at base 0x200
as stream 3's data, the rest were dropped for a missing ``tlast``, and a later
good write on stream 3 was appended to the same segment, which sealed with
half of stream 0's data and no header error::

    [   750] m_seal_ record 0020060000020000 seq 0 k 1 m 0 stream 3 index 0 base 00200
    [   869] 2: HDR_ERRORS 0, TLAST_ERRORS 1, FREE_COUNT 6, SEAL_COUNT 1, STATUS 00000210 (open streams 00000010)
    [   869] CHECK 2    a later write of stream 3 starts at offset 0 of a fresh segment: FAIL (base 00200 offset 32, seal records so far 1)

With a sender that never pauses, beat 44 decoded as a count of 0 instead. The
outcome depends on the data, so case 2 fails.

Case 3: skew between the clock pins
-----------------------------------

The layout of run ``signoff-3`` was timed at FF with 50 ps of pin skew added
to the uncertainty of the paths between the domains (80 ps setup, 58 ps
hold). 185 endpoints failed hold, the worst by 37.7 ps:

.. list-table::
   :header-rows: 1

   * - Direction
     - Endpoints failing hold
     - Worst slack
   * - ``core_clk`` to ``cfg_clk`` (AXI4-Lite read data)
     - 18 of 38
     - -17.7 ps
   * - ``cfg_clk`` to ``core_clk`` (159 free-list entry bits, 6 response data
       bits, the request toggle and the error flag)
     - 167 of 1,617
     - -37.7 ps

Setup between the domains kept over 470 ps. Case 3 fails.

Case 4: ``tlast`` against the sector count
------------------------------------------

The interface specification already pads an early ``tlast`` with zero beats to
the header's count and drops a late write's surplus through ``tlast``. Two
sectors with ``tlast`` on data beat 16 gave 16 beats and 16 zero beats, on beat
15 gave 15 and 17, and on beat 40 gave the 32 declared beats with the surplus
dropped. Each next write started at the next sector boundary and
``TLAST_ERRORS`` counted one each time. All 24 checks passed at k = 2, m = 1
and at k = 1, m = 0, and 12 of them failed on a copy of the RTL whose padding
was one beat short. Case 4 holds, and the design was left as it is.

What was not run
----------------

The directed testbench used one reset length (4 cycles), no ``cfg_rst_n``,
and NUM_ENGINES = 4 alone. Its write-buffer model is its own.
