Thetford-FBC specification
==========================

Thetford-FBC is the frame-buffer compression codec of one display pipe. It encodes RGBA8888
surfaces from the writeback engine into memory, and decodes compressed surfaces from memory
into a line buffer that feeds the display. Both directions code each 4x4 pixel block per
colour component with a seed, fifteen second-order residuals and a Golomb-Rice code, after the
scheme of Kim et al., "A Lossless Color Image Compression Architecture Using a Parallel
Golomb-Rice Hardware CODEC" (IEEE Transactions on Circuits and Systems for Video Technology,
November 2011). The block is one flat level, ``fbc``, in ASAP7 at 1.0 GHz on ``clk_core``
(SS, 0.63 V, 100 C).

What is seen at the ports and registers is given in *Thetford-FBC interface*. The bit-exact
reference model is ``model/fbc_model.py``.


Coding format
-------------

Pixels and blocks
~~~~~~~~~~~~~~~~~

A pixel is a 32-bit word with R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24. We number
the components c = 0 (R), 1 (G), 2 (B) and 3 (A). A block is 4x4 pixels. Sample s[r][col]
has row r and column col, both 0 to 3, and index i = 4r + col. A component block is the
sixteen samples of one component. On an internal bus it is 128 bits wide with sample i at
bits [8i +: 8].

Residuals and folding
~~~~~~~~~~~~~~~~~~~~~

Sample 0 is the seed and is stored as it is. Samples 1 to 15 become residuals e:

- row 0, col > 0: e = s[0][col] - s[0][col-1]
- col 0, r > 0: e = s[r][0] - s[r-1][0]
- otherwise: e = (s[r][col] - s[r-1][col]) - (s[r][col-1] - s[r-1][col-1])

A residual lies in -510 to 510. It is folded to an unsigned value, u = 2e for e >= 0 and
u = -2e - 1 for e < 0, so 0, -1, 1 and -2 become 0, 1, 2 and 3 and u fits 10 bits (0 to 1020).
The decoder inverts this as a two-dimensional running sum. Every sample is the seed plus the
residuals of the rectangle from (0, 0) to its own position.

Choice of k and raw fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For k = 0 to 3 we form q_i = u_i >> k and the coded length

   L(k) = 8 + 15k + sum over i = 1..15 of (q_i + 1).

The encoder takes the k with the smallest L(k), and the lowest such k on a tie. If that
length is 128 or more the component is stored raw. A coded segment is therefore 23 to 127
bits long, and a raw segment is exactly 128 bits.

Segment layout
~~~~~~~~~~~~~~

Every bit stream is LSB first. A segment that starts at strip bit offset o has its bit j at
strip bit o + j.

.. list-table::
   :header-rows: 1

   * - Segment
     - Bits
     - Contents
   * - Coded
     - [7:0]
     - seed
   * - Coded
     - 8 + (i-1)k to 8 + ik - 1, for i = 1 to 15
     - remainder u_i & (2^k - 1), LSB first (absent for k = 0)
   * - Coded
     - from 8 + 15k to the end
     - unary field: for i = 1 to 15 in order, q_i ones and one zero
   * - Raw
     - [8i +: 8], for i = 0 to 15
     - sample i

A segment on an internal bus is 128 bits wide, LSB aligned and zero above its length.

Block header
~~~~~~~~~~~~

Each pixel block has one 64-bit header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - bit offset of the block's R segment from the start of its strip's data
   * - [24 + 10c]
     - component c raw flag
   * - [26 + 10c : 25 + 10c]
     - component c k (0 for raw)
   * - [33 + 10c : 27 + 10c]
     - component c coded length, 23 to 127 (0 for raw)

The segments of a strip are packed back to back with no padding, block after block and R, G,
B, A within a block. The last data word of a strip is zero above the strip's last bit.

Worked examples
~~~~~~~~~~~~~~~

