Release 1.1
===========

Release 1.1 is commit 0f6e9f7: release 1.0's layout with the threshold-voltage swap of run
record *Release 1.1: threshold-voltage swap*. It was built from a clean clone of that commit
with an empty build folder, by ``make signoff`` and then ``signoff run
signoff/fbc_vt_swap.toml --release``, on one machine with the make files' 8 threads. Later
commits change documents, pictures and the picture target only.

make signoff
------------

``make signoff`` first rebuilt release 1.0 from synthesis to the GDS and judged it, and then
built the swap on its finish database and judged that. It took 160.3 minutes in all (the
release run below shared the machine for its last 45) and ended with exit status 0.

- Release 1.0's finish DEF and synthesized netlist are byte for byte those of the working build
  and of release 1.0 (MD5 2f5ac403... and 329d2b54...). Its whole sign-off ended ``SIGNOFF
  PASS fbc: 28 passed``, with the record check 29 of 29. The lock check had nothing to compare
  in that run, because the clone had no lock beside it yet. Its clock report, idle-power ratio
  (11.1% at TT), layout check (41 of 41), scan shift, four-state reset check, crossing proof
  and check target, both equivalence checks and hand-off views with their read-back passed.
- The swap's DEF equals the working build's (SHA-256 1b608606...), with the same 8,689 swaps.
  Its whole sign-off ended ``SIGNOFF PASS fbc_vt_swap: 30 passed``: the lock (2 of 2), the
  frozen check (26 of 26), the goals (41 of 41) and the record (29 of 29) among them. 135 of its
  136 figures equal those of the working build's run with ``--record``; only the bench's wall
  time differs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       26 of 26 items passed, 762 s
   PASS  slack        45 of 45 items passed, 530 s
   PASS  clocks       16 of 16 items passed, 2081 s
   PASS  goals        41 of 41 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS fbc_vt_swap: 30 passed; not applicable: antenna, rebuilt, levels, faults

The swap's project checks then passed on the same database: the clock report (every target
met), the idle-power ratio (10.8% at TT, 12.7% at SS), the layout check of the swapped DEF (41
of 41), the scan shift of the swapped netlist, the four-state reset check and the crossing proof
with its check target (both on the RTL), equivalence of the swapped netlist with the RTL, and
the swap's targets against release 1.0's build of the same run:

.. code-block:: text

   standard-cell leakage, busy SS (mW)                0.647       0.305  at most 0.324               pass
   standard-cell leakage, idle SS (mW)                0.780       0.369  at most 0.390               pass
   standard-cell idle ratio, SS (%)                   14.94       12.71  at most 13                  pass
   standard-cell idle ratio, TT (%)                   11.10       10.76  at most 11.10               pass
   standard-cell busy power, TT (mW)                 20.055      19.852  at most 20.055              pass
   clock report, 72 rows (ps)                             -         0.4  each within 1 ps            pass
   VT SWAP TARGETS PASS

Last came the swap's hand-off views, timed on sign-off's extraction of the swapped layout from a
parasitics run of ``signoff/fbc_vt_swap.toml``. The port slacks of all 733 ports, read from the
hand-off set alone, equal the project constraints' in both modes at SS, TT and FF (24 of 24
comparisons), the abstract, the six timing views and both netlists were read back, and the SS
function view's minimum period of ``clk_core`` is the period again (1,000.0 ps). Its
``fbc_func_ss.lib`` is byte for byte the working build's.

signoff run --release
---------------------

``signoff run signoff/fbc_vt_swap.toml --release`` ran on the same build, with its own output
folder, while the swap's power runs and hand-off of ``make signoff`` were still going. It ended
``SIGNOFF PASS fbc_vt_swap: 30 passed`` with exit status 0 in 36.4 minutes, nothing pending or
open. 135 of its 136 figures equal those of the ``make signoff`` run; only the bench's wall time
differs.

Not checked
-----------

- ``make ci`` was not run on this commit before landing. The targets that it runs (layout check
  on the placed DEF, both equivalence checks, scan shift, reset check, crossing proof) passed
  within ``make signoff`` above.
- The lock check of release 1.0's sign-off in this clone had no lock to compare with. The swap's
  run and the release run compared it and passed.
