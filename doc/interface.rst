Thetford-FBC interface
======================

The block ``fbc`` has four functional interfaces: an AXI4-Stream pixel input and an AXI4
master on ``clk_core``, a display port on ``clk_disp``, and an AHB-Lite register slave with an
interrupt on ``clk_fab``. The coding format, the memory layout and the reset scheme are in
*Thetford-FBC specification*. This note gives what a testbench sees at the pins.

Every input goes straight to a flop in the always-on region (at most through a small mux), and
every output comes straight from a flop. A ready input may feed the load enable of an output
register.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - 1.0 GHz, or 1.1 GHz in the faster speed grade, pixel port, AXI4 master and both coders
   * - ``clk_disp``
     - in
     - 594 MHz, display port
   * - ``clk_fab``
     - in
     - 200 MHz, AHB-Lite and ``irq``
   * - ``rst_core_n``
     - in
     - active low, asserted asynchronously. Also the reset of the AXI4 interconnect and of the
       pixel source.
   * - ``rst_disp_n``
     - in
     - active low, asserted asynchronously
   * - ``rst_fab_n``
     - in
     - active low, asserted asynchronously and released synchronously to ``clk_fab``

The three clocks are asynchronous to each other. The minimum low time of each reset is given
in *Thetford-FBC specification*, section Minimum reset lengths. No port accepts a transfer
while the logic behind it is in reset.


Pixel input (AXI4-Stream slave, clk_core)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_tdata``
     - in
     - 128
     - four pixels of one block row, pixel j at [32j +: 32]
   * - ``pix_tvalid``
     - in
     - 1
     -
   * - ``pix_tlast``
     - in
     - 1
     - marks the last beat of the surface
   * - ``pix_tready``
     - out
     - 1
     -

An encode job of W x S blocks takes exactly 4WS beats in this order: strip by strip, block by
block from the left, and rows 0 to 3 of each block. Beat k of a block carries pixels 0 to 3 of
the block's row k.

- ``pix_tready`` comes from a flop. It is high only while an encode job is active and still
  expects pixels, the encoder clock runs and the port has room. It is low in every other state,
  including the core reset.
- A beat offered while no encode job is active, or after the job's last beat, waits at the port
  until the next job starts and is then taken as that job's first beat. The source must keep
  it offered, as the AXI4-Stream protocol requires.
- A beat that waits while the encoder region is stopped opens it. ``pix_tready`` then rises at
  most 8 clk_core cycles after the edge that first samples ``pix_tvalid`` high (8.0 ns at
  1.0 GHz, 7.3 ns at 1.1 GHz).
- ``pix_tlast`` is checked, not used for framing. A beat with ``pix_tlast`` high other than
  the job's last, or a last beat without it, sets IRQ_STATUS bit 6. The job still counts its
  4WS beats.


AXI4 master (clk_core)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Value or use
   * - ``axi_awid``
     - out
     - 4
     - 0 for encoder data, 1 for encoder headers
   * - ``axi_awaddr``
     - out
     - 40
     - burst start, 16-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - beats - 1, at most 7
   * - ``axi_awsize``
     - out
     - 3
     - always 3'b100 (16 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - always 2'b01 (INCR)
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     -
   * - ``axi_wdata``
     - out
     - 128
     - data word or header beat
   * - ``axi_wstrb``
     - out
     - 16
     - always all ones
   * - ``axi_wlast``
     - out
     - 1
     - last beat of each burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     -
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 4, 2
     - BRESP other than OKAY sets IRQ_STATUS bit 5
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - ``axi_bready`` comes from a flop. It is low in the core reset and high from the first
       clk_core cycle after it.
   * - ``axi_arid``
     - out
     - 4
     - 0 for decoder data, 1 for decoder headers
   * - ``axi_araddr``
     - out
     - 40
     - burst start, 16-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - beats - 1, at most 15
   * - ``axi_arsize``, ``axi_arburst``
     - out
     - 3, 2
     - always 3'b100 and 2'b01
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     -
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in
     - 4, 128, 2, 1
     - RRESP other than OKAY sets IRQ_STATUS bit 5, and the data are used as received
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - ``axi_rready`` comes from a flop, see section Read data