The model's self-test checks these figures, and the case ``tests/cases/tiny.json`` holds the
block that combines the first four.

.. list-table::
   :header-rows: 1

   * - Component block
     - L(0), L(1), L(2), L(3)
     - Segment
   * - all samples 0x5A
     - 23, 38, 53, 68
     - coded, k = 0, 23 bits, value 0x5A
   * - seed 10, every residual +1 (u = 2)
     - 53, 53, 53, 68
     - coded, k = 0 (three-way tie), 53 bits: seed, then 110 fifteen times
   * - seed 100, every residual -2 (u = 3)
     - 68, 53, 53, 68
     - coded, k = 1 (tie with k = 2), 53 bits: seed, fifteen remainder bits of 1, then 10
       fifteen times
   * - seed 5, every residual +16 (u = 32)
     - 503, 278, 173, 128
     - raw, 128 bits
   * - as above with the last residual +15
     - 501, 277, 172, 127
     - coded, k = 3, 127 bits

The four-component block (R flat, G +1, B -2, A +16) has the header 0x005A_A6A0_B800_0000 at
offset 0 and occupies 23 + 53 + 53 + 128 = 257 bits, or three words.


Surfaces and memory layout
--------------------------

A surface is W blocks wide and S strips high, with W = 1 to 128 (4 to 512 pixels, one display
slice at most) and S = 1 to 1024. A strip is four lines, one row of W blocks numbered
b = 0 to W-1 from the left. Addresses are 40-bit byte addresses. Data words are 128 bits, and
strip bit p is bit p mod 128 of word p / 128, so its byte address is p / 8 from the strip's
data start.

.. list-table::
   :header-rows: 1

   * - Region
     - Address
     - Contents
   * - Headers
     - HEADER_BASE + 1024s + 8b
     - header of strip s, block b. One 128-bit beat at HEADER_BASE + 1024s + 16j holds blocks
       2j (bits 63:0) and 2j+1 (bits 127:64). A strip has ceil(W/2) beats, and for odd W the
       upper half of its last beat is written as zero.
   * - Data
     - DATA_BASE + s * DATA_PITCH + 16w
     - word w of strip s, for w = 0 to ceil(total_bits / 128) - 1

A strip's total_bits is the offset of block W-1 plus its four segment lengths, with a raw
segment counted as 128, so the last header of a strip gives its word count. The bytes between
a strip's last word and the next strip's start are never written.

Descriptors
~~~~~~~~~~~

Each direction has its own descriptor of five fields. The register map is in
*Thetford-FBC interface*.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - header_base
     - 32
     - address bits 39:8 of HEADER_BASE
   * - data_base
     - 32
     - address bits 39:8 of DATA_BASE
   * - data_pitch
     - 16
     - DATA_PITCH in units of 256 bytes
   * - width_m1
     - 7
     - W - 1
   * - height_m1
     - 10
     - S - 1

The three addresses are multiples of 256 bytes by construction. Software must give
DATA_PITCH >= 64W bytes, the size of a strip whose every segment is raw, and must keep the
regions inside the 40-bit space. With those rules no burst crosses a 4 KB boundary.

Sizes that follow from the format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A raw pixel block takes 4 x 128 = 512 bits (64 bytes), so the largest strip is 128 x 512 =
  65,536 bits. The 24-bit offset field holds this with room to spare.
- A flat block takes 4 x 23 = 92 bits, so the best ratio is 512 / 92 = 5.6:1.
- A strip's headers take 1024 bytes at W = 128, which fixes the strip stride of the header
  region.


Units and pipelines
-------------------

