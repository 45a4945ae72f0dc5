Sambre-BXID specification
=========================

Sambre-BXID finds straight track segments in one barrel drift-tube chamber and
tags each with its bunch crossing. It takes the TDC's hits on two streams, one
per superlayer, buffers them in four identical slices, fits position, slope and
crossing time by least squares, and sends the two best segments of each
crossing to the serializers. One block sits on each of the barrel's 250
chambers. It is built in IHP SG13G2 and runs at 133 MHz.

The block has two levels. The top level ``bxid`` holds four copies of the
hardened partition ``bxid_slice`` (``u_slice0`` to ``u_slice3``) and its own
logic: the hit inputs and router, the crossing-number pipeline, the segment
merger and output, the AXI4-Lite registers and the clock root. Each copy gets a
two-bit strap ``slice_index``, so the copies share one netlist and one layout.
Ports and registers are specified in the interface document
(Sambre-BXID interface).

Chamber, time and units
-----------------------

The chamber has two superlayers (SL) of four layers each, layers 0 to 3 in SL 0
and 4 to 7 in SL 1, with 96 wires per layer. Slice ``s`` owns wires ``24s`` to
``24s+23`` and also holds the two wires on each side that belong to its
neighbours. It numbers its 28 wires with a local index

.. math::

   lw = wire - 24s + 2, \qquad 0 \le lw \le 27,

so local wires 0, 1, 26 and 27 are the overlap wires. Slice 0 never sees hits
on local wires 0 and 1, and slice 3 never on 26 and 27.

Time is counted in units of 25/32 ns ("counts"). Bits 16:5 of a hit time are a
crossing number and bits 4:0 the fine time. Crossing numbers follow the LHC
orbit from 0 to 3563 and then wrap to 0, so all time arithmetic is done modulo
``M = 3564 * 32 = 114048`` counts and all crossing arithmetic modulo 3564.
Where two crossing numbers are compared, their difference is taken in the
range -1782 to 1781.

Positions are in x-units of 1/1024 of a wire pitch (about 41 um). We choose the
unit so that the drift velocity is exactly one x-unit per count, which makes
the half cell 512 x-units and the maximum drift time 512 counts (400 ns). The
wire of layer ``l`` and local index ``lw`` sits at

.. math::

   x(l, lw) = 1024 \, lw + 512 \, (l \bmod 2),

because odd layers are staggered by half a cell. Layer heights are in units of
one layer pitch (13 mm), measured from the chamber's centre:

====== ===== ===== ===== ===== ===== ===== ===== =====
layer  0     1     2     3     4     5     6     7
z      -10   -9    -8    -7    7     8     9     10
====== ===== ===== ===== ===== ===== ===== ===== =====

Data words
----------

Hits and segments
~~~~~~~~~~~~~~~~~

A hit word has the time in bits 16:0, the wire (0 to 95) in bits 23:17 and the
layer within its superlayer in bits 25:24. Bits 31:26 are reserved and zero at
the input, and the block ignores them. The superlayer is the stream's own
(``hit0_`` for SL 0, ``hit1_`` for SL 1). A hit on a wire above 95 is dropped
at the top and counted.

Inside the block a hit travels as the 26 low bits of its word, both from the
router to a slice and on the overlap links, which have one stream per
superlayer and so need no superlayer bit.

A segment is a 64-bit word:

========= ======================================================================
bits      field
========= ======================================================================
11:0      crossing number ``k`` of the window that found it
18:12     fine time, ``floor(P3/16)``, two's complement, counts after ``32k``
34:19     position, ``clamp((P1 + 16384 (24s - 2)) >> 5, 0, 65535)``, in units of two x-units from wire 0
44:35     slope, ``clamp(floor(P2/16), -512, 511)``, two's complement, x-units per z-unit
51:45     chi-square, ``min(127, chi2 >> 4)``
55:52     hit count after any drop
63:56     layer mask, bit ``l`` set when layer ``l`` is used
========= ======================================================================

