# Sambre-BXID

Sambre-BXID is the drift-tube bunch-crossing identifier of the barrel muon
trigger ASIC, one per chamber. It takes the TDC's hits on two 32-bit
valid/ready streams (one per superlayer), buffers them in four identical
hardened slices (`bxid_slice`, each with two 256x32 hit buffers and a 256x16
offset table, all with SEC-DED), fits position, slope and crossing time by
least squares with up to two refits, and sends the two best segments of each
bunch crossing on a 64-bit stream. The top level `bxid` holds the slices, the
hit router, the segment merger and the AXI4-Lite registers. It is built in
IHP SG13G2 for a 133 MHz core clock.

Routed slice (1,618.56 x 1,546.02 um, SRAM stack in the outer corner):

<img src="doc/images/bxid_slice_routed.png" width="400">

Routed top (3,598.56 um square, the four slices as mirrored copies):

<img src="doc/images/bxid_routed.png" width="400">

**Status: not signed off.** Both levels are routed to GDS and have run the
sign-off command in full, in both modes at every corner (runs
`signoff_bxid_slice_2` and `signoff_bxid_3`, below). The slice ends
`SIGNOFF OPEN` on its cell count alone, and the top ends `SIGNOFF OPEN` on
its levels check alone, which is open because the slice is; every other
check of both runs passes, DRC and LVS included. The project's own flat
timing, clock, layout, drop and scan measurements across both levels pass
every limit. The RTL is frozen: later changes need a reason from a report,
a review or a failing test.

Size: the frozen RTL synthesizes to 62,469 cells a slice (run
`synth_slice`), 39,219 of them in the two fit lanes. A lane's 16-cycle pass
needs its three adjugate multipliers and its three multipliers by the
reciprocal side by side, so an exact lane costs about 20,000 cells, and two
lanes are the least that meets the throughput (runs `synth_slice_lanes2`
and `synth_slice_lanes3`). The planned slice is therefore about 60,000
cells, with a limit of 120,000. The block, four slices and the top, holds
265,136 cells from synthesis (256,424 by the sign-off counts of
`signoff_bxid_slice_2` and `signoff_bxid_3`), more than three times the
82,000 estimated in the requirements (18,000 a slice, 10,000 at the top).
At 54% utilization that gives a slice of 2,502,327 um2 and a die of
12,949,635 um2, the two outline goals of the limits.

Outline: the slice is 1,618.56 x 1,546.02 um, from the frozen RTL at 54%
utilization; the die is 3,598.56 um square, with two slices and a 60.00 um
channel across, two slices and a 56.70 um channel up, and margins of
166.08 um (west), 135.36 um (east), 158.76 um (south) and 291.06 um
(north).

## Targets and results

