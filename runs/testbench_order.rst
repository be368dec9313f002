Testbench independent of process order
======================================

The grade's sign-off stayed open on one gate-level run, ``final/test=reset_fab`` at 0.909 ns
(run record *Gate-level test=reset_fab at 0.909 ns*). Its stimulus depended on the order in which
the simulator wakes the processes of one clock edge, which the language leaves free and which
differs between the compiled models of two netlists. We repaired the testbench at that cause and
at three more: the held-START sweep, the fixed watchdogs and the rounded period. The RTL, constraints, flow and layout did not change. Release 2.0's layout (final DEF
SHA-256 71397ca5...) is what the runs below judge.

Before
------

``signoff run signoff/fbc_1100.toml --only gatesim`` with the testbench of main (d3329e8), 6 cores:

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 267 s
         fail final/test=reset_fab: fails from seed1, seed2, seed3, ones: BENCH FAIL START held
         behind an old decode job: the old job ended in slices 00101111 of 6 in the clk_fab
         cycle, the sweep ends too early (at 46374.430 ns)

What was found
--------------

We listed every process of the testbench (the bus models, the memory models' calls into the
package, the monitors in ``fbc_tb`` and the sequences) with the variables that each reads and
writes on an edge. These shared a variable on one edge with an outcome that depended on order:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Found
     - Fix
   * - One random state for the pixel source, the memory's channels, the display sink and the
       sequences
     - A stream for each process that draws, seeded from the test, the seed and the stream's name
       (``pixel_source``, ``axi_memory.write``, ``.response``, ``.read_address``, ``.read_data``,
       ``display_sink``, ``sequence``). The AHB master draws nothing.
   * - The memory's AR process checked a request against the beat counts that its R process
       updates on the same edge
     - One process for read address and data. A request is checked against the beats taken
       before its edge.
   * - The W and AR processes queue entries that the B and R processes offer. An entry ready on
       the edge that queues it would go out on that edge or the next.
     - Every latency is at least one cycle, and the memory now fails a smaller one.
   * - The line-buffer models call the package on their own processes. A header beat counted in
       a strip's rate window read the block count that a write on the same edge updates, and the
       stopped-decoder wake read the busy time that the R process sets on that edge.
     - Both are judged at the falling ``clk_core`` edge that follows. A block written on the edge
       of its last data beat fails in either order, where it passed when the R process ran first.
   * - Sequences polled model counters (pixels, strips, display entries, job completion) on the
       rising edge on which the models write them
     - They poll on the falling edge. For ``clk_core`` they wait for a count of falling edges that
       a monitor advances after judging the line-buffer events (``next_core_fall``).
   * - The register port resumed on the event ``fab_edge`` at the rising ``clk_fab`` edge, where
       the AHB master completes a transfer and takes the next request. A request queued on that
       edge went out on it or a cycle later.
     - The register port waits for a count of falling ``clk_fab`` edges, advanced after the START
       monitor and the ``irq`` sample (``next_fab_edge``).
   * - Sequences wrote model settings on rising edges: the display's ready rate after a display
       reset, the job state and pixel queue at an orphan's core reset, the check enable at
       power-up.
     - Those writes follow the next falling edge.
   * - Reset assertions at a random phase, and the START-meets-fab-reset offsets, could end on an
       edge of another clock, and the clocks met each other. At 1 ps steps an edge of ``clk_core``
       met one of ``clk_fab`` every 227.5 ns at 0.909 ns, and one of ``clk_disp`` every 210 to 383
       ns at either period.
     - 10 fs steps and clock phases on different fractions of a picosecond, so no two clocks share
       a time step. A sequence's delay starts from its own clock's rising edge and ends off every
       edge.

The review of the change found one more (finding TB1 of the review table). A wait on a named event
inside a class method ended at once in the sign-off simulator when the event had fired in the time
step before, so the first version's falling-edge event still let three writes land on a rising
edge (the core reset's release and the orphan's core reset), and ``test=reset_core`` at 0.909 ns
ran a cycle apart in the two simulators from 3.3 us. The counted waits above replaced the events,
and each fails if it ends off its edge.

