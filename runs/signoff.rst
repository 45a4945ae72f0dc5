Sign-off runs
=============

Both levels ran the sign-off command in full on the frozen RTL: the slice
(``signoff/bxid_slice.toml``) on the layout of ``slice_route_4``, the top
(``signoff/bxid.toml``) on ``top_route_13`` with the slice's views and GDS.
Each run covers both modes (func and shift) at the slow, typical and fast
corners. The run names below are the command's output folders under
``build/signoff/``; excerpts of their output stand in
``runs/signoff_bxid_slice.txt`` and ``runs/signoff_bxid.txt``.

Slice
-----

Run ``bxid_slice`` ended ``SIGNOFF OPEN`` (27 checks passed). Every check passed except the cell
count, which stays open (60,635 cells by the command's count against the
54,000 that it allows).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every corner and mode
     - +0.171 ns (func, slow)
   * - hold slack, worst
     - +0.054 ns (func, fast)
   * - clock latency and skew at slow
     - 1.596 ns, 0.204 ns
   * - cells (logic, placed)
     - 60,635, 72,017
   * - utilization of the core (the command's own figure, SRAMs included)
     - 58.7%
   * - wire length
     - 3,728,084 um
   * - router violations, DRC violations
     - 0, 0
   * - static IR drop
     - 0.05% (0.64 mV)
   * - power, workload
     - 35.7 mW
   * - coverage, lines and branches
     - 100.0%, 99.56%
   * - mutants, all and control
     - 90%, 80%


The RTL comparison passes, but 1,050 of its 26,417 compare points rest on
20,000 random cycles instead of a proof: the fit lanes' moment products and
the offset table's data bit 15. DRC ran the kit's deck without the density
rules, which the command leaves out for a block. The testbench of this run is
the one before the tests for surviving mutants were added; with those, the
slice's mutants read 29 of 30 and 18 of 20 (run ``mutants2/slice``), and
gate simulation and coverage were run again in ``slice_function``.

Top
---

Run ``bxid`` took the top's layout with the slice as a hardened block
(its LEF, one Liberty per corner and its GDS). Timing with the slices as
their views passed every corner and mode: setup +0.113 ns (func, slow), hold
+0.013 ns (shift, fast). Structure, crossings, equivalence, RTL comparison,
placement, grid, routing, antenna, power, IR (0.11% on VDD, 0.10% on VSS),
parasitics, electrical, clocks, constraints and coverage passed.

Three checks of that run read inputs that were changing under it. Gate
simulation and mutants compiled the testbench while the tests for surviving
mutants were being added, and failed on its unfinished ``ecc`` run. LVS
looked for the slice's report while the slice's own run had emptied its
folder. Run ``top_function`` repeated design, bench, gate simulation,
coverage and mutants on the final testbench: all pass, with lines 100%,
branches 99.70% and mutants 30 of 30 and 18 of 20. Run ``top_levels``
repeated LVS (10 of 10 items pass, the slice clean by its own run) and the
levels check, which is open because the slice's run is open.

The top's DRC had not ended when this record was written: after 105
minutes its front-end, well and one back-end deck had ended with no marker,
and four decks were still running. No run has finished the top's DRC yet.
The first full run of the top, on the same layout, ended six of its decks
before it was stopped and found one marker: Metal2 area (M2.d)
at slice 3's ``seg_data[60]`` pin stub. The stub's merged area is
0.1449 um2 against 0.144, and the slice's own DRC passes it, but the merge
had drawn the slice's via shapes twice over the top's own via cells, and the
deck's minimum-coherence merge then split the polygon. The merge now shares
the DEF's cells, and the slice's GDS came out the same to the byte.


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