The parameter ``LANES`` sets the encoder width in samples per cycle, 8 to 16, planned at 16.
The decoder always works on 16 samples per cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Region
     - Work
   * - Pixel port
     - ``pixel_port``
     - always-on
     - AXI4-Stream port register, job beat count, tlast check, wake request
   * - Tile former
     - ``tile_former``
     - encoder
     - collects four beats into a block while the previous block leaves as four component
       blocks, one per cycle (double buffered)
   * - Block encoder
     - ``block_encoder``
     - encoder
     - residuals and folding, length sums, k and raw choice, unary positions, code generation
   * - Bit packer
     - ``bit_packer``
     - encoder
     - one-cycle bit-offset loop, 256-bit window barrel shifter, 8-word output FIFO, header
       table (``u_header_table``, 256x64, strip parity x 128 + block) and header bursts
   * - Block decoder
     - ``block_decoder``
     - decoder
     - header fetch into its own 256x64 header table, one-cycle offset loop, alignment, unary
       decode with unfold, inverse residuals, line-buffer writes
   * - AXI4 master
     - ``axi_master``
     - always-on
     - port registers of the five channels, write order, outstanding counts, error flag
   * - Line buffer
     - ``line_buffer``
     - always-on
     - four 256x128 macros as two strips, block-to-raster addressing, raster readout
   * - Display FIFO
     - ``display_fifo``
     - write clk_core, read clk_disp
     - 128x64 register file, Gray pointers, ``disp_`` output register
   * - Control
     - ``control``
     - clk_fab and always-on
     - AHB-Lite slave, registers, start and done crossings, interrupt, regional gate
       controller

Encoder pipeline
~~~~~~~~~~~~~~~~

The encoder runs port register, tile former, residuals and folding, length sums, k and raw
choice, unary positions, code generation, bit packer and word register. At ``LANES`` = 16 a
component block enters every cycle and a pixel block every four cycles, which matches the
pixel port at one beat of four pixels per cycle. At ``LANES`` = 8 each component takes two
cycles.

The code generator places each unary field from prefix sums of q_i + 1, so the segment is
formed in parallel. The packer keeps the strip bit offset in a loop that closes in one cycle
(offset plus segment length), because each segment's place depends on the one before. It
shifts the segment into a 256-bit window and moves every completed 128-bit word into the
output FIFO.

Headers collect in the header table while the strip is coded. They leave as two-beat AXI4
bursts between data bursts, so the headers of strip s drain while strip s+1 is coded. The
8-word FIFO absorbs the cycles that a header beat takes, two reads of the 64-bit table.

Decoder pipeline
~~~~~~~~~~~~~~~~

The decoder runs R port register, alignment, unary decode with unfold and remainder merge,
inverse residuals, and two line-buffer write cycles. Three rules keep the latency inside its
budget:

- The aligner reads the previous beat and the port register directly, with no window stage
  between.
- The decoder accepts an R data beat only when the segment to be aligned in the next cycle
  needs it. The lengths come from the header table, so this is known ahead.
- R, G and B of a block wait in registers while A passes the inverse stage into the write data.
  The two macros of a strip take one row pair each (rows 0 and 2, then rows 1 and 3), so the
  four rows go in two cycles.

If unary decode with unfold does not fit one cycle at SS in the placed trial netlist, the
decoder takes two segments per cycle when both are 64 bits or shorter. That halves the
segments ahead of the last one and frees two stages.

The decoder fetches the headers of strip 0 at job start. It requests the headers of strip s+1
only after the last data beat of strip s has been accepted, and the data of a strip once all
its headers are in the table and its line-buffer strip is free. Header beats therefore never
hold data beats back inside a strip.

Line buffer and display
~~~~~~~~~~~~~~~~~~~~~~~

A line-buffer strip is four lines of 512 pixels, held in two 256x128 macros: the upper one has
lines 0 and 1 and the lower one lines 2 and 3, at address line x 128 + block. Each entry is one
block row of four pixels. A full strip is read in raster order, each 128-bit word split into
two 64-bit FIFO entries (pixels 0 and 1 first), and the strip is freed after its last read.
The display FIFO holds 128 entries of two pixels.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Rate at 1.0 GHz
   * - Encoder or decoder at 16 samples per cycle
     - 4 pixels per cycle, 4.0 Gpixel/s
   * - Encoder at ``LANES`` = 8
     - 2.0 Gpixel/s
   * - AXI4 writes, raw content
     - 4 data words and half a header beat per block, so 4 / 4.5 x 4.0 = 3.56 Gpixel/s
   * - Display port, 64 bits at 594 MHz
     - 1.19 Gpixel/s