The run names refer to runs/runs.csv and the records beside it. The
sign-off runs are `signoff_bxid_slice_2` (slice_route_4) and
`signoff_bxid_3` (top_route_16, on the slice's views and GDS); the
measurements `flat_timing_2`, `clock_report_2`, `layout_figures_2`,
`ir_share_2` and `scan_shift_2` read the same two layouts.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty | 7.518 ns | slice setup +0.171 ns (func, slow), hold +0.054 ns (func, fast); top setup +0.136 ns (func, slow), hold +0.083 ns (shift, fast), with the slices as their timing views | signoff_bxid_slice_2, signoff_bxid_3 | closed |
| flat timing of both levels, func | met | setup +0.237 ns (slow), hold +0.056 ns (fast) | flat_timing_2 | closed |
| flat timing, shift and capture | met | setup +4.226 ns (slow), hold +0.056 ns (fast) | flat_timing_2 | closed |
| throughput | at most 8 cycles per finished candidate per slice | 5.69 (worst slice, 0.30 refits per pass) | signoff_bxid_3 (bench) | closed |
| latency, two refits, no contention | at most 88 cycles | 88, no margin | bench_2, signoff_bxid_3 (bench) | met, known limit |
| coverage, lines and branches | 90% each | slice 100% and 99.56%, top 100% and 99.70% | signoff_bxid_slice_2, signoff_bxid_3; in CI | closed |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | signoff_bxid_slice_2, signoff_bxid_3 | closed |
| slice cells | about 60,000 planned, 120,000 in the limits (two lanes of about 20,000 cells each) | 60,635 by the sign-off count (62,469 from synthesis) | signoff_bxid_slice_2 | to be confirmed by signoff_bxid_slice_3 |
| top cells | planned 10,000 (ceiling 20,000) | 13,884 by the sign-off count (15,260 from synthesis) | signoff_bxid_3 | closed |
| slice utilization | 54% | 56.94% of the core less the SRAMs and halos after routing | layout_figures_2 | reported |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_2 | closed |
| tap spread | 60 ps | 2.3 ps slow, 1.6 ps fast | clock_report_2 | closed |
| skew over both levels | 0.6 ns | 0.430 ns slow, 0.279 ns fast | clock_report_2 | closed |
| insertion delay | 5.1 ns | 2.474 ns slow, 1.213 ns fast | clock_report_2 | closed |
| slice tree insertion | 1.6 ns at slow in the split (1.5 ns in the plan) | 1.610 ns mean, ten levels, no padding; the top is levelled to the view's 1.603 ns, and tap spread, skew and insertion above are met | slice_route_4, clock_report_2 | closed |
| hold buffers | under 8% of cell area | 0.735% over both levels | flat_timing_2, layout_figures_2 | closed |
| static IR drop | 2% slice, 1% top | slice 0.053%, top 0.107% (sign-off, ideal supplies at the pins); 1.317% with the top's drop at each slice copy added to the slice's own at the timer's default activity (0.30 W a slice, about eight times the workload's), against 3% | signoff_bxid_slice_2, signoff_bxid_3, ir_share_2 | closed |
| routing | no overflow, no DRC | no global-route overflow and no router violations at either level; DRC clean at both levels, 862 rules of the kit's main and extra sets each; density not checked at either level (left to the chip's fill) | slice_route_4, top_route_16, signoff_bxid_slice_2, signoff_bxid_3 | closed |
| LVS | clean | slice pass, top pass (the slice as a black box, clean by its own run) | signoff_bxid_slice_2, signoff_bxid_3 | closed |
| full scan | four chains per slice, two for the top | slice 4 chains of 2,154 or 2,155 flops; top 2 chains of 1,788; all 18 shift without a corrupted bit, every flop on a chain | scan_shift_2 | closed |
| equivalence with the RTL | proved | slice: synthesized against RTL 1,012 points, placed against synthesized 28,971, routed against placed 46,217; top: placed against RTL 1,040, routed against placed 18,935; all proved, scan_en and test_mode held low | eq_2, eq_3 | closed |

What fails or is unmet is listed in signoff/pending, each with its figure
and run.

### Known limits

These are met, each with a caveat:

- Latency: 88 cycles against the bound of 88, no margin left (run `bench_2`;
  the sign-off bench figure `bench_latency_cycles` is 88 in `signoff_bxid_3`).
