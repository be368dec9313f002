Thetford-FBC integration notes
==============================

The chip takes ``fbc`` as a hard block, twice, one instance per display pipe. Each instance is
the same routed layout of 55,435 placed standard cells (taps and fillers aside) and seven SRAM
and register-file macros in ASAP7, with signals on M1 to M7 and the supply on M8 and M9. The
block has three asynchronous clocks (``clk_core``, ``clk_disp``, ``clk_fab``), a reset pin for
each, 16 scan chains shifted by one scan clock on all three clock pins, and the four interfaces
of *Thetford-FBC interface*.

The block is handed over as release 1.2, which is release 1.1's layout with 1,889 unneeded hold
buffers taken out (section Release 1.2). Release 1.1 is release 1.0's layout with 8,689 cells
moved to a higher threshold voltage to halve the leakage (section Release 1.1). Unless a section
says otherwise, its figures were measured on release 1.0's layout, the one that the finish stage
builds at commit d522d2e, from the layout scripts of commit 897cc87 and the RTL of commit
a55b769. They hold for releases 1.1 and 1.2 where their sections do not list a change. Where a
figure comes from a file of the hand-off set, the file is named. Figures that rest on the
macros' typical-only timing views or on their fixed power figures are marked as estimates.

Release 1.2 is signed off at 1.0 GHz on ``clk_core`` only. The faster bin's 1.1 GHz grade
(``signoff/fbc_1100.toml``) has constraints, a testbench and a bench run at 0.909 ns, but no
layout, sign-off or hand-off views of its own yet, so the chip must not time release 1.2 at
0.909 ns. The grade will come as release 2.0, one layout in the same slot with the same LEF,
pins and supply pins, signed off at both periods.


Release 1.2
-----------

Release 1.2 keeps release 1.1's netlist connections but for hold buffers, and its placement,
pins, outline and clock tree. It takes out 1,889 hold buffers that sign-off's extraction shows
unneeded, 1,853 of the route stage's repair and 36 of the hold ECO, routes the 1,412 joined nets
again and fills the freed sites (run record *Release 1.2: hold-buffer recovery*). Sign-off's
frozen check compared its DEF with release 1.1's and found only those cells removed, none moved
or resized, and 3,307 nets with other wires, all of them joined, gone with a removed buffer or
moved aside by the router. For the chip this means:

- The abstract, the supply pins, the pin shapes and every shape on M8, M9 and the vias to them
  are release 1.1's. The GDS differs on M1 to M7 and in the cells of the freed sites.
- The clock insertion, skew and gate arrivals of every clock stay within 0.1 ps of release
  1.1's at every corner, since no clock cell or clock net changed.
