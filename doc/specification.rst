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

   x(l, lw) = 1024 \, lw + 512 \, (l \,\mathrm{mod}\, 2),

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
18:12     fine time, low 7 bits of ``floor(P3/16)``, two's complement, counts after ``32k``
34:19     position, ``clamp((P1 + 16384 (24s - 2)) >> 5, 0, 65535)``, in units of two x-units from wire 0
44:35     slope, ``clamp(floor(P2/16), -512, 511)``, two's complement, x-units per z-unit
51:45     chi-square, ``min(127, chi2 >> 4)``
55:52     hit count after any drop
63:56     layer mask, bit ``l`` set when layer ``l`` is used
========= ======================================================================

``P1``, ``P2``, ``P3`` and ``chi2`` are the results of the last fit pass (see
`Fit arithmetic`_). For example, a vertical track in slice 1 a quarter cell
past wire 30 (local wire 8), found 8 counts after the start of its crossing,
has ``P1 = 16 * 8448 = 135168`` in the slice's frame, a position field of
``(135168 + 16384 * 22) >> 5 = 15488`` (30,976 x-units, wire 30.25), a slope
field of 0 and a fine time field of 8.

Stored records
~~~~~~~~~~~~~~

A hit buffer stores a 24-bit record with six check bits: the corrected time in
bits 16:0, the local wire in bits 21:17 and the layer within the superlayer in
bits 23:22. A window marker is a record whose local wire field is 31, whose
bits 11:0 hold the window index and whose bit 12 holds the epoch of the
crossing sequence (section Crossing windows), other bits zero. The buffer word holds the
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
inside        1             single error at position ``s`` (``s = 0``: the overall bit), corrected
outside       1             uncorrectable, treated as a double error
not 0         0             double error, not correctable
============= ============= ==============================================

"Inside" means that ``s`` is 0 or names a position of the codeword (1 to 29
for the hit record, 1 to 15 for the offset). The 24-bit code has 32 syndromes
for 29 positions, so an odd number of flips can point outside the word, and
such a read is never "corrected". A record miscorrected from three or more
flipped bits is used as it reads, and its outcome is not specified.

Data flow
---------

Hits enter on the south edge. Each ``hit_input`` is a pin register and a
second stage, and its ready is a flop that is high only while every slice has
room for the stream's hits and the hit's place in the crossing sequence
allows it. The ``hit_router`` sends
each hit to the slice that owns its wire (``wire / 24``) in two registered
steps: the first, in the south margin, chooses between slice 0, slice 1 and
the north pair, and the second, in the vertical channel, splits the north pair.
Nothing behind the pins stalls, so every hit takes the same number of cycles
to its slice. The crossing number takes an equal-delay pipeline, so that a
hit and a crossing number presented together at the pins reach a slice in the
same cycle, five cycles later. While a hit waits at the pins, the pipeline
keeps the hit's place in the crossing sequence (section Crossing windows).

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

A slice closes windows in the order in which hits and crossing numbers
arrive. Every change of the crossing number at the slice port gives one token
that carries the last window the change closes, and the token enters ingest's
queue behind every hit that reached any slice port no later than the new
crossing number (section Write-port arbitration). A token at the head of the
queue is written as a marker record into the hit buffer. A marker closes every
window up to its own index, so a step of up to 64 crossings gives one marker.

A hit presented at the pins belongs ahead of the crossing number presented
in the same cycle, however long it then waits while ``hit*_ready`` is low.
The top keeps that order. While a hit waits, the crossing number passed to
the slices stays at the hit's place, and the changes that come meanwhile
wait in a log in ``crossing_input``. Once the hit is taken, the log is
replayed at one step a cycle, a run of small steps in steps of at most 64
crossings and a restart as one jump, so the slices see the windows and
restarts of the pins in the same order, only later. A hit presented at the
pins no later than the cycle in which its window's closing crossing number
is first presented therefore reaches that window in both slices that hold
its wire, however long it then waits. A hit presented before a restart step
stays in the old sequence when it is taken after the step, and a hit
presented after a restart step is taken only once the restart has been
passed on. A new hit may meet plain changes still in the log, which keeps
its windows open a few cycles longer, as the slices' own closing does. The
wait delays markers, and with them segments, but it closes no window
early.

For example, with ``L`` at 17, a hit of crossing 1,700 is presented when the
crossing number first shows 1,716 and waits for 12 cycles, while the
crossing number steps by 64 to 1,780 and then advances to 1,781. The slices
see 1,716 with the hit, and 1,780 and 1,781 in the two cycles after it is
taken, which is one step of 64 that closes windows 1,700 to 1,763 behind
the hit and one that closes window 1,764. Passed on in one step from 1,716
to 1,781, the change would have read as a restart.

A restart is passed on only while the room flags of every slice path are
high and no restart has been passed on in the 12 cycles before. A path keeps
its room flag low while a restart token is on its way from its queue to its
hit buffer (section Write-port arbitration), so no slice ever holds two
restart markers. Restarts that reach the log meanwhile are folded into one.
The log counts the windows that the sequences between them close, and
replays a jump to a value that many crossings before the last restart's
value, followed by small steps up to it. Every slice then evaluates as many
windows as the pins closed, and the last sequence's windows keep their
numbers. The sequences in between hold no hit, because no hit is taken
while a restart waits in the log, so their windows are evaluated empty under
other numbers. A jump that would land within 64 crossings of the value
before it goes half an orbit (1,782 crossings) first, so that the slices
still read it as a restart.

After reset, a slice takes its state from the crossing number at its port in
its first cycle out of reset, and windows that would have closed earlier are
taken as closed without markers. At the pins that is the value sampled by the
third rising ``clk`` edge after ``rst_n`` rises. A step of the crossing number
by more than 64 crossings either way restarts the sequence. The slice then
flips the epoch bit of its markers, which is 0 after reset, and writes a
marker of the new sequence's last closed window in order like any other, so
the seeder sees where the old sequence ends. A smaller step closes every
window that it passes.

A hit is late when every window that contains it is closed, that is when its
crossing ``c`` is not after the last closed window. Late hits are dropped and
counted.

Slice front end
---------------

Write-port arbitration
~~~~~~~~~~~~~~~~~~~~~~

Each superlayer path has one queue of 19 entries in front of the write port
into its hit buffer. Every hit first enters the slice input register. A
direct hit then reaches the queue through two more registers, and a
neighbour's copy through the sender's link flop and the arrival flop, so both
arrive three cycles after their own slice port,
in the same cycle as the token of the crossing number that came with them.
Each input stream carries at most one hit a cycle, and every route from the
pins has the same delay, so at most one word reaches a path in a cycle.
Further words of one cycle are dropped and counted as an overflow, and a word
on a wire outside the slice is dropped as it arrives.

An entry holds a hit, a hit followed by a token, or a token alone. A token
joins the last entry and replaces the earlier token, since no hit came between
them, unless that entry leaves in the same cycle, holds a token of the other
epoch, holds a restart token or has already taken seven tokens. A restart
token is the first token of a new epoch, and it keeps its window, because the
seeder goes on from the window after it (section Records and windows). The
limit of seven keeps every marker at most 7 x 64 = 448 windows past the one
before it, which matters while the crossing number is replayed at a step of 64
a cycle behind a long queue (section Hit buffers). A token therefore takes an
entry of its own only in an empty queue, at a restart, right after one and
after seven tokens without a hit. The write port issues the hit at the head
into the pipeline, except in a table slot, and writes a token at the head as
a marker in any cycle.

The slice takes every valid word. Its ``hit*_ready`` is a room flag, high
while its queue of that superlayer holds at most ``R = 8`` entries after the
current cycle and no restart token is on its way from the queue to the hit
buffer. ``hit_input`` takes a hit at the pins only while the flags of all four
slices are high and ``hit_gate`` allows it (section Crossing-number
pipeline). A neighbour's copy comes only from a hit taken there, so the
flags bound every queue. A flag set in cycle ``c`` lets a hit reach the queue
in cycle ``c + 9``:

===== ======================================================
cycle step
===== ======================================================
c     at most ``R`` entries after this cycle, flag set
c+1   ``hit_input`` registers the AND of the flags as ready
c+2   hit taken at the pins
c+3   pin register
c+4   second pin stage
c+5   router step 1
c+6   router step 2, at the slice port
c+7   slice input register
c+8   second register, or the sender's link flop
c+9   third register, or the arrival flop, into the queue
===== ======================================================

Up to nine words can thus reach the queue after the last count the flag saw,
and a restart can add two token entries, its own and the next token's, so the
depth is ``R + 11``. An entry opened after seven tokens does not add to that,
because it comes only after six cycles in which no word reached the queue,
and the write port sends on at least two entries in that time. ``R`` is
set so that a burst of a hit a cycle on both sides of a boundary, with the
markers and table slots that come with it, finds the stream still open. The write
port takes about 0.6 hits a cycle at the default settings, because every
crossing takes a cycle for its marker and every 16th cycle is a table slot. A
heavier load on one path holds its stream at the pins, and no word that was
taken is lost or put behind its marker.

A direct hit on a boundary wire (local 2 and 3 toward the lower neighbour,
24 and 25 toward the higher) is copied onto the link in the cycle after it
reaches the slice port, before its own table lookup and late check. The
neighbour therefore gets the copy even when the sending slice then drops its
own record.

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
next slot, and a write-back that meets a register access takes the next free
slot. A register write to the same entry accepted between the scrub read
and its write-back cancels the write-back, so the register's value stands. A
double error is counted, raises the alert, and records the address in
``TABLE_BAD``. It is never written back. Unlike the reference, the walk goes on
past a double error, which is counted and recorded again on each pass until
the entry is written. A lookup that finds a double error drops the hit.

A table access from the registers therefore answers at most ``N + 5`` cycles
after its acceptance at the slice's configuration port (21 cycles at the
default), under full traffic and outside the clear that follows a reset.

After a reset the SRAM holds no valid code words, so for the first 128
cycles each port writes offset 0 with its check bits to one of its 128
addresses per cycle. Lookups in that time return offset 0 without reading
the SRAM, and the table's register port stays not ready, so a register
access to the table waits until the clear has ended. A core reset alone
therefore loses the offsets as well, and they must be written again after
every core reset. While ``rst_n`` is held, the clear stands at its first
address.

Hit buffers
~~~~~~~~~~~

Each superlayer's hit buffer is a 256x32 two-port SRAM used as a FIFO. Ingest
writes on port A and the seeder reads on port B. An entry is freed only when
the seeder has read it, so a stalled seeder never loses hits it has not yet
read. When the buffer is full, ingest drops a hit and counts it
(``DROPPED_FULL``). A marker is not dropped but held at the write port, and
the held markers are written in order, one a cycle, as soon as the buffer has
room, before any later word. Hits that reach the write port while markers
are held are dropped and counted like those that meet a full buffer. Held
markers join by the queue's rule (section Write-port arbitration), without
its limit of seven tokens, so three entries keep the old sequence's last
marker, a restart marker and the marker after it. A second restart cannot
come while a restart marker is held, because the path's room flag stays low
until the marker is written and the top passes no restart before then
(section Crossing windows). The seeder therefore sees every restart in order.
Note that hits wait at the pins meanwhile, on both streams, until the buffer
has room.

