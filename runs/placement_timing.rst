Placement timing
================

The placement stage now repairs the design before it is legalized, so that the placed netlist
meets clk_core at SS with the scan flops, both regional clock gates, the 5% derates and the
SDC uncertainties in place. Clocks are still ideal at this stage. Every run below is on the
16-lane netlist of the trial synthesis (46,392 cells) and the flow of commit f07471e with the
changes described here in the working tree.

The committed functional SDC leaves ``scan_in`` and ``scan_out`` without delays, so the
stage's unconstrained-endpoint check fails. Until the SDC covers them, these runs read a copy
in the build area with zero delays and false paths on those 32 ports. The check itself is
unchanged and still fails the stage on an unconstrained endpoint.

Starting point
--------------

Before repair the worst path ran from the decoder's segment length register to the R port
register:

.. code-block:: text

   clock        WNS (ps)     TNS (ps)    failing
   clk_core       -273.0      -6231.6        100
   clk_disp       -127.7       -127.7          1
   clk_fab         265.3          0.0          0

   Startpoint: u_block_decoder.segment_length[0]$_DFFE_PP_
   Endpoint: u_axi_master.u_read_data.out_data[124]$_DFFE_PP_
   Fanout    Cap   Slew  Delay   Time   Description
        1   23.3  295.1  114.8  832.9 ^ rebuffer4167/Y (INVx1_ASAP7_75t_L)
        1   14.0  203.8  185.4 1018.3 v rebuffer4198/Y (INVx1_ASAP7_75t_L)
                                -273.0   slack (VIOLATED)

The decoder decides from the segment lengths whether it takes the next R beat, and that
decision loads and steers all 256 flops of the two-entry R port register. The register was
spread along the north edge on small inverters, and no repair ran after the timing-driven
placement.

Changes
-------

- Placement repair. ``repair_design`` fixes slew, load and a fanout limit of 24 with 10% of
  each limit kept in hand, which buffers the synchronous resets and the wide register enables.
  ``repair_timing -setup`` then works at SS with a 20 ps margin, and hold is left for the
  clock tree. This alone took clk_core from -273 to +24 ps (r01).
- Padding of the unary decoder. In r01 the global routes overflowed mostly inside the decoder
  fence (x 20 to 40 um, y 65 to 100 um). The cells there are the cone from the aligner's
  registers to ``u_unary_decoder.values``, 9,426 cells, which now keep one free site on each
  side. Overflow fell from 183 to 93 tracks (r02).
- Repair after legalization. Timing repair moves cells along late paths without regard to
  macros and fences. Legalization then carried R port registers from over the line buffer to
  its west side (65 to 76 um) and decoder cells back from the east column into their fence
  (up to 134 um), which left long nets on INVx1 drivers and 16 slew misses. Slew, load and
  setup are now repaired once more on the legal placement, followed by a second legalization
  that moves nothing further (r03, r04).
- Wire estimates. Clock nets are estimated with M5. Estimating signals with M4 and M5 instead
  of the platform's average (close to M3) made the dense decoder logic look 20 ps faster than
  on its global routes, and the global-route result was the same with either setting (r04,
  r05). The platform's average stays.

Reports
-------

The stage prints the slack of each clock twice, on placement estimates and again on the global
routes, and the 20 worst paths with their start and end units and the share of wire delay.
The worst clk_core paths on the global routes of r05 are all in the decoder's unary stage, with
about 22 cell levels and under 30 ps of wire:

.. code-block:: text

      slack     wire  start unit         end unit           start -> end
       26.7     18.8  u_block_decoder    u_block_decoder    u_block_decoder.u_segment_aligner.unary_field[4]$_DFFE_PP_/QN -> u_block_decoder.u_unary_decoder.values[11]$_DFFE_PP_/D
       29.5     27.3  u_block_decoder    u_block_decoder    u_block_decoder.u_segment_aligner.chunk_zeros[25]$_DFFE_PP_/QN -> u_block_decoder.u_unary_decoder.values[53]$_DFFE_PP_/D

On placement estimates the same decoder paths and the block encoder's unary positions
(``choice_step`` to ``position_ends``) come first, at 50 to 57 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair (r00)
     - After (r05)
   * - clk_core WNS, placement estimate (ps)
     - -273.0
     - +50.3
   * - clk_core WNS, global routes (ps)
     -
     - +26.7
   * - clk_core TNS (ps)
     - -6231.6
     - 0
   * - clk_fab WNS (ps)
     - +265.3
     - +265.4
   * - clk_disp WNS, functional paths (ps)
     - +491.6
     - +389.9
   * - Slew, load and fanout misses
     - 22
     - 0
   * - Global-route overflow (tracks)
     - 135
     - 133
   * - Placed standard cells
     - 50,940
     - 51,552
   * - Standard-cell area (um2)
     - 7,473
     - 7,527
   * - Utilization
     - 57.3%
     - 57.5%
   * - SLVT share
     - 9.5%
     - 10.1%

Overflow is back at the level of r00 because the repaired netlist has more and longer nets
than the unrepaired one. Without the padding it was 183 tracks (r01). Every overflowing gcell
edge still has free tracks, and no area is over what detailed routing can fill. The remaining
spots are the unary decoder, the west pin edge of the decoder header table, the channel at the
west edge of ``u_strip1_upper`` and the pin edge of the display FIFO.

``make place`` takes 80 s at four threads and 71 s at eight, with the same results.

Open items
----------

- clk_disp misses by 127.7 ps on one path that is not functional. The lockup latch
  ``scan_lockup_15_1``, on clk_fab, drives ``u_display_fifo.disp_data[1]/SI``, and clk_fab
  and clk_disp share no period, so the timer finds a 7 ps window. The SI setup check of the
  scan flops has no condition on SE, so the case analysis on ``scan_en`` does not remove it.
  The functional SDC needs an exception for the paths through the lockup latches, with its
  reason, because any 16 chains balanced to one flop must cross into the 189 clk_disp flops.
- Clocks are ideal. The unary decoder's 27 ps on the global routes is what the tree's skew
  may take from it, and hold (7 ps short at the encoder header table's write data) waits for
  the tree.
- Nothing was routed, so DRC and extracted timing are not checked.
