Gate-level test=reset_fab at 0.909 ns
=====================================

Sign-off at 0.909 ns fails one gate-level run, ``test=reset_fab`` on the final netlist, from
every start (r5, r8 and r10, row ``signoff_grade_r10``)::

    fail final/test=reset_fab: fails from seed1, seed2, seed3, ones: BENCH FAIL START held
    behind an old decode job: the old job ended in slices 00101111 of 6 in the clk_fab cycle,
    the sweep ends too early (at 46374.430 ns)

The same test passes on the RTL and on the synthesized netlist at 0.909 ns, and on every netlist
at 1.0 ns. The final netlist is proven equal to the synthesized one. We traced the difference
to the testbench's stimulus, not to the design.

How it was traced
-----------------

We repeated sign-off's two gate-level runs of r10 (``seed1``) from the command files beside
their logs, on copies of sign-off's flattened netlists, with two additions that change nothing
in the design:

- a module bound into the testbench that prints the control signals of every port (valid,
  ready, last, resets) at each edge of its clock;
- a copy of the testbench package that prints each value drawn from its random state, with the
  time.

The port lines of the two runs are equal from reset until the ``clk_core`` edge at 456.735 ns.
Both runs draw the same five values at that edge, in the same order, and the two netlists' ports
are equal there. What the testbench drives next differs, so its processes took those values in
another order:

.. code-block:: text

   synthesized  CORE 457.645 ptv=0 ptr=1 b=11 ...   (pix_tvalid low, axi_bvalid high)
   final        CORE 457.645 ptv=1 ptr=1 b=01 ...   (pix_tvalid high, axi_bvalid low)

The pixel source, the AXI memory and the display sink draw from one shared state in the
testbench package. SystemVerilog leaves the order of processes that wake on one edge free, and
the simulator's order follows the compiled model, which differs between the two netlists. From
456.7 ns on, the two runs get different traffic, so every later event moves: the first fab reset
ends at 1654.4 ns against 1624.4 ns. At 1.0 ns the same happens (1694.4 against 1669.4 ns), and
the test passes there.

Why the sweep misses
--------------------

The held-START sweep ends an old decode job in each of the six slices of a ``clk_fab`` cycle. Its
first six passes step the read latency. For each slice still missing, a further pass holds back
the old job's last data beat, so that the job ends on a ``clk_core`` edge inside the slice, with
the time from that beat to the end taken from the pass before. The testbench allows twelve passes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Latency passes: end into the ``clk_fab`` cycle (ns)
     - Held passes (ns)
     - Slices met
   * - synthesized
     - 3.81, 0.70, 3.10, 4.61, 1.19, 2.79
     - 0.81, 2.36
     - all six
   * - final
     - 4.22, 0.67, 3.06, 4.58, 1.15, 2.75
     - 0.76, 1.40, 1.14, 0.89, 1.57, 2.25
     - 0, 1, 2, 3, 5

On the final netlist's traffic, the latency passes miss slices 2 and 4. Five held passes aimed at
slice 2 (1.67 to 2.50 ns) end a ``clk_core`` cycle early, each within the cycle that the test
allows, and the sixth meets it. No pass is left for slice 4. The testbench's own check, that a
held pass ends within one cycle of its aim, passes every time.

The test stops at that check, so its last two parts (START meeting a fab reset, and old done
after the fab release) do not run on the final netlist in sign-off. In a diagnostic copy of the
testbench, in which the sweep check only prints and the watchdog was raised from 60 to 90 us,
the final netlist ran the rest of the test, every START-against-fab-reset case and the old-done
sweep, and ended with ``BENCH PASS`` at 60.9 us. With the locked 60 us watchdog, that copy
stopped at 60.5 us in the old-done sweep, since four more held passes had taken about 8 us. So
on this traffic the locked test would also overrun its watchdog had the last pass met slice 4.

Repeating the trace
-------------------

The probe is a module bound into ``fbc_tb`` that prints, at each rising edge of ``clk_core``,
``clk_fab`` and ``clk_disp`` before 2.2 us, the time and the control signals of that clock's
ports from the testbench's own nets. The package copy adds one line to ``random_word``::

    if ($realtime < 2200.0) $display("RW %0.3f %08h", $realtime, random_state);

Each netlist's build line is sign-off's ``build.log.cmd`` from its gate-level folder, with the
probe file added, the copied testbench folder in place of ``tb/``, and its own object folder.
The runs take the ``seed1`` plusargs of ``run.test=reset_fab.seed1.log.cmd`` and start in the
project's root. The comparison starts at 150 ns, after every reset has ended, and leaves out
the data, address and ``axi_wlast`` fields, which hold each model's uninitialized values until
written and carry no handshake.

Result
------

- The miss is the testbench's. Its sweep reaches every slice only for some traffic histories,
  and its traffic depends on an order of processes that the language leaves free.
- The testbench is locked, so the row stays in ``tb/pending`` with this cause, and the grade's
  sign-off is ``SIGNOFF OPEN``. A fix belongs in the testbench: a random state of its own for
  each interface model, and held passes for every missing slice, each measuring the tail again.
- Not done: no run of the RTL or the synthesized netlist was forced into the final netlist's
  process order, and no other layout was tried, since a layout chosen for the test's sake would
  prove nothing about the design.