Every marker that ingest writes lies at most 512 windows past the marker
written before it in the same sequence, however long the buffer stays full.
Each held entry keeps its span, the number of windows from the marker before
it to its own. An entry that lies more than 512 windows past the last marker
written goes out in strides. Each write then puts a marker 512 windows past
the last one, until the rest is 512 windows or less, and the entry's own
marker follows, one write for each buffer entry that the seeder frees. A
stride waits in a cycle in which a new marker joins that entry. For example,
when a path's buffer fills after the marker of window 391 and the held entry
has reached window 2,287 when the output runs again, the path writes markers
903, 1,415 and 1,927 and then 2,287. A restart marker keeps its window, and the
spans of the new sequence count from it.

A span counts up to 1,048,575 windows, about 294 orbits. A join past that takes
off one orbit, so the entry still ends on its own window and only whole
orbits of empty windows are left out (section Known limits).

A marker that finds all three entries taken is lost and counted
(``DROPPED_FULL``). That can happen only when a second restart comes against
the rule above. The span of a marker lost behind a held restart goes to the
next marker, which covers its windows. After a lost restart marker, the next
marker of the new sequence is written without strides, and the seeder
restarts at it (section Records and windows).

Read data are registered after the SRAM, decoded in the next cycle,
corrected and counted on a single error, and discarded and counted on a
double error. A marker that fails doubly is discarded in the same way, and
the next marker covers its windows.

Error injection
~~~~~~~~~~~~~~~

Injection is armed per target (hit buffer 0, hit buffer 1, offset table) in
``INJECT_ARM``, and flips the bits of ``INJECT_MASK`` in the next word written
to that target. For a hit buffer that is the first hit record written after
arming, direct or overlap. Markers never take it. For the table it is the next
register write. A scrub write-back never takes it. The arm bit clears when it
is used. A write to ``INJECT_ARM`` replaces the armed bits, and wins over a
consumption in the same cycle.

Seeder
------

Records and windows
~~~~~~~~~~~~~~~~~~~

The seeder reads both buffers in order, through a two-entry input buffer per
stream. Hit records go into per-layer hit registers of four entries. A new hit
enters entry 0 and shifts the others down, and a valid entry pushed out of
entry 3 is lost and counted (``SEEDER_OVERFLOW``). A marker stops its stream.
When both streams show a marker, the seeder evaluates every window from its
next window up to the earlier of the two indices, in order, and then removes
the marker or markers with that index, so equal indices remove both.

The first marker pair after reset evaluates only the earlier marker's own
window, because the seeder has no earlier window to continue from. After that
the run always starts at the last evaluated window plus one.

The seeder takes the distance of a marker from its next window in the range
-1782 to 1781 (section Crossing windows). A head marker never lies more than
512 windows past the last evaluated window, because every marker lies at most
512 windows past the one before it in its stream (section Hit buffers) and
the seeder removes markers in order. When a double error has discarded the
marker before it, the head lies at most 1,024 windows ahead, and two
discarded in a row leave it 1,536 ahead, still within reach.

Every marker carries the epoch bit of its crossing sequence in bit 12, and
the seeder keeps the epoch of the sequence it evaluates, 0 after reset. Head
markers of the seeder's own epoch are taken first by the rule above, while a
stream whose head has the other epoch waits. When both heads carry the other
epoch, the earlier index restarts the seeder as after a reset. The hit
registers are cleared, because every hit read before the marker belongs to
the old sequence. The marker's window becomes the last evaluated window
without being evaluated, the seeder takes the new epoch, and the marker or
markers with that index are removed. For example, when the crossing number
steps back from 1,000 to 700 with ``L`` at 17, both buffers receive a
new-epoch marker for window 683, and the seeder goes on from window 684.

A restart marker reaches the seeder unless a read discards it with a double
error. The next new-epoch marker then restarts the seeder in the same way, at
its own index, so that slice skips the windows between the two.
Note that the hits of the new sequence that a stream has already passed on
are then cleared as well. A marker of
the seeder's own epoch that is not after the last evaluated window can only
come from a corrupted record, and it is removed without evaluating anything.

When window ``k`` is issued for evaluation, every entry whose crossing is not
after ``k`` is cleared in the same cycle, since no later window can use it.

Window evaluation
~~~~~~~~~~~~~~~~~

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
being fitted once in each of the 17 windows that contain its hits. With
``MEANTIMER`` at 1 a window shorter than 9 crossings never forms a candidate,
because its drift times stay below 256 and ``MT`` below zero.

The initial laterality of each hit puts the track on the side of the wire
toward the other wires of its superlayer. With ``X`` the sum and ``q`` the
count of the superlayer's selected wire positions, the hit gets ``s = -1``
(track at lower x than the wire) when ``q x_i > X`` and ``s = +1`` otherwise.
For the common pattern of wires at ``X0``, ``X0 + 512``, ``X0``, ``X0 + 512``
this gives +1, -1, +1, -1, which is the pattern for a track between the two
columns of wires. A layer without a selection has its whole 17-bit field of
the candidate at zero.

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

Runs ``envelope_1`` and ``envelope_2`` measured the closest spacing of tracks
in one slice at which no hit is dropped and no segment is lost: 17 crossings
with the mean-timer test on, the shortest spacing in the case, and 30
crossings with it off and ``MIN_LAYERS`` at 6 (run record Testbench runs).

Pipeline
~~~~~~~~

After one planning cycle for the run of windows, the seeder issues one window
per cycle into four evaluation stages:

===== ===========================================================
stage work
===== ===========================================================
1     drift times and the in-window test for every entry
2     earliest in-window entry of each layer
3     layer count and the mean-timer sums
4     laterality and the candidate decision
===== ===========================================================

Issue runs on 32 credits, one for each of the segment queue's slots, so a
window is issued only when its queue entry has room. Every evaluated window
takes one entry in the segment queue, with or without a candidate, so at most
one candidate is formed per window in each slice. Candidates wait in a
four-deep queue, and the head goes to the lowest-numbered lane that is ready.
The four stages advance together. When the window in stage 4 has a candidate
and the candidate queue is full, all four stages hold and no window is issued
until the queue has room. Windows without a candidate therefore pass the
stages while the lanes are busy, and the next candidate waits in stage 4, so
the lanes are not left without a candidate behind a run of windows that have
none.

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
candidate. A new candidate starts only when the lane is idle or when every
pass in flight started exactly eight cycles earlier, because only then can no
pass in flight claim the start for its refit. ``cand_ready`` is therefore a
function of the lane's own state. With one refit per candidate the starts
alternate between pairs of new candidates and their refits (new A, new B,
refit A, refit B), so a lane finishes a candidate every 16 cycles. It takes
8 cycles per candidate with no refit and 24 with two.

After pass ``p`` (1, 2 or 3) the reselection unit decides:

* A singular pass (determinant not positive) finishes the candidate, which is
  rejected.
* If ``chi2 <= CHI2_MAX`` or ``p = 3``, the candidate finishes, and it is
  accepted when ``chi2 <= CHI2_MAX`` and ``-32 <= floor(P3/16) <= 63``.
* After pass 1 the laterality of the worst hit is flipped and the candidate is
  refitted.
* After pass 2 the worst hit is dropped if the candidate has five hits or more,
  and otherwise its laterality is flipped, and the candidate is refitted.

The worst hit is the valid hit with the largest ``|r_i|`` (on a tie, the lower
layer). A flip changes ``y_i`` to ``2 x_i - y_i``. A dropped hit keeps its
laterality bit, which no later pass reads. A singular candidate still
returns a segment word, which is never sent. It keeps ``k``, the hit count and
the layer mask, with fine time, position and slope at 0 and the chi-square
field at 127.

Pass schedule
~~~~~~~~~~~~~

Every pass runs the same schedule, counted in cycles after its start. No unit
is busy for more than eight cycles of a pass, which is what lets two passes
overlap.

=========== ====================================================================
cycles      work
=========== ====================================================================
0           capture of ``y_i = x_i + s_i d_i``
1           sums and adjugate (cofactors)
2           determinant
2 to 4      adjugate products ``N1``, ``N2``, ``N3``
3           normalisation of the determinant (``e`` and ``dn``)
4 to 8      reciprocal ``R``, two radix-4 steps a cycle
5 to 9      ``Nj * R``, four bits of ``R`` a cycle
10          parameters ``P1``, ``P2``, ``P3``
10 to 13    residuals, one layer pair a cycle on two units
11 to 14    squares, sum and worst hit
15          reselection decision
16          result (``res_valid``) or refit start
=========== ====================================================================

``ev_pass`` and ``ev_refit`` come from flops one cycle after the start, and
``ev_done`` is ``res_valid``. ``res_valid`` is a one-cycle pulse, and the tag,
verdict and segment hold until the next result (they have no reset).
``slice_index`` is read in cycle 11 and ``CHI2_MAX`` in cycle 15, so
both, and ``MEANTIMER``, must stay unchanged while candidates are in flight.
Three passes of one candidate with no contention give ``res_valid`` 48 cycles
after the first start.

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

The datapath widths come from bounds enumerated over every hit pattern:
``|B2|`` stays below ``2^22``, the cofactors below ``2^13``, and
``|N1| < 2^31``, ``|N2| < 2^27``, ``|N3| < 2^30``. With ``R <= 2^18`` the
products ``Nj * R`` take 50, 46 and 49 bits. The squares are formed on 12-bit
magnitudes. A residual of magnitude 4096 or more forces ``chi2`` to 65535,
which is what the formula gives for it anyway.

Segment queue
-------------

The queue holds 32 window entries in window order. A candidate's tag is its
entry's 5-bit slot number (the queue's write pointer when the entry was
made), so the lanes can return results in any order. The head entry is sent
when its result, if any, is in: an accepted segment first, then the window's
marker.
Bits 11:0 of a sent segment come from the queue entry. The slot is freed when
its marker is sent. A result reaches ``seg_valid`` two cycles after the lane's
``res_valid`` when the queue is waiting for it. The queue sends a marker for
every window, with or without a candidate, so the merger can close each
crossing.

The depth is set by a candidate that needs three passes. It keeps the head
for some 80 cycles after its issue, and every window issued behind it keeps
its entry until the head is sent. In those 80 cycles the two lanes take at
most 20 new candidates, one per pass start, so 32 entries leave room for the
evaluation stages, the candidate queue and windows without a candidate, and
issue does not stop while a lane could start.

With ``MEANTIMER`` at 0, a lane-accepted segment whose fine time field lies
outside 0 to 31 is turned into a rejection here, before it reaches the queue
and the ``SEGMENTS`` and ``REJECTED`` counters.

Top level
---------

Hit inputs and router
~~~~~~~~~~~~~~~~~~~~~

The ``hit_input`` pin register and the second stage behind it load in every
cycle without an enable. Bits 31:26 of the hit word are not registered. Ready is a flop that takes the AND
of the four slices' room flags for the stream (section Write-port
arbitration) and ``hit_gate``'s permission, so a stream is held at the
pins and nowhere inside the block.

Each router stage is a plain register. Step 1 computes a slice-3 flag for the
north-bound word, which travels with it, so step 2 needs no compare. Step 2
also registers the south pair's paths, so that every slice sees its hits
four top flops after the pins. A hit with a wire above 95 is dropped at
step 1.

