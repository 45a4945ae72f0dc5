Sign-off runs
=============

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
-----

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
are argued in ``runs/mutants.rst`` to change no output of the chip.

Top
---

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
of the top (91 and 110) are argued in ``runs/mutants.rst``.

make signoff from a clean clone
-------------------------------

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
-----------------------------------

The first full run on ``top_route_15`` failed its electrical check at the
slow corner, in func and shift::

   u_segment_merge/max_length18010/X: 319.2 fF against 300 fF

Every other check that it finished passed, DRC and LVS included. The ECO
stage that followed is described in ``runs/top_routing.rst``. On its
database, ``--only electrical,slack,clocks,routing,antenna`` passed all
five groups (setup +0.136 ns, hold +0.083 ns) before the full run above.

Runs on top_route_13
--------------------

The full run on ``top_route_13`` ended ``SIGNOFF OPEN`` with 29 checks
passed, DRC included (three decks of the main set, no marker, 910 s), and
levels open. Timing read setup +0.113 ns and hold +0.013 ns (shift, fast).
Its flat timing missed hold in shift and capture (``runs/measurements.rst``),
and the divider flop was on no chain, which led to ``top_route_14`` and 15.

Earlier runs
------------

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
