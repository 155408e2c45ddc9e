views-1: the hand-off views held against what they were written from
=====================================================================

The views of ``route-2`` (the layout of commit ``5ca7564``, final DEF
``98fa01a9...``) were held against the files they were written from, with the
checks that ``make views-check`` now runs. The first pass found two faults in
how the views were written, both mended before the second pass, in which
every check passed. Nothing of the layout was rebuilt. The views of the
released layout are checked again by every ``make signoff`` (run records
``signoff-7`` and ``release-1.0``).

The first pass failed on the timing models. Their clock-to-output arcs were up
to 31.3 ps (SS) and 16.5 ps (FF) shorter than flat timing of the netlist,
while their setup and hold arcs matched it. The arcs are built differently:
the setup and hold arcs stand for paths inside the block and carry its 5%
derates, and the clock-to-output arcs carry none, which flat timing without the
derates matched within 0.9 ps. The integration notes had said that no arc
carries a derate. The models are kept as written, because a parent derates the
delay of a block as that of any cell, and the integration notes now say which
arcs carry the derates. The check times each input's setup and hold with the
derates and each output's delays without them.

The first pass also showed that the SPEF view was the router's own extraction,
with 6% more capacitance in all than sign-off's (97.4 against 91.3 pF), up to
64% more or less on single nets, and every via at 0 ohm, because the
technology LEF gives vias no resistance. Against sign-off's parasitics the
models were off by up to 49.5 ps. The SPEF view is now extracted by OpenROAD
from the DEF with the kit's via resistances, as sign-off extracts it, and it
equals sign-off's ``SS.spef`` of the same layout in every line but the date.
The models are written from it.

The second pass, ``make views-lib views-sdc`` and ``make views-check`` with
the checks of this commit, took 6.6 minutes, 5.3 of them in flat timing at
both corners.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Compared with
     - Result
   * - GDS
     - ``make views``, KLayout merge of the DEF
     - The flow's GDS (``strmcmp``), the DEF's die
     - Pass, equal
   * - LEF
     - ``make views``, ``write_abstract_lef``
     - The DEF's die, pins and M7 stripes, the GDS's die marker, pin shapes,
       labels and metal layers
     - Pass, see below
   * - Liberty, SS and FF
     - ``make views``, ``write_timing_model``, one session a corner, from the
       SPEF view
     - Flat timing of the netlist view in OpenSTA at the corner, with the SPEF
       view
     - Pass, every arc within 7.4 ps and no arc optimistic by more than
       0.26 ps
   * - Netlist
     - ``make views``, ``write_verilog`` without physical-only cells
     - The RTL by equivalence with ``scan_en`` at 0; the DEF's cells, ports
       and nets
     - Pass, equivalent; 41,515 cells and 47,056 nets equal
   * - Chain file
     - The layout flow's ``scan_chains.txt``, copied
     - Chains traced through the netlist view; scan shift in the simulator
     - Pass, 16 chains of 9,176 flops in order
   * - SPEF
     - ``make views``, OpenROAD's extraction from the DEF with the kit's rules
       and via resistances
     - The nets of the netlist view, and sign-off's ``SS.spef``
     - Pass, 43,964 of 47,056 nets, the 3,092 others unloaded; equal to
       sign-off's
   * - SDC
     - ``make views``, written after the constraints were read on the layout
     - Read with the netlist and SPEF at both corners (existing check)
     - Pass, no comparison of its own

Abstract
--------

The LEF's outline, 276.3 by 212.3 um, equals the DEF's die and the GDS's die
marker. Each of the 1,910 signal pins has exactly the layer and rectangle of
its DEF pin, its GDS label lies on a pin shape of that layer and rectangle, and
the GDS has no other signal pin shape: 260 pins on M4 at the west edge, 1,507
on M4 at the east edge and 143 on M5 at the north edge. The 26 ``VDD`` and 26
``VSS`` straps equal the DEF's supply pins, its M7 stripes and the GDS's M7
pin shapes. M1 to M7 carry wires in the DEF and shapes in the GDS, and the LEF
blocks the whole outline on each of them. M8 and M9 carry nothing and the LEF
leaves them free. The obstructions also cover the signal pins and the straps
themselves, which the check reports but does not judge.

Timing models
-------------

Flat timing reads the netlist view with the corner's libraries and SPEF and
the functional SDC without port drivers, as the models were written, then
takes off clock uncertainty, the port budgets and the resets' ``max_delay``.
Each input then gets a zero delay on each clock that captures it, and each
output a zero output delay, with ideal clock and input edges and the SDC's
5 fF load. The setup and hold requirements are timed with the SDC's derates,
and the clock-to-output delays without them. Each model arc is read from its
table at those conditions, with the output pin's own capacitance added to the
load as a timer adds it. The model and flat timing have the same arcs, one for
one. A model arc fails when it is more than 2 ps optimistic.

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS, largest difference
     - SS, most optimistic
     - FF, largest difference
     - FF, most optimistic
   * - Setup, 668
     - 3.72 ps
     - 0.10 ps
     - 1.77 ps
     - 0.11 ps
   * - Hold, 664
     - 7.41 ps
     - 0.16 ps
     - 3.67 ps
     - 0.06 ps
   * - Clock-to-output, late, 3,114
     - 0.99 ps
     - 0.26 ps
     - 0.69 ps
     - 0.09 ps
   * - Clock-to-output, early, 3,114
     - 0.90 ps
     - 0.24 ps
     - 0.32 ps
     - 0.25 ps

