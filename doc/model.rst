Reference model
===============

The reference model (``model/ecs_model.py``) computes, from the ingest beats
and AXI4-Lite writes that you give it, the beats and records that Ardmore-ECS
must present at its east ports. It follows the Ardmore-ECS interface
specification and shares no code with the RTL or the testbench. It is written
in Python 3.11 with the standard library alone.

The model keeps the order of events but not their timing. It applies each
register write and ingest beat in turn and lists the expected ``m_data_``
beats in order, the parity beats of each ``m_parJ_`` port in order, and the
remap records in sequence order. It covers GF(2^8) over 0x11D, both
coefficient tables and their reset values, segments and streams with the
split at a segment end, beat addresses and remap records, header parsing with
the padding and dropping rules, the free list, the refusals of every register
and the values of every readable register. Header parsing follows
``s_axis_tuser``. Where a header is expected, an unmarked beat (one with
``s_axis_tuser`` = 0) starts a run of dropped beats that ends at the next beat
with ``s_axis_tuser`` = 1, and the run counts one header error. On data beats and
on beats dropped after a bad count or a missing ``s_axis_tlast``, the model
ignores ``s_axis_tuser``. A data beat that opens a segment while the free
list is empty waits, with every beat after it, until a ``FREE_PUSH`` supplies
a base.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 tests/test_model.py``
     - Known-answer tests, one line per test and a last line ``N passed, N failed``
   * - ``python3 -m pytest tests``
     - The same tests under pytest
   * - ``python3 model/make_cases.py``
     - Rewrites ``tests/cases/model_case.txt``, the case that the testbench replays
   * - ``python3 model/ecs_model.py check CASE``
     - Compares the expected lines of a case with the model, per port and in order
   * - ``python3 model/ecs_model.py expect STIMULUS``
     - Prints a file of ``C`` and ``I`` lines with the model's ``D``, ``P`` and ``S`` lines added
   * - ``python3 model/ecs_model.py table``
     - Prints the reset coefficient table

Add ``--engines N`` before the command to model a build with ``NUM_ENGINES``
of 2 or 3. The known-answer tests check the field against a shift-and-add
multiply, the reset table against the one typed into the specification, a
segment with k = 3 and m = 2 against a direct parity formula, the header
rules (unmarked runs, the first run after a reset, ``s_axis_tuser`` on data
and dropped beats, ``s_axis_tlast`` on data beat 15, 16 or 40 of a 2-sector
write) against worked cases, and the case file against its generator, so you
must rerun ``make_cases.py`` after any change to the model.

The case contains 58 register writes and 572 ingest beats on streams 2
(k = 3, m = 4) and 5 (k = 1, m = 0), with table 1 programmed and selected
between the first and second segments of stream 2. Between writes 6 and 7, it
offers three beats with ``s_axis_tuser`` = 0 where a header is expected (the
first of them a legal header, the second with ``s_axis_tlast``), which are
dropped. The sixth data beat of write 4 carries ``s_axis_tuser`` = 1 and is
taken as data. The case expects 560 data beats, 128 parity beats on each of
four ports and four remap records, and leaves ``HDR_ERRORS`` at 1 and
``TLAST_ERRORS`` at 0.

Each ``I`` line gives ``s_axis_tlast``, ``s_axis_tuser`` and the 64 hex
digits of ``s_axis_tdata``, for example ``I 0 1 000...0502`` for the header
of a 5-sector write on stream 2. The testbench must complete each ``C`` write
before it offers the next ``I`` beat, and every write in the case ends with
OKAY.

What it leaves out
------------------

The model has no clock. Latency, credits, ``m_credit_enable``,
``s_axis_tready``, slow beats when m exceeds ``NUM_ENGINES`` and the outcome
of requests that meet in one cycle are not modelled, and neither is the
``cfg_rst_n`` reset or the AXI4-Lite handshake. A ``core_rst_n`` reset
(``reset_core``) returns every register and stream to its reset value, but the
model cannot tell which beats the block had already presented, so compare only
the traffic that follows it. After the reset, give the model the rest of an
interrupted write as the sender offers it. The model exempts from
``HDR_ERRORS`` only a run of unmarked beats that starts with the first beat
after the reset. Once a beat with ``s_axis_tuser`` = 1 has been taken as a
header, every later run counts. A read of ``FREE_PUSH``, which the
specification leaves open, returns OKAY and 0. A header beat that carries
``s_axis_tlast`` is dropped alone and counts one header error, whatever its
sector count.
