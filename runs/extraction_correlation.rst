Extraction correlation
======================

The flow reads timing about 10 ps worse than sign-off on the worst clk_core setup ends at SS,
and a little better on hold at FF. We traced two known gaps to their causes, one in the
extraction and one in the timer, on the finished layout of release 1.0 and on release 1.1,
which has the same wires and differs only in threshold voltages, and checked the timer's on
release 1.2. Both layouts come from a clean
rebuild of releases 1.0 to 1.2, with the constraints and flow setup of that commit and a clk_core
period of 1000 ps.

We made three kinds of readings.

- ``scripts/correlation.tcl`` in the layout tool, once with the flow's SPEF and once with
  sign-off's, on the same database. ``scripts/correlation_table.py`` compares the two files.
- Partial SPEF files that hold sign-off's parasitics of chosen nets. The layout tool reads them
  on top of the flow's SPEF, so each net's share of a path's offset can be measured on its own.
- ``openroad`` for OpenRCX's extraction (``scripts/openrcx_spef.tcl``) and for a second timer
  on the same SPEF, on the layout's DEF. ``openroad`` cannot read the layout tool's database.

Extraction
----------

The layout tool's extraction reads 8.1 % more capacitance than sign-off's on the same wires.
Resistance agrees within 2 %, in total and on every net we traced. The excess grows as nets get
smaller:

.. list-table::
   :header-rows: 1

   * - Nets by sign-off's capacitance
     - Nets
     - Flow against sign-off
     - Flow with no context layers
   * - under 0.2 fF
     - 25,208
     - +23.6 %
     - -8.9 %
   * - 0.2 to 1 fF
     - 18,885
     - +16.8 %
     - -11.4 %
   * - 1 to 5 fF
     - 10,338
     - +10.5 %
     - -12.6 %
   * - 5 to 20 fF
     - 4,215
     - +5.7 %
     - -11.9 %
   * - over 20 fF
     - 497
     - +2.2 %
     - -9.8 %
   * - all, 86.50 pF in sign-off
     - 59,143
     - +8.1 % (93.54 pF)
     - -11.6 % (76.44 pF)

The cause is the capacitance that the layout tool adds for the wires on the layers above and
below. With the context cut to no other layer, its reading falls to 76.44 pF against OpenRCX's
75.22 pF with the same cut, and its error against sign-off is nearly flat over net size. The
context then adds 17.1 pF in the layout tool against 11.3 pF in OpenRCX, and 11.1 pF against
4.4 pF for the adjacent layers alone, most of it on short nets. The flow's nets carry more ground
and less coupling capacitance than sign-off's (64.6 and 28.9 pF against 40.9 and 45.6 pF), which
does not matter to timing, since both timers ground couplings. Long nets on M4 and above can
read low instead. ``net6374`` of the line buffer runs 80 um on M4
and 33 um on M6 and reads 20.0 fF against sign-off's 23.2 fF.

The two extractors do not use the rules' tables in the same way, which is why no scale of the
rules file can make one read like the other net by net. We set one family of tables to zero at
a time in a copy of the rules:

.. list-table::
   :header-rows: 1

   * - Tables set to zero
     - Layout tool (pF)
     - OpenRCX (pF)
   * - none
     - 93.54
     - 86.50
   * - wires above (``UNDER``)
     - 83.51
     - 60.40
   * - wires below, not the substrate (``OVER`` 1 and up)
     - 87.15
     - 72.28
   * - wires above and below (``OVERUNDER``)
     - 91.32
     - 67.34
   * - diagonal neighbours (``DIAGUNDER``)
     - 92.69
     - 84.29

OpenRCX takes a wire's whole capacitance from the table of its surroundings, so it loses 26 pF
without the tables of wires above. The layout tool loses 10 pF, as if it added the context on
top of a wire over the substrate.

The rest of the layout tool's settings move the total little. Its older extraction versions read
92.45 pF, and neither the coupling threshold, the resistance limit nor the LEF's resistance
changes it. The Tools document, section Extraction and timing against sign-off, lists each setting.

Path into the header table
~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.1 the worst path to ``u_block_decoder.u_header_table.u_macro/wd_in[51]`` starts at
``u_block_decoder.queue_valid[0]`` and reads 24.45 ps apart in the same timer:

