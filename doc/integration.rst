Sambre-BXID integration notes
=============================

Sambre-BXID is handed to the chip as one hard block, ``bxid``, which holds
four copies of the hardened slice ``bxid_slice`` and 12 SRAMs. It runs on one
core clock of 7.518 ns (133 MHz) and takes its AXI4-Lite clock from that
clock inside. These notes give what the chip needs to place, supply, clock,
reset, time and test the block. The block is signed off at commit 81ea03e,
release 1.10, with the kit's standard-cell library at the slow, typical and
fast corners and sign-off's RC corners. Run ``make_signoff_31`` built the
slice from a clean clone of 9bfe4c4, whose slice inputs are those of
81ea03e, and ended SIGNOFF PASS (``signoff_bxid_slice_19``). Run
``make_signoff_32``, in the same clone brought to 81ea03e, built the top
on that slice, ended SIGNOFF PASS (``signoff_bxid_24``) and passed the
project's own steps but the path agreement (section What was run). Each
figure names the run that gave it. The supply, power and sign-off figures
are release 1.10's (``slice_route_14``, ``top_route_94``). The figures of
the clock tree, the port budgets' clock arrivals, the scan chains and pin
and route positions name release 1.9's runs (``clock_report_18``,
``signoff_bxid_22``, ``flat_timing_19``, ``scan_shift_14``,
``top_route_92``) and were not taken again here. Release 1.10's clock,
flat timing and scan figures stand in the README's targets table
(``clock_report_19``, ``flat_timing_20``, ``scan_shift_15``).

Outline
-------

The block is 3,489.12 um square (12.17 mm2), with its origin at the
south-west corner.
It uses every metal layer from Metal1 to TopMetal2, so the chip routes no
wire across it. The four slices (1,618.56 x 1,546.02 um each) stand as
mirrored copies around a vertical channel of 60.00 um and a horizontal
channel of 56.70 um (``layout_figures_17``). The top's own logic fills the
margins around them and part of the horizontal channel's west arm. The
margins are 128.52 um deep on the south and north, 46.56 um on the west and
64.80 um on the east, measured from the core's edge. The supply ring takes 40.32 um (west and east) and
41.58 um (south and north) between the die edge and the core.

Pins
----

Signal pins are 0.3 um wide and 1.0 um deep, at the die edge, on Metal3 on
the west and east edges and on Metal2 on the south and north edges. They are
placed (FIXED) on a pitch of 3.36 um. Positions below are pin centres along
the edge in the routed DEF of ``top_route_92``, counted from the west end
(south and north edges) or from the south end (west and east edges).

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 64

   * - edge
     - layer
     - span (um)
     - pins, in order
   * - south
     - Metal2
     - 2,936.40 to 3,161.52
     - ``hit0_valid``, ``hit0_ready``, ``hit0_data[0]`` to ``[31]``,
       ``hit1_valid``, ``hit1_ready``, ``hit1_data[0]`` to ``[31]``
   * - north
     - Metal2
     - 1,626.48 to 1,844.88
     - ``seg_valid``, ``seg_ready``, ``seg_data[0]`` to ``[63]``
   * - west
     - Metal3
     - 1,536.15 to 1,959.51
     - ``s_axi_awaddr[0]`` to ``[12]``, ``s_axi_awready``,
       ``s_axi_awvalid``, ``s_axi_wdata[0]`` to ``[31]``, ``s_axi_wready``,
       ``s_axi_wstrb[0]`` to ``[3]``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_bresp[0]`` to ``[1]``, ``s_axi_bvalid``, ``irq``,
       ``axi_rst_n``, ``rst_n``, ``axi_phase``, ``clk`` (1,744.47),
       ``crossing_number[0]`` to ``[11]``, ``s_axi_araddr[0]`` to ``[12]``,
       ``s_axi_arready``, ``s_axi_arvalid``, ``s_axi_rdata[0]`` to ``[31]``,
       ``s_axi_rready``, ``s_axi_rresp[0]`` to ``[1]``, ``s_axi_rvalid``
   * - east
     - Metal3
     - 1,682.31 to 1,806.63
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       interleaved from ``i`` = 0 to 17
   * - (top face)
     - TopMetal2
     - whole die
     - ``VDD`` and ``VSS`` (next section)

