Hand-off to chip integration
============================

Chip integration takes the top, with its four slices inside, as one
hardened block, and the slice as a block of its own. ``make handoff`` collects
the views of both levels from what ``make signoff`` left (sign-off runs
``signoff_bxid_slice_2`` and ``signoff_bxid_3``, layouts ``slice_route_4``
and ``top_route_16``), writes the few that the flow does not write, and then
reads every view back in a fresh session of the tool that consumes it. It
never rebuilds a layout: its inputs are plain files, and a missing one stops
it. The first runs, ``handoff_1`` and ``handoff_fail_1``, used the layouts of
the first pass (``slice_route_4``, ``top_route_16``). ``handoff_2`` ran on the
signed-off layouts of ``make_signoff_2`` (section Final layouts).

Contents
--------

Each level has its own folder under ``build/handoff``, and
``build/handoff/manifest.csv`` lists every file with its size, SHA-256, the
sign-off run folder that checked it (or ``make handoff`` for files written
here), its source and the commit (``git describe --always --dirty``).

.. list-table::
   :header-rows: 1

   * - view
     - bxid_slice
     - bxid
   * - GDS
     - as signed off
     - as signed off
   * - LEF abstract
     - as signed off
     - written here from the routed top, slow corner session
   * - Liberty, slow, typ, fast
     - as signed off
     - written here, one corner per session
   * - netlist, without supply pins
     - ``final.v``
     - ``final.v``
   * - netlist, with supply pins
     - written here from the routed database
     - written here from the routed database
   * - SPEF
     - one file
     - one file
   * - SDC
     - func, shift
     - func, shift, capture
   * - routed database and DEF
     - stage 12_finish
     - stage 10_finish

There is one SPEF a level, because the kit's pattern rules are the only
extraction rule set and serve every corner. The manifest says so too. The
SDC files source the sign-off command's port budget helper, so the
integrator needs that helper or must replace ``at_mean_arrival`` by a
reference pin of their own.

The top's views are written like the slice's. Its session loads the routed
top, the standard cells and the slice's Liberty of the same corner, and the
top's SPEF, with the functional constraints minus ``set_driving_cell``, so
that the clock port's driver is not counted into every arc. ``scan_en`` is
left free, as in the layout flow, so that the scan paths have arcs.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - tool
     - what is compared
   * - lef-gds
     - KLayout's Python module
     - the LEF's macro name against the GDS's single top cell, the outline
       against the cell's box, the set of LEF pins against the set of text
       labels on the pin layers of the top cell, and for each pin, a label
       inside one of its LEF rectangles and pin-purpose metal (datatype 2 in
       the kit's layer map) under each rectangle
   * - netlist
     - OpenSTA
     - ``read_verilog`` and ``link_design`` against the kit's cell and SRAM
       Liberty, and for the top the handed-off slice Liberty; a missing
       module stops the link
   * - messages
     - (same session logs)
     - no warning or error in the netlist sessions, other than one warning
       per supply pin in the netlist with supply pins (Liberty has no such
       port, so that read is structural)
   * - spef
     - OpenSTA
     - ``read_spef`` then ``report_parasitic_annotation``. Every driver that
       it reports unannotated must drive no load (an open output has no wire
       to annotate). Any other fails.
   * - port-slacks
     - the router's timer (flat), OpenSTA (view)
     - worst setup and hold slack of each input and output port group of the
       top, its Liberty view against the flat run of both levels, at the slow
       and fast corners

Every check prints one ``handoff NAME: PASS`` or ``FAIL`` line. The target
counts them against the list it expects, so a missing report, a crash or an
unparsed line fails it as well.

Port slack comparison
~~~~~~~~~~~~~~~~~~~~~

The view is timed in a wrapper netlist that instantiates the ``bxid`` cell
with the same ports, under the functional constraints read command by
command. Three changes are needed because the view has no inside. The AXI
clock, which the divider makes inside the top, becomes ``clk`` with a
multicycle of two, which gives the same edges. Each port budget counts from
one register's clock arrival in the flat run (``at_mean_arrival``), so the
flat session reports that arrival and the view session moves each budget by
it: the late arrival for input setup and output hold, the early one for the
others. The resets' bounds to internal pins, and the cut of an internal arc,
are left out, so ``rst_n`` and ``axi_rst_n`` are not compared.

The view's arcs hold no derating (with the OCV derate removed from the view,
the outputs read 100 to 140 ps optimistic), so the constraints' derate is
applied to them as to the cells of the flat run.

