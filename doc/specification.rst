Thetford-FBC specification
==========================

Thetford-FBC is the frame-buffer compression codec of one display pipe. It encodes RGBA8888
surfaces from the writeback engine into memory, and decodes compressed surfaces from memory
into a line buffer that feeds the display. Both directions code each 4x4 pixel block per
colour component with a seed, fifteen second-order residuals and a Golomb-Rice code, after the
scheme of Kim et al., "A Lossless Color Image Compression Architecture Using a Parallel
Golomb-Rice Hardware CODEC" (IEEE Transactions on Circuits and Systems for Video Technology,
November 2011). The block is one flat level, ``fbc``, in ASAP7 (SS, 0.63 V, 100 C). It comes in
two speed grades of the same silicon, with ``clk_core`` at 1.0 GHz (1.000 ns) or 1.1 GHz
(0.909 ns). The other clocks are the same in both, and a figure that depends on the ``clk_core``
period is given for both grades.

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
bits long, and a raw segment is exactly 128 bits. The decoder follows each header's raw flag, k
and length, so a component coded with any k whose length is 127 or less, or stored raw, decodes
to its samples.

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
     - AXI4-Stream port register with one skid entry, job beat count, tlast check, wake request
   * - Tile former
     - ``tile_former``
     - encoder
     - two 4-row block buffers and an output register. The next block is collected while the
       previous one leaves as four component blocks, one per cycle.
   * - Block encoder
     - ``block_encoder``
     - encoder
     - six stages from residuals to code generation
   * - Bit packer
     - ``bit_packer``
     - encoder
     - one-cycle bit-offset loop, 256-bit window shifter, 8-word output FIFO, write-data
       register, header table (``u_header_table``, 256x64, strip parity x 128 + block), header
       bursts and burst order queue
   * - Block decoder
     - ``block_decoder``
     - decoder
     - header fetch into its own 256x64 header table, three-entry segment plan with the
       offset loop at its tail, alignment, unary decode with unfold, inverse residuals,
       line-buffer writes
   * - AXI4 master
     - ``axi_master``
     - always-on
     - one register slice each on AW, W and AR, one R port register, B capture, outstanding
       counts, error pulse
   * - Line buffer
     - ``line_buffer``
     - always-on
     - four 256x128 macros as two strips, block-to-raster addressing, raster readout
   * - Display FIFO
     - ``display_fifo``
     - write clk_core, read clk_disp
     - 128x64 register file, Gray pointers, ``disp_`` output register and one spare register
   * - Control
     - ``control``
     - clk_fab and always-on
     - AHB-Lite slave, registers, start and done crossings, interrupt, regional gate
       controller

The pixel port counts the beats of a job in 20 bits, because the largest job has
4 x 128 x 1024 = 2^19 beats.

Encoder pipeline
~~~~~~~~~~~~~~~~

A beat goes from the pixel port register into a block buffer of the tile former, and a
component block leaves from the tile former's output register into the block encoder. The
block encoder has six stages. They all move together, and a stall from the packer holds the
whole pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - residuals and folding, ``LANES`` samples per pass
   * - 2
     - bit-plane counts of the folded values, shared by the four length sums
   * - 3
     - length sums L(0) to L(3), saturated at 128 because any such length means raw
   * - 4
     - k and raw choice, with the steps q_i + 1 and the remainder field of the chosen k
   * - 5
     - unary positions, as prefix sums of the steps
   * - 6
     - code generation into the 128-bit segment

At ``LANES`` = 16 a component block enters every cycle and a pixel block every four cycles,
which matches the pixel port at one beat of four pixels per cycle. At ``LANES`` = 8 each
component takes two passes through stage 1.

The packer keeps the strip bit offset in a loop that closes in one cycle (offset plus segment
length), because each segment's place depends on the one before. The shifter takes its amount
straight from the offset register, so the adder is not in front of it. The segment is shifted
into a 256-bit window, and each completed 128-bit word goes into the 8-word FIFO. A word that
completes while the FIFO is full is held in the window for a cycle, which makes room for nine
words in all.
The FIFO feeds the write-data register.

The header fields of a block are collected as its four segments pass and written into the
header table in the cycle after its A segment. Once a strip is packed, its headers are read
into a 4-entry header buffer, one 2-beat burst at a time, and leave as header bursts between
data bursts. An arbiter alternates the two kinds when both wait. Every issued burst enters a
4-entry order queue, which keeps the write data in burst order.

A data burst is normally issued once its eighth word has started. While at least 16 blocks of
the strip remain, a full burst may be issued once six of its words are complete, because those
blocks still add at least 64 x 23 bits. This keeps the write channel busy on raw content,
where the FIFO alone holds too few words. The next strip starts after the last data burst of
the previous strip has been issued, and only while at most one strip's headers wait.

The encoder region reports idle (``enc_idle``) when the tile former (``former_idle``), the
block encoder (``coder_idle``) and the packer's own state all show nothing left to do.

Decoder pipeline
~~~~~~~~~~~~~~~~

The R channel has a single port register in the AXI4 master. Its ``axi_rready`` flop loads
the decoder's look-ahead request ``rbeat_request[1:0]``. Bit 1 applies when a data beat is
accepted at the port in that cycle and bit 0 otherwise. The decoder asks for a data beat only
when the aligner will take it in the cycle after it is accepted, so a data beat never waits
inside the block. Header beats (ID 1) are asked for one at a time into an empty port register,
at most one every other cycle, and each takes two writes of the single-port header table.

The decoder reads the headers of a strip from its table into a three-entry segment plan. The
bit-offset loop runs at the plan's tail, and entry 0 is the segment being aligned. The plan
tells a cycle ahead whether the aligner will need a new beat, which is where ``rbeat_request``
comes from. The aligner reads the previous beat and the port register directly, with no window
stage between.