.. code-block:: text

   flow's SPEF
     2   24.301  206.524  128.745  952.746 ^ _060199_/Y (AO32x2_ASAP7_75t_R)
     1   17.907  145.671   81.207 1148.522 ^ hold10487/Y (BUFx2_ASAP7_75t_R)
                 113.345   16.111 1164.633 ^ u_block_decoder.u_header_table.u_macro/wd_in[51] (fakeram_256x64)
                                   -13.198   slack (VIOLATED)
   sign-off's SPEF
     2   22.296  191.782  121.716  936.609 ^ _060199_/Y (AO32x2_ASAP7_75t_R)
     1   17.363  142.594   77.580 1125.129 ^ hold10487/Y (BUFx2_ASAP7_75t_R)
                 111.917   17.465 1142.593 ^ u_block_decoder.u_header_table.u_macro/wd_in[51] (fakeram_256x64)
                                    11.253   slack (MET)

We replaced the flow's parasitics net by net with sign-off's, from the launch register to the
macro pin and then the clock nets, each in two steps. First sign-off's network is scaled to the
flow's total capacitance, which measures its resistance and where its capacitance sits. Then the
scaling is removed, which measures the amount of capacitance. The slack gains add up to 24.34 ps
of the 24.45 ps, and the last 0.11 ps come from the nets beside the path. The stage column is the
driver's delay and the wire delay behind it, flow less sign-off.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - C flow, sign-off (fF)
     - Ground, coupling difference (fF)
     - Stage (ps)
     - Capacitance (ps)
     - Resistance and spread (ps)
   * - ``_004012_`` (SDFHx1 QN)
     - 1.03, 0.89
     - +0.40, -0.26
     - +1.47
     - +1.45
     - 0.00
   * - ``net7991`` (MAJx2)
     - 0.07, 0.06
     - +0.03, -0.01
     - +0.40
     - +0.08
     - 0.00
   * - ``_012529_`` (AND3x1)
     - 2.39, 2.07
     - +0.69, -0.37
     - +2.26
     - +3.78
     - -0.06
   * - ``net7426`` (OR2x6)
     - 8.45, 8.02
     - +1.88, -1.46
     - +2.06
     - +1.06
     - -0.40
   * - ``net7428`` (INVx4)
     - 8.26, 7.63
     - +1.70, -1.06
     - +1.24
     - +1.55
     - +0.11
   * - ``net6315`` (BUFx6f)
     - 14.52, 13.28
     - +3.21, -1.97
     - +1.74
     - +1.94
     - -0.14
   * - ``net5614`` (BUFx6f)
     - 10.42, 10.39
     - +0.99, -0.95
     - +0.36
     - +0.07
     - -1.14
   * - ``net3322`` (INVx3)
     - 1.40, 1.27
     - +0.51, -0.38
     - -0.36
     - +0.46
     - 0.00
   * - ``net5451`` (BUFx3)
     - 12.36, 11.75
     - +2.93, -2.31
     - +1.55
     - +1.98
     - +0.15
   * - ``_022359_`` (AO32x2)
     - 23.38, 21.37
     - +5.59, -3.59
     - +8.61
     - +10.93
     - -1.00
   * - ``net8997`` (BUFx2)
     - 0.39, 0.33
     - +0.22, -0.17
     - +2.05
     - +0.35
     - -0.01
   * - ``net8998`` (BUFx2, to the macro pin)
     - 12.91, 12.36
     - +1.85, -1.31
     - +2.27
     - +2.06
     - -0.08
   * - 10 clock nets, launch and capture
     - 78.09, 78.54
     - +6.98, -7.43
     - launch -1.59, capture -2.21
     - +0.56
     - +0.63

- Wire capacitance accounts for the gap: 26.3 ps in all, 10.9 ps of it on ``_022359_``, where
  the AO32x2 drives 2.0 fF more into a 200 ps slew, and 3.8 ps on ``_012529_``, behind the weak
  AND3x1.
- Resistance and its spread give back 1.9 ps. Sign-off lumps long segments (555 ohm on
  ``net8998``) where the flow cuts them every 45 ohm. The timer then splits the last stage
  differently: the wire into the macro pin reads 1.35 ps slower in sign-off and the buffer in
  front of it 3.63 ps faster.
