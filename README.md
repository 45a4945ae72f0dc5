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

**Release 1.10, built at commit 81ea03e, is signed off.** `bxid_slice`
ended `SIGNOFF PASS` in `make_signoff_31` (`signoff_bxid_slice_19`, 29
checks), a `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
9bfe4c4, whose slice inputs are those of 81ea03e (the later commits change
only the top's flow, the testbench's stride rounds and documents). In the
same clone, brought to 81ea03e with the top's build removed,
`make_signoff_32` rebuilt the top from synthesis and gave `SIGNOFF PASS`
for `bxid` (`signoff_bxid_24`, 30 checks), whose level check holds the
slice's sign-off to the current sources. The project's own steps after it
passed (equivalence of the routed levels, scan shift, flat timing, clock
report, layout figures, IR share, rule spacing, scan crossings, spare
report and envelope) except the path agreement, which is a listed miss
(Known limits). At its ports the block behaves as follows:

- Windows close in arrival order. Every hit and the crossing number take
  the same registers into the slice, direct hits and neighbours' copies
  reach one queue per superlayer path in the order in which the pins took
  them, and a window's marker follows the hits of its own cycle. The
  slices' `hit*_ready` flags are room flags, the pins take a hit only while
  all four are high, and nothing inside the block holds a taken hit.
- While a hit waits at the pins, the crossing number that the slices see
  stays at the hit's place. The changes that come meanwhile are logged and
  replayed after the hit in the order of the pins, a step of up to 64
  crossings as a small step and a larger one as a restart. So a hit
  presented by its window's closing cycle reaches that window however long
  it waits, also across a restart, and a small step during a wait closes
  the windows that it passes. A waiting hit with no change logged behind
  it may pass plain changes that came before it, so once a wait's cause
  has passed both streams take a hit in every cycle.
- A step of more than 64 crossings restarts the sequence: markers carry an
  epoch bit, and the restart marker clears the seeder's hit registers and
  becomes its last evaluated window. A restart is passed on only while
  every slice path has room for its marker and none came in the 12 cycles
  before, and restarts that come meanwhile are folded into one, so every
  slice marks every window that the pins close and the merge pairs the
  same windows.
- A full hit buffer holds its markers at the write port for as long as the
  output stalls and writes them in strides of at most 512 windows, so
  every slice evaluates every window that closed during the stall.
- The worst slice finishes a candidate every 8.00 cycles at one refit per
  candidate in the `throughput` run, and its segment takes 83 cycles
  against the bound of 88.
- The SEC-DED decoder counts a syndrome outside the codeword as a double
  error in every memory, and the bridge's response toggle moves one cycle
  after its data, so a core reset during a register access leaves a whole
  response or SLVERR (specification, section Resets).

The defects that each rule mends, with their tests, are the design
review's rows F1 to F14. No ECO script or metal patch of an earlier layout
stands in the tree: every layout is built by the flow from the RTL, and
its ECO stages are the flow's own, run in every build. Figures below come
from `make_signoff_31` (the slice) and `make_signoff_32` (the top and the
project's steps) unless the table names another run. One of the project's
checks misses: the path agreement, by 2.1 ps over its bound on the slice's
worst setup path (Known limits, signoff/pending).

The commits after 81ea03e change only the testbench's stall rounds, which
now run through one task with the same checks (ef71da5, 9e8a372), the
pending list, records, pictures and documents. CI passed at 81ea03e on a
clean clone with an empty HOME: 14 checks passed, none failed, and the
floorplan check is printed as open (`ci30`, 29 minutes beside the top's
sign-off). It passed again at a2cd76a (`ci31`, 30 minutes alone) and at
de87087, with the stall task (`ci33`, 28 minutes alone, the same mutant
counts).

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty, the kit's cell library at sign-off's RC corners | 7.518 ns | slice setup +0.351 ns (func, slow), hold +0.069 ns (fast); top setup +0.320 ns (func, slow), hold +0.141 ns (fast) | signoff_bxid_slice_19, signoff_bxid_24 | met |
| flat timing of both levels, func, each corner's own parasitics | met at slow and fast | setup +0.339 ns (slow), hold +0.069 ns (fast), both inside a slice | flat_timing_20 | met |
| flat timing, shift and capture | met at slow and fast | setup +3.352 ns (slow), hold +0.069 ns (fast) | flat_timing_20 | met |
| the flow's timing against sign-off's on the same files | within 10 ps on each level's worst setup and hold path at slow and fast and the top's reset paths | 9 of 10 paths within 1.2 ps; the slice's worst setup path at slow 12.1 ps apart, the flow slower | path_agreement_14 | missed by 2.1 ps, pending |
| spare cells | every register within 250 um of an island, 1% to 3% of each level's standard-cell area | slice 46 islands, 2.11%, farthest register 222.2 um; top 36 islands, 2.80%, farthest register 213.8 um | spare_report_9 | met |
| decoupling capacitance | decaps in the empty sites before the first detailed route, with a reserve | slice 36,470 decaps (403,688 um2), top 66,805 decaps (817,053 um2), with free row left as the ECO rounds' reserve; DRC clean with the kit's main and extra rules | signoff_bxid_slice_19, signoff_bxid_24 | met |
| throughput | at most 8 cycles per finished candidate per slice | 8.00 cycles per finished candidate in the worst slice at 1.00 refits per candidate, a mix of one-, two- and three-pass candidates under a backlog (the workload run: 5.62 at about 0.4 refits per candidate) | signoff_bxid_slice_19 (bench) | met, no margin (Known limits) |
| latency, two refits, no contention | at most 88 cycles | 83 in the worst slice (83, 83, 80, 80 in slices 0 to 3) | signoff_bxid_slice_19 (bench) | met |
| coverage, lines and branches | 90% each | slice 99.70% and 98.69% on the testbench of 9bfe4c4, top 100% and 99.17% | signoff_bxid_slice_19, signoff_bxid_24; in CI | met |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20, top 29 of 30 and 17 of 20 (survivors listed in Known limits) | ci30, ci33, signoff_bxid_24 | met, survivors listed |
| slice cells | about 60,000 planned, 120,000 in the limits | 68,917 by the sign-off count (71,599 from synthesis, 11,041 registers), 86,378 placed cells besides fill and decaps | signoff_bxid_slice_19 | met |
| top cells | 10,000 planned, 20,000 in the limits | 15,320 standard cells from synthesis | signoff_bxid_24 | met |
| outline | slice at most 2,502,327 um2, die at most 12,949,635 um2; the project's target 12.2 mm2 | slice 1,618.56 x 1,546.02 um, die 3,489.12 um square, 12,173,958 um2 | signoff_bxid_slice_19, signoff_bxid_24 (goals) | met |
| slice utilization | 54% at RTL freeze | 71.2% of the core by sign-off's count; 66.8% placed by the floorplan check's count, over its band of 50% to 60% | signoff_bxid_slice_19, ci30 | over the check's band, pending |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_18 | met |
| the top's margins | each under 70% (the project's bound) | south 29.4%, north 45.1%, west 29.9%, east 12.2%; channels 18.9% and 21.7% | layout_figures_18 | met |
| AXI clock divided at the root | divider at the clock root | divider flop 21.0 um and test clock select 1.4 um from the die's centre, beside the root buffer | clock_report_19 | met |
| tap spread | 60 ps | 2.2 ps slow, 2.0 ps fast | clock_report_19 | met |
| skew over both levels, AXI registers included | 0.6 ns | 0.270 ns slow, 0.190 ns fast (0.327 ns at slow in func with the AXI registers) | clock_report_19 | met |
| insertion delay | 5.1 ns | 2.208 ns slow, 1.001 ns fast (2.265 ns at slow with the AXI registers) | clock_report_19 | met |
| AXI registers against all registers | (within the skew) | mean +0.227 ns slow, +0.070 ns fast in func; +0.172 and +0.053 ns in capture | clock_report_19 | reported |
| slice tree, pin to registers | 1.5 ns at slow (plan) | 1.403 ns from the tap to the registers' mean arrival at slow (1.338 and 1.525 ns) | clock_report_19 | met |
| hold buffers | under 8% of cell area | 0.72% over both levels | flat_timing_20 | met |
| static IR drop, shared between levels | 3% per rail | 1.511% worst (VSS of slices 0 and 1: 1.483% in the slice and 0.028% from the top) | ir_share_16 | met |
| routing | no overflow, no DRC | slice: no router violation, DRC clean; top: no router violation, DRC clean, the routes after the repair 310 tracks over the adjusted capacity at the south mouth of the vertical channel (Known limits) | signoff_bxid_slice_19, signoff_bxid_24 | met, with a caveat |
| antennas | the kit's rules | sign-off antenna check passes at both levels; the kit's deck and its stricter copy were not run on release 1.10's GDS | signoff_bxid_slice_19, signoff_bxid_24 | met by sign-off |
| clock rule spacing | the rule's double spacing | every rule net of both levels at or above its rule's spacing, least margin 0 um at the top (the project's own check, see Pending) | rule_spacing_21 | met |
| LVS | clean | slice pass, top pass (the slice as a black box), decaps and spares in | signoff_bxid_slice_19, signoff_bxid_24 | met |
| full scan | four chains per slice, two for the top | 18 chains shift without a corrupted bit, 48,454 scan flops; the two links where the top's chains pass between clock subtrees without a lockup latch hold by at least +0.213 ns at fast | scan_shift_15, scan_crossings_10 | met |
| equivalence with the RTL | proved | top: placed against RTL (1,040 points), routed against placed (18,475); slice: routed against placed (59,750) (eq_16), synthesized against RTL and placed against synthesized (in CI, ci30); scan_en and test_mode held low; the unused spares left out, read from each database's spare map | eq_16, ci30 | proved |
| hand-off | every view loads; standalone constraints within 10 ps of sign-off's port slacks | not run on release 1.10's layouts (release 1.8: 16 of 16 checks, handoff_14) | handoff_14 | not run |
Run names refer to runs/runs.csv and the records in runs/.

## Known limits

These targets are missed:

- The slice's floorplan check holds the placed utilization to a band of 50%
  to 60%, and the RTL puts it above that on the outline frozen at 54%,
  66.8% in `ci30`. CI prints it as open (signoff/pending). The slice routes
  with no violation and meets timing at it (`signoff_bxid_slice_19`).
- The path agreement holds the flow's timing to sign-off's within 10 ps on
  each level's worst paths. On the slice's worst setup path at slow the
  flow reads 12.1 ps less slack than sign-off (`path_agreement_14`). Both
  read the same SPEF, and the path's one weak stage is a size-1 repair
  buffer driving 0.109 pF at a slew of 0.79 ns, where the two timers' wire
  delays part. The flow errs on the safe side, sign-off gives the path
  +0.351 ns, and the other nine paths agree within 1.2 ps. The miss is
  listed in signoff/pending.

These targets are met, each with a caveat:

- Throughput: the worst slice of the `throughput` run finishes a candidate
  every 8.00 cycles under a backlog at exactly one refit per candidate, on a
  mix of one-, two- and three-pass candidates (`signoff_bxid_slice_19`).
  Two lanes that lose no start take exactly that, so at one refit per
  candidate the target has no margin. The workload run, at about 0.4 refits
  per candidate, reads 5.62 (`workload_fit_interval_cycles`).
- RTL comparison of the slice: the sign-off comparison passes, but 1,083 of
  its 33,718 compare points (mostly the fit lanes' sums, scaled products
  and residuals and the words decoded from the SRAMs) rest on random cycles
  instead of a proof (`signoff_bxid_slice_19`). The ingest queues stand
  under `[[retimed]]` in the slice's configuration, because each queue has
  19 entries behind 5-bit pointers, and from a start state with a
  pointer past the last entry, which neither reset nor operation reaches,
  the RTL's accesses of that entry and synthesis's decode differ (the
  comparison fails on them without it, `signoff_bxid_slice_15`). The
  project's own proofs of the slice are complete (`eq_16`, `ci30`).
- Load at the pins: a path's write port takes about 0.6 hits a cycle at the
  default settings (a cycle for each crossing's marker and one table slot
  in 16), so a heavier load on one path holds its stream at the pins by
  `hit*_ready`. The crossing number that the slices see stays at the held
  hit's place, so the hit reaches its window, and every slice's markers and
  segments come later by the wait and by the replay of the crossing numbers
  logged meanwhile. The latency target is set without contention, where
  nothing waits.
- A restart at a full hit buffer: the restart's marker waits at the write
  port until the buffer has room, and its path's room flag stays low
  meanwhile, so under a stalled output both streams wait at the pins from
  the restart until the output drains. Restarts that come meanwhile are
  folded into one, and every slice evaluates every window that they close
  (specification, section Crossing windows).
- The crossing-number log counts up to 8,191 crossings (about 205 us at the
  nominal rate) in each of its counts. A wait or a held restart that lasts
  longer loses the excess windows at every slice alike. A marker held at a
  full hit buffer counts up to 1,048,575 windows (about 26 ms), and a longer
  output stall leaves out whole orbits of empty windows in that slice. No
  run covers either case.
- After an output stall each slice evaluates the windows that closed
  meanwhile at about one a cycle and catches up in about 1.4 cycles per
  window behind. Meanwhile its hit buffers can fill again and drop hits
  (`DROPPED_FULL`), and the markers written in strides of 512 windows take
  buffer entries ahead of the first hits after the stall (specification,
  sections Hit buffers and Known limits). The `drops` run's stall of 2,250
  crossings loses no hit of the tracks that follow it from 30 crossings
  after the release; no run covers hits during a longer catch-up.
- While one stream's hit waits at the pins, the other stream is held for a
  cycle after each cycle in which a change of the crossing number can come
  unseen, so with the crossing number changing every three or four cycles
  it takes about seven hits in ten cycles until the wait ends (141 of 200
  in `crossing_order_7`). Once the wait has passed, both streams take a hit
  in every cycle (599 of 600 in the `backpressure` run's stream rate
  rounds, `bench_23`).
- Surviving mutants: the slice's mutants 6, 91 and 95 and the top's 26,
  91, 96 and 108 survive the testbench, above the bars (`ci30`,
  `signoff_bxid_24`). The stride rounds of the `drops` run (333bd91) fail
  on the slice's 0, 106 and 109 and the top's 20 and 107 of `ci29`,
  applied by hand to a copy of the RTL, and the sign-off mutant check
  counts them as killed since. The mutant record (runs/mutants.rst) shows
  why no port can see the survivors: slice 95 and top 108 touch only the
  span that a marker lost behind a held restart passes on, and no input at
  the ports loses such a marker.
- The top's routes after the repair stay 310 tracks over the global
  router's adjusted capacity at the south mouth of the vertical channel,
  where the hit router's lane nets and other nets of the top enter it. The
  detailed router closes them with no violation and the DRC is clean
  (`top_route_94`, `signoff_bxid_24`).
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
- The top's ECO routes its repair buffers only after its timing, and such
  reroutes went round a full channel and the north edge (`top_route_61`,
  `signoff_bxid_23`). A second and a third round each read the routes of
  the round before and mend what they find (`top_route_93`), but the
  reroutes themselves are not bounded, and the third round's own routes
  are judged only by sign-off.
- Track spacing: the requirements state no track rate. A track every 17
  crossings in one slice passes with the mean-timer on, and every 25 with
  it off and `MIN_LAYERS` at 6 (`envelope_25`, `envelope_26`).
- Density is not checked by the sign-off DRC at either level, and fill is
  left to the chip.
- Clock rule: the detailed router may report a rule net off its layers at
  its ends (DRT-9860). The project's rule spacing check passes
  (`rule_spacing_21`).
- CI: with the slice's mutants in its function check, CI runs over its
  aim of 20 minutes on a clean clone with an empty HOME: 34 and 29 minutes
  in `ci29` and `ci30`, each beside sign-off runs, and 28 to 30 minutes
  alone in `ci31` and `ci33` (22 minutes alone in `ci23` on release 1.8).

## Pending

signoff/pending lists what is open:

- `ci:check-floorplan`: the placed slice's utilization is above the
  floorplan check's band of 50% to 60% (Known limits); CI prints the check
  as open.
- `path-agreement`: the flow's timing of the slice's worst setup path at
  slow lies 12.1 ps from sign-off's, over the check's 10 ps (Known limits).
  `make signoff` ends with "failed: path-agreement".
- `clock_rule_spacing` (a fault of the sign-off command, so its reason starts
  with `tool:`): the sign-off routing check notes that "nets with a
  non-default rule were held to the LEF's spacing, not to that rule's", so
  it checks nothing of the clock trunk's and branches' double spacing. Tried
  again on release 1.10, it notes the same at both levels
  (`signoff_bxid_slice_19`, `signoff_bxid_24`). The project's own `make
  rule-spacing` stands in. It holds the top's clock rule nets and the
  slice's upper clock tree to their rules' spacing, and passes on release
  1.10 (`rule_spacing_21`). It was seen to fail on a damaged DEF
  (`rule_spacing_fail_1`) and on real faults of working layouts
  (`rule_spacing_4`, `rule_spacing_9` on `top_route_51`, and
  `rule_spacing_16` on `top_route_71`). Tapered pin accesses, the rules'
  widths and the cut layers are not checked by it.

The die-area goal of the limits is 12.95 mm2, a ceiling over the die's
12.17 mm2.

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
| 1.7 | 29f719a | make_signoff_17: signoff_bxid_slice_16, signoff_bxid_17; handoff_13, release_bxid_slice_9, release_bxid_9 (at 508eea1) | the seeder's evaluation stages hold on a full candidate queue in place of its candidate credits (throughput met); the ingest queues under `[[retimed]]` in the slice's configuration; both levels rebuilt from synthesis on release 1.5's outline, pins, floorplan, tree plan and grid |
| 1.8 | 6bba403 | make_signoff_18: signoff_bxid_slice_17, signoff_bxid_18; handoff_14, release_bxid_slice_10, release_bxid_10 (at c599aa9) | the crossing number that the slices see waits while a hit waits at the pins, and a restart step passes at once; no token joins a restart token's ingest entry (18 entries), and markers wait at a full hit buffer; a second ECO round in the slice; both levels rebuilt from synthesis on release 1.5's outline, pins, floorplan, tree plan and grid |
| 1.10 | 81ea03e | make_signoff_31: signoff_bxid_slice_19 (at 9bfe4c4); make_signoff_32: signoff_bxid_24; no hand-off or release run | a waiting hit with no change logged behind it goes on a new hit's terms, and a hit's last waiting slot is logged without a cut, so both streams run at a hit a cycle once a wait has passed; held markers written in strides of at most 512 windows with spans of up to 1,048,575 windows, and seven tokens at most in an ingest entry; a third ECO round at the top; the reset check from a random start state takes the sixth or seventh edge; both levels rebuilt from synthesis |
| 1.9 | 6a7e791 | make_signoff_26: signoff_bxid_slice_18 (at 4dfea3e); make_signoff_30: signoff_bxid_22; no hand-off or release run | crossing-number changes that come while a hit waits are logged and replayed after it, small steps as small steps and restarts as restarts; restarts are passed only while every path has room and 12 cycles apart, and folded meanwhile; a path's room flag is low while a restart token is on its way (19 ingest entries); the hit gate beside the hit pins and the crossing pins' register at the west edge; the die's 3,489.12 um side kept by the floorplan; a spare island where the channels cross; both levels rebuilt from synthesis |

A release is rebuilt from a checkout of its commit with `make signoff`
(add `SIGNOFF_FLAGS=--record` to write runs/signoff.csv again), then
`make handoff` and `make release`, which holds each level to the sign-off
command's release bars with the main figures within 2% of that commit's
runs/signoff.csv. Every release run named in the table ended `SIGNOFF
PASS`. Release 1.6 was not signed off, and no release run was made for
releases 1.9 and 1.10. Three older
releases need a note. Release 1.4's hand-off ran at 6e7d9df, which adds to
6fb7a49 only the hand-off port check's reading of budgets counted from a
number, and the `make signoff` of its first candidate (50821f2) ends
"failed: path-agreement" (`make_signoff_10`). The configurations of release
1.3 (62df8af) name no corner, so sign-off times it with the flow
platform's copy of the cell library, as it was signed off. Release 1.0,
rebuilt on the current tools from 4ade42d (e54d98c with documents and the
envelope step), came out byte for byte as released and ended `SIGNOFF PASS`
again (`rebuild_1_0`), and release 1.1's top GDS came out byte for byte
from 0c3d44d (3be47a6 with documents, `rebuild_1_1`). Excerpts of the
release runs stand in runs/release_bxid_slice.txt and
runs/release_bxid.txt.

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench mutants of both levels. On a clean clone of de87087
with an empty HOME it took 28 minutes (`ci33`: 14 passed, 0 failed, the
floorplan check open), against the aim of 20.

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
