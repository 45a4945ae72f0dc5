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
signed-off layouts of ``make_signoff_2`` (section Final layouts), and
``handoff_3`` on the same layouts of release 1.0 with 14 checks (section
Release 1.0 layouts). ``handoff_fail_2`` to ``handoff_fail_6`` gave one check
each a damaged copy of its input (section Damaged views).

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
   * - SDC, one file per mode and corner
     - func, shift
     - func, shift, capture
   * - spare map
     - as the spare placement wrote it
     - as the spare placement wrote it
   * - routed database and DEF
     - stage 12_finish
     - stage 10_finish

There is one SPEF a level, because the kit's pattern rules are the only
extraction rule set and serve every corner. The manifest says so too. The
SDC files stand alone, with every port budget written as sign-off's number
at their corner (section Standalone constraints).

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
   * - manifest
     - Python
     - every file that ``manifest.csv`` lists is there with the listed size
       and SHA-256, and every file of the hand-off folder is listed (the
       manifest itself and ``checks.txt``, which is written after the
       checks, excepted)
   * - netlist
     - OpenSTA
     - ``read_verilog`` and ``link_design`` against the kit's cell and SRAM
       Liberty, and for the top the handed-off slice Liberty. A missing top
       module stops the link, and an instance whose master is in no library
       and no module becomes a black box. Either fails.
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
     - worst setup and hold slack of each input and output port of the top,
       its Liberty view against the flat run of both levels, at the slow and
       fast corners, and the worst of each port group for the table
   * - signoff-ports
     - OpenSTA
     - each level's netlist, Liberty and SPEF of a corner timed with its
       standalone constraints of that mode and corner, against sign-off's
       endpoint table of the same level, mode and corner: every port's worst
       setup and hold slack within 10 ps, in func and shift at every corner

Every check prints one ``handoff NAME: PASS`` or ``FAIL`` line, 16 in all.
The target counts them against the list it expects, so a missing report, a
crash or an unparsed line fails it as well.

Each check reads the handed-off file named by a make variable, which can
point it at another file, such as a damaged copy. The flat run of the port
comparison always reads the handed-off netlists and SPEF, so a damaged copy
reaches only the check it is given to.

.. list-table::
   :header-rows: 1

   * - variable
     - default, under build/handoff
     - check
   * - ``HANDOFF_MANIFEST_ROOT``
     - the folder itself
     - manifest
   * - ``HANDOFF_SLICE_LEF``, ``HANDOFF_TOP_LEF``
     - ``NAME/NAME.lef``
     - lef-gds
   * - ``HANDOFF_SLICE_GDS``, ``HANDOFF_TOP_GDS``
     - ``NAME/NAME.gds``
     - lef-gds
   * - ``HANDOFF_SLICE_NETLIST``, ``HANDOFF_TOP_NETLIST``
     - ``NAME/NAME.v``
     - netlist, messages
   * - ``HANDOFF_SLICE_POWER_NETLIST``, ``HANDOFF_TOP_POWER_NETLIST``
     - ``NAME/NAME_power.v``
     - netlist, messages
   * - ``HANDOFF_SLICE_SPEF``, ``HANDOFF_TOP_SPEF``
     - ``NAME/NAME.spef``
     - spef
   * - ``HANDOFF_TOP_LIB_slow``, ``HANDOFF_TOP_LIB_fast``
     - ``bxid/bxid_slow.lib``, ``bxid/bxid_fast.lib``
     - port-slacks
   * - ``HANDOFF_SDC_ROOT``
     - the folder itself, ``NAME/NAME_MODE_CORNER.sdc`` under it
     - signoff-ports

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

Since commit 63522da every port is held to the tolerance on its own, and
the worst of each group is printed for reading (section Damaged views). In
``handoff_3`` the ports that differ most are three test inputs, which are
also the compared inputs with by far the largest pin capacitance in the view
(``scan_en`` 143 fF, ``scan_in[17]`` 141 fF, ``scan_in[16]`` 136 fF, against
at most 21 fF for the others). We take the cause to be that load, lumped at
the pin in the view and seen through the wire's resistance in the flat run,
but did not look further. Every other port lies within 6.8 ps at slow and
3.8 ps at fast. Differences in ps, view minus flat without the credit:

