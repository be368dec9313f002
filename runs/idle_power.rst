Idle power ratio
================

The targets in the *Thetford-FBC* README (section Targets and results) require the standard-cell
power with both coder regions stopped and the display streaming to be at most 15% of the power
at full load. It is judged at the typical corner, where sign-off computes power. We measured it
for the first time on the routed layout in ``build/fbc/finish`` (written at 09:34 on 2026-12-20
from commit 852019f, with the flow changes then uncommitted in the working tree). It fails at
17.2%.

Method
------

Both windows come from the testbench run ``test=workload``, which prints their bounds as figures.
The busy window is the encode and decode job started together (``busy_start_ns`` to
``busy_end_ns``), and the idle window is the tail after both regions have closed, while the
display drains the line buffer (``idle_start_ns`` to ``idle_end_ns``).

``make idle-power`` (``scripts/power.mk``) runs ``scripts/idle_power_ratio.py``. It writes four
scratch configurations under ``build/power/``, each of which includes ``signoff/fbc.toml`` and
adds only ``[power]`` settings (``from_ns`` and ``to_ns`` by figure name, and ``corner``). Each
gets its own ``signoff run --only power`` with its own output folder. The script then reads the
power check of each ``report.json``. A missing report, a power check that did not pass, a
missing figure, a corner other than the one asked for, or no window note fails the check.

Sign-off reports macro and pad power as groups of their own, so the standard-cell power is its
``power_mw`` less ``macro_power_mw`` and ``pad_power_mw`` (pads are 0 here). The script takes
that difference of sign-off's figures and computes no power itself.

Results
-------

.. code-block:: text

   note: activity is counted from 5074.4 to 9654.4 ns of the run's 19934.4
   note: activity is counted from 16689.4 to 19387.2 ns of the run's 19934.4
   TT standard cells: idle 3.549 mW over busy 20.615 mW = 17.2% (judged, limit 15%)
   SS standard cells: idle 3.428 mW over busy 16.935 mW = 20.2% (reported)
   IDLE POWER FAIL TT standard-cell ratio 17.2% above 15%

.. list-table::
   :header-rows: 1

   * - Window
     - Corner
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
     - Clock, sequential, combinational (mW)
   * - busy, 4580.0 ns
     - TT
     - 57.541
     - 36.926
     - 20.615
     - 4.430, 11.085, 5.100
   * - idle, 2697.8 ns
     - TT
     - 36.177
     - 32.627
     - 3.549
     - 1.126, 2.074, 0.349
   * - busy, 4580.0 ns
     - SS
     - 53.861
     - 36.926
     - 16.935
     - 3.512, 8.870, 4.553
   * - idle, 2697.8 ns
     - SS
     - 36.055
     - 32.627
     - 3.428
     - 0.911, 1.735, 0.781

With macros the idle share is 62.9% at TT and 66.9% at SS. That figure is not judged, because
the macro power is mostly the fixed ``power.macro_mw`` of the limits file.

Every power check annotated 100% of 235,504 pins and passed its period items. The leakage figure
is 0.98 mW (busy) and 1.00 mW (idle) at TT. It is a floor that clock gating does not remove, and
alone it is about 5% of the busy standard-cell power.

Where the idle power goes
-------------------------

We grouped sign-off's ``power/instances.tsv`` of both TT runs by top-level instance. The coder
regions are stopped in the idle window, but the always-on units draw nearly what they draw under
load:

.. list-table::
   :header-rows: 1

   * - Instances
     - Idle, TT (mW)
     - Busy, TT (mW)
   * - Cells without a hierarchical name (clock tree, repair buffers, flattened logic)
     - 1.475
     - 9.527
   * - ``u_axi_master``
     - 0.791
     - 0.905
   * - ``u_pixel_port``
     - 0.340
     - 0.420
   * - ``u_line_buffer`` and ``u_display_fifo``
     - 0.460
     - 0.406
   * - ``u_control``
     - 0.469
     - 0.468
   * - Encoder and decoder regions
     - 0.009
     - 8.880

The AXI4 master and the pixel port are the first candidates for a fix, since neither has work in
the idle window.

After the local gates
---------------------

Local clock gates on the pixel port, AW, W and AR register slices and both job descriptors
(commit 0a369a2) took the ratio to 11.3% at TT (2.271 of 20.139 mW) and 16.1% at SS, on the
routed layout of 49b7473, to the same 11.3% (2.271 of 20.158 mW) on the layout of a997f3c,
and 11.3% (2.272 of 20.167 mW) on the signed-off layout of 21ce6ea. ``make idle-power`` printed
``IDLE POWER PASS`` on each. The run record
*Local clock gates in the always-on region* has the figures by group.

Not measured
------------

- Glitch power, because sign-off takes activity from a run without cell delays.
- Macro power beyond the kit's Liberty and the fixed ``power.macro_mw`` values. The macros have
  typical timing views only, so their power is the same at SS and TT.
- Other workloads and seeds. Both windows come from one run of ``test=workload``, and the idle
  window is 2.7 us of display readout after the decode job.
- Dynamic IR drop in either window.

The check was seen to fail on bad input. With the idle TT ``power_mw`` removed from a copy of
its report, the script printed ``IDLE POWER FAIL idle/TT: figure power_mw missing`` and exited 1.
With the window note removed from the busy SS report, it printed ``busy/SS: sign-off counted no
window``. The same copied reports pass with a limit of 20%.