The flat run takes credit for clock reconvergence pessimism between the
launching register and the budget's reference register, which share the top
of the clock tree. The view cannot give that credit, since its arcs start at
its clock pin. The flat session therefore reports each group twice, with and
without the credit, and the view is compared with the second. The credit is
71 ps on ``hit_ready`` at the slow corner and 246 ps on the AXI outputs,
whose registers share the divider with the reference register. A chip that
times the view is pessimistic by that much, never optimistic.

We set the tolerance at 30 ps. What is left between the two, once the
credit is taken out, is the interpolation of the view's tables between
their slew and load points and the clock port's slew (the view was written
with an ideal clock edge, the session drives ``clk`` with ``sg13g2_buf_4``).
A driving cell counted once into an arc is worth about 25 ps at the slow
corner, which is the largest single error we expect, and 30 ps is a third of
the smallest port slack of the block (87 ps, hold of the hit inputs at the
fast corner), so a view that passes cannot hide a port miss.

Runs
----

``handoff_1`` (commit ``67626c4``, clean tree) passed every check in 1 min
5 s on four threads::

   handoff lef-gds bxid_slice: PASS, 446 LEF pins, 446 GDS labels, 446 matched, 0 problems (bxid_slice.lef against bxid_slice.gds)
   handoff lef-gds bxid: PASS, 299 LEF pins, 299 GDS labels, 299 matched, 0 problems (bxid.lef against bxid.gds)
   handoff netlist bxid_slice: PASS, bxid_slice.v linked, 72020 instances
   handoff spef bxid_slice: PASS, 0 unannotated nets with loads, 72 drivers without a load (bxid_slice.spef)
   handoff netlist bxid: PASS, bxid.v linked, 26423 instances
   handoff spef bxid: PASS, 0 unannotated nets with loads, 110 drivers without a load (bxid.spef)
   handoff netlist bxid_slice: PASS, bxid_slice_power.v linked, 72020 instances
   handoff netlist bxid: PASS, bxid_power.v linked, 26423 instances
   handoff messages power_bxid_slice: PASS, 0 other warnings or errors, 144043 on supply pins
   handoff messages power_bxid: PASS, 0 other warnings or errors, 52838 on supply pins
   handoff port-slacks bxid: PASS, corners slow fast, tolerance 30 ps
   handoff: 13 passed, 0 failed

The drivers without a load are the SRAMs' unused read outputs of port A and
bits 31:30 of port B in each slice, and buffers whose outputs the router
left open.

A first run, on commit ``89e6ec1``, failed the messages check of the
slice's netlist with supply pins, on nine warnings for the SRAMs' supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). These are supply pins like the
cells' ``VDD`` and ``VSS``, and the pattern now names them.

Port slacks of ``handoff_1`` in ns. "flat" is the flat run, "no CRPR" the
flat run without the reconvergence credit, and the difference is the view's
slack minus the second.

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slow flat
     - slow no CRPR
     - slow view
     - diff (ps)
     - fast flat
     - fast no CRPR
     - fast view
     - diff (ps)
   * - hit inputs
     - setup
     - 1.006
     - 1.006
     - 1.010
     - 3.6
     - 1.801
     - 1.801
     - 1.804
     - 2.5
   * - hit inputs
     - hold
     - 0.287
     - 0.287
     - 0.283
     - -4.4
     - 0.087
     - 0.087
     - 0.084
     - -3.3
   * - crossing_number
     - setup
     - 2.281
     - 2.281
     - 2.284
     - 3.5
     - 3.304
     - 3.304
     - 3.307
     - 2.5
   * - crossing_number
     - hold
     - 0.702
     - 0.702
     - 0.697
     - -4.6
     - 0.169
     - 0.169
     - 0.165
     - -3.5
   * - seg_ready
     - setup
     - 1.227
     - 1.227
     - 1.231
     - 3.6
     - 3.021
     - 3.021
     - 3.024
     - 2.6
   * - seg_ready
     - hold
     - 0.685
     - 0.685
     - 0.680
     - -4.6
     - 0.242
     - 0.242
     - 0.239
     - -3.5
   * - AXI inputs
     - setup
     - 5.443
     - 5.443
     - 5.446
     - 2.6
     - 6.958
     - 6.958
     - 6.959
     - 1.7
   * - AXI inputs
     - hold
     - 0.622
     - 0.622
     - 0.619
     - -3.4
     - 0.226
     - 0.226
     - 0.223
     - -2.4
   * - scan_en, scan_in
     - setup
     - 1.259
     - 1.259
     - 1.260
     - 0.7
     - 4.009
     - 4.009
     - 4.010
     - 1.4
   * - scan_en, scan_in
     - hold
     - 0.463
     - 0.463
     - 0.460
     - -2.9
     - 0.157
     - 0.157
     - 0.154
     - -2.4
   * - hit_ready
     - setup
     - 0.749
     - 0.677
     - 0.671
     - -6.8
     - 1.729
     - 1.695
     - 1.690
     - -4.5
   * - hit_ready
     - hold
     - 0.932
     - 0.860
     - 0.864
     - 3.6
     - 0.328
     - 0.293
     - 0.295
     - 2.4
   * - seg_valid, seg_data
     - setup
     - 2.385
     - 2.338
     - 2.330
     - -7.9
     - 3.495
     - 3.474
     - 3.469
     - -4.9
   * - seg_valid, seg_data
     - hold
     - 0.856
     - 0.809
     - 0.813
     - 3.6
     - 0.310
     - 0.289
     - 0.292
     - 2.5
   * - axi_phase
     - setup
     - 3.049
     - 2.977
     - 2.971
     - -6.0
     - 3.739
     - 3.704
     - 3.700
     - -4.3
   * - axi_phase
     - hold
     - 0.699
     - 0.628
     - 0.632
     - 3.6
     - 0.277
     - 0.242
     - 0.244
     - 2.4
   * - AXI outputs, irq
     - setup
     - 6.266
     - 6.020
     - 6.015
     - -5.3
     - 7.354
     - 7.252
     - 7.249
     - -3.1
   * - AXI outputs, irq
     - hold
     - 0.593
     - 0.366
     - 0.367
     - 0.1
     - 0.209
     - 0.107
     - 0.109
     - 1.7
   * - scan_out
     - setup
     - 0.588
     - 0.541
     - 0.534
     - -6.7
     - 1.645
     - 1.624
     - 1.620
     - -3.8
   * - scan_out
     - hold
     - 4.377
     - 4.339
     - 4.341
     - 1.9
     - 3.958
     - 3.941
     - 3.943
     - 1.5

