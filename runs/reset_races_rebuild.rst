Reset races closed and the layout rebuilt
=========================================

Two reset races of the specification's list were still open on the signed-off layout of
21ce6ea. This record covers the RTL changes that close them, the layout rebuilt from
synthesis at the frozen outline, and the four flow faults that the rebuild showed. All layout
runs used 8 threads on one machine.

RTL changes
-----------

- Overlapping resets. The crossing proof had shown a false done or AXI error event when
  ``rst_fab_n`` is released less than four ``clk_fab`` cycles after a core reset shorter than five
  ``clk_fab`` cycles. The fab side's held copy of the core reset level is cleared by its own
  reset, while the toggle change that the core reset made is still in the delay flops. Each
  toggle receiver now drops changes for four cycles after its own reset ends (commit afacb9e).
  The done proof now assumes no gap between the releases and passes. The check target shows the
  receiver without the hold, and with a hold of one cycle, failing.
- START met by ``rst_fab_n``. A START followed by the fab reset within about 3 ns may or may
  not reach the core, and nothing told software which. The first answer was the core's job
  level in STATUS (afacb9e). The review of that change (findings R5.1 to R5.5) showed that a
  job shorter than the fab reset ends inside it and leaves the bit clear, so software would run
  it twice. The core now counts the start events it takes, per direction, in a two-bit Gray
  count that only ``rst_core_n`` clears and that crosses to ``clk_fab`` through a two-flop
  synchronizer (STATUS bits 9:8 and 11:10). A job that runs on after the fab reset is reported
  aborted if the core reset comes before it ends (commit a55b769).

The bench runs ``reset_fab`` and ``reset_core`` cover both, and each new check was seen to fail
on the RTL before the change (review table, rows R5.1 to R5.3).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``flow_r1``
     - RTL of afacb9e, ECO margin and target 15 ps, setup floor 55 ps a buffer plus 5 ps
     - ``--only slack,electrical``: setup +38.5 ps, hold +12.6 ps, slew FAIL at SS on 10 pins
       (327 ps against 320)
   * - ``flow_r2``
     - repair and reports of slew with the case analysis on ``scan_en`` lifted
     - the route stage's own report: a hold buffer at the end of a line-buffer write-data net
       at 328 ps
   * - ``flow_r3``
     - slew repaired again after hold repair in the tree and route stages
     - ``--only slack,electrical`` pass: setup +32.6 ps, hold +10.7 ps, 300 ECO buffers
   * - ``flow_r4``
     - RTL of a55b769 (start counts)
     - the encode descriptor branch at 314 to 328 ps on the tree estimate, route stage -56 ps
       at SS on the global routes, ECO -26.4 ps and slews to 412 ps; not judged by sign-off
   * - ``flow_r5``
     - each local gate fed from the tap nearest along the trunk (commit 897cc87)
     - ``--only slack,electrical`` pass: setup +8.9 ps, hold +12.2 ps; clock report met;
       idle-power ratio 11.1% at TT

Slew on the scan enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off failed slew at SS in both modes on ``flow_r1``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 381 s
         fail slew/func/SS: 10 pins over; worst rebuffer688/A 0.3271 ns (at most 0.32)

An INVx1 that timing repair had put on a scan enable branch drove nine INVx4. The function
SDC holds ``scan_en`` at 0, so the flow's timer gave those nets no slew (13 ps at the same pin)
and neither repaired nor reported them. With the case analysis lifted, the same session read
330.6 ps there. Every ``repair_design`` and every slew report of the flow now runs with that
case analysis lifted (commit e4f09df).

The next layout had no such pin, but the route stage's report after extraction showed a hold
buffer at the far end of a line-buffer write-data net at 328 ps. Hold repair had added a load
to a long net after the slew repair. Slew is now repaired once more after the hold repair of
the tree and route stages, and no stage's report has a slew, load or fanout violator since.

Encode descriptor branch
~~~~~~~~~~~~~~~~~~~~~~~~

The start counts changed the placement enough to move the encode descriptor's registers to a
centre at x = 93 um, just east of the split between the west and south-east taps. Their local
gate was fed from the south-east tap, the nearest by the feed alone, and the branch came 40 ps
after the rest:

.. code-block:: text

   branch                        sinks  min (ps)  max (ps) mean (ps)
   encoder                        4973     252.0     272.0     258.1
   control_encode_sequencer_descriptor     97     314.5     327.7     316.9

The balance step delayed every branch to match, to 312 to 338 ps, and the route stage read
-56.4 ps at SS on the global routes, with 624 failing ends and 1,531 hold buffers. The run was
not judged further. The tap is now the one with the shortest trunk from the root plus feed to
the gate. The same gate is then fed from the west tap, its branch comes at 277 to 290 ps, and
the balanced branches lie between 280 and 309 ps.

Hold margin
~~~~~~~~~~~

On the layout of 21ce6ea sign-off read two shift-mode ends at 6.0 and 7.0 ps that the ECO had
seen at 10 ps or more on the routed parasitics, and five R port ends stayed under 10 ps behind
a round 100 ps setup floor. The ECO's margin and target are now 15 ps. The setup floor is the
chain's own cost: one BUFx2 took 23.5 to 36.6 ps of setup slack at SS on that layout (median
28.6), and 54.8 ps at one pixel input whose pin moved most, so an end is left alone below 55 ps
a buffer plus 5 ps. On ``flow_r5`` the ECO put 157 buffers at 132 ends and left none alone, and
sign-off reads every hold end at 12.2 ps or more at FF.

Setup margin
~~~~~~~~~~~~

The worst setup path of ``flow_r5`` at SS is ``axi_awready`` into the AW register slice, at
+8.9 ps. The input carries nine hold buffers from the route stage's repair, about 250 ps, ahead
of the slice's load-enable logic (fanout 17), and the slice's gated branch is clocked only a
few picoseconds after the reference register of the port budget. The ten worst paths of the
route stage's report all start at this input. We left it, because it passes at SS with OCV and
the chip-level budget of the port is the specification's.
