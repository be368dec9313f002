Thetford-FBC integration notes
==============================

The chip takes ``fbc`` as a hard block, twice, one instance per display pipe. Each instance is
the same routed layout of 57,257 placed cells and seven SRAM and register-file macros in ASAP7,
with signals on M1 to M7 and the supply on M8 and M9. The block has three asynchronous clocks
(``clk_core``, ``clk_disp``, ``clk_fab``), a reset pin for each, 16 scan chains shifted by one scan
clock on all three clock pins, and the four interfaces of *Thetford-FBC interface*.

Every figure below was measured on the layout that the finish stage builds at commit 21ce6ea. The
layout scripts of this commit build the same layout. Figures that rest on the macros' typical-only timing
views or on their fixed power figures are marked as estimates.


Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the abstract's size)
     - 209.088 x 133.920 um, 28,001.1 um2
   * - Core
     - 204.768 x 129.600 um, 2.16 um inside the die on every side
   * - Rows and sites
     - 496 rows of 0.27 um, 3,872 sites of 0.054 um across the die
   * - Origin grid
     - x on 0.432 um and y on 2.16 um (sites, rows and the 0.048 um M4 and M5 tracks), and on
       the 21.6 um grid of the supply straps
   * - Orientation
     - R0, the only one checked
   * - Routing inside the block
     - signals on M2 to M7 (M1 for cell pins only), clock trunk on M6 and M7, M8 and M9
       supply only

The abstract obstructs every metal layer from M1 to M9, and the threshold-voltage implant layers,
over the whole outline. The chip therefore places nothing and routes nothing over the block, and
its own supply straps reach the block's M8 and M9 pins only where they lie on top of them. The
block asks for no halo of its own. Its cells stand 2.16 um inside the outline, so the chip's rows
meet the outline as they meet any macro, with the usual end caps.

R0, MX, MY and R180 keep the M4 pins on the east and west edges and the M5 pins on the north and
south edges, where each layer's preferred direction reaches them. The turned orientations (R90
and its mirrors) do not, as the encoder header table showed inside the block (run record *Clock
tree and first routing*). A mirrored instance also moves its straps against the chip's grid.

- MY puts the AXI4 pins on the west edge and the AHB-Lite pins on the east, and shifts the M9
  straps by 0.432 um against the 21.6 um pitch.
- MX puts the scan pins on the south edge and the pixel and display pins on the north, and brings
  the M8 VDD straps to where R0 has VSS (7.56 um from the origin instead of 18.36 um).

We place both instances in R0.


Pins
----

Each signal pin is a 0.084 um deep shape at the die edge, 0.024 um wide. The budgets are the
external delays of the block's constraints, counted from the mean clock arrival at the block's
port registers (section Clocks). An input may arrive as late as its input budget after that edge,
and an output leaves its output budget of the period to the logic outside. Every minimum delay
is 0. Every input goes straight to a flop and every output comes straight from one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and layer
     - Span along the edge (um)
     - Clock
     - Input / output budget (ps)
   * - ``clk_core``, ``rst_core_n``
     - 2
     - south, at the south-west corner, M5
     - x 3.18 and 4.14
     - ``clk_core``
     - reset asynchronous
   * - Pixel input ``pix_*``
     - 131
     - south, west half, M5
     - x 6.5 to 103.1
     - ``clk_core``
     - 400 / 450
   * - Display port ``disp_*``, ``clk_disp``, ``rst_disp_n``
     - 68
     - south, east half, M5
     - x 106.4 to 205.1
     - ``clk_disp``
     - 670 / 750
   * - AXI4 write channels (AW, W, B)
     - 214
     - east, south half, M4
     - y 3.4 to 65.7
     - ``clk_core``
     - 500 / 550
   * - AXI4 read channels (AR, R)
     - 196
     - east, north half, M4
     - y 68.2 to 130.5
     - ``clk_core``
     - 500 / 550
   * - AHB-Lite ``ahb_*``, ``irq``, ``clk_fab``, ``rst_fab_n``
     - 89
     - west, M4
     - y 12.8 to 130.0
     - ``clk_fab``
     - 2,000 / 2,000
   * - Scan ``scan_in``, ``scan_en``, ``scan_out``
     - 33
     - north, west half, M5
     - x 4.8 to 102.0
     - ``scan_clk``, shift mode only
     - 3,000 / 3,000
   * - ``VDD``, ``VSS``
     - 2
     - straps over the block, M8 and M9
     -
     -
     -