``P1``, ``P2``, ``P3`` and ``chi2`` are the results of the last fit pass (see
`Fit arithmetic`_). For example, a vertical track in slice 1 a quarter cell past wire 30 (local
wire 8), found 8 counts after the start of its crossing, has
``P1 = 16 * 8448 = 135168`` in the slice's frame, a position field of
``(135168 + 16384 * 22) >> 5 = 15488`` (30,976 x-units, wire 30.25), a slope
field of 0 and a fine time field of 8.

Stored records
~~~~~~~~~~~~~~

A hit buffer stores a 24-bit record with six check bits: the corrected time in
bits 16:0, the local wire in bits 21:17 and the layer within the superlayer in
bits 23:22. A window marker is a record whose local wire field is 31 and whose
bits 11:0 hold the window index, other bits zero. The buffer word holds the
record in bits 23:0, the check bits in 29:24 and zero in 31:30.

An offset table entry is an 11-bit offset in counts with five check bits in
bits 15:11. The corrected time of a hit is ``(raw time - offset) mod M``.

SEC-DED code
~~~~~~~~~~~~

Both memories use an extended Hamming code. The data bits take the positions
of a codeword numbered from 1 that are not powers of two (data bit 0 at
position 3, bit 1 at 5, bit 2 at 6, and so on). Check bit ``j`` is the XOR of
all data positions whose number has bit ``j`` set, and the last check bit is
the XOR of every data and check bit, so the whole word has even parity. For
24 data bits there are five Hamming bits and the overall bit, for 11 data bits
four and the overall bit.

On a read, the Hamming syndrome ``s`` and the overall parity ``p`` give the
outcome:

============= ============= ==============================================
``s``         ``p``         outcome
============= ============= ==============================================
0             0             clean
any           1             single error at position ``s`` (``s = 0``: the overall bit), corrected
not 0         0             double error, not correctable
============= ============= ==============================================

Data flow
---------

Hits enter on the south edge. Each ``hit_input`` holds a pin register and a
two-entry skid buffer, so that ready leaves from a flop. The ``hit_router``
sends each hit to the slice that owns its wire (``wire / 24``) in two
registered steps: the first, in the south margin, chooses between the south
pair (slices 0 and 1) and the north pair, and the second, in the vertical
channel, splits the north pair. A path that is blocked stalls its superlayer's
stream, so hits stay in order per superlayer. The crossing number takes an
equal-delay pipeline, so that a hit and a crossing number presented together
at the pins reach a slice in the same cycle, four cycles later.

In a slice, ``hit_ingest`` maps the wire to the local index, looks up the
wire's time offset, corrects the time, checks that the hit is not late,
encodes the record and writes it into its superlayer's hit buffer. Copies of
hits on the boundary wires go to the neighbours over the overlap links. The
``seeder`` reads each hit once into per-layer registers, and for each
crossing window forms at most one candidate. Two fit lanes fit candidates,
each lane refitting a candidate at most twice. The ``segment_queue`` sends the
results in window order, each window ending with a marker.

At the top, ``segment_pair_link`` merges the south pair's streams onto one
32-bit link to the north margin, and ``segment_merge`` collects, for each
crossing, the segments of all four slices, cancels overlap duplicates and
sends the best two through ``segment_output`` on the north edge.

Crossing windows
----------------

Window ``k`` holds the hits of crossings ``k`` to ``k + L - 1``, where ``L`` is
the window length register (17 by default, 4 to 24). That is every hit whose
drift can belong to a muon of crossing ``k``, because the longest drift (512
counts) spans 16 crossings. Window ``k`` closes when the crossing number
reaches ``k + L``, so one window closes per crossing.

