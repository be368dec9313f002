Clock tree and first routing
============================

These runs take the placed ``fbc`` through the clock trunk and trees, repair after the
tree, global and detailed routing, fill and the GDS, on the netlist of commit f9bedc5 with
the flow of the working tree. The functional SDC in use is the committed one with the scan
ports constrained in the build area, as for the placement runs.

Trunk and trees
---------------

clk_core enters at the south-west corner into a BUFx12 root. Its trunk net carries the
double-width, double-spacing rule on M6 and M7 and feeds both regional gates, which the
floorplan placed beside the control column, and two always-on taps at the centres of their
registers. The tree builder then grows local trees from the two gated clocks, the two taps
and the clk_disp and clk_fab pins. Branches are balanced afterwards with BUFx12 cells at
their entries, and the macro clock pins, which were taken off before the trees were built,
are joined to their own trees.

The first tree (cts_r01) met timing on placement estimates but fell apart on the global
routes:

.. code-block:: text

   branch          CTS estimate    global routes   (mean late arrival at SS, ps)
   encoder             290.6           274.7
   decoder             295.7           324.1
   always_on_west      298.6           352.7
   always_on_east      302.7           430.0

The east tap hung on one unbroken 230 um trunk wire, whose delay depends on the layer that
the router gives it. The four line-buffer clock pins (25 fF each, at the top corners of the
macros, where no row is within 80 um) shared one leaf wire, with a 370 ps slew. Hold repair
on the global routes then added 5,196 buffers. The fixes were:

- Repeaters every 60 um along the trunk to each tap.
- One BUFx12 per macro clock pin, in the row point nearest the pin, driven from beside a
  tree buffer at the level whose arrival comes nearest to the register mean less a lead of
  25 ps. The lead spares hold buffers at the macro inputs, whose read paths have several
  hundred picoseconds of setup to spare.
- A branch-balance buffer is taken out again when it overshoots. The first version added
  one to every branch in turn and never settled.

With these (cts_r02) the branches stayed within 50 ps of each other on the global routes,
and hold repair there needed 1,565 buffers.

Floorplan faults found by the router
------------------------------------

Detailed routing on the committed floorplan stops at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bit_packer.u_header_table.u_macro/rd_out[0]
   (fakeram_256x64). 139 pins have none ...

The encoder header table stands in R90. Its pins are M4 shapes on the macro's west edge,
which the turn puts on the bottom edge, where horizontal M4 cannot reach them and the
macro's M1 to M4 obstruction blocks a via from above. A trial floorplan with the table in
R0 at the south edge under ``u_strip1_lower`` (route_r03) routed to 342 markers, all at the
west pin edge of the display FIFO:

.. code-block:: text

   Violations left: 172 Metal Spacing on M4, 78 Short on M4, 51 Lef58EolKeepOut on M4, ...
     25 at ( 176.25 7.25 ) - ( 176.36 8.42 ): pins or wires hemmed in by obstructions or supply wires

Its 140 pins face the 8.64 um display column, and the read data, whose loads lie east and
south, could leave only through via stacks at the pins. With the FIFO mirrored so that its
pins face the east column (route_r04) the router converged to no markers. Both changes
belong in the floorplan, which this record does not change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_r01
     - cts_r02
     - route_r04
     - route_r05
   * - Stage reached
     - global route
     - global route
     - fill and GDS
     - fill and GDS
   * - Setup WNS, SS (ps)
     - -14.3
     - +6.6
     - +38.8
     - +25.4
   * - Hold WNS, FF (ps)
     - -10.7
     - +13.1
     - +12.0
     - +13.2
   * - Overflow over the adjusted capacity (tracks)
     - 1,305
     - 173
     - 354
     - 357
   * - Router markers
     -
     - stopped (DRT-0073)
     - 0
     - 0
   * - clk_core insertion / skew at SS (ps)
     -
     -
     - 328.8 / 79.8
     - 328.4 / 49.7
   * - clk_disp / clk_fab insertion at SS (ps)
     -
     -
     - 86.1 / 169.2
     - 318.9 / 309.9

Timing in the last two columns is on extracted wires. All overflow left after global routing
lies on edges with free tracks, and the router converged on it.

The first sign-off timing of route_r04 passed every functional check at SS, TT and FF and
failed hold in shift mode only (183 to 200 endpoints, worst -127.6 ps, from
``u_display_fifo.read_gray`` into the clk_core pointer synchronizer). In shift one scan
clock drives all three pins, and the clk_disp and clk_fab trees had 80 and 160 ps of
insertion against 300 for clk_core. In route_r05 those two trees are delayed at their pins
to arrive with clk_core, and the macro lead is 25 ps, which took the skew from 79.8 to
49.7 ps. Shift mode then met hold, and sign-off found five functional hold misses at FF,
all on input ports:

.. code-block:: text

   fail hold/func/FF: -0.003149 ns (at least 0), axi_bresp[1] to u_axi_master.b_error$_SDFF_PP0_/D;
   5 of 19241 endpoints miss, by 0.006169 ns in all

The flow read +13.2 ps at FF on the same layout. Sign-off times one corner in a session and
places the port delays at that corner's mean arrival, so port paths read about 16 ps worse
there. The regional gates are reached in 37 and 40 ps at SS, and their enables have 295
and 451 ps of setup slack.

Not checked
-----------

- Nothing here was routed on the committed floorplan, whose two faults above stop it.
- The functional SDC is the build-area copy with the scan ports constrained, and the shift
  SDC is the committed one.
- Hold is not repaired on extracted wires yet, and the flow repairs hold in the functional
  mode only.