Crossing-number pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The crossing number takes exactly four flops while no hit waits: the pin
register in ``crossing_pins``, and a second stage, the value passed on and
one copy for each slice in ``crossing_input``, each copy placed beside that
slice's pins. The slice's own input register makes five, the same as the
hit path, and both take two more registers in the slice before a hit meets
its token. The log works on the second stage, because the waiting flags of
the same cycle come from the hit pins in the die's far corner and take a
register of their own on the way. The pin register, the second stage and
the copies have no reset.

``crossing_pins`` stands beside the crossing pins with the west units. It
registers the ends of the window of 64 crossings either way around the pins'
value, and compares the next value with them in three 4-bit groups side by
side, so that no 12-bit carry chain stands between the pins and the
register that tells ``hit_gate`` of a restart (``make crossing-window``
proves that register against the rule of section Crossing windows for
every pair of crossing numbers). ``crossing_input`` holds the log and reads
no pin, and its cells stand in a
region of the south margin west of the vertical channel's mouth, where few
cells and wires are. ``hit_gate`` stands beside the hit pins.

The log behind the value passed on holds up to three segments in a ring,
cut where a hit waits, since each stream has at most one waiting hit. A
segment keeps the crossings that the old sequence still has to advance,
whether a restart follows, the count of windows after it, that count modulo
the orbit, the value to jump to and its latest value. The furthest value of
the latest sequence is kept once for the whole log. A new segment starts at
the latest value and first climbs back to the furthest, which closes
nothing. The counts have 13 bits. The difference between the newest value
and the furthest, which every count and offset adds, is registered a cycle
ahead from the pin register's value, and an assertion holds it to that
difference from the second cycle after reset on. The value passed on replays
the front segment one step a cycle, and a waiting hit at its end holds it
there until the hit is taken. A jump takes two cycles, one to work out its
value into registers and one to make it.

The log lies far from the hit pins, so which pins may take a hit is decided
beside them in ``hit_gate``, from bits that the log and ``crossing_pins``
send a cycle ahead and from the pins' own waiting flags of the cycles since.
They send whether a restart waits in the log, whether it is empty, the
changes and restarts of the two slots seen and not yet logged, whether a
restart could be held back, which waiting hit stands at the log's front and
which has changes logged behind it (a cut). Out of reset these bits read as
if a restart were held back, so the hit pins take no hit in the first
cycle.

A hit has to reach the slices after every restart presented before it and
ahead of every change presented with it or later, but it may pass plain
changes that came before it. So a waiting hit with no change logged behind
it may go on the same terms as a new hit in a cycle whose slot was seen:
while no restart waits in the log or in the two slots seen. The pins tell
the log which waiting hits are taken in the next cycle, and a change in a
hit's last waiting slot is logged into the tail without a cut, because its
replay reaches the slices no earlier than the hit and behind it. A waiting
hit with a cut goes once the value passed on stands at its place. No cut
thus outlives its hit, and no more than two places cut the log.
A new hit may go while no restart waits in the log or in the two slots seen.
In the slot after those two a change can come unseen, unless one came in
either of them, because the crossing number changes at most once in three
cycles (interface, Top-level ports). A new hit in such a cycle also needs
that slot to follow the pins at once, with the log empty, no hit waiting
and no restart held back, so that a restart there passes ahead of it.
Otherwise the new hit waits for that cycle, with no cut, and goes in the
next unless a restart came. After
a replayed jump, hits of the new sequence wait until the value passed on has
climbed through the windows that the jump carries, whose numbers are not
their own.

Pair link
~~~~~~~~~

The south pair's two streams travel north as one 34-bit link (a 2-bit kind
and 32 bits of data). A segment takes two beats, low half first. Slice 0's
segments of a window go before slice 1's, and one combined marker follows
once both slices have sent their marker. Markers of the two slices are
paired in arrival order, so the link relies on both slices closing the same
windows. The link has a two-entry arrival register on each slice port and
a two-entry output register. A pair gives at most one segment every four
cycles and a marker every 3.3 cycles, so the link carries at most 0.8 beats
per cycle.

Merge
~~~~~

The merger works in rounds, one per crossing and in crossing order. A round
collects segments from the pair link and from slices 2 and 3 until all three
sources show a marker, and then takes the three markers together, in arrival
order. It keeps at most two segments from the pair link and one from each
north slice. Any further segment of the same source in that round is dropped
without being counted, which cannot happen while each slice sends at most one
segment per window.

The round's segments are then ordered by hit count (more first), chi-square
field (lower first) and position (lower first). Equal keys keep slice order
0, 1, 2, 3. Going down that order, a segment cancels every later one whose
position differs by at most ``DUP_POS`` and whose slope differs by at most
``DUP_SLOPE``. A cancelled segment cancels nothing. The best two that remain
leave on ``seg_``, best first. ``DUP_POS`` and ``DUP_SLOPE`` default to 8 and
4. ``DUP_CANCELLED`` counts only the cancelled segments, not the ones beyond
the best two. The latency from a slice's marker at its port to ``seg_valid``
is 7 cycles.

The merge runs as three registered stages behind the gather: pairwise order
and duplicate flags, ranks, then cancellation and the choice of the best two.

Registers at the top
~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave serves one transaction at a time on ``axi_clk``. Core
registers and slice registers are reached through ``config_bridge``, which
passes a request and its response as single-cycle paths marked by a toggle on
each side, since the two clocks have a fixed phase. Three flags do pass
through two-flop synchronisers to the AXI side: core active, slice has shown
ready, and bridge busy. A core reset clears them asynchronously, so they are
not in step with ``axi_clk`` when it is released. Both toggles are cleared
only while both resets are asserted, and the core side realigns its toggle in
its first cycle after a core reset. A request is issued only while the core
side is idle.

The top's counters (``SEG_OUT``, ``DUP_CANCELLED``, ``BAD_WIRE``) and the
slices' counters follow one rule. A write clears the counter, and the events
of that same cycle start the new count. ``SEG_OUT`` counts handshakes on
``seg_``, two cycles after they happen.

Error handling
--------------

Every error is counted, and the ones marked in the last column also set a bit
of ``ERR_STATUS``, which drives the slice's ``alert`` through ``ERR_ENABLE``
and reaches ``irq`` through ``IRQ_STATUS`` and ``IRQ_ENABLE``. An error event
in the same cycle as a write that clears its ``ERR_STATUS`` bit leaves the bit
set.

.. list-table::
   :header-rows: 1
   :widths: 30 36 18 16

   * - error
     - outcome
     - counter
     - ERR_STATUS bit
   * - wire above 95 at the top
     - hit dropped at router step 1
     - ``BAD_WIRE`` (top)
     -
   * - local wire outside 0 to 27 in a slice
     - hit dropped
     - ``DROPPED_OTHER``
     -
   * - double error on a table lookup
     - hit dropped
     - ``DROPPED_OTHER``, ``TABLE_DOUBLE``
     - 1
   * - single error on a table lookup
     - offset corrected, hit kept
     - ``TABLE_SINGLE``
     -
   * - late hit
     - hit dropped
     - ``LATE_HITS``
     - 2
   * - hit buffer full, or markers held at it
     - hit dropped (a marker is held)
     - ``DROPPED_FULL``
     - 3
   * - ingest queue full, or a second word reaching a path in one cycle
     - word dropped
     - ``DROPPED_OTHER``
     - 4
   * - single error on a hit buffer read
     - record corrected
     - ``BUF_SINGLE``
     -
   * - double error on a hit buffer read
     - record discarded (hit or marker)
     - ``BUF_DOUBLE``
     - 0
   * - seeder hit register overflow
     - oldest entry of the layer lost
     - ``SEEDER_OVERFLOW``
     - 5
   * - scrub read, single error
     - corrected word written back in the next free slot
     - ``TABLE_SINGLE``
     -
   * - scrub read, double error
     - no write-back, address in ``TABLE_BAD``
     - ``TABLE_DOUBLE``
     - 1
   * - register read of a table entry, single error
     - corrected value returned, memory left as it is
     - ``TABLE_SINGLE``
     -
   * - register read of a table entry, double error
     - raw offset bits returned with SLVERR
     - ``TABLE_DOUBLE``
     - 1

``HITS_DIRECT`` and ``HITS_OVERLAP`` count records written into a hit buffer,
so a hit dropped for any of the reasons above is not among them.

In one cycle a superlayer path can drop words as they reach its queue (a wire
out of range, a full queue, or every word after the first of the cycle) and a
hit at its lookup (a table double error). ``DROPPED_OTHER`` counts all of
them, up to three a cycle for each superlayer. Only three words reaching one
path in the same cycle, which the block's own routing never sends, can bring
a fourth drop that the count misses.

Throughput and latency
----------------------

Throughput
~~~~~~~~~~

A lane takes a new candidate at most every 16 cycles when each candidate needs
one refit, and uses the starts in between for refits. With refits averaging at
most one per candidate, two lanes finish one candidate every 8 cycles in each
slice while candidates wait. The testbench measures this as the worst slice's
mean number of cycles per finished candidate while that slice has a backlog.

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
hit input, second pin stage, router steps 1 and 2           4
slice input registers                                       2
closing crossing number to the marker's issue               3
ingest: issue, table data, offset, correction, encode,      6
buffer write
hit buffer read ahead, decode, seeder input buffer          4
seeder: planning and four evaluation stages, hand-off       6
three fit passes                                            48
segment queue to the slice port                             2
pair link, merge, duplicate cancel, sort, output register   7
total, as measured                                          83
========================================================== ========