A slice closes a window a fixed allowance of ``A = 12`` cycles after it sees
the closing crossing number. The allowance covers the four cycles of ingest,
the three-cycle overlap hop and the stalls that the block itself can cause (a
reserved table slot and write-port arbitration), so a hit presented at the
pins in the same cycle as the closing crossing number still reaches both
slices that hold its wire. When a window closes, ``window_control`` has a
marker record written into both hit buffers behind every hit accepted before
it.

After reset, the first crossing number a slice sees sets its state, and
windows that would have closed earlier are taken as closed without markers. A
step of the crossing number by more than 64 crossings restarts the sequence in
the same way. A smaller step closes every window that it passes, in order.

A hit is late when every window that contains it is closed, that is when its
crossing ``c`` is not after the last closed window. Late hits are dropped and
counted.

Slice front end
---------------

Write-port arbitration
~~~~~~~~~~~~~~~~~~~~~~

Each superlayer path has one write port into its hit buffer. A marker goes
first, then an overlap hit from the lower neighbour, then one from the higher
neighbour, and a direct hit last. Overlap hits wait in four-deep FIFOs, one for
each link and superlayer. Direct hits are held back by ready. The links carry
no ready, because the sum of direct and overlap hits into one slice and
superlayer cannot exceed the one hit per cycle of its input stream for longer
than the hop's skew, so a FIFO of four never overflows in operation. An
overflow would drop the word and count it.

Offset table
~~~~~~~~~~~~

The table is one 256x16 two-port SRAM. The address of an entry is
``layer * 32 + lw`` with the full layer number 0 to 7. Port A holds the entries
of layers 0 to 3 and port B those of layers 4 to 7, so each superlayer's
lookups use their own port and no entry is ever reached from both ports. Each
port also serves the scrubber and register accesses for its own entries.

Every ``N`` cycles (``SLOT_INTERVAL``, 16 by default, at least 4) a port
reserves one cycle, in which ingest on that superlayer stalls. A pending
register access goes first in the slot, and otherwise the scrubber reads its
next entry. The scrubber walks the 112 valid entries of its port in order,
following the self-scrubbing scheme of FPGA Bootstrapping Using Partial
Reconfiguration, section 5.2 (Device Self-Scrubbing): read, check, and write
back a corrected word. A single error is written back corrected in the port's
next slot. A register write to the same entry accepted between the scrub read
and its write-back cancels the write-back, so the register's value stands. A
double error is counted, raises the alert, and records the address in
``TABLE_BAD``. It is never written back. A lookup that finds a double error
drops the hit.

A register access therefore waits at most one slot interval plus four cycles
for the table: ``N + 4`` cycles, or 20 cycles at the default, under full
traffic.

Hit buffers
~~~~~~~~~~~

Each superlayer's hit buffer is a 256x32 two-port SRAM used as a FIFO. Ingest
writes on port A and the seeder reads on port B. An entry is freed only when
the seeder has read it, so a stalled seeder never loses hits it has not yet
read. When the buffer is full, ingest drops the word and counts it. A dropped
marker does no harm, because the next marker closes every window up to its
own index. Read data are registered after the SRAM, decoded in the next
cycle, corrected and counted on a single error, and discarded and counted on
a double error.

Error injection
~~~~~~~~~~~~~~~

Injection is armed per target (hit buffer 0, hit buffer 1, offset table) in
``INJECT_ARM``, and flips the bits of ``INJECT_MASK`` in the next word written
to that target. For a hit buffer that is the first hit record written after
arming, direct or overlap. Markers never take it. For the table it is the next
register write. A scrub write-back never takes it. The arm bit clears when it
is used.

Seeder
------

The seeder reads both buffers in order. Hit records go into per-layer hit
registers of four entries. A new hit enters entry 0 and shifts the others down,
and a valid entry pushed out of entry 3 is lost and counted
(``SEEDER_OVERFLOW``). A marker stops its stream. When both streams show a
marker, the seeder evaluates every window from its next window up to the
earlier of the two indices, in order, and then removes the marker or markers
with that index. After evaluating window ``k`` it clears every entry whose
crossing is not after ``k``, since no later window can use it.