The south pins sit under the south-east slice, centred 400 um west of the
core's east edge, and the north pins at the mouth of the vertical channel. The
clock pin is level with the horizontal channel, so that the clock trunk runs
straight from it to the centre.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins, both on TopMetal2. Each
is a set of horizontal straps 10.0 um wide at a pitch of 90 um across the
whole die, plus its two horizontal sides of the TopMetal2 ring. The chip's
TopMetal2 straps must continue these at the same positions, or meet the
straps' ends at the west and east edges.

.. list-table::
   :header-rows: 1

   * - net
     - straps (centre y, um)
     - ring sides (centre y, um)
     - x extent (um)
   * - ``VDD``
     - 146.97 + 90 k, k = 0 to 36 (to 3,386.97)
     - 17.58 and 3,471.36
     - 11.32 to 3,477.80, straps and ring
   * - ``VSS``
     - 101.97 + 90 k, k = 0 to 37 (to 3,431.97)
     - 32.58 and 3,456.36
     - 11.32 to 3,477.80 for the straps, 26.32 to 3,462.80 for the ring

The two nets alternate every 45 um. The ring is 10 um wide on TopMetal1 and
TopMetal2 with 5 um between the nets. Under the TopMetal2 straps, TopMetal1
straps feed the top's Metal1 rails and each slice brings its own grid up to
TopMetal1, where the top's straps land on it with vias. The grid's layers and
pitches inside the block are tabled in the specification (section Power
grid).

The static drop inside the block, with ideal supplies at these pins, is
0.100% at the top (``signoff_bxid_24``) and 0.101% inside a slice
(``signoff_bxid_slice_19``). With the top's drop at each slice copy added to
the slice's own, at the timer's default activity (0.333 W a slice, far above
the workload's), the worst cell sees 18.13 mV on ``VSS``, 1.511% of 1.20 V,
and 16.33 mV (1.361%) on ``VDD`` (``ir_share_16``). The chip's own grid drop comes on top of this and is not
part of the block's 3% budget.

Power
-----

The sign-off command's power check reads the activity of the testbench's
sustained workload run (``test=workload``, 355.0 us of simulated time) at the
typical corner (1.20 V, 25 C) in functional mode.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - run
   * - one slice
     - 43.0 (clock 21.7, sequential 19.7, combinational 1.6, SRAMs 0.11)
     - ``signoff_bxid_slice_19``
   * - the top's own logic
     - 27.7
     - ``signoff_bxid_24``
   * - the block, four slices included
     - 199.8 (172.1 in the four slices)
     - ``signoff_bxid_24``

That is about 167 mA from a 1.20 V supply. The SRAM figure is an estimate,
since it comes from the kit's Liberty models of the memories. Leakage is
0.044 mW a slice and 0.057 mW at the top, most of it in the decaps. No
figure was taken at the slow or fast corner. The drop analysis above uses
the timer's default activity instead (1.410 W for the block,
``ir_share_16``), which is a bound for supply sizing rather than a figure of
use.

Clock
-----

Clock pin
~~~~~~~~~

``clk`` is the only clock input. The block was timed with every input,
``clk`` included, driven by ``sg13g2_buf_4`` (output ``X``) and every output
loaded with 20 fF. The top's constraints set no input transition, so the
transition at the pin is that of the driving cell into the pin wire and the
one load behind it, the entry buffer (``sg13g2_buf_16``) beside the pin. The
chip must drive ``clk`` at least as strongly. The functional period is
7.518 ns, the shift and capture period 40 ns, with 0.2 ns setup and 50 ps
hold uncertainty, and 5% on-chip variation on cells and wires.

H-tree
~~~~~~