- Pin capacitance does not take part. Both SPEF files leave it to the Liberty (``PIN_CAP NONE``),
  and ``wd_in[51]`` has 5.0 fF in both readings.
- The macro pin's own node holds 0.061 fF in the flow and 0.039 fF in sign-off, with
  couplings of 0 to ``wd_in[50]`` and ``wd_in[52]``, which is under 0.1 ps.
- The clock nets read 0.45 fF lower in the flow, so both clocks arrive earlier, and they cost
  the flow 1.2 ps net.

Before the swap, release 1.0's worst path to the pin starts at ``read_pending``, runs through the
same nets and reads 19.40 ps apart (164.48 against 183.88 ps).

Timer
-----

On sign-off's SPEF the layout tool reads ``u_line_buffer.full_count[1]`` about 5.5 ps below
``openroad``. Nearly all of it sits in one gate. ``_058705_`` (AO33x2_ASAP7_75t_R) has ``A1`` and
``B1`` on the same net, ``_020851_``. The layout tool times two inputs that carry one signal as
switching together, which is its default, while ``openroad`` takes the Liberty arc of ``A1``
with the other inputs held. The largest of its seven arcs from ``A1`` gives 42.71 ps at 17.9 ps
of slew and 0.552 fF, and 44.85 ps with the 1.05 derate:

.. code-block:: text

   layout tool, default
     1    0.552   19.831   49.681  628.618 ^ _058705_/Y (AO33x2_ASAP7_75t_R)
                                   125.288   slack (MET)
   layout tool, each input on its own
     1    0.552   19.661   44.843  623.424 ^ _058705_/Y (AO33x2_ASAP7_75t_R)
                                   130.605   slack (MET)
   openroad
     1    0.552   19.662   44.840  623.343 ^ _058705_/Y (AO33x2_ASAP7_75t_R)
                                   130.842   slack (MET)

``_058347_`` (AO32x1, ``A2`` and ``A3`` on ``_010201_``) adds 0.35 ps in the same way, and the
gates after them 0.13 ps more. The last 0.24 ps are spread over the clock tree and the path in
steps under 0.1 ps. The path is the same in all three releases. In release 1.2 the two gates
are ``_064475_`` and ``_058252_``, with 4.84 and 0.34 ps:

.. list-table::
   :header-rows: 1

   * - Release
     - Layout tool, default (ps)
     - Layout tool, inputs on their own (ps)
     - ``openroad`` (ps)
   * - 1.0
     - 125.29
     - 130.61
     - 130.84
   * - 1.1
     - 10.51
     - 15.86
     - 16.07
   * - 1.2
     - 9.98
     - 15.32
     - 15.53

We compared the SPEF's handling, pin capacitance, slews, derates and clock reconvergence
pessimism on the same path. The slews into ``_058705_`` agree to 0.01 ps, the loads, derates and
setup times are the same, and the pessimism removed differs by 0.002 ps.

Offsets per clock
-----------------

Worst 100 ends of each clock, ranked by the reference reading. A negative offset is a flow that
reads pessimistic. Setup is at SS and hold at FF, on release 1.1's layout unless a row names
another, all in the layout tool's timer unless the reference says otherwise:

.. list-table::
   :header-rows: 1

   * - Reading against reference
     - Check
     - clk_core mean, worst (ps)
     - clk_disp mean, worst (ps)
     - clk_fab mean, worst (ps)
   * - flow's SPEF against sign-off's
     - setup
     - -11.38, -21.78
     - -3.16, -6.19
     - -11.95, -19.72
   * - the same on release 1.2
     - setup
     - -13.64, -21.71
     - -3.20, -6.26
     - -11.98, -19.69
   * - flow's SPEF against sign-off's
     - hold
     - +0.87, +8.69
     - +0.58, +1.66
     - +0.46, +2.53
   * - context depth 1 against sign-off's
     - setup
     - -1.94, +26.89
     - -0.60, +6.35
     - +4.86, +12.09
   * - context depth 1 against sign-off's
     - hold
     - +0.53, +6.39
     - +0.29, +1.13
     - +0.10, -1.59
   * - capacitance scaled by 0.9247 against sign-off's
     - setup
     - -2.10, +30.54
     - -0.73, +7.10
     - +5.83, +15.23
   * - OpenRCX's SPEF against sign-off's
     - identical files
     - 0, 0
     - 0, 0
     - 0, 0
   * - sign-off's SPEF against ``openroad``'s timer
     - setup
     - -0.34, -1.40
     - -3.01, -9.72
     - +0.01, -0.26
   * - the same with each input on its own
     - setup
     - -0.04, -0.22
     - -0.14, -8.76
     - +0.27, +0.59
   * - sign-off's SPEF against ``openroad``'s timer
     - hold
     - 0.00, +0.09
     - 0.00, -0.15
     - -0.05, -0.79
   * - the same with each input on its own
     - hold
     - 0.00, +0.09
     - 0.00, -0.05
     - -0.04, -0.44

