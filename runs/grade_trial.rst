Trial placement at 0.909 ns (1.1 GHz grade)
============================================

Release 1.2's RTL was placed with clk_core at 909 ps to see where the grade's time must come
from. ``make grade-trial`` builds in ``build/fbc_1100`` with ``CORE_PERIOD_PS=909`` and the
flow exactly as releases 1.0 to 1.2 use it: synthesis against the grade's constraints, scan
flops and chains, both regional gates, 5% OCV, 10% on the macros and the specification's
uncertainties, then the route stage up to its repair on global routes (``ROUTE_GLOBAL_ONLY``).
No closure work was added. ``flow/scripts/trial_report.tcl`` then times three points at SS and
FF, and ``scripts/trial_summary.py`` groups every setup end under 50 ps:

- placement: the place stage's database on placement estimates, ideal clocks, after the place
  stage's own setup repair;
- tree: the tree stage's database on a fresh global route, before the route stage's repair;
- global: the route stage's database after its repair on global routes, routed again.

All figures are the flow's own estimates. Nothing here was detail-routed or extracted, so the
margins below are not sign-off figures.

The first run and the scan_in path
----------------------------------

The first trial (r1, at commit 50725cd) stalled on one end that is not a real path::

    Startpoint: scan_in[0] (input port clocked by clk_core)
    Endpoint: u_control.u_register_file.height_m1[1][9]$_DFFE_PP_ (... clocked by clk_fab)
    [WARNING STA-1010] clocks clk_core and clk_fab have no common period in reach.
    clk_fab        -689.9       -689.9          1

Chain 0 starts on a clk_fab register. At 1000 ps clk_fab is five core periods, and the timer
checks scan_in into that register against the next clk_fab edge, 1000 ps after launch
(+288.4 ps at placement in release 1.0). At 909 ps the two periods have no common multiple in
the timer's reach, and it times the path against an edge that never comes. The repair then
spent itself on that end: the tree stage inserted 75 hold buffers where the second run inserts
39, and the route stage ended at -22.3 ps on 13 clk_core ends. The functional constraints now
give scan_in a crossing bound into clk_fab and clk_disp registers when clk_fab is not a whole
number of core periods. Applied at 1000 ps as well, the same bound changed release 1.0's placed
DEF, so at 1000 ps the path stays timed as the releases were signed off (see *Thetford-FBC
design review*, finding SG5). Runs r2 to r5 give the same databases; r5 (commit a3260ed) adds
the offset update paths to the report.

Timing per point
----------------

Setup at SS and hold at FF for clk_core, in ps, with release 1.0's flow at 1.0 GHz beside it
(its place and route logs, and the same report on its place and global-route databases).
clk_disp and clk_fab keep more than 570 ps of setup slack at both periods and meet hold.

.. list-table::
   :header-rows: 1

   * - Point
     - 0.909 ns setup WNS / TNS / ends
     - 0.909 ns hold at FF
     - 1.0 ns setup WNS
     - SLVT share at 0.909 ns
   * - placement
     - +27.9 / 0 / 0
     - +0.5
     - +59.4
     - 14.3%
   * - tree, before the route stage's repair
     - -46.5 / -2,439.6 / 97
     - -41.5 (577 ends)
     - -9.5 (9 ends)
     - 16.5%
   * - global, after the repair (fresh global route)
     - +16.4 / 0 / 0
     - +2.8
     - +18.3
     - 17.1%
   * - global, in the route stage's own session
     - +11.4 / 0 / 0
     - -5.1 (5 ends)
     - +10.9
     -

The route stage's repair added 2,411 hold buffers and resized 17,069 cells (9,015 of them by
threshold voltage). The trial ends with 58,743 placed cells against 57,276 for release 1.0 at
the same point. Global routes show 574 gcell edges over capacity (821 tracks) after the repair,
against 653 (888 tracks) in release 1.0's route stage, which detailed routing then cleared.

Where the ends are
------------------

Before the route stage's repair, every failing end is one group::

    group                                                                     ends  worst ps  TNS ps   median levels  wire share
    u_axi_master.rbeat_data -> u_block_decoder.u_segment_aligner.chunk_zeros  97    -46.5     -2439.7  19             6%

This is the decoder's alignment from the R port register, which the plan keeps in one stage so
that the decode latency stays at 11 of 12 cycles. The route stage's sizing and threshold
voltage repair closes all 97. After the repair no end fails, and 649 ends sit under 50 ps:

.. list-table::
   :header-rows: 1

   * - Start and end
     - Ends under 50 ps
     - Worst (ps)
     - Median levels
   * - ``u_pixel_port.skid_valid`` to ``u_pixel_port.beat_data``
     - 1
     - +16.4
     - 11
   * - AXI4 inputs to ``u_axi_master`` (ready, R data, R valid)
     - 249
     - +17.6
     - 9
   * - ``u_segment_aligner.chunk_zeros`` to ``u_unary_decoder.values``
     - 89
     - +17.6
     - 23
   * - ``pix_tvalid`` to the pixel port registers
     - 81
     - +19.5
     - 11
   * - ``u_axi_master.rbeat_data`` to ``u_segment_aligner.chunk_zeros``
     - 58
     - +24.4
     - 20
   * - ``u_axi_master`` port registers to AXI4 outputs
     - 97
     - +31.2
     - 2