.. list-table::
   :header-rows: 1

   * - port
     - check
     - slow
     - fast
   * - ``scan_in[17]``
     - setup
     - -21.9
     - -18.9
   * - ``scan_in[17]``
     - hold
     - 17.0
     - 13.0
   * - ``scan_in[16]``
     - setup
     - -17.4
     - -15.4
   * - ``scan_in[16]``
     - hold
     - 15.2
     - 11.9
   * - ``scan_en``
     - setup
     - -9.0
     - -9.2
   * - ``scan_en``
     - hold
     - 5.7
     - 7.0

The view is optimistic on the hold of ``scan_in[17]`` by 17 ps at slow and
13 ps at fast, within the tolerance, and the flat run's hold slack on that
port is 318 ps at fast.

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

Release 1.0 layouts (handoff_3)
-------------------------------

``make handoff`` ran at commit bfd8504 on the layouts of release 1.0
(``slice_route_6``, ``top_route_18``), after a new sign-off of release 1.0
had ended ``SIGNOFF PASS`` at both levels. All 14 checks passed in 46 s on
four threads. The figures repeat those of ``handoff_2``: 446 and 299 pins
matched, 71,887 slice and 26,620 top instances linked, none of them without
a library cell, no net with a load lacking parasitics, and the worst of each
port group within 9.0 ps at slow and 9.2 ps at fast. The manifest check
found all 25 listed files with their size and SHA-256, and nothing unlisted::

   handoff manifest build/handoff: PASS, 25 files listed, 25 matched in size and SHA-256, 0 not listed, 0 problems
   handoff netlist bxid_slice: PASS, bxid_slice.v linked, 71887 instances, 0 without a library cell
   handoff netlist bxid: PASS, bxid.v linked, 26620 instances, 0 without a library cell
     largest difference of a port 21.9 ps (scan_in[17] setup), 0 over the tolerance
     largest difference of a port 18.9 ps (scan_in[17] setup), 0 over the tolerance
   handoff port-slacks bxid: PASS, 293 ports, corners slow fast, tolerance 30 ps
   handoff: 14 passed, 0 failed

``handoff_4`` repeated it at commit d94f17a, which changed only the records,
so that the hand-off folder comes from a commit with the final checks. It gave the
same 14 verdict lines in 49 s, and its manifest lists the same files with the
same sums.

Release 1.1 (handoff_5, handoff_7)
----------------------------------

In ``make_signoff_3`` (ad5328c, ``top_route_20``) the port check failed at
one port, the others all passing:

::

   FAIL scan_in[16] setup: flat 4.955, view 4.880, diff -74.6 ps
   FAIL scan_in[16] hold: flat 0.488, view 0.546, diff 57.9 ps
   handoff port-slacks bxid: FAIL, 293 ports, corners slow fast, tolerance 30 ps

The pin drove a 2.4 mm wire to a repair buffer, which the view lumps into
the pin's capacitance. The buffer beside each scan input pin is now kept
out of timing repair (run record Top routing, section Scan input buffer and
branch stubs). In ``make_signoff_4`` (3be47a6, ``top_route_22``)
``handoff_7`` passed all 14 checks, the largest port difference 5.9 ps
(``hit0_ready``, setup), and ``scan_in[16]`` within 3 ps at slow.

Release 1.2 (handoff_8)
-----------------------

In ``make_signoff_7`` (0438594, ``top_route_45``) 13 of the 14 checks
passed and the port check failed at one port:

::

   FAIL scan_en setup: flat 0.384, view 0.301, diff -82.9 ps
   FAIL scan_en hold: flat 0.862, view 0.930, diff 67.8 ps
   FAIL scan_en setup: flat 3.381, view 3.334, diff -47.6 ps
   FAIL scan_en hold: flat 0.350, view 0.385, diff 34.7 ps
   handoff port-slacks bxid: FAIL, 293 ports, corners slow fast, tolerance 30 ps
   handoff: 13 passed, 1 failed