A shallower context or a scaled rules file brings the means within 2 to 6 ps, but turns the
long upper-layer nets optimistic. ``full_count[1]`` reads 26.9 ps better than sign-off with a
context of one layer, where the flow's own extraction reads it 9.6 ps better. OpenRCX's
extraction of the DEF matched sign-off's SPEF net for net on all three releases, in resistance,
ground and coupling capacitance. The -8.76 ps on clk_disp are the ``disp_data`` outputs, whose
port budget the layout tool counts from another reference register.

Settings
--------

- Each stage's SPEF comes from ``scripts/openrcx_spef.tcl`` in ``openroad`` on the DEF that the
  stage saves, and the stage reads it back, in place of the layout tool's ``extract_parasitics``
  and ``write_spef``. This takes 66 s and 0.5 GB on four threads. The expected offset against
  sign-off's extraction is zero.
- The layout tool times each input of a gate on its own, as ``openroad`` does, in every session
  that times for a decision. The expected offset against sign-off's timer is -0.04 ps on average
  over the worst 100 clk_core setup ends, and -0.22 ps at worst. Hold at FF agrees within 0.5 ps
  either way.
- ``read_spef`` keeps its defaults. Both SPEF files leave pin capacitance to the Liberty, and
  couplings count as ground in both timers.
- The routed repair's own rounds keep the layout tool's extraction and its present options. A
  context of one layer or a capacitance scale would make them miss long nets that sign-off reads
  slower. The present reading errs on the safe side by 11 ps on average at clk_core, though it
  too reads ``full_count[1]`` 9.6 ps better than sign-off.

The Tools document, section Extraction and timing against sign-off, gives the layout tool's
commands for these settings. The flow's scripts are unchanged.

Table script
------------

``scripts/correlation_table.py FLOW SIGNOFF`` prints the worst 100 ends of each clock (``--count``)
with both slacks, the offset and both wire delays, then the mean and worst offset per clock
(``--summary`` prints these alone). It fails on a line that is not ``name clock slack wire`` with
two numbers, a name listed twice, an empty or missing file, an end of either reading's worst
list that the other lacks, and an end whose clock differs. We saw it fail on a slack replaced by
a word, on one end removed from the flow's file, and on a missing file, each with exit 1:

.. code-block:: text

   correlation_table: .../flow_bad_line.txt:5: slack or wire delay is not a number: 'u_axi_master.rbeat_data[2]$_DFFE_PP_/D clk_core slack 5.73'
   correlation_table: u_axi_master.u_write_address.out_data[50]$_DFFE_PP_/D (clk_core) is missing from the flow reading
   correlation_table: .../nothing.txt: No such file or directory

It also stopped, as it should, when a candidate's file lacked the ends that a later sign-off
reading had added. Each file has to be read again with the other's ends.

Not checked
-----------

- The last 1.2 ps at ``full_count[1]`` on release 1.2. Our ``openroad`` session reads 15.53 ps
  on OpenRCX's extraction of the rebuilt layout, where the run record Release 1.2: hold-buffer
  recovery, section Runs, quotes +16.7 ps from sign-off's slack check. The layout tool's +9.98 ps
  there matches that record's +10.0 ps.
- The TT corner, and hold at SS. The timer comparison covers setup at SS and hold at FF.
- The flow's stages with OpenRCX's SPEF in place. The settings are proposed, not run, and the
  repairs on the new extraction may land elsewhere.
- How the layout tool combines the tables inside. We measured its response to the depth of
  context and to each family of tables, not per layer or per spacing.
- The port budgets of the ``disp_data`` outputs, 8.8 ps apart between the two timers.