The marker follows the window's last hit through the ingest queue, so it is
issued 3 cycles after the closing crossing number leaves the slice input
registers. The testbench's latency run measures every slice: 83 cycles in
slices 0 and 1 and 80 in slices 2 and 3, whose segments take a shorter way
to the merge, so the worst slice is 5 cycles under the bound. Rows in this table that the
pipeline shares (the hit buffer read ahead overlaps the marker's own write)
are counted once, as measured.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` is the core clock at 7.518 ns. ``axi_clk`` is ``clk`` divided by two.
The two clocks have a fixed phase and are timed together, so no path between
them is a crossing.

The AXI clock is divided at the clock root. The divider's output flop, its
clock buffer and the test-mode clock select stand beside the root buffer in
the horizontal channel, and the AXI clock runs back west from there to the
AXI registers at the west end of the horizontal channel and in the west
margin on a branch of its own (`H-tree`_). The AXI subtree is levelled like
the top's other subtrees. In ``top_route_46`` the tree stage put the AXI
registers' mean arrival at 1.826 ns at slow with no delay cell, against the
1.759 ns aimed at, on the placement's wire estimate.

The divider keeps one toggle flop on ``clk``. The divider's output flop loads
the toggle in every cycle and drives ``axi_clk`` through a clock buffer and the
test-mode clock select. The ``axi_phase`` flop loads the inverted toggle in
every cycle, so it is high in the core cycle that ends with a rising edge of
``axi_clk``. It sits in ``u_clock_root`` and the flow fixes it beside its pin.
The toggle flop is not moved to the root with the divider. It stays on the
levelled subtree of the top's registers, because on the root's own clock its
output would reach the ``axi_phase`` flop about 1.8 ns ahead of that flop's
edge and miss hold.
All three flops are cleared by a reset taken from ``rst_n | axi_rst_n``, that
is only while both resets are asserted, through a reset synchroniser on
``clk`` (straight from the pins in test mode). A reset of one domain therefore
never stops or shifts the other domain's clock.

Both resets must be asserted together at power-up. Nothing else clears the
toggle, and a four-state simulation keeps ``axi_clk`` unknown until that
happens. After the joint reset, ``axi_clk`` gives its first rising edge on the
second ``clk`` edge after the divider's synchroniser releases.

Resets
~~~~~~

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Each has its own
two-flop synchroniser at the root (asynchronous assertion, synchronous
release). The core reset is then retimed through three flops, with one copy of
the last stage for each slice and one for the top's core logic, so the whole
core leaves reset in the same cycle, five ``clk`` edges after ``rst_n`` rises.
The bits that the crossing-number log sends to ``hit_gate`` leave reset as if
a restart were held back, so ``hit*_ready`` is first set at the seventh
``clk`` edge after ``rst_n`` rises.
The AXI reset gets one retiming flop on ``axi_clk``. The AXI reset's
synchroniser, its retiming flop and its test-mode select stand in the west
margin beside the AXI registers whose reset they release, so that they sit
on the same subtree and the release never leads those registers. The
synchroniser and retiming flops clear directly from their reset pin. The resets' minimum
lengths and what each does alone are given in the interface document.

A core reset asserts asynchronously at any point of a register access, so
the bridge's response is built to survive it. The response data and error
flops load on the edge at which the access completes (``busy`` and
``capture_valid``), and they have no reset. A flag, cleared by the core reset,
is set by that same edge, and the response toggle, which only both resets
clear, moves on the next edge from that flag. If the reset asserts in the
aperture of the loading edge, the data may be a mix of old and new, but the
reset clears the flag a full cycle before the next edge, so the toggle keeps
its old value and the AXI side answers SLVERR once ``core_active`` has passed
its synchroniser. If the reset asserts in the aperture of the toggle's edge,
the toggle may take either value, but the data were loaded whole a cycle
earlier and nothing loads them again, so the AXI side answers with the whole
response or with SLVERR. A reset that asserts later leaves a whole response
behind. No simulation can place a reset edge inside a flop's aperture, so
this ordering is argued here rather than tested.

Modes
~~~~~

============ =========== ========= ============== ================================
mode         test_mode   scan_en   clk            axi_clk
============ =========== ========= ============== ================================
``func``     0           0         7.518 ns       ``clk`` / 2
``shift``    1           1         40 ns          ``clk`` through the test select
``capture``  1           0         40 ns          ``clk`` through the test select
============ =========== ========= ============== ================================

Capture must be timed as a mode of its own. With ``test_mode`` at 1 the test
select bypasses the divider, so the AXI registers take ``clk`` through the
select's own delay cells instead of through the divider, and a short path from
an AXI register to a core register that holds in ``func`` can fail hold in
capture. Neither ``func`` (test_mode 0) nor ``shift`` (functional data inputs
disabled by scan_en) sees such a path. The sign-off command knows only
``func`` and ``shift``, so capture is timed by the project's flat timing of
both levels at the slow and fast corners, with constraints that take the
shift mode's and hold ``scan_en`` at 0. On the routed levels shift and
capture meet setup by 2.755 ns at slow and hold by 0.060 ns at fast
(``flat_timing_10`` on ``top_route_46``). Between the AXI and core registers
capture holds by 0.183 ns (AXI to core) and 0.221 ns (core to AXI) at fast.

Clock gates are the kit's ``sg13g2_slgcp_1`` cell with the test enable on
``scan_en``. While ``test_mode`` is 1, each asynchronous reset is taken straight
from its pin through a test-mode select after the synchroniser and retiming
flops, so that shifting a 0 through those flops never clears a chain. A chain
that crosses from one branch of the clock tree to another gets a lockup
latch.

Each slice has four scan chains, one for each vertical strip of its core. A
chain runs south through the west half of its strip and back north through the
east half, and ends on a negative-level lockup latch. The layout flow swaps in
the scan flops after the floorplan and stitches the chains by location after
global placement. In the final slice the chains hold 2,150 or 2,151 flops
(``scan_shift_5``). The top's own two chains (``scan_in[17:16]``,
``scan_out[17:16]``) are tied off in the RTL and stitched by the top's flow
after global placement, grouped by the branch of the tree that clocks each
flop: the core clock south and north of the centre line, the AXI clock, and
the divider's flop, which hangs on the root. Each group change
and each chain end gets a lockup latch on the clock of the flop before it, and
the divider's latch is hung on the divider's own clock, behind its levelling
cells. The core registers in the horizontal channel hang on a subtree of
their own (`H-tree`_) but keep their place in the south and north groups,
so a chain passes between that subtree and the south or north one without
a latch. The subtrees are levelled to the same mean arrival, and the flat
timing in shift mode holds every path inside the top by 0.155 ns or more at
fast (``flat_timing_10``). In ``top_route_46`` the chains hold 1,788 flops
each (``scan_shift_7``).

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

Size
----

The frozen RTL was synthesized at the slow corner with two lanes in run
``synth_slice`` (run record Slice synthesis). Each unit stays a module of its
own, so the counts are per unit. They hold no scan flops.

.. list-table::
   :header-rows: 1

   * - unit
     - plan (cells)
     - cells
     - flops
     - clock gates
     - area (um2)
   * - fit_lane with its reselect, lane 0
     - 5,300
     - 19,586
     - 1,242
     - 89
     - 236,818
   * - fit_lane with its reselect, lane 1
     - 5,300
     - 19,633
     - 1,242
     - 89
     - 237,837
   * - seeder
     - 3,000
     - 9,798
     - 2,342
     - 182
     - 191,305
   * - slice_front
     - 4,100
     - 5,786
     - 1,988
     - 178
     - 139,841
   * - segment_queue
     - 500
     - 4,726
     - 1,152
     - 152
     - 91,337
   * - slice_regs
     - 800
     - 2,892
     - 651
     - 14
     - 53,441
   * - slice's own logic
     -
     - 48
     - 0
     - 0
     - 363
   * - slice, standard cells
     - 18,000
     - 62,469
     - 8,617
     - 704
     - 950,941

The three SRAMs add 250,054 um2. The two RTL changes after the freeze (the
other-drop count and the packed offset-table arrays, see `Status`_) took the
total down by 2 cells, to 62,467, of which the sign-off command counts
60,548, leaving out buffers and ties (``signoff_bxid_slice_9``). The seeder
holds 32 hit registers with their drift arithmetic, and the segment queue 16
entries with 64-bit segments.

The two lanes take 39,219 cells, nearly four times their plan. The reason is
the pass schedule (`Pass schedule`_). A pass must deliver its result within
16 cycles, so that a refit can take the next start but one, and the lane
starts a pass every 8 cycles with two in flight. No unit can therefore be
shared for more than 8 cycles of a pass, and the arithmetic of one pass
stands side by side in the lane:

* the moment sums, with a product ``z*y`` for each of the eight layers, and
  the cofactor and determinant products of cycles 1 and 2,
* three adjugate multipliers, one for each of ``B1``, ``B2`` and ``B3``
  (20 to 23 bits) against a cofactor of up to 14 bits, which form ``N1``,
  ``N2`` and ``N3`` together in cycles 2 to 4,
* three multipliers of ``Nj`` by four bits of ``R`` a cycle, 50, 46 and 49
  bits wide, in cycles 5 to 9,
* the radix-4 reciprocal, and two residual units with their squares,
* the registers of two passes in flight, 1,242 flops a lane.

Time-sharing the residual stage and rebuilding the adjugate took a lane
down from 22,552 cells. Sharing more would stretch the pass past 16 cycles,
and the lane would then miss its rate of one candidate every 16 cycles with
one refit.

FIT_LANES sets the slice's size. Runs ``synth_slice_lanes2`` and
``synth_slice_lanes3`` synthesized both candidate values from one state of the
RTL, shortly before the freeze:

========== ============== ====== ==========================
FIT_LANES  standard cells flops  standard-cell area (um2)
========== ============== ====== ==========================
2          64,266         8,682  970,135
3          85,026         9,945  1,218,824
========== ============== ====== ==========================

The third lane adds 20,760 cells, in line with the 19,586 and 19,633 of the
frozen lanes, so each exact lane costs about 20,000 cells. Even one lane
would leave about 43,000 cells, far from the planned 18,000. FIT_LANES is
2, the least that meets the throughput of one candidate every 8 cycles per
slice, and so also the count nearest 18,000 among those that meet it.

The planned slice size is therefore corrected to about 60,000 cells, and the
specification's limit is twice that, 120,000 cells. The sign-off command
allows 1.5 times a level's limit. The top keeps its plan of 10,000 cells and
its limit of 20,000:

=========== ================== ==================== ================= ================== ===============
level       requirements       synthesized (cells)  sign-off count    planned (cells)    limit (cells)
=========== ================== ==================== ================= ================== ===============
slice       18,000             62,467               60,548            60,000             120,000
top         10,000             15,260               13,884            10,000             20,000
block       82,000             265,128              256,076
=========== ================== ==================== ================= ================== ===============

The slice's figures are from ``signoff_bxid_slice_9`` and the top's from
``signoff_bxid_10``, whose synthesis of the top gives the 15,260 cells of
``synth_top``. The block counts four slices and the top. The block is more
than three times the requirements' estimate of 82,000 cells, and most of the
difference is in the fit lanes. The top's 15,260 cells hold the slices as
black boxes. About 7,500 of them are in the merger with its arrival registers,
about 3,200 in the router with its 14 two-entry stages, 1,500 in the pair
link, 1,800 in the AXI slave and the bridge, and 640 in the two hit inputs.

The floorplan is sized from the synthesized count with scan flops, never
from a limit. At 54% utilization the frozen RTL gives a slice of
1,618.56 x 1,546.02 um, 2,502,327 um2 (`Slice outline`_). The
specification's limits take this area as the slice's goal and
12,949,635 um2 (a die of 3,598.56 um square) as the top's. Each margin is
sized for what it holds (`Die`_), and the routed levels meet the goals with
2,502,326 um2 (``signoff_bxid_slice_9``) and 12,173,958 um2
(``signoff_bxid_10``).

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

.. figure:: images/bxid_slice_routed.png
   :width: 450

   The routed slice of ``slice_route_10``, with the SRAM stack in the
   outer corner.

The slice's core is sized for its standard cells at 54% utilization, with each
flop counted as its scan flop, plus the SRAM stack with its halos. In run
``slice_place_1`` (run record Slice placement):

.. code-block:: text

   cells with scan flops                1,079,361 um2
   at 54 %                              1,998,817 um2
   SRAM stack with halos                  438,842 um2
   core                                 2,437,659 um2
   core at 1.05 : 1                     1,599.9 x 1,523.7 um
   outline with margins                 1,620.48 x 1,549.80 um

The margins between die and core are 10.08 um on the east and west sides (21
sites) and 11.34 um on the north and south sides (3 rows), and the outline is
rounded up to whole sites and rows. The slice is 1.05 times wider than tall,
which keeps the die square once the top's margins are added. Utilization is
the standard-cell area over the core minus the stack with its halos. The
floorplan check accepts 0.50 to 0.60 after repair, and ``slice_place_1``
read 0.537. The plan's 1,050 um rested on 18,000 cells. For the frozen RTL
the same rules give 1,618.56 x 1,546.02 um (1,076,230 um2 with scan
flops), and that outline is frozen.

SRAM stack
~~~~~~~~~~

The three SRAMs stand in the slice's outer corner (south-west in slice 0's
frame), in R0 or MX only, because their signal pins are Metal2 squares on one
long edge. From the south:

=========================== ======== ============= ==========================================
instance                    orient   height (um)   pins face
=========================== ======== ============= ==========================================
hit buffer, SL 0            MX       136.97        north, into the pin channel
pin channel                          120.96        ingest and ECC logic of both superlayers
hit buffer, SL 1            R0       136.97        south, into the pin channel
gap                                  18.9          no pins on either side
offset table                MX       136.97        north, toward the logic
=========================== ======== ============= ==========================================

The stack is 702.83 um wide (the hit buffer) and 550.77 um tall, with a 40 um
halo that holds no rows and a hard blockage. Its north and east halos take
core area, so it costs ``742.83 x 590.77 = 438,842`` um2. Positions snap to
whole rows.

Slice pins
~~~~~~~~~~

Pins sit only on the two edges that face the channels, in slice 0's frame the
east and the north edge. The mirrored copies turn these edges toward the
centre.

====== ========= ================================================================================
edge   layer     pins, in order
====== ========= ================================================================================
east   Metal3    from 60 um above the south corner: ``seg_`` (valid, ready, marker, data), ``hit0_``, ``hit1_``, ``clk`` at the edge's midpoint, ``rst_n``, ``crossing_number``, the row link
north  Metal2    from 40 um east of the west corner: configuration bus and ``alert``, the column link, ``slice_index``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
====== ========= ================================================================================

Pins are four tracks apart, 1.68 um on the east edge and 1.92 um on the north
edge. Each link's in and out pins, and the scan pins, are interleaved bit by
bit (``row_in_data[i]`` beside ``row_out_data[i]``), so that a pin always
faces the pin of the same name on its mirrored neighbour and every link net
jogs by one pitch. In the north slices (R180 and MX) the segment pins end up
at the north end of the channel edge, next to the merger.

The slice routes on Metal1 to Metal5 only. Global placement aims at a density
of 0.68, and global routing takes 80%, 65%, 50%, 15% and 15% of the tracks
of Metal1 to Metal5 out of its capacity, which this kit needs at this size. Every port has
an input or output budget against the mean clock arrival at the slice's
registers, derived in the run record Port budgets of the slice.

Die
~~~

The die holds two slices and a channel in each direction, a margin ring for
the top's logic and the supply ring:

.. code-block:: text

   width   = 40.32 + west + 2 * slice width  + 60.00 + east  + 40.32
   height  = 41.58 + south + 2 * slice height + 56.70 + north + 41.58

With the frozen slice outline of 1,618.56 x 1,546.02 um the array is
3,297.12 um wide and 3,148.74 um tall. Each margin is sized for what it
holds. The north, south and west margins hold their units at 50%
utilization over the share of the edge that the units use, with each flop
counted as its scan flop and the area multiplied by the growth that
routing gave that margin on an earlier, wider layout of the top (repair,
hold and lane buffers). The east margin holds no unit, only the east lane,
so its depth comes from the lane's tracks. South and north round up to
whole rows, west and east to whole sites.

.. list-table::
   :header-rows: 1

   * - margin
     - holds
     - area with scan flops (um2)
     - growth
     - share of edge
     - depth needed (um)
     - depth (um)
   * - south
     - hit inputs, router step 1, pair link
     - 76,532
     - 1.27
     - 0.5
     - 117.9
     - 128.52
   * - north
     - merger, segment output
     - 162,209
     - 1.30
     - 1.0
     - 127.9
     - 128.52
   * - west
     - AXI slave, bridge, crossing-number pin register
     - 46,311
     - 1.42
     - 0.9
     - 46.4
     - 46.56
   * - east
     - east lane
     - 
     - 
     - 
     - 64.3
     - 64.80

For the north margin, ``162,209 x 1.30 / (0.5 x 1.0 x 3,297.12) = 127.9`` um
gives 34 rows, 128.52 um, so the merger spreads along the whole north edge.
The east lane's tightest cut, in the south half where the hit inputs'
chains climb to their legs and to the north, was crossed by 199 chains in
the first layout of this floorplan (``top_route_25``). Global routing leaves
``0.8 / 0.48 + 0.9 / 0.48 + 0.95 / 2.28 = 3.958`` vertical tracks per micron
on Metal2, Metal4 and TopMetal1, so with a fifth of the tracks spare and
the 2.0 um of each of the margin's two supply straps the lane needs
``199 x 1.2 / 3.958 + 2 x 2.0 = 64.3`` um.

The die is square and its side is set by the longer direction, here the
width: ``40.32 + 46.56 + 3,297.12 + 64.80 + 40.32 = 3,489.12`` um. The
height then has room for 68 rows of margin, two more than south and north
need, and the shallower south margin takes both, so the two are equal. The
die is 3,489.12 um square, 12.17 mm2. The array's centre, where the clock root stands, is 9.1 um west of the die's
centre and level with it to 0.1 um.

The slices stand as mirrored copies: 0 south-west in R0, 1 south-east in MY,
2 north-east in R180 and 3 north-west in MX. The units are placed in regions
named by their instance paths (south, north, west, a 200 um centre region for
the clock root, and four short regions in the vertical channel beside the
slice pins they drive), and the regions are removed after global placement so
that repair can buffer anywhere. The west region also holds the horizontal
channel's west arm, up to 100 um from the vertical channel, so the AXI
slave and the bridge sit partly in the arm. The ``axi_phase`` flop is fixed
beside its west pin before placement, and the divider's output flop, its
clock buffer and the test clock select in a column 8 um east of the array's
centre, beside the root buffer. The AXI reset's synchroniser and retiming
flop belong to the west region.

Channels
~~~~~~~~

The vertical channel is 60.00 um wide (125 sites), the limit itself. The
horizontal channel is 56.70 um, 15 rows. It is kept to whole rows so that the
north slices and the north margin stay on the top's row grid, and 16 rows
(60.48 um) would exceed the 60 um limit.

The vertical channel holds only router step 2 and the last crossing-number and
reset flops, each beside the slice pins it drives, the repeaters at the ends
of the east lane's legs, and the clock root at the centre. The horizontal
channel's west arm holds part of the AXI slave and the bridge. Its tracks
along the channel are for buses:

.. list-table::
   :header-rows: 1

   * - channel
     - tracks along it
     - nets along it
     - nets across it
   * - vertical
     - 125 on Metal2, 125 on Metal4, 18 on TopMetal1
     - north-bound hits without their reserved bits, the pair link, crossing number and resets to the slice pins
     - row links between slices 0 and 1 and between 2 and 3
   * - horizontal
     - 135 each on Metal1, Metal3 and Metal5, 14 on TopMetal2
     - configuration buses of all four slices from the bridge, crossing number to the centre, scan
     - column link between slices 1 and 2

The top's global-route adjustments (Metal2 0.2, Metal4 0.1, TopMetal1 0.05)
leave ``125 x 0.8 + 125 x 0.9 + 18 x 0.95``, about 230 vertical tracks in
the vertical channel, less what the via stacks of its strap pair take.

At the two mouths of the vertical channel the hit, segment and
configuration nets from the margins meet the channel's own traffic, about
270 nets against the tracks. With all of them through the mouths, the
trial global route overflowed by 7,132 tracks, worst at the south mouth with
460% of what detailed routing can fill (``top_route_trial``). The hit pins
therefore stand
along the south edge under the south-east slice, the nets between the south
margin and the channel or the north margin run round by the east margin on
placed repeaters, and the channel carries one narrow strap pair.

The configuration buses of all four slices run straight along the
horizontal channel from the bridge, and the AXI slave and the bridge may use
the channel's west arm. Taken round by the north and east margins, the buses
of slices 1 and 2 would climb through a third of the west margin's vertical
tracks.

Legs of the east lane into the vertical channel are drawn out over 1.75
times their height above the slice's outer edge, so that they spread over
TopMetal2 across the slice instead of detouring through the south mouth,
and a repeater at the channel's east side joins each to its cells. Signals route from Metal2 up.
Each strap pair drops a via stack to every rail it crosses, which takes
about a third of the Metal3 and Metal5 tracks under a strap, so the
horizontal channel's rails are fed at every fourth strap pair only, and in
the first 720 um from its west end, where the bridge's buses spread to the
western slices' pins, every pair feeds every other rail of its net in turn.

In ``top_route_46`` the first global route, which serves only the repair's
estimates, crosses the tightest cut of each channel and margin as below,
and the full route after the repair and the antenna route end with no
overflow.

.. list-table::
   :header-rows: 1

   * - cut
     - nets by layer
     - use of the tracks
   * - vertical channel, south mouth
     - 78 on Metal2, 81 on Metal4
     - 62%, 65%
   * - vertical channel, north mouth
     - 89 on Metal2, 93 on Metal4
     - 71%, 74%
   * - horizontal channel, west end
     - 81 on Metal3, 80 on Metal5
     - 60%, 59%
   * - south margin, tightest (x = 3,390 um)
     - 167 on Metal3, 146 on Metal5
     - 55%, 48%
   * - north margin, tightest (x = 2,390 um)
     - 163 on Metal3, 142 on Metal5
     - 53%, 46%
   * - west margin, tightest (y = 1,820 um)
     - 75 on Metal2, 67 on Metal4
     - 77%, 69%
   * - east margin (the lane), tightest (y = 220 um)
     - 89 on Metal2, 96 on Metal4
     - 66%, 71%

Clock tree and power grid
-------------------------

H-tree
~~~~~~

The clock enters at the west pin, at the height of the horizontal channel, and
an entry buffer beside the pin drives a trunk on TopMetal2 along the channel to
the root buffer at the centre of the slice array. From the root, two equal trunks on
TopMetal1 run north and south along the centre line of the vertical channel to
a branch point level with each pair's slice clock pins (the midpoints of their
channel edges). Every root-to-tap path therefore has the same length and the
same buffers. The trunks use a rule of double width and double spacing.
Each branch buffer reaches its two slice clock pins, which are on Metal3,
through short stubs on Metal3 to Metal5. Held to TopMetal1, those stubs ran
against the layer's direction and met the root net's line end above the
branch buffer closer than the rule allows (``top_route_21``).

.. image:: images/bxid_clock_tree.png
   :width: 450
   :alt: clock tree of the routed top: trunk, root with the divider, branches, AXI branch and subtrees

The root buffer stands at the centre of the slice array, where the two
channels cross, at (1,735.4, 1,744.5) um. That is 9.1 um from the die's
centre, since the east margin is 18 um deeper than the west one for the
east lane. The AXI clock's divider flop, its clock buffer and the test clock
select stand within 8 um of the die's centre, and their clock pins hang
on the root's output. From the select, a trunk-size buffer drives a branch
on TopMetal2 with the trunk's rule back west along the horizontal channel,
1.56 mm to the AXI registers, which stand at the west end of the channel's
west arm and in the west margin, where a subtree buffer at their centroid
feeds their own tree. A third branch of the same kind runs from the root
along the channel to a subtree over the core registers that stand in the
horizontal channel, 161 of them, most in the bridge. Hung on the south and
north subtrees, whose branch points are 800 um away, those registers came
0.4 ns after the rest and the skew reached 0.595 ns (``top_route_39``). The
branch's levelling cells stand at the root, so that its 0.9 mm of TopMetal2
ends on the subtree buffer's gate (``top_route_45``, and again in
``top_route_46``). The figure above comes
from ``make pictures``.

Each branch buffer drives its two slice clock pins and the root of the subtree
of the top's own registers on its side of the die, outside the horizontal
channel. The slice's own tree has
leaves of at most eight sinks, the kit's fanout limit, and gets delay cells at
the pin only when its mean insertion at the slow corner falls short of 1.5 ns.
In ``slice_route_6`` the tree over 8,611 sinks has up to nine levels and
reached 1.387 ns on the placement's wire estimate, so the tree stage added one
buffer at the pin. The routed slice reads a mean of 1.483 ns from the clock
pin at slow (``signoff_bxid_slice_9``), and its slow timing view carries 1.544
ns, the tree delay that the top's tree stage takes (``top_route_46``). The
top's subtrees get delay cells in front until the mean arrival at their
registers equals the taps' arrival plus the tree delay that the slice's slow
view gives, less 0.3 ns, so the registers of both levels see the same mean
edge once extracted. The placement's estimate reads the top's subtrees,
which span whole margins, faster than extraction does: without that
allowance the top's registers came 0.33 ns later against the slices' than
the tree stage had aimed them (``top_route_36``). The divider's flop and its
lockup latch hang on the root and are levelled the same way, measured at
the AXI registers. In ``top_route_46`` they need no delay cell, since the
divider, its select and the branch back west hold the AXI registers'
insertion. The channel's subtree takes one delay cell at the root. Until the top's tree
exists, the constraints give the slice clock pins an ideal latency of -1.5 ns,
the plan's figure, for the same reason. It serves placement only and is
removed when the tree is built.

In test mode the clock select passes ``clk`` to the AXI registers through
delay cells of its own, which hang on the root beside the divider. These are
levelled at the fast corner, with ``test_mode`` held at 1, to the AXI
registers' functional arrival at the fast corner. Capture hold between the
AXI and core registers then rests on the same AXI arrival as in functional
mode, through the same branch and subtree. Functional timing never sees
these cells, so they are marked dont_touch: levelled at slow and unmarked,
two of three were taken out by timing repair, and the AXI registers came
0.3 ns early at fast (``top_route_13``).

The plan splits the insertion delay as 0.5 ns from the pin to the root,
0.6 ns from the root to a tap and 1.5 ns from a slice's clock pin to its
registers. The flat run of both levels (one corner a session) shows every
clock target met, with the AXI registers counted in the skew and the
insertion delay (``clock_report_10`` on ``top_route_46``):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - split
     - slow
     - fast
   * - spread of the four taps
     - 60 ps
     - by symmetry
     - 1.0 ps
     - 1.1 ps
   * - skew, all registers of both levels, AXI registers included
     - 0.6 ns
     -
     - 0.244 ns
     - 0.157 ns
   * - pin to tap
     -
     - 1.1 ns
     - 0.628 ns
     -
   * - slice clock pin to register, mean
     -
     - 1.5 ns
     - 1.483 ns (``signoff_bxid_slice_10``)
     - 0.648 ns (``signoff_bxid_slice_10``)
   * - insertion delay, latest register
     - at most 5.1 ns
     - 2.6 ns
     - 2.174 ns
     - 1.045 ns
   * - AXI registers, mean arrival in func (capture)
     -
     -
     - 2.112 (2.096) ns
     - 0.923 (0.923) ns
   * - AXI registers' mean less the mean of all registers, func (capture)
     -
     -
     - +0.035 (+0.018) ns
     - -0.024 (-0.024) ns

The trunk comes in under its share, so the insertion delay keeps 2.9 ns of
room at slow. In the flat run the slices' registers sit 1.453 ns after their
taps on average at slow, a little less than in the slice on its own. The
top's registers land 0.041 ns before the slices' registers on average at
slow (2.040 ns against 2.081 ns), and the AXI registers 0.035 ns after the
mean of all registers, with 0.046 ns of spread among them; the skew is set
by the top's earliest register (1.930 ns) against the slices' latest
(2.174 ns). The flat timing of both levels includes these figures
(``flat_timing_10``).

The spare flops are sinks too, 184 in each slice. With them the slice's
tree reads 1.662 ns from its pin at slow, 0.162 ns over the split, and the
top's subtrees are levelled to the slice's timing views. The flat run of
the signed-off layout reads taps within 0.6 ps, skew 0.211 ns and
insertion 2.347 ns at slow, 0.115 ns and 1.016 ns at fast, with the AXI
registers 0.046 ns after the mean at slow (``clock_report_17``).

Power grid
~~~~~~~~~~

============ ============================ ============= =========== =============================================
level        layer                        width (um)    pitch (um)  purpose
============ ============================ ============= =========== =============================================
slice        Metal1 rails                 0.44          one row     standard-cell supply
slice        Metal5 straps                1.6           52.92       between two rails (14 rows), so they never cover a rail's via stack
slice        Metal5 straps over SRAMs     1.6           20          cross the macros' Metal4 supply pins
slice        TopMetal1 straps             4.0           75          the slice's supply pins
top          TopMetal1 and TopMetal2 ring 10, 5 apart                round the core
top          Metal1 rails                 0.44          one row     margins and channels
top          TopMetal1 strap pairs        3.0           72          over the array, feed the top's rails
top          TopMetal1 strap pair         1.64          one a side  in each side margin, near the core's edge
top          TopMetal2 straps             10.0          90          whole die, land on the slices' TopMetal1 pins
============ ============================ ============= =========== =============================================

In the vertical channel the two nets' TopMetal1 straps stand 16 um apart
either side of the centre line, which leaves the centre line for the clock
trunk, and the pairs repeat every 72 um from there over the array only. A
side margin narrower than the pitch could hold one net's strap alone and
leave the other net's rails unfed, so each side margin has a pair of its
own near the core's edge, of the least width that TopMetal1 allows, since
the via stacks under a strap take the vertical tracks that the east lane
needs. The horizontal channel's rails are fed at every fourth pair, and at
half the rails of every pair in the first 720 um from its west end (section
Channels). The
3% static drop of the requirements is shared as 2% inside a slice and 1% at
the top, because the two levels' drops add. At the timer's default activity
the slice's own grid drops 17.70 mV on VSS (1.475%) and the top's own grid
2.80 mV on VSS (0.233%), and the worst sum at a slice copy is 18.01 mV on
VSS, 1.501% (``ir_share_5``).

Spare cells and decoupling
--------------------------

Both levels carry islands of spare cells for a metal-only fix after
tape-out, and decap cells in their empty sites. Neither changes the
function: a spare's inputs are tied and its outputs are open, or it is a
flop on the scan path whose data input is tied.

Island mix
~~~~~~~~~~

The mix follows what the netlists use most (cell counts of the slice's and
the top's routed netlists in ``make_signoff_13``) and what a small fix
needs: an
added register, gates for an enable or a compare bit, a buffer for a long
wire and a delay cell for hold.

=================== ===== === =============================================
cell                slice top reason
=================== ===== === =============================================
``sdfrbp_1``        4     2   an added register, with Q and Q_N
``inv_2``           4     2   7,268 inverters in the slice
``inv_4``           2     1   a stronger driver
``nand2_2``         4     2   6,713 in the slice
``nor2_2``          4     2   5,020 in the slice
``a21oi_2``         2     1   4,611 in the slice
``o21ai_1``         2     1   6,474 in the slice
``a22oi_1``         2     1   5,710 in the slice and 3,422 at the top, the
                              second most used gate at both levels
``xor2_1``          1     1   compare bits
``xnor2_1``         1     0   4,680 in the slice against 2,082 ``xor2``
``mux2_2``          2     1   a select or a hold path
``buf_4``           2     1   a long wire
``dlygate4sd3_1``   2     1   0.24 to 0.30 ns of hold at fast, where a
                              buffer gives 0.05 to 0.10 ns
``tielo``           8     4   every gate input and every flop's D
``tiehi``           1     1   the flops' resets
cells               41    21
area (um2)          679   343
=================== ===== === =============================================

Against the plan's starting mix of 32 cells and 606 um2, the slice's
islands gain two ``a22oi_1``, trade one ``xor2_1`` for an ``xnor2_1``, and
carry nine tie cells in place of two: a tie cell may drive no more than
eight pins (the library's fanout limit, which sign-off holds on every net),
and an island has 60 inputs to tie low and 4 resets to tie high. The top's
islands carry about half the slice's mix, because some 35 islands at the
full mix would take about 5% of the top's cells against the bound of 3%.

Every spare flop is a sink of its clock tree from the start, so a fix that
takes one into use changes no clock cell, place or sink. Its reset is tied
inactive and its D tied low, and it sits in the scan chains like every
other flop: a flop that a fix takes into use then stays testable, and the
shift test exercises the spare flops' clocks and chains already. At the
top, one of the two flops of each island within 250 um of an AXI register
hangs on ``axi_clk``, because a core-clock flop would sample each AXI value
twice and leave about 0.5 ns for a path from the AXI ports. The spare gates
and tie cells, with the tie nets, are marked dont_touch, so repair neither
sizes nor removes them. The flops are left free, since the tree builder must
take them as sinks.

Pitch and distance
~~~~~~~~~~~~~~~~~~

.. figure:: images/bxid_slice_islands.png
   :width: 450
   :alt: placed slice with its 46 spare islands in red

   The placed slice (``slice_route_10``) with its spare islands in red.

.. figure:: images/bxid_islands.png
   :width: 450
   :alt: placed top level with its 35 spare islands in red along the margins and channels

   The placed top (``top_route_72``) with its spare islands in red.

Every register must lie within 250 um of an island centre (Manhattan), as
measured on the legalized database. On a grid of pitch ``px`` by ``py`` the
point farthest from the islands lies ``px/2 + py/2`` away. The slice's core
of 1,598.40 by 1,523.34 um takes a 7 by 7 grid, 228.3 by 217.6 um, so
223 um at worst, and 27 um is left for the islands' own offsets. The
islands are placed before global placement, fit lanes included, because a
lane of about 20,000 cells is about 800 um across, so its centre registers
would lie about 400 um from anything outside it. An island whose place is
blocked by the SRAM stack or its halos moves to the nearest free place
within half a pitch: the three of the south row move into the band of
rows between the two hit buffers, where the ingest and ECC logic lies,
two of the third row move just above the offset table's halo, and three
islands inside the stack are left out, which leaves 46.

At the top the registers lie along the margins and channels. In a strip of
width ``w`` with islands on its middle line at a spacing ``s``, the farthest
register lies ``s/2 + w/2`` away, so each strip takes the spacing
``2 (225 - w/2)``, keeping 25 um of the rule in hand for the islands'
offsets and legalization. Islands run only over the stretches where the
registers lie after global placement, and a gap of more than one spacing
starts a new run.

=================== ========== =============== ======= ====================================
strip               width (um) spacing (um)    islands what lies there
=================== ========== =============== ======= ====================================
south margin        128.5      321             9       hit router, crossing pipeline
north margin        128.5      321             11      merger, pair link, segment output
west margin         46.6       403             5       AXI slave and registers
east margin         64.8       385             1       one register of the east lane
vertical channel    60.0       390             4       hit router's steps
horizontal channel  56.7       393             5       configuration bridge, AXI registers
=================== ========== =============== ======= ====================================

Decaps
~~~~~~

Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) fill every gap where
one fits, after the antenna repair at global route and the last detailed
placement, and before the first detailed route. Their Metal1 fingers reach
from each rail to mid-cell, so a decap placed beside wires that a detailed
route has laid breaks rule M1.b. One decap in five is then taken out again,
evenly along every row, and its sites are filled with fill cells. That
reserve is where the ECO rounds put their repair and hold buffers and the
top's antenna round its diodes: those rounds remove fill cells only, the
decaps stay locked in place, and only fill cells go back after the round's
detailed route.

Known limits
------------

These targets are met, each with a caveat:

* Throughput. The ``throughput`` run reads 8.00 cycles per finished
  candidate in the worst slice at exactly one refit per candidate
  (``signoff_bxid_slice_19``). Two lanes that lose no start take exactly
  that, so the target has no margin at one refit per candidate.
* A path's write port takes about 0.6 hits a cycle at the default settings,
  so a heavier load on one path holds its stream at the pins. The crossing
  number that the slices see waits with it, so every slice's markers and
  segments come later by the wait and by the replay after it. The latency
  target is set without contention, where no hit waits.
* While one stream's hit waits at the pins, the other stream is held for a
  cycle after each cycle in which a change of the crossing number can come
  unseen (section Crossing-number pipeline). With the crossing number
  changing every three or four cycles it takes about seven hits in ten
  cycles until the wait ends (141 of 200, ``crossing_order_7``), and once
  the wait has passed both streams take a hit in every cycle.
* A restart marker at a full hit buffer holds the room flag of its path low
  until the buffer has room, so under a stalled output both streams wait at
  the pins from the restart until the output drains.
* The log counts up to 8,191 crossings (about 205 us at the nominal rate)
  in each of a segment's counts. A wait or a held restart that lasts longer
  loses the excess windows at every slice alike. No run covers this.
* After an output stall every slice evaluates the windows that closed
  meanwhile at about one a cycle, since the merge takes each window of all
  four slices together. Windows go on closing every 3.3 cycles, so a slice
  that is ``D`` windows behind catches up in about ``1.4 D`` cycles. While it
  evaluates the strides of a held marker it reads no record, so its hit
  buffers can fill again and drop the hits that come meanwhile
  (``DROPPED_FULL``). Each stride also takes a buffer entry before any later
  hit, so the first hits after a stall of thousands of crossings find the
  buffer full for a few cycles longer. The ``drops`` run's stall of 2,250
  crossings loses no hit of the tracks that follow it from 30 crossings
  after the release, and no run covers hits during a longer catch-up.
* A held marker's span counts up to 1,048,575 windows (about 26 ms at the
  nominal rate). A stall that holds a marker longer leaves out whole orbits
  of empty windows in that slice. Slices whose buffers filled at different
  times can then differ by an orbit, and the merge pairs their windows one
  orbit apart until a reset. No run covers this.
* The sign-off RTL comparison of the slice passes, but 1,083 of its 33,718
  compare points rest on random runs of 20,000 cycles instead of a proof,
  mostly the fit lanes' sums, scaled products and residuals and the words
  decoded from the SRAMs, and a few of the seeder's window registers
  (``signoff_bxid_slice_19``). The registers of the ingest queues stand
  under ``[[retimed]]``, because each queue has 19 entries behind 5-bit
  pointers, and from a pointer past the last entry, which neither reset
  nor operation reaches, the RTL's accesses and synthesis's decode differ.
  The project's own proof of the synthesized slice covers them.
* The sign-off DRC of both levels does not check density
  (``signoff_bxid_slice_14``, ``signoff_bxid_15``). Fill and its density are
  left to the chip.
* The estimates before routing read one rules file for every corner of a
  session, at the slow corner's capacitance (section Sign-off corners and
  parasitics), so at the fast corner they read hold a few picoseconds
  tighter than the fast extraction will. The top's placement stages keep
  the upper layers' own values at both corners. The routed stages, views
  and reports read each corner's own extraction.
* The top's first ECO round routes its repair buffers only after its
  timing, and a reroute can go far round a full channel (5.7 mm for pins
  1.3 mm apart in ``top_route_61``, 4.5 mm round the north edge in
  ``signoff_bxid_23``). A second and a third round each read the routes of
  the round before and mend what they find; the reroutes themselves are not
  bounded, and the third round's own routes are judged by sign-off alone.
* The detailed router reports one clock rule net, the AXI branch, off the
  layers that the flow asks for at its ends (DRT-9860 in ``top_route_72``).
  Every clock target is met.
* The core registers in the horizontal channel share scan chains with the
  south and north groups without a lockup latch (section Clocks, resets and
  modes). The three links that cross between the top's clock subtrees
  hold by at least +0.240 ns at fast in shift mode (``scan_crossings_8``).
* In the global route of ``top_route_72`` the router gave up the clock
  trunk's double-width, double-spacing rule on the two branch stubs
  (``clock_branch_south``, ``clock_branch_north``) to relieve congestion.
  The sign-off routing check holds nets with a non-default rule to the LEF
  spacing, not to the rule's (``signoff_bxid_15``), so the project's own
  ``make rule-spacing`` measures every rule net against its rule. It passes
  at both levels with a least margin of 0 um (``rule_spacing_19``), but does
  not check tapered pin accesses, the rules' widths or the cut layers.
* The spare islands take 2.15% of the slice's standard-cell area and 2.92%
  of the top's (``spare_report_5``). The slice's tree runs 1.662 ns from pin to
  registers at slow with the spare flops as sinks, 0.162 ns over the plan's
  1.5 ns, while skew, taps and insertion hold (``clock_report_17``).
* The mean-timer test sets how closely tracks can follow each other in one
  slice. With it on, a track every 17 crossings passes without a dropped
  hit or a lost segment (``envelope_1``). With it off and ``MIN_LAYERS`` at
  6, the slice keeps up with a track every 30 crossings (``envelope_2``),
  and its hit buffers overflow at 17. The requirements give no track rate,
  so neither figure misses a target.
* A backlog in one slice holds the other slices' output too, because the
  merge takes the markers of all sources together in each round. Their
  buffers then fill, and they drop hits (``DROPPED_FULL``) while their
  markers wait at the write port.

Verification
------------

Each test that the block's requirements ask for is listed here with the run
that covers it. The testbench runs are named by their ``+test`` argument in
the sign-off command's bench check, which builds ``tb/bxid_tb.sv`` in
Verilator and runs it once for each argument. Run records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - test asked for
     - what is run and checked
     - run
     - state
   * - each reset alone, in mid-traffic
     - ``resets``: 16 tracks over the four slices, and the AXI reset alone,
       then the core reset alone, at 8 cycles from a random point 60 to 300
       cycles into the traffic. The port monitor holds the hit ready lines
       and ``seg_valid`` low from the fourth cycle of a core reset and the AXI
       handshakes and ``irq`` low from the sixth cycle of an AXI reset. After
       the AXI reset the segments equal those of a run without reset, and the
       configuration stands
     - ``bench_4``
     - covered at one point for each reset, the same in every run (fixed
       seed)
   * - an access in the first cycle after each reset ends
     - ``resets``: after the AXI reset a write to ``SCRATCH`` is presented at
       the first ``axi_clk`` edge after the release; after the core reset
       each slice is read from the first edge on and must answer SLVERR until
       ready, then OKAY for good, while hits are presented throughout.
       ``reset-start`` presents an access at the first ``axi_clk`` edge after
       each release, together and with the AXI reset first
     - ``bench_4``, ``reset_start_1``
     - covered
   * - resets at the minimum length, together, from a random start state
     - ``reset-start``: every flop and SRAM word of ``bxid`` drawn at random
       (8 seeds), both resets held for exactly 8 cycles after 1 to 40 cycles,
       ports closed in the last reset cycle, ``hit0_ready`` set at the sixth
       or the seventh ``clk`` edge after the release (seen at the seventh
       or eighth sample), every top and slice register at its
       reset value, then case ``overlap`` giving the model's segments and
       counters without writing the table entries of offset 0
     - ``reset_start_1``, ``reset_start_6``
     - covered
   * - resets at the minimum length, alone, from a random start state
     - ``reset-start``: from the same drawn states, each reset alone for 8
       cycles, then the other alone, in both orders, with the same checks
     - ``reset_start_1``, ``reset_start_6``
     - covered
   * - resets at the minimum length together, mid-traffic
     - ``resets``: both resets for 8 cycles at a random point of the traffic,
       then every slice comes back, and ``SCRATCH`` and a slice register read
       their reset values
     - ``bench_4``
     - covered
   * - each reset in each cycle of a transfer between the clocks
     - ``resets``: the core reset, the AXI reset and both, for 8 cycles,
       starting at each of 36 core cycles from the request of a slice
       register write and of a slice register read (a transfer takes at most
       26 cycles, timed in the run). A write lands whole or not at all, a read
       answers OKAY with the value or SLVERR with 0, and the next accesses
       work
     - ``bench_4``
     - covered for slice registers; the top's core-domain registers and the
       alert synchroniser are not swept
   * - no control output unknown after reset (four states)
     - ``make reset-check``: every flop unknown at the start, both resets for
       8 cycles, control outputs checked at every falling edge from the
       assertion on
     - ``reset_check_1``
     - covered
   * - hit stream rate after a wait at the pins
     - ``backpressure``: a burst of 36 hits, one a cycle, for slice 1 holds
       ``hit0`` at the pins, then hits spread over the four slices come on
       both streams as fast as they are taken, on ``hit0`` alone, and one
       every 4 cycles on both. From 300 cycles after the burst a busy stream
       must be taken in at least 540 of 600 cycles and a paced stream must
       stay within 2 hits of its offer, with every hit written and none late
       or dropped
     - ``bench_21``, ``bench_23``
     - covered (release 1.9 takes 89 and 90 of 600 with both streams, 149
       with ``hit0`` alone, and its paced streams fall 91 hits behind)
   * - an output stall longer than the hit buffers hold
     - ``drops``: ``seg_ready`` low for 7,500 cycles (2,250 crossings), with
       eight tracks early in the stall and a hit a cycle on both streams for
       slice 1 in its first 600 cycles, then six tracks 25 crossings apart.
       Every slice's ``WINDOWS`` must equal the 2,500 windows closed at the
       pins, and each of the 14 tracks must give its segment once
     - ``bench_21``, ``bench_23``
     - covered (on release 1.9 ``WINDOWS`` reads 323 to 359, and none of the
       six later tracks gives a segment)
   * - held markers written in strides, also across a restart
     - ``drops``: ``seg_ready`` low for 3,300 crossings, and for 4,700 with a
       step of +1,000 after 1,500 of them, each with three tracks early in
       the stall and a hit a cycle on one stream for slice 1, then six
       tracks once the seeders have caught up. ``WINDOWS`` must equal the
       windows closed at the pins, each track must give its segment once,
       and ``BUF_SINGLE`` and ``BUF_DOUBLE`` must stay 0 in every slice
     -
     - covered
   * - sustained workload and activity for power
     - ``workload``: its activity gives the sign-off power, 42.2 mW a slice
       and 193.0 mW for the top level at typical; its load phase reads 5.69
       cycles per finished candidate at about 0.4 refits per candidate
       (``workload_fit_interval_cycles``)
     - ``signoff_bxid_slice_17``, ``signoff_bxid_18``
     - covered
   * - throughput at one refit per candidate
     - ``throughput``: each slice in turn under a backlog of one-, two- and
       three-pass candidates; worst slice 8.00 cycles per finished candidate
       at 1.00 refits per candidate, against 8, judged by sign-off's goal
     - ``signoff_bxid_slice_17``
     - covered
   * - latency
     - ``latency``: a two-refit track in every slice, no contention; worst
       slice 83 cycles, against 88
     - ``signoff_bxid_slice_17``
     - met
   * - scan shift through every chain
     - ``make scan-shift-final``: all 18 chains of the routed netlists,
       46,951 scan flops with the spare flops, every flop on a chain, no
       corrupted bit
     - ``scan_shift_13``
     - covered; capture not simulated
   * - coverage, lines and branches
     - sign-off coverage check: slice 100% and 99.59%, top 100% and 99.71%
     - ``signoff_bxid_slice_17``, ``signoff_bxid_18``
     - covered
   * - testbench mutants
     - sign-off mutant check: slice 29 of 30 and 19 of 20 in control, top 28
       of 30 and 16 of 20, in CI at both levels
     - ``signoff_bxid_slice_17``, ``signoff_bxid_18``
     - covered, above the bars; of eight survivors, one has a later test
       and the others are argued in the mutant record
       (runs/mutants.rst)
   * - equivalence with the RTL
     - project proofs of each netlist stage of both levels, ``scan_en`` and
       ``test_mode`` held low, the unused spares left out; the sign-off RTL
       comparison rests 1,067 slice compare points on random cycles
     - ``eq_14``, ``ci21``, ``signoff_bxid_slice_17``
     - proved by the project's proofs
   * - flat timing of both levels
     - func, shift and capture at slow and fast with extracted parasitics,
       and the worst path of each group
     - ``flat_timing_18``
     - met
   * - clock targets (tap spread, skew, insertion)
     - flat clock report at slow and fast, func and capture, AXI registers
       included
     - ``clock_report_17``
     - met
   * - utilization, channels, hold buffers
     - layout figures of both routed levels
     - ``layout_figures_16``
     - met; utilization reported
   * - static IR drop shared between the levels
     - each level against its share in sign-off, and both added at each
       slice copy
     - ``signoff_bxid_slice_17``, ``signoff_bxid_18``, ``ir_share_14``
     - met
   * - setup and hold in every mode and corner, crossings, electrical,
       DRC, LVS, testbench on the netlists
     - the sign-off command's full run of each level
     - ``signoff_bxid_slice_17``, ``signoff_bxid_18``
     - SIGNOFF PASS at both levels
   * - spacing of the clock rule nets
     - ``make rule-spacing`` on both routed levels
     - ``rule_spacing_19``
     - met; stands in for the sign-off routing check
   * - hold where the top's scan chains cross between clock subtrees
     - ``make scan-crossings``: every such link timed in shift mode at fast
     - ``scan_crossings_8``
     - met, +0.240 ns at least
   * - the flow's timing against sign-off's on the same files
     - ``make path-agreement``: each level's worst setup and hold path at
       slow and fast and the top's reset paths, within 10 ps
     - ``path_agreement_12``
     - 10 of 10 agree within 1.5 ps
   * - spare cells
     - ``make spare-report``: islands, share of the standard-cell area, the
       farthest register from an island and from a spare of each kind, and
       the spare map against the database
     - ``spare_report_5``
     - met: slice 2.15% and 223.1 um, top 2.92% and 215.2 um
   * - hand-off
     - ``make handoff``: every view read back, and each level's standalone
       constraints timed against sign-off's port slacks
     - ``handoff_14``
     - 16 of 16 pass, ports within 0.1 ps of sign-off

Sign-off corners and parasitics
-------------------------------

The sign-off configuration of each level names its three corners, and
every corner times the kit's standard-cell library in
``libs.ref``, the library that synthesis, layout, repair, flat timing and
the slice's timing views read. Without the entries the sign-off command
timed with the flow platform's copy of the library, an older revision
whose input capacitances carry no range, and the slice's worst path read
+0.166 ns there against -0.124 ns with the kit's (``kit_timing_slice_1``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - corner
     - cell library
     - SRAM views
     - parasitics
   * - ``slow_1p08V_125C`` (slow, max RC)
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``, kit
     - ``slow_1p08V_125C``
     - the kit's pattern rules, capacitance times 1.12
   * - ``typ_1p20V_25C`` (typical, nominal RC)
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``, kit
     - ``typ_1p20V_25C``
     - the kit's pattern rules as they stand
   * - ``fast_1p32V_m40C`` (fast, min RC)
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``, kit
     - ``fast_1p32V_m55C``
     - the kit's pattern rules, capacitance times 0.88

The kit's pattern rules hold one nominal model, so the maximum and minimum
RC corners scale its capacitance; each corner's SPEF carries the factor in
its capacitance unit. The cut resistances are those of the kit's
technology LEF: Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm and
TopVia2 2.2 ohm. The top reads each slice through the slice's timing view
of the same corner.

The flow extracts the same way. ``scripts/extract_corners.tcl`` runs the
extraction on each level's routed DEF in openroad, the tool that the
sign-off command extracts with, and writes one SPEF per corner. On the
same DEF its files equal the sign-off command's but for the date. The
layout tool's own extraction read 5% more capacitance on the slice (per
net from 2% less to 22% more) whatever its options, so it does not time a
routed layout. The ECO stage of each level repairs on the detailed
route's SPEF of the slow and the fast corner, and the slice's timing
views, flat timing, the IR share, the path comparisons and the hand-off
read the finished layout's SPEF of their own corner.

The estimates before routing follow the same rules. The layout tool
forecasts extraction from one rules file for every corner of a session, so
the slice's stages and the top's global route read a copy of the kit's
rules with every capacitance times 1.12, as at the slow corner, where both
levels' worst setup paths lie; at the fast corner the larger load reads
hold a few picoseconds tighter, on the safe side. The top's placement
stages keep the values of the upper layers on which its long nets run.
Per-corner values given as numbers end the layout tool's own model of the
layers and read the top's routes more hopeful, not less (run record
Measurements, ``estimate_corners_2`` to ``estimate_corners_4``).

Each level's port budgets count from the mean clock arrival at its
registers. With one corner loaded, as in sign-off and in the project's
reports, the constraints take that arrival as a number; with several, as
in the layout stages' repair, they take the register nearest the mean,
whose clock the two timers take with different derates. The top's
``axi_clk`` ports keep the register, because the timer counts a divided
clock's port delays from the divider's output.

Status
------

The design is signed off at commit 81ea03e, release 1.10. The slice gave
SIGNOFF PASS in ``make_signoff_31``, the recorded sign-off (``make signoff
SIGNOFF_FLAGS=--record``) from a clean clone of 9bfe4c4, whose slice inputs
are those of 81ea03e (``signoff_bxid_slice_19``). In the same clone,
brought to 81ea03e with the top's build removed, ``make_signoff_32``
rebuilt the top from synthesis and gave SIGNOFF PASS for it
(``signoff_bxid_24``), and the project's own steps passed in that run but
the path agreement (``path_agreement_14``, 12.1 ps apart on the slice's
worst setup path against a bound of 10 ps): ``scan_shift_15``,
``spare_report_9``, ``flat_timing_20``, ``clock_report_19``,
``layout_figures_18``, ``ir_share_16``, ``rule_spacing_21``,
``scan_crossings_10``, the proofs ``eq_16`` and the envelope runs
``envelope_25`` and ``envelope_26``.
Windows close in arrival order through one ingest queue per path with room
flags. The crossing number that the slices see stays at a waiting hit's
place, and the changes that come meanwhile are logged and replayed after
it in the order of the pins, small steps as small steps and restarts as
restarts, with restarts passed on only while every path has room, and a
waiting hit with no change logged behind it may pass plain changes that
came before it (sections Crossing windows and Crossing-number pipeline). Markers carry an epoch bit,
a restart restarts the seeder, and the restart marker keeps its window
behind a long queue and at a full hit buffer, where held markers are
written in strides of at most 512 windows (sections Hit buffers and
Records and windows). The segment queue holds 32 entries and the seeder's
stages hold on a full candidate queue (section Pipeline), the pair link
serves slice 1 in the cycle of slice 0's marker, the decoder counts a
syndrome outside the codeword as a double error, and the bridge's response
toggle follows its data by a cycle (section Resets). The design review's
rows F1 to F14 give the defect behind each of these rules.

The RTL is frozen. A later change needs a reason from a report, a review or
a failing test, and the run that shows it. The segment queue stores its
segments zero-based, because the sign-off RTL comparison pairs the bits of
a ``[63:12]`` range wrongly, and every slice port has a port buffer, which
the sign-off electrical check asks for. The changes that mend the defects
of design review rows F1 to F14 are given in those rows, and two other
changes followed the freeze:

.. list-table::
   :header-rows: 1
   :widths: 12 34 40 14

   * - commit
     - change
     - reason
     - run
   * - b14400e
     - the other-drop event is a count of up to three a cycle
       (`Error handling`_)
     - the drop-count test failed with 424 drops read against 803 expected
       (``drop_count_1``)
     - ``drop_count_2``
   * - ac8d6a9
     - the offset table's per-port registers are packed arrays, with no
       change of function
     - the sign-off RTL comparison's second read named the unpacked arrays
       differently and left 73 registers unpaired (``signoff_bxid_slice_3``)
     - ``eq_4``

The slice outline is frozen at 1,618.56 x 1,546.02 um, the size that the
frozen RTL gives at 54% utilization (62,469 cells, 1,076,230 um2 with scan
flops, beside a stack of 438,842 um2 with its halos). The current RTL's
71,599 cells and the 46 spare islands fill it to 71.59% after routing
(``layout_figures_18``). The die is 3,489.12 um square: core margins of
46.56 um (west), 64.80 um (east) and 128.52 um (south and north) around two
slices and a 60.00 um channel across, and two slices and a 56.70 um channel
up (section Die). The east
margin carries the lane of repeaters between the south margin and the
north, and the north margin the merger and the output stage along the
whole edge.

=========================== ===================================================================================
run                         result
=========================== ===================================================================================
``signoff_bxid_slice_19``   SIGNOFF PASS, 29 checks passed, the kit's library at every corner; 71,599 cells from synthesis, 68,917 by the sign-off count, 1,886 spare cells; setup +0.351 ns, hold +0.069 ns
``signoff_bxid_24``         SIGNOFF PASS, 30 checks passed; 15,320 cells from synthesis, 756 spare cells; setup +0.320 ns, hold +0.141 ns
``flat_timing_20``          both levels flat, each corner on its own SPEF: every mode met at both corners, func setup +0.339 ns at slow, hold +0.069 ns at fast
``scan_shift_15``           all 18 chains shift without a corrupted bit, 48,454 scan flops, every flop of both levels on a chain, spares included
=========================== ===================================================================================

The sign-off command's runs of both levels and the project's own
measurements are listed in the README with their figures. The reference
model does not simulate ingest queue overflow, full hit buffers or the
scrubber cycle by cycle. Its cases keep each hit between the first cycle of
its crossing and the first cycle of the next, start the crossing bus more
than 64 crossings from 0, and put injected table errors on wires that no hit
uses. Every case is also checked to give the same segments with the window
closing 1 to 21 cycles late and with an overlap delay of 2 or 6 cycles.