It is the fault that ``scan_in[16]`` had in ``make_signoff_3``: timing
repair rebuffered ``scan_en``, and the pin on the east edge now drives an
inverter 2.8 mm away in the north margin (``rebuffer21172`` at 2,387.5,
3,386.9 um), a wire that the view lumps into the pin's capacitance. Every
other port stays within 7 ps. Until repair, the pin drives the scan enable
of every scan flop of the top directly, so the fix is a buffer of its own
beside the pin, ahead of the enable's tree and kept out of repair, as the
scan inputs have. A first try in the working copy marked the port net's
loads dont_touch instead, which at that stage are the scan flops
themselves, and the clock tree stage stopped on them; it was taken back.
The fix was not made in release 1.2, whose layout is signed off as it
stands; the miss stood in signoff/pending under ``handoff_scan_en`` until
release 1.3 passed the check (next section).

Release 1.3 (handoff_9)
-----------------------

Release 1.3 (62df8af) makes that fix: after the scan flops are swapped in
and stitched, the flow's placement stage puts a buffer (``sg13g2_buf_8``)
beside the ``scan_en`` pin, ahead of every load that the pin then has, and
holds the buffer and the pin's net dont_touch, so that repair builds the
enable's tree behind the buffer and leaves the pin alone. In the routed DEF
of ``top_route_46`` the pin drives ``scan_en_buffer18476`` at (3,442.08,
1,678.32) um, 46 um from the pin, and nothing else. The port net alone is
held, not its loads, which are the scan flops. In ``make_signoff_8`` (a
clean clone of 62df8af) ``make handoff`` passed all 14 checks:

::

   largest difference of a port 6.3 ps (scan_out[16] setup), 0 over the tolerance
   largest difference of a port 3.9 ps (hit0_ready setup), 0 over the tolerance
   handoff port-slacks bxid: PASS, 293 ports, corners slow fast, tolerance 30 ps
   handoff: 14 passed, 0 failed

``scan_en`` now reads setup 0.675 ns flat against 0.677 ns in the view at
slow, and hold 0.706 against 0.703 ns, 2 to 3 ps apart (release 1.2: 82.9
and 67.8 ps). The first line is the slow corner, the second the fast one.

Release 1.4 (handoff_10)
------------------------

Release 1.4 hands over three SPEF files a level, ``NAME_slow.spef``,
``NAME_typ.spef`` and ``NAME_fast.spef``: one extraction of the routed DEF
in openroad with the kit's pattern rules and the technology LEF's cut
resistances, as sign-off extracts, its capacitance scaled by 1.12, 1 and
0.88 through ``C_UNIT``. Each of the top's Liberty views is written in its
own session from its own corner's SPEF, the slice's views likewise in the
slice's flow. The port check reads each corner's SPEF of both levels for
the flat side and that corner's view for the other. The manifest's note on
parasitics now says so; release 1.3's said that one extraction served
every corner.

The read-back of the netlist with its SPEF looked up each unannotated
driver's net with ``get_nets -of_objects``; sign-off's extraction leaves out
nets without wires, among them nets of ports, and the timer refuses that
command on a port, so the first trial printed no SPEF verdict and the
verdict count failed (12 of 14). The check now looks up a port's net by the
port's name (commit 89333b6).

In ``make_signoff_10`` (a clean clone of 50821f2, brought to 022a76b for
the hand-off, which adds that fix and documents) ``make handoff`` passed all
14 checks::

   handoff spef bxid_slice: PASS, 0 unannotated nets with loads, 75 drivers without a load (bxid_slice_slow.spef)
   handoff spef bxid: PASS, 0 unannotated nets with loads, 122 drivers without a load (bxid_slow.spef)
   largest difference of a port 6.4 ps (hit0_ready setup), 0 over the tolerance
   largest difference of a port 3.6 ps (s_axi_rdata[25] setup), 0 over the tolerance
   handoff port-slacks bxid: PASS, 293 ports, corners slow fast, tolerance 30 ps
   handoff: 14 passed, 0 failed

The first port line is the slow corner, the second the fast one. The
changed checks were seen to fail on damaged inputs, in the working copy's
hand-off of the same layouts (``make handoff-checks`` with one variable
changed):

- ``handoff_fail_7``: the slow SPEF of both levels given to the port check
  at the fast corner (``HANDOFF_TOP_SPEF_fast``, ``HANDOFF_SLICE_SPEF_fast``):
  ``handoff port-slacks bxid: FAIL, 293 ports, corners slow fast,
  tolerance 30 ps``.
