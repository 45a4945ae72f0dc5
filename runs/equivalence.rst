Equivalence proofs
==================

Each level is proved against its RTL with the slices and SRAMs as black
boxes, compared at their pins. The proofs hold ``scan_en`` low, and the top
also ``test_mode``. A proof passes only when the checker ends equivalent and
its report shows every compare point matched on both sides and compared,
with no cell or sink let off. An undecided end fails the target.

.. list-table::
   :header-rows: 1

   * - target
     - golden
     - candidate
     - compare points
   * - ``equivalence-slice-rtl``
     - slice RTL
     - synthesized slice
     - 216 outputs, 796 SRAM pins
   * - ``equivalence-slice-layout``
     - synthesized slice
     - placed, stitched slice
     - every register of the synthesized netlist
   * - ``equivalence-top``
     - top RTL
     - placed, stitched top (``5_detail_place``)
     - 128 outputs, 912 slice pins

eq_top_1: scanned top
---------------------

The top's proof had last passed on a netlist without scan. The placed top
now holds 3,575 scan flops in two chains, each closed by a lockup latch that
drives ``scan_out[16]`` or ``scan_out[17]``, where the RTL ties both low.
The proof now holds ``scan_en`` and ``test_mode`` at 0. The netlist copy
written for it (``flow/bxid/netlist.tcl``) ties the two outputs low again,
so the lockup latches are left unread. The reference cannot lose two bits
of a bus, and taking the whole ``scan_out`` off would also drop the
slices' 16 scan outputs, which stay compared in this way. The chains
themselves are checked by the scan shift simulation.

At four threads the proof ends equivalent in 1 s (2 s of CPU, 131 MB),
with 1,040 compare points proved of 1,040 and none unmatched.

On a copy of the placed netlist with one NAND2 of the AXI registers
(``u_axi_regs/_0619_``) turned into a NOR2, the same target fails. The
designs differ at ``s_axi_awready`` in the 14th frame, and 242 compare
points fail.

eq_slice_1: slice RTL proof, thread count
-----------------------------------------

The proof of the synthesized slice against its RTL had ended undecided in
CI after its 1,500 s budget, on two bits of a moment sum in a fit lane
(``sum_b3``, about 5,300 gates over 154 inputs), and it had passed in under
a minute on an earlier netlist. The list of clock gates without a partner
that came with it is no cause. The checker prints it for every run that it
can't finish, and it appears whether or not the gates are read as enables.

The synthesis stages were missing. Synthesis writes only the hints file into
``build/synth/bxid_slice/stages``, because ``synthesize`` runs without
``-stages``, so the checker had no intermediate points and searched from the
RTL to the cells alone. How far such a search gets depends on the thread
count. We ran the same netlist at one to four threads, each with a 400 s
budget:

.. list-table::
   :header-rows: 1

   * - stages
     - threads
     - end
     - wall (s)
     - CPU (s)
     - memory (GB)
   * - none
     - 1
     - undecided
     - 393
     - 425
     - 1.6
   * - none
     - 2
     - equivalent
     - 73
     - 104
     -
   * - none
     - 3
     - equivalent
     - 61
     - 123
     -
   * - none
     - 4
     - equivalent
     - 40
     - 93
     - 1.1
   * - written
     - 1
     - equivalent
     - 134
     - 140
     - 2.1
   * - written
     - 4
     - equivalent
     - 52
     - 138
     - 3.3

With the stages the checker steps from the RTL through the synthesis stages
(cells, adders, mapped) to the netlist, and it does the same work at one
and at four threads, so the twelve threads of CI change only the wall time.
A synthesis with ``-stages`` gave a netlist identical byte for byte to the
one without. The stages take 64 MB.

The hints file asks for clock gates read as enables. The proof with the
stages passes without that reading in the same time (53 s at four threads),
so the job keeps the gates as cells and the pass covers their latches.

With the stages in place, ``make equivalence-slice-rtl`` passes with 1,012
compare points proved of 1,012 (216 outputs and 796 SRAM pins), in 52 s at
four threads. With a 20 s budget it fails as undecided. The layout proof
still passes, with 28,971 compare points in 8 s.

eq_2: stages from synthesis
---------------------------

Synthesis now writes its inner stages into ``build/synth/<level>/stages``
beside the hints, and its netlist stayed identical byte for byte. With
them, at the twelve threads of CI:

- ``make equivalence-slice-rtl``: equivalent, 1,012 of 1,012 compare points
  proved, 25 s wall, 94 s CPU, 3.4 GB at most.
- ``make equivalence-slice-layout``: equivalent, 28,971 of 28,971 compare
  points, 6 s.
- ``make equivalence-top`` on the placed top of ``top_route_16``:
  equivalent, 1,040 of 1,040 compare points, 1 s.
- ``make equivalence-slice-rtl EQUIVALENCE_BUDGET=5`` fails, as it must:
  the verdict step reads ``INCONCLUSIVE`` and 0 of 1,012 points compared.

eq_3: routed levels against placed
----------------------------------

``make equivalence-slice-route`` proves the routed slice of
``slice_route_4`` (``12_finish``) against its placed netlist
(``8_detail_place``): equivalent, 46,217 of 46,217 compare points, 2 s.
``make equivalence-top-route`` proves the routed top of ``top_route_16``
(``10_finish``) against its placed netlist, the four slices compared at
their pins through the slice's slow Liberty view: equivalent, 18,935 of
18,935 compare points, under 1 s. Both hold ``scan_en`` low, the top also
``test_mode``, and leave out fill, decap and antenna cells. With one NAND2
turned into a NOR2 in a copy of either routed netlist (slice
``g_lane[0].u_lane/_19285_``, top ``u_axi_regs/_1229_``), the proof fails
with one difference (10 and 1 compare points failing).

eq_4: the final pass
--------------------

The five proofs ran again on the layouts of the final pass,
``slice_route_6`` and ``top_route_18``, first on the working copy and then
in ``make_signoff_2``, with the same result. The slice's offset table now
keeps its per-port registers as packed arrays, and the proofs against the
RTL show that this changed no function. All hold ``scan_en`` and
``test_mode`` low.

.. list-table::
   :header-rows: 1

   * - proof
     - compare points
     - result
   * - slice, synthesized against RTL
     - 1,012 of 1,012
     - equivalent
   * - slice, placed against synthesized
     - 28,923
     - equivalent
   * - slice, routed against placed
     - 46,137
     - equivalent
   * - top, placed against RTL
     - 1,040
     - equivalent
   * - top, routed against placed
     - 18,935
     - equivalent

Open
----

- The top's proofs and the routed slice's proof run in ``make signoff`` and
  not in CI, which builds neither the top nor the routed slice.
- Both RTL proofs hold ``scan_en`` low (and the top's ``test_mode``), so
  the scan paths are checked only by the scan shift simulation.
