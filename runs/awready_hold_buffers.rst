Hold buffers on axi_awready
===========================

On the release 1.0 layout (build of 3d6ba98), sign-off's worst setup end at SS is
``u_axi_master.u_write_address.out_data[50]$_DFFE_PP_/D`` at +8.9 ps, reached from the input
``axi_awready`` through nine BUFx2 hold buffers: ``hold14070`` to ``hold14075`` ahead of the input
buffer ``input48``, ``hold15616`` after it, and ``hold15599`` and ``hold15600`` after ``remap7338``,
which feeds the AO32 gates of the AW slice's output register. In sign-off's SS path the nine cells
take 294 ps. This record finds which repair put them in, what it saw, and what the ends read
without them. Nothing in the layout, RTL, constraints or flow was changed.

Runs
----

``make awready-hold`` runs ``scripts/awready_hold.tcl`` in five sessions of the layout tool at
4 threads, about two minutes in all. We ran it on copies of the tree's and the final databases
and of sign-off's extraction (``LAYOUT_BUILD``, ``AWREADY_DIR`` and ``SIGNOFF_SPEF_DIR`` set to
the copies). Every session reads the flow's own setup with only its corner list cut down.

- Route stage's view: the tree's database, global routes made as the route stage makes them
  (the congestion report has the same checksum as the stage's), ``estimate_parasitics
  -global_routing``, and the port budgets as the stage has them, read by the setup before any
  wire exists. One session with SS, TT and FF then runs the stage's repairs, one reads the port
  budgets again on the global routes, and one with FF alone does the same on the first
  session's guides.
- Sign-off's view: the final database at one corner, sign-off's extraction (its FF, SS and TT
  files are the same file), the functional constraints read after it. Then the nine buffers
  are removed by an explicit, checked list of names, the three merged nets (``axi_awready``,
  ``net48``, ``_029984_``) get ``estimate_parasitics -placement``, and every other net gets its
  extraction back from a copy of the SPEF without the chain's 12 nets. Read as it is, the SPEF
  hangs the old trees on the merged nets and leaves 19 of their loads unjoined.

Where the buffers came from
---------------------------

None of the nine is in the tree's DEF, and all nine are in the route stage's global-route DEF.
Replaying the route stage's repairs on the tree's database gave the counts of the stage's log
(147, 7 and 62 hold ends inside the setup repair, then 865 ends and 2,135 buffers in the hold
repair) and the same nine names:

.. code-block:: text

   awready: chain after setup repair: 0 of 9 ()
   awready: chain after hold repair: 9 of 9 (hold14070 hold14071 hold14072 hold14073 hold14074 hold14075 hold15616 hold15599 hold15600)

So they came from the route stage's ``repair_timing -hold -hold_margin 15`` on the global routes,
with SS, TT and FF loaded. Neither the tree stage nor the scripted ECO added any of them.

What asked for them
-------------------

Function mode at FF, the only mode of that session. All 55 ends reached from ``axi_awready`` (54
``out_data`` bits and ``out_valid`` of the AW slice) were under the 15 ps margin at FF, 54 at TT
(worst -21.4 ps) and 18 at SS (worst +6.7 ps). The worst end is
``u_axi_master.u_write_address.out_data[31]$_DFFE_PP_/D`` (``out_data[50]`` reads -33.0 ps):

.. code-block:: text

     6.5  156.8 ^ u_bit_packer.u_word_fifo.entries[0][102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  156.8 v input external delay
          222.9   data arrival time
    20.4   85.9 ^ clock_trunk_south_east_2/Y (BUFx12_ASAP7_75t_L)
    52.1  137.9 ^ u_axi_master.u_write_address.u_data_clock_gate.u_cell/CLK (ICGx4_ASAP7_75t_R)   slew 156.6
    31.1  169.0 ^ u_axi_master.u_write_address.u_data_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_R)
     3.3  240.8 ^ u_axi_master.u_write_address.out_data[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    10.0  250.8   clock uncertainty
     8.0  258.9   library hold time
          258.9   data required time
          -36.0   slack (VIOLATED)

The repair aimed at +15 ps, so it lacked 51 ps there. In its own view it left the worst of the
55 ends at +45.2 ps at FF (``out_valid``), ``out_data[31]`` and ``out_data[50]`` at +51.1 and
+51.5 ps, and the worst setup at SS at +26.2 ps.

The same end in sign-off's view of the final layout, without the buffers, reads -4.8 ps:

.. code-block:: text

     2.3  147.2 ^ u_tile_former.block_rows[1][29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
          213.1   data arrival time
    18.2   71.1 ^ clock_trunk_south_east_2/Y (BUFx12_ASAP7_75t_L)
    31.9  103.0 ^ u_axi_master.u_write_address.u_data_clock_gate.u_cell/CLK (ICGx4_ASAP7_75t_R)   slew 96.6
    26.9  129.9 ^ u_axi_master.u_write_address.u_data_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_R)
     2.6  200.0 ^ u_axi_master.u_write_address.out_data[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
          217.9   data required time

Of the 31.2 ps between the two views, the capture clock accounts for 40.8 ps, less 9.6 ps for
a later reference register at the stage. The data path (66.1 against 65.9 ps) and the hold time
hardly differ. The capture clock runs from the root along the south-east trunk to the AW slice's
data gate, which hangs on a long wire from ``clock_trunk_south_east_2``. On the global-route
estimate the trunk up to that buffer is 14.8 ps slower than extracted, its last wire to the gate
20.1 ps slower with a 156.6 ps slew against 96.6 ps, and the gate 4.2 ps slower for that slew.

The suspects were checked one by one at FF on ``out_data[31]``:

.. list-table::
   :header-rows: 1

   * - Route stage's view
     - Reference register (early:late, ps)
     - Capture clock (ps)
     - Hold slack (ps)
   * - SS, TT and FF, port budgets of the setup
     - ``entries[0][102]``, 156.8:180.4
     - 207.3:240.8
     - -36.0
   * - FF alone, same guides, port budgets of the setup
     - ``unary_field[0]``, 158.5:182.9
     - 207.3:240.8
     - -34.3
   * - SS, TT and FF, port budgets read on the global routes
     - ``header_burst_address[37]``, 162.4:187.2
     - 207.3:240.8
     - -30.3
   * - FF alone, same guides, port budgets read on the global routes
     - ``entries[3][85]``, 162.3:187.4
     - 207.3:240.8
     - -30.5

- Corners mixed in one session: not the cause. With the same guides, FF alone gives the capture
  clock and the mean arrival (174.9 ps) to the tenth of a picosecond. The functional constraints
  define no generated clock. Only the choice of reference register differs (1.7 ps). Note that
  the router itself gives other routes with one corner loaded than with three, so a comparison
  of sessions needs the same guides.
- The reference pin's arrival: 5.7 ps. The setup reads the port budgets before any wire, so
  ``at_mean_arrival`` picks a register whose mid arrival is 6 ps before the mean on the global
  routes.
- The input delay's minimum: 0 ps in both views, so not a cause.
- The hold margin of 15 ps: it sets the target, not the miss, and is the same in both views.
- The rest, 25.5 ps (-30.3 against -4.8 ps), comes from the global-route estimate of the tree,
  which puts the AW gate's branch 40.8 ps and the reference register 15.2 ps later than the
  extraction does.

The AW gate's branch is also late on the extraction: at FF its registers' mid arrival
(``out_data[31]``, 186.3 ps) is 27 ps after the mean (159.0 ps), and at SS 27 ps as well (295.4
against 268.3). A hold check pays that offset, half the early-to-late spread at each end (11.8 ps at the
reference, 13.8 ps at the capture register), 10 ps of uncertainty and 8 ps of hold time, against
a data path of 66 ps. So
the ends do need some delay on the final layout: -4.8 ps, which is 19.8 ps short of the 15 ps
margin and 14.8 ps short of sign-off's 10 ps. The nine buffers give 83.6 ps.

Ends with and without the buffers
---------------------------------

Sign-off's view, one corner a session. The merged nets carry 5.77 fF of estimated wire
(``axi_awready`` 1.53, ``net48`` 0.88, ``_029984_`` 3.36 fF to 21 loads) where the chain's 12 nets
had 4.75 fF extracted.

.. list-table::
   :header-rows: 1

   * - End
     - FF hold, with (ps)
     - FF hold, without (ps)
     - SS setup, with (ps)
     - SS setup, without (ps)
   * - ``out_data[31]``
     - +78.8
     - -4.8
     - +9.0
     - +169.6
   * - ``out_data[50]``
     - +79.7
     - -3.5
     - +8.1
     - +168.6
   * - Worst of the 55 ends
     - +72.8 (``out_valid``)
     - -4.8, 23 ends under 15
     - +8.1, 46 ends under 15
     - +157.5 (``out_data[33]``)

Without the chain, SS hold reads +40.4 ps and FF setup +327.8 ps at worst. The nine cells take
294 ps in sign-off's SS path, but their removal returns 160.5 ps at ``out_data[50]``, because
``remap7338`` then drives all 21 loads itself. These sessions read 0.8 to 0.9 ps less setup at SS
than sign-off (+8.9 and +9.9 ps), because ``at_mean_arrival`` picks another reference register in the
layout tool (``header_strip_base[12]``, late 288.5 ps) than in sign-off
(``residual_folded[11][0]``, late 288.0 ps). At FF sign-off's reference
(``queue_fields[1][16]``, early 147.7 ps) would read hold 0.5 ps higher.

Fix
---

The chain is about four times what the ends need. Any fix moves cells and wires of the released
layout (fewer hold buffers on these ends, the wire from the south-east trunk to the AW gate, or
the point at which the route stage reads the port budgets), so it belongs to a later change with
its own frozen table. None is made here.

Not checked
-----------

- Why the hold repair left the ends at least 30 ps over its own target. The steps inside the
  pass were not traced.
- The figures without the chain rest on a placement estimate of the three merged nets. The
  merged nets were neither routed nor extracted.
- The 53 other hold buffers in the port's fan-out cone, on the AO32 gates' other inputs and on
  ``out_valid``, were left in place. Their worth was not measured.
- TT and the shift mode on the final layout, and the estimate against the extraction on the
  other branches of the tree.
- The replay used 4 threads where the stage used 8. Its log and the nine names matched anyway.
- Sign-off itself was not run again.
