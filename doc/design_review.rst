Thetford-FBC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. Each finding below comes with the case that fails it. The plan
was then fixed, and the fix is part of *Thetford-FBC specification* and *Thetford-FBC
interface*. A second review of the fixed plan, on resets and job starts, gave findings R2.1 to
R2.4. A third review, of the local clock gates that the idle-power run called for, read the
change, the plan and the tree-stage database, and gave findings R3.1 to R3.4. Finding R4.1 is
the mutant that survived sign-off, worked through the reference model. A fourth review, of the
change to the crossings under reset (a hold in each toggle receiver after its own release, and
the core's job levels in STATUS), read only the specification, the interface and the change,
and gave findings R5.1 to R5.5. It also ran its own proofs and a random simulation of the
control with 150 seeds of overlapping resets, and found no reset order that creates, loses or
doubles an event on that change. A fifth review, of the plan for the 1.1 GHz speed grade
(clk_core at 0.909 ns), read the released project with the new period and gave findings SG1 to
SG4. Finding SG5 came from the grade's trial placement, SG6 from the grade's build, SG7 from
the grade's testbench work, and SG8 from the trace of the grade's last open gate-level run. A
sixth review, of the testbench change that SG8 called for, read only the specification and the
change against the locked testbench (commit 8718825), and gave findings TB1 to TB4.

The runs named below are tests of the top-level testbench (``test=NAME``). All twelve pass at
commit d522d2e in the whole ``signoff run signoff/fbc.toml --record``, on the RTL and on the
synthesized and routed netlists. The
latency monitor checks every run against the 12-cycle limit. Figures marked as unit bench
figures come from the unit benches of the encoder and decoder, which are not kept in the
repository.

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
     - ``test=flat``, ``test=uniform``, ``test=workload``, with the latency monitor: 11 cycles
       worst (run record Decode latency from the pins).
   * - DR2
     - At 8 or 12 samples per cycle each component takes two cycles, and the flat case takes
       about 20 cycles.
     - medium
     - ``LANES`` sets the encoder width only. The decoder stays at 16 samples per cycle.
     - trial synthesis at ``LANES`` 8 and 16 (run record Trial synthesis), and the latency
       monitor at the chosen width (11 cycles)
   * - DR3
     - A decoder stopped between strips never sees the synchronous core reset. After release
       it resumes the cancelled job, and at power-up its flops stay unknown.
     - high
     - Both gates are forced open during the core reset and for four cycles after it, and the
       enable flops reset to open. The minimum reset length is specified.
     - four-state reset simulation from unknown state (``make reset-x-check``), and
       ``test=reset_core`` with the decoder stopped between strips and the encoder stopped in
       mid-job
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
       job counts
   * - DR5
     - The writeback engine pauses between strips, the encoder drains and is stopped, and
       nothing opens it again, so ``pix_tready`` stays low.
     - medium
     - A beat waiting at the pixel port also opens the encoder, and the specification states
       the wake latency.
     - ``test=pause``, 2 us between strips of one job: ``pix_tready`` rises exactly five
       edges after the resumed beat is first sampled
   * - DR6
     - An AHB write in the first cycle after ``rst_fab_n`` is lost behind the two-flop reset
       synchronizer.
     - medium
     - ``rst_fab_n`` is released synchronously to ``clk_fab`` and the address-phase registers
       use it directly. ``ahb_hreadyout`` inserts wait states until the register file is out
       of reset.
     - ``test=reset_fab``, a descriptor write in the first cycle after release and a read
       back
   * - DR7
     - Headers leave as 64 beats after each strip, two table reads each, and the packer
       stops for about 122 cycles a strip (3.2 Gpixel/s).
     - medium
     - Headers go out in two-beat bursts between data bursts, and an 8-word FIFO sits behind
       the packer.
     - ``test=flat``, ``test=uniform`` and ``test=raw``, each an encode job of eight strips
       of 128 blocks at full speed, counted over its pixel beats: ``encode_flat_gpixel_s`` =
       3.980, ``encode_2to1_gpixel_s`` = 3.980, ``encode_random_gpixel_s`` = 3.980 and
       ``encode_raw_gpixel_s`` = 3.558, each failing the run below its bound (3.9, 3.9, 3.5,
       and 99% of the write port's 3.556 for raw). ``test=workload`` reports
       ``encode_gpixel_s`` = 3.667 on its mixed content, counted to its last write response.
   * - DR8
     - The next strip's 64 header beats arrive in one run during a strip and hold data beats
       back for about 128 cycles (3.2 Gpixel/s).
     - medium
     - The next strip's headers are requested only after the current strip's last data beat
       has arrived.
     - ``test=flat`` and ``test=uniform``: ``decode_flat_gpixel_s`` = 4.000 and
       ``decode_2to1_gpixel_s`` = 4.000 within the strips of an eight-strip job, each failing
       the run below 3.9. Every read burst is served after a random 1 to 8 cycles and header
       bursts go out in one run, so the next strip's headers arrive at a random point of the
       strip's last blocks: 5 header beats landed inside the flat strips' windows, and the flat
       run fails with none. ``test=header_burst``, header bursts returned in one run, reports
       ``decode_gpixel_s`` = 4.000 within a strip.
   * - R2.1
     - A reset of one domain alone can still make a false start or done event. The toggle and
       the reset level pass through separate synchronizers and can be caught on different
       receiver edges, so the changed toggle may arrive before the level.
     - high
     - The synchronized toggle passes two more receiver flops before the compare, and the
       seen copy reloads while the peer reset level is seen.
     - ``test=reset_core``, ``test=reset_fab``, each after odd and even job counts.
       In RTL simulation both synchronizers have the same delay, so the skewed case is shown by
       ``make crossing-proof``: a k-induction proof of the real receivers with either first
       stage free to take a change one edge late, in both directions. The receiver without the
       two extra flops fails it with the review's trace (``make crossing-proof-check``).
   * - R2.2
     - A START written while the core is in reset is lost, and its direction stays busy for
       good.
     - medium
     - The fab side holds the START pending while it sees the core reset level and sends it
       after the level clears. A busy job is reported aborted when the core reset level
       appears.
     - ``test=start_rules`` (START during a core reset), ``test=reset_core``. A START
       followed within about 3 ns by ``rst_fab_n`` (2.7 ns at 1.1 GHz) may still be lost,
       and software reads the outcome from the start counts (R5.1, ``test=reset_fab``).
   * - R2.3
     - Pixels that arrive between encode jobs would be accepted with no descriptor behind
       them.
     - medium
     - ``pix_tready`` is high only while an encode job is active and still expects pixels,
       and only then does a waiting beat open the encoder.
     - ``test=start_rules`` (pixels offered before any START), ``test=idle``
   * - R2.4
     - A core reset alone would withdraw a display beat that is offered and not yet taken.
     - medium
     - The clk_disp output register keeps an offered beat until ``disp_ready`` takes it,
       unless ``rst_disp_n`` is asserted. ``disp_valid`` then stays low for the rest of the
       core reset.
     - ``test=reset_core`` with ``disp_ready`` held low
   * - R3.1
     - In shift mode the clk_fab launch registers race the gated encode descriptor for hold.
       On the first tree one descriptor bit missed hold by 0.6 ps at FF and eleven more had
       under 5 ps, while the ECO's fixed list buffered two other bits.
     - medium
     - The ECO stage takes its ends from the shift mode's own hold report on the routed
       database (all ends under 5 ps at FF) and puts one buffer in front of each D pin for
       every 10 ps that it lacks.
     - sign-off slack, shift mode at FF: +6.0 ps in the whole run on the layout of 21ce6ea
   * - R3.2
     - The specification gave the pixel port gate's enable about 350 ps at SS. The gate's
       clock pin is reached 241 ps ahead of the registers and the cell needs 74 ps of enable
       setup, which leaves 254 ps after the pin's input delay (+134 ps of slack).
     - low
     - Figure corrected. The clock report lists every local gate's enable slack at SS.
     - ``make clock-report``: +200.0 ps at SS on the layout of 21ce6ea
   * - R3.3
     - One balance buffer (23 ps) took the small write-data branch from 12.5 ps early to 10.9 ps
       late, and its registers sat at 351.6 to 354.3 ps on the first tree, over the 350 ps
       insertion target.
     - low
     - The trunk now has three always-on taps and 85 um between repeaters. Every branch came
       to 280 to 304 ps on the next tree estimate, with the write-data branch the earliest,
       so it gets no balance buffer. The balance step itself is unchanged.
     - ``make clock-report``: clk_core insertion 310.5 ps and skew 56.7 ps at SS on the layout
       of 21ce6ea
   * - R3.4
     - After the tree, the flow's own check no longer counts input ports that nothing reads
       (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``, ``axi_bid``) as unconstrained
       endpoints, so such a port would not fail a stage.
     - medium
     - No change. The check leaves out only input ports whose net has no load and names each
       in the log, and every other unconstrained endpoint still fails the stage. The ports
       keep the input budget of their bus, since the interface drives them like the rest.
     - the stage log line ``check: 10 unread inputs listed as endpoints``
   * - R4.1
     - Sign-off mutant 12 survives: the aligner's mask constant of bit 100 (``i < length``)
       becomes 101, which clears bit 100 of a segment exactly 101 bits long. The README held
       that no valid stream has a 101-bit segment, but they are common at k = 3: 56 in the
       earlier cases, and the R block 106, 84, 90, 85, 97, 106, 96, 97, 102, 94, 88, 85, 97,
       82, 94, 95.
     - low
     - No RTL change. Bit 100 of a coded 101-bit segment is its last bit, the zero that stops
       residual 15's unary code, so the cleared bit is 0 already and the mutant changes no
       valid stream's output. A stream with that bit set is invalid: the model's decoder
       rejects it (the unary field runs past the segment length) and the specification gives
       no output for it. The bit after the segment does not matter either: the unary decoder
       takes its fifteen quotients from the bits up to the fifteenth zero.
     - model self-test: every coded segment of every case ends with 0 (22 failures on a model
       that sets bit 100 of each 101-bit segment), and the block, its 101 bits and the
       rejection with bit 100 set as worked examples. ``test=gradient_odd`` encodes and
       decodes the case ``segment_101``: 256 segments of 101 bits that end on every bit of a
       word and are followed by eight ones. The mutant survives it, as it must.
   * - R5.1
     - A clear core job bit after ``rst_fab_n`` does not mean that the START was lost. A job
       shorter than the fab reset runs and ends inside it, software writes START again, and
       the job runs twice. A START sent from pending and then met by the reset looked like the
       older job.
     - high
     - The core counts the start events it takes per direction, in two-bit Gray code that
       only ``rst_core_n`` clears, shown in STATUS bits 9:8 and 11:10. The first read after the
       fab reset is final: an advanced count means the core took the START.
     - ``test=reset_fab``: START met by ``rst_fab_n`` one cycle before, 1.6 ns, 2.6 ns and one
       cycle after its data phase, judged by the count, and a fab reset of 400 ns that outlasts
       the job, after which the count has advanced and the surface was written once
   * - R5.2
     - A job left running by ``rst_fab_n`` and then ended by ``rst_core_n`` gave no event, and
       its job bit cleared as if it had completed.
     - medium
     - A job that the core still holds when the fab reset ends is an orphan, and the core reset
       level, which arrives before the job level clears, reports it aborted.
     - ``test=reset_core``: a job left running by the fab reset, then a core reset of 15 ns,
       reports the abort bit of its direction
   * - R5.3
     - The specification gave the receiver hold only the overlapping resets, which the proof
       closes with two cycles. An older job that ends just before the fab release, followed by
       a START in the first transfer, has its done change reach the compare in the fifth or
       sixth cycle after release. With three cycles it was counted as the new job's done.
     - low
     - The specification gives both reasons for four cycles.
     - ``test=reset_fab``: an old job ending around the fab release and a START in the first
       transfer, swept over the release, with the new job's done checked against its own end
   * - R5.4
     - An AXI4 error or tlast mismatch that reaches the fab side in its reset, or in the four
       cycles of hold after its release, is not reported (up to 8 ns after the pin's release
       edge, 8.2 ns at 1.1 GHz). Before the change it was reported from 10 ns before the release.
     - low
     - No change. The fab reset clears IRQ_STATUS, so an event at its release belongs to no
       interval that software can read. The interface states the window.
     - no test: the outcome is the interface's row for this case, and the bench's reset runs
       raise no error near the release
   * - R5.5
     - The interface said that a START is held pending while the job bit is set, which is
       true only while the direction is not busy, and gave the bit's clearing as six cycles
       after the done toggle, which is eight to nine.
     - low
     - Both sentences corrected.
     - reading of the register file against the interface
   * - SG1
     - The testbench fails at 0.909 ns. ``test=reset_fab`` moves the old job's last write
       response one clk_core cycle per pass while the fab release edge is a fixed number of
       clk_fab edges after the START, so at 0.909 ns the last pass ends about 0.5 ns before
       the release edge and no pass holds the START ("the sweep ends too early").
       ``test=reset_core`` counts its 15, 13 and 10 ns resets in clk_core cycles, so the case
       meant to keep to the 15 ns minimum is 13.6 ns.
     - high
     - Every time that the specification gives in nanoseconds, and every sweep across a span
       in nanoseconds, is derived in the testbench from the clock periods. Each sweep checks
       that it reached its case.
     - the twelve runs at ``+period_ns`` 1.0 (``signoff/fbc.toml``) and 0.909
       (``signoff/fbc_1100.toml``), on the RTL and on release 1.2's netlists (run record
       Testbench at both clk_core periods)
   * - SG2
     - The grade's period never reaches the bench. Each run gets ``+period_ns`` from the
       design file's first clock, so with the period set only in the constraints the grade
       simulates at 1.0 ns, the workload reads 3.667 Gpixel/s against 3.85, and power and
       the cell share of IR drop come from 1.0 ns activity.
     - medium
     - The grade has its own design file with clk_core at 0.909 ns, named in
       ``signoff/fbc_1100.toml`` and written from the 1.0 GHz one by
       ``scripts/grade_design.py`` (``make grade-design-check`` in CI).
     - ``signoff run signoff/fbc_1100.toml --only lock,design,bench`` in CI, with the
       workload's figures against the 3.85 Gpixel/s goal
   * - SG3
     - The functional constraints bound the crossings with a literal 1000 ps. The display
       FIFO's write pointer can step on consecutive clk_core edges. At 0.909 ns bit 0 changes
       at t on a 980 ps path and bit 1 at t + 909 ps on a 60 ps path, arriving at t + 969 ps,
       so a clk_disp edge at t + 975 ps samples Gray 3 and the read side fetches an entry
       before it is written. Both paths meet the 1000 ps bound.
     - medium
     - The clk_core period is a configuration variable (``CORE_PERIOD_PS``), and every
       crossing is bounded by one period of the faster of its two clocks: 1000 ps at 1.0 GHz,
       as in release 1.2, and 909 ps at 1.1 GHz. The skew between two pointer bits is then
       less than the bound by at least the launching flop's clock-to-output.
     - sign-off's constraint checks at 909 ps on release 1.2's layout (``signoff run
       signoff/fbc_1100.toml --only sdc,constrained,exceptions,clocks``, all pass), the
       grade's whole sign-off with the derived bounds (release 2.0, to come), and
       *Thetford-FBC specification*, section Crossings, for both periods. At 1.0 GHz the
       new constraints give the same synthesized netlist and release 1.0's placed, tree,
       routed, ECO and finish DEFs, and the swap and recovery stages, run on them with the
       earlier build's sign-off extractions, give release 1.1's and 1.2's DEFs byte for byte
       (SHA-256 ad59c0a6... for 1.2).
   * - SG4
     - Once the grade's build changes the RTL or the flow in place, main can no longer
       rebuild release 1.1's DEF, the frozen start of the recovery's configuration, so those
       configurations fail or drop out unannounced.
     - low
     - From release 2.0 on, ``make signoff`` rebuilds release 2.0 and judges it at both
       periods, and releases 1.0 to 1.2 rebuild by ``make signoff`` at their release commit
       f9240f1. Their ECO stages, configurations and targets left main with the flow change.
     - ``make signoff`` from a clean clone at the release 2.0 commit, and the README's release
       list
   * - SG5
     - Scan chain 0 starts on a clk_fab register, and in function mode ``scan_in[0]`` is
       timed into it by its clk_core input delay. At 909 ps clk_core and clk_fab have no
       common period in the timer's reach, so it timed the path against an edge that never
       comes (-690 ps), and the trial's repair stalled on that end.
     - medium
     - ``scan_in`` gets a crossing bound into clk_fab and clk_disp registers at both periods.
       Until release 2.0 it applied only where clk_fab is not a whole number of core periods,
       because at 1000 ps it changed release 1.0's placed DEF.
     - the trial placement at 0.909 ns (run record Trial placement at 0.909 ns, runs r1 and
       r5), and the exceptions check of both whole sign-offs of release 2.0, where the bound
       matches its path
   * - SG6
     - In function mode the scan ports carried the 500 ps budgets of the other clk_core ports.
       Under the crossing bound of SG5 that left 409 ps from ``scan_in[0]`` to the first
       register of chain 0 at 909 ps, and the shift mode's hold buffers on that path took
       more (-104.8 ps at SS). Two ``scan_out`` ends of release 1.2's layout missed their
       500 ps output delay by 43.2 ps at 909 ps.
     - low
     - The scan ports carry nothing in function mode and are timed only to keep their ends
       constrained, so their budgets are 100 ps outside the block at both periods, with the
       reason in the functional constraints. No path is made false.
     - the whole sign-offs of release 2.0 at both periods (sdc and slack checks), run record
       Release 2.0 build at 0.909 ns, run r2
   * - SG7
     - The specification argued that the display FIFO's reset level is always seen before a
       pointer that the peer reset cleared, because the pointer crosses through one stage more.
       That does not allow for a first synchronizer stage that takes the level one edge late,
       and the crossing proof left the FIFO's Gray pointers and reset levels out.
     - medium
     - A crossing proof of the FIFO as built, with both clocks from one time base at each
       grade's exact ratio and every first stage free to take its change one edge late. It
       finds no counterexample: the level is seen no later than the cleared pointer, on the
       same edge at worst, with nothing to spare. The specification states that, and what the
       proof leaves out. No RTL change.
     - ``make crossing-proof`` (the two reset properties proven without a bound at both
       periods, the beat, progress and storage properties bounded to 32 and 23 clock events)
       and ``make crossing-proof-check``, where a read side that ignores the core reset level
       and levels taken two edges late fail, the second also in the unbounded tasks
       (*Thetford-FBC specification*, section Crossings under reset)
   * - SG8
     - The grade's gate-level ``test=reset_fab`` fails on the final netlist at 0.909 ns and passes
       on the synthesized one. The pixel source, memory and display sink draw from one random
       state, so the traffic follows the order in which the simulator wakes them on one edge,
       which differs between the two netlists' models (ports equal to 456.7 ns). The held-START
       sweep counts the old job's tail as ``int'(x + 0.5)``, which reads 5.0 cycles as 6, so on
       that traffic five held passes end a cycle short and slice 4 is never met. The test's
       watchdog is a fixed 60 us and its period 0.910 ns.
     - high
     - A random stream for each process, seeded from test, seed and stream name; the memory's
       read address and data in one process; line-buffer judgements at the falling edge; model
       state read and written by the sequences only off the models' edges; clock phases that
       never share a time step, at 10 fs steps with ``clk_core`` at exactly 0.909 ns. The tail
       counted with ``$rtoi(x + 0.5)`` and up to three passes a slice. Changed checks: the
       watchdog (a deadline from each part's longest expected time plus 20 us, where it was 60,
       80 or 100 us a test), the sweep's bound (three passes a slice, two before), the latency,
       wake and tail counts (rounded to nearest, one cycle lower where the old form rounded a
       whole count up), and the header beats in a strip's rate window and the stopped-decoder
       wake (judged at the falling edge after the beat or read). Added checks: a memory latency
       of at least one cycle, a block written on the edge of its last data beat, the period in
       whole 10 fs halves and as measured, falling-edge waits that end on their edge, and in
       ``test=raw`` a display stalled 2 us with the FIFO full.
     - ports of the synthesized, final and RTL runs equal from 150 ns to the end of
       ``test=reset_fab`` at 0.909 ns and of ``test=reset_core`` and ``test=raw`` at 1.0 ns,
       where the old testbench's differ at 457.6 and 543.9 ns; the 24 runs giving equal notes,
       times and figures in the two simulators; ``signoff run ... --only
       bench,coverage,mutants,gatesim,placement,goals`` at both periods on release 2.0's layout
       (run record *Testbench independent of process order*)
   * - TB1
     - A wait on a named event inside a class method ended in the sign-off simulator when the
       event had fired in the time step before, so after a rising-edge wait the new
       ``@(core_fall)`` returned at once. The core reset's release cleared
       ``pixel_release_next`` on the rising edge on which the pixel source reads it, and the
       orphan's core reset cleared the job state there. ``test=reset_core`` at 0.909 ns ran a
       clk_core cycle apart in the two simulators from 3.3 us.
     - high
     - Falling clk_core and clk_fab edges are counted after their monitors, the sequences and
       the register port wait for the count to change, and a wait that ends off its edge fails.
     - the 24 runs equal in both simulators, with ``test=reset_core`` among them; the guard fails
       on a wait that ends on the rising edge
   * - TB2
     - ``timeunit`` and ``timeprecision`` stood after the package import, which the four-state
       simulator warns of, and the whole-step check computes with a constant, so a tool that
       ignored them would run ``clk_core`` at 0.910 ns unnoticed.
     - low
     - The declarations stand first, and every clk_core period is measured against
       ``+period_ns``.
     - the measured-period check fails on a clock 20 fs slow
   * - TB3
     - The watchdog's budgets added up to 5 to 11 times a run's length (403.7 us for
       ``reset_fab``'s 52.6 us), so a hang late in a test was reported hundreds of microseconds
       later.
     - low
     - The deadline is the latest end of a part begun so far, plus 20 us.
     - at least 20.1 us left at every check in the 24 runs; a hung wait in ``test=reset_fab``
       fails at 34.9 us
   * - TB4
     - The corrected counts move recorded figures: the decode latency reads 10 cycles where
       ``runs/signoff.csv`` and the run record *Testbench at both clk_core periods* say 11, and
       the wake count reads 5 at both periods.
     - low
     - No change to the checks. The bench figures in ``runs/signoff.csv`` were renewed at both
       periods (``signoff run ... --only bench --record``), and the specification's unit-bench
       figure (10 cycles) agrees.
     - ``make signoff`` from a clean clone, whose two whole sign-off runs failed only the record
       check on this figure before the renewal and pass after it (run record *Testbench
       independent of process order*)
