place-0: first floorplan on the full-size netlist
=================================================

The floorplan was developed on a netlist synthesized from the RTL as it stood
before commit ``845350a`` (a few control-path changes later). Its figures
decided the floorplan, and ``ci-1`` and ``grt-1`` repeat them on committed RTL.

Three choices came out of this run:

- Each row is flipped so that the banks' read-data pins, and with them the
  engines' parity registers, lie next to the centre band. With both rows facing
  outward, M6 crowded at the die edges and two gcell edges overflowed; flipped,
  one did.
- Global placement packed the engine logic at 48 to 62% density within 4 to
  8 um of bank b's pins, where the 522 pin wires of each bank need the tracks.
  A 6 um strip in front of each bank's pins is now held to 40% density during
  global placement and released before legalization.
- M6 straps are at 10.8 um, twice the usual pitch, to leave room for the parity
  buses over the banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After clock tree and global route
   * - Setup WNS at SS
     - +21.9 ps
     - +42.0 ps
   * - Hold, both corners
     -
     - +9.45 ps
   * - Utilization
     - 51.5%
     - 52.8%
   * - Overflow
     -
     - 1 track on 1 gcell edge

Without reading the constraints again after the clock tree, global-route setup
slack was -131 ps, because the port budgets still counted from an ideal clock.
The flow now sources them again in its post-tree hook. Repair added 3,480 hold
buffers after the tree and 2,196 at global route, since the tree is still the
stock one with the banks on the macro tree (R11 is not yet built).