The 733 signal pins are those of *Thetford-FBC interface*. The constraints assume a
BUFx8_ASAP7_75t_L on each clock pin, a BUFx4_ASAP7_75t_L on every other input and 5 fF on every
output, so the chip's drivers and loads should be no worse. In function mode the scan ports are
timed against ``clk_core`` with half a period only so that no endpoint is left unconstrained.


Supply and IR drop
------------------

The supply pins are the block's own top straps, 1.6 um wide at a pitch of 21.6 um. On both layers
VDD is centred at 18.36 um plus a multiple of 21.6 um from the origin, and VSS at 7.56 um plus a
multiple of 21.6 um. The chip's M8 and M9 straps must continue this pattern over the block.

.. list-table::
   :header-rows: 1

   * - Pin
     - M9 (vertical, y 2.151 to 131.769 um)
     - M8 (horizontal, x 2.16 to 206.928 um)
   * - ``VDD``
     - 9 straps, x 17.56 to 191.96 um
     - 6 straps, y 17.56 to 127.16 um
   * - ``VSS``
     - 10 straps, x 6.76 to 202.76 um
     - 6 straps, y 6.76 to 116.36 um

Sign-off computes the static drop at TT (0.70 V) over the workload's average power (45.4 mW, of
which the macros' fixed figures are 34.6 mW), with the supply fed at the block's M9 pin shapes.
The chip's bumps and its own grid are not part of it. The figures are estimates, because the
macro power is fixed rather than simulated.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, supply at its M9 pins
     - Limit per rail
     - Left for the chip down to the block's M9 pins
   * - ``VDD``
     - 1.62% (11.3 mV), worst at the display FIFO macro
     - 2% (14.0 mV)
     - 0.38% (2.7 mV)
   * - ``VSS``
     - 1.34% (9.4 mV), worst at the display FIFO macro
     - 2% (14.0 mV)
     - 0.66% (4.6 mV)

The drops of the two levels add, because the chip's grid carries the block's current to its M9
pins. The block already takes four fifths of the VDD limit, so the chip's grid must feed each
instance with less than 2.7 mV of drop, or the limit has to be shared out again.


Clocks
------

The three functional clocks are asynchronous to each other, and the chip keeps them in separate
clock groups. Their periods and uncertainties are those of *Thetford-FBC specification*, section
Clocks and regions. In shift mode the tester drives one ``scan_clk`` of 10 ns into all three clock
pins.

The chip's clock tree sees each pin as a sink with the insertion below. Insertion is the late
arrival at the latest sink (register or macro clock pin) from the block's pin, with the
constraints' 5% derates on the extracted wires. Skew is the spread of the sinks' arrivals midway
between early and late. The SS row is the finish stage's clock report. The TT and FF rows, and the
``scan_clk`` column, come from timing sessions on the routed database and its SPEF with one corner
and one mode each. They agree to 0.1 ps with the clock report's own TT and FF rows.