The coders outrun the display by a factor of about 3.4, so each coder region is stopped for
most of a frame. Sustained encode runs must reach 3.9 Gpixel/s on flat and 2:1 content and
3.5 Gpixel/s on random content, and decode must reach 3.9 Gpixel/s within a strip while header
bursts arrive.


Clocks and regions
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Contents
   * - ``clk_core``
     - 1.000 ns
     - 30 / 10 ps
     - always-on, encoder and decoder regions
   * - ``clk_disp``
     - 1.6835 ns (594 MHz)
     - 50 / 10 ps
     - display FIFO read side, ``disp_`` output register
   * - ``clk_fab``
     - 5.000 ns
     - 150 / 10 ps
     - AHB-Lite slave, register file, ``irq``
   * - ``scan_clk``
     - 10.0 ns
     - 150 / 10 ps
     - shift mode only, driven on the three clock pins

The functional clocks are asynchronous to each other. The crossings are the start toggles
(clk_fab to clk_core, one per direction, with the descriptor as held data), the done toggles
(clk_core to clk_fab), the reset levels, and the display FIFO Gray pointers.

``clk_core`` has three regions:

.. list-table::
   :header-rows: 1

   * - Region
     - Clock
     - Contents
   * - always-on
     - ``clk_core``
     - pixel port, AXI4 master, line buffer, display FIFO write side, core side of control
   * - encoder
     - through ``u_encoder_clock_gate``
     - tile former, block encoder, bit packer and its header table
   * - decoder
     - through ``u_decoder_clock_gate``
     - block decoder and its header table

The line-buffer macros stay on the ungated clock because the readout runs while the decoder
is stopped. The decoder may therefore stop only with its line-buffer write enables low.

Regional gate controller
~~~~~~~~~~~~~~~~~~~~~~~~

Each gate has one enable flop in the control, placed beside the gate, with no logic between
the flop and the gate's enable. The gate's test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Region
     - Opens when
     - Closes when
   * - encoder
     - an encode job starts, or a pixel beat waits at the port while the encode job is active
       and still expects pixels
     - the encoder reports idle (pipeline empty, no header or data burst left to send) and no
       write is outstanding
   * - decoder
     - a decode job starts, or a line-buffer strip becomes free while a decode job is active
     - the decoder reports idle (no segment to decode, no read outstanding, line-buffer write
       enables low)

Wake latency is two cycles. When the enable flop rises at edge t, the gate passes edge t+1 and
the region may act at edge t+2, so a start pulse or unit input is presented no earlier than
that. A beat that waits while the encoder is stopped passes the port register, the wake
request, the enable flop, two cycles of wake latency and the ``pix_tready`` flop, six cycles in
all. The bound given for ``pix_tready`` in *Thetford-FBC interface* keeps two cycles in hand.

Both gates are forced open while the core reset is asserted and for four cycles after its
release, and the enable flops reset to open. A stopped region therefore still sees the edges
of its synchronous reset.


Resets
------

Each domain has its own reset pin and a ``reset_synchronizer``. The reset is asserted
asynchronously and released after two edges of the domain's clock. Every flop of the domain
uses the synchronizer output as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The AHB address-phase registers are the exception: they use ``rst_fab_n``
directly, which the fabric releases synchronously to ``clk_fab``, so a transfer in the first
cycle after release is taken and completes with wait states.

Crossings under reset
~~~~~~~~~~~~~~~~~~~~~

