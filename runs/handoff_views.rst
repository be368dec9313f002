Hand-off views of both modes
============================

These runs build the hand-off set of ``fbc`` with ``make handoff`` on the routed, signed-off
layout of commit 21ce6ea (the finish stage's database and SPEF), with the hand-off scripts of
commit 6add280. The layout stages were not run again. Their input checksums matched
the build, and the one prerequisite that is judged by date, the GDS merge script, was newer
than the GDS only because the work tree had just been checked out, so its date was set back to
that of its last commit. From an empty hand-off folder the target took 225 s with four threads,
against 42 s for the function-mode views alone before, and 4 s when nothing has changed.

Constraints that stand alone
----------------------------

The project's SDCs take each port budget's reference from the sign-off helpers, which give the
register clock pin nearest the mean clock arrival in the session that reads them. Sign-off
reads one corner a session, so the register differs between corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - ``u_bit_packer.u_word_fifo.entries[2][3]``
     - ``u_bit_packer.u_word_fifo.entries[5][83]``
     - ``u_block_decoder.u_unary_decoder.values[24]``
   * - ``clk_disp``
     - ``u_display_fifo.u_write_pointer_sync.stage2[5]``
     - ``u_display_fifo.disp_data[12]``
     - ``u_display_fifo.fetch_pointer[1]``
   * - ``clk_fab``
     - ``u_control.u_fab_event_receiver.toggle_delayed[1]``
     - ``u_control.u_register_file.encode_launch[11]``
     - ``u_control.u_register_file.header_base[1][7]``
   * - ``scan_clk``
     - ``u_bit_packer.wr_data[3]``
     - ``u_block_decoder.u_segment_aligner.unary_field[31]``
     - ``u_bit_packer.header_buffer[0][3]``

A first version wrote one file a mode, with the register that the helper takes when all three
corners are loaded. Its port slacks missed the project's at SS:

.. code-block:: text

   port slack func ss: worst setup difference +1.433 ps at ahb_haddr[4]
   port slack func ss: worst hold difference +1.433 ps at ahb_hrdata[9]
   port slack func ss: FAIL, 81 slacks differ by more than 1.000 ps

Over the 525 ``clk_fab`` registers, none keeps its early and late arrivals within 1.06 ps of
the per-corner choices at both SS and FF. We therefore write one SDC for each mode and corner
(``fbc_func_ss.sdc`` to ``fbc_shift_ff.sdc``), each with the register that the project's
constraints take at that corner, as ``-clock CLK -reference_pin [get_pins {PIN}]``. A pin keeps
the budget's meaning where a fixed value would not: it follows the tree's latency and any
source latency that the chip adds. The file's comments give each clock's mean arrival and the
register's distance from it (at most 0.027 ps).

Each hand-off SDC is read back with the hand-off netlist and SPEF in a session where
``/opt/signoff`` is an empty tmpfs, with ``source`` refused, and every port's slacks are
compared with those of the project SDC on the routed database:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Ports
     - Worst setup difference
     - Worst hold difference
   * - func
     - SS, TT, FF
     - 733
     - 0.000 ps
     - 0.000 ps
   * - shift
     - SS, TT, FF
     - 733
     - 0.000 ps
     - 0.000 ps

The check was seen to fail on two doctored copies of ``fbc_func_ss.sdc``, neither committed. The
first named the FF register ``u_block_decoder.u_unary_decoder.values[24]`` as the SS reference
of ``clk_core``, and the second had a ``source`` line added:

.. code-block:: text

   port slack func ss: worst setup difference +28.382 ps at scan_out[12]
   port slack func ss: worst hold difference -27.082 ps at scan_out[1]
   port slack func ss: FAIL, 1084 slacks differ by more than 1.000 ps

   port slack: fbc_func_ss.sdc line 157 sources a file: source /opt/signoff/sdc.tcl

The file that make wrote again afterwards was byte for byte the one before, and so was the SS
function view timed from it.

Timing views of both modes
--------------------------

A view of each mode at each corner is written in a session of its own, from the hand-off SDC
without its driving cells. In shift mode the first views put every arc on ``clk_core`` (the
clock-to-output arcs of all 354 outputs, 338 setup and 16 hold arcs) and none on ``clk_disp`` or
``clk_fab``, and the first late entry of ``ahb_hrdata[4]``, a ``clk_fab`` output, read 641.3 ps
where the function view reads 595.5 ps. The views' constraints now give each clock pin a clock
of its own with the scan clock's waveform, and the shift views hang 254, 66 and 34 outputs on
``clk_core``, ``clk_disp`` and ``clk_fab``, with the function view's values.

The model writer warns that it leaves out exceptions with ``-to`` or ``-through``. The
comparison below shows that a ``set_max_delay`` with ``-from`` alone is lost as well: the view
holds the ordinary check of the clock with the tree's latency, where the block bounds the path
without it. False paths with ``-from`` alone keep their arcs out of the view. What each view
loses, with the port paths that the block's exceptions cover:

.. list-table::
   :header-rows: 1

   * - View
     - Exception
     - Port paths
     - What chip-level timing sees
   * - func
     - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``clk_disp`` and ``clk_fab`` to ``scan_out*``
     - ``scan_out[15]`` from ``clk_disp``
     - a ``clk_disp`` clock-to-output arc (577.9 ps late at SS) with a hold check; against a
       ``scan_out`` budget on ``clk_core`` that is a crossing timed as synchronous, unless the
       chip declares the clocks asynchronous or false-paths ``scan_out`` in function mode
   * - func
     - ``set_max_delay 1000 -ignore_clock_latency -from {rst_core_n rst_disp_n}``
     - ``rst_core_n`` to ``clk_core``, ``rst_disp_n`` to ``clk_disp``
     - a recovery check of one clock period that credits the tree's latency (setup arc -48.3
       and -172.8 ps at SS) in place of the 1 ns bound without latency
   * - func
     - the seven crossing bounds, each with its hold false path, to and from the
       synchronizers, the launch registers and ``core_last_words``, and the lockup latches'
       bound
     - none
     - nothing at the ports; the paths lie inside the block
   * - shift
     - ``set_max_delay 10000 -ignore_clock_latency`` and ``set_false_path -hold`` to the
       functional outputs
     - 338, every functional output
     - clock-to-output arcs with hold checks on outputs that the tester ignores
   * - shift
     - ``set_max_delay 10000 -ignore_clock_latency`` from the held functional inputs
     - 322
     - setup checks of one scan period that credit the latency (the function views' values);
       the hold false path stays, so the views have no hold arcs there

The ``-from clk_fab`` half of the ``scan_out`` exception covers no path on this layout: only
``scan_out[15]`` is launched from a clock other than ``clk_core``.

Arcs against the block
----------------------

``fbc_views.txt`` compares each view's arcs for a sample of ports, for each interface, direction
and clock the port with the least setup slack or the latest output, with the block timed on the
routed database and SPEF with the same constraints and no clock uncertainty. Function mode, in
ps, setup and late times at SS, hold and early times at FF:

.. list-table::
   :header-rows: 1

   * - Port (SS / FF)
     - Clock
     - SS block
     - SS view
     - FF block
     - FF view
   * - ``pix_tvalid`` setup / hold
     - ``clk_core``
     - 189.2
     - 189.2
     - 109.3
     - 109.3
   * - ``pix_tready`` late / early
     - ``clk_core``
     - 474.7
     - 452.1
     - 228.0
     - 239.6
   * - ``axi_awready`` / ``axi_rvalid`` setup / hold
     - ``clk_core``
     - 136.1
     - 143.2
     - 115.7
     - 115.7
   * - ``axi_arlen[2]`` / ``axi_awaddr[7]`` late / early
     - ``clk_core``
     - 511.7
     - 487.4
     - 249.4
     - 261.8
   * - ``disp_ready`` setup / hold
     - ``clk_disp``
     - 94.8
     - 94.8
     - 132.3
     - 132.3
   * - ``disp_data[4]`` late / early
     - ``clk_disp``
     - 540.8
     - 515.1
     - 249.4
     - 262.4
   * - ``ahb_hready`` setup / hold
     - ``clk_fab``
     - 1125.8
     - 1125.8
     - 119.3
     - 119.3
   * - ``ahb_hrdata[4]`` late / early
     - ``clk_fab``
     - 664.3
     - 632.7
     - 293.6
     - 308.8
   * - ``irq`` late / early
     - ``clk_fab``
     - 409.2
     - 389.7
     - 198.6
     - 208.8
   * - ``rst_fab_n`` setup / hold
     - ``clk_fab``
     - 800.2
     - 800.2
     - 124.3
     - 124.3
   * - ``scan_in[12]`` setup / hold
     - ``clk_core``
     - 24.0
     - 24.0
     - 75.7
     - 75.7
   * - ``scan_out[2]`` / ``scan_out[10]`` late / early
     - ``clk_core``
     - 650.7
     - 619.8
     - 288.0
     - 302.9
   * - ``scan_out[15]`` late / early
     - ``clk_disp``
     - 607.4
     - 577.9
     - 295.9
     - 311.2
   * - ``rst_core_n`` setup / hold
     - ``clk_core``
     - 202.0 (bounded)
     - -48.3
     - none
     - none

- Input setup and hold arcs include the constraints' 5% derates and agree with the block
  within 0.1 ps, except the ``axi_`` inputs' setup, where the view's fall table reads 7.1 ps
  over the block at SS (3.6 at TT, 1.1 at FF). We have not found the cause. It errs on the safe
  side.
- Clock-to-output arcs are written without the derates: the late times are the block's divided
  by 1.05 and the early ones by 0.95. The chip must derate the view's cell arcs as the block's
  constraints do, or it reads outputs up to 31.6 ps early at SS for setup and 15.3 ps late at
  FF for hold.
- The shift views give the same arcs wherever the function views have them. Their held inputs
  read as in the function views, 243.7 to 254.8 ps below the block's bounded figure at SS.

Clock insertion
---------------

``fbc_clocks.txt`` holds each clock pin's insertion at one corner a session, in function mode
with the constraints' derates and no driving cell at the pin, beside the per-region report of
the same database. Earliest, mean and latest arrival at the sinks (registers, latches and macro
clock pins), in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 8,541 (7 macro pins)
     - 215.6 / 249.9 / 306.0
     - 159.0 / 185.4 / 232.4
     - 126.5 / 148.8 / 190.7
   * - ``clk_disp``
     - 192 (1 macro pin)
     - 238.4 / 272.0 / 290.6
     - 178.6 / 203.4 / 217.2
     - 144.8 / 164.6 / 175.7
   * - ``clk_fab``
     - 526
     - 232.0 / 261.4 / 283.3
     - 171.9 / 194.6 / 214.8
     - 137.7 / 156.8 / 175.8

The per-region report, timed with the driving cells, reads ``clk_core`` 310.5 ps of insertion
at SS, 4.5 ps over the pin's own figure.

The hand-off set
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``fbc.gds``
     - 98,966,836
   * - ``fbc.spef``
     - 79,313,461
   * - ``fbc_physical.v``
     - 27,502,195
   * - ``fbc.v``
     - 7,409,493
   * - ``fbc.lef``
     - 116,799
   * - ``fbc_func_ss.lib``, ``_tt``, ``_ff``
     - 1,788,247, 1,873,520, 1,864,188
   * - ``fbc_shift_ss.lib``, ``_tt``, ``_ff``
     - 1,417,983, 1,507,522, 1,503,817
   * - ``fbc_func_ss.sdc``, ``_tt``, ``_ff``
     - 10,117, 10,040, 10,109
   * - ``fbc_shift_ss.sdc``, ``_tt``, ``_ff``
     - 2,834, 2,964, 2,879
   * - ``fbc_views.txt``
     - 24,382
   * - ``fbc_clocks.txt``
     - 7,685

What these runs do not cover
----------------------------

- The hand-off SDCs were read by the router's timer only. They keep the project's Tcl (``set``,
  ``if``, ``get_ports -filter``, ``delete_from_list``), and other tools are untried.
- Their reference pins lie inside the block, so the budgets apply where the chip times the
  netlist and SPEF, not where it times the Liberty views.
- The arcs were compared on 16 sampled ports a view, not on every port.
- The hidden sign-off folder needs a mount namespace (``unshare``). Where none can be made, the
  comparison fails.
- ``make -n handoff`` lists every layout stage even when nothing would run, since the checksum
  rules run in a dry run too; the check here pinned them with ``-o``. The GDS merge script is a
  prerequisite by date, so a fresh work tree beside a copied build would run the finish stage
  again.
