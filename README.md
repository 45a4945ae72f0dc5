# Sambre-BXID

Sambre-BXID is the drift-tube bunch-crossing identifier of the barrel muon
trigger ASIC, one per chamber. It takes the TDC's hits on two 32-bit
valid/ready streams (one per superlayer), buffers them in four identical
hardened slices (`bxid_slice`, each with two 256x32 hit buffers and a 256x16
offset table, all with SEC-DED), fits position, slope and crossing time by
least squares with up to two refits, and sends the two best segments of each
bunch crossing on a 64-bit stream. The top level `bxid` holds the slices, the
hit router, the segment merger and the AXI4-Lite registers. It is built in
IHP SG13G2 for a 133 MHz core clock, on a die of 3,598.56 um square.

<img src="doc/images/bxid_routed.png" width="450" alt="routed top level, four mirrored slices around the channels">

## Status

**Signed off at commit e54d98c.** One `make signoff` from a clean clone at
that commit (run `make_signoff_2`) gave `SIGNOFF PASS` for `bxid_slice`
(run `signoff_bxid_slice_5`) and for `bxid` (run `signoff_bxid_6`), and
every one of the project's own checks in it passed: the scan shift through
all 18 chains, flat timing of both levels in func, shift and capture at the
slow and fast corners, the clock figures, the layout figures, the shared IR
drop and the three equivalence proofs. Every figure below comes from that
run unless the table names another. Release 1.0 is described below.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty | 7.518 ns | slice setup +0.166 ns (func, slow), hold +0.072 ns (fast); top setup +0.288 ns (func, slow), hold +0.087 ns (shift, fast), with the slices as their timing views | signoff_bxid_slice_5, signoff_bxid_6 | closed |
| flat timing of both levels, func | met at slow and fast | setup +0.042 ns (slow), hold +0.060 ns (fast) | flat_timing_3 | closed |
| flat timing, shift and capture | met at slow and fast | setup +3.226 ns (slow), hold +0.060 ns (fast) | flat_timing_3 | closed |
| throughput | at most 8 cycles per finished candidate per slice | 5.69 (worst slice, 0.30 refits per pass) | signoff_bxid_6 (bench) | closed |
| latency, two refits, no contention | at most 88 cycles | 88, no margin | signoff_bxid_6 (bench) | met, known limit |
| coverage, lines and branches | 90% each | slice 100% and 99.78%, top 100% and 99.85% | signoff_bxid_slice_5, signoff_bxid_6; in CI | closed |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | signoff_bxid_slice_5, signoff_bxid_6 | closed |
| slice cells | about 60,000 planned, 120,000 in the limits | 60,548 by the sign-off count (62,467 from synthesis) | signoff_bxid_slice_5 | closed |
| top cells | 10,000 planned, 20,000 in the limits | 13,884 by the sign-off count (15,260 from synthesis) | signoff_bxid_6 | closed |
| outline | slice at most 2,502,327 um2, die at most 12,949,635 um2 | slice 1,618.56 x 1,546.02 um, die 3,598.56 um square | signoff_bxid_slice_5, signoff_bxid_6 (goals) | closed |
| slice utilization | 54% at RTL freeze | 56.91% of the core less the SRAMs and halos after routing | layout_figures_3 | reported |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_3 | closed |
| tap spread | 60 ps | 1.4 ps slow, 1.7 ps fast | clock_report_3 | closed |
| skew over both levels | 0.6 ns | 0.340 ns slow, 0.268 ns fast | clock_report_3 | closed |
| insertion delay | 5.1 ns | 2.316 ns slow, 1.147 ns fast | clock_report_3 | closed |
| slice tree, pin to registers | 1.5 ns at slow (plan) | 1.483 ns mean | signoff_bxid_slice_5 | closed |
| hold buffers | under 8% of cell area | 0.685% over both levels | layout_figures_3, flat_timing_3 | closed |
| static IR drop, shared between levels | 3% per rail | 1.501% worst (VSS, slice's own drop plus the top's at each copy, at the timer's default activity of 0.313 W a slice); sign-off alone: slice 0.050%, top 0.113% | ir_share_3, signoff_bxid_slice_5, signoff_bxid_6 | closed |
| routing | no overflow, no DRC | no global-route overflow and no router violations at either level; DRC clean at both levels with the kit's main and extra rule sets; density not checked (left to the chip's fill) | slice_route_6, top_route_18, signoff_bxid_slice_5, signoff_bxid_6 | closed |
| LVS | clean | slice pass, top pass (the slice as a black box) | signoff_bxid_slice_5, signoff_bxid_6 | closed |
| full scan | four chains per slice, two for the top | 18 chains shift without a corrupted bit: slices 2,150 or 2,151 flops a chain, top 1,788; 37,980 scan flops | scan_shift_3 | closed |
| equivalence with the RTL | proved | slice: synthesized against RTL 1,012 points, placed against synthesized 28,923, routed against placed 46,137; top: placed against RTL 1,040, routed against placed 18,935; scan_en and test_mode held low | eq_4 | closed |
| hand-off views read back | every view loads | 13 checks pass; the top's Liberty gives port slacks within 9.2 ps of flat timing, against 30 ps allowed | handoff_2 | closed |