The cycles below follow the beat that holds the last bit of a block, counted from the edge
that accepts it, in the flat worst case.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - beat captured in the R port register
   * - 1
     - the segment whose tail the beat holds is aligned
   * - 2 to 6
     - five further segments aligned, the block's A segment last
   * - 7
     - unary decode with unfold and remainder merge
   * - 8
     - inverse residuals. A goes straight into the write registers while R, G and B wait in
       registers.
   * - 9
     - line-buffer write of rows 0 and 2
   * - 10
     - line-buffer write of rows 1 and 3

The two macros of a strip take one row pair each, and the four rows go in two cycles. The
fallback of two short segments per cycle is not built, because unary decode with unfold meets
clk_core at SS in the placed netlist (run record Placement timing).

The decoder fetches the headers of strip 0 at job start. It requests the headers of strip s+1
two cycles after the aligner takes the last data beat of strip s, and the data of a strip once
all its headers are in the table and its line-buffer strip is free. Header beats therefore
never hold data beats back inside a strip.

Line buffer and display
~~~~~~~~~~~~~~~~~~~~~~~

A line-buffer strip is four lines of 512 pixels, held in two 256x128 macros. The upper one has
lines 0 and 1 and the lower one lines 2 and 3, at address line x 128 + block. Each entry is one
block row of four pixels. The decoder's write registers drive the macros directly, two macros
per write.

A full strip is read in raster order, and strips are read in the order they were filled. The
readout issues one macro read every other cycle while the display FIFO is not full, and splits
each 128-bit word into two 64-bit FIFO entries (pixels 0 and 1 first). A strip is freed at the
edge that issues its last read. A macro is enabled only in a cycle that accesses it.

The display FIFO holds 128 entries of two pixels. It shows full from 124 entries, which leaves
room for the words already read. The level and the words in flight are counted in clk_core
cycles of the write side alone, so the level is the same in both grades.

An entry written at clk_core reaches ``disp_valid`` five or six clk_disp edges later, at most
10.1 ns, in both grades. The write pointer reaches its synchronizer within one crossing bound
(section Crossings), which is shorter than a clk_disp period, so its first stage takes it at the
first or second clk_disp edge. Two synchronizer stages, the pointer register, the storage read
and the output register follow.

Each Gray pointer crosses through one stage more than the peer's reset level: the receiving
side puts the synchronized pointer in a register before it uses it, and takes the level straight
from its second stage. A reset moves the level before it clears the pointer, because the reset
synchronizer clears at once and the pointer is cleared at the next edge of its own clock. Both
paths are bounded by one clk_core period, so the level's first stage takes the reset at most one
receiving edge after the pointer's first stage takes the cleared pointer, which happens when the
level's first stage is late and the pointer's is not. The extra stage makes up exactly that one
edge. The level then stops the fetch (on the read side) or the write (on the write side) at the
edge at which the cleared pointer reaches its register, so it is seen no later than the pointer,
but not always first, and there is nothing to spare: with a level taken two edges late the write
side takes the cleared read pointer first and writes while its count shows 128 entries, which
the RTL's own check forbids (``make crossing-proof-check``). The crossing
proof of section Crossings under reset checks the FIFO with every first stage free to be one
edge late, to the depths it gives.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Per cycle
     - Rate at 1.0 GHz
     - Rate at 1.1 GHz
   * - Encoder or decoder at 16 samples per cycle
     - 4 pixels
     - 4.0 Gpixel/s
     - 4.4 Gpixel/s
   * - Encoder at ``LANES`` = 8
     - 2 pixels
     - 2.0 Gpixel/s
     - 2.2 Gpixel/s
   * - AXI4 writes, raw content
     - 16 pixels in 4 data words and half a header beat, 16 / 4.5 pixels
     - 3.556 Gpixel/s
     - 3.911 Gpixel/s
   * - Display port, 64 bits at 594 MHz
     - 2 pixels a clk_disp cycle
     - 1.19 Gpixel/s
     - 1.19 Gpixel/s

The coders outrun the display by a factor of about 3.4 at 1.0 GHz and 3.7 at 1.1 GHz, so each
coder region is stopped for most of a frame. Sustained encode runs must reach 3.9 Gpixel/s on
flat and 2:1 content and 3.5 Gpixel/s on random content, and decode must reach 3.9 Gpixel/s
within a strip while header bursts arrive. These bounds are rates and apply to both grades. At
``LANES`` = 8 the encode bounds are half of these. Raw content is bound by the write port,
because a raw block takes 4.5 cycles of the 128-bit W channel with its share of the header
bursts. The testbench asks raw content for 99% of the port's rate, 0.99 x 16 / 4.5 pixels a
clk_core cycle: 3.520 Gpixel/s at 1.0 GHz and 3.872 at 1.1 GHz, which also meets the 3.5 asked
of random content.

