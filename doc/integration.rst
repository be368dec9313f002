Thetford-FBC integration notes
==============================

The chip takes ``fbc`` as a hard block, twice, one instance per display pipe. Each instance is
the same routed layout of 56,686 placed standard cells (taps and fillers aside) and seven SRAM
and register-file macros in ASAP7, with signals on M1 to M7 and the supply on M8 and M9. The
block has three asynchronous clocks (``clk_core``, ``clk_disp``, ``clk_fab``), a reset pin for
each, 16 scan chains shifted by one scan clock on all three clock pins, and the four interfaces
of *Thetford-FBC interface*.

The block is handed over as release 2.0 (commit 2e654d6), one layout for both bins of the
application processor: ``clk_core`` at 1.0 GHz and at 1.1 GHz (0.909 ns). The layout is built
against the faster bin's constraints and judged at both periods (section Release 2.0). It is
signed off at 1.0 GHz. The 1.1 GHz bin's sign-off is open on one gate-level run of the testbench,
whose cause lies in the testbench, and every other check at 0.909 ns passes, so a chip that
takes the 1.1 GHz bin takes a block that is not signed off at that period. Sections Supply and IR drop,
Clocks and Hand-off views give release 2.0's figures. Sections Outline and placement, Pins,
Resets and Two instances hold for every release, because release 2.0 keeps release 1.2's slot.
Where a figure comes from a file of the hand-off set, the file is named. Figures that rest on the
macros' typical-only timing views or on their fixed power figures are marked as estimates.


Release 2.0
-----------

Release 2.0 is a new netlist and layout of the same RTL as release 1.2. Its flow repairs hold
once on the routed layout, moves cells to a higher threshold voltage where the slack allows,
places the line-buffer macros in two back-to-back pairs whose pins face rows, and drives every
macro input from a buffer at its pin (run record *Release 2.0 build
at 0.909 ns*). For the chip this means:

- Both bins take the same GDS, LEF, netlists and SPEF. A sign-off run against release 1.2's DEF
  found no change in the ports, the pin shapes and layers, the pin order on each edge, the die
  and core outline, and every shape on M8 and M9, which the LEF gives as supply pins (run
  ``slot_check``). Release 2.0 therefore drops into release 1.2's slot without a new abstract.
- Each bin takes the function-mode timing views, constraints and chip constraints that name its
  period, ``_909`` for 1.1 GHz and ``_1000`` for 1.0 GHz, and the one shift-mode set (section
  Hand-off views). The clock report of each bin is ``fbc_clocks_909.txt`` or
  ``fbc_clocks_1000.txt``.
- Every arc and port slack differs from release 1.2's, so the chip must not mix the releases'
  views.

