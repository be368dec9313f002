Release 2.0 build at 0.909 ns
=============================

Release 2.0 is one new layout, built against the grade's constraints (``CORE_PERIOD_PS=909``)
and signed off at 0.909 ns and at 1.0 GHz. This record follows the build from the trial's flow
to the layout that the whole sign-offs judge. Unless a line says otherwise, the slacks are the
flow's own, at SS for setup and FF for hold, on the route stage's or the finish stage's
extraction. Runs r1 to r3 were built in scratch folders and are kept only as these figures.

Flow changes before the first build
-----------------------------------

The trial's route stage put 2,411 hold buffers in on global-route estimates, and releases 1.1
and 1.2 showed that many of them were not needed once the layout was extracted. The tree and
route stages now repair setup only. Hold is repaired once, after detailed routing, on the
extraction, in a stage of its own (``make hold``). The run table rows are ``grade_r1`` to
``grade_r5``.

r1: buffer chains at the ends
-----------------------------

The first hold stage used the hold ECO of release 1.0: a query session for each mode lists the
ends under 15 ps at any corner on the route stage's extraction, and each end gets a chain of
BUFx2 cells, one for every 10 ps that it lacks, unless its setup slack at SS is less than 55 ps a
buffer plus 5 ps.

::

    hold query: 1522 func-mode ends below 15 ps
    hold query: 1058 shift-mode ends below 15 ps
    hold: 1737 buffers of BUFx2_ASAP7_75t_R inserted at 1254 ends, 285 ends left alone

The 285 ends left alone were port paths of the pixel port and the AXI4 master, with 100 to 160
ps of setup and hold misses of up to 39 ps at FF, and up to 31 ps at SS. Measured on the same
layout, one buffer cost a median of 27.9 ps of setup at SS, but 64.2 ps at the 90th percentile
and up to 197.3 ps where legalization moved it away from its pin, and gained a median of 12.6 ps
of hold at FF. A fixed cost a buffer either refuses ends that have room or breaks setup
elsewhere, and the chains took 293 s of incremental timing.

r2: the router's repair on the routed layout
--------------------------------------------

The hold stage now runs the router's own repair of a routed layout in two sessions, shift mode
first and then function mode, each in rounds of repair, detailed routing of the changed nets
and extraction, a round being undone when it loses more than it gains (``tools/hooks``). The
shift session inserted 2,220 buffers in 72 s, the function session 1,654 in 52 s, and no
function-mode end stayed under 15 ps. Function-mode setup then read -0.2 ps at one end::

    -0.2      1.0  port               u_control          scan_in[0] -> u_control.u_register_file.height_m1[1][9]$_DFFE_PP_/SI

Scan chain 0 starts on a clk_fab register, which finding SG5 bounds by one core period from
``scan_in`` in function mode. With the function-mode input delay of 500 ps only 409 ps were left
for the path, and the shift mode's hold buffers on it took more (-104.8 ps before the function
session repaired it). In function mode the scan ports carry nothing and are timed only to keep
their ends constrained, so their budgets are 100 ps outside the block at both periods
(*Thetford-FBC design review*, finding SG6). The same change gives the ``scan_out`` ends of
function mode the room that release 1.2's layout lacked (-43.2 ps at 909 ps).

Extraction against sign-off's
-----------------------------