For window ``k``, each entry's drift time is ``d = (time - 32k) mod M``, and the
entry is in the window when ``d < 32 L``. In each layer the in-window entry
with the smallest ``d`` is selected (on a tie, the lower entry index). A
candidate is formed when at least ``MIN_LAYERS`` layers (6 by default, 3 to 8)
have a selection and the mean-timer test passes.

The mean-timer test uses the first triple of consecutive layers with all three
selected, in the order (0,1,2), (1,2,3), (4,5,6), (5,6,7). For a straight track
that passes between the wires of staggered layers ``a``, ``b``, ``c``, the
drift distances satisfy ``d_a + 2 d_b + d_c = 1024``, so

.. math::

   MT = d_a + 2 d_b + d_c - 1024 = 4 \, T_0,

where ``T_0`` is the track's time after ``32k``. The test passes when
``0 <= MT < 128``, that is when the track belongs to crossing ``k`` itself. A
window with no complete triple forms no candidate. This keeps a muon from
being fitted once in each of the 17 windows that contain its hits.

The initial laterality of each hit puts the track on the side of the wire
toward the other wires of its superlayer. With ``X`` the sum and ``q`` the
count of the superlayer's selected wire positions, the hit gets ``s = -1``
(track at lower x than the wire) when ``q x_i > X`` and ``s = +1`` otherwise.
For the common pattern of wires at ``X0``, ``X0 + 512``, ``X0``, ``X0 + 512``
this gives +1, -1, +1, -1, which is the pattern for a track between the two
columns of wires.

The mean-timer test can be switched off (``MEANTIMER`` in ``WINDOW``). Every
window with ``MIN_LAYERS`` layers is then fitted. All windows that hold a
track's whole hit set fit the same hits, with the time shifted by 32 counts
per window, so only the window whose fitted fine time lies in 0 to 31 keeps
the segment, and the others count as rejected. This mode costs about 17 fits
per track, so it suits low rates. It is also the mode in which a slice's lanes
can be kept busy for the throughput measurement, because with the mean-timer
on a slice forms at most one candidate per 16 crossings or so: an older
track's hits stay in the hit registers with smaller drift times for about 16
crossings and spoil the selection for a newer track in the same slice.

Every evaluated window takes one entry in the segment queue, with or without a
candidate, so at most one candidate is formed per window in each slice. The
seeder stalls while the queue is full or no lane can take its candidate.

Fit lanes
---------

A lane fits the three parameters of the line

.. math::

   x_i + s_i d_i = x_0 + m z_i + s_i \tau

where ``x_0`` is the position at ``z = 0``, ``m`` the slope and ``tau`` the
crossing time after ``32k`` in counts. The equation is linear in the three
parameters, so one pass is a 3x3 least-squares solve.

Passes and reselection
~~~~~~~~~~~~~~~~~~~~~~

A lane starts a pass at most every eight cycles and holds at most two passes
at once. A pass delivers its result and the reselection decision in time for
a refit to start 16 cycles after the pass started. A refit goes ahead of a new
candidate, and a new candidate takes any start that no refit needs. An idle
lane starts a new candidate at once. With one refit per candidate the starts
then alternate between pairs of new candidates and their refits (new A, new B,
refit A, refit B), so a lane finishes a candidate every 16 cycles, and every 8
cycles when no refit is needed.

After pass ``p`` (1, 2 or 3) the reselection unit decides:

* a singular pass (determinant not positive) finishes the candidate, which is
  rejected;
* if ``chi2 <= CHI2_MAX`` or ``p = 3``, the candidate finishes, and it is
  accepted when ``chi2 <= CHI2_MAX`` and ``-32 <= floor(P3/16) <= 63``;
* after pass 1 the laterality of the worst hit is flipped and the candidate is
  refitted;