Bursts
~~~~~~

Every burst is INCR with 16-byte beats and full strobes. Word and beat indices count from the
strip's data start or header start, as laid out in *Thetford-FBC specification*, section
Surfaces and memory layout.

.. list-table::
   :header-rows: 1

   * - Traffic
     - ID
     - Burst start
     - Beats
   * - encoder data
     - AW 0
     - word index 8m of a strip (128-byte aligned)
     - 8, the last burst of a strip 1 to 8
   * - encoder headers
     - AW 1
     - header beat index 2m of a strip
     - 2, the last burst of a strip 1 when ceil(W/2) is odd
   * - decoder headers
     - AR 1
     - header beat index 16m of a strip
     - up to 16, the last shorter
   * - decoder data
     - AR 0
     - word index 16m of a strip (256-byte aligned)
     - up to 16, the last shorter

Because the bases and the pitch are multiples of 256 bytes, no burst crosses a 4 KB boundary.
The encoder writes exactly the strip's words and header beats, and never the gap up to the
pitch.

AW, W and AR each pass one register slice, and each of them can carry one transfer per cycle.

Read data
~~~~~~~~~

``axi_rready`` is asserted only when the block will take a beat, and the block keeps no data
beats in reserve. A memory sees the following.

- A data beat (ID 0) is accepted only when the decoder will use it in the next cycle. While
  the decoder uses a beat every cycle, ``axi_rready`` stays high on consecutive cycles.
- ``axi_rready`` is low in the cycle after a header beat (ID 1) is accepted, so header beats
  are accepted at most every other cycle.
- ``axi_rready`` may be high while no beat is offered, and may fall again without a beat
  having been taken. The memory must not wait for ``axi_rready`` before it asserts
  ``axi_rvalid``, as AXI4 requires.

Order
~~~~~

- Read and write bursts of a strip, data and headers alike, go out in address order, and strips
  in order. Header bursts of strip s go out in address order once the strip is packed. They are
  placed between the remaining data bursts of strip s and those of strip s+1, and all of them go
  out before the first data burst of strip s+2.
- W data follows AW order, burst after burst. Whether a burst's AW or its first W beat is
  presented first is free, so W beats may be presented before their address is accepted, as
  AXI4 allows.
- ``axi_wvalid`` may drop between beats of one data burst. A full data burst can be issued once
  six of its words are complete, and its last words follow as the encoder packs them. If the
  pixel source pauses, such a burst waits in mid-burst for the length of the pause.
- The block accepts B responses at any time and in any order of IDs. A job is done when every
  burst has been issued and every B response has arrived.
- The decoder reads the headers of strip 0 at job start. It requests the headers of strip s+1
  only after the last data beat of strip s has been accepted, and raises ``axi_arvalid`` for
  them four ``clk_core`` cycles after the edge that accepts that beat. It requests the data of a
  strip once all its headers have arrived and its line-buffer strip is free.
- R beats of ID 0 and ID 1 may arrive interleaved beat by beat. Beats of one ID must return in
  request order, as AXI4 requires.
- The block does not order its own reads against its own writes. Software starts a decode of a
  surface only after the encode job that writes it is done.


Display port (clk_disp)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``disp_data``
     - out
     - 64
     - two pixels, the left one in bits 31:0
   * - ``disp_valid``
     - out
     - 1
     -
   * - ``disp_ready``
     - in
     - 1
     -

A decoded surface leaves strip by strip. Within a strip, line 0 goes from left to right in 2W
entries, then lines 1, 2 and 3. There are no frame markers, and the display engine counts
entries. The entries of consecutive decode jobs follow each other in the stream. When no
earlier strip waits in the line buffer and the display FIFO is empty, the first entry of a strip
reaches ``disp_valid`` at most 16 ``clk_core`` cycles plus 10.1 ns after the edge that accepts
the strip's last data beat.