::

   pass: SS hold: 664 arcs, largest difference 7.41 ps, at s_axil_arvalid rise against cfg_clk: model 209.99, flat 202.58; most optimistic 0.16 ps at s_axil_wstrb[1] rise
   pass: SS clock-to-output, late: 3114 arcs, largest difference 0.99 ps, at m_par0_data[255] fall against core_clk: model 526.70, flat 525.71; most optimistic 0.26 ps at m_par2_data[225] rise

The differences above 1 ps are all on ``s_axil_awvalid``,
``s_axil_arvalid`` and ``s_axil_wvalid``, where the models ask more than flat
timing, so they are pessimistic.

In the first pass, with the router's SPEF and the delays timed with the
derates, the clock-to-output arcs were up to 31.29 ps (SS) and 16.48 ps (FF)
optimistic::

   FAIL: SS clock-to-output, late: 3114 arcs, largest difference 31.29 ps, at m_par0_data[171] rise against core_clk: model 632.36, flat 663.65

Netlist, chains and parasitics
------------------------------

The netlist view is equivalent to the RTL with ``scan_en`` at 0
(``make views-check-equiv``, ``equiv-placed`` on the view, 11 s). It has the
DEF's 41,515 cells with their masters, its 1,910 ports and its 47,056 nets with
all 154,849 pins, after 126,013 taps, fillers and decaps are left out. Every
chain traced from its ``scan_in`` bit through buffers and inverters reaches
the chain file's flops in order and ends at its ``scan_out`` bit, and the
chains hold all 9,176 scan flops. Chains 1 and 2 also pass two inverters each,
so their bits invert 608 times. The simulator shifts through every
chain (``SCAN SHIFT PASS (16 chains, 9176 flops, 2.0 s)``).

The SPEF has 43,964 ``D_NET`` entries for the netlist's 47,056 nets. The 3,092
others are the unused carry outputs (``CON``) of 3,076 full adders and the 16
unused inputs, each net with its driver alone. Every net with a load is
annotated.

Checks that fail on a bad copy
------------------------------

``make views-check-bad`` passed in both passes (4.3 minutes in the second):
each check failed on its bad copy with a verdict of its own. The model case
compares with the flat timing above and must fail on the hold arcs.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad copy
     - Verdict
   * - ``views-check-layout``
     - LEF with ``m_credit_enable`` moved 0.144 um along the east edge
     - 1 pin differs from the DEF, 1 label off its LEF shape, 1 GDS pin shape
       that the LEF lacks
   * - ``views-check-models``
     - FF model with the hold requirement of ``m_data_credit`` 25 ps shorter
     - ``FF hold: ... most optimistic 24.96 ps at m_data_credit rise``
   * - ``views-check-connectivity``
     - Netlist with one inverter input moved to net ``_00001_``
     - 2 nets differ (``_00001_``, ``_04890_``)
   * - ``views-check-equiv``
     - Netlist with one ``XOR2x2`` made an ``XNOR2x2``
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, in under 2 minutes
   * - ``views-check-chains``
     - Chain file with flops 10 and 11 of chain 3 swapped
     - ``chain 3: ... flop 10 from the scan input is u_ingest.slot0_data[111]$_DFF_P_ in the netlist``
   * - ``views-check-shift``
     - The same chain file
     - ``SCAN SHIFT FAIL (simulator exit 1, testbench verdict FAIL, 2.3 s)``
   * - ``views-check-spef``
     - SPEF without the first ``D_NET`` (net ``_00001_`` in the first pass, ``cfg_clk`` in the second)
     - 1 net with a load has no parasitics

The three earlier cases (a fast model with the slow delays, the ground straps
moved to M6, a renamed flop in the chain file) failed as before. The whole run
took 5 minutes. The bad cases' equivalence and shift runs replace those of the
views in ``build/views/work/``, and the logs of the views' own runs stay in
``build/views/logs/``.

Not checked
-----------

- The SDC views have no comparison of their own beyond being read without
  error on the netlist at both corners.
- Flat timing covers the functional constraints with ``scan_en`` free, as the
  models were written. Shift mode is not compared, and neither are the
  ``min_pulse_width``, ``minimum_period`` and clock tree arcs.
- The models are compared at ideal clock and input edges and one output load.
  The rest of each table is not compared.
- The GDS below the pins (cell layouts, vias and routing) is compared only as
  a whole with the flow's GDS. Whether a router can reach the pins inside the
  obstructions is not checked.
- No extraction was run for each corner: the kit's rules hold one corner, and
  sign-off's SS, TT and FF files are identical.