.. list-table::
   :header-rows: 1

   * - Bin
     - ``clk_core``
     - Files of its own
     - Sign-off of the layout
   * - 1.1 GHz
     - 0.909 ns
     - ``fbc_func_ss_909.lib`` to ``fbc_func_ff_909.lib``, their ``.sdc`` and ``_chip.sdc``,
       ``fbc_views_909.txt``, ``fbc_clocks_909.txt``
     - ``signoff/fbc_1100.toml``: SIGNOFF OPEN (the gate-level ``test=reset_fab`` on the final
       netlist, a fault of the testbench's sweep), setup +14.3 ps at SS, hold +10.9 ps at FF in
       both modes, IR drop 1.72% on VDD with the macros at 1.1 GHz
   * - 1.0 GHz
     - 1.0 ns
     - the same files with ``1000``
     - ``signoff/fbc.toml``: SIGNOFF PASS with ``--release``, setup +105.3 ps at SS, hold
       +10.9 ps at FF in both modes, IR drop 1.61% on VDD
   * - both
     -
     - ``fbc.gds``, ``fbc.lef``, ``fbc.v``, ``fbc_physical.v``, ``fbc.spef``,
       ``fbc_shift_ss.lib`` to ``fbc_shift_ff.lib`` with their ``.sdc`` and ``_chip.sdc``
     -

Releases 1.0 to 1.2 and their notes rebuild at commit f9240f1.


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

Each signal pin is a 0.084 um deep shape at the die edge, 0.024 um wide. The spans below are
those of the pin centres in ``fbc.lef``. The budgets are the external delays of the block's
constraints, counted from the mean clock arrival at the block's port registers (section Clocks).
An input may arrive as late as its input budget after that edge, and an output leaves its output
budget of the period to the logic outside. Every minimum delay is 0.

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

The 733 signal pins are those of *Thetford-FBC interface*. The timing views hold no
combinational arc, so every input path ends at a register and every output path starts at one.
Every output is driven from a flop through buffers and inverters alone, except the 27 that the
design ties to a constant (``ahb_hresp``, ``axi_awburst``, ``axi_awsize``, ``axi_arburst``,
``axi_arsize``, ``axi_wstrb``), which come from tie cells and have no arc. The constraints assume a
BUFx8_ASAP7_75t_L on each clock pin, a BUFx4_ASAP7_75t_L on every other input and 5 fF on every
output, so the chip's drivers and loads should be no worse. In function mode the scan ports are
timed against ``clk_core`` with 100 ps outside the block only so that no endpoint is left
unconstrained.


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

Sign-off computes the static drop at TT (0.70 V) over the workload's average power, with the
supply fed at the block's M9 pin shapes and the macros at their fixed figures for the bin's
clock. The chip's bumps and its own grid are not part of it. The figures are estimates, because
the macro power is fixed rather than simulated.

.. list-table::
   :header-rows: 1

   * - Rail
     - 1.1 GHz: workload 48.3 mW, macros 37.6 mW
     - 1.0 GHz: workload 45.0 mW, macros 34.6 mW
     - Limit per rail
   * - ``VDD``
     - 1.72% (12.0 mV), worst at the display FIFO macro
     - 1.61% (11.3 mV), worst at the display FIFO macro
     - 2% (14.0 mV)
   * - ``VSS``
     - 1.43% (10.0 mV), worst at the display FIFO macro
     - 1.34% (9.4 mV), worst at the display FIFO macro
     - 2% (14.0 mV)

The requirements of the project share the IR-drop limit out between the levels of a hierarchy,
because their drops add. The chip's grid carries the block's current to its M9 pins, and the
block's own drop comes on top of the chip's. In the faster bin the block takes 86% of the VDD
limit, so the chip's grid must feed each instance with less than 2.0 mV of drop on VDD and 4.0 mV
on VSS, or the limit has to be shared out again.


Clocks
------

The three functional clocks are asynchronous to each other, and the chip keeps them in separate
clock groups. Their periods and uncertainties are those of *Thetford-FBC specification*, section
Clocks and regions. In shift mode the tester drives one ``scan_clk`` of 10 ns into all three clock
pins.

The chip's clock tree sees each pin as a sink with the insertion below, from the clock report
of the final layout (repeated in ``fbc_clocks_909.txt`` and ``fbc_clocks_1000.txt``). Insertion is the late arrival at the latest sink
(register, latch or macro clock pin) from the block's pin, and skew is the spread of the sinks'
arrivals midway between early and late. Both are timed with the constraints' 5% derates on the
extracted wires and their BUFx8_ASAP7_75t_L on the pin. In shift mode the scan clock reaches the
sinks of all three pins, and those of ``clk_core`` hold both the earliest and the latest arrival,
so ``scan_clk`` reads as ``clk_core`` does.

**Clock insertion by corner** (insertion / skew, ps, release 2.0's clock report on sign-off's
extraction, the same at both periods)

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` (8,549 sinks)
     - ``clk_disp`` (192)
     - ``clk_fab`` (540)
     - Regional gate clock pins, encoder and decoder
   * - SS
     - 326.0 / 66.4
     - 300.0 / 27.0
     - 316.6 / 15.3
     - 40.6 and 48.0
   * - TT
     - 249.0 / 52.4
     - 223.9 / 20.1
     - 237.5 / 14.2
     - 29.8 and 37.1
   * - FF
     - 204.2 / 43.9
     - 180.8 / 16.2
     - 192.9 / 13.3
     - 23.9 and 31.5

``clk_core`` counts seven macro clock pins and ``clk_disp`` one. Seen from the pin alone, with
no driving cell as the timing views see it, ``fbc_clocks_909.txt`` gives these earliest and
latest arrivals at the sinks (ps), the same in ``fbc_clocks_1000.txt``:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 219.5 to 321.5
     - 166.6 to 246.0
     - 136.2 to 202.0
   * - ``clk_disp``
     - 236.0 to 294.8
     - 176.8 to 220.5
     - 143.3 to 178.3
   * - ``clk_fab``
     - 260.1 to 312.2
     - 193.4 to 234.6
     - 156.1 to 190.7

The port budgets count from the mean arrival at the port registers below (ps), which the
comments of the hand-off constraints ``fbc_func_ss_909.sdc`` to ``fbc_func_ff_909.sdc`` (and the
same with ``1000``) give for the function-mode clocks and those of ``fbc_shift_ss.sdc`` to
``fbc_shift_ff.sdc`` for ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_disp``
     - ``clk_fab``
     - ``scan_clk``
   * - SS
     - 278.3
     - 280.5
     - 287.1
     - 278.8
   * - TT
     - 205.8
     - 209.0
     - 214.1
     - 206.4
   * - FF
     - 164.9
     - 168.4
     - 173.0
     - 165.4

In shift mode the block's own paths between the three pins' flops are timed with the scan clock
arriving at all three pins at once. Sign-off's smallest shift-mode hold slack of release 2.0 is
10.9 ps at FF, so no path between the pins has less. The chip must therefore bring the scan clock
to the three pins of one instance within 10 ps of each other at FF. The session that timed the
least slack between the pins alone, with a clock of its own on each pin, was run on release
1.0's layout only (15.1 ps there) and not repeated. The ``clk_disp`` and ``clk_fab`` trees inside
the block are delayed at their pins to arrive with ``clk_core`` for this reason (run record
*Clock tree and first routing*).

The smallest hold slack in function mode is also 10.9 ps at FF (sign-off at both periods, from
``u_block_decoder.lb_lower_data[103]`` into ``u_block_decoder.stored_samples[2][73]``). Flat
timing at the chip level can read hold inside a block a few picoseconds worse than the block's
own sign-off (run record *Sign-off of the gated layout*), which the 10 ps margin is for.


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

``rst_core_n`` is also the reset of the AXI4 interconnect and of the pixel source. How software
reads STATUS after ``rst_fab_n`` to learn whether a START written before it was taken, and the
known races of a reset that follows a START closely, are given in *Thetford-FBC specification*,
section Job starts.


Scan
----

The chains were counted on release 2.0's final netlist, which the finish stage writes, by the
trace step of the project's scan shift script (``make scan-shift
SCAN_NETLIST=build/fbc/finish/fbc.v``):

.. code-block:: text

   python3 scripts/scan_shift.py trace --netlist build/fbc/finish/fbc.v \
     --cells $FLOW_HOME/platforms/asap7/verilog/stdcell --lef $FLOW_HOME/platforms/asap7/lef \
     --bench tb/scan_shift_tb.sv --out build/scan/shift_final

It follows each ``scan_out`` back to its ``scan_in`` through buffers, inverters, lockup latches
and each flop's QN and SI, and fails if a chain is broken, if a crossing between clock pins has
no lockup latch on the launching clock, or if a scan flop is on no chain. The placed netlist gives
the same chains. A chain marked inverted holds an odd number of inversions, so its ``scan_out``
shows the complement of what entered.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Inverted
     - Lockup latches
     - Clock pins, in chain order
   * - 0
     - 580
     - no
     - 1, from ``clk_fab`` to ``clk_core``
     - ``clk_fab`` 537, ``clk_core`` 43
   * - 1 to 14
     - 579 each
     - yes
     - none
     - ``clk_core``
   * - 15
     - 579
     - yes
     - 1, from ``clk_core`` to ``clk_disp``
     - ``clk_core`` 390, ``clk_disp`` 189

The 16 chains hold 9,265 scan flops. The six reset synchronizer flops have an asynchronous clear,
for which ASAP7 has no scan flop, and are on no chain. The lockup latches are DLLx1 cells on the
launching flop's clock.

``scan_en`` drives the two regional gates directly, and reaches the 9,265 scan enables, the six
local clock gates and the gates that hold the macro enables low through a tree of buffers. Both
modes hold ``scan_en`` constant, so this tree is not timed. On release 1.0's layout its latest
enable settled 1.17 ns after the pin at SS (a session whose script is not kept in the
repository), well inside one 10 ns scan period; release 2.0's tree was not timed again, and the
tester must allow for it before the first shift edge.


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

``make handoff`` writes the views into ``build/fbc/handoff`` from the finish stage's database,
and ``make signoff`` times them on sign-off's extraction of the same layout
(``HANDOFF_SPEF=build/fbc/signoff/parasitics/SS.spef``), which is also the set's ``fbc.spef``.

Release 2.0 has one layout for both clk_core grades, and one hand-off run writes its set for both
periods. The function-mode views, constraints and chip constraints carry the period in their names
(909 for the 1.1 GHz grade, 1000 for the 1.0 GHz grade), each with the period written into the
constraints as a number. The shift mode has one set for both grades. Its constraints hold no
clk_core period and the layout is the same, so a second set would repeat the first. Its sessions
run without ``CORE_PERIOD_PS``, so a shift constraint that came to need the period would stop the
run. The Liberty views of the two periods hold the same arcs, since the period reaches only the
constraints, and each grade still takes the files that name its period. Release 2.0's views are
timed on sign-off's extraction of its layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
     - Leaves out
   * - ``fbc.gds``
     - routed layout with the standard cells' layouts merged in
     - the finish stage's GDS merge, copied by the hand-off run
     - the macros' layouts (the kit has none, so they are empty cells) and metal fill
   * - ``fbc.lef``
     - abstract with the signal pins, the M8 and M9 straps as supply pins, and every layer in use
       obstructed over the outline
     - hand-off run, router session without a corner
     - all inside detail, and antenna figures
   * - ``fbc_func_ss_909.lib``, ``fbc_func_tt_909.lib``, ``fbc_func_ff_909.lib``, and the same with
       ``1000``
     - timing model of the function mode at each corner and clk_core period
     - hand-off run, a router session for each corner and period, with that corner alone loaded
     - the exceptions, which the chip constraints carry, power, and any macro figure beyond the
       kit's typical view
   * - ``fbc_shift_ss.lib``, ``fbc_shift_tt.lib``, ``fbc_shift_ff.lib``
     - timing model of the shift mode at each corner, for both periods
     - hand-off run, a router session for each corner
     - as the function-mode views
   * - ``fbc.v``
     - logical netlist, 56,693 instances with the macros
     - hand-off run, router session without a corner
     - taps, fillers and supplies
   * - ``fbc_physical.v``
     - netlist with the 308,167 taps and fillers and every supply connection
     - hand-off run, router session without a corner
     -
   * - ``fbc.spef``
     - parasitics of the routed signal nets
     - sign-off's extraction of the final layout, from a parasitics run of
       ``signoff/fbc_1100.toml``, copied by the hand-off run
     - corner-specific wires (one extraction serves SS, TT and FF) and the supply nets
   * - ``fbc_func_ss_909.sdc`` to ``fbc_func_ff_909.sdc``, ``fbc_func_ss_1000.sdc`` to
       ``fbc_func_ff_1000.sdc``, ``fbc_shift_ss.sdc`` to ``fbc_shift_ff.sdc``
     - constraints of one mode at one corner (and one period in function mode) for the block alone,
       each port budget referred to the register clock pin nearest the mean arrival at that corner
       (``-reference_pin``)
     - hand-off run, a router session for each mode, corner and period
     - the chip's own clocks. The reference pins lie inside the block, so the budgets hold where
       the chip times ``fbc.v`` with ``fbc.spef``, not the Liberty views
   * - ``fbc_func_ss_909_chip.sdc`` to ``fbc_func_ff_1000_chip.sdc``, ``fbc_shift_ss_chip.sdc`` to
       ``fbc_shift_ff_chip.sdc``
     - the exceptions that reach a port, written on the pins of the block's instance for the chip
       to source next to the Liberty view of the same name
     - hand-off run, a router session on each view, from the port paths and bounds that the block
       session finds
     - the exceptions that end inside the block, which its own sign-off covers
   * - ``fbc_views_909.txt``, ``fbc_views_1000.txt``
     - the exceptions of each mode with how the view and the chip constraints keep them, the arcs
       of each view against the routed block for the worst port of every interface, direction and
       clock, and each port path of the exceptions timed through the view with its chip
       constraints against the block
     - hand-off run, a router session for each mode and corner on the block and two on the view
     - every arc outside the sample
   * - ``fbc_clocks_909.txt``, ``fbc_clocks_1000.txt``
     - insertion from each clock pin at each corner without a driving cell, and the clock report
       by region, with the gates' arrivals and enable slack at that period
     - hand-off run, a router session for each corner and one for the report, at each period
     -

The hand-off constraints give every port the same setup and hold slack as the project's
constraints on the routed database, in both modes, at every corner and at both periods
(``make handoff`` compares them). A Liberty view cannot carry an exception, and the model writer
drops those with ``-to`` or ``-through`` altogether. The chip constraints carry every exception
that reaches a port, and the table below shows how (``fbc_views_909.txt``, ``fbc_views_1000.txt``).
The bound on the port paths is one clk_core period in function mode, 909 ps or 1000 ps by the
file's period, and the scan period of 10 ns in shift mode. Each exception of the constraints is a
bound without clock latency paired with a hold false path on the same paths. None is lost.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Port paths
     - What the view alone gives
     - Chip constraints
   * - func
     - bound and no hold from ``rst_core_n`` and ``rst_disp_n``
     - ``rst_core_n`` to ``clk_core``, ``rst_disp_n`` to ``clk_disp``
     - a recovery check of one clock period that credits the tree's latency, hold false path kept
     - ``set_max_delay -ignore_clock_latency -to`` each pin, ``set_false_path -hold -to`` each pin
   * - func
     - bound and no hold from ``clk_disp`` and ``clk_fab`` to ``scan_out``
     - ``scan_out[15]`` from ``clk_disp``
     - a clock-to-output arc timed as synchronous to the ``scan_out`` budget's clock, with a hold
       check
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, each ``-from`` the
       ``clk_disp`` pin ``-through`` the output pin
   * - func
     - bound and no hold from ``scan_in`` to ``clk_disp`` and ``clk_fab``
     - ``scan_in[0]`` to ``clk_fab``
     - a setup check against ``clk_fab`` that credits the latency, and a hold check
     - the same two, ``-through`` the input pin ``-to`` the clocks at the ``clk_fab`` pin
   * - func
     - the crossing bounds and hold false paths between ``clk_core``, ``clk_disp`` and ``clk_fab``,
       seven pairs, and those from the two lockup latches
     - none
     - nothing, the paths lie inside the block
     - nothing, the block's sign-off times them
   * - shift
     - 10 ns bound and no hold from the held functional inputs
     - 322
     - setup and recovery checks of one scan period that credit the latency, hold false path kept
     - ``set_max_delay -ignore_clock_latency -to`` each pin, ``set_false_path -hold -to`` each pin
   * - shift
     - 10 ns bound and no hold to the functional outputs
     - 338
     - clock-to-output arcs with hold checks on outputs that the tester ignores
     - both ``-from`` the launching clock pin ``-through`` each output pin

A bound of the block counts the path from its port to the register, or from the register to its
port, without clock latency. The view's check or arc for the same path already holds the block's
part of it and the latency, so each bound in the chip constraints is the block's bound, less the
time that the block takes inside and plus what the view charges for that path. The chip's part of
the path then keeps the slack that the block's own constraints give it. These figures differ by
corner, so each chip constraints file holds for its own corner. The chip uses the files as follows.

- At the 1.1 GHz grade it reads ``fbc_func_CORNER_909.lib`` and sources
  ``fbc_func_CORNER_909_chip.sdc``, and at the 1.0 GHz grade the files with ``1000``. In shift mode
  it reads ``fbc_shift_CORNER.lib`` with ``fbc_shift_CORNER_chip.sdc`` at either grade.
- It times one corner in a session, with that corner's view and chip constraints.
- It creates its clocks first, sets ``fbc_instance`` to the instance path of the block, and
  derates the view's cell arcs by 5% as below. The file stops with an error when ``fbc_instance``
  is not set.
- The ``scan_in`` bound finds its clock with ``get_property [get_pins ...] clocks``, which the
  router's timer and OpenSTA read. Other timers need the chip's clock at the ``clk_fab`` pin written
  there.
- An input bound ends at the block's pin, so the chip's start of the path needs a clock or a
  ``-from`` of the chip's own. In shift mode one tester clock reaches all three clock pins, and an
  input that reaches registers on more than one of them would take the least bound. In release
  2.0 each held input reaches registers of one clock pin only.

``make handoff`` times each port path of the exceptions through the view with its chip
constraints and the chip's derates, with nothing outside the block, against the block's slack of
the same path under its own constraints. It fails when one differs by more than 1 ps, or when the
chip sees a hold check that the block does not have.

The clock-to-output arcs of the views are written without the constraints' derates, so the
chip must derate the views' cell arcs by 5% as the block's constraints do, as the read-back of
the chip constraints does. On release 1.1's views, without the derates, the chip read outputs up
to 28.8 ps early at SS for setup and up to 15.6 ps late at FF for hold; release 2.0's figure was
not measured.

**Figures of the hand-off views**

These figures belong to release 2.0's timing views, which are the same at both periods, as the
hand-off read-back reads them (``work/check_views_*.log`` of the hand-off folder). The
clock-to-output times are taken with 5 fF on every output and no driving cell. They are
estimates, because every corner reads the macros' typical view.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Function mode, minimum period of ``clk_core``, ``clk_disp``, ``clk_fab``
     - 887.5, 789.2, 1,627.7
     - 657.4, 540.0, 1,105.0
     - 530.4, 405.9, 822.9
   * - Function mode, latest clock to output at 5 fF, ``clk_core``, ``clk_disp``, ``clk_fab``
     - 666.6, 614.1, 653.4
     - 471.1, 431.1, 448.5
     - 365.8, 328.3, 334.4
   * - Shift mode, minimum period of ``scan_clk`` at ``clk_core``, ``clk_disp``, ``clk_fab``
     - 1,007.5, 739.2, 1,477.7
     - 777.4, 490.0, 955.0
     - 650.4, 356.0, 672.9

At SS the view gives ``clk_core`` a minimum period of 887.5 ps, from its worst path between
registers. Sign-off's worst setup end at 0.909 ns (+14.3 ps) is a port path, which the view
gives as an arc and the chip times with its own budget. The timer gives the least period of ``clk_core`` and ``clk_fab``
only as an estimate, because each of these clocks opens a lockup latch. The clock tree paths of
the views and the reference pins' offsets from the mean arrival, which release 1.1's notes
listed, were not read again for release 2.0.


Not covered
-----------

- No chip-level grid, placement or route has been tried with the abstract. Whether the chip's
  grid tools draw straps over the abstract's M8 and M9 obstruction to reach the supply pins is
  open.
- The block was checked in R0 only.
- The IR drop stops at the block's M9 pins, and dynamic drop is not computed.
- ``scan_en`` and the capture of scan patterns are not timed in either mode.
- The hand-off constraints were read by the router's timer only. They keep the project's Tcl
  (``set``, ``if``, ``get_ports -filter``, ``delete_from_list``), and other tools are untried.
- The views' arcs were compared with the block on a sample of ports, not on every port.
