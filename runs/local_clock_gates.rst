Local clock gates in the always-on region
=========================================

The idle-power ratio of the first routed layout was 17.2% at TT against the limit of 15% (run
record *Idle power ratio*). With both coders stopped, the AXI4 master, the pixel port and the
control drew close to their busy power, because their wide registers were clocked in every
cycle while they held their values. These runs add local clock gates to those registers
(commit 0a369a2) and rebuild the clock trunk around them (commits 6547aa7 and 49b7473). All
runs used 8 threads on one machine, from synthesis of 0a369a2.

Gated registers
---------------

Every group sits behind an ICG of its own, opened only in cycles in which one of its registers
may load. The registers keep their load enables behind the gate, and ``scan_en`` is the test
enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers (placed flops)
     - Open while
   * - ``u_pixel_port.u_data_clock_gate``
     - head and skid entries (256)
     - ``pix_tvalid`` or a beat in the skid entry
   * - ``u_data_clock_gate`` of the AW, W and AR slices
     - output and skid entries (104, 258, 104)
     - a request offered or held
   * - ``u_descriptor_clock_gate`` of both job sequencers
     - descriptors (97 each)
     - the descriptor loads, and during the core reset

The bench (12 runs), the four-state reset check, equivalence of the synthesized and placed
netlists with the RTL, and the scan shift through all 16 chains pass on this RTL. Mutants are
28 of 30 and 18 of 20, the same figures as before; the four survivors are listed as open in
the README.

Clock trunk
-----------

The first tree (``cts_r06``) fed each local gate from the tap of its half of the die. The R port
register was also gated then. The branch report showed it far behind the rest:

.. code-block:: text

   branch                        sinks  min (ps)  max (ps) mean (ps)
   always_on_east                  246     321.6     331.8     326.6
   axi_master_read_data            134     441.3     448.1     446.9
   control_encode_sequencer_descriptor  97  342.7  351.8     347.5

The placer had spread the R port register along the whole north edge (x from 7.5 to 204 um),
towards the decoder's aligner that reads it, so its gate drove a tree across the die. The
encode descriptor's gate stood at x = 104.8 um, just east of the split, and was fed from the
east tap although its registers lay to the west. The run was stopped, the R port gate was
taken out of the RTL, and each local gate now moves to the centre of its registers and is fed
from the nearest tap.

The second tree (``cts_r07``) balanced every branch to 345 to 353 ps on the tree estimate, over
the 350 ps insertion target. The arrivals along the trunk showed why:

.. code-block:: text

   clock_root          out  33.7
   clock_trunk_east_1  in   39.8  out  74.3
   clock_trunk_east_2  in   77.0  out 107.9
   clock_trunk_east_3  in  116.0  out 151.9
   clock_trunk_east_4  in  161.1  out 200.1
   clock_tap_east      in  209.8  out 244.3   leaf buffers 346 to 370

Each BUFx12 stage cost 31 to 40 ps, and its stretch of double-width wire only 3 to 10 ps. The
east tap then needed three tree levels (115 ps) to reach 395 registers spread over the east
half. Two changes went into the next run, both from these figures:

- 85 um between trunk repeaters instead of 60, which saves two stages on the way east.
- Three always-on taps instead of two: the east half is split at mid-height into a south tap
  (AXI write column, display FIFO write side) and a north tap (read column, line buffer).

The third tree (``cts_r08``) came to 280 to 307 ps on the tree estimate before repair, and the
routed layout to 310.3 ps of insertion.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of 4603f84 with the ECO of 31ead8c)
     - After (layout of 49b7473 with its ECO)
   * - Idle standard-cell power, TT
     - 3.549 mW
     - 2.271 mW
   * - Busy standard-cell power, TT
     - 20.615 mW
     - 20.139 mW
   * - Idle power ratio, TT (judged)
     - 17.2%
     - 11.3%
   * - Idle power ratio, SS (reported)
     - 20.2%
     - 16.1%
   * - clk_core insertion, skew at SS (clock report)
     - 332 ps, 58.7 ps
     - 310.3 ps, 56.5 ps
   * - Regional gates reached at SS
     - 36.9, 40.1 ps
     - 37.9, 41.6 ps
   * - Placed cells, SLVT share
     - 56,266
     - 57,021, 15.9%

On the signed-off layout of 21ce6ea, whose ECO also buffers 217 function-mode hold ends,
``make idle-power`` gave 2.272 over 20.167 mW, the same 11.3% at TT and 16.1% at SS.

Idle power by group at TT, from sign-off's ``power/instances.tsv`` of the idle window (macros
left out):

.. list-table::
   :header-rows: 1

   * - Instances
     - Before (mW)
     - After (mW)
   * - Cells without a hierarchical name (clock tree, repair buffers, flattened logic)
     - 1.475
     - 1.239
   * - ``u_line_buffer`` and ``u_display_fifo``
     - 0.460
     - 0.463
   * - ``u_axi_master``
     - 0.791
     - 0.288
   * - ``u_control``
     - 0.469
     - 0.234
   * - ``u_pixel_port``
     - 0.340
     - 0.031

Sign-off's groups for the idle window at TT moved from 1.126 to 0.819 mW of clock power and
from 2.074 to 1.030 mW of sequential power. Leakage is 1.05 mW, now almost half of the idle
figure, and at SS it is 1.90 mW, which is why the SS ratio stays above 15%.

The routed layout (``route_r09``) had +44.0 ps of setup at SS and +6.5 ps of function-mode hold
at FF on the router's own extraction, no detailed-routing violations, and 291 global-route
edges over capacity before detailed routing (386 tracks). The ECO stage's shift-mode query
found two ends below 5 ps at FF, a scan input of the pixel port's skid entry at -6.7 ps and a
start synchronizer at +4.0 ps, and put three BUFx2 in front of them.

Not measured
------------

- Idle power in windows other than the display readout after the decode job of
  ``test=workload``.
- The R port register, 133 flops, stays ungated. A gate for it would need the register kept
  near the east column, where the aligner's paths would get longer.
