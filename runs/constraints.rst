Port budgets of the slice
=========================

The slice is hardened on its own, so every one of its ports gets a budget,
and the top is then timed through the slice's timing views. A budget is an
input or output delay against the mean clock arrival at the slice's own
registers, exactly as the top's port budgets are. The slice tree was
planned at a fixed 1.5 ns from its clock pin (it came out at 1.610 ns in
``slice_route_4`` and at 1.483 ns in the final ``slice_route_6``,
``signoff_bxid_slice_5``), and the top hangs its own registers below a delay that
matches the slice's timing view, so a register of the top and a register of
a slice see the same mean arrival. That lets us split each cycle between the two levels
without knowing the trees in detail.

Both levels run at 7.518 ns with 0.2 ns of setup uncertainty, which leaves
7.318 ns for every path that crosses the boundary.

Figures used
------------

The figures below are slow-corner estimates from the kit's Liberty, before
layout. They are only used to check that each side keeps a margin.

========================================================== ===========
item                                                       value
========================================================== ===========
clock to output of a flop with a pin load                  0.45 ns
buffer driving 100 fF                                      0.3 ns
repeated route on the middle metals                        0.4 ns/mm
skew between a top register and a slice register           0.3 ns
OCV on the uncommon part of the tree (5% of about 5 ns)    0.25 ns
========================================================== ===========

So a path between the levels loses about 0.55 ns to the clock alone, on top
of its flops and wires.

Budgets
-------

Inputs count from the launching register of the top (or the neighbour) to the
slice pin. Outputs count from the slice pin to the capturing register outside.
All minimum delays are 0 ns, and hold is repaired at the receiving end.

================================== ===== ====== ============================ =====================================
ports                              dir   budget outside the slice             inside the slice (7.318 ns - budget)
================================== ===== ====== ============================ =====================================
hit0_*, hit1_* (valid, data)       in    4.5 ns router output flop beside    2.82 ns, pin to input register
                                                the pin, about 1.1 ns
hit0_ready, hit1_ready             out   4.0 ns channel wire and the         3.32 ns, ingest backpressure logic
                                                router's enables, about 2 ns
row_in_*, col_in_*                 in    4.5 ns neighbour's link flop and    2.82 ns, pin to arrival register
                                                the 60 um channel
row_out_*, col_out_*               out   4.5 ns channel and the neighbour's  2.82 ns, link flop to pin
                                                own input share
crossing_number                    in    4.5 ns last crossing_input stage    2.82 ns, pin to input register
                                                beside the pin
seg_ready                          in    3.5 ns pair link or merger          3.82 ns, queue pop logic
                                                ready logic
seg_valid, seg_marker, seg_data    out   4.0 ns wire to the pair link or     3.32 ns, flop to pin
                                                merger input register
cfg_req_* inputs                   in    4.0 ns config_bridge flop in the    3.32 ns, decode and register writes
                                                west margin, up to 3.3 mm
                                                away, about 2.3 ns
cfg_req_ready, cfg_rsp_*, alert    out   4.0 ns up to 3.3 mm back to the     3.32 ns, flop to pin
                                                bridge, leaving 2.1 ns for
                                                its response select
rst_n, slice_index                 in    2.0 ns retiming flop copy beside    5.32 ns, the slice's reset tree
                                                the pin, about 1.1 ns        (recovery at every register)
scan_en, test_mode, scan_in        in    3.0 ns top pin (1.0 ns budget),     4.32 ns
                                                up to 1.9 mm of route and
                                                the clock, about 2.3 ns
scan_out                           out   1.5 ns up to 1.9 mm to the east     2.3 ns after the falling-edge
                                                edge and the top pin's       lockup latch that ends each chain
                                                1.0 ns, about 2.3 ns         (launch at half the period)
================================== ===== ====== ============================ =====================================

The registered interfaces (hits, crossing number, links) get the largest
input budget because the slice only has a short route from its pin to the
input register. For example, a hit leaves the router's output flop at
0.45 ns, crosses about 0.2 mm of channel (0.1 ns) and loses 0.55 ns to the
clock, so it reaches the slice pin well inside the 4.5 ns. The slice then has
2.82 ns for a route and a buffer that take about 0.6 ns.