Run names refer to runs/runs.csv and the records in runs/.

## Known limits

These targets are met, each with a caveat:

- Latency: 88 cycles against the bound of 88, with no margin
  (`bench_latency_cycles` in `signoff_bxid_6`).
- RTL comparison of the slice: the sign-off comparison passes, but 1,051 of
  its 26,379 compare points (the fit lanes' moment products and the offset
  table's data bit 15) rest on 20,000 random cycles instead of a proof
  (`signoff_bxid_slice_5`). The project's own proofs of the slice are
  complete (`eq_4`).
- Track spacing: with the mean-timer test on, one slice takes a track every
  17 crossings without a dropped hit or a lost segment (`envelope_1`); with
  it off and `MIN_LAYERS` at 6, every 30 crossings (`envelope_2`). The
  requirements state no track rate.
- Density is not checked by the sign-off DRC at either level, and fill is
  left to the chip.

## Pending

signoff/pending lists what is open:

- `clock_rule_spacing` (a fault of the sign-off command, so its reason starts
  with `tool:`): the sign-off routing check notes that "nets with a
  non-default rule were held to the LEF's spacing, not to that rule's", so
  it checks nothing of the clock trunk's and branches' double spacing. The
  project's own `make rule-spacing` stands in. It holds the top's clock rule
  nets and the slice's upper clock tree to their rules' spacing, and passes
  on release 1.0 at both levels with a least margin of 0 um
  (`rule_spacing_1`). Tapered pin accesses, the rules' widths and the cut
  layers are not checked by it.

## Release 1.0

Release 1.0 is commit e54d98c. From a clean clone at that
commit, `make signoff SIGNOFF_FLAGS=--record` (run `make_signoff_2`), then
`make handoff` (run `handoff_2`: 13 view checks pass) and `make release`
ran in turn. The release runs hold both levels to the sign-off command's
release bars, with nothing open and the main figures within 2% of
runs/signoff.csv: `release_bxid_slice_1` ended `SIGNOFF PASS` (30 checks)
and `release_bxid_1` ended `SIGNOFF PASS` (31 checks). Excerpts of both stand in
runs/release_bxid_slice.txt and runs/release_bxid.txt. The clock divider stood at the west entry in this release, not at the
root as the requirements have it.

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

The full sign-off is `make signoff`, the views for chip integration are
built and read back by `make handoff`, and `make release` runs the release
bars of both levels after them. doc/building.rst describes every target.

## Tools and documents

The sign-off command `signoff` is a tool this project needs; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the commands behind each make target
are listed in [tools/README.rst](tools/README.rst). The open tools used
besides them are OpenROAD (pictures, view checks), KLayout's Python module
(the GDS merge and the hand-off's LEF check, with the Python that
`PYTHON_EXE` names), Verilator (through the sign-off command) and Python 3
with pytest (the reference model's tests).

The chip team's notes are [doc/integration.rst](doc/integration.rst). The
specification, the interface and the design review are in doc/, and the run
records in runs/.