Every group has a wire share under 15% of its data path, so the ends are held by cell levels,
not by distance.

Named paths at the end of the trial (global, after the repair), setup at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Placement (ps)
     - Tree (ps)
     - Global (ps)
     - Levels
   * - pack offset loop (``strip_offset`` to itself)
     - +74.0
     - +37.2
     - +135.4
     - 15
   * - pack offset update (``u_block_encoder.seg_length`` into ``strip_offset``)
     - +54.6
     - +17.2
     - +135.4
     - 15
   * - unpack offset loop (``tail_position`` to itself)
     - +354.4
     - +346.1
     - +345.8
     - 8
   * - unpack offset update (``head_component`` into ``tail_position``)
     - +164.6
     - +131.6
     - +131.3
     - 16
   * - encoder gate enable
     - +551.0
     - +263.3
     - +252.2
     - 1
   * - decoder gate enable
     - +644.5
     - +341.6
     - +334.8
     - 1
   * - pixel input
     - +120.1
     - +124.2
     - +19.5
     - 13
   * - AXI4 input
     - +58.8
     - +44.6
     - +17.6
     - 10
   * - AXI4 output
     - +110.0
     - +26.2
     - +31.2
     - 2
   * - display input / output
     - +594.6 / +594.5
     - +574.8 / +574.8
     - +574.6 / +573.8
     - 7 / 4

Release 1.2's layout at 0.909 ns
--------------------------------

Sign-off read release 1.2's routed layout with the grade's configuration, which takes release
1.2's DEF and GDS until the grade has a layout of its own. The constraint checks pass at 909 ps
(``signoff run signoff/fbc_1100.toml --only sdc,constrained,exceptions,clocks``: sdc 22 of 22,
constrained 19 of 19, exceptions 3 of 3 with 28 exceptions, among them the scan_in bound, and
clocks 16 of 16). Its timing does not, as expected of a layout built for 1000 ps
(``--only slack``)::

    FAIL  slack        43 of 45 items passed, 778 s
          fail setup/func/SS: -0.080895 ns (at least 0), u_block_decoder.u_segment_aligner.chunk_zeros[88]$_DFFE_PP_/QN
               to u_block_decoder.u_unary_decoder.values[63]$_DFFE_PP_/D; 1323 of 19322 endpoints miss, by 56.5 ns in all
          fail output_setup/func/SS: -0.043186 ns (at least 0), u_line_buffer.upper_half[6]$_DFFE_PP_/QN to scan_out[8]; 2 of 354 endpoints miss
    figures: period_ns=0.909 setup_slack_ns=-0.080895 hold_slack_ns=0.010021

The worst setup end is release 1.2's +10.1 ps less 91 ps, in the unary decode cone that the trial
also shows thinnest. Two function-mode ``scan_out`` ends miss the 500 ps output delay that the
constraints give them so that no end is left unconstrained (409 ps inside the block at 909 ps).
They carry nothing in function mode, and the grade's layout must either meet that budget or
the budget must be restated with its reason. Hold at FF keeps +10.0 ps.

What the flow can close and what needs the RTL
----------------------------------------------

On the flow's estimates the current RTL meets 0.909 ns on global routes with the flow of release
1.0 and no change: +16.4 ps where release 1.0 had +18.3 ps at 1.0 GHz. No end needs the RTL on
this evidence.

- The flow closes the decoder's alignment and unary decode cones (20 to 23 levels) by sizing and
  threshold voltage. The SLVT share is 17.1%, so 11 points are left under the 28% limit for the
  routed and extracted margins, which cost release 1.0 about 9 ps.
- The port paths lost 91 ps of internal budget and now set the worst ends (+16.4 to +31.2 ps).
  Their registers sit at the pins, so they have only sizing and the port registers' clock
  arrival to give. They are the first ends to watch after detailed routing.
- Hold repair on global routes took 2,411 buffers and left -5.1 ps at FF in the route stage's
  session. Taking hold padding off the global routes and repairing hold after detailed routing,
  as release 1.2's recovery showed, frees setup on the same cones.
- The decoder's header table write data (``wd_in``) read -29.7 ps in r1, where the repair had
  stalled, and +22.5 ps at the tree point of r5. Driving macro data pins from next to the macro
  keeps that group out of the way.
- The bit-offset loops hold at 0.909 ns as they stand: +135.4 ps for the packer's update
  (15 levels) and +131.3 ps for the decoder's. The one-cycle update needs no faster form.
- If the routed and extracted margins fall short, the decoder can take one more stage (11 of 12
  cycles are used), which would go between the R port register and the aligner, the group that
  failed before repair. The encoder has no latency limit.

Not run: detailed routing, sign-off extraction and the grade's whole sign-off. The trial's
figures are the flow's estimates. Release 1.0 went from +18.3 ps at this point to +8.9 ps of
setup at SS in its whole sign-off, after detailed routing and its hold ECO, so the grade's
routed margin is not known from this trial.