No model samples a port on the edge that changes it. The netlists' flops and the RTL update
non-blocking, and the testbench drives the design's inputs non-blocking on an edge or between
edges. One order dependence is left and does not touch the stimulus: the watchdog process reads
its deadline every 500 ns and a sequence can add to it in that time step. It decides only a run
that is exactly at its deadline, and every run ends well inside it (below).

Why the held-START sweep missed
-------------------------------

The sweep aims each held pass at a ``clk_core`` edge in a missing slice and releases the old job's
last data beat ``tail + 1`` cycles ahead of it, with the tail (last beat to the job's end) from the
pass before. A print of each pass on the final netlist showed the tail at 5.0 cycles in every pass,
latency and held alike, while the count used was 6. The count was ``int'(x + 0.5)``, and a
SystemVerilog cast already rounds to nearest, so 5.0 became 5.5 and then 6 whenever floating-point
noise put ``x`` at or just above 5.0. On the final netlist's traffic that happened on every pass, so
every held pass released its beat a cycle early and ended a cycle short of its slice. The comment
that a held beat ends the job a cycle sooner than one in a burst was wrong.

.. code-block:: text

   pass 6 target 2 end_edge 35316.105 tail 6 last_beat 35310.645 old_end 35315.195 new_tail 5.0
   pass 7 target 2 end_edge 37321.745 tail 6 last_beat 37316.285 old_end 37320.835 new_tail 5.0
   ...
   pass 11 target 2 end_edge 45441.675 tail 5 last_beat 45437.125 old_end 45441.675 new_tail 5.0

The tail and two other counts of the same form (the decode latency and the stopped-decoder wake)
now truncate ``x + 0.5``. Their conditions and limits are unchanged. At the exact period the old
form made the wake count 5 or 6 from one wake to the next, and the testbench failed its own check
that every wake gives the same delay on six of the twelve RTL runs at 0.909 ns. The latency count
reads 10 cycles worst where it read 11, as the decoder's unit bench measured (*Thetford-FBC
specification*, section Decode latency).

The sweep now allows three passes a slice: one latency pass each, and at most two held passes for
each slice still missing, because a held pass ends on its aim unless the tail changed since the
pass before, and the next pass aims with the new one. Reaching the bound fails as before.

Watchdogs and the period
------------------------

Each part of a test gives its longest expected time as it begins. A job counts every beat at the
lowest rate that its traffic settings give and every read burst's latency one after another, plus
2 us for its register accesses. A reset part takes 5 us, and a planned wait its own length. The
deadline is the latest end of a part begun so far, plus a margin of 20 us. In the grade's bench run
(below) at least 20.1 us was left at every check of every run (``start_rules``), and
``reset_fab`` ended at 52.6 us against a final deadline of 76.9 us. A first version added the
budgets up instead, which left deadlines of 5 to 11 times a run's length (finding TB3).

``clk_core`` runs at exactly 0.909 ns with two halves of 454.5 ps (50% duty cycle), and at 1.0 ns
as before. Every period is measured against ``+period_ns``. ``clk_disp`` runs at exactly 1.6835 ns,
where 1 ps steps gave 1.684 ns.

Each new check was seen to fail once on a bad input, in a copy of the testbench:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - period in whole 10 fs halves
     - ``+period_ns=0.90915``
     - ``BENCH FAIL clk_core period 0.909150 ns is not two whole halves of 10 fs steps``
   * - memory latency of at least one cycle
     - ``b_latency_min = 0`` at full speed, ``test=pause``
     - ``BENCH FAIL memory latency of 0 cycles, at least 1 needed``
   * - block written no sooner than its last data beat
     - beat times recorded 1 us late, ``test=idle``
     - ``BENCH FAIL block 0 of strip 0 written before its last data word arrived``
   * - measured period
     - each ``clk_core`` half 10 fs long, ``test=reset_fab`` at 0.909 ns
     - ``BENCH FAIL clk_core period measured 0.909020 ns, 0.909000 ns expected``
   * - falling-edge wait ends on its edge
     - the wait also ends while ``clk_core`` is high
     - ``BENCH FAIL a wait for a falling clk_core edge ended off the edge``
   * - watchdog deadline
     - a wait for a millionth pixel beat, ``test=reset_fab`` at 0.909 ns
     - ``BENCH FAIL watchdog: test reset_fab still running after 34856 ns``
   * - sweep bound
     - ``slices + 1`` passes, ``test=reset_fab`` at 0.909 ns
     - ``BENCH FAIL ... ended in slices 00011111 of 6 ..., the sweep ends too early``