- ``handoff_fail_8``: the top's slow SPEF given as the slice's
  (``HANDOFF_SLICE_SPEF``): the read-back stops on 71,156 unannotated
  drivers counted against 77,555 (``Error: read_views.tcl, 81``), and
  ``handoff messages netlist_bxid_slice: FAIL, 141686 other warnings or
  errors``.

Damaged views
-------------

Each of these runs is ``make handoff`` at commit bfd8504 with one variable
pointing a check at a damaged copy under build. The handed-off views were
not touched. Each failed on the check it was aimed at, every other check
passed, and each took 47 to 49 s.

.. list-table::
   :header-rows: 1

   * - run
     - damaged view
     - damage
     - check
     - verdict line
   * - ``handoff_fail_2``
     - slice netlist (``HANDOFF_SLICE_NETLIST``)
     - master of ``g_lane[0].u_lane/_18649_`` renamed from
       ``sg13g2_nand2_1`` to ``sg13g2_nand2_9``, which no library holds
     - netlist
     - ``handoff netlist bxid_slice: FAIL, bxid_slice.v linked, 71887
       instances, 1 without a library cell``
   * - ``handoff_fail_3``
     - slice SPEF (``HANDOFF_SLICE_SPEF``)
     - the ``*D_NET`` entry of ``g_lane[0].u_lane/_00377_``, the output of
       that same NAND with two loads, removed
     - spef
     - ``handoff spef bxid_slice: FAIL, 1 unannotated nets with loads, 72
       drivers without a load (bxid_slice.spef)``
   * - ``handoff_fail_4``
     - top Liberty, slow (``HANDOFF_TOP_LIB_slow``)
     - every ``cell_rise`` and ``cell_fall`` entry of the two ``clk`` arcs
       of ``s_axi_rdata[7]`` raised by 100 ps
     - port-slacks
     - ``handoff port-slacks bxid: FAIL, 293 ports, corners slow fast,
       tolerance 30 ps``
   * - ``handoff_fail_5``
     - top GDS (``HANDOFF_TOP_GDS``), LEF intact
     - text label ``irq`` (Metal3 text, 30/25) removed from the top cell
     - lef-gds
     - ``handoff lef-gds bxid: FAIL, 299 LEF pins, 298 GDS labels, 298
       matched, 1 problems (bxid.lef against bxid.gds)``
   * - ``handoff_fail_6``
     - hand-off folder (``HANDOFF_MANIFEST_ROOT``)
     - in a copy of the folder of ``handoff_3``, ``bxid/bxid_func.sdc``
       edited at the same size (the input delay of ``rst_n`` from 0.0 to
       0.1), ``bxid_slice/bxid_slice.def`` removed and a stale
       ``bxid/bxid_old.lef`` added
     - manifest
     - ``handoff manifest build/handoff_fail_6/handoff: FAIL, 25 files
       listed, 23 matched in size and SHA-256, 1 not listed, 3 problems``

The netlist and SPEF copies were made from ``final.v`` and ``final.spef`` of
the slice, which the hand-off copies unchanged, and the Liberty copy from the
one that ``handoff_3`` wrote. The GDS copy was written by KLayout's Python
module after the one label was erased. The folder copy is hard-linked, and
each changed file in it was replaced rather than written through its link.

The details under each verdict name the damage. From ``handoff_fail_2``,
where the messages check failed on the link warning as well (12 passed, 2
failed)::

   Warning 198: build/handoff_fail_2/bxid_slice.v line 79013, module sg13g2_nand2_9 not found. Creating black box for \g_lane[0].u_lane/_18649_ .
   handoff netlist bxid_slice: FAIL, bxid_slice.v linked, 71887 instances, 1 without a library cell
     black box: g_lane[0].u_lane/_18649_ (sg13g2_nand2_9)

From ``handoff_fail_3``::

   handoff spef bxid_slice: FAIL, 1 unannotated nets with loads, 72 drivers without a load (bxid_slice.spef)
     unannotated: g_lane\[0\].u_lane\/_18649_/Y