The entry buffer drives a trunk on TopMetal2 along the horizontal channel to
the root buffer at the centre of the slice array. Two equal branches run on
TopMetal1 north and south along the vertical channel to a branch point level
with each pair of slice clock pins, 801 um either side of the root, so every
path from the pin to a slice tap has the same length and the same buffers.
Trunk and branches use double width and double spacing. Each branch buffer
also drives the subtree of the top's registers on its side, behind delay
cells that bring their mean arrival to the taps' arrival plus the slice's own
tree (1.600 ns at slow in its timing view), less 0.3 ns that extraction
adds to the top's subtrees against the placement's estimate
(``top_route_92``). The core registers in the horizontal channel have a
subtree of their own on a branch from the root along the channel, and the
AXI clock has a branch of its own from the root (section AXI clock).

The figures below are from the flat clock report over both extracted
levels, each corner on its own SPEF (``clock_report_18``, one corner a
session), with the spare flops among the sinks. The top's registers come
0.016 to 0.024 ns after the slices' means at slow and 0.009 to 0.016 ns
before them at fast, within the skew limit. The slice's own tree has a mean
insertion of 1.525 to 1.526 ns at slow from its ``clk`` pin, 0.026 ns over
the planned 1.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - slice taps, from the ``clk`` pin (ns)
     - 0.585 to 0.593
     - 0.240 to 0.246
     -
   * - tap spread (ps)
     - 7.3
     - 6.8
     - 60
   * - slice registers, mean (ns)
     - 2.111 to 2.119
     - 0.931 to 0.938
     -
   * - top registers, mean (ns)
     - 2.135
     - 0.922
     -
   * - AXI registers, mean (ns)
     - 2.308
     - 0.991
     -
   * - all registers, mean (ns)
     - 2.116
     - 0.934
     -
   * - skew over both levels, AXI registers included (ns)
     - 0.374
     - 0.176
     - 0.6
   * - insertion delay, latest register, ``clk`` registers (ns)
     - 2.211
     - 0.997
     - 5.1
   * - insertion delay, latest AXI register (ns)
     - 2.359
     - 1.010
     - 5.1

The port budgets count from the mean arrival at the top's own registers
(section Port budgets).

AXI clock
~~~~~~~~~

``axi_clk`` is ``clk`` divided by two at the clock root. The divider flop,
its clock buffer and the test clock select stand beside the root buffer and
hang on its output. A trunk-size buffer 10 um east of the select drives a
branch with the trunk's rule, 1.6 mm back west along the horizontal channel
to a subtree buffer among the AXI registers in the west margin, and the AXI
registers' own tree hangs below it. The branch is set to TopMetal2, but the
router laid 1,487 um of its 1,585 um on Metal5 (``top_route_92``). The AXI
subtree is levelled like the others toward the core registers' mean
insertion at slow, but its path through the divider is longer than that
even without a delay cell, so its registers see their edge later. The two
clocks keep a fixed phase and are timed together, so no path between them is
a crossing. In test mode the select passes ``clk`` to the AXI registers
through delay cells that are levelled at the fast corner to the functional
AXI arrival there. The AXI registers see their edge 0.191 ns after the mean
of all registers at slow and 0.057 ns after it at fast, and in capture
0.177 ns and 0.059 ns after it (``clock_report_18``). The skew with
them stays within the 0.6 ns limit.

``axi_phase`` is an output on the west edge, from a flop placed beside its
pin. It is high in the core cycle that ends with a rising edge of
``axi_clk``. The chip's AXI master must change and sample the AXI signals
only at those ``clk`` edges. ``axi_phase`` is timed on ``clk`` with a
3.0 ns output budget. Its value is undefined until both resets have been
asserted together once.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Both are
asynchronous and active low, and each reaches only its synchroniser and
retiming flops, which release it on the clock. Those of ``rst_n`` stand in
the clock root at the centre. Those of ``axi_rst_n`` stand beside the AXI
registers in the west margin, near the pin. The chip must follow these rules, which the interface document gives
in full (section Resets):

* At power-up both resets must be asserted together, because the clock
  divider is cleared only while both are low. Until then ``axi_clk`` and
  ``axi_phase`` are undefined.
* Each reset must be held for at least 8 core cycles (four ``axi_clk``
  cycles for ``axi_rst_n``), counted on a running ``clk``.