Once ``disp_valid`` is high, ``disp_valid`` and ``disp_data`` hold until ``disp_ready`` takes
the entry. The one exception is ``rst_disp_n``, which clears the output register at the first
``clk_disp`` edge of the reset.


AHB-Lite slave and interrupt (clk_fab)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     -
   * - ``ahb_haddr``
     - in
     - 12
     - bits 11:2 select the register, bits 1:0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ make a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     -
   * - ``ahb_hsize``
     - in
     - 3
     - ignored, every transfer acts on the whole 32-bit register
   * - ``ahb_hwdata``
     - in
     - 32
     -
   * - ``ahb_hready``
     - in
     - 1
     - address phase is sampled when high
   * - ``ahb_hreadyout``
     - out
     - 1
     -
   * - ``ahb_hresp``
     - out
     - 1
     - always OKAY (0)
   * - ``ahb_hrdata``
     - out
     - 32
     -
   * - ``irq``
     - out
     - 1
     - level, active high, OR of IRQ_STATUS AND IRQ_ENABLE, registered once

In normal operation reads and writes complete with no wait state. A read returns the value
that the register holds at the end of its address phase, so it includes a write of the
previous transfer and an event of the same cycle. ``irq`` is a flop that follows IRQ_STATUS
and IRQ_ENABLE one cycle later.

While ``rst_fab_n`` is low, ``ahb_hreadyout`` is high and no transfer is taken. The address
phase is sampled from the first ``clk_fab`` edge after release. A transfer sampled at that edge
gets exactly two wait states, one sampled at the second edge gets one, and later transfers get
none. The first data phase therefore ends no later than the fourth ``clk_fab`` edge after
release, and a write takes effect.

Registers
~~~~~~~~~

All registers are 32 bits and reset to 0 on ``rst_fab_n``. Bits not listed read as 0 and
ignore writes. Reads of unmapped offsets return 0, and writes to them or to read-only
registers are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4642_4301
   * - 0x010
     - ENC_HEADER_BASE
     - RW
     - [31:0] header region address bits 39:8
   * - 0x014
     - ENC_DATA_BASE
     - RW
     - [31:0] data region address bits 39:8
   * - 0x018
     - ENC_DATA_PITCH
     - RW
     - [15:0] strip pitch in 256-byte units, at least ceil(W/4)
   * - 0x01C
     - ENC_SIZE
     - RW
     - [6:0] W - 1, [25:16] S - 1
   * - 0x020
     - DEC_HEADER_BASE
     - RW
     - as ENC_HEADER_BASE
   * - 0x024
     - DEC_DATA_BASE
     - RW
     - as ENC_DATA_BASE
   * - 0x028
     - DEC_DATA_PITCH
     - RW
     - as ENC_DATA_PITCH
   * - 0x02C
     - DEC_SIZE
     - RW
     - as ENC_SIZE
   * - 0x030
     - START
     - WO, reads 0
     - [0] encode start, [1] decode start, on writing 1
   * - 0x034
     - STATUS
     - RO
     - [0] encode busy, [1] decode busy, [2] encode start pending, [3] decode start pending,
       [4] core in reset, [5] display in reset, [6] encode job in the core, [7] decode job in
       the core, [9:8] encode start count, [11:10] decode start count (Gray: 0, 1, 3, 2)
   * - 0x038
     - IRQ_STATUS
     - RW1C
     - [0] encode done, [1] decode done, [2] encode aborted, [3] decode aborted, [4] start
       while busy, [5] AXI4 error response, [6] pixel tlast mismatch
   * - 0x03C
     - IRQ_ENABLE
     - RW
     - [6:0] enables, bit for bit as IRQ_STATUS
   * - 0x040
     - ENC_LAST_WORDS
     - RO
     - data words written by the last completed encode job, summed over its strips

