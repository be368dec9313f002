Release 1.0
===========

Release 1.0 is commit 3d6ba98. It was built from a clean clone of that commit with an empty
build folder, by ``make signoff`` and then ``signoff run signoff/fbc.toml --release``, on one
machine with the make files' 8 threads. The finish stage's DEF and the synthesized netlist of
that clone are byte for byte those of the build that the README's figures come from (commit
d522d2e, the same RTL, flow and constraints).

make signoff
------------

``make signoff`` rebuilt every stage from synthesis to the GDS in 5.5 minutes and then
ran the whole sign-off and every project check. It took 54.2 minutes in all and ended
with exit status 0.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  crossings    10 of 10 items passed, 194 s
   PASS  bench        17 of 17 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  parasitics   3 of 3 items passed, 410 s
   PASS  electrical   13 of 13 items passed, 410 s
   PASS  macros       15 of 15 items passed, 418 s
   PASS  slack        45 of 45 items passed, 418 s
   PASS  corners      11 of 11 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 516 s
   PASS  routing      5 of 5 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  power        5 of 5 items passed, 778 s
   PASS  drc          3 of 3 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  ir           2 of 2 items passed, 990 s
   PASS  rtl          7 of 7 items passed, 1155 s
   PASS  exceptions   3 of 3 items passed, 1416 s
   PASS  clocks       16 of 16 items passed, 1416 s
   PASS  constrained  19 of 19 items passed, 1417 s
   PASS  sdc          22 of 22 items passed, 1418 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with ``runs/signoff.csv``, which the run
with ``--record`` at d522d2e wrote, and passed all 29 items. The run printed the same figures
as that run to the last digit: setup +8.9 ps, hold +12.2 ps, 45.27 mW, 46,605 synthesized
cells, 8,085.6 um2 of cells.

The crossing proof's check target runs the receiver without its delay flops, without its hold
after release and with a hold of one cycle, each of which must fail, and the receiver without
its delay flops but with exact synchronizers, which must pass. The two equivalence lines are
the synthesized and the placed netlist against the RTL.

The project's own checks on the same build:

.. code-block:: text

   clock report: every target met
   TT standard cells: idle 2.227 mW over busy 20.055 mW = 11.1% (judged, limit 15%)
   SS standard cells: idle 2.478 mW over busy 16.586 mW = 14.9% (reported)
   IDLE POWER PASS
   layout: 41 passed, 0 failed
   SCAN SHIFT PASS
   RESET X PASS
   [toggle_crossing_done_cover] DONE (PASS, rc=0)
   [toggle_crossing_done] DONE (PASS, rc=0)
   [toggle_crossing_start] DONE (PASS, rc=0)
   [toggle_crossing_start_cover] DONE (PASS, rc=0)
   [toggle_crossing_unheld] DONE (FAIL, rc=0)
   [toggle_crossing_short_hold] DONE (FAIL, rc=0)
   [toggle_crossing_undelayed_exact] DONE (PASS, rc=0)
   [toggle_crossing_undelayed] DONE (FAIL, rc=0)
   (equivalence of the synthesized and of the placed netlist: exit 0, each)
   port slack func ss: pass
   port slack func tt: pass
   port slack func ff: pass
   port slack shift ss: pass
   port slack shift tt: pass
   port slack shift ff: pass
   handoff check: abstract and func timing views pass
   handoff check: abstract and shift timing views pass
   handoff check: fbc.v pass
   handoff check: fbc_physical.v pass
   MAKE SIGNOFF EXIT 0

signoff --release
-----------------

``signoff run signoff/fbc.toml --release`` ran next in the same clone, on the same build, and
took 21.0 minutes. It judged the same 29 checks as the whole run, with nothing pending, and
ended ``SIGNOFF PASS`` with exit status 0. Its figures line is the same as that of the run in
``make signoff``, character for character. Its DRC note is the same as every run's: the deck
ran on 59 of the die's 294 windows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  bench        17 of 17 items passed, 187 s
   PASS  crossings    10 of 10 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 368 s
   PASS  slack        45 of 45 items passed, 374 s
   PASS  corners      11 of 11 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 439 s
   PASS  macros       15 of 15 items passed, 461 s
   PASS  routing      5 of 5 items passed, 573 s
   PASS  gatesim      24 of 24 items passed, 652 s
   PASS  power        5 of 5 items passed, 766 s
   PASS  drc          3 of 3 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  ir           2 of 2 items passed, 896 s
   PASS  rtl          7 of 7 items passed, 1082 s
   PASS  clocks       16 of 16 items passed, 1245 s
   PASS  constrained  19 of 19 items passed, 1245 s
   PASS  exceptions   3 of 3 items passed, 1246 s
   PASS  sdc          22 of 22 items passed, 1246 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against the README
--------------------------

Every figure of the README's targets table that sign-off prints is the same in both runs of
this clone as in the run at d522d2e that the table comes from: setup +8.9 ps and hold
+12.2 ps (worst of both modes and all corners), 45.27 mW, 8,085.6 um2 of cells, 46,605
synthesized cells, the die of 28,001 um2, and every bench figure (encode 3.667 on the workload,
3.980 on flat, 2:1 and random content, 3.558 on raw content, decode 4.000, latency 11 cycles,
wake 5 edges). Of the 131 figures in the release run's report, 130 equal those of the run at d522d2e, per
corner slacks, clock latency and skew, port skew and IR drop included; the one that differs is
the bench's wall time (5.82 s against 5.77 s). The project's own checks gave the README's
figures too: the clock report's
insertion and skew, 11.1% idle power at TT and 14.9% at SS, 41 of 41 layout checks. The
finish stage's DEF and the synthesized netlist have the same MD5 sums as the build in the
working tree (2f5ac403... and 329d2b54...).

What was not run
----------------

- ``make ci`` was not repeated in this clone. It passed in a clean clone of 897cc87 in 12.7
  minutes, and the commits after it change the testbench, the documents, the run records and
  the list of checks that ``make signoff`` runs.
- DRC ran on the windows that sign-off draws, as in every run, and IR drop with the supply fed
  at the block's M9 pins.