* The core leaves reset at the fifth rising ``clk`` edge after ``rst_n``
  rises, and the AXI domain at the third rising ``axi_clk`` edge after
  ``axi_rst_n`` rises. Slice registers answer SLVERR until their slice shows
  ready, a few AXI cycles later.
* Either reset may be asserted alone at any time. A reset of one domain
  never stops or shifts the other domain's clock.

The constraints give both pins an input delay of 0 ns and bound the route from
each pin to its registers by 3.0 ns (``set_max_delay``), with no hold
relation to either clock. Release is safe at any time because of the
synchronisers.

Port budgets
------------

Every budget is an input or output delay against the mean clock arrival at
the registers of its level, not against the ``clk`` pin. At the top that
arrival is 2.135 ns after the pin for ``clk`` and 2.309 ns for ``axi_clk`` at
slow, and 0.923 ns and 0.991 ns at fast (``signoff_bxid_22``). The
constraints take ``clk``'s as a number when one corner is loaded, and
``axi_clk``'s from the register nearest the mean (specification, section
Sign-off corners and parasitics). A chip register
that launches into the block or captures from it must therefore see its own
edge at about the same time, or the difference comes out of the budget.
For example, a chip register clocked 0.5 ns earlier than the block's mean
has 4.4 ns, not 4.9 ns, for a hit from its clock pin to the block's pin.

Top
~~~

The top's budgets are the requirements' figures. They stand in
``signoff/bxid.toml`` as ``[[timing.port]]`` entries and in the constraints
of each mode (``constraints/bxid_func.sdc``, ``bxid_shift.sdc`` and
``bxid_capture.sdc``). Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 38

   * - ports
     - dir
     - clock
     - budget outside (ns)
     - derivation
   * - ``hit0_*``, ``hit1_*`` (valid, data)
     - in
     - clk
     - 4.9
     - 65% of the period, because the TDC's outputs cross the die; the block
       keeps 2.6 ns to its pin register
   * - ``hit0_ready``, ``hit1_ready``
     - out
     - clk
     - 4.9
     - from a flop near the pin, the same share as the data
   * - ``crossing_number``
     - in
     - clk
     - 3.4
     - requirement
   * - ``seg_ready``
     - in
     - clk
     - 3.0
     - requirement for the segment port
   * - ``seg_valid``, ``seg_data``
     - out
     - clk
     - 3.0
     - requirement
   * - ``axi_phase``
     - out
     - clk
     - 3.0
     - a flop beside the pin, same budget as the segments
   * - AXI inputs
     - in
     - axi_clk
     - 6.8
     - requirement, of the 15.036 ns AXI period
   * - AXI outputs and ``irq``
     - out
     - axi_clk
     - 6.8
     - requirement
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - clk
     - 1.0 (func), 10.0 (``scan_in``, shift)
     - they carry no data in func; the chains shift at 40 ns
   * - ``scan_out``
     - out
     - clk
     - 1.0 (func), 10.0 (shift)
     - a slice chain ends on a falling-edge latch, half a period late
   * - ``rst_n``, ``axi_rst_n``
     - in
     - clk, axi_clk
     - 0 (3.0 ns route bound)
     - asynchronous, section Resets

In shift and capture the functional ports keep their functional budgets
against ``clk``, so that no chain end is left unconstrained.

Slice
~~~~~

