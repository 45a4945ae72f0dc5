Slice synthesis
===============

The slice (``bxid_slice``) was synthesized at the slow corner (1.08 V,
125 C) against its functional constraints, with the kit's LEF files,
registers kept by name and polarity, and inferred clock gates of
``sg13g2_slgcp_1``. Each unit of the slice stays a module of its own, so the
counts below come straight from the hierarchical cell report. Scan flops are
not in these counts: the layout flow swaps them in.

Cell counts with two fit lanes
------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - area (um2)
   * - fit_lane (lane 0)
     - 19,582
     - 1,242
     - 89
     - 237,113
   * - fit_lane (lane 1)
     - 19,777
     - 1,242
     - 89
     - 238,894
   * - seeder
     - 9,798
     - 2,342
     - 182
     - 191,295
   * - slice_front
     - 5,820
     - 2,014
     - 177
     - 141,056
   * - segment_queue
     - 4,747
     - 1,152
     - 152
     - 91,481
   * - slice_regs
     - 2,914
     - 651
     - 14
     - 53,495
   * - bxid_slice, own logic
     - 49
     - 0
     - 0
     - 361
   * - slice level, standard cells
     - 62,687
     - 8,643
     - 703
     - 953,695

The three SRAMs add 250,054 um2, so the slice holds 62,690 cells in all.
The timing estimate of synthesis meets the 7.518 ns clock with 0.004 ns to
spare. Its latest path runs from ``u_seeder/plan_window`` to
``u_seeder/ev_overflow``. The top level is synthesized by its own rules,
with the slice as a black box.

Lane count
----------

Both lane counts were synthesized one after the other from one state of the
RTL, about 20 minutes before the table above.

.. list-table::
   :header-rows: 1

   * - FIT_LANES
     - standard cells
     - flops
     - standard-cell area (um2)
     - CPU time (s)
   * - 2
     - 64,266
     - 8,682
     - 970,135
     - 131
   * - 3
     - 85,026
     - 9,945
     - 1,218,824
     - 165

Each lane costs about 20,400 cells and 245,000 um2. Both counts are far
above the planned 18,000 cells for a slice and above the locked ceiling of
36,000. Even one lane would leave about 43,900 cells, so the lane count does
not decide the size. Two lanes, the least that meets the throughput, stay,
and the outline is sized from the two-lane count.

What was run
------------

``make synth-slice``, then ``make synth-slice-trial FIT_LANES=2`` and
``make synth-slice-trial FIT_LANES=3``, all with 6 threads. The RTL was
still changing during these runs, so counts moved by up to a few thousand
cells from one drop to the next. The trial's parameter is set only on the
synthesis command line.