* after pass 2 the worst hit is dropped if the candidate has five hits or more,
  and otherwise its laterality is flipped, and the candidate is refitted.

The worst hit is the valid hit with the largest ``|r_i|`` (on a tie, the lower
layer).

Fit arithmetic
~~~~~~~~~~~~~~

All values are integers. ``v_i`` is the valid bit of layer ``i`` and ``s_i`` its
laterality, and the sums run over valid hits.

.. code-block:: text

   x_i = 1024*lw_i + 512*(i mod 2)      z_i = Z[i]       y_i = x_i + s_i*d_i
   n  = sum 1      Z1 = sum z      S1 = sum s      Z2 = sum z^2     ZS = sum s*z
   B1 = sum y      B2 = sum z*y    B3 = sum s*y

   c11 = Z2*n - ZS*ZS     c12 = ZS*S1 - Z1*n     c13 = Z1*ZS - Z2*S1
   c22 = n*n - S1*S1      c23 = Z1*S1 - n*ZS     c33 = n*Z2 - Z1*Z1
   det = n*c11 + Z1*c12 + S1*c13

   e  = floor(log2(det))          dn = det << (16 - e)
   R  = floor(2^34 / dn)
   N1 = c11*B1 + c12*B2 + c13*B3
   N2 = c12*B1 + c22*B2 + c23*B3
   N3 = c13*B1 + c23*B2 + c33*B3
   Pj = floor(Nj * R / 2^(e + 14))          (j = 1, 2, 3)

   r_i  = 16*y_i - P1 - z_i*P2 - s_i*P3,  saturated to [-32768, 32767]
   chi2 = min(65535, (sum r_i^2) >> 8)

The normal matrix is a Gram matrix, so its determinant is never negative, and
by Hadamard's bound it is at most ``8 * 588 * 8 = 37632``, below ``2^16``. The
normalised determinant ``dn`` then lies in ``[2^16, 2^17)`` and the reciprocal
``R`` in ``(2^17, 2^18]``. Because ``N/det = N * 2^(16-e) / dn``, the product
``N * R`` shifted right by ``e + 18`` is the parameter, and shifting by
``e + 14`` keeps four fraction bits. ``P1``, ``P2`` and ``P3`` are therefore in
sixteenths of an x-unit, of an x-unit per z-unit and of a count. The residuals
are in sixteenths of a count, so the sum of their squares is shifted right by
8 to give counts squared.

The widest intermediate values set the datapath widths: ``|B2|`` stays below
``2^22``, the cofactors below ``2^13``, the numerators ``Nj`` below ``2^34``
and the products ``Nj * R`` below ``2^53``.

Segment queue
-------------

The queue holds 16 window entries in window order. A candidate's tag is its
entry's slot number, so the lanes can return results in any order. The head
entry is sent when its result, if any, is in: an accepted segment first, then
the window's marker. The queue sends a marker for every window, with or
without a candidate, so the merger can close each crossing.

Top level
---------

Pair link
~~~~~~~~~

The south pair's two streams travel north as one 34-bit link (a 2-bit kind
and 32 bits of data). A segment takes two beats, low half first. Slice 0's
segments of a window go before slice 1's, and one combined marker follows
once both slices have sent their marker for that window. A pair gives at most
one segment every four cycles and a marker every 3.3 cycles, so the link
carries at most 0.8 beats per cycle.

Merge
~~~~~

The merger handles crossings in order. For crossing ``k`` it takes every
segment of ``k`` from the pair link and from slices 2 and 3 (at most one from
each slice), and it finishes the crossing when all three sources have sent
their marker for ``k``. It orders the segments by hit count (more first), then
chi-square field (lower first), then position (lower first). Going down that
order, a segment cancels every later one whose position differs by at most
``DUP_POS`` and whose slope differs by at most ``DUP_SLOPE``. A cancelled
segment cancels nothing. The best two that remain leave on ``seg_``, best
first. ``DUP_POS`` and ``DUP_SLOPE`` default to 8 and 4.

