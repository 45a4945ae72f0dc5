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

Placed slice (left, 1,620 x 1,550 um, SRAM stack in the outer corner) and
placed top (right, 3,602 um square, slices as mirrored copies):

<img src="doc/images/bxid_slice_placed.png" width="300"> <img src="doc/images/bxid_placed.png" width="300">

**Status: not signed off.** The design is placed at both levels with timing
met at the slow corner. The clock trees, routing, GDS and the full sign-off
run are the next work. RTL is not frozen.

## Targets and results

The run names refer to runs/runs.csv and the records beside them; each
record says which state of the design it ran on.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.518 ns | slice WNS +0.306 ns, top WNS +0.960 ns after detailed placement (ideal clocks) | slice_place_2, top_place_1 |
| AXI clock | 15.037 ns (clk / 2) | timed in the top placement, met | top_place_1 |
| throughput | at most 8 cycles per finished candidate per slice | 5.69 (worst slice, 0.30 refits per pass) | bench_2 |
| latency, two refits, no contention | at most 88 cycles | 88 | bench_2 |
| testbench mutants (sign-off command) | 26 of 30 over all modules, 14 of 20 in control | 29 of 30, 18 of 20 | bench_3 |
| slice cells | planned 18,000 (ceiling 36,000) | 62,687, **over** | synth_slice |
| top cells | planned 10,000 (ceiling 20,000) | 15,260 | synth_top |
| slice utilization | 54% | sized at 54%, 56% of the core after placement with the SRAMs | slice_place_2 |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | top_place_1 |
| port budgets (hits 4.9 ns, crossing number 3.4 ns, segments 3.0 ns, AXI 6.8 ns) | as specified | in the constraints, met at placement | top_place_1 |
| full scan, four chains per slice | 18 chains | slice: 4 chains of 2,160 or 2,161 flops; the top's 2 chains are not stitched yet | slice_place_2 |
| tap spread, skew, insertion, hold buffers | 60 ps, 0.6 ns, 5.1 ns, 8% | not measured: no clock tree yet | |
| static IR drop | 2% slice, 1% top | not measured: no routed grid yet | |
| top global route | no overflow | 7,132 tracks over at the vertical channel's mouths, **open** | top_route_trial |

What is open, the testbench's own misses included, is listed in signoff/pending.

## Tools

The sign-off command `signoff` is a tool this project needs; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools and the exact commands behind each make target are listed
in [tools/README.rst](tools/README.rst). The open tools used besides them are
OpenROAD (pictures, checks), Verilator (through the sign-off command) and
Python 3 with pytest (the reference model's tests).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It synthesizes the slice, places it through detailed placement (stopping on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an open supply pin), and then runs the model's tests, the sign-off
command's lock, design and testbench checks on both levels (with mutants on
the top), the floorplan and scan check, equivalence of the placed slice with
the RTL, and the sign-off command's early constraint check on both levels.
It closes with a line `N passed, N failed`. A check that fails while
signoff/pending lists it as `ci:NAME` is printed as open and counted in
neither number. At present that is the proof of the synthesized slice
against its RTL, whose search ends inconclusive on one product bit.

Other targets: `make synth-slice`, `make place-slice`, `make abstract-slice`,
`make synth-top`, `make place-top`, `make equivalence-slice`, `make equivalence-top`,
`make check-floorplan` and `make pictures`. The reference model writes the
test cases with `python3 model/gen_cases.py --out tests/cases`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, slice units, top units |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and case generator |
| tests/ | generated cases and the model's tests |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-level stage scripts |
| signoff/, designs/ | sign-off configuration and design descriptions |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
| tools/ | everything that names the implementation tools |