Order independence
------------------

The bound probe ``scripts/port_trace.sv`` prints every port's handshake at each rising edge of its
clock, with the payload while it is valid. Each run is sign-off's gate-level build line from its
``build.log.cmd`` with the probe added and a copy of the testbench in place of ``tb/``, run with
sign-off's plusargs of ``seed1``. The RTL runs start from zeros, since the RTL from a random state
stops at 1 ns on the line buffer's assertion, whose guard is itself random before the first reset
edge. ``scripts/compare_port_traces.py`` compares the lines from 150 ns, when every reset has
ended; the netlists' ports before that come from their random start state.

.. list-table::
   :header-rows: 1

   * - Test and period
     - Testbench of d3329e8, synthesized and final
     - Testbench of 4abd8c8, synthesized, final and RTL
   * - ``reset_fab``, 0.909 ns
     - differ at 457.645 ns (``pix_tvalid``, ``axi_bvalid``)
     - equal, 99,415 lines to 52,636.5 ns
   * - ``reset_core``, 1.0 ns
     - differ at 543.870 ns (``pix_tvalid``, ``axi_bvalid``)
     - equal, 45,939 lines to 25,756.9 ns
   * - ``reset_core``, 0.909 ns
     -
     - equal, 47,611 lines to 25,286.5 ns
   * - ``raw``, 1.0 ns
     -
     - equal, 53,949 lines to 30,221.9 ns

The two simulators order processes differently, so we also ran the twelve tests at both periods on
the RTL in the simulator that sign-off uses and in the team's four-state simulator. All 24 pass in
both, and each pair of logs has the same notes at the same times and the same figures.

On the repaired testbench the held-START sweep runs the same passes on all three: six latency
passes ending 2.70, 0.24, 1.86, 3.48, 0.55 and 2.16 ns into a ``clk_fab`` cycle, then held passes
aimed at slices 1 and 5 that end at 1.50 and 4.48 ns, each on its aimed edge.

After
-----

Release 2.0's layout, testbench of 4abd8c8, 12 cores, each run with its own output folder. The
placement check is in the list because only it measures ``die_area_um2``, which the goals check
judges. A first run without it ended with ``ERROR goals`` on that figure alone.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff/fbc_1100.toml`` (0.909 ns)
     - ``signoff/fbc.toml`` (1.0 ns)
   * - bench
     - 17 of 17, 381 s
     - 17 of 17, 312 s
   * - coverage
     - 99.691% of lines, 99.067% of branches
     - 99.691% of lines, 99.067% of branches
   * - gatesim
     - 24 of 24, ``final/test=reset_fab`` from every start
     - 24 of 24
   * - mutants
     - 29 of 30 and 20 of 20, survivor 12 as before
     - 29 of 30 and 20 of 20, survivor 12 as before
   * - goals
     - encode 4.034 and decode 4.400 Gpixel/s (3.85), die area 28,001 um2
     - encode 3.667 and decode 4.000 Gpixel/s (3.5), die area 28,001 um2

.. code-block:: text

   fbc_1100  PASS  gatesim      24 of 24 items passed, 566 s
             PASS  mutants      2 of 2 items passed, 620 s
             PASS  goals        4 of 4 items passed, 0 s
   fbc       PASS  gatesim      24 of 24 items passed, 536 s
             PASS  mutants      2 of 2 items passed, 592 s
             PASS  goals        4 of 4 items passed, 0 s