The top-level testbench measures these rates at ``LANES`` = 16 with the figures below, taken at
1.0 GHz. An encode figure is one job of eight back-to-back strips of 128 blocks at full speed,
from the clk_core edge that accepts its first pixel beat to the edge that accepts its last one,
plus a cycle. The window holds eight strip periods with the header bursts of the strips before,
and the packer's buffers hold a few dozen of the job's 4,096 beats, so a write port that falls
behind holds the pixel port back. A decode figure sums the strips of one job, each from its first
completed block (both line-buffer writes) to its last. Every read burst is served after a random
1 to 8 cycles and a header burst goes out in one run, so the next strip's headers, asked for at
the strip's last data beat, arrive at a random point of its last blocks or just after them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Content (case in ``tests/cases/``)
     - Run
     - Bound
     - Measured
   * - ``encode_flat_gpixel_s``
     - flat blocks, 5.6:1 (``rate_flat``)
     - ``test=flat``
     - 3.9
     - 3.980
   * - ``decode_flat_gpixel_s``
     - as above, 5 header beats inside the strips' windows
     - ``test=flat``
     - 3.9
     - 4.000
   * - ``encode_2to1_gpixel_s``
     - noise of ±5 about a gradient, 2.01:1 (``rate_2to1``)
     - ``test=uniform``
     - 3.9
     - 3.980
   * - ``decode_2to1_gpixel_s``
     - as above, header beats just after each strip
     - ``test=uniform``
     - 3.9
     - 4.000
   * - ``encode_random_gpixel_s``
     - noise of ±16 about a gradient, segments of random length, 9% raw, 1.44:1
       (``rate_random``)
     - ``test=raw``
     - 3.5
     - 3.980
   * - ``encode_raw_gpixel_s``
     - uniformly random pixels, every segment raw (``rate_raw``)
     - ``test=raw``
     - 3.520 (3.872 at 1.1 GHz)
     - 3.558
   * - ``encode_gpixel_s``
     - the mixed workload, counted to the job's last write response
     - ``test=workload``
     - 2.0
     - 3.667
   * - ``decode_gpixel_s``
     - the mixed workload within strips, encode running beside it
     - ``test=workload``
     - 2.0
     - 4.000

The raw figure lies 0.06% above the port's bound because the window ends at the last pixel beat,
while the buffered tail of the last strip is still to be written. A strip's header bursts leave one
at a time, each filled by four header-table reads before it is issued, one 2-beat burst every 8
cycles. Between strips they share the write port with the next strip's data, but the last strip's
32 bursts follow its last data word, which leaves about 20 cycles after the last pixel beat, so the
job's last write comes about 270 cycles after it. ``encode_gpixel_s`` counts them, so the
workload's 3.667 is 3.908 over its pixel beats. The ``test=header_burst`` run also prints
``decode_gpixel_s`` (4.000) on the gradient case.

The unit benches of the encoder and decoder gave the figures below.

.. list-table::
   :header-rows: 1

   * - Unit bench
     - Case
     - Rate
   * - encoder, ``LANES`` = 16
     - flat, 2:1
     - 3.98 Gpixel/s
   * - encoder, ``LANES`` = 16
     - raw
     - 3.55 Gpixel/s
   * - encoder, ``LANES`` = 16
     - noise of ±16
     - 3.80 Gpixel/s
   * - encoder, ``LANES`` = 8
     - flat
     - 2.00 Gpixel/s
   * - encoder, ``LANES`` = 8
     - raw
     - 1.86 Gpixel/s
   * - decoder
     - within a strip
     - 0.99 segments per cycle, about 3.96 Gpixel/s


Clocks and regions
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Contents
   * - ``clk_core``
     - 1.000 ns (1.0 GHz) or 0.909 ns (1.1 GHz)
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

The functional clocks are asynchronous to each other. A clk_fab period spans 5 clk_core periods
at 1.0 GHz and 5.5 at 1.1 GHz, so it holds 5 clk_core edges in the first grade and 5 or 6 in
the second. A clk_disp period spans 1.68 and 1.85 clk_core periods. The crossings are the start
toggles (clk_fab to clk_core, one per direction, with the descriptor as held data), the done
toggles (clk_core to clk_fab), the reset levels, and the display FIFO Gray pointers.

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

Crossings
~~~~~~~~~

Every path between two unrelated clocks ends at the first stage of a two-flop synchronizer, or
at a register that takes held data after a synchronized toggle (the descriptor launch registers
into clk_core, the encode word count into clk_fab). The functional constraints bound each such
path by one period of the faster of its two clocks and leave out its hold check.

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - At 1.0 GHz
     - At 1.1 GHz
   * - clk_core to and from clk_fab and clk_disp, ``rst_core_n`` and ``rst_disp_n`` to their
       reset synchronizers, the scan paths from clk_fab and clk_disp to ``scan_out``, the lockup
       latches
     - one clk_core period
     - 1000 ps
     - 909 ps
   * - clk_disp to clk_fab (display reset level for STATUS)
     - one clk_disp period
     - 1683.5 ps
     - 1683.5 ps

The display FIFO sets this rule. A 128-bit line-buffer word is written as two entries on
consecutive clk_core edges, so two bits of the write pointer's Gray code can change one
clk_core period apart. The skew between the paths of two bits is at most the bound less the
shortest path, and the shortest path still holds the launching flop's clock to output. With the
bound at one clk_core period the skew is less than the time between the two changes, so the
second change always arrives after the first and the two never reach a first stage together.
A bound of 1000 ps at 0.909 ns would break this. Bit 0 on a 980 ps path launched at t and bit 1
on a 60 ps path launched at t + 909 ps arrive at t + 980 ps and t + 969 ps. A clk_disp edge at
t + 975 ps then samples the Gray code of 3 instead of 1 or 2, and the read side fetches an entry
before it is written.

A level or toggle is taken at the first or second receiving edge after it leaves, because the
bound is never longer than a receiving period. The cycle counts of the crossings below rest on
this and hold in both grades.

Local clock gates
~~~~~~~~~~~~~~~~~

Inside the always-on region, the wide registers that have no work while the coders are stopped
are clocked through local gates. A local gate is open in every cycle in which one of its
registers may load, and the registers keep their own load enables behind it, so the gate never
changes a register's value. Its test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open while
   * - ``u_pixel_port.u_data_clock_gate``
     - head and skid entries of the pixel port (2 x 129 bits)
     - ``pix_tvalid`` is high or the skid entry holds a beat
   * - ``u_data_clock_gate`` of ``u_write_address``, ``u_write_data`` and ``u_read_address``
       in ``u_axi_master``
     - output and skid entries of the AW, W and AR register slices (2 x 52, 2 x 129 and
       2 x 52 bits)
     - a request is offered to the slice or its skid entry holds one
   * - ``u_descriptor_clock_gate`` of ``u_encode_sequencer`` and ``u_decode_sequencer`` in
       ``u_control``
     - job descriptor (97 bits each)
     - the descriptor loads, one cycle after a start event, and while the core reset is
       asserted