- RTL comparison of the slice: the sign-off comparison passes, but 1,050 of
  its 26,417 compare points (the fit lanes' moment products and the offset
  table's data bit 15) rest on 20,000 random cycles instead of a proof
  (`signoff_bxid_slice_2`). The project's own proofs are complete: 1,012 of
  1,012 compare points of the synthesized slice against the RTL and 28,971
  of the placed slice against the synthesized one (`eq_2`), 46,217 of the
  routed slice against the placed one (`eq_3`).
- AXI clock divider: it stands at the west entry beside the clock pin,
  with its clock buffer and the test clock select, and not at the clock
  root in the block's centre as the requirements have it. Hung on the root,
  the divided clock reached the AXI registers 1.6 ns after the core
  registers (`top_route_1`). At the entry the AXI subtree is levelled like
  the top's other subtrees, to a mean of 2.146 ns against the 2.126 ns aimed
  at, at slow (`top_route_16`).
- Density: not checked by the sign-off DRC at either level
  (`signoff_bxid_slice_2`, `signoff_bxid_3`), left to the chip's fill.
- Clock trunk rule: the global route of `top_route_16` relaxed the
  double-width, double-spacing rule on the two branch nets for its own
  estimate, and the detailed route drew them with it. The sign-off routing
  check holds nets with a non-default rule to the LEF spacing, so the double
  spacing is not checked (`signoff_bxid_3`).

## Tools

The sign-off command `signoff` is a tool this project needs; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools and the exact commands behind each make target are listed
in [tools/README.rst](tools/README.rst). The open tools used besides them are
OpenROAD (pictures, checks), KLayout's Python module (the GDS merge, with the
Python that `PYTHON_EXE` names), Verilator (through the sign-off command) and
Python 3 with pytest (the reference model's tests).

Where the sign-off command itself was seen to judge wrongly, the item is
listed in signoff/pending with a reason that starts with `tool:`, and the
project's own check that stands in is named there.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It synthesizes the slice, places it through detailed placement (stopping on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an open supply pin), and then runs the model's tests, the sign-off
command's lock, design and testbench checks on both levels (with mutants on
the top), the floorplan and scan check, the two equivalence proofs of the
placed slice, the sign-off command's early constraint check on both levels,
its coverage check on both levels, the four-state reset check, the resets
from a random start state (`make reset-start`), the slice's other-drop
count under a flood of dropped overlap words (`make drop-count`) and the
scan shift through the placed slice's chains. It closes with a line
`N passed, N failed`. A check that fails while signoff/pending lists it as
`ci:NAME` is printed as open and counted in neither number. At present no
check is listed so.

The full sign-off is

    make signoff

It builds both levels from the netlists to GDS (slice: clock tree, global
and detailed route, extraction, GDS and one timing view per corner; top:
the same on the slice's views and GDS), runs the sign-off command on each
level into build/signoff/bxid_slice and build/signoff/bxid, and then the
project's own measurements: the scan shift through every chain of both
routed netlists (`scan-shift-final`), flat timing of both levels in func,
shift and capture at the slow and fast corners (`flat-timing`), the clock
figures (`clock-report`), slice utilization and channel widths
(`layout-figures`) and the drop of both levels added together (`ir-share`).
The proof of the placed top against its RTL (`equivalence-top`) and those
of each routed level against its placed netlist (`equivalence-slice-route`,
`equivalence-top-route`) run here too, since CI builds neither the top nor
the routed slice. Every step runs, and the list of
failed steps closes the output. In run `make_signoff_1` it ended with both
sign-off runs OPEN (the slice's cell count, and the top's levels check
behind it), and every other step passing.

Other targets: `make synth-slice`, `make place-slice`, `make clock-slice`,
`make route-slice`, `make finish-slice`, `make gds-slice`,
`make abstract-slice`, `make synth-top`, `make place-top`, `make clock-top`,
`make route-top`, `make finish-top`, `make gds-top`, `make equivalence-slice`, `make equivalence-slice-route`, `make equivalence-top`, `make equivalence-top-route`,
`make check-floorplan`, `make coverage`, `make reset-check`, `make reset-start`, `make drop-count`,
`make scan-shift-slice`, `make scan-shift-top` and `make pictures`. The
reference model writes the test cases with
`python3 model/gen_cases.py --out tests/cases`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, slice units, top units |
| tb/ | self-checking top-level testbench, four-state and random-start reset testbenches, scan shift testbench |
| model/ | bit-exact reference model and case generator |
| tests/ | generated cases and the model's tests |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library, per-level stage scripts, measurement rules |
| scripts/ | GDS merge, pictures, floorplan check, scan shift, flat timing and other measurements |
| signoff/, designs/ | sign-off configuration and design descriptions |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and sign-off excerpts |
| tools/ | everything that names the implementation tools |