The slice is hardened on its own, so each of its ports has a budget too,
against the mean arrival at the slice's registers. Both levels run at
7.518 ns with 0.2 ns of setup uncertainty, which leaves 7.318 ns for a path
that crosses the slice boundary. The split is derived in the run record Port
budgets of the slice and stands in ``signoff/bxid_slice.toml`` and
``constraints/bxid_slice_func.sdc``.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside (ns)
     - inside (ns)
   * - ``hit0_*``, ``hit1_*`` valid and data
     - in
     - 4.5
     - 2.82
   * - ``hit0_ready``, ``hit1_ready``
     - out
     - 4.0
     - 3.32
   * - ``row_in_*``, ``col_in_*``
     - in
     - 4.5
     - 2.82
   * - ``row_out_*``, ``col_out_*``
     - out
     - 4.5
     - 2.82
   * - ``crossing_number``
     - in
     - 4.5
     - 2.82
   * - ``seg_ready``
     - in
     - 3.5
     - 3.82
   * - ``seg_valid``, ``seg_marker``, ``seg_data``
     - out
     - 4.0
     - 3.32
   * - ``cfg_req_*``
     - in
     - 4.0
     - 3.32
   * - ``cfg_req_ready``, ``cfg_rsp_*``, ``alert``
     - out
     - 4.0
     - 3.32
   * - ``rst_n``, ``slice_index``
     - in
     - 2.0
     - 5.32
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 3.0
     - 4.32
   * - ``scan_out``
     - out
     - 1.5
     - 2.3 after the falling-edge latch

In shift mode every slice input has at least 2.0 ns and every output 4.0 ns.
A link between two slices uses one slice's output share and the other's
input share, 2.82 + 2.82 = 5.64 ns, which leaves 1.68 ns for the 60 um
channel and the clock between two slices. The budgets are judged by the flat
timing of both extracted levels, each corner on its own SPEF, where every
crossing path meets setup by 0.870 ns or more at slow and hold by 0.184 ns
or more at fast, in every mode (``flat_timing_19``).

Test mode and scan
------------------

``test_mode`` at 1 puts the block in scan: ``axi_clk`` is replaced by ``clk``,
and every internal reset follows its pin directly. With ``scan_en`` at 1 the
18 chains shift from ``scan_in`` to ``scan_out`` on the rising edge of
``clk``, at 40 ns. Clock gates take their test enable from ``scan_en``.
Capture (``test_mode`` 1, ``scan_en`` 0) is timed as a mode of its own, by the
flat timing of both levels.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - flops per chain
     - lockup latches
   * - 0 to 15 (``4s`` to ``4s+3`` for slice ``s``)
     - the four slices, one chain per vertical strip of the core
     - 2,759 or 2,760
     - one negative-level latch at each chain's end, so ``scan_out``
       changes after the falling edge
   * - 16 and 17
     - the top
     - 1,772 each
     - five in all in the routed DEF of ``top_route_92``, one at each change
       of clock branch and chain end on the clock of the flop before it; the
       divider flop's latch hangs on the divider's own clock

Every flop of both levels is on a chain (47,700 scan flops, the 802 spare
flops included), and all 18 chains shift a full pattern of 5,740 cycles
without a corrupted bit in the simulation of the routed netlists
(``scan_shift_14``). The chain record of each level
(``scan_chains.txt`` beside its layout) gives each chain's length and its
first and last flops. No test patterns were generated; the capture cycle was
not simulated.

Fill, decaps and density
------------------------

The empty sites of both levels hold decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) and fill cells. The decaps go in before the first
detailed route, after the antenna repair at global route and the last
detailed placement, because their Metal1 fingers reach from each rail to
mid-cell and break rule M1.b beside wires that a detailed route has laid.
One decap in five is taken out again, spread evenly along every row, and
its sites stay as fill cells: that reserve is where the ECO rounds put
their buffers and the antenna round its diodes, since those rounds remove
fill cells only and leave every decap in place. No decap goes in after a
detailed route.

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - decap area (um2)
     - reserve left as fill (um of row)
   * - slice
     - 38,331
     - 421,048
     - 27,848
   * - top
     - 66,849
     - 817,487
     - 54,068

The block carries no metal fill, and the sign-off command checks density at
neither level. Fill and the density rules are left to the chip, over the
block's area as over its own. The block's DRC is clean without density, at
both levels, with the kit's main and extra rule sets.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry islands of spare cells, so that a logic fix found after
tape-out can be made in the metal layers alone. Every register of either
level lies within 250 um (Manhattan, cell centre to island centre) of an
island.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - cells per island
     - spare share of the standard-cell area
     - farthest register from an island
   * - slice
     - 46, on a 7 by 7 grid
     - 41: 4 ``sg13g2_sdfrbp_1``, 28 gates, 9 tie cells
     - 2.15%
     - 219.8 um
   * - top
     - 33, along the margins and channels
     - 21: 2 ``sg13g2_sdfrbp_1``, 14 gates, 5 tie cells
     - 2.58%
     - 214.7 um

