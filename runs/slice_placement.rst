Slice placement
===============

The first full-size placement of the slice runs through floorplan, SRAM
stack, pins, scan swap, power grid, global placement, scan stitch and
detailed placement. Timing is at the slow corner with the functional
constraints (5% derates, 0.2 ns setup uncertainty) and ideal clocks, with
scan flops and clock gates in. The RTL changed many times during the
evening, so the figures of the final run below come from one state of it,
and the comparisons from earlier states.

Outline
-------

The outline comes from the synthesized area with every flop counted as its
scan flop (1,079,361 um2), at 54% utilization over the core left beside the
SRAM stack and its halos (438,842 um2), with the slice 1.05 times wider than
tall. That gives a die of 1,620.48 x 1,549.80 um. The plan's 1,050 um rested
on 18,000 cells, while synthesis gives 62,700.

Final run
---------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - cells
     - cells and macros over the core
   * - global placement
     - -0.176
     - -0.40
     - 67,586
     - 56%
   * - detailed placement
     - -1.569
     - -5.98
     - 68,448
     - 56%

At global placement, before the chains are stitched and before any timing
repair, the three failing endpoints are in the ingest of superlayer 1:

::

   u_front/u_hit_ingest.g_path[1].head_boundary[1]$_DFFE_PP_/D   -0.176 (VIOLATED)
   u_front/u_hit_ingest.g_path[1].head_local[5]$_DFFE_PP_/D      -0.162 (VIOLATED)
   u_front/u_hit_ingest.g_path[1].head_boundary[0]$_DFFE_PP_/D   -0.062 (VIOLATED)

After setup repair and legalisation every functional endpoint meets, the
worst being ``u_seeder/plan_window[3]`` at +0.386 ns. The miss left is the
four ``scan_out`` ports. Each leaves a negative-level lockup latch, which
launches at the falling edge, while the functional constraints give
``scan_out`` a 4.5 ns output budget. That budget can only be met in shift
mode.

Earlier states of the RTL read worse at global placement, and always in the
fit lanes: -1.034 ns on ``u_moments.sum_b3`` (fit_moments) with
``u_regs/counter[14]`` (slice_regs) next, and -0.555 ns on ``u_scale.p2``
(fit_scale) and ``u_residual.chi2`` (fit_residual), with -0.37 ns from
``u_window_control.started`` through the ingest arbitration to the offset
table's port B enable. The moment sums and the residual stage are the paths
to watch.

Setup repair before legalisation
--------------------------------

Repair of slew and fanout alone made timing worse, because the scan chains
load every flop output. Adding setup repair before legalisation cured the
functional paths. On one netlist:

.. list-table::
   :header-rows: 1

   * - detailed placement
     - WNS (ns)
     - TNS (ns)
     - worst functional endpoint (ns)
   * - electrical repair only
     - -2.528
     - -170.3
     - ``u_residual.residual[23]``, -1.093
   * - with setup repair
     - -1.765
     - -6.4
     - ``u_residual.residual[5]``, +0.041

Extraction rules
----------------

The first runs estimated wires with the kit's corner rules made from the
layout editor's extraction. On one placed database they read three to four
times the wire load of the kit's pattern rules, which sign-off extracts
with:

.. list-table::
   :header-rows: 1

   * - rules
     - WNS (ns)
     - TNS (ns)
   * - corner rules, maximum
     - -4.36
     - -448.0
   * - corner rules, nominal
     - -3.51
     - -338.4
   * - pattern rules
     - -1.65
     - -6.1

The flow now uses the pattern rules at every corner. The tables earlier in
this record still rest on the corner rules, so they read pessimistic.

Tie cells
---------

The first runs gave each tied pin its own tie cell at the floorplan, which
put 9,000 tie cells into global placement. Electrical repair merged them
again afterwards, so the split was dropped and repair now buffers the tie
nets.

Power grid
----------

The first grid put the Metal5 straps on a 50 um pitch. Some of them then
lay over Metal1 rails of the other net and cut those rails' via stacks to
TopMetal1, which the grid generator could not repair. The straps now sit
between two rails on a pitch of 14 rows, and both nets pass the grid's
connectivity check.

Scan and floorplan checks
-------------------------

8,643 flops were swapped for scan flops and 703 clock gates had their test
enable joined to ``scan_en``. The four chains hold 2,160 or 2,161 flops
each and end on lockup latches. ``make check-floorplan`` passes its 32
checks on the placed slice, with a utilization of 0.537 after repair. On a
copy of the DEF with the offset table turned to R90, it fails as it should:

::

   FAIL  orientation u_front/u_offset_table.u_sram.u_macro: R90
   FAIL  offset table in MX: R90
   FAIL  halo keep-outs: 1567 cells within 40.0 um of a macro, such as _0552_
   check_floorplan: 32 checks, 3 failed

The check of unconstrained endpoints stopped a run once when it sat after
global placement, where every scan data pin is still open (8,656
endpoints). It now runs after the stitch and after detailed placement.

Sign-off's early check
----------------------

``make signoff-early-slice`` runs sign-off's early check on the placed DEF:
lock, exceptions, constrained and sdc pass (39,148 timed endpoints, 4
exceptions), and placement is not applicable, since the kit needs no taps.

Equivalence
-----------

A single proof of the placed netlist against the RTL ended without an answer
after its 1,500 s budget, on 32 bits of one product that timing repair had
rebuilt:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 32 compare points are not decided

The check is now two proofs, the RTL against the synthesized netlist with
the hints of synthesis, and that netlist against the placed one. Both hold
``scan_en`` at 0 and leave out the scan outputs. On the final run both end
``EQUIVALENT (exit 0)``.

Run times
---------

With 6 threads, synthesis takes about 2 minutes (about 120 s of CPU). The
placement stages take about 5 s up to the grid, 20 s for global placement,
1 s for the stitch and 30 s for repair and detailed placement. The two
equivalence proofs take 1 to 2 minutes each.

slice_place_2: scan_out budget
------------------------------

The functional budget of ``scan_out`` now allows for the falling-edge
lockup latch: 1.5 ns at the slice and 1.0 ns at the top's pins, where it was
4.5 and 2.0 ns. The rerun from synthesis meets every endpoint after detailed
placement:

.. list-table::
   :header-rows: 1

   * - stage
     - slice_place_1 WNS (ns)
     - slice_place_2 WNS (ns)
   * - global placement
     - -0.176
     - -0.176
   * - detailed placement
     - -1.569
     - +0.306

::

   u_seeder/plan_window[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.949    6.643    0.306 (MET)

The grid stage also stops now when any instance's supply pin has no net. On
a copy of the grid database with one cell's ground pin disconnected it
fails as it should:

::

   bad database fails: 1 supply pins unconnected: {g_lane\[0\].u_lane/_18585_/VSS}

Not run or not passing
----------------------

The clock tree was tried once on the
placed slice (insertion 1.50 ns against the 1.5 ns target, 0.21 ns of skew
in the tree builder's own report), but it is not yet a stage of the flow.
Routing and sign-off were not run here, and the slack figures rest on
placement estimates of the wires. The tree, routing and sign-off followed
in the run records Slice clock tree and routing and Sign-off runs.
