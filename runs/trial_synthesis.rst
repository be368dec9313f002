Trial synthesis
===============

We synthesized the complete RTL at ``LANES`` = 16 and 8 to replace the cell estimate of the
specification and to find the paths that will set the clock. Both runs are flat, at SS, with
the LVT, RVT and SLVT libraries and the functional constraints, on the RTL of commit f9bedc5.

- ``make synth`` at 16 and ``make synth LANES=8 SYNTH_DIR=build/synth/lanes8``, each about
  25 s on four threads.
- ``make equivalence`` at 16 proved the netlist equal to the RTL in 30 s, with ``scan_en`` held
  at 0 and ``scan_out`` left out.
- On the 16 netlist, from a scratch sign-off configuration that adds the modes, crossings
  and scan entries the project's own still lacks, the early run of both modes passed every
  item it judges (constraints, exceptions, port budgets) and the crossing check passed. The
  sign-off comparison with the RTL passed in 9 minutes, with 565 of 28,938 compare points
  resting on random cycles rather than a proof (bits of ``u_block_decoder.lb_lower_data``
  among them), so no register needs to be listed as retimed.

Counts
------

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Cell area (um2)
     - Macro area (um2)
     - SLVT share
   * - 16
     - 46,553
     - 9,249
     - 6,507
     - 7,155
     - 10.6%
   * - 8
     - 46,336
     - 9,169
     - 6,454
     - 7,155
     - 10.1%

Cells include the seven macros and the two clock gates. The standard cells average
0.140 um2, close to the 0.13 um2 of the specification's estimate, so the outline of the
specification (Sizes and margins, Area and outline) stands. The netlist keeps every register
of the RTL by name, for the sign-off comparison with the RTL.

Flops by unit at ``LANES`` = 16 (8 differs only in the block encoder, 1,584):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``u_block_decoder``
     - 2,158
   * - ``u_bit_packer``
     - 2,122
   * - ``u_block_encoder``
     - 1,664
   * - ``u_tile_former``
     - 1,187
   * - ``u_control``
     - 804
   * - ``u_axi_master``
     - 633
   * - ``u_pixel_port``
     - 281
   * - ``u_display_fifo``
     - 232
   * - ``u_line_buffer``
     - 162
   * - reset synchronizers
     - 6

Placed size
~~~~~~~~~~~

The first placement of the 16 netlist holds 55,443 cells, 1.19 times the synthesized count.
The clock tree and the hold repair after it are still to come, so we take 1.25 for the routed
count, about 58,000 cells.

.. list-table::
   :header-rows: 1

   * - Addition
     - Cells
     - Source
   * - taps and end caps
     - 2,832
     - first placement
   * - scan enable tree, port buffers and repair
     - 6,058
     - first placement
   * - clock tree
     - 500
     - estimate, about 20 sinks a buffer
   * - hold buffers after the tree
     - 2,200
     - estimate, about one for four flops

The scan swap adds no cells but about 670 um2 (SDFHx1 against DFFHQNx1).

Worst paths at SS
-----------------

The slacks below use ideal clocks and wires by fan-out alone, before any buffering or repair,
so high fan-out nets look far slower than they will be. The synthesis estimate, which adds
wires, a clock tree and the buffers that layout will insert, met 1,000 ps by 1 ps at 16 and
2 ps at 8.

.. list-table::
   :header-rows: 1

   * - Clock
     - Endpoint
     - Startpoint
     - Slack at 16 (ps)
     - Slack at 8 (ps)
   * - clk_core
     - ``u_block_decoder.u_segment_aligner.chunk_zeros``
     - ``u_block_decoder.plan``
     - -238
     - -164
   * - clk_disp
     - ``u_display_fifo.spare_data`` (16), ``disp_data`` (8)
     - ``disp_ready``
     - 306
     - 226
   * - clk_fab
     - ``u_control.u_register_file.ahb_hrdata``
     - ``ahb_hwdata``
     - 1,912
     - 1,943
   * - gate enable
     - ``u_encoder_clock_gate`` ENA
     - ``u_control.u_encoder_gate.clock_enable``
     - 772
     - 773

Worst endpoint of each clk_core unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack at 16 (ps)
     - Slack at 8 (ps)
   * - ``u_block_decoder``
     - -238
     - -163
   * - ``u_axi_master`` (from ``axi_rvalid`` or ``axi_awready``)
     - -185
     - -107
   * - ``u_block_encoder``
     - -88
     - -39
   * - ``u_pixel_port``
     - -62
     - -76
   * - ``u_bit_packer``
     - -33
     - -35
   * - ``u_line_buffer``
     - 66
     - 123
   * - ``u_tile_former``
     - 131
     - 109
   * - ``u_display_fifo``
     - 245
     - 226
   * - ``u_control``
     - 268
     - 224

The decoder is the same at both widths, so the 74 ps between its two figures is the spread
of synthesis itself. Its worst path runs from ``plan`` through the segment aligner in 22
levels, of which the unbuffered select net (129 loads over two cells) takes about 290 ps.
Buffered, it will still be tens of picoseconds short. ``axi_rvalid`` drives 136 loads through
one unbuffered net, and ``axi_awready`` the whole write address register, so those misses go
once the port buffers and fan-out trees are in.

What it implies
---------------

- ``LANES`` = 8 saves 217 cells (0.5%) and 53 um2, and its encoder is no faster than the
  spread of synthesis. We keep 16.
- The decoder's alignment and unary decode set the clock. If they still miss after placement
  and repair, the decoder takes two segments per cycle when both are 64 bits or shorter, as
  the specification provides (Units and pipelines, Decoder pipeline).
- The gate enables keep about 770 ps with ideal clocks, against the 600 ps that the
  specification (Sizes and margins, Gate enable setup) expects once the tree is built.
- SLVT is at 11%, well under the 28% limit, before any repair.

Not checked
-----------

- Hold, which synthesis does not time. It comes with the first clock tree.
- Timing with wires and a tree. The figures above are before layout.
- The equivalence check at ``LANES`` = 8.
- The early run, the crossing check and the RTL comparison used a scratch configuration, not
  the project's own.
