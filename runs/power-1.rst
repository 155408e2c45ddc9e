power-1: what the block's power figure is made of
=================================================

Sign-off's power figure of release 1.0, 81.1 mW, counts every SRAM macro
twice. The check was run again on the release layout, rebuilt from release
1.0's unchanged sources with the same final DEF as ``release-1.0``
(``e4775504...``), with
``signoff run signoff/ardmore_ecs.toml --only power --out
build/signoff/power_1_0``, and its report of each instance was added up by
kind. It passed in 367 s with the figures of ``release-1.0``::

   PASS  power        4 of 4 items passed, 367 s
   total: 81.09 mW on the run test=workload, mode func, corner TT
   power_mw=81.0872 internal=33.7296 switching=8.9857 leakage=1.1719
   clock=3.2886 sequential=7.0059 combinational=7.9097 macro_power_mw=62.8831
   annotated 100 % (at least 95), of 151889 pins

``power/instances.tsv`` gives each macro its Liberty power alone, between
2.82 and 2.90 mW, almost all of it the internal energy of the clock pin
(1.345 per edge in the view, about 2.69 mW at 1 GHz). Sign-off then adds the
specification's analysis figures, which the limits list as power per macro
instance:

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT
   * - Standard cells, 166,346 instances with fill and taps
     - 18.20 mW
   * - Eight 256x256 macros from their Liberty view
     - 22.86 mW
   * - Seal-queue macro from its Liberty view
     - 2.82 mW
   * - The specification's figures, 8 x 4.5 mW + 1.2 mW
     - 37.20 mW
   * - Sign-off's total
     - 81.09 mW

The specification gives its figures as each macro's whole power at full load,
so the block's figure is 18.2 + 37.2 = 55.4 mW, and the IR drop of
``release-1.0`` was computed at 25.7 mW too much, which makes it conservative.
No limit and no sign-off setting was changed. The integration notes now give
the composition and the figure to budget.

The standard cells' power at SS and FF was computed in a scratch OpenROAD
session (not committed) with each corner's Liberty, the same activity file and
port constraints that sign-off used, and the flow's parasitics. The same
session read 18.47 mW at TT on the flow's parasitics and 18.20 mW on
sign-off's own extraction, which it reproduced exactly, so the SS and FF
figures are estimates, high by about 0.3 mW:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells, flow's parasitics
     - Standard cells, sign-off's parasitics
   * - SS
     - 14.79 mW
     - 14.58 mW
   * - TT
     - 18.47 mW
     - 18.20 mW
   * - FF
     - 23.68 mW
     - 23.37 mW

Not run: the IR-drop check, which needs no new figure, since its power is
unchanged. The macros have no power view beyond their typical Liberty, so
their share at SS and FF is the specification's figure.