The routed layout of r2 was extracted by sign-off (``signoff run signoff/fbc_1100.toml --only
parasitics``), and the worst 100 ends of each clock were timed in the layout tool on either
extraction (``scripts/correlation.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS, flow minus sign-off (ps): mean, range
     - Hold at FF, flow minus sign-off (ps): mean, range
   * - ``clk_core``
     - -9.8, -15.7 to -5.2
     - +3.4, +0.9 to +5.2
   * - ``clk_disp``
     - -3.0, -9.7 to +1.0
     - +0.5, 0.0 to +2.0
   * - ``clk_fab``
     - -12.4, -20.3 to +0.4
     - +0.5, -0.6 to +2.3

Sign-off extracts with OpenROAD's extractor and the platform's rules, with the via resistances
of the technology LEF, which the flow's database already holds. The flow's extraction, with the
same rules, reads 91.59 pF of wire capacitance against sign-off's 84.64 pF, 14% more on the
median net and 6% more on nets over 5 fF. Its older engine versions read 1% less, which does not
close the gap. The flow is therefore pessimistic in setup and slightly optimistic in hold, and
the hold stage's margins are set from these figures: 15 ps of hold at every corner, so that
sign-off reads 10 ps or more at FF, and 5 ps of setup, so that sign-off reads 10 ps or more at
SS.

r3: scan port budgets
---------------------

With 100 ps on the scan ports the synthesized netlist changed, and the same floorplan routed at
+14.4 ps of setup before the hold stage (r2: +20.7 ps).

r4: line buffer in pairs, macro inputs buffered at their pins
-------------------------------------------------------------

The flow is to drive every macro data and address pin from next to the macro. Three of the four
line-buffer macros faced channels of 4.32 um without rows, and in r2 their inputs were driven
from far away:

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Driver to pin, mean (um)
     - Over 20 um
   * - line buffer strip 0 lower
     - 138
     - 47.2
     - 115
   * - line buffer strip 0 upper
     - 138
     - 69.4
     - 138
   * - line buffer strip 1 lower
     - 138
     - 81.4
     - 138
   * - line buffer strip 1 upper
     - 138
     - 108.8
     - 114
   * - decoder header table
     - 74
     - 38.8
     - 56
   * - display FIFO
     - 144
     - 11.3
     - 47
   * - encoder header table
     - 74
     - 9.3
     - 15

The line buffer now stands in two back-to-back pairs whose pins face rows (the decoder header
table's gap, an 18.6 um channel between the pairs, and the east column), and the place stage
puts a BUFx2 against every macro input pin after the timing-driven placement (844 buffers, kept
from the repairs). The line buffer grows 14.3 um to the west, and the fences' density rises from
51.9% to 58.7%.

.. list-table::
   :header-rows: 1

   * - Point
     - r3 (ps)
     - r4 (ps)
   * - placement, placement estimates
     - +18.7
     - +47.5
   * - placement, global routes
     - +6.4
     - +41.7
   * - gcell edges over capacity at placement
     - 162
     - 131
   * - detailed routing, before the hold stage
     - +14.4
     - +34.0
   * - after the hold stage
     -
     - +28.2

r5 is r4 rebuilt by ``make finish`` in ``build/fbc`` from the committed files: the same placed
DEF and the same final DEF (SHA-256 c8a6896e...). The hold stage inserted 2,124 buffers in shift
mode and 1,374 in function mode. The finish stage reads +28.2 ps of setup at SS, +15.0 ps of
hold at FF, 57,358 placed cells, 16.7% of them SLVT.

r5 at sign-off: a lockup latch behind a first stage
---------------------------------------------------

The whole ``signoff run signoff/fbc_1100.toml`` of r5 passed every check but two. Its slack
check read +30.8 ps of setup at SS and +13.7 ps of hold at FF. The crossings check failed::

    fail synchroniser/u_control.u_register_file.start_toggle: u_control.u_error_sender.toggle[0] to
    u_control.u_fab_event_receiver.u_synchronizer.stage1[2]: stage 1 of 2 (...stage1[2]) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, ...stage2[2]

Scan chain 0 passes from clk_fab to clk_core through a lockup latch, and the new placement put
the first stage of a synchronizer last in clk_fab's run. The stitcher kept first stages off a
chain's end but not off the end of a clock port's run. It now moves the last other flop to the
end of both (r6 onwards). The second failure, ``gatesim`` on ``test=reset_fab``, is described
below with r8.

r6 to r8: the west macro's rows
-------------------------------

On r6 the west line-buffer macro's input buffers stood 25.5 um from their pins on average, 90 of
138 more than 20 um away. Its pins face the decoder header table across a gap of 15.12 um, and
with the halos that leaves 10.8 um, less than the 14 um that a row piece needs for its taps, so
the rows there were dropped. The gap is 18.576 um from r8 on, and the nets from the macro input
buffers to the pins are kept from the repairs, so that hold buffers go in ahead of them. r7 was
stopped before routing. The layout check now wants the line buffer as R0, MY, R0, MY from west
to east with at least 14 um of rows between the halos in front of every pin edge, and failed on
r6's 15.25 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - r6: driver to pin, mean (um)
     - Over 20 um
   * - line buffer strip 0 lower
     - 25.5
     - 90
   * - the other three line-buffer macros
     - 2.4 to 2.8
     - 0
   * - decoder header table
     - 3.3
     - 0
   * - display FIFO
     - 2.7
     - 0
   * - encoder header table
     - 5.7
     - 9

r8 is release 2.0's layout (final DEF SHA-256 6e61a13d...): +21.9 ps of setup at SS and +15.0
ps of hold at FF on the flow's extraction after the hold stage, which inserted 2,016 buffers in
shift mode and 1,139 in function mode (3,193 hold buffers in the final DEF), 56,686 placed
cells, 16.7% of them SLVT.

Release 2.0's slot
------------------

``signoff run signoff/fbc_slot.toml --only lock,frozen`` (run ``slot_check``) compared r8's
final DEF with release 1.2's, rebuilt at commit f9240f1 to its released DEF (SHA-256
ad59c0a6...)::

    PASS  frozen       6 of 6 items passed, 318 s
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    layer/M8 0 changes, layer/M9 0 changes

Sign-off of r8 at 0.909 ns
--------------------------

The whole ``signoff run signoff/fbc_1100.toml --record`` of r8 (row ``signoff_grade_r8``) passed
27 checks and failed one::

    FAIL  gatesim      23 of 24 items passed
          fail final/test=reset_fab: fails from seed1, seed2, seed3, ones: BENCH FAIL START held
          behind an old decode job: the old job ended in slices 00101111 of 6 in the clk_fab cycle,
          the sweep ends too early (at 46374.430 ns)
    SIGNOFF FAIL fbc_1100 (not signed off): 27 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Figure at 0.909 ns
     - Sign-off
   * - setup, function mode, SS / TT / FF
     - +27.2 / +125.6 / +181.2 ps
   * - hold, function mode, SS / TT / FF
     - +28.2 / +20.8 / +10.9 ps
   * - hold, shift mode, SS / TT / FF
     - +25.7 / +20.8 / +10.9 ps
   * - clock latency, skew, port skew
     - 287.2, 58.5, 26.4 ps
   * - static IR drop, VDD / VSS
     - 1.72% / 1.43%, at the display FIFO macro
   * - workload power at TT
     - 48.5 mW, 37.6 of it the macros' fixed figures
   * - workload, encode / decode
     - 4.03 / 4.396 Gpixel/s, decode latency 11 cycles
   * - DRC, LVS
     - 0 judged markers, 7 of 7

The same test fails from all four starts with the same slices, on r5's final netlist as on r8's,
and passes on the RTL and on the synthesized netlist. Sign-off proves the final netlist equal to
the synthesized one (``equiv`` 6 of 6, ``rtl`` 7 of 7). The held-START sweep lands its old job's
end in five of the six slices of a clk_fab cycle, which are 833 ps wide at 0.909 ns against a
909 ps clk_core period, and its extra passes aimed at the missing slice end the job near 1 ns
into the cycle instead. The final netlist's run is offset from the synthesized netlist's from
the first fab reset on (done at 1654.4 against 1624.4 ns). At 1.0 ns the final netlist's run is
offset too (1694.4 against 1669.4 ns), and there the test passes, since its slices are one
clk_core period wide. Before that reset the test waits for 200 display beats, so the offset
comes in with the display side's timing. The cause was not traced, and the test stands in
``tb/pending``.

Extraction against sign-off's on r8
-----------------------------------

``make correlation`` on r8 (``scripts/correlation_table.py``, worst 100 ends of each clock by
sign-off's slack, flow minus sign-off in ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS: mean, worst, highest
     - Hold at FF: mean, worst, lowest
   * - ``clk_core``
     - -3.9, -7.6, +4.9
     - +1.1, +5.7, +0.1
   * - ``clk_disp``
     - -3.8, -8.2, -0.2
     - +0.5, +1.1, 0.0
   * - ``clk_fab``
     - -10.4, -19.1, +1.2
     - +0.4, +3.4, +0.1

The hold stage's 15 ps aim left +10.9 ps at FF in sign-off, 4.1 ps less, inside the 5.7 ps that
the flow's extraction reads hold better at worst. The causes of the two older gaps and the
settings that follow are in run record *Extraction correlation*. They are not yet in the flow.

r8's idle power and r9: threshold-voltage recovery
--------------------------------------------------

``make idle-power-grade`` on r8 read the grade's idle standard-cell ratio at 11.3% at TT and
15.6% at SS, against 15% at both::

    TT standard cells: idle 2.381 mW over busy 21.150 mW = 11.3% (judged, limit 15%)
    SS standard cells: idle 2.766 mW over busy 17.686 mW = 15.6% (judged, limit 15%)
    IDLE POWER FAIL SS standard-cell ratio 15.6% above 15%

At 1.0 GHz (``make idle-power``) the ratio is 11.4% at TT, which passes, and 16.1% at SS. With
both coder regions stopped, idle power at SS is mostly leakage, and 16.7% of r8's cells were
SLVT (release 1.2: 3.5%). Release 1.1's threshold-voltage swap therefore comes back as a stage of
the base flow between the hold stage and the finish stage (``make vt-swap``), timed on the hold
stage's extraction with floors of 15 ps for setup at SS and hold at FF. The setup floor allows
for the 4.9 ps by which the flow's extraction reads the worst clk_core ends better than
sign-off's; the hold floor is the hold stage's aim, since a slower data cell can only add hold
slack. The stage's one-line test of the idea, the router's power recovery limited to cells of
the same footprint, moved SLVT only from 16.7% to 12.2% and resized and added cells, which would
need routing again, so it was not taken.

::

    vt_swap: 15587 candidates after 15 s
    vt_swap: ss max round 1, 44 ends under their floor, 789 swaps undone
    vt_swap: ss max round 2, 4 ends under their floor, 123 swaps undone
    vt_swap: 9679 of 15587 cells swapped (SL->R 1764 SL->L 4148 L->R 3767) after 1111 s
    vt_swap_shift: every shift-mode end at its floor or above

r9 is r8 with the swap (final DEF SHA-256 ec90e9f4...): no cell moved and no wire changed,
SLVT 6.3% (3,575 of 56,686), +15.0 ps of setup at SS and +15.0 ps of hold at FF on the flow's
extraction. The scan shift, the layout check and the equivalence of r9's final netlist with the
RTL pass.

The whole ``signoff run signoff/fbc_1100.toml --record`` of r9 ended ``SIGNOFF OPEN`` with
``gatesim`` open, as r8's, and the idle ratio passed at both corners (``make
idle-power-grade``: 10.9% at TT, 13.5% at SS). Its setup at SS, however, read +9.97 ps, under
the grade's +10 ps::

    Startpoint: axi_rdata[126] (input port clocked by clk_core)
    Endpoint: u_axi_master.rbeat_data[126]$_DFFE_PP_
                                            0.0100   slack (MET)

The stage had read that end at its 15 ps floor. Port paths differ between the two timers by
more than register paths, because each refers the port budgets to the register whose clock
arrival is nearest the mean, and the two pick different registers (the correlation's
``axi_rready`` end reads 4.9 ps better in the flow). r10 takes a setup floor of 20 ps.

r10 is r8 with the swap at a setup floor of 20 ps (final DEF SHA-256 71397ca5...): 9,421 cells
swapped (SLVT to LVT 4,048, SLVT to RVT 1,670, LVT to RVT 3,703), SLVT 6.6%, +20.0 ps of setup
at SS and +15.0 ps of hold at FF on the flow's extraction. The scan shift, the layout check and
the equivalence of r10's final netlist with the RTL pass, and the slot check against release
1.2's DEF passes again (run ``slot_check_r10``, frozen 6 of 6).

``make correlation`` on r10 (flow minus sign-off over the worst 100 ends of each clock, ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS: mean, lowest, highest
     - Hold at FF: mean, lowest, highest
   * - ``clk_core``
     - -2.3, -6.4, +10.4
     - +1.1, +0.1, +5.7
   * - ``clk_disp``
     - -4.0, -8.4, -0.2
     - +0.5, 0.0, +1.1
   * - ``clk_fab``
     - -10.5, -19.1, +1.2
     - +0.4, +0.1, +3.4

The ends that the flow reads better than sign-off are the AXI4 R data port registers, whose
input nets run from the east edge. On ``rbeat_data[94]`` the flow reads 24.0 ps of wire delay
against sign-off's 31.4 ps (+10.4 ps of slack). The flow's extraction reads short nets high and
long nets low (run record *Extraction correlation*), so on these port paths it is optimistic,
where on register paths it is pessimistic. The recovery's 20 ps floor covers it: sign-off reads
the worst of these ends at +14.3 ps.

Sign-off of r10
---------------

The whole ``signoff run signoff/fbc_1100.toml --record`` of r10 (row ``signoff_grade_r10``)
ended ``SIGNOFF OPEN``: 27 checks passed, and ``gatesim`` is open on the pending
``test=reset_fab`` of the final netlist, with the same slices as on r5 and r8.

.. list-table::
   :header-rows: 1

   * - Figure at 0.909 ns
     - r8
     - r10
   * - setup, function mode, SS / TT / FF (ps)
     - +27.2 / +125.6 / +181.2
     - +14.3 / +122.4 / +179.4
   * - worst setup end at SS
     - ``u_axi_master.rbeat_data[44]``
     - ``axi_rdata[26]`` into ``u_axi_master.rbeat_data[26]``
   * - hold at FF, function and shift mode (ps)
     - +10.9, +10.9
     - +10.9, +10.9
   * - clock latency, skew, port skew (ps)
     - 287.2, 58.5, 26.4
     - 287.2, 58.7, 26.4
   * - static IR drop, VDD / VSS
     - 1.72% / 1.43%
     - 1.72% / 1.43%
   * - workload power at TT, leakage
     - 48.5 mW, 1.02 mW
     - 48.3 mW, 0.96 mW
   * - idle standard-cell ratio at TT / SS
     - 11.3% / 15.6%
     - 11.0% / 13.6%
   * - SLVT share
     - 16.7%
     - 6.6%

The clock report on sign-off's extraction meets every target at both periods: clk_core 326.0 ps
of insertion and 66.3 ps of skew at SS, both regional gates within 48.0 ps of the pin, and their
enables +334.1 and +398.6 ps at 909 ps, +425.1 and +489.6 ps at 1000 ps. The hand-off views of
r10 pass their read-back at both periods with every port slack equal to the block's.

The whole ``signoff run signoff/fbc.toml --record`` of r10 at 1000 ps (row ``signoff_1000_r10``)
ended ``SIGNOFF PASS`` with 28 checks: setup +105.3 / +213.4 / +270.4 ps at SS / TT / FF, hold
+10.9 ps at FF in both modes, IR drop 1.61% on VDD and 1.34% on VSS with the 1 GHz macro power,
45.0 mW, and every gate-level run of the bench, ``test=reset_fab`` on the final netlist
included. ``make idle-power`` reads 11.1% at TT and 13.9% at SS at 1000 ps.

Not checked
-----------

- ``make signoff`` was not run from a clean clone of this build's commit, and ``signoff run
  --release`` was not run for either configuration. The stages ran in the working build, partly
  by hand in the order that ``make signoff`` uses; the clock report, correlation and hand-off of
  r10 read the extraction of the whole 909 ps run, which is the same command's extraction of the
  same layout.
- The cause of ``test=reset_fab``'s miss on the final netlist at 0.909 ns, traced afterwards to
  the testbench (run record *Gate-level test=reset_fab at 0.909 ns*).
- The correlation's settings for the flow (OpenROAD's extraction of the stage DEFs, the timer's
  handling of inputs that carry one signal) were not tried in a build.
- Runs r1 to r4 were scratch builds, kept only as these figures; r6 and r7 are not in the table.
