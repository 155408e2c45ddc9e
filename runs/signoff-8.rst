signoff-8: make signoff from a clean checkout of the commit after the release, recorded
=======================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``ee2c3ce``
beside the lock, with an empty ``build/``. That commit holds release 1.0
(``e528fc5``) with the ``make drc-seeds`` target and the release record
added; the commits after it change run records alone. It took 35 minutes.
The synthesized netlist (``74900a93...``) and the final DEF (``e4775504...``)
are those of ``release-1.0``.

::

   PASS  drc          3 of 3 items passed, 1583 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_ingest_beats_per_cycle=0.9878 bench_data_latency_cycles=3 bench_parity_latency_cycles=5 synth_cells=32678 die_area_um2=58658 core_area_um2=57578 cell_area_um2=6655 wire_length_um=6.3329e+05 power_mw=81.087 period_ns=1 setup_slack_ns=0.070011 hold_slack_ns=0.00934 timed_endpoints=53924 exceptions=5 excepted_endpoints=8 max_delays_ns=1
   SIGNOFF PASS ardmore_ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   views: every check passed
   SCAN SHIFT PASS (16 chains, 9176 flops, 2.6 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   vt_share: PASS, SLVT is 0.00% of cells, at most 32.0%
   Floorplan check: all passed
   orientation: PASS
   own checks: PASS

The ``runs/signoff.csv`` that this run wrote is byte-identical to the one that
``signoff-7`` wrote, so the file stands unchanged in the repository and is
now recorded from a clean checkout of ``ee2c3ce``.

CI (``bash .ci/run`` with an empty ``HOME``) on a fresh clone of the same
commit, beside this run: 9 passed, 0 failed, in 7.2 minutes.
