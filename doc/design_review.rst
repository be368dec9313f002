Thetford-FBC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. Each finding below comes with the case that fails it. The plan
was then fixed, and the fix is part of *Thetford-FBC specification* and *Thetford-FBC
interface*. A second review of the fixed plan, on resets and job starts, gave findings R2.1 to
R2.4.

The runs named below are tests of the top-level testbench (``test=NAME``), and none of them has
been run yet. The latency monitor checks every run against the 12-cycle limit. Figures marked
as unit bench figures come from the unit benches of the encoder and decoder, not from the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Flat strips code every segment to 23 bits. The beat holding the end of block 10 (bits
       896 to 1023) also serves B and A of block 9 and R, G, B of block 10, five segments ahead
       of the last one. With the first stage list the decode latency was 14 cycles.
     - high
     - The aligner reads the previous beat and the port register directly, unary decode
       includes unfold, and inverse residuals take one stage, so 1 + 5 + 3 + 2 = 11 of 12
       cycles. As built, the R port is one register whose ``axi_rready`` is set a cycle ahead
       from the decoder's segment plan, so a data beat never waits inside the block. The
       two-segment fallback was not needed.
     - ``test=flat``, ``test=uniform``, ``test=workload``, with the latency monitor (planned).
       Unit bench figure: 10 cycles on flat and uniform 23 to 25-bit content.
   * - DR2
     - At 8 or 12 samples per cycle each component takes two cycles, and the flat case takes
       about 20 cycles.
     - medium
     - ``LANES`` sets the encoder width only. The decoder stays at 16 samples per cycle.
     - trial synthesis at ``LANES`` 8 and 16 (run record Trial synthesis), and the latency
       monitor at the chosen width (planned)
   * - DR3
     - A decoder stopped between strips never sees the synchronous core reset. After release
       it resumes the cancelled job, and at power-up its flops stay unknown.
     - high
     - Both gates are forced open during the core reset and for four cycles after it, and the
       enable flops reset to open. The minimum reset length is specified.
     - four-state reset simulation from unknown state, ``test=reset_core`` with the decoder
       stopped between strips and the encoder stopped in mid-job (both planned)
   * - DR4
     - A reset of one domain alone returns its toggles to 0 and makes a false start or done.
       A display reset drops the read pointer from 72 to 0 in one edge, changing several Gray
       bits at once.
     - high
     - Reset levels cross into the other domains, toggle receivers reload their seen copies
       while the peer is in reset and at their own release, either core or display reset
       clears both FIFO pointers, and ``disp_valid`` stays low until both sides are out of
       reset.
     - ``test=reset_core``, ``test=reset_disp``, ``test=reset_fab``, each after odd and even
       job counts (planned)
   * - DR5
     - The writeback engine pauses between strips, the encoder drains and is stopped, and
       nothing opens it again, so ``pix_tready`` stays low.
     - medium
     - A beat waiting at the pixel port also opens the encoder, and the specification states
       the wake latency.
     - ``test=pause``, 2 us between strips of one job (planned)
   * - DR6
     - An AHB write in the first cycle after ``rst_fab_n`` is lost behind the two-flop reset
       synchronizer.
     - medium
     - ``rst_fab_n`` is released synchronously to ``clk_fab`` and the address-phase registers
       use it directly. ``ahb_hreadyout`` inserts wait states until the register file is out
       of reset.
     - ``test=reset_fab``, a descriptor write in the first cycle after release and a read
       back (planned)
   * - DR7
     - Headers leave as 64 beats after each strip, two table reads each, and the packer
       stops for about 122 cycles a strip (3.2 Gpixel/s).
     - medium
     - Headers go out in two-beat bursts between data bursts, and an 8-word FIFO sits behind
       the packer.
     - ``test=workload``, which reports ``encode_gpixel_s`` (planned). Unit bench figures at
       ``LANES`` = 16: 3.98 Gpixel/s on flat and 2:1 content, 3.55 on raw content.
   * - DR8
     - The next strip's 64 header beats arrive in one run during a strip and hold data beats
       back for about 128 cycles (3.2 Gpixel/s).
     - medium
     - The next strip's headers are requested only after the current strip's last data beat
       has arrived.
     - ``test=header_burst``, header bursts returned in one run, which reports
       ``decode_gpixel_s`` (planned). Unit bench figure: 0.99 segments per cycle within a
       strip.
   * - R2.1
     - A reset of one domain alone can still make a false start or done event. The toggle and
       the reset level pass through separate synchronizers and can be caught on different
       receiver edges, so the changed toggle may arrive before the level.
     - high
     - The synchronized toggle passes two more receiver flops before the compare, and the
       seen copy reloads while the peer reset level is seen.
     - ``test=reset_core``, ``test=reset_fab``, each after odd and even job counts (planned)
   * - R2.2
     - A START written while the core is in reset is lost, and its direction stays busy for
       good.
     - medium
     - The fab side holds the START pending while it sees the core reset level and sends it
       after the level clears. A busy job is reported aborted when the core reset level
       appears.
     - ``test=start_rules`` (START during a core reset), ``test=reset_core`` (planned)
   * - R2.3
     - Pixels that arrive between encode jobs would be accepted with no descriptor behind
       them.
     - medium
     - ``pix_tready`` is high only while an encode job is active and still expects pixels,
       and only then does a waiting beat open the encoder.
     - ``test=start_rules`` (pixels offered before any START), ``test=idle`` (planned)
   * - R2.4
     - A core reset alone would withdraw a display beat that is offered and not yet taken.
     - medium
     - The clk_disp output register keeps an offered beat until ``disp_ready`` takes it,
       unless ``rst_disp_n`` is asserted. ``disp_valid`` then stays low for the rest of the
       core reset.
     - ``test=reset_core`` with ``disp_ready`` held low (planned)
