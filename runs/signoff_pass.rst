Sign-off of the gated layout
============================

This is the whole ``signoff run signoff/fbc.toml --record`` on the layout that ``make finish``
builds at commit 21ce6ea: the RTL frozen at 0a369a2, the trunk with three always-on taps and the
local gates as branches, and the ECO that buffers the hold ends of both modes under 10 ps at FF
from the route stage's extraction (239 BUFx2 at 228 ends). It took 21 minutes and ended in
``SIGNOFF PASS``.

The same command had passed at a997f3c, with an ECO target of 5 ps (127 BUFx2), but with only
+2.7 ps of function-mode and +1.9 ps of shift-mode hold at FF. The target went to 10 ps
because flat timing at the chip level can read hold inside a block a few picoseconds worse.

``make signoff`` in a clean clone of d1cfd74 (the 5 ps target) rebuilt the layout from the RTL
and ran the whole sign-off and every project check in 53 minutes with exit status 0:
``SIGNOFF PASS`` with its record check matching all 23 figures of ``runs/signoff.csv``, the clock
report, ``IDLE POWER PASS`` at 11.3%, the layout check (40 of 40), the scan shift, the
four-state reset check, the crossing proof and the hand-off views with their read-back.

How we got there
----------------

The first whole run on this layout (``signoff_gated`` in ``runs.csv``, with an ECO of shift-mode
ends only) failed in slack alone:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 435 s
         fail hold/func/FF: -0.004004 ns (at least 0), pix_tdata[94] to
         u_pixel_port.skid_data[94]$_DFFE_PP_/D; 6 of 19247 endpoints miss, by 0.01039 ns in all

Sign-off's report put the input's external delay at the clock arrival of a decoder register
(141.3 ps at FF), the register nearest the mean arrival, while the gated pixel registers are
clocked at 173.8 ps. The ECO session had read its constraints before the parasitics and so
took a register 30 ps earlier, and saw none of these ends. It now reads the constraints again
after the parasitics, and its worst function-mode ends at FF read up to 1.2 ps worse than
sign-off's. The ECO then takes the ends of both modes under its target at FF from the route stage's
own extraction, so that a clean checkout builds the same layout.

Report
------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9
   PASS  mutants      2 of 2 items passed
         note: survivor 12 (all): rtl/segment_aligner.sv:28: bit 0 of a constant inverted in 'i < length'
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 574 of 28938 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed
   PASS  sdc          22 of 22 items passed
   SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, function mode, SS / TT / FF
     - +59.1 / +187.5 / +241.0 ps
   * - Hold slack, function mode, SS / TT / FF
     - +23.7 / +19.8 / +5.6 ps
   * - Hold slack, shift mode, SS / TT / FF
     - +23.0 / +16.7 / +6.0 ps
   * - Clock latency, skew, port skew (sign-off)
     - 276.1 ps, 70.7 ps, 37.3 ps
   * - Static IR drop
     - 1.62% (11.3 mV)
   * - Power over the workload, TT
     - 45.3 mW, of which macros 34.6 mW
   * - Placed cells, utilization
     - 57,257, 58.5% of the core
   * - DRC, router violations
     - 0 judged markers, 0
   * - Bench, coverage, mutants
     - 12 runs pass; 99.7% lines, 99.1% branches; 29 of 30 and 20 of 20

The clock report of the same database (``make clock-report``):

.. code-block:: text

   clk_core  ss     all          8541       234.0       290.7     310.5      56.7  pass pass
   clk_disp  ss     all           192       257.6       278.2     296.0      20.6  pass pass
   clk_fab   ss     all           526       250.4       271.3     287.8      20.9  pass pass
   u_encoder_clock_gate.u_cell      ss              37.9               485.9  pass pass
   u_decoder_clock_gate.u_cell      ss              41.6               490.2  pass pass
   u_pixel_port.u_data_clock_gate.u_cell                    ss              94.0               200.0  pass
   clock report: every target met

Columns are sinks, first and last arrival, insertion and skew in ps, and for the gates the
arrival at the clock pin and the enable's setup slack.

What this run does not cover
----------------------------

- DRC ran on 59 of the 294 windows, as the command draws them.
- Static IR drop is computed with the supply fed at the block's own M9 pin shapes. The chip's
  bumps and its own drop are not part of it.
- Macro timing, power and IR figures rest on the kits' typical-only views and the fixed macro
  powers, so they are estimates.
- Five function-mode hold ends of the R port register keep under 10 ps at FF, because their
  setup slack (93 to 100 ps at SS) is under the ECO's floor. They pass at FF.
