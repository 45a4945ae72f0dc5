Sign-off runs
=============

Release 1.1 pass
----------------

Run ``make_signoff_4`` is ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone at commit 3be47a6, the top with the AXI clock divided at the
root (``top_route_22``) over the unchanged slice (``slice_route_7``, the same
DEF as ``slice_route_6``). Both levels ended ``SIGNOFF PASS``:
``signoff_bxid_slice_8`` with 29 checks passed and ``signoff_bxid_9`` with
30, the top's DRC with both rule sets. Every project step passed ("all steps
passed"): ``scan_shift_5``, ``flat_timing_8``, ``clock_report_8``,
``layout_figures_5``, ``ir_share_5``, ``rule_spacing_6``, the proofs
``eq_6`` and the envelope runs ``envelope_9`` and ``envelope_10``. Excerpts
stand in ``runs/signoff_bxid_slice.txt`` and ``runs/signoff_bxid.txt``, and
the recorded figures in ``runs/signoff.csv``. ``make handoff`` then passed
its 14 checks (``handoff_7``), the largest port difference 5.9 ps, and
``make release`` ended ``SIGNOFF PASS`` at both levels:
``release_bxid_slice_3`` with 30 checks and ``release_bxid_3`` with 31, the
record check within 2% of runs/signoff.csv and the pending list holding
only the ``tool:`` row of the clock rule spacing. Their output stands in
``runs/release_bxid_slice.txt`` and ``runs/release_bxid.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, ``signoff_bxid_slice_8``
     - top, ``signoff_bxid_9``
     - top in release 1.0, ``signoff_bxid_6``
   * - setup slack, worst of every corner and mode
     - +0.166 ns
     - +0.458 ns
     - +0.288 ns
   * - hold slack, worst
     - +0.072 ns
     - +0.118 ns
     - +0.087 ns
   * - cells by the command's count (from synthesis)
     - 60,548 (62,467)
     - 13,884 (15,260)
     - 13,884 (15,260)
   * - standard-cell area
     - 1,178,622 um2
     - 468,776 um2
     - 476,289 um2
   * - wire length
     - 3,766,072 um
     - 3,203,885 um
     - 3,254,588 um
   * - static IR drop
     - 0.050%
     - 0.149%
     - 0.113%
   * - power, workload
     - 34.7 mW
     - 165.8 mW
     - 165.9 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The first clean-clone run of release 1.1, ``make_signoff_3`` at ad5328c on
``top_route_20``, also ended ``SIGNOFF PASS`` at both levels
(``signoff_bxid_slice_6``, 29 checks; ``signoff_bxid_7``, 30 checks, setup
+0.224 ns and hold +0.130 ns) with every project step passing, and its
release runs passed too (``release_bxid_slice_2``, ``release_bxid_2``), the
pending list holding the ``tool:`` row of the clock rule spacing. Its
hand-off failed the port check at ``scan_in[16]`` (``handoff_5``), which the
run record Top routing follows to its fix.

Release 1.0 pass
----------------


