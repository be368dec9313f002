Release 1.2: hold-buffer recovery
=================================

Release 1.1 (commit 0f6e9f7) carries 4,360 hold buffers: 1,880 from the tree stage's hold
repair, 2,432 from the route stage's, which ran at FF on global routes, and 48 from the hold
ECO. Its worst setup end at SS is ``axi_awready`` into the AW register slice at +9.2 ps, behind
nine of the route stage's buffers that sign-off's extraction does not need in full (run record
Hold buffers on axi_awready). Release 1.2 takes back the hold delay that sign-off's extraction
does not ask for, as an ECO on release 1.1's routed database. The RTL, constraints, flow and swap
stage of releases 1.0 and 1.1 are untouched.

Stage
-----

``make hold-recovery`` runs three layout sessions on ``build/fbc/vt_swap/fbc.odb`` with the
settings of ``flow/fbc/hold_recovery.tcl`` and writes ``build/fbc/hold_recovery``. All three
time on sign-off's own extraction of release 1.1, the SPEF of a parasitics run of
``signoff/fbc_vt_swap.toml``.

- Candidates. The hold buffers of the route stage's repair (``hold*`` cells that the tree
  stage's DEF does not hold) and of the hold ECO (``eco_hold_*``): 2,432 and 48. The tree
  stage's 1,880 are not candidates.
- Order. Each chain from its far end: a buffer is tried only after every candidate that it
  drives. Within each step the buffers on the paths with the least setup slack at SS go first.
- Check of each removal. The buffer is removed inside a trial (``begin_trial``), its two nets
  are joined into one, which the layout tool estimates from the placement, and the slack of
  every pin that the removal can move is read before and after: the driver that takes the load
  back (an input port included), every load of both nets and the outputs of the loads' cells,
  whose slews merge. The floors are 10 ps of setup at SS and 10 ps of hold at FF, the swap's
  and the hold ECO's figures (6 ps of chip-level margin on flat timing, and the merged nets
  estimated until routed). Slack is read over all three corners, so hold at SS and TT counts
  too. The driver must stay within the library's slew and capacitance limits and within the
  placement repairs' fanout of 24. A removal that fails is taken back with its wires.
- Shift mode. A first session with the shift constraints tries, in the same way, every
  candidate on a shift-mode path that stands less than 200 ps above a floor, and lists those
  that shift mode needs. The function-mode session keeps them.
- Edit. The kept removals are made again on the start database inside an incremental global
  route, the joined nets lose their wires and are routed again by the router's incremental
  mode, and the freed sites get fillers (``HOLD_RECOVERY_FILL_*``). No other cell is removed,
  moved or resized, and no clock cell changes.
- Check of the result. Sign-off extracts the recovered layout (a parasitics run of
  ``signoff/fbc_hold_recovery.toml``), and a session of each mode reads every end on that
  extraction against the floors. One under a floor fails the stage.

