Scan shift simulation
=====================

We flush a known bit stream through every scan chain of a gate-level
netlist and compare what comes out of each ``scan_out`` pin. The netlist
runs in shift mode: ``test_mode`` and ``scan_en`` at 1, ``clk`` at 40 ns as
the only clock, ``rst_n`` and ``axi_rst_n`` held high at their pins, every
functional input at 0. Cells and SRAMs come from the kit's Verilog models,
with their specify blocks left out (all their delays are zero).
``make scan-shift-slice`` and ``make scan-shift-top`` run the check. The
netlist is a make variable, so the routed netlists go in the same way:

::

   make scan-shift-slice SCAN_SLICE_NETLIST=build/bxid_slice/final.v
   make scan-shift-top SCAN_TOP_NETLIST=build/bxid/final.v \
        SCAN_TOP_SLICE_NETLIST=build/bxid_slice/final.v

Each run has a folder of its own below ``build/scan/``. The tool behind
each step is named in ``tools/``.

How a chain is judged
---------------------

``scripts/scan_shift.py`` first traces each chain from its ``scan_out`` pin
back to a ``scan_in`` pin, through buffers, inverters, the lockup latch and,
at the top, through the slice's own netlist. The trace must end on the
``scan_in`` pin of the same index, and its length and its first and last
flops must equal the chain record that the layout flow writes
(``scan_chains.txt``). Every scan flop must sit on a chain, and a flop
without a scan input fails the run, because the block is full scan.

The testbench (``tb/scan_shift_tb.sv``) then shifts into every chain at once:

* a 48-bit pseudo-random head that differs from chain to chain, so that two
  chains joined by mistake show,
* ``0011`` repeated over the longest chain plus four bits,
* a single 1 between two runs of 32 zeros, then a single 0 between two runs
  of 32 ones.

The input changes just after the falling edge, and ``scan_out`` is sampled
5 ns before the next rising edge, after the lockup latch at the chain's end
has opened on the low phase. In cycle *n* the expected output is the bit
shifted in at cycle *n* minus the recorded chain length, never inverted. The
first *length* cycles are not compared. A missing, extra, inverted or
unknown bit fails the chain, and so do a short count of compared bits and a
simulation that ends early or cannot run.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - chains (flops)
     - scan flops
     - cycles
     - bits compared per chain
     - wrong bits
     - simulation
     - whole step
   * - slice, detailed placement (``8_detail_place.v``)
     - 2,154, 2,154, 2,154, 2,155
     - 8,617
     - 4,506
     - 2,352 (2,351 on chain 3)
     - 0
     - 5 s
     - 17 s
   * - slice, routed (``final.v``)
     - as above
     - 8,617
     - 4,506
     - 2,352 (2,351 on chain 3)
     - 0
     - 2 s
     - 14 s
   * - top after repair (``7_repair``), slices from the routed netlist
     - 16 slice chains as above, 1,788 and 1,788
     - 38,044
     - 4,530
     - 2,376 (2,375 on the 2,155 chains), 2,742 on chains 16 and 17
     - 0
     - 10 s
     - 26 s

The routed slice carries 2,868 clock tree buffers and the hold buffers of
routing, and the chains still pass. The top's chain 16 holds three lockup
latches and chain 17 one. The top's netlist was written from the
``7_repair`` DEF by OpenROAD (``read_lef``, ``read_def``, ``write_verilog``
without fill and decap cells), because that stage writes no netlist of its
own. Simulation times are on four threads.

The check on broken netlists
----------------------------

``scan_shift.py damage`` writes a copy of a netlist with one fault, for
example:

::

   python3 scripts/scan_shift.py damage --top bxid_slice --netlist NETLIST \
       --cells sg13g2_stdcell.v --cells SRAM_MODEL.v ... --cut 2:1000 --output build/scan/bad/cut.v
   make scan-shift-slice SCAN_SLICE_NETLIST=build/scan/bad/cut.v