Without these gates the always-on region drew 17.2% of the full-load standard-cell power with
both coders stopped, against the limit of 15% (run record *Idle power ratio*). The pixel port
gate's enable comes from the ``pix_tvalid`` pin, 400 ps after the mean clock arrival at the port
registers. The gate's clock pin is reached about 240 ps ahead of them, and the cell needs about
75 ps of enable setup at SS, so this enable has the least slack of the local gates (section Port
paths). The clock report gives each local gate's enable slack. In shift mode every gate passes
the scan clock.

The R port register is not gated. The placer spreads it along the north edge towards the
decoder, and a gate there headed a branch 120 ps later than the rest of the region.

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

A region closes only after it has been idle for 4 cycles in a row, and a start that waits for
its region keeps the region open.

The timing below counts from the clk_core edge t0 that registers a wake cause.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - t0
     - wake cause registered
   * - t0+1
     - enable flop rises
   * - t0+2
     - first edge passed by the gate
   * - t0+3
     - ``encoder_running`` or ``decoder_running`` rises, so a start pulse or ``pix_tready``
       may follow
   * - t0+4
     - job start pulse issued
   * - t0+5
     - job start taken by the units

When the region is already running, the start pulse is issued at t0+1. A START reaches the core
as a start event 4 to 5 clk_core cycles after the clk_fab edge that sends its toggle. The toggle
is taken at the first or second clk_core edge after that edge (section Crossings) and passes two
synchronizer and two delay stages. A pixel beat that waits while the encoder is stopped is
sampled at edge e, shows as a wake request at e+1 (t0) and gets ``pix_tready`` at e+5. The
bound for ``pix_tready`` in *Thetford-FBC interface*, section Pixel input, is 8 cycles, which
leaves three cycles in hand.

Every wake latency is a count of clk_core cycles and is the same in both grades.

.. list-table::
   :header-rows: 1

   * - Wake
     - clk_core cycles
     - At 1.0 GHz
     - At 1.1 GHz
   * - START toggle's clk_fab edge to start event
     - 4 to 5
     - 4.0 to 5.0 ns
     - 3.6 to 4.5 ns
   * - start event registered (t0) to start pulse issued, region stopped
     - 4
     - 4.0 ns
     - 3.6 ns
   * - start event registered (t0) to start pulse issued, region running
     - 1
     - 1.0 ns
     - 0.9 ns
   * - waiting pixel beat first sampled to ``pix_tready``
     - 5, at most 8
     - 5.0 ns, at most 8.0 ns
     - 4.5 ns, at most 7.3 ns

The enable flops reset to 1. Both gates are open from the first clk_core edge of a core reset
to at least four cycles after its release, and a stopped region still sees the edges of its
synchronous reset.


Resets
------

Each domain has its own reset pin and a ``reset_synchronizer``. The reset is asserted
asynchronously and released after two edges of the domain's clock. Every flop of the domain
uses the synchronizer output as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The AHB address-phase registers are the exception. They use ``rst_fab_n``
directly, which the fabric releases synchronously to ``clk_fab``, so a transfer in the first
cycle after release is taken. It gets exactly two wait states, which last until the register
file is out of reset.

Crossings under reset
~~~~~~~~~~~~~~~~~~~~~

Each domain's synchronized reset goes as a level into the other two through two-flop
synchronizers. In the control, the fab side and the core side each hold a seen reset level for
four of their own cycles after it clears (20 ns on the fab side, 4.0 ns at 1.0 GHz and 3.6 ns at
1.1 GHz on the core side). A toggle receiver synchronizes the toggle in two flops, delays it by
two more flops, and then compares it with its seen copy. The seen copy follows the delayed
toggle every cycle, and changes are dropped while the receiver is in reset, for four cycles
after its own reset ends, or while it sees the peer's reset level. A peer reset changes the
level first and the toggle at the next sender edge at the earliest, and the toggle takes two
more receiver cycles to reach the compare. No reset of one domain alone therefore creates or
loses a start or done event.

The four cycles after the receiver's own release cover two cases. When the peer's reset ends
while the receiver is still in reset, the receiver's held copy of the peer level is cleared by
its own reset, and a toggle change made by the peer reset can still be in the delay flops at the
release. The crossing proof needs two cycles for this. When a job from before ``rst_fab_n`` ends
just before the fab side's release and a START is sent at the first chance, the old job's done
change can reach the compare in the fifth or sixth clk_fab cycle after the edge that releases
``rst_fab_n``. Four cycles drop it, and three do not, so it would be counted as the new job's
done. The START goes at the first chance only if the job level had cleared before the first edge
after that release, because the job level's hold counter loads at the receiver's first edge out
of reset. The done toggle changes one clk_core cycle after the job level (1.0 or 0.909 ns),
which is far less than a clk_fab period, so its first stage takes it at the second edge after
the release at the latest. The fifth or sixth cycle, and the four cycles that drop it, hold in
both grades.

The hold of a seen peer reset level is counted in the receiver's own cycles, as the crossing
proof models it. On the fab side it also sets when a pending START leaves after a core reset:
four clk_fab cycles after the level clears, long after the start receiver of the core is out of
its own reset and its hold of four cycles (six clk_core cycles from the pin's release, 6.0 ns at
1.0 GHz and 5.5 ns at 1.1 GHz).