Run ``make_signoff_2`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone at commit e54d98c. It rebuilt both levels from the netlists to GDS and
ran the sign-off command on each with ``--record -j 8``: the slice
(``signoff/bxid_slice.toml``) on the layout of ``slice_route_6``, then the top
(``signoff/bxid.toml``) on ``top_route_18`` with the slice's views and GDS.
Each run covers both modes (func and shift) at the slow, typical and fast
corners. Both ended ``SIGNOFF PASS``: ``signoff_bxid_slice_5`` with 29 checks
passed in 35 minutes and ``signoff_bxid_6`` with 30 checks
passed in 27 minutes, the top's DRC with both rule sets. The
layouts are the same, bit for bit, as those built on the working copy before
it (``signoff_bxid_slice_4``, ``signoff_bxid_5``). Excerpts of the output
stand in ``runs/signoff_bxid_slice.txt`` and ``runs/signoff_bxid.txt``, and
the recorded figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, ``signoff_bxid_slice_5``
     - top, ``signoff_bxid_6``
   * - setup slack, worst of every corner and mode
     - +0.166 ns (func, slow)
     - +0.288 ns (func, slow)
   * - hold slack, worst
     - +0.072 ns (func and shift, fast)
     - +0.087 ns (shift, fast)
   * - cells by the command's count (from synthesis)
     - 60,548 (62,467)
     - 13,884 (15,260)
   * - die area (goal)
     - 2,502,326 um2 (at most 2,502,327)
     - 12,949,634 um2 (at most 12,949,635)
   * - standard-cell area
     - 1,178,622 um2
     - 476,289 um2
   * - wire length
     - 3,766,072 um
     - 3,254,588 um
   * - DRC
     - no marker, main and extra rule sets; density not checked
     - no marker, main and extra rule sets; density not checked
   * - LVS
     - pass (the kit's SRAMs as black boxes)
     - pass (the slice as a black box)
   * - static IR drop
     - 0.050% (0.60 mV)
     - 0.113% (1.36 mV)
   * - power, workload
     - 34.7 mW
     - 165.9 mW (138.9 mW in the four slices)
   * - coverage, lines and branches
     - 100%, 99.78%
     - 100%, 99.85%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20

The slice's RTL comparison passes with 1,051 of its 26,379 compare points on
20,000 random cycles instead of a proof (the fit lanes' moment products and
the offset table's data bit 15); the project's own proofs are complete
(``eq_4``). The surviving mutants are argued in the record Mutant survivors
of the testbench.

Release runs
~~~~~~~~~~~~

``make release`` followed ``make signoff`` and ``make handoff`` in the same
clone. It ran the command with ``--release`` on both levels, which allows
nothing open and holds the main figures to within 2% of runs/signoff.csv:
``release_bxid_slice_1`` ended ``SIGNOFF PASS`` with 30 checks and
``release_bxid_1`` with 31, the record check included. The output of
release 1.1's runs now stands in ``runs/release_bxid_slice.txt`` and
``runs/release_bxid.txt``.

Release 1.0 rebuilt (rebuild_1_0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To show that release 1.0 still builds from its commit, a clean clone at
4ade42d built both levels (``make gds-top abstract-slice``) and ran the
sign-off of each level (``make signoff-slice signoff-top``, six threads).
That commit differs from release 1.0's e54d98c only in documents and in
the envelope runs that it appends to ``make signoff``, so its layout and
sign-off inputs are those of release 1.0. The routed DEFs of both levels
came out byte for byte as in ``slice_route_7`` and ``top_route_19``, and
both runs ended as ``make_signoff_2`` did:

::

   SIGNOFF PASS bxid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bxid: 31 passed; not applicable: frozen, rebuilt, faults
   setup_slack_ns=0.16625 (slice), 0.28773 (top)

Fixes between the first and the final pass
-------------------------------------------

The slice's other-drop count changed after the first pass (specification,
section Error handling), so both levels were built again from a clean clone
at that commit. Its sign-off runs, ``signoff_bxid_slice_3`` on
``slice_route_5`` and ``signoff_bxid_4`` on ``top_route_17``, failed four
checks between them. Each was fixed at its cause, and the trial runs
``signoff_bxid_slice_4`` (``slice_route_6``) and ``signoff_bxid_5``
(``top_route_18``) on the fixed scripts passed them.

Electrical (slice)
~~~~~~~~~~~~~~~~~~

::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
     u_front/g_buffer[1].u_hit_buffer.u_sram.u_macro/A_DIN[1] 0.6392 ns (at most 0.5952)

The pin's driver is an ``sg13g2_xnor2_1``. The flow's own timer
read 0.593 ns there on the extracted wires, just under the limit, but the
sign-off corner loads the wires 12% above the extraction rules' nominal
figure. The slice had no repair after detailed routing. The top's
electrical ECO now lives in the flow library and runs on the slice as stage
``11_1_eco``, with margins of 15% on slew and load. Repair alone could not
help, because the xnor2 has no stronger size (``RSZ-9430``), so the stage
also puts a ``sg13g2_buf_4`` beside any macro input still over the target.
On a trial build of the unpacked RTL it buffered two SRAM data pins (0.593
and 0.542 ns) and routed them with no violation. On ``slice_route_6``, whose
placement moved with the packed arrays below, it found nothing over its
targets, and ``signoff_bxid_slice_4`` and ``signoff_bxid_slice_5`` passed all
19 electrical items.

RTL comparison (slice)
~~~~~~~~~~~~~~~~~~~~~~

::

   fail registers: 103 of 8387 registers' next states differ from the RTL:
     u_front.u_hit_ingest.g_path[0].s3_offset[0], ...
   note: 73 registers of the RTL have no partner: u_front.u_offset_table.writeback_pending[1], ...
   note: 73 registers of the final netlist have no partner: u_front.u_offset_table.op_decode[0][0], ...

Every difference came through the offset table's per-port registers, which
were unpacked arrays in the RTL. On this netlist the command read the RTL a
second time with its own optimisation, and that read names the arrays'
bits differently from the netlist, so none of them found a partner. The
netlists were not at fault: the project's proof of the synthesized slice
against the same RTL passed with 1,012 of 1,012 compare points, and the
command's own ``equiv`` check of the final netlist against the synthesized
one passed. The same check on the layout of ``slice_route_4`` and its RTL
still passed. As packed arrays the registers keep one name in every read;
with that change alone the check passed in 478 s, with 1,051 of 26,379
compare points on random cycles as before.

Setup (top)
~~~~~~~~~~~

::

   fail setup/func/slow_1p08V_125C: -0.39568 ns (at least 0),
     u_pair_link/u_link/out_valid$_DFFE_PN0P_/Q to u_segment_merge/u_pair_arrival/skid_data[5]$_DFFE_PP_/D;
     7 of 7929 endpoints miss, by 1.984 ns in all

The path runs down the east lane from the pair link to the merger's
arrival skid, through 13 repeaters and a chain of ``inv_1`` cells that
repair had left on nets of up to 116 fF. The flow itself ended 0.123 ns
short on it, and sign-off's heavier wires added the rest. The top's ECO
stage now also repairs setup on the extracted wires, with 0.4 ns in hand,
and reroutes only the nets of resized and new cells. On a trial build on
older slice views it repaired 16 endpoints and rerouted 17 nets. On
``top_route_18`` it repaired the 5 endpoints inside its margin by resizing 2
cells and rerouted 7 nets, and the flow ends at +0.435 ns.

Global route (top)
~~~~~~~~~~~~~~~~~~

With the fixed slice's views, the top's global route stopped on one track
of overflow::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Error: run_stage.tcl, 12 global route overflows by 1 tracks

The edge lies on Metal1 at (3,449 um, 122 um), where the east lane turns
north past slice 1's corner and its repeaters' pins crowd the lowest layer.
Given 100 extra iterations, the router stopped after 31 on the same single
edge, and a lower Metal1 adjustment over the whole die (0.75 for 0.8) moved the
overflow to two other edges. A region adjustment of 0.6 on Metal1 within
50 um of that corner routes with no overflow, and the top flow ends with
+0.435 ns setup and +0.133 ns hold.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_bxid_slice_3``, ``signoff_bxid_4``
     - ``signoff_bxid_slice_4``, ``signoff_bxid_5``
   * - slice electrical
     - 17 of 19, SRAM data pin 0.639 ns for 0.595
     - 19 of 19
   * - slice RTL comparison
     - 4 of 6, 73 registers without a partner
     - 7 of 7
   * - slice size
     - failed on the stale ``bxid_slice:size`` pending row
     - 2 of 2, the row removed
   * - top setup, func, slow
     - -0.396 ns, 7 endpoints
     - +0.288 ns
   * - top levels
     - failed behind the slice
     - passed once the slice's run passed (``signoff_bxid_slice_5``)

The two trial runs failed only their record check, because runs/signoff.csv
still held the first pass's figures (slice power 34.7 mW against 35.7 mW,
top setup +0.288 ns against +0.136 ns), and the top's levels check followed
the slice's verdict. The final pass wrote the figures anew with
``--record``.

First full pass
---------------

Both levels ran the sign-off command in full on the frozen RTL and the
final testbench: the slice (``signoff/bxid_slice.toml``) on the layout of
``slice_route_4``, then the top (``signoff/bxid.toml``) on
``top_route_16`` with the slice's views and GDS. Each run covers both modes
(func and shift) at the slow, typical and fast corners, with ``--record
-j 8``. In the run table they are ``signoff_bxid_slice_2`` and
``signoff_bxid_3`` (the top's run again with both DRC rule sets, after
``signoff_bxid_2`` with the main set alone); the command's output folders are
``build/signoff/bxid_slice`` and ``build/signoff/bxid``. Excerpts of their
output stand in ``runs/signoff_bxid_slice.txt`` and
``runs/signoff_bxid.txt``.

Slice
~~~~~

Run ``signoff_bxid_slice_2`` ended ``SIGNOFF OPEN`` (27 checks passed, in
26 minutes). Every check passed except the cell count (60,635 cells by the
command's count against the 54,000 that the limit of 36,000 allowed). The
planned size has since been corrected to about 60,000 cells, with a limit of
120,000 (the specification's Size section), and the row has left the
pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every corner and mode
     - +0.171 ns (func, slow)
   * - hold slack, worst
     - +0.054 ns (func, fast)
   * - cells (logic, by the command's count)
     - 60,635
   * - standard-cell area
     - 1,179,280 um2
   * - wire length
     - 3,728,080 um
   * - DRC
     - 862 rules (main and extra rule sets), no marker; density not checked
   * - LVS
     - pass (the kit's SRAMs as black boxes)
   * - static IR drop
     - 0.053% on VDD (0.64 mV), 0.034% on VSS
   * - power, workload
     - 35.7 mW
   * - coverage, lines and branches
     - 100% (1,222 of 1,222), 99.56% (452 of 454)
   * - mutants, all and control
     - 29 of 30, 19 of 20

The RTL comparison passes, but 1,050 of its 26,417 compare points rest on
20,000 random cycles instead of a proof: the fit lanes' moment products and
the offset table's data bit 15. The two surviving mutants (slice 5 and 91)
are argued in the record Mutant survivors of the testbench to change no output of the chip.

Top
~~~

Run ``signoff_bxid_3`` took the top's layout with the slice as a hardened
block (its LEF, one Liberty per corner and its GDS) and ended ``SIGNOFF
OPEN`` (29 checks passed, in 24 minutes, DRC the longest at 1,404 s). Its
only open check is levels, which is open because the slice's run is open on
its cell count. Run ``signoff_bxid_2`` before it, with the main rule set
alone, gave the same result and the same figures in 19 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst, with the slices as their views
     - +0.136 ns (func, slow)
   * - hold slack, worst
     - +0.083 ns (shift, fast)
   * - cells (top logic, by the command's count)
     - 13,884 of 30,000 allowed (15,260 from synthesis)
   * - standard-cell area
     - 475,037 um2
   * - wire length
     - 3,252,700 um
   * - DRC
     - 862 rules (main and extra rule sets), no marker, the slices as black
       boxes clean by their own run; density not checked
   * - LVS
     - pass, 165,323 instances, 25,699 nets, 299 ports compared
   * - static IR drop (the top's own grid)
     - 0.107% on VDD (1.28 mV), 0.10% on VSS
   * - power, workload
     - 169.7 mW
   * - coverage, lines and branches
     - 100% (1,711 of 1,711), 99.70% (658 of 660)
   * - mutants, all and control
     - 30 of 30, 18 of 20

Electrical, slack, clocks, constraints, crossings, equivalence, RTL
comparison, gate simulation and the layout checks passed. The extra rule
set had been left out of the top's runs (``[decks] extra_rules = false``),
since on ``top_route_13`` one of its decks had not ended after two hours.
On ``top_route_16`` a run of the DRC alone with both sets and four times the
default time-outs passed in 1,282 s (``top_drc_extra``), so the
configuration now runs both sets with ``patience = 4``, and
``signoff_bxid_3`` is the full run with it. The command does not check
density at either level; it is left to the chip's fill. The two surviving mutants
of the top (91 and 110) are argued in the record Mutant survivors of the testbench.

make signoff from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``make_signoff_1``: ``make signoff`` in a fresh clone at the commit
that added the ECO records, before the routed-level proofs and before the
top's extra DRC rules, with an empty home folder and twelve proof threads.
It rebuilt both levels to GDS, ran both sign-off runs (slice ``SIGNOFF
OPEN`` on size, top ``SIGNOFF OPEN`` on levels, every figure the same as
in ``runs/signoff.csv``, 19 of 19 recorded figures compared equal at the
top) and every measurement, and ended ``all steps passed`` after 43 min 49 s.
The routed-level proofs and the top's run with both rule sets came later
and were run in the working tree only (``eq_3``, ``signoff_bxid_3``).

Run on top_route_15, before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full run on ``top_route_15`` failed its electrical check at the
slow corner, in func and shift::

   u_segment_merge/max_length18010/X: 319.2 fF against 300 fF

Every other check that it finished passed, DRC and LVS included. The ECO
stage that followed is described in the record Top routing. On its
database, ``--only electrical,slack,clocks,routing,antenna`` passed all
five groups (setup +0.136 ns, hold +0.083 ns) before the full run above.

Runs on top_route_13
~~~~~~~~~~~~~~~~~~~~

The full run on ``top_route_13`` ended ``SIGNOFF OPEN`` with 29 checks
passed, DRC included (three decks of the main set, no marker, 910 s), and
levels open. Timing read setup +0.113 ns and hold +0.013 ns (shift, fast).
Its flat timing missed hold in shift and capture (record Measurements across the levels),
and the divider flop was on no chain, which led to ``top_route_14`` and 15.

Earlier runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - state
     - result
   * - ``slice_1``, ``slice_2``
     - slice_route_2
     - the command cannot read the layout tool's database (a newer
       schema), so the slice is given as DEF; the final netlist then failed
       to read because a lockup tie and its net shared a name
   * - ``slice_3``
     - slice_route_3
     - structure failed on the lockup latches and two unread inputs,
       electrical on 281 unbuffered ports, the RTL comparison on 192
       segment-queue bits named differently; 42 of 42 slack items passed
   * - first full ``bxid_slice``
     - slice_route_4
     - FAIL on the missing record row alone (27 passed, size open); DRC,
       LVS, IR and timing passed
   * - ``top_1``
     - top_route_13 before the tie fix
     - the final netlist failed to read (lockup tie and net of one name)
   * - first full ``bxid``
     - top_route_13
     - structure (lockup latches, reserved hit bits) and crossings (the two
       reset pins) asked for entries; DRC flagged one Metal2 area, caused
       by via cells drawn twice in the GDS merge
   * - ``top_check``
     - top_route_13
     - structure and crossings pass with the entries

Release 1.2 pass (make_signoff_7)
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0438594 rebuilt
both levels, the slice byte for byte as ``slice_route_7`` and the top as
``top_route_45``, and ended ``SIGNOFF PASS`` for the slice
(``signoff_bxid_slice_9``, 29 checks) and the top (``signoff_bxid_10``, 30
checks), with "all steps passed" for the project's own steps. The top's
setup reads +0.128 ns at slow, on the path from ``axi_rst_n`` to the
divider's reset synchroniser at the root, against +0.458 ns in release 1.1,
and hold +0.131 ns. ``make handoff`` then passed 13 of 14 checks
(``handoff_8``, the port check open on ``scan_en``, run record Hand-off),
and ``make release`` ended ``SIGNOFF PASS`` for both levels
(``release_bxid_slice_4``, 30 checks; ``release_bxid_4``, 31 checks).
Excerpts stood in runs/signoff_bxid_slice.txt, runs/signoff_bxid.txt,
runs/release_bxid_slice.txt and runs/release_bxid.txt until release 1.3
(commit a90a7f3 holds them). Two earlier clean
clone runs were stopped before they ended, ``make_signoff_5`` when the
ECO's slew margin came and ``make_signoff_6`` when the channel branch's
antenna fix came.

Release 1.3 pass (make_signoff_8)
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 62df8af took
66 minutes. It rebuilt the slice byte for byte as in release 1.2
(``slice_route_7``) and the top as ``top_route_46`` (its GDS equal to the
working copy's, sha256 b62187b0...), and ended ``SIGNOFF PASS`` for the
slice (``signoff_bxid_slice_10``, 29 checks) and the top
(``signoff_bxid_11``, 30 checks), with "all steps passed" for the project's
own steps. The top's setup reads +0.147 ns at slow, again on the path from
``axi_rst_n`` to the divider's reset synchroniser at the root, and hold
+0.145 ns at fast, from the divider flop to its lockup latch. The sign-off
routing check notes again that nets with a non-default rule were held to
the LEF's spacing (pending row ``clock_rule_spacing``). ``make handoff``
then passed all 14 checks (``handoff_9``), and ``make release`` ended
``SIGNOFF PASS`` for both levels (``release_bxid_slice_5``, 30 checks;
``release_bxid_5``, 31 checks) in 25 minutes. The excerpts in
runs/signoff_bxid_slice.txt, runs/signoff_bxid.txt,
runs/release_bxid_slice.txt and runs/release_bxid.txt are now those of
release 1.3.

Release 1.4 pass (make_signoff_10)
----------------------------------

Both configurations now name the slow, typical and fast corners with the
kit's standard-cell Liberty in libs.ref (specification, section Sign-off
corners and parasitics). On release 1.3's layouts sign-off's timing alone
then failed the slice by 0.124 ns at func/slow on two moment-sum endpoints
and passed the top at +0.079 ns (``kit_timing_slice_1``,
``kit_timing_top_1``). A first clean clone at 47aab06 (``make_signoff_9``)
passed the slice and was stopped at the top once the clock rule spacing
had failed in the working copy (``rule_spacing_9``).

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 50821f2 took
54 minutes. It rebuilt both layouts byte for byte as in the working copy
(``slice_route_8``, ``top_route_56``; top GDS sha256 37c866d7...) and ended
``SIGNOFF PASS`` for the slice (``signoff_bxid_slice_11``, 29 checks: setup
+0.067 ns at func/slow, hold +0.040 ns at fast) and the top
(``signoff_bxid_12``, 30 checks: setup +0.430 ns, hold +0.100 ns). The
corners check notes that the kit's pattern rules are nominal only and
that max and min RC are its capacitance times 1.12 and 0.88. The routing
check notes again that nets with a non-default rule were held to the LEF's
spacing (pending row ``clock_rule_spacing``). Of the project's own steps
every one passed but ``path-agreement`` (``path_agreement_2``, one path of
ten 66.4 ps apart, pending row ``path_agreement_port_budgets``), so the run
ended "failed: path-agreement". ``make handoff`` then passed all 14 checks
at 022a76b (``handoff_10``), and ``make release`` ended ``SIGNOFF PASS`` for
both levels (``release_bxid_slice_6``, 30 checks; ``release_bxid_6``,
31 checks). The excerpts in runs/signoff_bxid_slice.txt,
runs/signoff_bxid.txt, runs/release_bxid_slice.txt and
runs/release_bxid.txt are now those of release 1.4.

Release 1.4 as built (make_signoff_13)
--------------------------------------

Release 1.4's first candidate (commit 50821f2) ended "failed:
path-agreement". Three clean clones followed. ``make_signoff_11`` (at
e3873b1) passed the slice and was stopped at the top once
``top_timing_61`` had failed in the working copy. ``make_signoff_12`` (at
c44b176) passed both levels, but the kit's antenna deck then marked one
scan link on its GDS (``antenna_strict_11``), and the agreement check
stopped because sign-off's setup report no longer held a path from
``axi_rst_n`` (run record Measurements, section Release 1.4: port budgets
and estimates at sign-off's corners).

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 6fb7a49 took
77 minutes, with the antenna decks and a CI rehearsal running beside it.
It rebuilt both layouts byte for byte as in the working copy
(``slice_route_9``, ``top_route_70``; top GDS sha256 484fa234...) and ended
``SIGNOFF PASS`` for the slice (``signoff_bxid_slice_12``, 29 checks: setup
+0.141 ns at func/slow, hold +0.096 ns at fast) and the top
(``signoff_bxid_13``, 30 checks: setup +0.579 ns, hold +0.132 ns), and
"all steps passed" for the project's own steps. The routing check notes
again that nets with a non-default rule were held to the LEF's spacing
(pending row ``clock_rule_spacing``, tried again on this release; ``make rule-spacing`` passes, ``rule_spacing_15``). ``make
handoff`` first stopped in the port check, whose view session did not know
the constraints' new way of counting budgets; with that read at 6e7d9df
it passed all 14 checks (``handoff_11``). ``make release`` then ran both
release runs (``release_bxid_slice_7``, ``release_bxid_7``). The excerpts
in runs/signoff_bxid_slice.txt, runs/signoff_bxid.txt,
runs/release_bxid_slice.txt and runs/release_bxid.txt are now those of
release 1.4 as built.

Release 1.5 (make_signoff_14, make_signoff_15)
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 2bb4dba
(``make_signoff_14``) rebuilt both levels with the spare islands and decaps,
byte for byte as ``slice_route_10`` and ``top_route_71`` in the working
copy, and ended ``SIGNOFF PASS`` at both levels (slice setup +0.076 ns,
hold +0.095 ns; top +0.327 ns and +0.120 ns), with DRC and LVS clean with
the decaps in. It ended "failed: rule-spacing": the top's clock trunk came
3.999 um from a strap's corner against its rule's 4.000 um
(``rule_spacing_16``, run record Top and slice routing, section Release
1.5: spare islands and decaps). Every other step passed, the spare report
among them. Three sign-off runs side by side (the clone's and two in the
working copy) ran the machine out of memory during that run, and the
kernel ended four DRC and sign-off processes, among them the working
copy's slice sign-off. The clone's runs ended as above. Only one sign-off
run has run at a time since.

With TopMetal2 closed west of the straps (b2cd1ef), the clean clone of
fc4dde3 (``make_signoff_15``) rebuilt the slice as before and the top as
``top_route_72`` (top GDS sha256 c3c4b4dc...) and ended ``SIGNOFF PASS``
for the slice (``signoff_bxid_slice_14``, 29 checks: setup +0.076 ns at
func/slow, hold +0.095 ns at fast) and the top (``signoff_bxid_15``, 30
checks: setup +0.329 ns, hold +0.122 ns), and "all steps passed". The
routing check notes again that nets with a non-default rule were held to
the LEF's spacing (pending row ``clock_rule_spacing``, tried again;
``make rule-spacing`` passes, ``rule_spacing_17``). Both antenna decks give
no marker on the same GDS (``antenna_strict_13``, 47 minutes each, run
side by side on the working copy's byte-identical GDS). ``make handoff``
passed all 16 checks (``handoff_12``), and ``make release`` ended ``SIGNOFF PASS`` at both levels (``release_bxid_slice_8``, 30 checks; ``release_bxid_8``, 31 checks).
The excerpts in runs/signoff_bxid_slice.txt, runs/signoff_bxid.txt,
runs/release_bxid_slice.txt, runs/release_bxid.txt and runs/worst_paths.txt
are those of release 1.5.

Release 1.6 (make_signoff_16)
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 94c093c
(``make_signoff_16``) rebuilt both levels from release 1.6's RTL. The
slice's run (``signoff_bxid_slice_15``) passed 28 checks, with setup
+0.236 ns at func/slow, hold +0.042 ns at fast, 38.74 mW, DRC and LVS
clean, and failed the RTL comparison:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3728 s
           fail registers: 1407 of 10424 registers' next states differ from the RTL: u_front.u_hit_ingest.g_path[0].count[0], ...
           fail macros: 4 of 796 macro inputs differ from the RTL: u_front.u_offset_table.u_sram.u_macro/A_MEN, ...

Every differing register belongs to the two ingest queues or is fed by
them. A queue has 17 entries behind 5-bit pointers, and the comparison
starts both designs from the same arbitrary state, so it also compares
states with a pointer past the last entry, which reset and operation never
reach and where the RTL's accesses and synthesis's decode differ. The
project's proof of the synthesized slice against the RTL passes
(``equivalence-slice-rtl`` in ``ci18``). With the queues' registers under
``[[retimed]]`` the comparison alone passes, 1,068 of 32,270 compare points
resting on random cycles (``slice_rtl_1``, 587 s). A whole slice run with
that configuration was not made, and the run records no figures to
runs/signoff.csv. A 16-entry queue would avoid the unreachable states, at
the cost of one entry of the room flag's margin.

The top's run (``signoff_bxid_16``) had passed every check that had ended
when this record was written (lock to routing, with the routing check's
note on non-default rules again, pending row ``clock_rule_spacing``). Its
DRC, mutants, levels and goals had not ended; its levels check reads the
slice's failed run and its goal reads the throughput figure 8.08 against
8.0. The project's steps after the two runs, ``make handoff`` and the
release runs were not run on release 1.6.

Release 1.7 (make_signoff_17)
-----------------------------

Release 1.7 adds one RTL change to release 1.6: the seeder's evaluation
stages hold on a full candidate queue in place of its candidate credits
(29f719a, design review row F7). ``make signoff SIGNOFF_FLAGS=--record`` on
a clean clone of 29f719a (``make_signoff_17``, 3 h) rebuilt both levels
from synthesis, with the same slice DEF and top GDS (sha256 82ab072b...)
as the working copy's build, and ended "all steps passed":

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3959 s
   PASS  drc          3 of 3 items passed, 5637 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bxid_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3640 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bxid: 30 passed; not applicable: frozen, rebuilt, faults, record

With the 17-entry ingest queues under ``[[retimed]]`` the slice's RTL
comparison passes inside the whole run, with 1,091 of 32,269 compare points
on random cycles. The throughput goal reads 8.00 against at most 8.0 at
both levels. The routing check of each level notes again that nets with a
non-default rule were held to the LEF's spacing (pending row
``clock_rule_spacing``), and ``make rule-spacing`` passes
(``rule_spacing_18``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (``signoff_bxid_slice_15``, ``signoff_bxid_16``)
     - release 1.7 (``signoff_bxid_slice_16``, ``signoff_bxid_17``)
   * - slice setup, func slow (ns)
     - +0.236
     - +0.147
   * - slice hold, fast (ns)
     - +0.042
     - +0.093
   * - top setup, func slow (ns)
     - not written (the run had not ended)
     - +0.399
   * - top hold, fast (ns)
     - not written
     - +0.138
   * - slice cells, synthesis and sign-off count
     - 69,539 and 66,835
     - 69,532 and 67,125
   * - slice clock gates from synthesis
     - 1,003
     - 1,109
   * - slice power at typical, workload (mW)
     - 38.74 (clock 17.80)
     - 42.65 (clock 21.86)
   * - slice IR drop in sign-off
     - 0.159%
     - 0.181%
   * - ``bench_fit_interval_cycles``
     - 8.08
     - 8.00

The seeder's four stages now load only while they advance, so synthesis
gives their registers 106 more clock gates, and the slice's clock power
rises by 4 mW at typical. The requirements set no power bound. The slice's
worst setup path moved to a register write's clock gate in the register
block (``cfg_req_valid`` to ``u_regs/clockgate$_16/GATE``, +0.147 ns), and
the seeder's paths are not among the worst.

``make handoff`` passed all 16 checks in the same clone, brought to 508eea1
(``handoff_13``, 7 minutes): every view reads back, each level's standalone
constraints give every port sign-off's slack within 0.1 ps, and the top's
views give every port's slack within 8.4 ps of flat timing. The two runs
of ``make release`` were then started side by side there, each with its
own output folder, and both ended ``SIGNOFF PASS``
(``release_bxid_slice_9``, 30 checks, record 20 of 20, 62 minutes;
``release_bxid_9``, 31 checks, record 21 of 21, 33 minutes). Both ran with
the ``drops`` run's new test, and their mutants leave the survivors of
``make_signoff_17``. Both antenna decks give no marker on the top's GDS
(``antenna_strict_14``, 71 and 73 minutes side by side on the working
copy's byte-identical GDS). The excerpts in runs/signoff_bxid_slice.txt,
runs/signoff_bxid.txt, runs/release_bxid_slice.txt, runs/release_bxid.txt
and runs/worst_paths.txt are those of release 1.7.

Release 1.8 (make_signoff_18)
-----------------------------

Release 1.8 changes the top's crossing pipeline and the slice's ingest
(design review rows F8 and F9), adds a second ECO round to the slice's
flow, and extends three testbench runs. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 6bba403 (``make_signoff_18``,
1 h 46 min) rebuilt both levels from synthesis, with the same slice and top
GDS (sha256 c487ecb5... and 46d2245e...) as the working copy's build, and
ended "all steps passed":

.. code-block:: text

   PASS  slack        42 of 42 items passed, 345 s
   PASS  rtl          7 of 7 items passed, 2863 s
   PASS  drc          3 of 3 items passed, 3569 s
   SIGNOFF PASS bxid_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2512 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bxid: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's RTL comparison passes with the 18-entry ingest queues under
``[[retimed]]``, with 1,067 of 32,902 compare points on random cycles. The
routing check of each level notes again that nets with a non-default rule
were held to the LEF's spacing (pending row ``clock_rule_spacing``), and
``make rule-spacing`` passes (``rule_spacing_19``). A first start of the
run at 0d6e00b was stopped in the slice's sign-off when the testbench
gained the wrap and restart rounds, and the run above began anew on the
same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (``signoff_bxid_slice_16``, ``signoff_bxid_17``)
     - release 1.8 (``signoff_bxid_slice_17``, ``signoff_bxid_18``)
   * - slice setup, func slow (ns)
     - +0.147
     - +0.186
   * - slice hold, fast (ns)
     - +0.093
     - +0.095
   * - top setup, func slow (ns)
     - +0.399
     - +0.209
   * - top hold, fast (ns)
     - +0.138
     - +0.108
   * - slice cells, synthesis and sign-off count
     - 69,532 and 67,125
     - 70,094 and 67,347
   * - top cells, synthesis
     - 11,914
     - 12,128
   * - slice power at typical, workload (mW)
     - 42.65
     - 42.17
   * - block power at typical, workload (mW)
     - 194.57
     - 192.95
   * - slice IR drop in sign-off
     - 0.181%
     - 0.182%
   * - ``bench_latency_cycles``, ``bench_fit_interval_cycles``
     - 82, 8.00
     - 82, 8.00

The top's worst setup path is now a slice's scan output (``u_slice0`` to
``scan_out[2]``, +0.209 ns), and the crossing pipeline's hold and step
check are not among the worst paths. The slice's held-marker registers and
the 18th queue entry add 562 cells from synthesis.

``make handoff`` passed all 16 checks in the same clone, brought to
c599aa9, which adds the testbench's step-back round, the pictures and the
recorded figures (``handoff_14``, 4 minutes): every view reads back, each
level's standalone constraints give every port sign-off's slack within
0.1 ps, and the top's views give every port's slack within 5.7 ps of flat
timing. The two runs of ``make release`` were then started side by side
there, each with its own output folder, and both ended ``SIGNOFF PASS``
(``release_bxid_slice_10``, 30 checks, record 20 of 20, 36 minutes;
``release_bxid_10``, 31 checks, record 21 of 21, 24 minutes). Both ran with
the testbench's step-back round. The slice's mutants leave survivors 6 and
91 as before, and the top's leave 23, 91, 95, 105 and 111 (29 of 30 and 16
of 20), so the step-back round kills mutant 25 in the sign-off mutant check
as well. Both antenna decks give no marker on the top's merged GDS
(``antenna_strict_15``, 62 minutes side by side).

Release 1.9 (make_signoff_26 and make_signoff_30)
-------------------------------------------------

Release 1.9 logs the crossing numbers that come while a hit waits and
replays them after it, holds restarts back while a path lacks room, and
keeps a path's room flag low while a restart token is on its way (design
review rows F10 to F12). ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of 4dfea3e (``make_signoff_26``) rebuilt both levels from
synthesis, and the slice ended ``SIGNOFF PASS``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2726 s
   PASS  drc          3 of 3 items passed, 3242 s
   SIGNOFF PASS bxid_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its top steps failed, because a second ``make`` started by hand in the same
clone built the top's layout at the same time and cut an ECO round's SPEF
short (``eco1_fast.spef line 1082527, syntax error at the end of the
file``). With the top's build removed, the steps after the slice's sign-off
ran again in that clone three times, each on a later commit:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - top sign-off
     - what failed
   * - ``make_signoff_27``
     - 4dfea3e
     - ``signoff_bxid_19``, PASS, setup +0.392 ns, hold +0.132 ns
     - the spare report: the core reset's retiming flop at the clock root 791.5 um from an island (``spare_report_6``)
   * - ``make_signoff_28``
     - dcccc8a
     - ``signoff_bxid_20``, FAIL on the lock check, setup +0.328 ns, hold +0.129 ns
     - the reset check from a random start state had been changed, and it is locked
   * - ``make_signoff_29``
     - 73a6ef1
     - ``signoff_bxid_21``, FAIL, setup -0.454 ns
     - the pair link's valid through the east lane into the merge's arrival skid (``top_route_91``), and the level check, since crossing_input.sv had changed after the slice's sign-off
   * - ``make_signoff_30``
     - 6a7e791
     - ``signoff_bxid_22``, PASS, setup +0.328 ns, hold +0.129 ns
     - nothing: "all steps passed"

6a7e791 has the RTL and flow of dcccc8a, so ``make_signoff_30`` rebuilt the
top layout of ``make_signoff_28`` (``top_route_92``, the same as
``top_route_90``), and its level check holds the slice's sign-off of
4dfea3e to the current sources.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8 (``signoff_bxid_slice_17``, ``signoff_bxid_18``)
     - release 1.9 (``signoff_bxid_slice_18``, ``signoff_bxid_22``)
   * - slice setup, func slow (ns)
     - +0.186
     - +0.169
   * - slice hold, fast (ns)
     - +0.095
     - +0.060
   * - top setup, func slow (ns)
     - +0.209
     - +0.328
   * - top hold, fast (ns)
     - +0.108
     - +0.129
   * - slice cells, synthesis and sign-off count
     - 70,094 and 67,347
     - 70,395 and 67,587
   * - top cells, synthesis
     - 12,128
     - 15,305
   * - slice power at typical, workload (mW)
     - 42.17
     - 41.96
   * - block power at typical, workload (mW)
     - 192.95
     - 195.4
   * - slice IR drop in sign-off
     - 0.182%
     - 0.179%
   * - ``bench_latency_cycles``, ``bench_fit_interval_cycles``
     - 82, 8.00
     - 83, 8.00

The hit path has a second pin stage, which makes the latency 83 cycles. The
top's cells grow by the log (3,162 cells), the crossing pins (174) and the
hit gate (38), and the die keeps its side. The slice's 19th queue entry and the
room flag's restart count add 301 cells from synthesis.

Release 1.10 (make_signoff_31 and make_signoff_32)
--------------------------------------------------

Release 1.10 lets a waiting hit with no change logged behind it go on a
new hit's terms, logs a hit's last waiting slot without a cut, and writes
held markers in strides of at most 512 windows (design review rows F13 and
F14). ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 9bfe4c4
(``make_signoff_31``) rebuilt both levels from synthesis, and the slice
ended ``SIGNOFF PASS``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 694 s
   PASS  drc          3 of 3 items passed, 3911 s
   SIGNOFF PASS bxid_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top failed its slack and electrical checks on the bridge's read data,
whose second ECO buffer hung on a net round the north edge
(``signoff_bxid_23``, run record Top routing, section Release 1.10), and
the run was stopped. With a third ECO round in the top's flow (81ea03e)
and the top's build removed, the steps after the slice's sign-off ran
again in that clone (``make_signoff_32``). The top ended ``SIGNOFF PASS``
(``signoff_bxid_24``) and every project step passed but the path
agreement, which ends ``failed: path-agreement``:

.. code-block:: text

   path agreement: slice/func/slow worst_setup u_front/g_buffer[1].u_hit_buffer.u_sram.u_macro -> u_front/g_buffer[1].u_hit_buffer.word_decode[20]$_DFFE_PP_/D: sign-off 0.3513 ns, flow 0.3392 ns, -12.1 ps, differs

Both timers read the same SPEF there (the net after the path's repair
buffer is 0.109277 pF in the flow's extraction and in sign-off's). The
path's one weak stage is that buffer, a size-1 cell driving the wire to
the decoder's register at a slew of 0.79 ns, and on such a wire the two
timers' wire delays part by about 12 ps. The flow reads the path slower,
which errs on the safe side, and the other nine paths agree within 1.2 ps
(``path_agreement_14``). The miss is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.9 (``signoff_bxid_slice_18``, ``signoff_bxid_22``)
     - release 1.10 (``signoff_bxid_slice_19``, ``signoff_bxid_24``)
   * - slice setup, func slow (ns)
     - +0.169
     - +0.351
   * - slice hold, fast (ns)
     - +0.060
     - +0.069
   * - top setup, func slow (ns)
     - +0.328
     - +0.320
   * - top hold, fast (ns)
     - +0.129
     - +0.141
   * - slice cells, synthesis and sign-off count
     - 70,395 and 67,587
     - 71,599 and 68,917
   * - top cells, synthesis
     - 15,305
     - 15,320
   * - slice power at typical, workload (mW)
     - 41.96
     - 43.03
   * - block power at typical, workload (mW)
     - 195.4
     - 199.8
   * - slice IR drop in sign-off
     - 0.179%
     - 0.101%
   * - mutants, slice / top
     - 29 of 30, 19 of 20 / 29 of 30, 16 of 20
     - 28 of 30, 16 of 20 / 29 of 30, 17 of 20

The slice's mutants of ``signoff_bxid_slice_19`` ran on the testbench of
9bfe4c4. The stride rounds of 333bd91 kill three of its survivors, and on
that testbench the slice keeps 29 of 30 and 18 of 20 (``ci30``, run record
Mutants, section Release 1.10).
