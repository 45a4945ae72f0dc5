# Sambre-BXID

Sambre-BXID is the drift-tube bunch-crossing identifier of the barrel muon
trigger ASIC, one per chamber. It takes the TDC's hits on two 32-bit
valid/ready streams (one per superlayer), buffers them in four identical
hardened slices (`bxid_slice`, each with two 256x32 hit buffers and a 256x16
offset table, all with SEC-DED), fits position, slope and crossing time by
least squares with up to two refits, and sends the two best segments of each
bunch crossing on a 64-bit stream. The top level `bxid` holds the slices, the
hit router, the segment merger and the AXI4-Lite registers. It is built in
IHP SG13G2 for a 133 MHz core clock, on a die of 3,489.12 um square.

<img src="doc/images/bxid_routed.png" width="450" alt="routed top level drawn from its merged GDS, four slices around the channels">
<img src="doc/images/bxid_islands.png" width="300" alt="placed top level with its spare islands in red along the margins and channels">

## Status

**Release 1.6, built at commit 94c093c, is not signed off.** It mends six
functional defects of release 1.5 seen at the ports, in one RTL change laid
out again at both levels on the same outline, pins, floorplan, tree plan and
grid. One `make signoff` from a clean clone at 94c093c (run
`make_signoff_16`) gave `SIGNOFF FAIL` for `bxid_slice`
(`signoff_bxid_slice_15`): 28 checks passed and the sign-off's RTL
comparison failed on the registers of the new 17-entry ingest queues, whose
out-of-range pointer states no reset or operation reaches (Known limits).
Those registers now stand under `[[retimed]]`, and the RTL comparison alone
then passes (`slice_rtl_1`); a whole run of the slice with it was not made
in this release. The top's run (`signoff_bxid_16`, started
in the same `make signoff`) had passed lock, size, design, structure,
equiv, crossings, placement, antenna, parasitics, electrical, slack, grid,
corners, rtl, bench, macros, clocks, constrained, exceptions, sdc, power,
coverage, gatesim, ir, lvs and routing when this release was written up;
its DRC, mutants, levels and goals had not ended. Its levels check reads
the slice's failed run, and its goal `bench_fit_interval_cycles` reads
8.08 against 8.0, so it cannot end `SIGNOFF PASS`. The project's own steps
of `make signoff` after the two sign-off runs (equivalence, flat timing,
clock and layout figures, spare report, IR share, rule spacing, scan, path
agreement, envelope), `make handoff` and the release runs were not run on
release 1.6.

The mends:

- A window closes in arrival order. Every hit and the crossing number take
  the same registers into the slice, direct hits and neighbours' copies
  reach one queue per superlayer path in the order in which the pins took
  them, and a window's marker follows the hits of its own cycle. The
  slices' `hit*_ready` flags are room flags, the pins take a hit only while
  all four are high, and nothing inside the block holds a taken hit. Hits
  presented in time are no longer put behind their marker or dropped at the
  overlap FIFOs, and a crossing step of up to 64 gives one marker.
- A restart of the crossing sequence restarts the seeder: markers carry an
  epoch bit, and a marker of the other epoch clears the seeder's hit
  registers and evaluates nothing.
- The segment queue holds 32 window entries, so a three-pass candidate at
  its head no longer stops issue while the lanes run dry. The throughput
  target is still missed by 1% (8.08 cycles against 8.0, Pending).
- The pair link serves slice 1 in the cycle in which slice 0's marker
  leaves. The worst slice's segment now takes 82 cycles against the bound
  of 88.
- The SEC-DED decoder counts a syndrome outside the codeword as a double
  error in every memory.
- The bridge's response toggle moves one cycle after its data, so a core
  reset during a register access leaves a whole response or SLVERR
  (specification, section Resets).