The gates of a slice island are four ``inv_2``, two ``inv_4``, four
``nand2_2``, four ``nor2_2``, two ``a21oi_2``, two ``o21ai_1``, two
``a22oi_1``, one ``xor2_1``, one ``xnor2_1``, two ``mux2_2``, two
``buf_4`` and two ``dlygate4sd3_1`` (a hold delay of 0.24 to 0.30 ns at
fast); a top island has about half of each. Every gate input is tied to one
of the island's own tie cells, at most eight pins to a tie cell (the
library's fanout limit), and every gate output is open. The spare flops
are on the clock tree from the start: every slice spare flop on ``clk``,
and at the top one flop of each island within 250 um of an AXI register
on ``axi_clk``, the other on ``clk``. Their reset is tied inactive to the
island's ``tiehi``, D to a ``tielo``, and they are stitched into the scan
chains like every other flop, so a flop that a fix takes into use stays
testable.

The spare map of each level (``bxid_slice_spares.tsv``, ``bxid_spares.tsv``)
lists every spare cell with its island, clock and place. A metal-only fix
goes as follows:

#. Choose spares from the map near the logic to change, with a flop of the
   right clock where a register is added.
#. Move each chosen input from its tie net to the new logic, and connect the
   output. A spare flop keeps its clock, reset and scan connections, so the
   clock tree gains no sink and no cell; its Q drives the new loads beside
   the next flop's scan input.
#. Leave every tie cell in place, even one that loses its last load.
#. Route the changed nets. Only Metal1 to TopMetal2 and their vias may
   change, and the cells' own Metal1 stays. No cell is added, moved or
   removed, fill and decaps included, so an antenna fault can only be
   mended by moving a wire to another layer.

The fix is a script on the released database, with any RTL change as a
patch that make applies to a copy, and it has a sign-off configuration of
its own with the same limits and a ``[frozen]`` table that keeps the base
layers, for example for the slice:

.. code-block:: toml

   [frozen]
   start = "build/handoff/bxid_slice/bxid_slice.odb"
   keep = ["base_layers", "clock_tree", "pins", "outline"]

The project's equivalence proofs leave out only the spares that are still
unused, read from the spare map of the database they compare, so a spare
that a fix takes into use is proved like any other cell.

Views and how to rebuild them
-----------------------------

``make handoff`` builds the views of both levels from the routed databases
into ``build/handoff/bxid_slice`` and ``build/handoff/bxid``, writes a
manifest of every file with the build it came from, and then reads every
view back, failing on any that does not read. It starts from the routed
databases that ``make signoff`` leaves in ``build/``.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS
     - ``bxid_slice.gds``
     - ``bxid.gds``, the slices' GDS merged in
   * - abstract LEF
     - ``bxid_slice.lef``
     - ``bxid.lef``
   * - Liberty, slow, typical and fast
     - ``bxid_slice_slow.lib``, ``_typ``, ``_fast``
     - ``bxid_slow.lib``, ``_typ``, ``_fast``
   * - netlist, without and with power pins
     - ``bxid_slice.v``, ``bxid_slice_power.v``
     - ``bxid.v``, ``bxid_power.v``
   * - parasitics, one file per corner
     - ``bxid_slice_slow.spef``, ``_typ``, ``_fast``
     - ``bxid_slow.spef``, ``_typ``, ``_fast``
   * - constraints, one per mode and corner
     - ``bxid_slice_func_slow.sdc``, ``_typ``, ``_fast``, and the same for
       ``shift``
     - ``bxid_func_slow.sdc``, ``_typ``, ``_fast``, and the same for
       ``shift`` and ``capture``
   * - spare map
     - ``bxid_slice_spares.tsv``
     - ``bxid_spares.tsv``
   * - routed database, and as DEF
     - ``bxid_slice.odb``, ``bxid_slice.def``
     - ``bxid.odb``, ``bxid.def``