The stage writes ``removed.txt`` and ``kept.txt`` (each buffer with its origin, and for a kept
one the end and floor that kept it) and ``counts.txt``. ``scripts/hold_recovery_config.py``
turns them into ``signoff/fbc_hold_recovery_stage.toml``: the removed buffers as the frozen
check's exceptions and the counts as goals. ``make hold-recovery-config`` compares the committed
file with the stage's lists.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Removed (route, ECO)
     - Kept: hold, setup, shift, macro, limits
     - Sign-off's extraction of the result
   * - ``hold_recovery_r1``
     - floors 10 ps on the estimate
     - 2,049 (2,011, 38)
     - 257, 2, 172, -, 0
     - hold at FF -17.3 ps at the line buffer's ``wd_in[61]``, 7 ends under 0 and 15 more
       under 10 ps; setup at SS +10.1 ps
   * - ``hold_recovery_r2``
     - buffers that drive a macro stay; an end that loses slack must stand 1 ps above its floor
     - 1,888 (1,852, 36)
     - 278, 9, 94, 210, 1
     - the stage's check: hold at FF +9.9 ps at ``pix_tready``, setup at SS +9.99 ps at
       ``u_line_buffer.full_count[1]``
   * - ``hold_recovery_r3``
     - an end that a removal moves must end 1 ps above its floor, or gain 1 ps where it starts
       under it
     - 1,889 (1,853, 36)
     - 278, 8, 94, 210, 1
     - setup at SS +10.1 ps, hold at FF +10.0 ps in both modes (sign-off's slack check)

r1. The estimate of a joined net that runs to a macro was far off. ``hold14125`` drove
``wd_in[3]`` of two line-buffer macros. Without it the inverter ``rebuffer1782`` drives both
pins over 32 fF, the pin sees 80 ps of slew, and the macro's hold time grows with that slew to
50 ps:

.. code-block:: text

     2   32.0968    0.0618    0.0323    0.2329 v rebuffer1782/Y (INVx4_ASAP7_75t_R)
                    0.0796    0.0272    0.2600 v u_line_buffer.u_strip0_upper.u_macro/wd_in[3] (fakeram_256x128)
                              0.0500    0.2762   library hold time
                                       -0.0162   slack (VIOLATED)

All seven ends under 0 and the next 15 were line-buffer write-data pins. The other ends that the
greedy removal had brought to the estimate's 10.0 ps read 9.7 to 10.0 ps in sign-off. Setup at
SS held at +10.1 ps, and the ``axi_awready`` ends rose above +130 ps.

r2. 210 buffers that drive a macro stayed. The stage's check, a layout session on sign-off's
extraction of the result, read ``pix_tready`` at +9.9 ps of hold at FF and
``u_line_buffer.full_count[1]`` at +9.97 ps of setup at SS. An end that gained slack, or lost
less than the allowance from under 11 ps, had been let through, so r3 asks the allowance of
every end that a removal moves.

r3. The same two ends read the same in the stage's check, but sign-off's slack check on the
same extraction read the worst setup end at SS at +10.1 ps and the worst hold end at FF at
+10.0 ps. The layout session picks another reference register for the port budgets than
sign-off (``pix_tready`` from ``pix_tvalid``), and reads ``full_count[1]``, which no removal
touched and the swap had left at its floor, 6.7 ps below sign-off's +16.7 ps; the cause of that
difference was not traced. The stage's check now lists the ends under the floors, fails only on
an end that misses its check, and leaves the 10 ps floors to the goals of the recovery's
sign-off. r3 is release 1.2's layout.

Release 1.2 against release 1.1
-------------------------------

The whole sign-off of r3 with ``--record`` (row ``signoff_hold_recovery``) against release 1.1's
whole sign-off, and the project's scripts on both builds (``make hold-recovery-targets``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed standard cells (taps and fill aside), cell area
     - 57,324, 8,085.6 um2
     - 55,435, 7,933.0 um2
   * - Hold buffers: tree stage, route stage, hold ECO
     - 1,880, 2,432, 48
     - 1,880, 579, 12
   * - Setup at SS / TT / FF, function mode (ps)
     - +9.2 / +148.0 / +222.1
     - +10.1 / +149.1 / +222.6
   * - Hold at SS / TT / FF, function mode (ps)
     - +34.5 / +23.8 / +12.2
     - +20.3 / +16.3 / +10.0
   * - Hold at SS / TT / FF, shift mode (ps)
     - +34.5 / +23.8 / +12.2
     - +19.7 / +16.7 / +10.7
   * - AW slice ends from ``axi_awready``, worst setup at SS (ps)
     - +9.2
     - +142.7
   * - Clock latency, skew, port skew (ps)
     - 279.4, 77.9, 34.3
     - 279.4, 77.8, 34.2
   * - Clock report, largest difference in its 72 rows
     - -
     - 0.1 ps (``clk_core`` always-on region at SS)
   * - Standard-cell leakage at SS, idle and busy windows (mW)
     - 0.369, 0.305
     - 0.365, 0.302
   * - Standard-cell busy power at TT, SS (mW)
     - 19.852, 16.016
     - 19.678, 15.878
   * - Standard-cell idle power at TT, SS (mW)
     - 2.136, 2.035
     - 2.135, 2.030
   * - Idle ratio at TT, SS
     - 10.76%, 12.71%
     - 10.85%, 12.79%
   * - Workload power at TT, all cells and macros (mW)
     - 45.13
     - 45.04
   * - Static IR drop, VDD and VSS
     - 1.623%, 1.345%
     - 1.622%, 1.345%
   * - Wire length, vias
     - 532,388 um, 641,426
     - 530,848 um, 634,577
   * - DRC (judged markers), LVS, router violations
     - 0, 7 of 7, 0
     - 0, 7 of 7, 0

Ends by slack, from sign-off's endpoint tables (function mode but the last row):

.. list-table::
   :header-rows: 1

   * - Check
     - Release
     - Under 10 ps
     - 10 to 15
     - 15 to 20
     - 20 to 30
     - 30 to 60 ps
   * - Setup at SS
     - 1.1
     - 14
     - 245
     - 126
     - 224
     - 521
   * -
     - 1.2
     - 0
     - 194
     - 102
     - 137
     - 398
   * - Hold at FF
     - 1.1
     - 0
     - 16
     - 1,869
     - 6,080
     - 9,639
   * -
     - 1.2
     - 0
     - 253
     - 2,118
     - 6,253
     - 9,365
   * - Hold at FF, shift mode
     - 1.1
     - 0
     - 22
     - 1,895
     - 6,108
     - 9,442
   * -
     - 1.2
     - 0
     - 172
     - 2,066
     - 6,061
     - 9,534

The frozen check compared r3's DEF with release 1.1's (14 of 14 items): 1,889 cells removed,
all of them named in the stage's list, 0 moved, 0 resized, and 3,307 nets whose wires differ
(the 1,412 joined nets, the 1,889 that went with the removed buffers and 6 whose wires the
router moved to make way). The supply layers M8 and M9, the vias V7 to V9 and V0 kept every
shape. Sign-off counts the fillers in the freed sites as fill, not as cells added.

``axi_awready``, the path at SS on sign-off's extraction in the layout session, before (release
1.1) and after. Seven of the nine buffers are gone. The two that are left, ``hold14070`` and
``hold14071``, hold the AW slice's worst hold end at FF at +16.4 ps in the same session, where
release 1.1 had +73.4 ps:

.. code-block:: text

   release 1.1                                             release 1.2
   790.4 v axi_awready (in)                                790.4 v axi_awready (in)
   819.8 v hold14070/Y (BUFx2_ASAP7_75t_R)                 819.8 v hold14070/Y (BUFx2_ASAP7_75t_R)
   848.0 v hold14071/Y (BUFx2_ASAP7_75t_R)                 848.2 v hold14071/Y (BUFx2_ASAP7_75t_R)
   876.1 v hold14072/Y ... 960.8 v hold14075/Y             870.0 v input48/Y (BUFx3_ASAP7_75t_L)
   982.6 v input48/Y (BUFx3_ASAP7_75t_L)                   947.9 v remap7338/Y (OA21x2_ASAP7_75t_R)
  1011.0 v hold15616/Y (BUFx2_ASAP7_75t_R)                1015.3 ^ rebuffer7043/Y (INVx2_ASAP7_75t_R)
  1065.3 v remap7338/Y (OA21x2_ASAP7_75t_R)               1075.8 ^ _075605_/Y (AO32x1_ASAP7_75t_R)
  1105.6 v hold15599/Y, 1160.7 v hold15600/Y              1075.8 ^ out_data[7]/D
  1216.3 v _073341_/Y (AO32x1_ASAP7_75t_R)                1213.1   data required time
  1216.3 v out_data[50]/D                                  137.3   slack (MET)
  1224.7   data required time
     8.5   slack (MET)

What the route stage should do differently
------------------------------------------

Of the route stage's 2,432 hold buffers, sign-off's extraction needs 579: 278 for hold at FF,
83 for shift mode, 210 at macro inputs, 7 for setup and 1 for a slew limit. Three quarters were
asked for by the global-route estimate of the clock tree, which reads some branches up to 40 ps
later than extraction, at FF with a 15 ps margin on top (run record Hold buffers on axi_awready).
The next full build should:

- repair setup only on the global routes, and repair hold after detailed routing, on the
  extraction and in both modes, as the hold ECO does, to the 10 ps that sign-off asks for;
- where hold must be padded before detailed routing, read the port budgets again on the global
  routes and use a margin of a few picoseconds, not 15;
- give a macro's data pins their own buffer next to the macro, so that their slew, and with it
  the macro's hold time, does not depend on a long net from the logic.

Release 1.0's flow is not changed for this.

Not checked
-----------

- The tree stage's 1,880 hold buffers were not candidates. They were placed on placement
  estimates before any route, and many are likely unneeded too.
- Why the layout session reads ``u_line_buffer.full_count[1]`` 6.7 ps below sign-off. The
  stage's floors were judged in that session, so some removals were refused that sign-off would
  have allowed.
- The joined nets were judged on the placement estimate. Only the routed result was extracted,
  once per run, and no removal was undone after it.
- No smaller delay was put into a freed site: every end that needed part of a chain kept the
  buffers it needed.
- The idle ratio at TT and SS is above release 1.1's (10.85% against 10.76%, 12.79% against
  12.71%), although idle power fell, because busy power fell more. It stands in
  ``signoff/pending``. No attempt was made to lower it, since the stage may only remove hold
  buffers.
- Hold at FF is met at +10.0 ps with no spare, and 253 function-mode ends lie between 10 and
  15 ps (16 in release 1.1).