A link between two slices uses the output budget of one and the input budget
of the other. If both use all of their share, the sum is
2.82 + 2.82 = 5.64 ns, and the 1.68 ns that remain cover the channel crossing
(about 0.05 ns, one pin pitch of jog) and the 0.55 ns of clock between two
slices, with about 1.1 ns to spare.

The handshake signals are the tight ones. seg_ready is combinational in the
top's pair link and merger, so it gets 3.5 ns outside, and the slice keeps
3.82 ns to pop its queue. hit0_ready and hit1_ready feed the enables of the
router's last stage, which takes about 1.5 ns of logic after the wire, so the
top gets 4.0 ns and the slice 3.32 ns for its backpressure decision.

The retimed reset is released on clk at the top, so the slice times its
recovery and removal like data. Its short 2.0 ns input budget gives the
slice 5.32 ns for a reset tree over all of its registers. slice_index is
tied at the top and shares that budget, which keeps the strap out of the
slice's critical paths without an exception.

Scan shift runs at 40 ns. Both levels give the scan ports 10 ns in and out,
and the slice's reset pin 10 ns, because in test mode it comes straight from
the top's rst_n pin. The functional ports keep their functional budgets in
shift mode, so that no chain end is left unconstrained.

Sign-off configuration
----------------------

Each level's sign-off configuration must carry these budgets as port
entries, with sg13g2_buf_4 as the driver and 20 fF as the load:

- slice, func: the table above, plus a driver entry for clk.
- slice, shift: inputs at least 2.0 ns and outputs at least 4.0 ns.
- top, func: the locked budgets, plus scan_en, test_mode and scan_in at
  1.0 ns in, scan_out at 1.0 ns out, and drivers on clk, rst_n and
  axi_rst_n (input delay 0 ns).
- top, shift: inputs from 0 ns and outputs from 3.0 ns.

Before the clock tree
---------------------

A slice's timing view already holds the delay from its clock pin to its
registers (1.603 ns at slow in the view of ``slice_route_4``, 1.544 ns in
that of ``slice_route_6``). Until the
top's tree exists, the top's constraints therefore give the four slice
clock pins an ideal latency of -1.5 ns, the plan's figure, so that the slices'
registers and the top's registers stand at the same ideal edge, as the tree
will later put them. After the tree the clocks are propagated and this line
no longer applies.

Switches
--------

=============== =========================== ====================================================
variable        set by                      effect
=============== =========================== ====================================================
SCAN_EN_FREE    the layout flows            scan_en is left free in func, so that the shift paths
                                            get hold repair along with the functional ones
TIMING_VIEW_SDC the slice's view writer     clk gets a 0.15 ns transition in place of a driving
                                            cell, which the writer would add into every arc
=============== =========================== ====================================================

Exceptions
----------

The constraints hold no multicycle path and no false path inside a clock.

=========================== ====== ============================================================
exception                   mode   reason
=========================== ====== ============================================================
test_mode, scan_en constant both   selects the mode
clock select arc A1 to X    func   the timer keeps clk on the select's output despite the
                                   constant select, so the arc is disabled and axi_clk alone
                                   reaches the AXI registers
reset bound, no hold        both   rst_n and axi_rst_n are asynchronous: bounded to the
                                   synchronisers (func, 3.0 ns, ending at the registers'
                                   reset pins) or to every reset (shift, 10 ns)
=========================== ====== ============================================================

Checks run
----------

The constraints were read on the synthesized netlists of both levels (the top
with the slice as a black box and with a Liberty stand-in of the slice built
from these budgets), and on placed layouts of both levels. The timer's
check_setup was clean in both modes at both levels, with and without the
switches. The sign-off command's early run passed lock, sdc, constrained and
exceptions at both levels, on the netlists and on the placed DEF files, with
port entries as listed above. On the placed top it judged paths into the
slices through the stand-in view only.

The placed DEF files carry power vias of the kit's own via rules
(viaTop1Array, viaTop2Array). A sign-off configuration must read the kit's
technology LEF for them, because the flow platform's copy names those rules
differently and the DEF then cannot be read.