Each domain's synchronized reset goes as a level into the other two through two-flop
synchronizers. A toggle receiver synchronizes the toggle in two flops, delays it by two more
flops, and then compares it with its seen copy. While the peer's reset level is seen, and at
its own release, the receiver reloads the seen copy from the delayed toggle. A peer reset
changes the level first and the toggle at the next sender edge at the earliest, and the toggle
takes two more receiver cycles to reach the compare, so the reload always covers it. We hold
the seen level for four receiver cycles after it clears, so a toggle caught one edge later
than the level is still covered. No reset of one domain alone therefore creates or loses a
start or done event.

The descriptor crosses as held data. The fab side copies the descriptor registers into launch
registers when START is written, sends the toggle, and holds the launch registers until the
job ends. A START written while the core reset level is seen is held pending and sent after
the level clears. A job that is busy when the core reset level appears is reported aborted.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - Every clk_core flop returns to reset and running jobs are lost. The pixel and AXI4
       ports are idle (the interconnect shares this reset). Both gates are forced open.
     - The fab side reports busy jobs aborted and holds new STARTs pending. Both FIFO pointers
       are cleared. An offered display beat stays in the clk_disp output register until
       ``disp_ready`` takes it, then ``disp_valid`` stays low until the core is out of reset
       and new data arrive.
   * - ``rst_disp_n``
     - The clk_disp side and both FIFO pointers are cleared and ``disp_valid`` goes low.
     - FIFO contents are discarded. The line-buffer readout sees the FIFO full and waits,
       then continues with the next unread entries. Jobs continue. ``disp_valid`` stays low
       until both sides are out of reset.
   * - ``rst_fab_n``
     - Registers, IRQ_STATUS and ``irq`` clear.
     - Jobs in flight run to completion, and their done events are not reported. The core
       never sees a false start. A new START for a direction whose old job still runs in the
       core is held pending until that job ends.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last eight cycles of its own clock, and a reset whose level another domain must
act on must also last long enough for that domain's synchronizer to catch it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 14 clk_core cycles (8 clk_disp cycles, 13.5 ns)
     - The display side must see it to clear its pointer. The level then also lasts more than
       two clk_fab periods, so the fab side always catches it.
   * - ``rst_disp_n``
     - 8 clk_disp cycles (13.5 ns)
     - The faster clk_core catches the level within this time.
   * - ``rst_fab_n``
     - 8 clk_fab cycles (40 ns), released synchronously to clk_fab
     - The faster clk_core catches the level within this time.


Floorplan and clock trunk
-------------------------

The outline is a rectangle of 1.6:1 at 53% starting utilization, fixed at RTL freeze. Signals
use M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Reason
   * - ``clk_core`` pin
     - south-west corner
     - given by the AP clock controller
   * - pixel port ``pix_``
     - south edge, west half
     - the encoder flows west to east from it
   * - AXI4 port ``axi_``
     - east edge, with a column of at least 20 um kept free for its port registers
     - AW, W and B at the south end, AR and R at the north end
   * - display port ``disp_`` and ``clk_disp``
     - south edge, east half, beside the FIFO register file
     - keeps the clk_disp tree small
   * - AHB-Lite ``ahb_``, ``irq``, ``clk_fab``
     - west edge, beside the control
     -
   * - scan pins
     - north edge, west half
     -
   * - line-buffer macros (four 256x128)
     - north-east, side by side, pins facing west, flush with the north edge
     - the decoder writes them and the readout reads them from the west
   * - decoder region and its header table
     - north, west of the line buffer
     - takes R data from the east column
   * - encoder region
     - south half, from the pixel port to the AXI4 write channel
     - the encoder header table sits near the east column
   * - control, gate enable flops and both gates
     - west, on the clock trunk
     - gate arrival and enable setup

The packer and the unary decoder are the congestion risks. They get cell padding or partial
blockages, and the channels between macros get soft blockages.