The constraints stand alone. Each file is the project's SDC of its mode
with every port budget written as the number that sign-off works out at
that corner: ``clk``'s mean register arrival is already added to each
input delay and taken from each output delay, and the AXI ports keep the
register that sign-off chose as ``-reference_pin``. Nothing is sourced, so
any SDC reader takes them. Sign-off also times recovery, removal and the
clock gates' enables, which are timer settings (in OpenSTA,
``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled``) and must be set alongside. Capture is
not timed by sign-off, and its files carry shift's numbers with ``scan_en``
held low.

The spare map lists each spare cell of a level, one per line with tabs
between: instance, cell, island, clock and the cell's centre in um.

The hand-off checks ran on release 1.8's layouts (``handoff_14``) and have
not been run on release 1.9's. On release 1.8's layouts the read-back
passed all 16 checks, the standalone constraints gave every port of both
levels sign-off's setup and hold slack in func and shift at all three
corners within 0.1 ps, and the top's views gave every port's slack within
5.7 ps of flat timing at slow and fast, each corner read on its own SPEF
files. In ``top_route_92``, ``scan_en`` drives only a buffer beside its
pin, which repair leaves alone.

Corners and parasitics
~~~~~~~~~~~~~~~~~~~~~~

Each corner reads the kit's standard-cell Liberty in ``libs.ref`` and the
kit's SRAM views: slow (1.08 V, 125 C, SRAMs at their slow view), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C; SRAMs at their -55 C view). The
parasitics of each level are one extraction of its routed DEF with the
kit's pattern rules and the technology LEF's cut resistances, run in
openroad as the sign-off command runs it; the slow file scales every
capacitance by 1.12 and the fast one by 0.88 through ``C_UNIT``, the
typical one is as extracted. Each Liberty view of either level was written
in a session of its own from its own corner's SPEF, with an input
transition of 0.15 ns on ``clk`` and no driving cell. The slow view of
the slice therefore carries sign-off's slow wire loads: the slice's
sign-off and the views agree (run record Measurements, section Release
1.4: timing on the kit's library).

The top's netlist instantiates ``bxid_slice``, so a flat timing run reads
both netlists and both SPEF files of the corner. The SRAM views are the
kit's and are not copied.

Two items are handed over for the chip's own work besides the views:

* the H-tree script, ``flow/bxid/clock.tcl``, which builds the trunk,
  branches, top subtrees and levelling described above from queries on the
  placed database, and
* the port budgets of both levels, as ``[[timing.port]]`` entries in
  ``signoff/bxid.toml`` and ``signoff/bxid_slice.toml`` and as numbers in
  the standalone constraints of each mode and corner.

What was run
------------

Both levels ran the sign-off command in full, in func and shift at the slow,
typical and fast corners with the kit's library, sign-off's extraction at
each corner's RC and 5% OCV (``signoff_bxid_slice_19`` in
``make_signoff_31``, ``signoff_bxid_24`` in ``make_signoff_32``). Setup has
+0.351 ns in the slice and +0.320 ns at the top (func, slow), and hold
+0.069 ns and +0.141 ns (fast). The flat timing of both levels meets func,
shift and capture at slow and fast on each corner's SPEF, setup +0.339 ns
and hold +0.069 ns in func (``flat_timing_20``). The flow's timing agrees
with sign-off's within 1.2 ps on nine of the ten named paths, and reads the
slice's worst setup path at slow 12.1 ps slower than sign-off, over the
check's 10 ps (``path_agreement_14``, a listed miss). DRC, LVS and
sign-off's antenna check pass at both levels with the spares and decaps
in. The clock-rule nets keep their doubled spacing at both levels, which
sign-off's routing check leaves out (``rule_spacing_21``), and the two scan
links that cross between the top's clock subtrees hold by 0.213 ns or more
at fast in shift (``scan_crossings_10``). The equivalence of each level's netlists with the
RTL is proved with ``scan_en`` and ``test_mode`` held low and the unused
spares left out. The placed top is proved against the RTL, and each routed
level against its placed netlist (``eq_16``). The proofs of the slice's
synthesized and placed netlists against the RTL run in CI, and passed on
release 1.10's slice (``ci30``). The spare report holds every register
within 250 um of an island (``spare_report_9``). The kit's antenna deck and
a stricter copy of it ran on release 1.8's merged top GDS without a marker
(``antenna_strict_15``) and have not been run on release 1.9's or 1.10's
layouts. The
testbench, coverage, mutants, the four-state reset check and the scan
shift are listed with their runs in the specification (section
Verification).

