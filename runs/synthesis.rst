Slice synthesis
===============

The slice (``bxid_slice``) was synthesized at the slow corner (1.08 V,
125 C) against its functional constraints, with the kit's LEF files,
registers kept by name and polarity, and inferred clock gates of
``sg13g2_slgcp_1``. Each unit of the slice stays a module of its own, so the
counts below come straight from the hierarchical cell report. Scan flops are
not in these counts: the layout flow swaps them in.

Cell counts of the frozen RTL
-----------------------------

Run ``synth_slice`` on the frozen RTL, two fit lanes:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - area (um2)
   * - fit_lane (lane 0)
     - 19,586
     - 1,242
     - 89
     - 236,818
   * - fit_lane (lane 1)
     - 19,633
     - 1,242
     - 89
     - 237,837
   * - seeder
     - 9,798
     - 2,342
     - 182
     - 191,305
   * - slice_front
     - 5,786
     - 1,988
     - 178
     - 139,841
   * - segment_queue
     - 4,726
     - 1,152
     - 152
     - 91,337
   * - slice_regs
     - 2,892
     - 651
     - 14
     - 53,441
   * - bxid_slice, own logic
     - 48
     - 0
     - 0
     - 363
   * - slice level, standard cells
     - 62,469
     - 8,617
     - 704
     - 950,941

The three SRAMs add 250,054 um2, so the slice holds 62,472 cells in all.
The sign-off command counts 60,635 cells, buffers and ties aside
(``signoff_bxid_slice_2``). The timing estimate of synthesis meets the
7.518 ns clock with 0.01 ns to spare, and its latest path runs inside lane
0, from the residuals to the chi-square sum. The top level is synthesized
by its own rules, with the slice as a black box (``synth_top``, 15,260
cells).

Before the last RTL changes (port buffers and the zero-based segment store)
the same run had read 62,687 cells, with lanes of 19,582 and 19,777 cells
and 0.004 ns to spare on the seeder's window planning.

Final RTL
---------

The counts above are those of the frozen RTL. Two slice changes followed it:
the other-drop event became a count of up to three a cycle (b14400e), and
the offset table keeps its per-port registers as packed arrays (ac8d6a9).
The final synthesis of commit e54d98c, run in ``make_signoff_2``, gives
62,467 cells, 949,579 um2 of standard cells beside the SRAMs and 8,601
registers. The sign-off command counts 60,548 cells, buffers and ties aside
(``signoff_bxid_slice_5``). The top's synthesis is unchanged at 15,260
cells (13,884 by the sign-off count, ``signoff_bxid_6``).

Lane count
----------

Both lane counts were synthesized one after the other from one state of the
RTL, before the freeze.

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

The third lane adds 20,760 cells and 248,689 um2, close to the frozen
lanes' 19,586 and 19,633 cells. A lane is this large because its pass must
end within 16 cycles while a new pass starts every 8, so the three
adjugate multipliers, the three multipliers of ``Nj`` by the reciprocal
and the residual units all stand side by side, with the registers of two
passes in flight (the specification's Size section). Even one lane would
leave about 43,000 cells, so the lane count does not decide the size. Two
lanes, the least that meets the throughput, stay.

The planned slice size was 18,000 cells, with a limit of 36,000. It is
corrected to about 60,000 cells, two lanes of about 20,000 each and some
23,000 for the rest of the slice, and the limit to twice that, 120,000. The outline is sized from the
synthesized count.

What was run
------------

``make synth-slice``, then ``make synth-slice-trial FIT_LANES=2`` and
``make synth-slice-trial FIT_LANES=3``, all with 6 threads. The RTL was
still changing during these runs, so counts moved by up to a few thousand
cells from one drop to the next. The trial's parameter is set only on the
synthesis command line.
