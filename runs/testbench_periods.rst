Testbench at both clk_core periods
==================================

The top-level testbench drives ``clk_core`` from ``+period_ns``, which sign-off appends to every
run from the design file's first clock: 1.0 ns in ``design.json`` and 0.909 ns in
``design_1100.json``. ``clk_fab`` (5.0 ns) and ``clk_disp`` (1.6835 ns) keep their periods. Several
tests counted times in ``clk_core`` cycles where the specification gives them in nanoseconds or in
``clk_fab`` cycles, so at 0.909 ns they covered other cases than at 1.0 ns, or failed. We derived
those times from the periods, gave every sweep a check that it reached its case, and ran the bench
at both periods on RTL and on release 1.2's netlists.

Runs before the change
----------------------

Both runs used the testbench of main (c63110c).

.. list-table::
   :header-rows: 1

   * - Command
     - Output folder
     - Result
   * - ``signoff run signoff/fbc.toml --only lock,design,bench``
     - ``/var/cache/g1/bench_1000_before``
     - PASS, 12 runs
   * - ``signoff run signoff/fbc_1100.toml --only lock,design,bench``
     - ``/var/cache/g1/bench_1100_before``
     - FAIL, ``test=reset_fab``

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 170 s
         fail run/test=reset_fab: BENCH FAIL old done after the fab release: no pass held the
         START pending, the sweep ends too early (at 45139.430 ns)

The other eleven runs passed at 0.909 ns, but not all of them tested what they claim:

- ``test=reset_core`` held its 15 ns core reset for 15 ``clk_core`` cycles, which is 13.65 ns at
  the applied period. Its 13 ns case could show the core reset level on four ``clk_fab`` edges
  instead of three.
- In ``test=reset_fab`` the sweep of an old decode job's end against ``clk_fab`` met five clk_core
  phases only because ``clk_fab`` is exactly five ``clk_core`` cycles at 1.0 ns. At 0.909 ns its five
  ends fell 3.69, 1.01, 3.81, 1.17 and 3.10 ns into a ``clk_fab`` cycle.
- The two START-meets-fab-reset cases at 1.6 and 2.6 ns straddle the third ``clk_core`` edge after
  the START's toggle leaves (2.44 ns at 1.0 ns). At 0.909 ns that edge lies anywhere from 1.8 to
  2.7 ns, so both cases can fall on one side of it.
- ``test=raw`` asked raw content for 3.520 Gpixel/s, which is 99% of the write port's bound at
  1.0 ns but 90% of it at 0.909 ns.

One more sweep lacked a check at either period. The eight error-on-last-response jobs of
``test=start_rules`` are meant to bring the error to the fab side at different phases, but at
1.0 ns their errors came in only three of the five ``clk_core`` cycles of a ``clk_fab`` cycle.

Changes
-------

A ``clk_fab`` cycle is cut into one slice for each ``clk_core`` cycle it holds: five slices of 1 ns at
1.0 ns, six of 0.83 ns at 0.909 ns. Sweeps that must meet every phase of ``clk_core`` against
``clk_fab`` check that each slice was met. Where the bench aims at a slice, it predicts the
``clk_core`` edges from the measured period and holds back a memory response to an edge in it.