From ``handoff_fail_4``, at slow::

     axi_out    setup     7.013    6.788    6.785     -3.7
     FAIL s_axi_rdata[7] setup: flat 6.928, view 6.819, diff -108.6 ps
     FAIL s_axi_rdata[7] hold: flat 0.406, view 0.501, diff 95.2 ps
     largest difference of a port 108.6 ps (s_axi_rdata[7] setup), 2 over the tolerance

From ``handoff_fail_5`` and ``handoff_fail_6``::

     LEF pin irq has no label in the GDS
     bxid/bxid_func.sdc has another SHA-256 than the manifest lists
     bxid_slice/bxid_slice.def is listed but not there
     bxid/bxid_old.lef is not listed

Two checks were mended
~~~~~~~~~~~~~~~~~~~~~~

The same damage was first given to the checks of commit 451f9a2, before
their mends, in ``handoff_weak_2`` and ``handoff_weak_4``. Two of them did not
fail.

The netlist check passed the renamed master. OpenSTA's link makes a black box
of an instance whose master it cannot find and goes on with a warning, and
the check printed its pass as soon as the link returned. Only the messages
check caught the warning. The check now counts the leaf instances without a
library cell after the link and fails on any (commit be44ab2). A link that
fails outright, such as one with the top module missing, now prints a FAIL
for the netlist and for its SPEF, where it printed no verdict before.

The port check passed the slower output. It compared only the worst slack
of each port group, and the setup slack of ``s_axi_rdata[7]`` in the view,
6.924 ns, lay 139 ps above the worst of the AXI outputs (6.785 ns). A rise of
100 ps left the group's worst slack unchanged, and the hold slack only grew.
Any port but the worst of its group could have moved that far unseen. Every
port is now compared on its own (commit 63522da), and the group table is
kept for reading.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - damage
     - netlist
     - messages
     - port-slacks
     - summary
   * - ``handoff_weak_2``
     - 451f9a2
     - renamed master
     - PASS
     - FAIL
     - PASS
     - 13 passed, 1 failed
   * - ``handoff_fail_2``
     - bfd8504
     - renamed master
     - FAIL
     - FAIL
     - PASS
     - 12 passed, 2 failed
   * - ``handoff_weak_4``
     - 451f9a2
     - slower ``s_axi_rdata[7]``
     - PASS
     - PASS
     - PASS
     - 14 passed, 0 failed
   * - ``handoff_fail_4``
     - bfd8504
     - slower ``s_axi_rdata[7]``
     - PASS
     - PASS
     - FAIL
     - 13 passed, 1 failed

The SPEF, GDS and manifest checks failed on their damage at the first
attempt and were not changed.

Not checked
-----------

- Every check but the messages check was seen to fail on one damaged view,
  and the messages check failed alongside the netlist check in
  ``handoff_fail_2``. The checks of the netlists with supply pins, of the
  top's netlist and SPEF, of the slice's GDS and of the fast Liberty were
  not given damaged copies of their own, and they share the code of the
  checks that were.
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

Release 1.4 as built (handoff_11)
---------------------------------

With the port budgets counted from the mean clock arrival as a number
wherever one corner is loaded, the first ``make handoff`` on the clean
clone of ``make_signoff_13`` stopped in the port check: the view's session
reads the constraints command by command, and the unknown procedure for
the mean arrival stopped it, so the check printed no verdict (13 of 14).
The flat run now reports, for each clock, the arrival that its budgets
count from (the mean as a number for ``clk``: 2.156 ns at slow and
0.927 ns at fast over both levels; the reference register for
``axi_clk``), and the view's session reads the constraints' number as 0 and
adds that arrival. At 6e7d9df all 14 checks pass (``handoff_11``); the
largest difference between a port's slack in the top's view and in flat
timing is 6.0 ps (``axi_phase`` setup at slow). Given the first
candidate's constraints, which set no such number, the port check stops
and the hand-off ends 13 of 14 (``handoff_fail_9``). Each timing view is
written in a session of its own corner, from that corner's SPEF, as since
the first candidate.

Standalone constraints (handoff_standalone_1)
---------------------------------------------

