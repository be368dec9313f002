Release 1.2
===========

Release 1.2 is commit f9240f1: release 1.1's layout with the hold-buffer recovery of run record
*Release 1.2: hold-buffer recovery*. It was built from a clean clone of that commit with an empty
build folder, by ``make signoff`` and then ``signoff run signoff/fbc_hold_recovery.toml
--release``, on one machine with the make files' 8 threads. Later commits change documents,
pictures, the run table and the tools' README only.

make signoff
------------

``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 and judged each, in parts that ran side by
side with one whole sign-off at a time. It took 124 minutes in all and ended with exit
status 0. Its table of parts:

.. code-block:: text

   part            result   start     end       minutes
   1.0-build       passed   05:22:19  05:31:18  9
   rtl-checks      passed   05:22:19  05:22:24  0
   1.0-signoff     passed   05:39:13  06:13:13  34
   1.0-checks      passed   05:31:18  06:04:19  33
   1.1-start       passed   05:31:18  05:39:13  8
   1.1-build       passed   05:39:13  06:06:46  28
   1.1-signoff     passed   06:14:11  06:50:08  36
   1.1-checks      passed   06:06:46  06:40:00  33
   1.1-extraction  passed   06:06:46  06:14:11  7
   1.1-handoff     passed   06:40:00  06:44:09  4
   1.2-build       passed   06:14:11  06:54:00  40
   1.2-extraction  passed   06:54:00  06:54:03  0
   1.2-signoff     passed   06:54:03  07:25:18  31
   1.2-checks      passed   06:54:00  07:22:40  29
   1.2-handoff     passed   07:22:40  07:26:07  3
   1.2-targets     passed   07:25:18  07:25:37  0
   make signoff: 124 min in all

- Release 1.0's finish DEF and release 1.1's swapped DEF are byte for byte those of the working
  build and of their releases (finish DEF MD5 2f5ac403..., swap DEF SHA-256 1b608606...).
  Release 1.0's whole sign-off ended ``SIGNOFF PASS fbc: 29 passed``, the lock and the record
  check (29 of 29) among them, and release 1.1's ``SIGNOFF PASS fbc_vt_swap: 30 passed``. Both releases' project checks, targets
  and hand-off views passed again.
- The recovery removed the same 1,889 buffers as the working build, and its DEF equals the
  working build's (SHA-256 ad59c0a6...). ``make hold-recovery-config`` found the committed stage
  part of the configuration equal to the stage's lists. Its whole sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  slack        45 of 45 items passed, 533 s
   PASS  frozen       14 of 14 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 854 s
   PASS  drc          3 of 3 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  clocks       16 of 16 items passed, 1856 s
   PASS  goals        51 of 51 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS fbc_hold_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

135 of its 136 figures equal those of the working build's run with ``--record`` (row
``signoff_hold_recovery``); only the simulator's wall time differs. Setup reads +10.1 / +149.1
/ +222.6 ps and function-mode hold +20.3 / +16.3 / +10.0 ps at SS / TT / FF, shift-mode hold
+19.7 / +16.7 / +10.7 ps.

The recovery's project checks then ran on the same database: the stage's own check on sign-off's extraction in both modes,
the clock report (every target met), the idle-power ratio (10.8% at TT, judged against the
specification's 15%, and 12.8% at SS), the layout check of the recovered DEF (41 of 41), the scan
shift of the recovered netlist, equivalence of that netlist with the RTL (exit 0), and the
recovery's targets against release 1.1's build of the same run. The two idle-ratio targets stand
in ``signoff/pending`` and print as open, so the targets end ``OPEN`` with exit status 0:

.. code-block:: text

   setup of the 53 AW slice ends, SS (ps)                 9.2       142.7  at least 100                pass
   standard-cell leakage, busy SS (mW)                  0.305       0.302  at most 0.305               pass
   standard-cell leakage, idle SS (mW)                  0.369       0.365  at most 0.369               pass
   standard-cell idle ratio, TT (%)                     10.76       10.85  at most 10.76               OPEN
   standard-cell idle ratio, SS (%)                     12.71       12.79  at most 12.71               OPEN
   standard-cell busy power, TT (mW)                   19.852      19.678  at most 19.852              pass
   static IR drop, VDD (%)                             1.6229      1.6219  at most 1.6229              pass
   static IR drop, VSS (%)                             1.3451      1.3446  at most 1.3451              pass
   clock report, 72 rows (ps)                               -         0.1  each within 1 ps            pass
   HOLD RECOVERY TARGETS OPEN 2 pending: hold_recovery_idle_ratio_tt, hold_recovery_idle_ratio_ss

Last came the recovery's hand-off views, timed on sign-off's extraction of the recovered layout.
The port slacks of all 733 ports, read from the hand-off set alone, equal the project
constraints' in both modes at SS, TT and FF, and the abstract, the six timing views and both
netlists were read back. Its ``fbc_func_ss.lib`` is byte for byte the working build's.

signoff run --release
---------------------

``signoff run signoff/fbc_hold_recovery.toml --release`` ran on the same build, with its own
output folder, while the recovery's hand-off views of ``make signoff`` were still being written,
and took the lock as soon as the recovery's whole sign-off had given it up. It ended ``SIGNOFF
PASS fbc_hold_recovery: 30 passed`` with exit status 0 in 24.6 minutes, nothing pending or open
among sign-off's checks. 135 of its 136 figures equal those of the ``make signoff`` run; only the
simulator's wall time differs. The project's own pending rows (the two idle ratios of the
recovery's targets) are not sign-off's and stay open.

Not checked
-----------

- ``make ci`` was not run on this commit before landing. The targets that it runs (layout
  checks, equivalence, scan shift, reset check, crossing proof) passed within ``make signoff``
  above.