.. list-table::
   :header-rows: 1

   * - Test and case
     - Before
     - After
   * - every test
     - no check of reset lengths
     - each low pulse of ``rst_core_n``, ``rst_disp_n`` and ``rst_fab_n`` is checked against 15, 13.5
       and 40 ns; only the two short cases of the overlapping-reset sweep are exempt
   * - ``reset_core``, overlapping resets
     - core resets of 15, 13 and 10 ``clk_core`` cycles
     - the minimum case covers 15 ns (15.0 and 15.5 ns); the short cases are sized by the
       ``clk_fab`` edges that see the core's reset level: the longest reset whose level lasts at most
       three ``clk_fab`` periods (13.0 and 12.7 ns) and two ``clk_fab`` periods (10.0 ns). Each pass
       counts those edges (4, 3 and 2)
   * - ``reset_core``, orphan ended by a core reset
     - 15, 15 and 40 ``clk_core`` cycles
     - 15, 15 and 40 ns
   * - ``reset_fab``, START held behind an old decode job
     - read latency 100 to 104 cycles, five passes, no check of the phases met
     - one pass per slice with a latency step from the periods (1 cycle at 1.0 ns, 3 at 0.909 ns),
       then a pass with the old job's last data beat held back for each slice still missing; fails
       unless every slice saw an end
   * - ``reset_fab``, START meets a fab reset
     - reset 1.6 and 2.6 ns after the toggle leaves
     - 0.16 ns after the second and third ``clk_core`` edge after it (the same 1.6 and 2.6 ns at
       1.0 ns); fails unless each direction shows one START lost and one taken
   * - ``reset_fab``, old done after the fab release
     - write response latency 43 to 57 cycles, 15 passes
     - the old job's last write response is held back to a point from 8 ns before the release
       edge to 6 ns after it, in steps of one ``clk_core`` cycle (15 passes at 1.0 ns, 17 at
       0.909 ns); each pass checks that the response came within a cycle of its point
   * - ``raw``, raw encode rate
     - 3.520 Gpixel/s
     - 0.99 x 16 / 4.5 pixels per ``clk_core`` cycle: 3.520 Gpixel/s at 1.0 ns, 3.872 at 0.909 ns
   * - ``start_rules``, error on the last response
     - eight jobs with random response latency, no check of the phases met
     - the same eight jobs, then one job for each slice still missing, with its last response
       held back to an edge in it; fails unless every slice was met

The other tests were read and keep their timing. Their waits in nanoseconds (display drain,
pauses of 2 us, idle windows of at least 1 us) outlast what they wait for at either period, and
the counts they check are given in ``clk_core`` cycles by the specification: the decode latency of
12 cycles, the pixel wake of 5 and at most 8 cycles, and the decoder's 16 idle cycles. The
gradient run's wait behind a free strip showed the decoder wake (6 cycles) seven times at each
period.

At 1.0 ns every test keeps its points. The overlapping-reset, orphan, held-START, START-meets and
old-done cases run with the same lengths, latencies and offsets and print the same times as before.
``test=start_rules`` runs its eight error jobs unchanged and two more, for the two slices that they
missed (a superset).

Results
-------

The bench runs are of 434cdad. The gate-level and mutant runs are of f8b254b, which differs from
it in comments and one variable name only. Every run used ``-j 4``, two at a time.

.. list-table::
   :header-rows: 1

   * - Command
     - Output folder
     - Result
     - Wall time
   * - ``signoff run signoff/fbc.toml -j 4 --only lock,design,bench``
     - ``/var/cache/tb-periods/bench_1000``
     - PASS, 12 runs
     - 2 min 54 s
   * - ``signoff run signoff/fbc_1100.toml -j 4 --only lock,design,bench``
     - ``/var/cache/tb-periods/bench_1100``
     - PASS, 12 runs
     - 2 min 52 s
   * - ``signoff run signoff/fbc_hold_recovery.toml -j 4 --only gatesim``
     - ``/var/cache/tb-periods/gatesim_1000``
     - PASS, 24 items (12 runs on each netlist, four starts each)
     - 7 min 35 s
   * - ``signoff run signoff/fbc_1100.toml -j 4 --only gatesim``
     - ``/var/cache/tb-periods/gatesim_1100``
     - PASS, 24 items
     - 6 min 57 s
   * - ``signoff run signoff/fbc.toml -j 4 --only lock,design,bench,coverage,mutants``
     - ``/var/cache/tb-periods/mutants_1000``
     - PASS (coverage and mutants below)
     - 9 min 17 s

The twelve RTL runs take 5.9 s together at 1.0 ns and 6.0 s at 0.909 ns, against the
limit of 40 s. ``test=reset_fab`` is the longest in simulated time, 47 us at 1.0 ns and 53 us at
0.909 ns, within its 60 us watchdog. On the netlists at 0.909 ns it ends at 53 us (synthesized)
and 55 us (final).

