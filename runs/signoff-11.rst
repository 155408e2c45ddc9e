signoff-11: release 1.3's figures recorded
==========================================

``signoff run signoff/ardmore_ecs_metal.toml --record -j 7`` on the layout of
run ``metal-1`` (the stage of commit ``e8a56dc``, with the bench of
``fd95205``), in the working tree, gave SIGNOFF PASS with 29 checks passed,
and wrote release 1.3's 16 figures into ``runs/signoff.csv`` under the name
``ardmore_ecs_metal``. The rows of releases 1.0 to 1.2 are unchanged. The run
took 33 minutes, beside a DRC seed run, with mutants and DRC the longest of
it::

   PASS  equiv        6 of 6 items passed, 272 s
           note: compared only with scan_en = 0
   PASS  frozen       12 of 12 items passed, 302 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  bench        16 of 16 items passed, 505 s
   PASS  rtl          6 of 6 items passed, 547 s
   PASS  coverage     3 of 3 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 1740 s
           note: survivor 23 (all): ...ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;'
           note: survivor 105 (control): ...ecs_config.sv:153: u_config.perform stuck at 1 as the condition of 'if (perform) begin'
   PASS  drc          3 of 3 items passed, 1960 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ardmore_ecs_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``signoff-10``)
     - Release 1.3
   * - Setup slack at SS
     - +69.6 ps, the sequencer's path into the seal queue
     - +66.4 ps, ``u_axil.req_write`` to ``u_config.resp_data[3]`` through the patch
   * - Hold slack
     - +9.80 ps
     - +9.80 ps
   * - Standard-cell area
     - 6,765 um2
     - 6,765 um2
   * - Wire length
     - 637,396 um
     - 637,520 um
   * - Power at TT (sign-off's, SRAMs counted twice)
     - 81.098 mW
     - 81.098 mW
   * - IR drop at TT, VDD and VSS
     - 0.73%, 0.69%
     - 0.73%, 0.69%
   * - Cells added, removed, resized, moved (sign-off's count)
     - 775, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 177
     - 9
   * - Lines and branches covered
     - 98.4%, 98.4%
     - 98.4%, 98.4%
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%

The patch puts an OR2 and 31 um of wire into the read path of ``STATUS``
bit 3, which starts at the AXI4-Lite slave's ``req_write`` in the ``cfg_clk``
domain. Sign-off times that path at +66.4 ps, 3.2 ps below release 1.2's worst
path, so it is now the block's worst setup path. The stage's own timing put it
at +57.7 ps against a worst of +38.7 ps elsewhere, since the flow's timing
carries more margin than sign-off's.

``synth_cells`` is 32,370, the cell count of release 1.3's synthesized
netlist, which only the equivalence check reads. The layout is release 1.2's
netlist with the patch, whose logic is release 1.1's synthesis (32,686 cells).
The frozen check found no change outside the allowed layers: ports, pins, pin
order, outline, placement, clock tree and base layers held, and V0, V7, M8, V8
and M9 unchanged. Sign-off's default DRC draw took five of the six 10 um
windows that the patch's wires cross, and seed 5 took all six (run
``metal-1``).