- The input ports lose most of the hold margin that the route stage had padded in, and gain
  setup. ``axi_awready`` has +136.8 ps of setup at SS, against +8.0 ps, and +15.8 ps of hold at
  FF, against +73.4 ps (port slacks of the hand-off constraints, read by the layout tool on
  sign-off's extraction). The table gives the ports whose setup or hold slack moved by more
  than 1 ps in function mode. The outputs and the display port keep their arcs within 1 ps but
  for ``scan_out`` and one ``disp_data`` bit, and the hold of the clock pins' own paths moves by a
  few picoseconds.
- Every hold end of the block reads 10 ps or more at FF in sign-off, in both modes, as in
  release 1.1, but with less to spare: the worst end reads +10.0 ps. The chip must use release
  1.2's timing views and constraints, whose input hold arcs at FF are up to 58 ps tighter.
- Standard-cell power at TT falls by 0.17 mW in the busy window, leakage at SS by 1%, and the
  static IR drop stays at 1.62% on VDD and 1.35% on VSS.
- The hand-off views are timed on sign-off's extraction of the recovered layout, as release
  1.1's are.

.. list-table::
   :header-rows: 1

   * - Ports
     - Moved (of all)
     - Worst setup at SS, 1.1 to 1.2 (ps)
     - Worst hold at FF, 1.1 to 1.2 (ps)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``
     - 130 of 130
     - +17.0 to +70.9
     - +34.1 to +9.3
   * - ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``
     - 98 of 136
     - +10.2 to +13.7
     - +48.2 to +9.8
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_bresp``
     - 6 of 6
     - +8.0 to +74.7
     - +54.3 to +15.6
   * - ``ahb_hwdata``, ``ahb_haddr``, ``rst_fab_n``
     - 19 of 45
     - more than 1.7 ns
     - +15.2 to +11.4
   * - ``scan_in`` (function mode), ``scan_out``
     - 23 of 32
     - +73.7 to +104.0 (``scan_in``)
     - +25.3 to +11.8 (``scan_in``)

The figures of this table are the port slacks that ``make handoff`` computes from the project
constraints on the routed database (``work/slack_project_*.txt`` of both hand-off folders). The
layout tool's timer picks another reference register for the port budgets than sign-off, and
reads ``pix_tvalid``'s hold at FF at 9.3 ps where sign-off reads every hold end at 10.0 ps or
more. The hand-off views of release 1.2 were written by the ``make signoff`` run of
its release (run record *Release 1.2*).


Release 1.1
-----------

Release 1.1 keeps release 1.0's netlist connections, placement, wires, pins, outline and clock
tree, and changes the threshold voltage of 8,689 standard cells: 4,090 from SLVT to LVT, 1,485
from SLVT to RVT and 3,114 from LVT to RVT (run record *Release 1.1: threshold-voltage swap*).
Sign-off's frozen check compared its DEF with release 1.0's and found no cell added, removed or
moved and no net routed again. For the chip this means:

- The abstract, the supply pins and the pin shapes are release 1.0's. The GDS differs only
  inside the swapped cells, whose layouts carry the other threshold voltage's implant.
- The clock insertion, skew and gate arrivals of every clock stay within 0.4 ps of section
  Clocks at every corner, since no clock cell changed and only the clock-pin loads of the 319
  swapped registers moved.
- Paths through swapped cells are slower. The swap kept every setup end at SS and every hold
  end at FF at 10 ps or more, or at its own slack where it started lower. The chip must use
  release 1.1's timing views and constraints, whose arcs and port slacks differ from release
  1.0's (``fbc_views.txt``).
- Standard-cell leakage at SS halves (0.780 to 0.369 mW in the idle window), and the
  idle-power ratio falls to 10.8% at TT and 12.7% at SS. The workload's average power at TT is
  45.1 mW (45.3 mW), and the static IR drop stays at 1.62% on VDD and 1.35% on VSS, set at the
  display FIFO macro by its fixed power figure.
- The hand-off views are timed on sign-off's own extraction of the wires, which the flow's
  extraction reads up to 24 ps slower on some paths into the decoder's header table. Release
  1.0's views used the flow's extraction. On sign-off's extraction the clock trees read up to
  5 ps longer than the tables of section Clocks, which come from the flow's. Release 1.1's
  ``fbc_clocks.txt`` gives them, and the mean arrivals that its constraints' port budgets count
  from:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``, earliest to latest from the pin, mean (ps)
     - ``clk_disp``
     - ``clk_fab``
     - ``scan_clk`` mean, shift
   * - SS
     - 213.3 to 318.2, 268.3
     - 235.2 to 293.6, 279.2
     - 236.1 to 288.7, 264.9
     - 268.3
   * - TT
     - 164.2 to 253.7, 198.3
     - 176.2 to 220.0, 208.6
     - 176.8 to 217.8, 197.6
     - 198.5
   * - FF
     - 134.2 to 216.4, 159.0
     - 142.7 to 178.4, 168.8
     - 142.2 to 178.7, 159.5
     - 159.2

The clock report on sign-off's extraction reads ``clk_core`` at 322.7 ps of insertion and 73.1
ps of skew at SS, within the targets of 350 and 80 ps.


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

Sign-off computes the static drop at TT (0.70 V) over the workload's average power (45.3 mW, of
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
     - 1.62% (11.4 mV), worst at the display FIFO macro
     - 2% (14.0 mV)
     - 0.38% (2.6 mV)
   * - ``VSS``
     - 1.35% (9.4 mV), worst at the display FIFO macro
     - 2% (14.0 mV)
     - 0.65% (4.6 mV)

The requirements of the project share the IR-drop limit out between the levels of a hierarchy,
because their drops add. The chip's grid carries the block's current to its M9 pins, and the
block's own drop comes on top of the chip's. The block already takes four fifths of the VDD limit, so the
chip's grid must feed each instance with less than 2.6 mV of drop on VDD and 4.6 mV on VSS, or
the limit has to be shared out again.


Clocks
------

The three functional clocks are asynchronous to each other, and the chip keeps them in separate
clock groups. Their periods and uncertainties are those of *Thetford-FBC specification*, section
Clocks and regions. In shift mode the tester drives one ``scan_clk`` of 10 ns into all three clock
pins.

The chip's clock tree sees each pin as a sink with the insertion below, from the finish stage's
clock report (repeated in ``fbc_clocks.txt``). Insertion is the late arrival at the latest sink
(register, latch or macro clock pin) from the block's pin, and skew is the spread of the sinks'
arrivals midway between early and late. Both are timed with the constraints' 5% derates on the
extracted wires and their BUFx8_ASAP7_75t_L on the pin. In shift mode the scan clock reaches the
sinks of all three pins, and those of ``clk_core`` hold both the earliest and the latest arrival,
so the ``scan_clk`` column equals the ``clk_core`` one.

**Clock insertion by corner** (insertion / skew, ps)

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` (8,549 sinks)
     - ``clk_disp`` (192)
     - ``clk_fab`` (540)
     - ``scan_clk``, shift (9,281)
     - Regional gate clock pins, encoder and decoder
   * - SS
     - 318.3 / 72.2
     - 299.9 / 27.8
     - 290.4 / 19.0
     - 318.3 / 72.2
     - 39.2 and 43.9
   * - TT
     - 249.4 / 65.2
     - 223.8 / 20.8
     - 218.7 / 16.5
     - 249.4 / 65.2
     - 28.8 and 33.4
   * - FF
     - 211.4 / 61.5
     - 180.9 / 17.3
     - 179.4 / 17.0
     - 211.4 / 61.5
     - 23.1 and 27.8

``clk_core`` counts seven macro clock pins and ``clk_disp`` one. Seen from the pin alone, with
no driving cell as the timing views see it, ``fbc_clocks.txt`` gives these earliest and latest
arrivals at the sinks (ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 208.9 to 313.8
     - 157.7 to 246.4
     - 128.2 to 209.2
   * - ``clk_disp``
     - 234.8 to 294.6
     - 175.8 to 220.3
     - 142.2 to 178.4
   * - ``clk_fab``
     - 234.6 to 285.9
     - 175.6 to 215.7
     - 141.2 to 177.2

The port budgets count from the mean arrival at the port registers below (ps), which the
comments of the hand-off constraints ``fbc_func_ss.sdc`` to ``fbc_func_ff.sdc`` give for the
function-mode clocks and those of ``fbc_shift_ss.sdc`` to ``fbc_shift_ff.sdc`` for ``scan_clk``.
Sign-off's clock check, which times the same layout on its own, reads these means between
0.5 ps earlier and 1.7 ps later.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_disp``
     - ``clk_fab``
     - ``scan_clk``
   * - SS
     - 266.6
     - 279.9
     - 263.3
     - 266.7
   * - TT
     - 196.9
     - 208.8
     - 196.3
     - 197.1
   * - FF
     - 157.5
     - 168.8
     - 158.3
     - 157.8

In shift mode the block's own paths between the three pins' flops are timed with the scan clock
arriving at all three pins at once. Sign-off's smallest shift-mode hold slack is 12.2 ps at FF,
on a ``clk_core`` path into a line-buffer macro, so no path between the pins has less. A session at
FF with the hand-off shift constraints and a clock of its own on each pin (run on the finish
stage's database of d522d2e, its script not kept in the repository) reads the least between
the pins as 15.1 ps, from a ``clk_fab`` flop to a ``clk_core`` flop
(``u_control.u_register_file.decode_launch`` into the decode descriptor), and 16.4 ps from
``clk_core`` to ``clk_disp`` and to ``clk_fab``. The chip must therefore bring the scan clock to the
three pins of one instance within 12 ps of each other at FF. The ``clk_disp`` and ``clk_fab`` trees
inside the block are delayed at their pins to arrive with ``clk_core`` for this reason (run record
*Clock tree and first routing*).

The smallest hold slack in function mode is also 12.2 ps at FF (sign-off, from
``u_block_decoder.lb_upper_data[112]`` into the write data of ``u_line_buffer.u_strip0_upper``), an
estimate since it ends at a macro. Flat timing at the chip level can read hold inside a block a
few picoseconds worse than the block's own sign-off (run record *Sign-off of the gated layout*).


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

The chains were counted on the hand-off netlist ``fbc.v``, which is written from the routed
database, by the trace step of the project's scan shift script:

.. code-block:: text

   python3 scripts/scan_shift.py trace --netlist build/fbc/handoff/fbc.v \
     --cells $FLOW_HOME/platforms/asap7/verilog/stdcell --lef $FLOW_HOME/platforms/asap7/lef \
     --bench tb/scan_shift_tb.sv --out build/scan/handoff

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

``scan_en`` drives the two regional gates directly. The 9,265 scan enables, the six local clock
gates and twelve pins of the gates that hold the macro enables low are reached through 664
buffers and inverters, up to 12 deep (counted on ``fbc.v``). Both modes hold ``scan_en``
constant, so this tree is not timed. Its latest enable settles 1.17 ns after the pin at SS, at
``u_bit_packer.header_strips_pending[0]``, in a timing session on the finish stage's database
and SPEF with the constraints' BUFx4 driving cell and no derates (its script not kept in the
repository). That is well inside one 10 ns
scan period, but the tester must allow for it before the first shift edge.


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
The set handed over is the one of release 1.2, which ``make signoff`` writes from the recovered
database into ``build/fbc/handoff_hold_recovery`` (``make signoff-handoff-hold-recovery``, that
is ``make handoff HANDOFF_SOURCE=build/fbc/hold_recovery
HANDOFF_SPEF=build/fbc/hold_recovery/signoff/parasitics/SS.spef
HANDOFF_DIR=build/fbc/handoff_hold_recovery``) and reads back (run record *Release 1.2*), as it
writes release 1.1's from the swapped database into ``build/fbc/handoff_vt_swap``. Each file below
is made by the same step for every release. The timing views, constraints, clock insertion and
port slacks of releases 1.1 and 1.2 are timed on sign-off's extraction of their layouts, which is
also their ``fbc.spef``, and release 1.0's on the flow's extraction. The figures of this section
are release 1.1's where the table at its end says so; section Release 1.2 gives what moved.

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
     - the GDS merge of the recovery stage (release 1.1: the swap stage's, release 1.0 and 2.0: the
       finish stage's), copied by the hand-off run
     - the macros' layouts (the kit has none, so they are empty cells) and metal fill
   * - ``fbc.lef``
     - abstract with the signal pins, the M8 and M9 straps as supply pins, and every layer in use
       obstructed over the outline
     - hand-off run, router session without a corner
     - all inside detail, and antenna figures
   * - ``fbc_func_ss_909.lib``, ``fbc_func_tt_909.lib``, ``fbc_func_ff_909.lib``, and the same with
       ``1000``
     - timing model of the function mode at each corner and clk_core period (release 1.x:
       ``fbc_func_ss.lib`` to ``fbc_func_ff.lib``, at 1000 ps)
     - hand-off run, a router session for each corner and period, with that corner alone loaded
     - the exceptions, which the chip constraints carry, power, and any macro figure beyond the
       kit's typical view
   * - ``fbc_shift_ss.lib``, ``fbc_shift_tt.lib``, ``fbc_shift_ff.lib``
     - timing model of the shift mode at each corner, for both periods
     - hand-off run, a router session for each corner
     - as the function-mode views
   * - ``fbc.v``
     - logical netlist, 57,331 instances with the macros
     - hand-off run, router session without a corner
     - taps, fillers and supplies
   * - ``fbc_physical.v``
     - netlist with the 290,814 taps and fillers and every supply connection
     - hand-off run, router session without a corner
     -
   * - ``fbc.spef``
     - parasitics of the routed signal nets
     - sign-off's extraction of the swapped layout, from a parasitics run of
       ``signoff/fbc_vt_swap.toml`` (release 1.0: the finish stage's, release 2.0: sign-off's
       extraction of its routed layout), copied by the hand-off run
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
chip must derate the views' cell arcs by 5% as the block's constraints do. Otherwise it reads
outputs up to 28.8 ps early at SS for setup and up to 15.6 ps late at FF for hold
(``fbc_views.txt``).

**Figures of the hand-off views**

These figures belong to the timing views and constraints of release 1.1 above, with release
1.0's in parentheses where they differ. The periods and the clock tree
path come from the Liberty files. The clock-to-output times are those of ``fbc_views.txt``, where
each view is timed alone with 5 fF on every output and no driving cell, and they equal the
Liberty tables at zero clock slew. They are estimates, because every corner reads the macros'
typical view.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Function mode, minimum period of ``clk_core``, ``clk_disp``, ``clk_fab``
     - 1,000.0, 746.4 (752.3), 1,965.4 (2,014.0)
     - 736.5 (705.6), 516.4 (519.9), 1,368.9 (1,399.3)
     - 599.7 (571.4), 391.1 (393.3), 1,032.1 (1,051.8)
   * - Function mode, latest clock to output at 5 fF, ``clk_core``, ``clk_disp``, ``clk_fab``
     - 672.1 (545.4), 662.7 (576.4), 551.5 (558.2)
     - 473.2 (403.9), 463.5 (412.3), 388.3 (392.0)
     - 362.8 (325.1), 350.9 (323.2), 297.0 (299.1)
   * - Function mode, ``clk_core`` clock tree path in the view, min and max (rising, zero input
       slew)
     - 224.5 (219.9), 303.1 (298.8)
     - 172.9 (166.0), 241.6 (234.7)
     - 141.2 (134.9), 206.1 (199.3)
   * - Shift mode, minimum period of ``scan_clk`` at ``clk_core``, ``clk_disp``, ``clk_fab``
     - 1,124.4 (1,125.3), 696.4 (702.3), 1,815.4 (1,864.0)
     - 856.5 (825.6), 466.4 (469.9), 1,218.9 (1,249.3)
     - 719.7 (691.4), 341.1 (343.3), 882.1 (901.8)
   * - Shift mode, latest ``scan_clk`` to ``scan_out`` at 5 fF
     - 672.1 (``scan_out[8]``, from ``clk_core``; release 1.0 569.3 at ``scan_out[15]``)
     - 473.2 (``scan_out[8]``; 412.3 at ``scan_out[15]``)
     - 362.8 (``scan_out[8]``; 325.1)
   * - Stand-alone constraints, clock arrival that the budgets are resolved against (the
       reference pin's) less the mean arrival of the constraints' comments, ``clk_core``,
       ``clk_disp``, ``clk_fab``, ``scan_clk``
     - +0.000, +0.007, -0.381, -0.002
     - +0.000, +0.003, -0.100, +0.001
     - +0.002, -0.007, -0.023, +0.000

The slowest outputs of release 1.1 are ``scan_out[8]`` and ``scan_out[15]``, whose function-mode
paths had 200 ps and more of slack and were swapped to RVT. The functional outputs moved less
(``axi_awaddr[30]``, for example, 528.3 ps against 505.1 ps at SS in ``fbc_views.txt``).

At SS the view gives ``clk_core`` its own period as its minimum. For release 1.0 the routed
block, timed in one session with the views' constraints (its script not kept in the repository),
read 972.7 ps. For release 1.1 the same kind of session on sign-off's extraction reads its worst
register-to-register path at +10.0 ps.
The timer gives the least period of
``clk_core`` and ``clk_fab`` only as an estimate, because each of these clocks opens a lockup
latch. We have not found why the view differs, and it errs on the safe side.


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