No figure moved at either period.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 ns, before
     - 1.0 ns, after
     - 0.909 ns, before
     - 0.909 ns, after
   * - ``bench_encode_gpixel_s``
     - 3.667
     - 3.667
     - 4.03
     - 4.03
   * - ``bench_decode_gpixel_s``
     - 4
     - 4
     - 4.396
     - 4.396
   * - ``bench_decode_latency_cycles``
     - 11
     - 11
     - 11
     - 11
   * - ``bench_busy_start_ns``
     - 5074.4
     - 5074.4
     - 4669.4
     - 4669.4
   * - ``bench_busy_end_ns``
     - 9654.4
     - 9654.4
     - 8844.4
     - 8844.4
   * - ``bench_idle_start_ns``
     - 16689.4
     - 16689.4
     - 16169.4
     - 16169.4
   * - ``bench_idle_end_ns``
     - 19387.2
     - 19387.2
     - 18917.3
     - 18917.3
   * - ``bench_encode_flat_gpixel_s``
     - 3.98
     - 3.98
     - 4.373
     - 4.373
   * - ``bench_decode_flat_gpixel_s``
     - 4
     - 4
     - 4.396
     - 4.396
   * - ``bench_encode_2to1_gpixel_s``
     - 3.98
     - 3.98
     - 4.373
     - 4.373
   * - ``bench_decode_2to1_gpixel_s``
     - 4
     - 4
     - 4.396
     - 4.396
   * - ``bench_encode_random_gpixel_s``
     - 3.98
     - 3.98
     - 4.373
     - 4.373
   * - ``bench_encode_raw_gpixel_s``
     - 3.558
     - 3.558
     - 3.91
     - 3.91
   * - ``bench_pixel_wake_cycles``
     - 5
     - 5
     - 5
     - 5

The sweeps met these points.

.. list-table::
   :header-rows: 1

   * - Sweep
     - 1.0 ns
     - 0.909 ns
   * - old done, last response against the release edge
     - -7.56 to 6.44 ns in 15 passes, held from 3.44 ns
     - -8.00 to 6.67 ns in 17 passes, at most 1.32 ns apart, held from 3.22 ns
   * - held START, old job's end into a ``clk_fab`` cycle
     - 3.44, 1.44, 4.44, 2.44, 0.44 ns
     - 3.69, 0.58, 2.97, 4.49, 1.06, 3.57 ns (latency 100 to 115 in steps of 3), then 1.12 and
       1.76 ns with the last beat held (slice 2 took a second try)
   * - START meets fab reset, at the capture edge
     - 1.60 ns lost, 2.60 ns taken
     - encode 1.93 ns lost and 2.68 ns taken, decode 1.61 ns lost and 2.14 ns taken
   * - error on the last response
     - 10 jobs, 5 slices
     - 9 jobs, 6 slices

Checks seen failing
-------------------

Each new check, and the old-done check that a cut sweep must fail, was run once on a cut sweep or a
bad input. The runs used the bench of f8b254b with a local edit, built as sign-off's bench check
builds it (the Verilator command of its ``build.log.cmd``) and run from the project's root as
``obj/bench +test=NAME +period_ns=P``. The reset-length check was first seen failing on the
unchanged reset lengths at 8b90eae.

.. list-table::
   :header-rows: 1

   * - Check
     - Local edit and run
     - Failure
   * - reset length
     - none, 8b90eae, ``+test=reset_core +period_ns=0.909``
     - ``BENCH FAIL rst_core_n low for 13.650 ns, its minimum is 15.0 ns (at 14522.605 ns)``
   * - reset length
     - first orphan core reset 14 ns, ``+test=reset_core +period_ns=1.0``
     - ``BENCH FAIL rst_core_n low for 14.000 ns, its minimum is 15.0 ns (at 23738.870 ns)``
   * - core level edges
     - the 13 ns case rounded up to whole cycles (15 at 0.909 ns), ``+test=reset_core
       +period_ns=0.909``
     - ``BENCH FAIL overlapping resets: the core reset level spanned 4 clk_fab edges, the case needs
       3 (core reset of 13.6 ns just before a clk_fab edge, rst_fab_n released 1.55 ns after it)``
   * - old done, sweep end
     - sweep ends at 2 ns, ``+test=reset_fab +period_ns=1.0``
     - ``BENCH FAIL old done after the fab release: no pass held the START pending, the sweep ends
       too early (at 44634.430 ns)``
   * - old done, response at its point
     - last response not held, ``+test=reset_fab +period_ns=0.909``
     - ``BENCH FAIL encode START first after rst_fab_n, old job's last write response -49.86 ns
       after the release: the pass holds it to -8.00 ns, so it should come within a clk_core cycle
       of that``
   * - held START, every slice
     - sweep stopped after four passes, ``+test=reset_fab +period_ns=1.0``
     - ``BENCH FAIL START held behind an old decode job: the old job ended in slices 00011110 of 5
       in the clk_fab cycle, the sweep ends too early``
   * - held START, aimed end
     - beat-to-end time taken two cycles short, ``+test=reset_fab +period_ns=0.909``
     - ``BENCH FAIL START held behind an old decode job: the old job ended at 35218.735 ns, its
       held last beat should end it within a clk_core cycle of 35221.465 ns``
   * - START meets fab reset, both sides
     - both cases after the second ``clk_core`` edge, ``+test=reset_fab +period_ns=0.909``
     - ``BENCH FAIL START meeting a fab reset: every encode START reset at the core's capture was
       lost, the offsets miss it``
   * - error on the last response, every slice
     - no jobs after the eight, ``+test=start_rules +period_ns=1.0``
     - ``BENCH FAIL error on the last response: the errors came in slices 00000111 of 5 in the
       clk_fab cycle, the jobs end too early``
   * - error on the last response, aimed edge
     - none, 6e06539 in ``signoff run signoff/fbc_1100.toml --only gatesim`` (synthesized netlist,
       every start)
     - ``BENCH FAIL error on the last response: the last response came at 29402.015 ns, held to
       29401.105 ns``