No ECO script or metal patch of an earlier layout stands in the tree: every
layout is built by the flow from the RTL, and its ECO stages run in every
build. Figures below come from `make_signoff_16` where the table names it.
Rows whose run was not repeated on release 1.6 say so and keep release
1.5's figure with its run.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty, the kit's cell library at sign-off's RC corners | 7.518 ns | slice setup +0.236 ns (func, slow), hold +0.042 ns (fast); top: sign-off's slack check passed (`signoff_bxid_16`, its figures not yet written at the write-up), and the flow's ECO read setup +0.182 ns and hold +0.125 ns (`top_route_81`) | signoff_bxid_slice_15, signoff_bxid_16 | met; see Status for the verdicts |
| flat timing of both levels, func, each corner's own parasitics | met at slow and fast | release 1.5: setup +0.076 ns (slow), hold +0.095 ns (fast), both inside a slice; AXI to core and core to AXI hold +0.123 and +0.266 ns (fast) | flat_timing_16 | not run on release 1.6 |
| flat timing, shift and capture | met at slow and fast | release 1.5: setup +2.749 ns (slow), hold +0.095 ns (fast) | flat_timing_16 | not run on release 1.6 |
| the flow's timing against sign-off's on the same files | within 10 ps on each level's worst setup and hold path at slow and fast and the top's reset paths (the project's release 1.4 target) | release 1.5: 10 of 10 paths within 0.5 ps | path_agreement_10 | not run on release 1.6 |
| spare cells | every register within 250 um of an island, 1% to 3% of each level's standard-cell area | release 1.5: slice 46 islands, 2.56%, farthest register 220.7 um; top 35 islands, 2.65%, farthest register 214.8 um; every AXI register within 203.2 um of an `axi_clk` spare flop | spare_report_3 | not run on release 1.6 |
| decoupling capacitance | decaps in the empty sites before the first detailed route, with a reserve | release 1.5: slice 53,268 decaps (606,650 um2), top 65,869 decaps (805,721 um2); one in five left out as fill; DRC clean with the kit's main and extra rules | slice_route_10, top_route_72, signoff_bxid_slice_14, signoff_bxid_15 | not run on release 1.6 |
| throughput | at most 8 cycles per finished candidate per slice | 8.08 cycles per finished candidate in the worst slice at 0.97 refits per candidate, a mix of one-, two- and three-pass candidates under a backlog (the workload run: 5.69 at about 0.4 refits per candidate) | signoff_bxid_slice_15 (bench) | missed, pending |
| latency, two refits, no contention | at most 88 cycles | 82 in the worst slice (82, 82, 79, 79 in slices 0 to 3) | signoff_bxid_slice_15 (bench) | closed |
| coverage, lines and branches | 90% each | slice 100% and 99.57%; the top's coverage check passed (`signoff_bxid_16`) | signoff_bxid_slice_15, signoff_bxid_16; in CI | closed |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 19 of 20, top 29 of 30 and 17 of 20 in ci18 (survivors listed in Known limits) | signoff_bxid_slice_15, ci18 | closed, survivors listed |
| slice cells | about 60,000 planned, 120,000 in the limits | 66,835 by the sign-off count (69,539 from synthesis, 10,562 registers), 84,596 placed cells besides fill and decaps | signoff_bxid_slice_15 | closed |
| top cells | 10,000 planned, 20,000 in the limits | 11,914 standard cells from synthesis, 228,538 um2 before layout (release 1.5: 15,260) | top synthesis in make_signoff_16 | closed |
| outline | slice at most 2,502,327 um2, die at most 12,949,635 um2; the project's release 1.2 target 12.2 mm2 | slice 1,618.56 x 1,546.02 um, die 3,489.12 um square, 12,173,958 um2 | signoff_bxid_slice_14, signoff_bxid_15 (goals) | closed (release 1.5 floorplan, kept) |
| slice utilization | 54% at RTL freeze | 64.4% placed by the floorplan check's count (band 50% to 60%, open); 68.5% by sign-off's count of the core | ci18, signoff_bxid_slice_15 | over the check's band, pending |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_14 | closed (release 1.5 floorplan, kept) |
| the top's margins | each under 70% (the project's bound) | south 24.1%, north 46.8%, west 26.6%, east 12.9%; channels 36.8% and 23.9% | layout_figures_14 | closed (release 1.5 floorplan, kept) |
| AXI clock divided at the root | divider at the clock root | divider flop 12.5 um and test clock select 4.0 um from the die's centre, beside the root buffer | clock_report_15 | closed (release 1.5 floorplan, kept) |
| tap spread | 60 ps | release 1.5: 3.0 ps slow, 2.7 ps fast | clock_report_15 | not run on release 1.6 |
| skew over both levels, AXI registers included | 0.6 ns | release 1.5: 0.229 ns slow, 0.142 ns fast (0.155 ns at fast in func with the AXI registers) | clock_report_15 | not run on release 1.6 |
| insertion delay | 5.1 ns | release 1.5: 2.236 ns slow, 0.981 ns fast | clock_report_15 | not run on release 1.6 |
| AXI registers against all registers | (within the skew) | release 1.5: mean -0.077 ns slow, -0.076 ns fast in func; -0.064 and -0.063 ns in capture | clock_report_15 | not run on release 1.6 |
| slice tree, pin to registers | 1.5 ns at slow (plan) | release 1.5: 1.606 ns mean with the 184 spare flops as sinks, 0.106 ns over the plan (1.588 ns in release 1.4); the top's subtrees are levelled to the slice's views, and the skew and insertion targets hold | signoff_bxid_slice_14 | not run on release 1.6 |
| hold buffers | under 8% of cell area | release 1.5: 0.84% over both levels | layout_figures_14, flat_timing_16 | not run on release 1.6 |
| static IR drop, shared between levels | 3% per rail | slice 0.159% in sign-off; the shared figure was not measured on release 1.6 (release 1.5: 1.130% worst, ir_share_12) | signoff_bxid_slice_15 | slice met; shared not run |
| routing | no overflow, no DRC | slice: no router violation, DRC clean; top: no router violation, the routes after the repair 47 tracks over the adjusted capacity at the west end of the horizontal channel (Known limits) | signoff_bxid_slice_15, top_route_81, signoff_bxid_16 | closed, with a caveat |
| antennas | the kit's rules | release 1.5: sign-off antenna check passes at both levels; the kit's deck and a stricter copy on the top's merged GDS: no marker from either | signoff_bxid_15, antenna_strict_13 | not run on release 1.6 |
| clock rule spacing | the rule's double spacing | release 1.5: every rule net of both levels at or above its rule's spacing, least margin 0 um (the project's own check, see Pending); it failed release 1.5's first top by 1 nm (`rule_spacing_16`, mended in `top_route_72`) | rule_spacing_17 | not run on release 1.6 |
| LVS | clean | release 1.5: slice pass, top pass (the slice as a black box), decaps and spares in | signoff_bxid_slice_14, signoff_bxid_15 | not run on release 1.6 |
| full scan | four chains per slice, two for the top | release 1.5: 18 chains shift without a corrupted bit, the 806 spare flops on them; the one link where the top's chains pass between clock subtrees without a lockup latch holds by +0.191 ns at fast | scan_shift_11, scan_crossings_6 | not run on release 1.6 |
| equivalence with the RTL | proved | release 1.5: slice: synthesized against RTL, placed against synthesized (in CI), routed against placed; top: placed against RTL, routed against placed; scan_en and test_mode held low; the unused spares left out, read from each database's spare map | eq_12 | not run on release 1.6 |
| hand-off | every view loads; standalone constraints within 10 ps of sign-off's port slacks | release 1.5: 16 of 16 checks pass; each level's standalone constraints, one file per mode and corner with nothing sourced, give every port sign-off's setup and hold slack within 0.1 ps in func and shift at slow, typical and fast; the top's Liberty gives every port's slack within 4.8 ps of flat timing at slow and fast; the spare map of each level is handed over | handoff_12 | not run on release 1.6 |
Run names refer to runs/runs.csv and the records in runs/.

## Known limits

These targets are missed:

- Sign-off of the slice: `signoff_bxid_slice_15` failed the RTL comparison
  on 1,407 of 10,424 registers, all of the two ingest queues and what they
  feed (and four inputs of the offset table's SRAM). Each queue has 17
  entries behind 5-bit pointers, and from a start state with a pointer past
  the last entry, which neither reset nor operation reaches, the RTL's
  accesses of that entry and synthesis's decode differ. The project's proof
  of the synthesized slice against the RTL proves them (in CI, `ci18`). The
  queues' registers now stand under `[[retimed]]` in the slice's
  configuration, and the RTL comparison alone then passes, with 1,068 of
  32,270 compare points on random cycles (`slice_rtl_1`). A whole sign-off
  run of the slice with it was not made in this release, so the top's
  levels check reads the slice's failed run.
- Throughput: the slice reported by the `throughput` run finishes a
  candidate every 8.08 cycles under a backlog, at 0.97 refits per candidate
  on a mix of one-, two- and three-pass candidates, against at most 8.0
  (`bench_fit_interval_cycles` in `signoff_bxid_16`). Two lanes at one refit
  per candidate have no margin (two passes of eight cycles), and the lanes
  lose about 2% of their cycles while windows without a candidate pass the
  seeder. Sign-off's goal judges the figure and signoff/pending lists it.
  The workload run that gave release 1.5's 5.69 cycles ran at about 0.4
  refits per candidate, and reads 5.69 again (`workload_fit_interval_cycles`).
- The slice's floorplan check holds the placed utilization to a band of 50%
  to 60%, and release 1.6's RTL puts it at 64.4% on the outline frozen at
  54% (`ci18`). CI prints it as open (signoff/pending). The slice routes
  with no violation and meets timing at it (`signoff_bxid_slice_15`).

These targets are met, each with a caveat:

- Load at the pins: a path's write port takes about 0.6 hits a cycle at the
  default settings (a cycle for each crossing's marker and one table slot
  in 16), so a heavier load on one path holds its stream at the pins by
  `hit*_ready`. A hit that waits there past the cycle in which its window's
  closing crossing number is presented is taken after its window closed,
  and is late. Nothing taken is lost or put behind its marker.
- A lost restart marker: when a hit buffer is full at a restart and drops
  the restart marker, the seeder restarts at the next marker of the new
  epoch, and the new sequence's hits read before it are cleared. A slice
  that loses both of its restart markers starts its marker sequence later
  than the others, and the merge pairs the slices' markers in order.
- Surviving mutants: the slice's mutants 6, 30 and 91 and the top's 23,
  91, 95 and 112 survive the testbench (`ci18`), above the bars
  (runs/mutants.rst). No better test was written for them in this release.
- The top's routes after the repair stay 47 tracks over the global router's
  adjusted capacity at the west end of the horizontal channel, where the
  bridge and the AXI slave meet the configuration buses. The detailed
  router closes them with no violation and the DRC is clean
  (`top_route_81`, `signoff_bxid_16`).
- RTL comparison of the slice: the sign-off comparison passes, but some of
  its compare points (the fit lanes' moment products and the offset
  table's data bit 15) rest on random cycles instead of a proof
  (`signoff_bxid_slice_15`). The project's own proofs of the slice are
  complete (`eq_13`).
- Spare cells in the proofs: the equivalence checker leaves registers free
  rather than paired one to one, and a run with the unused spares left in
  also passed without naming the 188 extra registers (`eq_spares_1`). The
  proofs' netlists leave out the unused spares of each database's spare map
  and keep any spare that a fix has taken into use (`eq_spares_3`), but a
  used spare flop is not flagged by the checker itself.
- Spare distance: with one island of the slice removed, every register
  still lay within 223.7 um of another island, so only the report's check
  of the spare map against the database failed (`spare_report_fail_1`).
- Estimates before routing: the layout tool holds one rules file for every
  corner of a session, so the slice's stages and the top's global route
  forecast extraction at the slow corner's capacitance at both corners,
  which reads hold at fast a few picoseconds tighter (`estimate_corners_2`).
  The routed stages, views and reports read each corner's own extraction.
- The top's ECO routes its repair buffers only after its timing, and one
  reroute went 5.7 mm round a full channel (`top_route_61`); a second
  round reads the result and mends what it finds, but the reroutes
  themselves are not bounded.
- Track spacing: the requirements state no track rate. The envelope runs
  were not repeated on release 1.6 (release 1.5: a track every 17 crossings
  with the mean-timer on, every 30 with it off, `envelope_17`,
  `envelope_18`).
- Density is not checked by the sign-off DRC at either level, and fill is
  left to the chip.
- Clock rule: the detailed router may report a rule net off its layers at
  its ends (DRT-9860). The project's rule spacing check was not run on
  release 1.6 (release 1.5: `rule_spacing_17`).
- CI: with the slice's mutants added to its function check, CI took 35
  minutes on a clean clone with an empty HOME (`ci18`), past its aim of 20.

## Pending

signoff/pending lists what is open:

- `bxid:goals:bench_fit_interval_cycles`: the throughput target is missed,
  8.08 cycles per finished candidate in the worst slice at 0.97 refits per
  candidate against at most 8.0 (Known limits). The top's sign-off ends
  `SIGNOFF OPEN` on it, and its release run is not made.
- `ci:check-floorplan`: the placed slice's utilization of 64.4% is above
  the floorplan check's band of 50% to 60% (Known limits); CI prints the
  check as open.
- `clock_rule_spacing` (a fault of the sign-off command, so its reason starts
  with `tool:`): the sign-off routing check notes that "nets with a
  non-default rule were held to the LEF's spacing, not to that rule's", so
  it checks nothing of the clock trunk's and branches' double spacing. Tried
  again on release 1.6, it notes the same (`signoff_bxid_16`). The project's
  own `make rule-spacing` stands in. It holds the top's clock rule nets and
  the slice's upper clock tree to their rules' spacing. It passed release 1.5 (`rule_spacing_17`) and
  was not run on release 1.6. It
  was seen to fail on a damaged DEF (`rule_spacing_fail_1`) and on real
  faults of working layouts (`rule_spacing_4`, `rule_spacing_9` on
  `top_route_51`, and `rule_spacing_16` on `top_route_71`). Tapered pin
  accesses, the rules' widths and the cut layers are not checked by it.

The die-area goal of the limits stays at release 1.1's 12.95 mm2, as a
ceiling; the die of release 1.2, 12.17 mm2, is kept.

## Releases

| release | commit | sign-off runs | what changed |
|---|---|---|---|
| 1.0 | e54d98c | make_signoff_2: signoff_bxid_slice_5, signoff_bxid_6, handoff_2, release_bxid_slice_1, release_bxid_1 | first release; the AXI clock's divider at the west entry |
| 1.1 | 3be47a6 | make_signoff_4: signoff_bxid_slice_8, signoff_bxid_9, handoff_7, release_bxid_slice_3, release_bxid_3 | the AXI clock divided at the clock root, with its own branch back to the AXI registers; the buffer at each top scan input kept; an ECO file per level (routed layouts unchanged); the hand-off manifest read back (14 checks); the clock rule spacing check, the worst paths by group and the AXI registers in the clock report |
| 1.2 | 0438594 | make_signoff_7: signoff_bxid_slice_9, signoff_bxid_10, handoff_8 (13 of 14, scan_en port open), release_bxid_slice_4, release_bxid_4 | a die of 3,489.12 um square (12.17 mm2, from 12.95): margins sized from their units and the east lane's tracks, the AXI slave and the bridge partly in the horizontal channel, the eastern slices' configuration buses along the channel, a strap pair in each side margin, a clock subtree for the channel's core registers; antenna checks with the kit's deck and a stricter copy; slice diodes on free sites and buffers at far slice inputs; margins' utilization in the layout figures; the slice unchanged |
| 1.3 | 62df8af | make_signoff_8: signoff_bxid_slice_10, signoff_bxid_11, handoff_9, release_bxid_slice_5, release_bxid_5 | a buffer of its own beside the `scan_en` pin, kept out of timing repair with the pin's net, so that the top's view gives that port's slack as flat timing does (the port check failed in release 1.2); the top's layout placed and routed again on the floorplan of release 1.2; the slice unchanged |
| 1.4, first candidate | 50821f2 | make_signoff_10: signoff_bxid_slice_11, signoff_bxid_12, handoff_10, release_bxid_slice_6, release_bxid_6 | sign-off times every corner with the kit's cell library; the flow extracts every routed layout as sign-off does, one SPEF per corner, for its ECO stages, views, reports and hand-off; the slice's ECO repairs setup and hold on that (outline, pins and layout up to the detailed route unchanged); the reset pins' input delays count from `clk`; the top placed and routed again on the floorplan of release 1.2 at a placement density of 0.45, with the AXI branch's driver 10 um east of the test clock select; the scan crossing and path agreement checks; the top's picture from its merged GDS |
| 1.4 | 6fb7a49 | make_signoff_13: signoff_bxid_slice_12, signoff_bxid_13, handoff_11 (at 6e7d9df), release_bxid_slice_7, release_bxid_7 | port budgets counted from the mean clock arrival as a number wherever one corner is loaded (the agreement check now passes on all ten paths); the slice's stages and the top's global route estimate from the extraction rules at the slow corner's capacitance; the top's ECO in two rounds, with long nets held under the kit deck's whole-net antenna cap; both levels rebuilt from synthesis on the same RTL, outline, pins and floorplan |
| 1.5 | fc4dde3 | make_signoff_15: signoff_bxid_slice_14, signoff_bxid_15, handoff_12, release_bxid_slice_8, release_bxid_8 | spare islands at both levels (46 in the slice on a 7 by 7 grid before global placement, 35 at the top along the margins and channels, spare flops on the clock trees and in the scan chains, one flop of each island near the AXI registers on `axi_clk`) and a spare map per level; decaps before the first detailed route with a reserve of fill, which the ECO rounds keep; standalone constraints per level, mode and corner in the hand-off, checked against sign-off's port slacks; the equivalence proofs leave out the unused spares; the spare report; TopMetal2 closed to signal routing west of the die-wide straps; placement pictures with the islands |
| 1.6, not signed off | 94c093c | make_signoff_16 (at 94c093c): signoff_bxid_slice_15 (FAIL, RTL comparison), signoff_bxid_16 (not ended at the write-up), slice_rtl_1 | windows closed in arrival order through one ingest queue per path, with room flags in place of the slices' hit ready and the pins as the only place that holds a hit; an epoch bit on the markers and the seeder's restart; 32 segment queue entries; the pair link's marker cycle; the decoder's outside syndrome; the bridge's response order; the router's data flops without clock gates; the top's routes after the repair allowed to carry the channel's overflow into the detailed route |

A release is rebuilt from a checkout of its commit with `make signoff`
(add `SIGNOFF_FLAGS=--record` to write runs/signoff.csv again), then
`make handoff` and `make release`. Each release run holds its level to the
sign-off command's release bars, with the main figures within 2% of
runs/signoff.csv: for 1.5, `release_bxid_slice_8` and `release_bxid_8`
both ended `SIGNOFF PASS` (30 and 31 checks, record 18 of 18 and 19 of 19). Release 1.4 is rebuilt the same way from a checkout of
6fb7a49, whose runs/signoff.csv holds its own figures, with `make handoff`
from 6e7d9df; for 1.4, `release_bxid_slice_7` ended `SIGNOFF PASS`
(30 checks) and `release_bxid_7` ended `SIGNOFF PASS` (31 checks); for
release 1.4's first candidate, `release_bxid_slice_6` and `release_bxid_6`
did the same; for 1.3, `release_bxid_slice_5` ended `SIGNOFF PASS` (30 checks)
and `release_bxid_5` ended `SIGNOFF PASS` (31 checks); for 1.2,
`release_bxid_slice_4` and `release_bxid_4` did the same. For 1.4,
`make handoff` ran at 6e7d9df, which adds to 6fb7a49 only the hand-off
port check's reading of budgets counted from a number (layouts unchanged).
Release 1.4's first candidate is rebuilt the same way from a checkout of
50821f2, whose runs/signoff.csv holds its own figures; its `make signoff`
ends "failed: path-agreement" (`make_signoff_10`), and its `make handoff`
ran at 022a76b. Release 1.3 is rebuilt the same way from a checkout
of 62df8af, whose configurations name no corner, so that sign-off times it
with the flow platform's copy of the cell library, as it was signed off;
its runs/signoff.csv holds its own figures. Release 1.2 is
rebuilt the same way from a checkout of 0438594, whose runs/signoff.csv
holds its own figures. Release 1.1 is rebuilt the same way from a checkout of 3be47a6, whose
runs/signoff.csv holds its own figures. A checkout of 0c3d44d (3be47a6 plus
documents) rebuilt its slice and top with `make gds-slice abstract-slice
gds-top`, and the top's GDS came out byte for byte as released (sha256
8f2a41e1..., `rebuild_1_1`). Excerpts
stand in runs/release_bxid_slice.txt and runs/release_bxid.txt. Release 1.0
was rebuilt on the current tools from a clean clone at 4ade42d, which adds
only documents and the envelope step of `make signoff` to e54d98c: both
levels came out byte for byte as before and ended `SIGNOFF PASS` again
(`rebuild_1_0`).

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench mutants of both levels and took 35 minutes on a clean
clone with an empty HOME (`ci18`), past the aim of 20 minutes.

The full sign-off is `make signoff`, the views for chip integration are
built and read back by `make handoff`, and `make release` runs the release
bars of both levels after them. doc/building.rst describes every target.

## Tools and documents

The sign-off command `signoff` is a tool this project needs; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the commands behind each make target
are listed in [tools/README.rst](tools/README.rst). The open tools used
besides them are OpenROAD (the extraction of routed layouts at the three
RC corners, as sign-off extracts; pictures; view checks), KLayout's Python
module (the GDS merge, the top's picture and the hand-off's LEF check, with
the Python that `PYTHON_EXE` names), KLayout in batch (the kit's antenna deck and its
stricter copy, `make antenna-strict`), Verilator (through the sign-off
command) and Python 3 with pytest (the reference model's tests).

The chip team's notes are [doc/integration.rst](doc/integration.rst). The
specification, the interface and the design review are in doc/, and the run
records in runs/.
