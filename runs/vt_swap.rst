Release 1.1: threshold-voltage swap
===================================

Release 1.0 (commit 3d6ba98) met the idle-power target at TT with 11.1%, but read 14.9% at SS,
where leakage grows about sevenfold. In the idle window at SS of its power run the 7,494 SLVT
cells leaked 0.599 mW, the 6,094 LVT cells 0.091 mW and the 43,736 RVT cells 0.090 mW, out of
2.478 mW of idle standard-cell power. Release 1.1 takes that leakage back as an ECO on release
1.0's finish database. Each cell goes to a higher threshold voltage of the same function and
drive where the timing allows. The variants share footprint and pins, so no cell moves and no
wire changes. The RTL, constraints and flow of release 1.0 are untouched, and ``make finish``
still builds its database byte for byte (DEF MD5 2f5ac403...).

Stage
-----

``make vt-swap`` runs ``flow/scripts/vt_swap.tcl`` with the settings of ``flow/fbc/vt_swap.tcl``
on ``build/fbc/finish/fbc.odb`` and writes ``build/fbc/vt_swap``. It times the swaps on
sign-off's own extraction of the start layout, written by a parasitics run of
``signoff/fbc.toml`` (its SS, TT and FF files are one file), which the swap leaves valid. A
second session with the shift constraints then checks the shift-mode ends of the result.

- Floors. Setup at SS 10 ps, hold at FF 10 ps, in function mode. Flat timing at the chip level
  reads a block's inner paths up to 6 ps worse than the block alone. On sign-off's parasitics
  the stage's session read release 1.0's register ends 0.05 to 0.9 ps worse than sign-off and
  its display outputs 8.7 ps worse, and its hold ends within 0.2 ps, so it needs no allowance of
  its own. 10 ps is the hold ECO's figure, so the chip sees one margin for both checks. The 18
  ends that start under 10 ps (``axi_awready`` into the AW slice, +8.0 ps in the session) keep
  their own slack as floor.
- Kept cells, each group for its own reason. The clock network (524 cells with a clock on an
  output: trunk, repeaters, tree buffers, the two regional and six local gates) keeps its
  insertion and skew as signed off. The macros have one threshold voltage. The 80 synchronizer
  flops (``*.stage1*``, ``*.stage2*``) keep the settling time that their crossings were judged
  with, and the two lockup latches the shift-mode hold between clock pins that they provide.
  That leaves 13,062 SLVT and LVT logic cells and registers as candidates.
- Check of each swap. The slack of every pin that the swap can move is read before and after:
  the cell's outputs, the drivers of its inputs (ports included), and for a register the
  outputs and data inputs of every register on its clock net, whose arrival shifts with the
  clock pin's load. A pin at or above a floor must stay there, and one under it may lose
  nothing. A swap that fails is undone at once.
- Repair. After the passes every end is read against its floor, and swapped cells on the worst
  path of an end under it, or driving a side input of a cell on it, get their starting cell
  back.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Order and check
     - Swapped (SL to L, SL to R, L to R)
     - Standard-cell leakage at SS, the session's estimate
     - Worst setup at SS in the session
   * - ``vt_swap_r1``
     - one pass by slack, each cell tries RVT then LVT
     - 1,248, 2,593, 4,034
     - 0.376 of 0.618 mW, 61%
     - +8.5 ps
   * - ``vt_swap_r2``
     - passes SLVT to RVT, SLVT to LVT, LVT to RVT
     - 643, 3,271, 2,967
     - 0.378 mW, 61%
     - +6.9 ps, under the floor
   * - ``vt_swap_r3``
     - passes SLVT to LVT, then every LVT cell to RVT; the clock net's other registers watched
     - 4,268, 1,516, 3,169
     - 0.282 mW, 46%
     - +5.7 ps, under the floor
   * - ``vt_swap_r4``
     - as r3, with the repair after the passes
     - 4,090, 1,485, 3,114 (264 undone by the repair)
     - 0.293 mW, 47%
     - +8.5 ps, no end under its floor

The session's leakage estimate is the timer's own power report at SS with its default
activity. The judged figures come from sign-off's power runs below.

``vt_swap_r1``. On its output the remaining SLVT cells stood at 10 to 15 ps of setup slack,
and before the swap almost all of them had had 50 to 100 ps. Other cells on the same paths had
used that slack, many of them LVT cells that save a sixth of what an SLVT cell saves.

``vt_swap_r2``. Sorting by what a swap saves changed little (3,579 SLVT cells left against
3,652). One end fell to +6.9 ps: ``u_block_encoder.position_ends[14][5]`` from
``choice_step[4][1]``, a register whose neighbours on the clock leaf ``clkbuf_leaf_65`` were
swapped later. Their smaller clock-pin load moved the leaf's arrival, which the check of each
swap did not watch.