The AXI error and tlast error pulses also cross to clk_fab as toggles. A pulse less than 16
clk_core cycles (16.0 ns at 1.0 GHz, 14.5 ns at 1.1 GHz) after the last change of its toggle
makes no change of its own. All such pulses are sent together as one further change 16 cycles
after that change. The fab receiver needs changes at least two clk_fab cycles (10 ns) apart,
as the crossing proof assumes, so the spacing keeps 6.0 ns in hand at 1.0 GHz and 4.5 ns at
1.1 GHz.

The fab receiver drops every change that its first stage takes up to the second clk_fab edge
after the edge that releases ``rst_fab_n`` (10 ns), since such a change reaches the compare by
the last of the four held cycles. An AXI4 error response changes the error toggle two clk_core
cycles after it is accepted at the pins, and the change takes up to one crossing bound to the
first stage. An error accepted up to 10 ns less two clk_core periods after the release edge can
therefore go unreported, and one accepted about a further bound earlier is not reported. A
tlast mismatch changes its toggle one clk_core cycle after the beat is accepted.

.. list-table::
   :header-rows: 1

   * - Event accepted after the release edge of ``rst_fab_n``
     - Not reported up to about
     - May go unreported up to
   * - AXI4 error, 1.0 GHz
     - 7.0 ns
     - 8.0 ns
   * - AXI4 error, 1.1 GHz
     - 7.3 ns
     - 8.2 ns
   * - tlast mismatch, 1.0 GHz
     - 8.0 ns
     - 9.0 ns
   * - tlast mismatch, 1.1 GHz
     - 8.2 ns
     - 9.1 ns

Every such event comes after the fab reset has cleared IRQ_STATUS and belongs to no interval that
software can read.

The window applies to each change of the toggle. An event sent in a further change is therefore
reported when that change leaves after the window, even if the event came in the reset: two AXI4
errors less than 16 cycles apart, the first accepted from about 8 ns before the release edge
(6.4 ns at 1.1 GHz), are reported.

Job starts
~~~~~~~~~~

The descriptor crosses as held data. The fab side copies the descriptor registers into launch
registers when START is written, sends the toggle, and holds the launch registers until the job
ends. The launch registers have no reset, because a fab reset must not change them while the
core may still be taking a descriptor. They reach the core within one crossing bound of the
toggle's edge, and the core loads them one cycle after the start event, four or more clk_core
cycles later in both grades.

A START is held pending while the fab side sees the core reset level, or while the core still
runs an older job of that direction, which can happen only after ``rst_fab_n`` alone. The core's
job level is held six clk_fab cycles after it clears, which lets the old job's done event arrive
before the waiting start is sent. The done toggle changes one clk_core cycle after the job
level, so its change reaches the compare two or three clk_fab cycles after the level clears,
four with a late first stage, in both grades. A START written while its direction is busy or
pending is ignored and sets IRQ_STATUS bit 4. A done event counts only while its direction is
busy, and a busy direction that sees the core reset level is reported aborted.

Three races are known. The first two are set by the fab side's synchronizer and delay stages,
and the core adds less than one clk_core cycle to them, so they are the same in both grades.

- A job whose done event arrives within about 2 to 4 clk_fab cycles of a core reset is reported
  aborted.
- A START sent in the 2 to 3 clk_fab cycles before the fab side sees a core reset is reported
  aborted, although the core may still run it. Its done event is then ignored, and the next
  START of that direction waits until that job ends.
- A START followed by ``rst_fab_n`` within about two clk_core cycles and one crossing bound of
  its toggle leaving the fab side (3.0 ns at 1.0 GHz, 2.7 ns at 1.1 GHz) may or may not reach
  the core. The fab reset clears the toggle, and the core drops the change if its first stage
  takes the fab reset level no more than two edges after the toggle, because the toggle passes
  two more stages before the compare. Either way the outcome is decided within six clk_core
  cycles and one bound of the reset, less than 10 ns in both grades and well inside the reset's
  minimum length, and software reads it after the reset from STATUS.

For each direction the core keeps a two-bit Gray count of the start events it has taken. Only
``rst_core_n`` clears it. It crosses to clk_fab through a two-flop synchronizer and reads as
STATUS bits 9:8 (encode) and 11:10 (decode). Beside it, STATUS bits 6 and 7 show the core's
job level. Software reads the count before it writes START. After ``rst_fab_n`` the first read
of STATUS is final for every START written before the reset.

- The count has advanced: the core took the START. The job runs while the job bit is set and
  has ended when it is clear. Neither case gives a done event.
- The count is unchanged: the START was lost, or was still pending and discarded by the reset.
  It must be written again.

The rule assumes that ``rst_core_n`` was not asserted between the two reads. A core reset
clears the counts and ends every job, so a count that reads one step on after it does not mean
that the START ran.

A job that still runs after ``rst_fab_n`` is an orphan for the fab side. If the fab side then
sees the core reset level before the job level clears, the job is reported aborted (IRQ_STATUS
bit 2 or 3), as a busy job would be. The job level clears eight to nine ``clk_fab`` cycles after
the job ends, so an orphan that has just completed is reported aborted by a core reset in that
window.

The crossing proof (``make crossing-proof``) shows that neither receiver reports an event caused
by a reset of one domain alone or by overlapping resets, with either first stage taking a
change one edge late, and that every real change away from the resets is reported. It runs the
RTL toggle receiver, level receiver and synchronizer of one bit in the receiving clock's cycles,
and lets the sending edges, the resets and the late first stages fall freely within the limits
below. A limit of the proof covers a grade when the grade's figure lies inside it.