**Clock insertion by corner** (insertion / skew, ps)

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` (8,541 sinks)
     - ``clk_disp`` (192)
     - ``clk_fab`` (526)
     - ``scan_clk``, shift (9,259)
     - Regional gate clock pins, encoder and decoder
   * - SS
     - 310.5 / 56.7
     - 296.0 / 20.6
     - 287.8 / 20.9
     - 310.5 / 56.7
     - 37.9 and 41.6
   * - TT
     - 235.4 / 48.6
     - 220.8 / 15.2
     - 217.8 / 20.2
     - 235.4 / 48.6
     - 28.0 and 31.5
   * - FF
     - 192.8 / 44.4
     - 178.3 / 12.2
     - 177.9 / 19.8
     - 192.8 / 44.4
     - 22.5 and 26.2

The port budgets count from the mean arrival at the port registers, which sign-off measured as
below (ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_disp``
     - ``clk_fab``
     - ``scan_clk``
   * - SS
     - 257.1
     - 276.1
     - 266.3
     - 258.0
   * - TT
     - 190.5
     - 206.2
     - 198.0
     - 191.2
   * - FF
     - 152.8
     - 166.8
     - 159.4
     - 153.4

In shift mode the block's own paths between the three pins' flops are timed with the scan clock
arriving at all three pins at once. Their hold slack is small at FF. Sign-off reads 6.0 ps from a
``clk_fab`` flop to a ``clk_core`` flop (``u_control.u_register_file.encode_launch`` into the encode
descriptor), and a single-corner session reads 10.0 ps for ``clk_fab`` to ``clk_core``, 10.5 ps for
``clk_core`` to ``clk_fab``, 10.8 ps for ``clk_disp`` to ``clk_core`` and 11.3 ps for ``clk_core`` to
``clk_disp``. The chip must therefore bring the scan clock to the three pins of one instance
within 6 ps of each other at FF. The ``clk_disp`` and ``clk_fab`` trees inside the block are
delayed at their pins to arrive with ``clk_core`` for this reason (run record *Clock tree and
first routing*).

The smallest hold slack in function mode is 5.6 ps at FF (sign-off, ``axi_rid[1]``). Flat timing at
the chip level can read hold inside a block a few picoseconds worse than the block's own
sign-off (run record *Sign-off of the gated layout*).


Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer on its own
clock. The minimum low times are those of *Thetford-FBC specification*, section Minimum reset
lengths. What a reset of one domain alone does to that domain and the other two is given in
*Thetford-FBC specification*, section What each reset alone does, and at the ports in
*Thetford-FBC interface*, section Reset of one domain in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Release
     - Timed as
   * - ``rst_core_n``
     - ``clk_core``
     - 15 ns
     - at any time
     - asynchronous, bounded to 1 ns from the pin to its synchronizer, no hold
   * - ``rst_disp_n``
     - ``clk_disp``
     - 13.5 ns
     - at any time
     - asynchronous, bounded to 1 ns from the pin to its synchronizer, no hold
   * - ``rst_fab_n``
     - ``clk_fab``
     - 40 ns
     - synchronous to ``clk_fab``
     - an AHB-Lite input with its 2,000 ps budget, recovery at its synchronizer included

``rst_core_n`` is also the reset of the AXI4 interconnect and of the pixel source. The known
races of a reset that follows a START closely are listed in *Thetford-FBC specification*, section
Job starts.


Scan
----

The chains were counted by tracing each ``scan_out`` back to its ``scan_in`` through the netlist
written from the routed database. A chain marked inverted holds an odd number of inversions, so
its ``scan_out`` shows the complement of what entered.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Inverted
     - Lockup latches
     - Clock pins, in chain order
   * - 0
     - 578
     - no
     - 1, from ``clk_fab`` to ``clk_core``
     - ``clk_fab`` 523, ``clk_core`` 55
   * - 1 to 10
     - 578 each
     - no
     - none
     - ``clk_core``
   * - 11 to 14
     - 577 each
     - yes
     - none
     - ``clk_core``
   * - 15
     - 577
     - yes
     - 1, from ``clk_core`` to ``clk_disp``
     - ``clk_core`` 388, ``clk_disp`` 189

The 16 chains hold 9,243 scan flops. The six reset synchronizer flops have an asynchronous clear,
for which ASAP7 has no scan flop, and are on no chain. The lockup latches are DLLx1 cells on the
launching flop's clock.

``scan_en`` drives the two regional gates directly. The 9,243 scan enables, the six local clock
gates and twelve pins of the gates that hold the macro enables low are reached through 655 buffers
and inverters, up to 21 deep. Both modes hold ``scan_en`` constant, so this tree is not timed. Its
latest enable settles 1.70 ns after the pin at SS (a timing session without derates). That is well
inside one 10 ns scan period, but the tester must allow for it before the first shift edge.


Two instances
-------------

Nothing differs between the two instances. Both use the same views, the same netlist and the
same timing views, and the layout has no parameter or tie-off that tells them apart. The chip
gives each instance its own:

- AHB-Lite select and address window. The ID register reads 0x4642_4301 in both, so software
  tells them apart by address only.
- ``irq`` line.
- ``clk_disp`` and ``rst_disp_n`` from its display pipe, and its own ``disp_`` and ``pix_`` links.
- 16 scan inputs and outputs, 32 chains for the pair. ``scan_en`` and the scan clock can be
  shared, with the skew limit of section Clocks held at each instance's three pins.

``clk_core``, ``clk_fab`` and their resets may be shared. Each instance adds its own insertion
behind its pin, as given in section Clocks.


Hand-off views
--------------

``make handoff`` writes the views into ``build/fbc/handoff`` from the finish stage's database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
     - Leaves out
   * - ``fbc.gds``
     - routed layout with the standard cells' layouts merged in
     - finish stage (the GDS merge), copied by the hand-off run
     - the macros' layouts (the kit has none, so they are empty cells) and metal fill
   * - ``fbc.lef``
     - abstract with the signal pins, the M8 and M9 straps as supply pins, and every layer in use
       obstructed over the outline
     - hand-off run, router session without a corner
     - all inside detail, and antenna figures
   * - ``fbc_func_ss.lib``, ``fbc_func_tt.lib``, ``fbc_func_ff.lib``
     - timing model of the function mode at each corner
     - hand-off run, a router session for each corner
     - path exceptions with ``-to`` or ``-through``, power, and any macro figure beyond the kit's
       typical view
   * - ``fbc_shift_ss.lib``, ``fbc_shift_tt.lib``, ``fbc_shift_ff.lib``
     - timing model of the shift mode at each corner
     - hand-off run, a router session for each corner
     - as the function-mode views
   * - ``fbc.v``
     - logical netlist, 57,264 instances with the macros
     - hand-off run, router session without a corner
     - taps, fillers and supplies
   * - ``fbc_physical.v``
     - netlist with the 288,686 taps and fillers and every supply connection
     - hand-off run, router session without a corner
     -
   * - ``fbc.spef``
     - parasitics of the routed signal nets
     - finish stage, copied by the hand-off run
     - corner-specific wires (one extraction serves SS, TT and FF) and the supply nets
   * - ``fbc_func.sdc``, ``fbc_shift.sdc``
     - constraints of both modes for the block alone, the port budgets resolved to plain SDC
     - hand-off run
     - the chip's own clocks and exceptions
   * - ``fbc_clock_report.txt``
     - insertion and skew by region and corner, and the gates' arrivals and enable slack
     - hand-off run
     -

**Figures of the hand-off views**

These figures belong to the timing views and constraints above. The function-mode rows come from
views written now from the finish stage's database in the same way, one session a corner, and read
back into one top. They are estimates, because every corner reads the macros' typical view.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Function mode, minimum period of ``clk_core``, ``clk_disp``, ``clk_fab``
     - 972.5, 797.5, 1,919.9
     - 688.8, 554.8, 1,288.0
     - 558.8, 423.7, 947.4
   * - Function mode, latest clock to output at 5 fF, ``clk_core``, ``clk_disp``, ``clk_fab``
     - 619.8, 577.9, 632.7
     - 427.4, 413.9, 432.3
     - 318.6, 319.7, 318.7
   * - Function mode, ``clk_core`` clock tree path in the view, min and max (rising, zero input
       slew)
     - 227.0, 291.4
     - 167.4, 221.4
     - 133.2, 181.6
   * - Shift mode, minimum period of ``scan_clk``
     - not measured in this build
     - not measured in this build
     - not measured in this build
   * - Shift mode, latest ``scan_clk`` to ``scan_out`` at 5 fF
     - not measured in this build
     - not measured in this build
     - not measured in this build
   * - Stand-alone constraints, clock arrival that the port budgets are resolved against
     - not measured in this build
     - not measured in this build
     - not measured in this build


Not covered
-----------

- No chip-level grid, placement or route has been tried with the abstract. Whether the chip's
  grid tools draw straps over the abstract's M8 and M9 obstruction to reach the supply pins is
  open.
- The block was checked in R0 only.
- The IR drop stops at the block's M9 pins, and dynamic drop is not computed.
- ``scan_en`` and the capture of scan patterns are not timed in either mode.