The largest difference is 7.9 ps at slow and 4.9 ps at fast.

``handoff_fail_1`` ran the same target with the LEF check pointed at a copy
of the slice's LEF from which the pin ``seg_ready`` was removed
(``make handoff HANDOFF_SLICE_LEF=build/handoff_fail_1/bxid_slice.lef``). It
failed as it should, in 59 s, and every other check passed::

     GDS label seg_ready is no pin of the LEF
   handoff lef-gds bxid_slice: FAIL, 445 LEF pins, 446 GDS labels, 445 matched, 1 problems (bxid_slice.lef against bxid_slice.gds)
   handoff: 12 passed, 1 failed
   make: *** [flow/handoff.mk:143: handoff] Error 1

Final layouts (handoff_2)
-------------------------

``make handoff`` ran again after ``make signoff`` in ``make_signoff_2``, on
the layouts of ``slice_route_6`` and ``top_route_18`` at commit e54d98c. All
13 checks passed in 70 s: the LEF and GDS agree on 446 of 446 slice pins
and 299 of 299 top pins, every netlist links (71,887 slice instances and
26,620 top instances), no net with a load lacks parasitics, and the top's
Liberty gives port slacks within 9.0 ps of the flat run at slow and 9.2 ps
at fast, against the tolerance of 30 ps. The largest difference at both
corners is on the test inputs' setup, and every other port group lies
within 6 ps. From its output, at fast::

   group      check      flat  no CRPR     view  diff ps
   hit        hold      0.101    0.101    0.099     -2.4
   crossing   hold      0.113    0.113    0.110     -2.4
   axi_out    hold      0.209    0.111    0.113      1.7
   test_in    setup     3.889    3.889    3.880     -9.2
   largest difference 9.2 ps
   handoff: 13 passed, 0 failed

Not checked
-----------

- Only the LEF check was seen to fail on a damaged view. The netlist, SPEF
  and port checks were not run on damaged inputs.
- The slice's views were not timed against a flat run of the slice here.
  The flat run of both levels reads the slice's netlist, and the top's
  view, which reads the slice's Liberty, agrees with it, which covers the
  slice's views at the slow and fast corners only indirectly. The typical
  views of both levels were read back by nobody.
- The port comparison covers functional mode only. The shift and capture
  constraints were copied, not timed against the view, and the resets are
  left out of the comparison.
- The netlist with supply pins was read structurally. That every cell's
  supply pins reach a supply net was not checked.
- The GDS was not compared with the LEF's obstructions, and nothing was
  checked for antenna values in the abstracts.
- The routed databases are copied as the layout tool wrote them, and only
  that tool reads them. The DEF beside each serves the open tools.