Positions count from ``scan_in``, starting at 0. Each copy below was made
from the placed slice netlist (or the top's), and each run failed as it
should:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - trace
     - simulation
   * - ``cut.v``
     - chain 2, flop 1,000: SCD tied low
     - chain 2 stops at the tie, 6,463 of 8,617 flops on chains
     - chain 2: 1,176 of 2,352 bits wrong, first at cycle 2,154
   * - ``swap.v``
     - SCD of chain 1 flop 500 and chain 2 flop 1,500 exchanged
     - chains 1 and 2 start on each other's ``scan_in``, 3,154 and 1,154
       flops against 2,154 recorded
     - chain 1: 1,685 wrong, chain 2: 1,180 wrong
   * - ``hold.v``
     - chain 0, flop 700: SCE tied low
     - clean
     - chain 0: 2,235 of 2,352 wrong, first at cycle 2,156
   * - ``top_swap.v``
     - SCD of chain 16 flop 300 and chain 17 flop 1,200 exchanged
     - chains 16 and 17 cross, 2,688 and 888 flops
     - chain 16: 1,818 of 2,742 wrong, chain 17: 1,183

The held flop shows why the simulation is needed beside the trace: its wiring
is intact, but it captures its functional input instead of shifting. The
judge's lines for the cut chain read:

::

   FAIL chain 2: g_lane[0].u_lane/u_moments.z1[7]$_DFF_P_ pin SCD is tied to 0
   FAIL 8617 scan flops in the netlist, 6463 on traced chains
   FAIL chain 2: 1176 of 2352 bits wrong, first at cycle 2154 (shifted in at cycle 0)
   scan shift bxid_slice: FAIL, 4 chains, 8617 scan flops, 4506 cycles

Clock skew in a zero-delay simulation
-------------------------------------

With zero-delay models, a flop whose clock arrives a few evaluation steps
after its neighbour's can take the neighbour's new value and lose a bit.
We tried this on purpose: ``damage --clock-buffers 6`` moves the 3,361
flops clocked straight from ``clk`` behind six buffers, while the flops
behind clock gates stay where they are.

.. list-table::
   :header-rows: 1

   * - netlist
     - the team's simulator
     - Icarus Verilog 13
   * - placed slice
     - pass, 4 s
     - pass, 612 s
   * - placed slice with six clock buffers
     - pass, 3 s
     - fail: 1,166, 2,170, 1,199 and 2,253 bits wrong on chains 0 to 3 (663 s)

Our simulator gave the ideal-clock result across the added buffers, which is
what a flush needs, and it runs over a hundred times faster. Icarus would need a
clock-to-Q delay in the flop models to serve, so it is not used. Timing in
shift mode (hold across tree branches and lockup latches) is left to static
timing.

An earlier placed netlist named a lockup latch's tie cell and its net alike
(``scan_lockup_tie_0``). The simulator only warned, while Icarus refused the
netlist. The current placed and routed netlists name the net
``scan_lockup_high_0``.

Routed netlists (scan_shift_2)
------------------------------

``make scan-shift-final`` on the routed netlists of ``slice_route_4`` and
``top_route_16``:

::

   scan shift bxid_slice: PASS, 4 chains, 8617 scan flops, 4506 cycles
   scan shift bxid: PASS, 18 chains, 38044 scan flops, 4530 cycles

The top's divider flop is on a chain since ``top_route_14``, so no plain
flop is left at either level.

Final pass (scan_shift_3)
-------------------------

The figures above belong to the layouts before the final pass. In
``make_signoff_2`` the same target ran on the routed netlists of
``slice_route_6`` and ``top_route_18``, and gave the same result on the
working copy before it:

::

   scan shift bxid_slice: PASS, 4 chains, 8601 scan flops, 4498 cycles
   scan shift bxid: PASS, 18 chains, 37980 scan flops, 4522 cycles

A slice chain now holds 2,150 or 2,151 flops (16 chains over the four
copies) and each of the top's two chains 1,788.

Limits
------

A flush cannot see two flops that trade places in a chain when both their
inputs and outputs are exchanged, since the chain stays one shift register
of the same length. Only the first and last flops are compared with the
record. The capture cycle (``scan_en`` low) is not simulated.