Not run: a timing-annotated gate-level simulation, test pattern generation,
simulation of the capture cycle, power at the slow and fast corners, dynamic
drop, electromigration, metal fill and density, and any check of the block in
the chip's context (the chip's own clock tree, supply and pads).

Known limits
------------

* The throughput target has no margin at one refit per candidate. The
  sign-off bench measures 8.00 cycles per finished candidate in the worst
  slice against the bound of 8.0 (``signoff_bxid_24``). The latency is 83
  cycles against 88 (83 in slices 0 and 1, 80 in slices 2 and 3).
* The sign-off RTL comparison of the slice passes, but 1,083 of its 33,718
  compare points (mostly the fit lanes' sums, scaled products and
  residuals and the words decoded from the SRAMs) rest on 20,000 random
  cycles instead of a proof, and the ingest queues' registers stand under
  ``[[retimed]]`` (``signoff_bxid_slice_19``). The project's proofs of the
  routed slice against the placed one (``eq_16``) and of the synthesized
  slice against the RTL, which covers those points (``ci30``), are
  complete.
* The flow's timing reads the slice's worst setup path 12.1 ps slower than
  sign-off, over the path agreement's bound of 10 ps, at a size-1 repair
  buffer with a slew of 0.79 ns (``path_agreement_14``). Sign-off's slack
  on the path is +0.351 ns.
* A spare flop that a fix takes into use is kept in the project's proofs,
  but the equivalence checker leaves registers free rather than paired one
  to one, and it does not name an added register (``eq_spares_1``).
* Density is not checked at either level (section Fill, decaps and density).
* Keep the mean-timer test on in operation. With it on, a slice takes a
  track every 17 crossings without a dropped hit or a lost segment
  (``envelope_25``); closer tracks in one slice are limited by the seeder's
  per-layer selection, not by the buffers. With it off and ``MIN_LAYERS`` at
  6, every window with six of a track's hits is fitted (about 12 candidates
  per track), and a slice keeps up with one track every 25 crossings
  (``envelope_26``). Below that its backlog grows, and at
  17 crossings its hit buffers overflow. A backlog in one slice holds the
  other slices' output too, so their buffers fill and drop hits while their
  markers wait at the write port. A lower ``MIN_LAYERS`` raises the spacing
  (70 crossings at 3, probe ``envelope_5``).
* A hit load of more than about 0.6 hits a cycle on one superlayer path
  holds that stream at the pins (``hit*_ready`` low). The crossing number
  that the slices see waits with a held hit, so no hit presented in time
  is late, and every slice's markers and segments come later by the wait.
  A restart marker that meets a full hit buffer holds both streams at the
  pins until the output has drained enough for the marker to be written.
* While a hit waits at the pins on one stream, the other stream is held for
  a cycle whenever a change of the crossing number could fall unseen in the
  cycle before, which is about three cycles in ten at the nominal rate.
  Once the wait has passed, both streams take a hit in every cycle.
* ``seg_ready`` may stay low for any time. The slices keep marking every
  window that closes meanwhile, and after the stall each slice evaluates
  the held windows at about one a cycle, catching up in about 1.4 cycles
  per window behind. Hits that meet a full hit buffer in that time are
  dropped and counted (``DROPPED_FULL``). A stall of more than about 26 ms
  leaves out whole orbits of empty windows, and slices whose buffers filled
  at different times can then be paired an orbit apart until a reset.
* The log that keeps crossing-number changes back while a hit waits counts
  up to 8,191 crossings in each of its counts (13 bits), so a wait at the
  pins must end before that many crossings have passed.