Throughput and latency
----------------------

Throughput
~~~~~~~~~~

A lane takes a new candidate at most every 16 cycles, and uses the starts in
between for refits. With refits averaging at most one per candidate, two
lanes finish one candidate every 8 cycles in each slice while candidates
wait. The testbench measures this as the worst slice's mean number of cycles
per finished candidate while that slice has a backlog.

The input streams carry at most two hits per cycle for the whole chamber, so
four slices can only be kept busy together when the hits are reused across
windows or when a backlog has built up. A muon of eight hits brings one
candidate, so a single slice reaches its full rate only while hits for it
arrive at four per eight cycles or more on each superlayer.

Latency
~~~~~~~

The bound is 88 core cycles from the cycle in which a window's last hit is
presented at the south pins, together with the crossing number that closes
the window, to its segment's handshake at the north pins, with two refits and
no contention.

========================================================== ========
step                                                        cycles
========================================================== ========
hit input, router steps 1 and 2                             3
slice input register                                        1
allowance (ingest 4 and overlap hop 3 fit inside it)        12
seeder: marker read, decode, evaluate, candidate            4
three fit passes                                            48
segment queue to the slice port                             2
pair link, merge, duplicate cancel, sort, output register   7
total                                                       77
========================================================== ========

That leaves 11 cycles of margin.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` is the core clock at 7.518 ns. ``axi_clk`` is ``clk`` divided by two at
the clock root. The two clocks have a fixed phase and are timed together, so
no path between them is a crossing.

The divider keeps one toggle flop on ``clk``. The divider's output flop loads
the toggle in every cycle and drives ``axi_clk`` through a clock buffer and the
test-mode clock select. The ``axi_phase`` flop loads the inverted toggle in
every cycle, so it is high in the core cycle that ends with a rising edge of
``axi_clk``. Both follow the toggle, so they realign within one cycle from any
state. The toggle is cleared only while both resets are asserted, through a
reset synchroniser, so a reset of one domain never stops or shifts the other
domain's clock.

Resets
~~~~~~

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Each has its own
synchroniser at the root (asynchronous assertion, synchronous release). The
core reset is then retimed through three flops, with one copy of the last
stage for each slice and one for the top's core logic, so the whole core
leaves reset in the same cycle. The resets' minimum lengths and what each
does alone are given in the interface document.

Modes
~~~~~

============ =========== ========= ============== ================================
mode         test_mode   scan_en   clk            axi_clk
============ =========== ========= ============== ================================
``func``     0           0         7.518 ns       ``clk`` / 2
``shift``    1           1         40 ns          ``clk`` through the test select
============ =========== ========= ============== ================================

Clock gates are the kit's ``sg13g2_slgcp_1`` cell with the test enable on
``scan_en``. While ``test_mode`` is 1, each asynchronous reset is taken straight
from its pin through a test-mode select after the synchroniser and retiming
flops, so that shifting a 0 through those flops never clears a chain. A chain
that crosses from one branch of the clock tree to another gets a lockup
latch.

SRAMs, clock gates, clock selects, clock buffers and synchronisers appear only
inside wrapper modules.

Memories
--------

============================ ================================== ========= ===================================
instance                     macro                              per slice port use
============================ ================================== ========= ===================================
hit buffer, SL 0 and SL 1    RM_IHPSG13_2P_256x32_c2_bm_bist    2         A writes from ingest, B reads for the seeder
offset table                 RM_IHPSG13_2P_256x16_c2_bm_bist    1         A for layers 0 to 3, B for layers 4 to 7
============================ ================================== ========= ===================================

That is 12 SRAMs in the block. BIST pins are tied off, ``A_DLY`` and ``B_DLY``
are tied to 1 and the bit masks to all ones. The wrappers assert in simulation
that the two ports never address one entry in a cycle in which either
writes.
