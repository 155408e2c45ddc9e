Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup slack at
the SS corner in ps. Hold is the worst hold slack over both corners in ps.
Overflow is global-routing overflow in tracks after repair, and area is the
standard-cell and macro area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``function-1``
     - ``ab0ba75``
     - RTL: sign-off lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `function-1.rst <function-1.rst>`_
   * - ``synth-1``
     - ``984c378``
     - Synthesis, 32,432 cells
     - 0 (estimate)
     -
     -
     -
     -
     - 27,891
     - `synth-1.rst <synth-1.rst>`_
   * - ``place-0``
     - before ``845350a``
     - Global route
     - +42.0
     - 0
     - +9.45
     - 1
     - not run
     - 30,253
     - `place-0.rst <place-0.rst>`_
   * - ``ci-1``
     - ``984c378``
     - Placement, with the CI checks
     - +69.4
     - 0
     - not judged
     -
     -
     - 29,670
     - `ci-1.rst <ci-1.rst>`_
   * - ``grt-1``
     - ``984c378``
     - Global route
     - +44.8
     - 0
     - +7.25
     - 3
     - not run
     - 30,228
     - `grt-1.rst <grt-1.rst>`_
   * - ``netlist-1``
     - ``e03a3c0``
     - Sign-off netlist checks on the ``grt-1`` DEF
     -
     -
     -
     -
     -
     -
     - `netlist-1.rst <netlist-1.rst>`_
   * - ``route-1``
     - ``8121ab9``
     - GDS
     - +101.7
     - 0
     - +3.6
     - 0
     - 0 (router)
     - 29,402
     - `route-1.rst <route-1.rst>`_
   * - ``signoff-1``
     - ``5f59e04``
     - Whole sign-off: every check but ``record`` passes
     - +101.7
     - 0
     - +3.56
     - 0
     - 0
     - 29,736
     - `signoff-1.rst <signoff-1.rst>`_
   * - ``signoff-2``
     - ``5f59e04``
     - Whole sign-off, recorded: SIGNOFF PASS
     - +101.7
     - 0
     - +3.56
     - 0
     - 0
     - 29,736
     - `signoff-2.rst <signoff-2.rst>`_
   * - ``signoff-3``
     - ``3b564a4``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +101.7
     - 0
     - +3.56
     - 0
     - 0
     - 29,736
     - `signoff-3.rst <signoff-3.rst>`_
   * - ``review2-1``
     - ``74ab5f3``
     - The second review's cases on the design as it stood: cases 1 to 3 fail, case 4 holds
     -
     -
     - -37.7 with 50 ps of pin skew
     -
     -
     -
     - `review2-1.rst <review2-1.rst>`_
   * - ``route-2``
     - ``141a326``
     - GDS of the revised RTL
     - +71.8 (sign-off)
     - 0
     - +8.81 (sign-off)
     - 0
     - 0 (router)
     - 29,943
     - `route-2.rst <route-2.rst>`_
   * - ``signoff-4``
     - ``568afde``
     - Whole sign-off, recorded: SIGNOFF PASS, own checks pass
     - +71.8
     - 0
     - +8.81
     - 0
     - 0
     - 29,943
     - `signoff-4.rst <signoff-4.rst>`_
   * - ``signoff-5``
     - ``5ca7564``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +71.8
     - 0
     - +8.81
     - 0
     - 0
     - 29,943
     - `signoff-5.rst <signoff-5.rst>`_
   * - ``route-3``
     - ``338d976``
     - GDS with the scan chains ordered by clock leaf: 1,119 hold buffers
     - +70.0 (sign-off)
     - 0
     - +9.34 (sign-off)
     - 0
     - 0 (router)
     - 29,701
     - `route-3.rst <route-3.rst>`_
   * - ``signoff-6``
     - ``338d976``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `signoff-6.rst <signoff-6.rst>`_
   * - ``views-1``
     - ``5ca7564`` layout, checks of ``1b2b95e``
     - Hand-off views of ``route-2`` against their sources: two faults found and mended, then every check passes
     -
     -
     -
     -
     -
     -
     - `views-1.rst <views-1.rst>`_
   * - ``signoff-7``
     - ``b1d7a98``
     - ``make signoff`` from a clean checkout, figures recorded: SIGNOFF PASS, own checks pass
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `signoff-7.rst <signoff-7.rst>`_
   * - ``release-1.0``
     - ``e528fc5`` (tag ``v1.0``)
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout: SIGNOFF PASS with nothing open, own checks pass; DRC on five further seeds
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `release-1.0.rst <release-1.0.rst>`_
   * - ``signoff-8``
     - ``ee2c3ce``
     - ``make signoff`` from a clean checkout, figures recorded (unchanged): SIGNOFF PASS, own checks pass
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `signoff-8.rst <signoff-8.rst>`_
   * - ``power-1``
     - release 1.0's layout, doc fix ``d791756``
     - Sign-off's power check on release 1.0: 81.1 mW split into standard cells, the SRAMs' Liberty share and the specification's SRAM figures
     -
     -
     -
     -
     -
     -
     - `power-1.rst <power-1.rst>`_
   * - ``eco-1``
     - scripts of ``24c06cc``
     - Release 1.1 as an ECO on release 1.0's routed database: 408 cells added, 105 removed, 572 nets routed again, none moved
     - +69.8
     - 0
     - +9.80
     - 0
     - 0
     - 29,724
     - `eco-1.rst <eco-1.rst>`_
   * - ``signoff-9``
     - ``7100de4``, layout of ``eco-1``
     - ``signoff run`` on release 1.1's configuration with its figures recorded: SIGNOFF PASS, own checks pass
     - +69.8
     - 0
     - +9.80
     - 0
     - 0
     - 29,724
     - `signoff-9.rst <signoff-9.rst>`_
   * - ``release-1.1``
     - ``6c83274`` (tag ``v1.1``)
     - ``make signoff ECO_SIGNOFF_ARGS=--release`` from a clean checkout: release 1.0 SIGNOFF PASS and release 1.1 SIGNOFF PASS with nothing open, own checks pass on both; DRC on two further seeds
     - +69.8
     - 0
     - +9.80
     - 0
     - 0
     - 29,724
     - `release-1.1.rst <release-1.1.rst>`_
   * - ``spares-1``
     - scripts of ``ad1d7ae``
     - Release 1.2: 825 spare and tie cells in 25 clusters on release 1.1's routed database, 150 tie nets routed, none moved; reach 37.0 um at worst
     - +69.6
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `spares-1.rst <spares-1.rst>`_
   * - ``signoff-10``
     - ``ad1d7ae``, layout of ``spares-1``
     - ``signoff run`` on release 1.2's configuration with its figures recorded: SIGNOFF PASS
     - +69.6
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `signoff-10.rst <signoff-10.rst>`_
   * - ``release-1.2``
     - ``9eccdb2`` (tag ``v1.2``)
     - ``make signoff SPARES_SIGNOFF_ARGS=--release`` from a clean checkout: releases 1.0, 1.1 and 1.2 SIGNOFF PASS, release 1.2 with nothing open, own checks pass on all three; DRC on six further seeds
     - +69.6
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `release-1.2.rst <release-1.2.rst>`_
   * - ``metal-1``
     - scripts of ``e8a56dc``
     - Release 1.3: ``FREE_LOW`` made in metal on release 1.2's routed database with three spares of ``W3``; 9 nets routed, none moved, no cell changed; 13 masks (M1 to M7, V1 to V6); DRC on all six windows that the patch crosses
     - +66.4
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `metal-1.rst <metal-1.rst>`_
   * - ``signoff-11``
     - ``fd95205``, layout of ``metal-1``
     - ``signoff run`` on release 1.3's configuration with its figures recorded: SIGNOFF PASS
     - +66.4
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `signoff-11.rst <signoff-11.rst>`_
   * - ``release-1.3``
     - ``bb5ff06`` (tag ``v1.3``)
     - ``make signoff METAL_SIGNOFF_ARGS=--release`` from a clean checkout: releases 1.0 to 1.3 SIGNOFF PASS, release 1.3 with nothing open, own checks pass on all four; DRC seeds 15 and 34 take cluster ``W4`` and 10 of ``U1A``'s 33 cells
     - +66.4
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `release-1.3.rst <release-1.3.rst>`_
   * - ``grade-1``
     - ``0e0c2f1``
     - Release 2.0, the 1.2 GHz grade: trial netlist and first full pass, with release 1.3's RTL unchanged; sign-off 28 passed, ``record`` failed as the grade had no row yet; work list from 1.0 GHz, flow against sign-off, hold buffers by class, SLVT swapped for LVT
     - +39.2
     - 0
     - +5.11
     - 0
     - 0
     - 29,694
     - `grade-1.rst <grade-1.rst>`_
   * - ``signoff-12``
     - ``c14d6c4``, sources of ``1ff8aba``
     - Release 2.0 after two more passes (run ``grade-2``): spares planned and placed by the flow, routed hold margin 15 ps, setup margin 10 ps, ``scan_en`` at the shift budget in the flow; ``signoff run`` with its figures recorded: SIGNOFF PASS
     - +29.0
     - 0
     - +9.60
     - 0
     - 0
     - 29,749
     - `grade-2.rst <grade-2.rst>`_
   * - ``release-2.0``
     - ``c14d6c4`` (tag ``v2.0``)
     - ``make signoff GRADE_SIGNOFF_ARGS=--release`` from a clean checkout: releases 1.0 to 1.3 and 2.0 SIGNOFF PASS, release 2.0 with nothing open, own checks pass on all five; DRC seeds 2 to 4 on the grade, 262 windows, 14 of 23 clusters drawn
     - +29.0
     - 0
     - +9.60
     - 0
     - 0
     - 29,749
     - `release-2.0.rst <release-2.0.rst>`_