.. list-table::
   :header-rows: 1

   * - Task
     - Limit
     - Proof
     - 1.0 GHz
     - 1.1 GHz
   * - start (receiver clk_core)
     - clk_core cycles from one clk_fab edge to the next
     - 4 to 6, in any order
     - 5
     - 5 or 6
   * - start
     - ``rst_fab_n`` low, clk_core cycles, at least
     - 40
     - 40
     - 44
   * - start
     - ``rst_core_n`` low, clk_core cycles, at least
     - 15
     - 15
     - 16
   * - done (receiver clk_fab)
     - changes of the core's toggle per clk_fab cycle, at most
     - 1
     - 1
     - 1
   * - done
     - ``rst_core_n`` low, clk_fab cycles, at least
     - 3
     - 3
     - 3
   * - done
     - ``rst_fab_n`` low, clk_fab cycles, at least
     - 8
     - 8
     - 8
   * - done
     - clk_fab cycles between real changes, at least
     - 2
     - 3
     - 2

The reset lengths are the minimums of section Minimum reset lengths in whole cycles of the
receiving clock. At 1.1 GHz, 40 ns holds 44 clk_core cycles and 15 ns holds 16. The core's
toggles change at most once per clk_fab cycle, because the done toggles follow jobs and the
error toggles are spaced by 16 clk_core cycles (14.5 ns at the faster grade). The proof
therefore covers both grades as it stands. Both targets pass. The proof closes by k-induction
for the start and done tasks and reaches both cover points, and the check target's three
faulty receivers fail while the undelayed receiver with exact synchronizers passes.

The check target shows that the receiver without the hold after its own release reports a false
event when ``rst_fab_n`` is released less than four clk_fab cycles after a core reset shorter
than five clk_fab cycles (a false AXI error would set IRQ_STATUS bit 5), and that a hold of one
cycle is not enough. Because a simulator never takes a change late, ``test=reset_core`` repeats
the overlapping case with core resets below their minimum, sized so that the core's reset level
is seen on three and on two clk_fab edges: 13.0 and 10.0 ns at 1.0 GHz, 12.7 and 10.0 ns at
1.1 GHz.

The display FIFO has its own tasks in both targets (``formal/display_fifo_crossing.sby``). They
run the RTL display FIFO and synchronizer with both clocks from one time base. A solver step is
the next edge of clk_core, of clk_disp or of both, and a counter holds the time from the next
clk_core edge to the next clk_disp edge in 0.25 ps, so the edges come in the exact order of the
grade's periods for the relative phase that the solver picks at the start. Both periods are
whole half picoseconds, so the 0.25 ps grid gives every order that a real phase gives. The first
stage of each of the four synchronizers takes, bit by bit, a value that its source had within
one crossing bound before the edge. A Gray bit into clk_disp is therefore taken from before or
after the last clk_core edge, and one into clk_core as it is or as it was at the last clk_core
edge, which are the only values that the bound allows. A reset level may be taken as it was at
the receiver's previous edge, the rule above, which for the core level into clk_disp is wider
than the bound. Each reset falls at any time, alone, overlapping the other or with entries
waiting, and is low for at least the edges of its own clock in the table below. The line
buffer's readout is modelled as built: a word is read when ``fifo_full`` is low, and its two
entries are written two and three cycles later, so up to four entries arrive after the FIFO
shows full. ``disp_ready`` is free. The storage is a model that keeps bit 0 of one entry, at an
address the solver picks, and gives a free value for any other address.

The FIFO tasks check the following.

- Every beat, a clk_disp edge with the output free before it and valid after it, is an entry
  written since the write-side reset that its read-side epoch pairs with, and beats come in the
  order of the writes. The read side pairs with the last write-side reset that overlapped its
  own, and no more than one write-side reset may lie between.
- A tracked entry, picked freely at its write, comes out with its data.
- Each side's reset overlaps a reset of the other side before it ends, so both sides always
  start a new epoch together.
- A reset low for 13 clk_core edges, or 6 clk_disp edges, has cleared every pointer of both sides
  and every pointer in the synchronizers.
- With both sides running on one epoch and entries waiting, every 8 clk_disp edges with the
  output free hold a beat, so every written entry is delivered while ``disp_ready`` keeps coming.
- The RTL's check that no entry is written over before it is read, and that no storage address
  is written and read at the same instant.

The two reset properties (each side's reset overlaps one of the other side, and a reset held
long enough has cleared both sides) are also proven without a bound, at both grades, by
property-directed reachability in tasks of their own, ``fast_reach`` and ``slow_reach``. Those
tasks leave out the other properties, the RTL's storage check among them. With a level first
stage that may be two edges late, their check task ``reach_late`` fails on the read-side
overlap.

The other FIFO properties are bounded, not inductive. A run starts at power-on with both resets low, from
a running FIFO with every pointer at any one value and nothing in flight, which traffic without
resets reaches and which gives pointer wrap-around within a few writes, or with one or both
resets held long enough to have cleared both sides and short of their minimum, so that a release
can come at once. The fourth property shows that every reset from the running start gets to the
held state, so together the starts span the whole of a reset of each side. The cover points
reach a reset of each kind that falls with entries waiting and clears both sides, a first beat
after each kind of release, the race above (the core level taken late while a cleared pointer
bit is on time), wrap-around, the tracked entry, and each of the four first stages taking a
change late.

.. list-table::
   :header-rows: 1

   * - Task
     - Limit
     - Proof
     - 1.0 GHz
     - 1.1 GHz
   * - FIFO, fast and slow
     - clk_core to clk_disp period
     - exact, one task per grade
     - 1000 to 1683.5 ps
     - 909 to 1683.5 ps
   * - FIFO
     - ``rst_core_n`` low, clk_core edges, at least
     - 15 and 16
     - 15
     - 16
   * - FIFO
     - ``rst_disp_n`` low, clk_disp edges, at least
     - 8
     - 8
     - 8
   * - FIFO resets (reset, held and progress properties)
     - depth, clock events from the start
     - 32
     - 20.1 ns
     - 18.9 ns
   * - FIFO beats (beat and data properties)
     - depth, clock events from the start
     - 23
     - 14.4 ns
     - 13.6 ns
   * - FIFO covers
     - depth, clock events from the start
     - 24
     - 15.1 ns
     - 14.2 ns