``vt_swap_r3``. A step from SLVT to LVT takes five sixths of a cell's leakage for about half the
delay of a step to RVT (20 to 25% more delay at SS on the encoder's adders), so on a shared path
it saves more for each picosecond. With that order 5,784 of 7,493 SLVT cells left SLVT and the
estimate fell to 46%. One end still fell to +5.7 ps:
``u_block_encoder.position_ends[13][6]/D`` from ``choice_step[1][0]``. None of its path's cells
changed in the second pass, yet the path lost 5 ps there: the slews at the carry outputs of
``_052322_`` to ``_052335_`` rose (69.5 to 76.1 ps at ``_052322_/CON``) because the timer takes the
worst slew over all inputs of a pin, and swaps on their other inputs' paths had slowed those.
A check by pins cannot see that, so the stage now reads every end after the passes and undoes
the swaps on and beside the paths that fall under their floor.

``vt_swap_r4``. The stage's log now counts the ends near the floors after each pass. The first
pass already took one end under its floor (19 under it against 18 at the start), and the
second six more (24), all by the slew merge. The repair took three rounds at SS (6, 2 and 1
ends under their floor) and undid 264 swaps. Hold at FF needed none. The shift-mode session read every end above both floors
(worst hold +12.1 ps at FF). This is the database of release 1.1. The stage of commit 0f3a8fa,
which adds only these counts to the log, gave the same DEF again (SHA-256 1b608606bcacf8ac...),
and the counts below come from its log.

.. code-block:: text

   vt_swap: SL to L, 5784 of 7493 cells swapped after 376 s
   vt_swap: L to R, 4685 of 11353 cells swapped after 987 s
   vt_swap: ss max round 1, 6 ends under their floor, 199 swaps undone
   vt_swap: ss max round 2, 2 ends under their floor, 54 swaps undone
   vt_swap: ss max round 3, 1 ends under their floor, 11 swaps undone
   vt_swap: 264 swaps undone, 0 ends left under their floor after 987 s
   vt_swap: 8689 of 13062 cells swapped (SL->R 1485 SL->L 4090 L->R 3114) after 987 s
   vt_swap_shift: worst ff min slack 12.1 ps at u_line_buffer.u_strip0_upper.u_macro/wd_in[112]
   vt_swap_shift: every shift-mode end at its floor or above

Cells by threshold voltage and group
------------------------------------

Placed cells without taps and fill, from the stage's log of ``vt_swap_r4``.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, SLVT / LVT / RVT
     - Release 1.1, SLVT / LVT / RVT
   * - Logic
     - 7,190 / 5,318 / 35,013
     - 1,795 / 6,281 / 39,445
   * - Registers
     - 303 / 251 / 8,645
     - 123 / 264 / 8,812
   * - Clock network (kept)
     - 0 / 516 / 8
     - 0 / 516 / 8
   * - Synchronizer flops (kept)
     - 1 / 9 / 68
     - 1 / 9 / 68
   * - Lockup latches (kept)
     - 0 / 0 / 2
     - 0 / 0 / 2
   * - All, share of SLVT
     - 7,494 / 6,094 / 43,736, 13.1%
     - 1,919 / 7,070 / 48,335, 3.3%

The cells by threshold voltage, release 1.0 beside release 1.1, drawn by
``scripts/vt_picture.py`` (``make picture-vt``) from the finish stage's DEF and the swap's:

.. image:: ../doc/images/fbc_vt_release_1_0.png
   :width: 49%
   :alt: Release 1.0 by threshold voltage: 7,494 SLVT cells, most of them in the decoder region

.. image:: ../doc/images/fbc_vt_release_1_1.png
   :width: 49%
   :alt: Release 1.1 by threshold voltage: 1,919 SLVT cells left, most of them in the decoder region

Ends at the floors
------------------

Function-mode ends by slack above the floor (10 ps), in the stage's session on sign-off's
parasitics. The 18 setup ends under the floor are those of ``axi_awready``, which start there
and keep their own slack.

.. list-table::
   :header-rows: 1

   * - Check
     - Layout
     - Worst (ps)
     - Under the floor
     - 0 to 5 ps above
     - 5 to 10
     - 10 to 20
     - 20 to 50
   * - Setup, SS
     - release 1.0
     - +8.0
     - 18
     - 44
     - 19
     - 85
     - 148
   * - Setup, SS
     - release 1.1
     - +8.5
     - 18
     - 299
     - 131
     - 179
     - 519
   * - Hold, FF
     - release 1.0
     - +12.2
     - 0
     - 19
     - 1,922
     - 6,193
     - 10,260
   * - Hold, FF
     - release 1.1
     - +12.1
     - 0
     - 16
     - 1,872
     - 6,105
     - 10,297

Power and targets
-----------------

``make idle-power-vt-swap`` ran sign-off's power check on the busy and idle windows of the
workload at TT and SS, and ``make vt-swap-targets`` judged the results against release 1.0's
runs of the same windows (``build/power``) and the two clock reports. Standard-cell leakage is
the sum over the power check's instances without the macros.

.. code-block:: text

   target                                       release 1.0        swap  bound                       verdict
   standard-cell leakage, busy SS (mW)                0.647       0.305  at most 0.324               pass
   standard-cell leakage, idle SS (mW)                0.780       0.369  at most 0.390               pass
   standard-cell idle ratio, SS (%)                   14.94       12.71  at most 13                  pass
   standard-cell idle ratio, TT (%)                   11.10       10.76  at most 11.10               pass
   standard-cell busy power, TT (mW)                 20.055      19.852  at most 20.055              pass
   clock report, 72 rows (ps)                             -         0.4  each within 1 ps            pass
   VT SWAP TARGETS PASS

The script was seen to fail when it read release 1.0's power runs as the swap's (leakage and the
SS ratio) and when one insertion of a copy of the clock report was raised by 1.2 ps.

Sign-off and project checks
---------------------------

The whole run of ``signoff/fbc_vt_swap.toml`` with ``--record`` on the layout of
``vt_swap_r4`` ended ``SIGNOFF PASS`` with 29 checks in 28.3 minutes (row ``signoff_vt_swap``).

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 772 s
   note: cells_resized = 8689, with no bound
   SIGNOFF PASS fbc_vt_swap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its extraction of the swapped layout equals the one of release 1.0's finish layout that the
stage read, except for the driver cells that the SPEF names on its ``*I`` lines (35,027 lines).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (d522d2e)
     - Release 1.1
   * - Setup at SS / TT / FF, function mode (ps)
     - +8.9 / +167.8 / +242.1
     - +9.2 / +148.0 / +222.1
   * - Hold at SS / TT / FF, both modes (ps)
     - +34.9 / +22.9 / +12.2
     - +34.5 / +23.8 / +12.2
   * - Clock latency, skew, port skew (ps)
     - 279.4, 77.9, 34.8
     - 279.4, 77.9, 34.3
   * - Workload power at TT (mW)
     - 45.27
     - 45.13
   * - IR drop, VDD and VSS
     - 1.62%, 1.35%
     - 1.62%, 1.35%
   * - Standard-cell leakage at SS, idle and busy windows (mW)
     - 0.780, 0.647
     - 0.369, 0.305
   * - Idle-power ratio, TT and SS
     - 11.1%, 14.9%
     - 10.8%, 12.7%
   * - SLVT, LVT, RVT cells
     - 7,494, 6,094, 43,736
     - 1,919, 7,070, 48,335
   * - Clock report, clk_core at SS (insertion, skew, ps)
     - 318.3, 72.2
     - 318.0, 71.9

The clock report, the layout check (41 of 41 on the swapped DEF), the scan shift and the
equivalence of the swapped netlist with the RTL passed on the same database. The layout check
had to learn two things of a finished DEF, which it had only read placed: fill overlaps both
coder fences, and the clock stage places the header table's clock driver ``clock_macro_0`` and
the encode sequencer's descriptor gate inside the encoder fence. Fill is now left out as taps
are, and clock cells are named but not counted. The four-state reset check and the crossing
proof run on the RTL, which the swap does not change.

Hand-off views
--------------

The first hand-off of the swapped layout, on the flow's own extraction as release 1.0's, gave
the SS function view of ``clk_core`` a minimum period of 1,013.2 ps (release 1.0: 1,000.0). The
timing model counts it from the worst register-to-register path, and with the views'
constraints that path, into ``u_block_decoder.u_header_table.u_macro/wd_in[51]``, read -13.2 ps on
the flow's extraction and +11.3 ps on sign-off's. The flow's extraction was left as it is,
because release 1.0's database depends on it, and release 1.1's views are timed on sign-off's
extraction of the swapped layout (``HANDOFF_SPEF``). With it the worst register-to-register path
of the SS view reads +10.0 ps.

Not checked
-----------

- Shift mode was timed only after the swap, by its own session and by sign-off, and needed no
  repair. The swap and its repair run in function mode.
- The session's leakage estimate uses the timer's default activity; only sign-off's power runs
  judge the targets.
- Runs r1 to r3 ran scripts that differ from the committed stage and are kept only as these
  figures.
- No swap was tried on the clock network, which the frozen check holds. Clock cells are LVT and
  RVT already.