Up to ``handoff_11`` the hand-off copied the project's SDC files, which
source the sign-off command's port budget helper and call
``mean_clock_arrival`` and ``at_mean_arrival`` from it. A chip team without
that helper could not read them. Each level now gets one SDC file per mode
and corner (``NAME_MODE_CORNER.sdc``), written by
``flow/handoff/standalone_sdc.tcl``. It runs in openroad, the tool that
sign-off times with, one session per level, mode and corner. The session
loads the routed DEF, that corner's Liberty and SPEF alone and reads the
project's SDC with the tree built, as sign-off does, so the helper works out
the same arrivals. It then writes a copy of the SDC with the helper's lines
dropped, every core-clock budget as a number and the AXI budgets with the
register that sign-off chose as ``-reference_pin``. The conditions on the
tree and on ``SCAN_EN_FREE`` and ``TIMING_VIEW_SDC`` are decided as in
sign-off, and ``set_operating_conditions -analysis_type on_chip_variation``
is added, since sign-off times that way and the CRPR credit needs it. We
kept the project's lines and comments rather than take ``write_sdc``, which
gives one line per port and per reset pin and no comments.

The arrivals that the files carry, in ns, with the AXI reference register
of the top's func files:

.. list-table::
   :header-rows: 1

   * - level and mode
     - slow
     - typ
     - fast
   * - slice, func and shift
     - 1.588119
     - 1.017269
     - 0.691244
   * - top, func
     - 2.213624
     - 1.412976
     - 0.959535
   * - top, shift and capture
     - 2.214357
     - 1.410667
     - 0.956632
   * - top func, ``axi_clk`` reference
     - ``u_config_bridge/done_rdata[24]$_DFFE_PN0P_/CLK``
     - ``u_config_bridge/done_rdata[6]$_DFFE_PN0P_/CLK``
     - ``u_axi_regs/access_wdata[31]$_SDFFE_PP0P_/CLK``