The times are the depths at the mean event rate, 1.594 events per ns at 1.0 GHz and 1.694 at
1.1 GHz. The FIFO tasks pass at both grades, and the cover tasks reach all thirteen cover
points, the first beat after a release at about 20 events. The check target runs a read side
that ignores the core reset level, which delivers entries from before a core reset, and both
levels with a first stage that may be two edges late, where a display reset lets the write side
write at a count of 128. Both fail.

The proof leaves out the following, which rest on the testbench or on the argument given here.

- The path delays. The proof takes a change at the first or second receiving edge, which the
  crossing bounds of section Crossings make true, and the bounds are checked by timing alone.
- The fab side's job level, pending START and busy logic, and so the old done after the fab
  release of the fifth or sixth cycle (``test=reset_fab``).
- The pulse sender's spacing of the error toggles, which the proof assumes.
- The display FIFO beyond the depths in the table, except for the two reset properties. Its
  other tasks are bounded from the three starts, not closed by induction. Traffic longer than
  the depth before a reset falls, and beats later than the beats depth after a start, rest on
  the bound and on the testbench.
- The display FIFO's storage macro and its data bits other than bit 0, which take the same path,
  ``scan_en`` (held low), and the line buffer beyond its readout handshake.
- Receivers wider than one bit. Their bits share the reset level and the hold, and each bit is
  the proven receiver.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - Every clk_core flop returns to reset and running jobs are lost. The pixel and AXI4
       ports are idle (the interconnect shares this reset). Both gates are open.
     - The fab side reports busy jobs aborted and holds new STARTs pending. Both FIFO pointers
       are cleared. The display side sees the core reset at the second or third clk_disp edge
       after ``rst_core_n`` falls, and up to three more entries can follow the one offered at
       the fall until then. The entry offered then is held until ``disp_ready`` takes it, unless
       ``rst_disp_n`` is asserted, and ``disp_valid`` then stays low until the display side sees
       the core out of reset and new entries arrive.
   * - ``rst_disp_n``
     - ``disp_valid`` drops at the first clk_disp edge of the reset. The read-side pointers and
       the spare register are cleared.
     - The core side holds its pointers at 0 and shows the FIFO full within 2 to 3 clk_core
       edges in both grades, since the level's path is bounded by one clk_core period. The
       FIFO contents, the output and spare registers, and up to 4 entries already read from
       the line buffer are discarded. After the reset the readout continues with the
       next unread line-buffer word. Jobs continue.
   * - ``rst_fab_n``
     - Registers, IRQ_STATUS and ``irq`` clear.
     - Jobs in flight run to completion, and their done events are not reported. STATUS
       shows them until they end, and a core reset before then reports them aborted. The core
       never sees a false start. A new START for a direction whose old job still runs in the
       core is held pending until that job ends.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset has one minimum low time in nanoseconds, the same in both grades. It covers eight
cycles of the domain's own clock and the time that every domain acting on the level needs to
catch it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - clk_core cycles at 1.0 GHz
     - clk_core cycles at 1.1 GHz
     - Reason
   * - ``rst_core_n``
     - 15 ns
     - 15
     - 16.5
     - The fab side must see the level, which takes 3 clk_fab cycles. This also covers 8
       clk_disp cycles (13.5 ns), which the display side needs to clear its pointers.
   * - ``rst_disp_n``
     - 13.5 ns
     - 13.5
     - 14.9
     - 8 clk_disp cycles. The faster clk_core catches the level within this time.
   * - ``rst_fab_n``
     - 40 ns, released synchronously to clk_fab
     - 40
     - 44
     - 8 clk_fab cycles. The faster clk_core catches the level within this time.

The core reset's minimum is set by the fab side, not by clk_core. The core itself needs 8 of its
own cycles, and the crossing proof assumes 15 whole clk_core cycles for the start receiver's own
reset. At 0.909 ns the 15 ns hold 16 whole cycles, so both still hold, and a shorter minimum in
nanoseconds is not allowed because the fab side would miss the level.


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
     - north-east, flush with the north edge, in two back-to-back pairs whose pins face rows:
       the west macro faces the decoder header table's gap, the pairs face each other across
       an 18.6 um channel, and the east macro faces the east column
     - every macro input is driven by a buffer placed at its pin (release 2.0). With all pins
       facing west across channels without rows, three macros took their inputs from 47 to
       109 um away on average
   * - decoder region and its header table
     - north, west of the line buffer
     - takes R data from the east column
   * - encoder region
     - south half, from the pixel port to the AXI4 write channel
     - the encoder header table stands under the line buffer near the east column, pins facing
       west (its M4 pins are unreachable with the macro on its side)
   * - display FIFO register file
     - south edge, next to the east column, mirrored so that its pins face east
     - facing west, its 140 pins were hemmed in by the supply straps of the narrow column
   * - control, gate enable flops and both gates
     - west, on the clock trunk
     - gate arrival and enable setup

The packer and the unary decoder are the congestion risks. They get cell padding or partial
blockages, and the channels between macros get soft blockages.

``clk_core`` runs as a planned trunk on M6 and M7 with double width and spacing. It has three
branches. The always-on branch reaches the pixel port, the control, the AXI4 column, the line
buffer and the FIFO write clock. The encoder and decoder branches each pass their regional gate,
which sits on the trunk within 150 ps of the pin. Each local gate of the always-on region is
fed from the trunk beside the tap of its half of the die, in parallel with the tap, so that it
heads a branch of its own. The tree builder builds the local trees below the taps and gates,
and the earlier branches are delayed to match the latest.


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
     - Budget
     - Measured
   * - R port register
     - 1
     - 0
   * - segments ahead of the block's last one, one per cycle
     - 5
     - 5
   * - alignment, unary decode with unfold, inverse residuals of the last segment
     - 3
     - 3
   * - line-buffer writes (rows 0 and 2, then rows 1 and 3)
     - 2
     - 2
   * - total, of 12
     - 11
     - 10