The four-state reset check (``make reset-x-check``) and the scan shift through all 16 chains of
the final netlist (``make scan-shift SCAN_NETLIST=build/fbc/finish/fbc.v``) pass on the repaired
testbench's package and models. The 1.0 ns rate figures are those of the specification's table.

A run at 1.0 ns on eec7c97 caught 28 of 30 mutants: with the new streams the raw roundtrip's
traffic no longer filled the display FIFO, and mutant 26 (the FIFO storage written on every cycle)
survived there. ``test=raw`` now holds the display for 2 us of a decode job, so the FIFO waits full.
The mutant fails on that at 1.0 ns and in the raw roundtrip at 0.909 ns, and the unmutated RTL
passes with the same rate figures.

Before and after, at 0.909 ns on release 2.0's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d3329e8)
     - After (4abd8c8)
   * - gate-level runs passing
     - 23 of 24
     - 24 of 24
   * - held-START sweep on the final netlist
     - 12 passes, slices 00101111
     - 8 passes, all six slices
   * - ``reset_fab`` watchdog
     - 60 us
     - 76.9 us at the end, from its parts
   * - decode latency
     - 11 cycles
     - 10 cycles
   * - encode and decode throughput (Gpixel/s)
     - 4.03, 4.396
     - 4.034, 4.400
   * - ``clk_core`` period applied
     - 0.910 ns
     - 0.909 ns

Whole sign-off
--------------

``make signoff`` from a clean clone of 1581f0d rebuilt release 2.0 with its final DEF byte for byte
(SHA-256 71397ca5...) in 46 minutes, at 8 layout threads. Every part passed but the two whole
sign-off runs, which failed on the record check alone:

.. code-block:: text

   FAIL  record       28 of 29 items passed, 0 s
         fail bench_decode_latency_cycles: 10, recorded as 11 (within 0.22)
   SIGNOFF FAIL fbc_1100 (not signed off): 27 passed; failed: record; ...

This is the figure that finding TB4 expected to move. The bench figures in ``runs/signoff.csv``
were renewed with ``signoff run signoff/fbc_1100.toml --only bench --record`` and the same on
``signoff/fbc.toml`` (commit 4c21027). Besides the latency, the busy and idle windows moved by up
to 17.5 ns and the 0.909 ns rates by up to 0.005 Gpixel/s. ``make signoff`` from a clean clone of
4c21027 then gave:

.. code-block:: text

   SIGNOFF PASS fbc_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbc_1100`` (0.909 ns)
     - ``fbc`` (1.0 ns)
   * - setup slack at SS
     - +14.3 ps
     - +105.3 ps
   * - hold slack at FF
     - +10.9 ps
     - +10.9 ps
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - encode and decode (Gpixel/s)
     - 4.034 and 4.400
     - 3.667 and 4.000
   * - decode latency
     - 10 cycles
     - 10 cycles

All seven parts passed in 51 minutes with the same final DEF: the clock report meets every target
at both periods, the idle ratio is 10.9% at TT and 13.6% at SS at 0.909 ns and 11.1% at TT at
1.0 ns, and the layout checks, scan shift, equivalence, four-state reset check, crossing proofs
and hand-off views pass. The lock check is not applicable in a clone, where no lock can be
compared. In the working checkout ``signoff lock`` passes with both locked files unchanged.

Not done
--------

- The process audit is by reading. The port comparisons cover three tests at one seed, and the
  simulator comparison the twelve tests on the RTL at one seed. Other gate-level runs were compared
  only through their pass on both netlists.
- The run record *Testbench at both clk_core periods* still gives the decode latency as 11 cycles,
  the figure of the rounding fault. ``runs/signoff.csv`` holds the renewed figures.
- The whole sign-off at 0.909 ns below ran without ``--release``, and in a clone with no lock to
  compare. It is not release 2.1, which follows once the testbench is locked again.
- The RTL from a random start state stops on the line buffer's assertion at 1 ns, before any reset
  edge. Sign-off runs the RTL from its default start and passes. The assertion is the RTL's and was
  left as it is.