The new check, signoff-ports, times each level in a plain OpenSTA session
from the handed-off netlist, Liberty, SPEF and standalone file of a mode
and corner, with recovery, removal and clock-gating checks on as in
sign-off, and lists the worst path of every endpoint. Sign-off's endpoint
table (``timing/MODE/CORNER/sta.tsv`` in its run folder) lists the same. A
port's slack on either side is the least slack among the endpoints whose
worst path ends at the port (outputs) or starts from it (inputs), and every
port must agree within 10 ps at setup and at hold. A port on one side
only, a missing file or report, an unparsed row or a table without its end
row fails the check, and so does a standalone file (capture's included)
that sources a file, calls the helper, defines a procedure, reads the
environment or still works a budget out.

``handoff_standalone_1`` ran at c4c083d in 2 min 48 s on four threads, in a
build folder whose other inputs are those of the clean clone of
``make_signoff_13`` and whose two spare maps are one-line placeholders,
since no spare map has been written yet. All 16 checks passed::

   handoff signoff-ports bxid: PASS, 274 ports, modes func shift, corners slow typ fast, largest difference 0.0 ps (hit1_data[11] setup, shift fast), tolerance 10 ps, 0 problems
   handoff signoff-ports bxid_slice: PASS, 439 ports, modes func shift, corners slow typ fast, largest difference 0.0 ps (col_out_data[34] setup, shift fast), tolerance 10 ps, 0 problems
   handoff port-slacks bxid: PASS, 293 ports, corners slow fast, tolerance 30 ps
   handoff: 16 passed, 0 failed

Every port slack equals sign-off's to the sixth decimal, as does each
endpoint count (8,561 setup rows at the top in func at slow). The ports on
no endpoint's worst path are the same on both sides: ``clk``, the ports
held by case analysis and the unread hit bits (23 to 27 at the top, 5 in
the slice).

.. list-table::
   :header-rows: 1

   * -
     - handoff_11
     - handoff_standalone_1
   * - SDC files
     - 5, the project's, sourcing the helper
     - 15, one per level, mode and corner, standalone
   * - ports compared with sign-off
     - none
     - 274 top, 439 slice, func and shift, three corners
   * - largest difference
     - (view against flat only: 6.0 ps)
     - under 0.1 ps
   * - checks
     - 14
     - 16

Seen to fail
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - damage
     - verdict
   * - ``handoff_standalone_fail_1``
     - ``bxid_func_slow.sdc`` and ``bxid_slice_shift_fast.sdc`` with every
       ``clk`` budget 20 ps later (``HANDOFF_SDC_ROOT`` on a copy)
     - ``handoff signoff-ports bxid: FAIL, ..., largest difference 20.0 ps
       (seg_data[44] hold, func slow), ..., 340 problems`` and the slice's
       with 877 problems
   * - ``handoff_standalone_fail_2``
     - ``bxid_slice_shift_typ.sdc`` replaced by the project's
       ``bxid_slice_shift.sdc``, ``bxid_capture_fast.sdc`` removed
     - ``handoff signoff-ports bxid_slice: FAIL, ..., largest difference
       177.3 ps (hit1_valid setup, shift typ), ..., 898 problems`` and
       ``handoff signoff-ports bxid: FAIL, ..., 1 problems``
   * - ``handoff_standalone_fail_3``
     - the generator given a slice SDC whose ``scan_out`` budget calls
       ``mean_clock_arrival`` inside its ``expr``
     - the session stops and writes no file
   * - ``handoff_standalone_fail_4``
     - ``make handoff`` on the clean clone, which has no spare maps
     - the hand-off stops before it removes the last hand-off

From ``handoff_standalone_fail_1`` and ``_2``::

     shift fast: alert hold: sign-off 0.1338, standalone 0.1538, diff 20.0 ps
     bxid_slice_shift_typ.sdc:50 sources a file: source /opt/signoff/sdc.tcl
     bxid_slice_shift_typ.sdc:51 calls the port budget helper: if {[catch {mean_clock_arrival clk} core_arrival]} {
     /var/cache/bxid-h-handoff/damaged_2/bxid/bxid_capture_fast.sdc is not there

From ``handoff_standalone_fail_3`` and ``_4``::

   Error: standalone_sdc.tcl, 224 standalone sdc: the written constraints still hold 'set_output_delay -clock clk -max [expr {1.5 - [mean_clock_arrival clk]}] [get_ports {scan_out[*]}]'
   handoff: build/reports/spares/bxid_slice_spares.tsv is not there, and the hand-off never makes its inputs

In ``handoff_standalone_fail_2`` the project's file was read in plain
OpenSTA with the helper on hand, and it ran. Nothing in that session sets
the flag for a built tree, so the file left the clock ideal and counted the
budgets from its edge, which put the slice's shift ports up to 177 ps away
from sign-off at typ. The text check fails such a file whatever it reads.
With the flag set, the same helper in plain OpenSTA found the slice's mean
at typ 0.02 ps below sign-off's (1.017247 against 1.017269 ns), because
without the layout database it takes the six SRAM clock pins into the mean.

Not checked: the capture files against any timing, since sign-off has no
capture mode (their numbers are shift's, and only their text is checked);
the spare maps' contents, which were placeholders here; and the top's
Liberty view against the standalone files, since the view check still
reads the project's func SDC with the flat run's arrivals.

Release 1.5 (handoff_12)
------------------------

``make handoff`` on the clean clone of ``make_signoff_15`` (commit
fc4dde3) passed all 16 checks. The spare maps of both levels came from the
spare report of the same run (``spare_report_3``), 1,886 rows for the slice
and 735 for the top, and are listed in the manifest with the other files.
The standalone constraints of each level, mode and corner give every port
sign-off's setup and hold slack within 0.1 ps (277 top and 439 slice ports
in func and shift at slow, typical and fast), and the top's view gives every
port's slack within 4.8 ps of flat timing at slow and fast (``seg_data[42]``
setup).

.. code-block:: text

   handoff signoff-ports bxid: PASS, 277 ports, modes func shift, corners slow typ fast, largest difference 0.0 ps (s_axi_wdata[22] setup, shift fast), tolerance 10 ps, 0 problems
   handoff signoff-ports bxid_slice: PASS, 439 ports, modes func shift, corners slow typ fast, largest difference 0.0 ps (seg_data[19] setup, shift typ), tolerance 10 ps, 0 problems
   handoff port-slacks bxid: PASS, 293 ports, corners slow fast, tolerance 30 ps
   handoff: 16 passed, 0 failed