``clk_core`` runs as a planned trunk on M6 and M7 with double width and spacing. It has three
branches. The always-on branch reaches the pixel port, the control, the AXI4 column, the line
buffer and the FIFO write clock. The encoder and decoder branches each pass their regional gate,
which sits on the trunk within 150 ps of the pin. The tree builder builds the local trees
below the gates, and the always-on branch is delayed to match them.


Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The cell count is an estimate until the trial synthesis, which replaces it. The macro areas
come from the kit's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - standard cells (estimate)
     - 50,000 cells at about 0.13 um2
     - 6,500 um2
   * - fakeram_256x128 x 4
     - 16.72 x 84.00 um each
     - 5,618 um2
   * - fakeram_256x64 x 2
     - 16.72 x 42.00 um each
     - 1,404 um2
   * - fakeregfile_128x64 x 1
     - 8.36 x 33.60 um
     - 281 um2
   * - total placed
     -
     - 13,803 um2
   * - core at 53%
     - 13,803 / 0.53
     - 26,044 um2

At 1.6:1 the core is sqrt(26,044 x 1.6) = 204 um wide and 128 um high. We round to
205 x 128 um (26,240 um2, 52.6% utilization). The 84 um line-buffer macros then leave 44 um
below them, and the four side by side take 67 um of the width.

Decode latency
~~~~~~~~~~~~~~

From a block's last R data beat accepted at the AXI4 port to its last pixel word written in
the line buffer we allow 12 clk_core cycles. The latency is counted from the edge that accepts
the data beat holding the block's last bit to the edge of the block's second line-buffer
write.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - R port register
     - 1
   * - segments ahead of the block's last one, one per cycle
     - 5
   * - alignment, unary decode with unfold, inverse residuals of the last segment
     - 3
   * - line-buffer writes (rows 0 and 2, then rows 1 and 3)
     - 2
   * - total, of 12
     - 11

Five segments ahead is the worst case. The block's last segment needs at least 23 bits of its
beat, which leaves 105 bits, room for one segment tail and four whole 23-bit segments. Flat
content reaches it. There every segment is 23 bits and block b takes bits 92b to 92b + 91.
Block 10 ends at bit 1011, in beat 7 (bits 896 to 1023). That beat holds the last bit of block
9's B segment (874 to 896), block 9's A (897 to 919), then R, G, B and A of block 10 (920 to
1011). When beat 7 is accepted, B and A of block 9 and R, G and B of block 10 are still to be
decoded ahead of A of block 10, five segments, so 1 + 5 + 3 + 2 = 11 cycles.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

These figures are estimates until the first tree is built.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
   * - root, pin to trunk driver
     - 30 ps
   * - trunk to the farthest tap at the line-buffer macros
     - 190 ps
   * - local tree below a tap or gate
     - 100 ps
   * - margin
     - 30 ps
   * - insertion, pin to every sink (SRAM clock pins included)
     - 350 ps
   * - skew across gated and ungated sinks
     - 80 ps
   * - regional gate clock pin, from the ``clk_core`` pin
     - 150 ps

The farthest tap is about 300 um of Manhattan distance from the south-west pin, so the trunk
budget asks for about 0.6 ps per um on the double-width M6 and M7 wires with repeaters.

Gate enable setup
~~~~~~~~~~~~~~~~~

The enable flop sits on the always-on branch, so it is launched at leaf latency, and the gate
captures early in the tree. The budget below uses 5% OCV on both clock paths and assumes the
cell delays shown, which are estimates.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - next edge at the gate: 1,000 + 150
     - 1,150
   * - launch at leaf latency
     - -300
   * - setup uncertainty
     - -30
   * - OCV, 5% of 300 late and 150 early
     - -23
   * - enable flop clock to output (estimate)
     - -50
   * - gate enable setup (estimate)
     - -40
   * - left for the wire from flop to gate
     - 707

The flop is placed beside its gate, so the wire needs a few tens of picoseconds and the path
keeps more than 600 ps of slack. The open and close logic sits ahead of the enable flop and
has a full cycle.
