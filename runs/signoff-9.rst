signoff-9: release 1.1's figures recorded
=========================================

``signoff run signoff/ardmore_ecs_eco.toml --record -j 8`` on the layout of
run ``eco-1`` (the ECO scripts of commit ``24c06cc``) and the bench of commit
``7100de4``, in the working tree, gave SIGNOFF PASS with 29
checks passed, and wrote release 1.1's 16 figures into ``runs/signoff.csv``
under the name ``ardmore_ecs_eco``. Release 1.0's rows are unchanged. The run
took 30 minutes, DRC the longest of it. Release 1.1's own checks (``make
eco-own-checks``) passed on the same layout::

   PASS  bench        16 of 16 items passed, 682 s
   PASS  frozen       7 of 7 items passed, 326 s
           note: placement: frozen.except allows 105 changes
   PASS  equiv        6 of 6 items passed, 403 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  power        4 of 4 items passed, 982 s
   PASS  gatesim      24 of 24 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1589 s
           note: survivor 23 (all): ...rtl/ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;'
           note: survivor 105 (control): ...rtl/ecs_config.sv:152: u_config.perform stuck at 1 as the condition of 'if (perform) begin'
   PASS  drc          3 of 3 items passed, 1790 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ardmore_ecs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6678.2 wire_length_um=6.3678e+05 power_mw=81.097 setup_slack_ns=0.069775 hold_slack_ns=0.009799

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff-7``)
     - Release 1.1
   * - Setup slack at SS
     - +70.0 ps
     - +69.8 ps
   * - Hold slack
     - +9.34 ps
     - +9.80 ps
   * - Standard-cell area
     - 6,655 um2
     - 6,678 um2
   * - Wire length
     - 633,293 um
     - 636,780 um
   * - Power at TT (sign-off's, SRAMs counted twice)
     - 81.087 mW
     - 81.097 mW
   * - Synthesized cells
     - 32,678
     - 32,686

Two further draws of the mutant check on release 1.1 (``--only mutants
--seed 2`` and ``--seed 3``) passed their bars, and left survivors that the
default draw does not make: in the AXI4-Lite slave's idle term (seed 2, 8),
in parity port 2's 63-credit limit (seed 2, 13), in the seal queue's buffer
demand (seed 3, 15) and in one coefficient byte's write enable (seed 3, 22).
None is in the logic of the clear. Each got a check at the ports in release
1.1's bench patch after this run, and both draws then left no survivor
(verification page, section Release 1.1).