A direction is busy from the START that sends its job until the job's done or abort event. With
its coder region stopped, a job raises ``pix_tready`` for a waiting beat at most 11 ``clk_core``
cycles, and ``axi_arvalid`` for its first read at most 13, after the ``clk_fab`` edge that sends
its START toggle. A done event counts only while its direction is busy. A direction is pending
while its START waits, for one of two reasons.

- The fab side sees the core reset level, which it holds for four ``clk_fab`` cycles after the
  level clears. STATUS bit 4 shows the same level.
- The core still runs an older job of that direction, which can happen only after
  ``rst_fab_n`` alone.

The busy and pending bits of a direction are never both set. A START written while its
direction is busy or pending is ignored and sets IRQ_STATUS bit 4. A busy direction that sees
the core reset level is reported aborted. STATUS bit 5 shows the synchronized display reset
level. ENC_LAST_WORDS changes only with an encode done event.

STATUS bits 6 and 7 show the core's job level of each direction, set two to three ``clk_fab``
cycles after the start event and clear eight to nine cycles after the job ends in the core
(two to three synchronizer cycles and six cycles of hold). A START written while the direction
is not busy but its job bit is set is held pending. Bits 9:8 and 11:10 count the start events
that the core has taken, in Gray code, and only ``rst_core_n`` clears them. After ``rst_fab_n``
these bits are the only record of a START written just before the reset, and of a job that
still runs (section Resets of the specification).

An encode job is done when its last burst has been issued and every B response has arrived. A
decode job is done when every strip of the surface has been written into the line buffer,
before the display has taken it all. The done toggle changes three ``clk_core`` cycles after the
edge that accepts an encode job's last B response, and two after a decode job's last
line-buffer write (at most 14 after its last data beat). IRQ_STATUS shows the event at the fifth
or sixth ``clk_fab`` edge after the change.


Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - 1 in shift mode. Every clock gate passes its clock and every macro enable is held low.
       It must be 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, tied to 0 in the RTL and connected when the chains are stitched in the
       layout

