Release 2.0
===========

Release 2.0 is commit 2e654d6, release 2.0's layout of run record *Release 2.0 build at 0.909 ns*
(run r10). Its code is that of commit 2939cdc. The later commits add the make variables for the
whole runs' options, the traced cause of the open gate-level run, and documents. It was built from
a clean clone of 2e654d6 with an empty build folder, by ``make signoff SIGNOFF_909_FLAGS=--record
SIGNOFF_1000_FLAGS=--release``, on one machine with the make files' 8 threads.

The release is signed off at 1.0 GHz. The 1.1 GHz grade is ``SIGNOFF OPEN`` on one gate-level run
of the locked testbench, whose cause is the testbench's (run record *Gate-level test=reset_fab at
0.909 ns*), so the grade is not signed off.

make signoff
------------

``make signoff`` took 94 minutes and ended with exit status 0. Its table of parts:

.. code-block:: text

   part            result   start     end       minutes
   build           passed   18:45:13  19:10:17  25
   rtl-checks      passed   18:45:13  18:50:26  5
   extraction      passed   19:10:17  19:16:19  6
   signoff-909     passed   19:16:19  19:47:47  31
   signoff-1000    passed   19:47:47  20:19:09  31
   checks          passed   19:16:19  20:13:39  57
   handoff         passed   20:13:39  20:18:41  5

A part passes when its command exits 0, and the whole run at 909 ps exits 0 on ``SIGNOFF OPEN``.

- The final DEF is byte for byte r10's (SHA-256 71397ca5...). The GDS differs from the working
  build's only in the time stamps of its library and structure headers.
- ``signoff run signoff/fbc.toml --release`` ended ``SIGNOFF PASS``, and its record check found
  every figure within the bounds of ``runs/signoff.csv``. The lock check was not applicable in the
  clone, which has no lock beside it; ``signoff lock`` passes in the working tree.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 257 s
   PASS  slack        45 of 45 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  clocks       16 of 16 items passed, 1865 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/fbc_1100.toml --record`` ended ``SIGNOFF OPEN`` and wrote the same 27
  figures as r10's run, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 832 s
         fail final/test=reset_fab: fails from seed1, seed2, seed3, ones: BENCH FAIL START held
         behind an old decode job: the old job ended in slices 00101111 of 6 in the clk_fab
         cycle, the sweep ends too early (at 46374.430 ns)
   SIGNOFF OPEN fbc_1100 (not signed off): 26 passed; open: gatesim; not applicable: lock,
   frozen, antenna, rebuilt, levels

- The project's checks passed: the clock report at both periods (every target met), the idle
  ratio at 1000 ps (11.1% at TT, judged, 13.9% at SS, reported) and at 909 ps (11.0% at TT and
  13.6% at SS, both judged), the layout check of the placed and of the final DEF (41 of 41
  each), the scan shift of the final netlist (16 chains of 579 to 580 flops), equivalence of the
  synthesized, placed and final netlists with the RTL (exit 0 each), the four-state reset check,
  the crossing proofs with their must-fail checks, and the correlation (clk_core setup -2.29 ps
  mean, +10.36 ps highest; hold at FF +1.08 ps mean, +5.74 ps highest).
- The hand-off views were written at both periods from sign-off's extraction, and every port's
  setup and hold slack from the views equals the block's in all nine mode, corner and period
  cases.

The release at 0.909 ns
-----------------------

After ``make signoff``, ``signoff run signoff/fbc_1100.toml --release`` ran in the same clone
(31 min). A release run allows no open item, so the pending gate-level run fails it, and every
other check passes, the record check among them:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 939 s
         fail final/test=reset_fab: fails from seed1, seed2, seed3, ones: BENCH FAIL START held
         behind an old decode job: the old job ended in slices 00101111 of 6 in the clk_fab
         cycle, the sweep ends too early (at 46374.430 ns)
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF FAIL fbc_1100 (not signed off): 27 passed; failed: gatesim; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

Release 2.0 is therefore cut signed off at 1.0 GHz, with the 1.1 GHz grade open in
``tb/pending`` at 0.909 ns with its cause. The layout meets every timing, clock, power, IR and
size target at 0.909 ns on sign-off's figures, and the grade would pass once the testbench's
sweep no longer depends on the order in which the simulator wakes its interface models.

Not run
-------

- The slot check against release 1.2's DEF was not repeated in the clone, since the final DEF is
  byte for byte the one that it passed on (row ``slot_check_r10``).
- No other layout was built. The correlation's settings are still not in the flow.