Five segments ahead is the worst case. The block's last segment needs at least 23 bits of its
beat, which leaves 105 bits, room for one segment tail and four whole 23-bit segments. Flat
content reaches it. There every segment is 23 bits and block b takes bits 92b to 92b + 91.
Block 10 ends at bit 1011, in beat 7 (bits 896 to 1023). That beat holds the last bit of block
9's B segment (874 to 896), block 9's A (897 to 919), then R, G, B and A of block 10 (920 to
1011). When beat 7 is accepted, B and A of block 9 and R, G and B of block 10 are still to be
decoded ahead of A of block 10, five segments, so the budget is 1 + 5 + 3 + 2 = 11 cycles.

The measured column comes from the decoder's unit bench, counted from the edge that accepts the
beat at the ``axi_`` pins. The worst case was 10 cycles on flat content and on uniform 23 to
25-bit segments, and 9 cycles on uniform 26 to 32-bit segments. The port register costs no
cycle of its own, because the beat is captured at the edge that the count starts from and the
aligner takes it in the next cycle (section Decoder pipeline). The top-level testbench checks
every run against the 12-cycle limit and reads 10 cycles worst at both periods.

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
     - ps at 1.0 GHz
     - ps at 1.1 GHz
   * - next edge at the gate: period + 150
     - 1,150
     - 1,059
   * - launch at leaf latency
     - -300
     - -300
   * - setup uncertainty
     - -30
     - -30
   * - OCV, 5% of 300 late and 150 early
     - -23
     - -23
   * - enable flop clock to output (estimate)
     - -50
     - -50
   * - gate enable setup (estimate)
     - -40
     - -40
   * - left for the wire from flop to gate
     - 707
     - 616

The flop is placed beside its gate, so the wire needs a few tens of picoseconds and the path
keeps more than 500 ps of slack in either grade. The open and close logic sits ahead of the
enable flop and has a full cycle. Release 1.2's clock report gives +344.7 ps of enable slack at
the encoder gate and +439.2 ps at the decoder gate at 1.0 GHz. The clock arrivals do not
depend on the period, so the same layout keeps +253.7 and +348.2 ps at 1.1 GHz.

Port paths
~~~~~~~~~~

The port delays are fixed in absolute time and count from the mean clock arrival at the port
registers, so the share of a clk_core port path inside the block shrinks by 91 ps at 1.1 GHz. A
port register lies within the skew (80 ps) of the mean arrival, and its own clock path takes 5%
OCV of about 300 ps. What is left holds the input or output buffering, the wire to the pin and
the register's setup or clock to output.

.. list-table::
   :header-rows: 1

   * - Path
     - Port delay
     - Inside the block, 1.0 / 1.1 GHz
     - Less uncertainty 30, skew 80 and OCV 15, 1.0 / 1.1 GHz
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast`` into the port register
     - 400 in
     - 600 / 509
     - 475 / 384
   * - ``pix_tready`` out
     - 450 out
     - 550 / 459
     - 425 / 334
   * - AXI4 inputs into the port registers and slices
     - 500 in
     - 500 / 409
     - 375 / 284
   * - AXI4 outputs
     - 550 out
     - 450 / 359
     - 325 / 234
   * - ``scan_in`` and ``scan_out`` in function mode
     - 100 in and out
     - 900 / 809
     - 775 / 684

The pixel port gate's enable (section Local clock gates) has less. Its clock pin is reached
about 240 ps ahead of the port registers and needs about 75 ps of enable setup, which leaves
1,000 - 400 - 30 - 240 - 75 = 255 ps at 1.0 GHz and 164 ps at 1.1 GHz for the wire from the pin.

A layout built for 1.0 GHz keeps each port slack less 91 ps at 1.1 GHz, and so does every path
inside clk_core. Release 1.2's worst setup slacks at SS therefore become the figures below, and
the 1.1 GHz grade needs a layout of its own.

.. list-table::
   :header-rows: 1

   * - Paths (release 1.2, SS, function mode)
     - Slack at 1.0 GHz (ps)
     - Same layout at 1.1 GHz (ps)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``
     - +70.9
     - -20.1
   * - ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``
     - +13.7
     - -77.3
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_bresp``
     - +74.7
     - -16.3
   * - ``scan_in``
     - +104.0
     - +13.0
   * - worst setup end of the block, a clk_core path
     - +10.1
     - -80.9

Bit-offset loops
~~~~~~~~~~~~~~~~

The packer's strip offset (17 bits) and the decoder plan's tail position (7 bits) each close in
one cycle: the register, an adder with the segment length, the strip-start and strip-end
selects, and the register's setup. Launch and capture are the same register, so only the local
tree below its tap or gate adds OCV to the clock paths.

.. list-table::
   :header-rows: 1

   * - Term
     - ps at 1.0 GHz
     - ps at 1.1 GHz
   * - one cycle
     - 1,000
     - 909
   * - setup uncertainty
     - -30
     - -30
   * - OCV, 5% of the 100 ps local tree late and early
     - -10
     - -10
   * - register clock to output (estimate)
     - -50
     - -50
   * - register setup (estimate)
     - -40
     - -40
   * - left for the adder and the selects, derated
     - 870
     - 779
   * - the same at the library's SS delay, without the 5% late derate
     - 829
     - 742

A 17-bit adder and two selects take a fraction of this, so the loops do not set the clock in
either grade. The unary decode does (run record Placement timing).