In shift mode the tester drives ``scan_clk`` on all three clock pins.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A descriptor register is written while a job of that direction runs or is pending
     - The job keeps the values captured when its START was written. The register reads back
       the new value, and the next START uses it.
   * - START bit written while that direction is busy or pending
     - The bit is ignored and IRQ_STATUS bit 4 is set. The running job is not affected.
   * - START bit written in the same cycle as that direction's done event
     - It counts as written while busy, so it is ignored and sets bit 4.
   * - START written while the core is in reset
     - The start is held pending (STATUS bit 2 or 3) with the descriptor captured at the write,
       and is sent when the fab side no longer sees the core reset level.
   * - Both START bits in one write
     - Each direction is handled on its own, so both jobs start, or each one is refused or held
       pending by its own state.
   * - START after ``rst_fab_n`` alone while the core still runs an old job of that direction
     - The start is held pending until the old job ends in the core, then sent. The old job's
       done event is not reported.
   * - Core reset within about 2 to 4 ``clk_fab`` cycles of a job's done event
     - The job is reported aborted, not done.
   * - START followed by ``rst_fab_n`` within about 3 ns of the write's last edge (2.7 ns at
       1.1 GHz)
     - The job either runs or is lost. The first STATUS read after the reset shows which: the
       direction's start count has advanced if the core took it, and is unchanged otherwise.
       A taken job runs while its job bit (6 or 7) is set and gives no done event.
   * - ``rst_fab_n`` asserted while a START is pending
     - The START is discarded, and the start count does not advance for it.
   * - ``rst_core_n`` while a job runs from before ``rst_fab_n``
     - The job is reported aborted (IRQ_STATUS bit 2 or 3), as a busy job would be.
   * - AXI4 error or tlast mismatch in the cycles around the release of ``rst_fab_n``
     - An event that reaches the fab side in its reset, or in the four ``clk_fab`` cycles after
       its release, is not reported. After the ``clk_fab`` edge that releases ``rst_fab_n``
       this takes in an AXI4 error accepted up to about 8.0 ns later (8.2 ns at 1.1 GHz) and a
       tlast mismatch up to about 9.0 ns later (9.1 ns), as derived in *Thetford-FBC
       specification*, section Crossings under reset. An event less than 16 ``clk_core``
       cycles after an earlier change of its toggle goes with a further change 16 cycles after
       that change and is judged by it, so it can be reported although it came in the reset.
   * - START sent in the 2 to 3 ``clk_fab`` cycles before the fab side sees a core reset
     - The job is reported aborted, although the core may still run it. Its done event is
       ignored, and the next START of that direction is held pending until the job ends.
   * - Pixels offered while no encode job is active, after a job's last beat, or while the
       encoder is stopped
     - The beat waits at the port with ``pix_tready`` low. It is taken when a job is active and
       expects pixels, and it opens a stopped encoder.
   * - R beats of ID 0 and ID 1 interleaved
     - Accepted beat by beat. Headers and data go to their own destinations.
   * - IRQ_STATUS write of 1 in the same cycle as a new event on that bit
     - The event wins and the bit stays set.
   * - IRQ_ENABLE written in the same cycle as an event
     - ``irq`` follows the new status and enable one cycle later. The order is free.
   * - A register read in the same cycle as the value changes (STATUS, IRQ_STATUS,
       ENC_LAST_WORDS)
     - The read returns the new value. Events come from clk_core, so whether one lands in the
       same cycle as a read is free.
   * - AXI4 error responses or tlast mismatches less than 16 ``clk_core`` cycles apart (16.0 ns
       at 1.0 GHz, 14.5 ns at 1.1 GHz)
     - The first changes the toggle at once. The others go as one further change 16 cycles
       later, which sets the bit again if software has cleared it.
   * - A display entry is offered when ``rst_core_n`` is asserted
     - The display side sees the core reset at the second or third clk_disp edge after
       ``rst_core_n`` falls, and up to three more entries can follow the one offered at the fall
       until then. The entry offered then is held until ``disp_ready`` takes it, unless
       ``rst_disp_n`` is asserted, and ``disp_valid`` then stays low until the display side sees
       the core out of reset and new entries arrive.
   * - Decode running while ``rst_disp_n`` is asserted
     - The job goes on. The entries in the FIFO, in the output and spare registers, and up to 4
       entries already read from the line buffer are lost. The stream resumes with the first
       entry of the next line-buffer word not yet read.

Reset of one domain in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Ports while asserted
     - After release
   * - ``rst_core_n``
     - ``pix_tready``, every AXI4 valid and ready, low. The display side sees the core reset at
       the second or third clk_disp edge after ``rst_core_n`` falls, and up to three more
       entries can follow the one offered at the fall until then. The entry offered then is held
       until ``disp_ready`` takes it, unless ``rst_disp_n`` is asserted, and ``disp_valid`` then
       stays low until the display side sees the core out of reset and new entries arrive. AHB
       transfers continue, with STATUS bit 4 set.
     - Busy jobs are reported aborted (IRQ_STATUS bit 2 or 3) and their busy bits clear. No
       AR or AW is issued until the next START. A pending START is sent once the fab side no
       longer sees the core reset, four ``clk_fab`` cycles after the level clears.
   * - ``rst_disp_n``
     - ``disp_valid`` low from the first ``clk_disp`` edge of the reset. Core and AHB traffic
       continue, with STATUS bit 5 set.
     - ``disp_valid`` stays low until both sides are out of reset and new entries arrive. The
       stream resumes with the next unread line-buffer word.
   * - ``rst_fab_n``
     - ``ahb_hreadyout`` high, no transfer taken, ``irq`` low. Pixel, AXI4 and display traffic
       continue.
     - Registers read as reset values, except STATUS bits 6 to 11, which show the core's jobs
       and start counts. Jobs that still run complete without done events. The core sees no start that the
       reset caused. A transfer in the first cycle after release is taken with two wait
       states.