The last row was a fault of the bench. A random gap on the B channel delayed the aimed response by
one edge, and the aimed jobs now run without B gaps (f8b254b). Before that, the version of bde616c
added random jobs until every slice was met, and failed the same netlist after 26 jobs:

.. code-block:: text

   fail synth/test=start_rules: fails from seed1, seed2, seed3, ones: BENCH FAIL error on the last
   response: the errors came in slices 00011111 of 6 in the clk_fab cycle, the jobs end too early

On the same netlist the held-START sweep of that version needed eleven passes and ended at 60 us,
at its watchdog. The netlists run the bench with other random draws than the RTL, so both sweeps
now aim at the slices they miss instead of waiting for chance. Both earlier gate-level runs wrote
into ``/var/cache/tb-periods/gatesim_1100``, which the final run emptied, so only the lines quoted
here remain of them.

Mutants and coverage
--------------------

The run of ``lock,design,bench,coverage,mutants`` on ``fbc.toml`` passed as on main. We compared it
with release 1.2's sign-off run (``/var/cache/fbc-rel12/release_out``), which used the same RTL and
the unchanged testbench.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2, unchanged testbench
     - f8b254b
   * - line coverage
     - 99.691% (1292 of 1296)
     - 99.691% (1292 of 1296)
   * - branch coverage
     - 99.067% (531 of 536)
     - 99.067% (531 of 536)
   * - mutants, all
     - 29 of 30 caught
     - 29 of 30 caught
   * - mutants, control
     - 20 of 20 caught (1 proved equivalent)
     - 20 of 20 caught (1 proved equivalent)

The same 51 mutants were drawn and each has the same verdict. The survivor is still mutant 12 (bit 0
of a constant inverted in ``i < length`` of ``u_segment_aligner.length_mask``). For 21 mutants
sign-off names another run as the one that caught it, mostly ``test=idle`` where release 1.2 named
``test=header_burst``. Neither run changed in this work, so we did not follow this further.

Open points
-----------

- The applied ``clk_core`` period at 0.909 ns is 0.910 ns, because the half period is rounded to
  1 ps (sign-off reports "the runs applied 0.91 ns"). Every count derived here is the same for
  either value. The bench measures the period where it predicts edges. We kept the rounding:
  with an exact 0.909 ns the edges of ``clk_core`` would meet those of ``clk_fab`` and ``clk_disp`` now
  and then, which the clock offsets avoid at 0.910 ns.
- The sustained rate bounds (3.9 and 3.5 Gpixel/s) and the accepted minimum of 2.0 Gpixel/s stay in
  Gpixel/s, as the specification gives them. Only the raw bound, which the specification derives
  from the write port's beats per cycle, follows the period.
- The specification's section Crossings under reset says that ``test=reset_core`` uses core resets
  of 13 and 10 ns. At 0.909 ns the three-edge case is 12.7 ns (14 cycles), because a 13 ns reset
  rounded to whole cycles can show the level on four ``clk_fab`` edges. Section Throughput gives the
  raw bound only at 1.0 ns (3.520 Gpixel/s). Both statements are for the specification to restate.
- No test fails at 0.909 ns, so there is no ``tb/pending``.
