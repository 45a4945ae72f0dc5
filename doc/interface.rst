Sambre-BXID interface
=====================

This document gives what is seen at the ports and registers of ``bxid`` and of
its partition ``bxid_slice``, fully enough to verify the block from. Word
formats, arithmetic and the processing rules are in the Sambre-BXID
specification.

Top-level ports
---------------

All streams use valid/ready: a word moves in a cycle in which both are high,
and valid, once high, stays high with the same word until it moves.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.518 ns
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     -
     - asynchronous AXI reset, active low
   * - ``hit0_valid``, ``hit1_valid``
     - in
     - 1
     - clk
     - hit stream of SL 0 and SL 1
   * - ``hit0_ready``, ``hit1_ready``
     - out
     - 1
     - clk
     - from a flop near the pin
   * - ``hit0_data``, ``hit1_data``
     - in
     - 32
     - clk
     - hit word, bits 31:26 ignored
   * - ``crossing_number``
     - in
     - 12
     - clk
     - current crossing, 0 to 3563
   * - ``seg_valid``
     - out
     - 1
     - clk
     - from a flop
   * - ``seg_ready``
     - in
     - 1
     - clk
     -
   * - ``seg_data``
     - out
     - 64
     - clk
     - segment word, from a flop
   * - ``s_axi_awvalid``, ``s_axi_awaddr``
     - in
     - 1, 13
     - axi_clk
     - write address
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 1, 32, 4
     - axi_clk
     - write data
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - out
     - 1, 2
     - axi_clk
     - write response
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     -
   * - ``s_axi_arvalid``, ``s_axi_araddr``
     - in
     - 1, 13
     - axi_clk
     - read address
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 1, 32, 2
     - axi_clk
     - read data and response
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     -
   * - ``irq``
     - out
     - 1
     - axi_clk
     - level interrupt, from a flop
   * - ``axi_phase``
     - out
     - 1
     - clk
     - high in the core cycle that ends with a rising edge of ``axi_clk``, from its own flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``
     - in
     - 18
     -
     - scan chain inputs: slice ``s`` uses bits ``4s+3:4s``, the top bits 17:16
   * - ``scan_out``
     - out
     - 18
     -
     - scan chain outputs, numbered as ``scan_in``

``axi_clk`` is internal. The AXI master changes and samples the AXI signals at
the rising ``clk`` edges that end a cycle in which ``axi_phase`` is high, which
are the rising edges of ``axi_clk``. All AXI outputs come from flops.

The crossing number must advance by one crossing every 25 ns (3 or 4 core
cycles) and wrap from 3563 to 0. A larger step is handled as described in the
specification (section Crossing windows). It takes the place of an advance,
so every change comes at least three cycles after the one before. Values 3564 to 4095 must not be
presented.

In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is unused. The chains
exist only in the netlists after scan stitching.

Slice ports
-----------

``bxid_slice`` has the parameter ``FIT_LANES`` (2) and is instantiated without
override. In the table, ``hit*`` stands for ``hit0`` and ``hit1``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock pin at the midpoint of the vertical-channel edge
   * - ``rst_n``
     - in
     - 1
     - retimed core reset from the top, asynchronous assertion, release already synchronous to ``clk``
   * - ``slice_index``
     - in
     - 2
     - strap, 0 to 3
   * - ``hit*_valid``, ``hit*_data``
     - in
     - 1, 26
     - hits from the router, hit word bits 25:0
   * - ``hit*_ready``
     - out
     - 1
     - room flag, high while the stream's ingest queue holds at most eight entries and no restart token is on its way to the hit buffer; the slice takes every valid word
   * - ``row_in_valid``, ``row_in_data``
     - in
     - 2, 52
     - overlap from the row neighbour, SL 0 in bit 0 and bits 25:0, SL 1 in bit 1 and bits 51:26
   * - ``row_out_valid``, ``row_out_data``
     - out
     - 2, 52
     - overlap to the row neighbour, from flops
   * - ``col_in_valid``, ``col_in_data``
     - in
     - 2, 52
     - overlap from the column neighbour
   * - ``col_out_valid``, ``col_out_data``
     - out
     - 2, 52
     - overlap to the column neighbour, from flops
   * - ``crossing_number``
     - in
     - 12
     - crossing number, delayed alike for every slice
   * - ``seg_valid``, ``seg_marker``, ``seg_data``
     - out
     - 1, 1, 64
     - segments and end-of-window markers to the merger, from flops
   * - ``seg_ready``
     - in
     - 1
     -
   * - ``cfg_req_valid``, ``cfg_req_write``
     - in
     - 1, 1
     - configuration request
   * - ``cfg_req_addr``
     - in
     - 9
     - bit 8 selects the offset table, bits 7:0 the word
   * - ``cfg_req_wdata``
     - in
     - 32
     -
   * - ``cfg_req_ready``
     - out
     - 1
     - from a flop, low during reset and while a request is outstanding
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_rdata``
     - out
     - 1, 1, 32
     - one response for every accepted request, always taken
   * - ``alert``
     - out
     - 1
     - OR of the ``ERR_STATUS`` bits that are set in ``ERR_ENABLE``, from a flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 4
     - four chains
   * - ``scan_out``
     - out
     - 4
     - tied to 0 in the RTL, stitched by the layout flow

The overlap links carry no ready. The lower neighbour's link is ``row`` when
``slice_index[0]`` is 1 and ``col`` otherwise. A slice sends to its lower
neighbour the direct hits of its local wires 2 and 3 and to its higher
neighbour those of its local wires 24 and 25, as raw 26-bit words. It never
forwards an overlap hit. At the top the row links join slices 0 and 1 and
slices 2 and 3, the column link joins slices 1 and 2, and the column inputs of
slices 0 and 3 are tied to zero.

A segment word on ``seg_data`` has ``seg_marker`` at 0. A marker has
``seg_marker`` at 1, the window index in ``seg_data[11:0]`` and zero in the
other bits. Every window ends with exactly one marker, after its segment if
it has one.

Configuration bus
~~~~~~~~~~~~~~~~~

A request is accepted in a cycle in which ``cfg_req_valid`` and
``cfg_req_ready`` are both high. Ready rises in the first cycle after the
slice's reset ends, falls in the cycle after an acceptance, and rises again in
the cycle after the response. A register access answers in the cycle after
acceptance, so back-to-back register accesses take two cycles each. A table
access answers at most ``SLOT_INTERVAL + 5`` cycles after its acceptance,
outside the clear that follows a reset. A write answers with
``cfg_rsp_rdata`` at 0.

Register map
------------

Registers are 32 bits wide at 13-bit byte addresses. Bits of a register that
are not listed read 0 and are ignored on a write. Counters marked RC are 32
bits, wrap, and are cleared by a write of any value.

Top registers
~~~~~~~~~~~~~

========== ================== ======== ========== ============ =========================================================
address    name               access   reset      domain       fields
========== ================== ======== ========== ============ =========================================================
0x0000     ``ID``             RO       0x42584944 AXI          block identifier
0x0004     ``INFO``           RO       0x00000042 AXI          [3:0] FIT_LANES, [7:4] number of slices
0x0008     ``IRQ_STATUS``     RO       0          AXI          [3:0] alert line of each slice
0x000C     ``IRQ_ENABLE``     RW       0          AXI          [3:0], ``irq`` is the OR of status and enable
0x0010     ``SCRATCH``        RW       0          AXI          [31:0]
0x0020     ``MERGE_CTRL``     RW       0x00000408 core         [7:0] ``DUP_POS``, [15:8] ``DUP_SLOPE``
0x0024     ``SEG_OUT``        RC       0          core         segments sent on ``seg_``
0x0028     ``DUP_CANCELLED``  RC       0          core         segments cancelled as duplicates
0x002C     ``BAD_WIRE``       RC       0          core         hits dropped for a wire above 95
========== ================== ======== ========== ============ =========================================================

Writes to ``ID``, ``INFO`` and ``IRQ_STATUS`` are ignored and answer OKAY.
``IRQ_STATUS`` shows the slices' ``alert`` lines after a two-flop synchroniser
on ``axi_clk``. ``alert`` follows ``ERR_STATUS`` by one core cycle,
``IRQ_STATUS`` follows ``alert`` by two AXI cycles, and ``irq`` follows
``IRQ_STATUS`` by one more. ``MERGE_CTRL`` takes any value without a limit. ``SEG_OUT`` counts a
handshake on ``seg_`` two cycles after it happens. ``DUP_CANCELLED`` counts
only the segments that a better one cancelled, not those beyond the best two.

Slice ``s`` register ``w`` (0 to 31) is at ``0x0400 + 0x80 s + 4 w``, and its
offset table entry ``a = layer * 32 + lw`` at ``0x1000 + 0x400 s + 4 a``.

Slice registers
~~~~~~~~~~~~~~~

====== ===================== ========== ============= ================================================================
word   name                  access     reset         fields
====== ===================== ========== ============= ================================================================
0x00   ``SLICE_INFO``        RO         0x0000042s    [1:0] ``slice_index`` (``s``), [7:4] FIT_LANES, [15:8] hit registers per layer (4)
0x01   ``WINDOW``            RW         0x00001611    [4:0] window length ``L``, [11:8] ``MIN_LAYERS``, [12] ``MEANTIMER``
0x02   ``CHI2_MAX``          RW         0x00000064    [15:0], 100 at reset
0x03   ``SLOT``              RW         0x00000110    [7:0] ``SLOT_INTERVAL``, [8] scrub enable
0x04   ``ERR_STATUS``        RW1C       0             [0] buffer double error, [1] table double error, [2] late hit, [3] buffer full drop, [4] overlap overflow, [5] seeder overflow
0x05   ``ERR_ENABLE``        RW         0x00000003    [5:0], bits of ``ERR_STATUS`` that drive ``alert``
0x06   ``INJECT_ARM``        RW         0             [0] hit buffer 0, [1] hit buffer 1, [2] offset table, each cleared when used
0x07   ``INJECT_MASK``       RW         0             [29:0] bits to flip (buffer word bits 29:0, table word bits 15:0)
0x08   ``TABLE_BAD``         RO         0             [7:0] last address with a scrub double error, [8] valid
0x10   ``HITS_DIRECT``       RC         0             direct hit records written to a hit buffer
0x11   ``HITS_OVERLAP``      RC         0             overlap hit records written to a hit buffer
0x12   ``LATE_HITS``         RC         0
0x13   ``DROPPED_FULL``      RC         0             hits dropped at a full buffer or behind held markers, markers lost there
0x14   ``DROPPED_OTHER``     RC         0             bad wire, table double error on lookup, overlap overflow
0x15   ``CANDIDATES``        RC         0             finished candidates
0x16   ``PASSES``            RC         0             every fit pass
0x17   ``REFITS``            RC         0             refit passes
0x18   ``SEGMENTS``          RC         0             accepted segments
0x19   ``REJECTED``          RC         0             rejected candidates, singular ones included
0x1A   ``BUF_SINGLE``        RC         0             corrected single errors in both hit buffers
0x1B   ``BUF_DOUBLE``        RC         0
0x1C   ``TABLE_SINGLE``      RC         0             lookups, scrub reads and register reads
0x1D   ``TABLE_DOUBLE``      RC         0             lookups, scrub reads and register reads
0x1E   ``SEEDER_OVERFLOW``   RC         0
0x1F   ``WINDOWS``           RC         0             windows entering the segment queue
====== ===================== ========== ============= ================================================================

``WINDOW`` and ``SLOT`` store the value in use, so a read returns the clamped
value, not the one written. A window length below 4 is stored as 4 and above
24 as 24, ``MIN_LAYERS`` below 3 as 3 and above 8 as 8, and a slot interval
below 4 as 4. For example, a write of 0x00000203 to ``WINDOW`` reads back as
0x00000304, with ``MEANTIMER`` off. With ``MEANTIMER`` at 0 every window with
``MIN_LAYERS`` layers is fitted, and a segment that the lane accepts is kept
only when its fine time lies in 0 to 31. The others count in ``REJECTED``.

``CHI2_MAX`` and ``WINDOW`` must be written only while no candidate is in
flight. A lane reads them in the middle of a pass, so a write during traffic
can give a candidate a mix of old and new values. A new ``L`` applies from the
next crossing. A shorter one closes every window that it has passed, in order
and each with its marker, and a longer one closes no window until the crossing
number reaches ``k + L`` with the new ``L``, where ``k`` is the next window to
close.

All four slices must hold the same window length ``L``. The pair link and the
merge pair the slices' markers in order, and after a reset or a restart of the
crossing sequence the first marker of a slice depends on its own ``L``.
``MIN_LAYERS``, ``MEANTIMER`` and ``CHI2_MAX`` may differ.

Slice words 0x09 to 0x0F read 0. Writes to ``SLICE_INFO``, ``TABLE_BAD`` and
the unused words are ignored and answer OKAY.

An offset table entry reads as the corrected 11-bit offset in bits 10:0. A
single error is corrected in the returned value only (the scrubber repairs the
memory) and counted. A double error returns the raw offset bits with SLVERR
and is counted. A write stores the offset with fresh check bits. Entries with
a local wire of 28 to 31 do not exist and answer SLVERR with read data 0,
without an access to the table.

Responses
~~~~~~~~~

The AXI slave serves one transaction at a time, and it takes no address while
a response waits. It takes a write only when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and then raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle. A read address
is taken while a write address waits without its data.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - access
     - response
     - read data
   * - a listed register or table entry
     - OKAY
     - the value
   * - an address that is not listed
     - SLVERR
     - 0
   * - an address with bits 1:0 not zero
     - SLVERR
     - 0
   * - a write with ``wstrb`` other than ``4'hF``, to any address
     - SLVERR, nothing written
     - (write)
   * - a core-domain or slice access while the core is in reset
     - SLVERR
     - 0
   * - a slice access before that slice has shown ``cfg_req_ready`` high since the last core reset
     - SLVERR
     - 0
   * - an access that a core reset cuts short
     - SLVERR
     - 0
   * - a table read with a double error, or a table entry with a local wire of 28 to 31
     - SLVERR
     - the slice's read data

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - an AXI write (address and data) and a read both pending
     - the write is done first
   * - an AXI read pending while a write address waits for its data
     - the read is served
   * - two AXI accesses
     - one at a time, in order of acceptance
   * - register access and table lookup on one table port
     - both are ordered on that port, and the access waits for the port's next reserved slot
   * - lookup of one entry on both table ports
     - cannot happen: each entry lives on the port of its superlayer
   * - register write between a scrub read and its write-back
     - the write-back is cancelled, and the written value stands
   * - scrub write-back and error injection
     - a write-back never takes injection
   * - injection armed and several writes to the target
     - the first hit record (or, for the table, register write) takes it, then the arm bit clears
   * - ``INJECT_ARM`` write in the cycle that consumes an arm bit
     - the written value stands
   * - window token and hit for one write port in one cycle
     - the hit is written first, then the marker
   * - direct hits and overlap copies for one write port
     - written in the order in which their hits were taken at the pins, at most one a cycle, and a queue of more than eight entries holds the stream at the pins (``hit*_ready`` low)
   * - hit at a full hit buffer
     - dropped and counted
   * - marker at a full hit buffer
     - held and written before any later word once the buffer has room, in markers at most 512 windows apart, hits meanwhile dropped and counted (specification, section Hit buffers)
   * - restart marker at a full hit buffer
     - held as above, and the path's ``hit*_ready`` stays low until it is written, so both streams wait at the pins
   * - hit waiting at the pins (``hit*_valid`` high, ``hit*_ready`` low)
     - the crossing number passed to the slices stays at the hit's place, so the hit reaches every window that its presentation cycle leaves open
   * - new hit on one stream while the other stream's hit waits
     - taken unless a restart waits to be passed on, or a change of the crossing number can fall unseen in the cycle before it (then the stream is held for that cycle)
   * - crossing-number step while a hit waits
     - kept in order behind the hit and passed on after it, a step of up to 64 crossings as a small step and a larger one as a restart, so a hit presented before a restart stays in the old sequence
   * - restarts less than 12 cycles apart, or while a room flag is low
     - passed on later, several folded into one, with every window that the sequences between them close evaluated empty (specification, section Crossing windows)
   * - counter event in the cycle of a clearing write
     - the counter restarts from that cycle's events, so none is lost
   * - ``ERR_STATUS`` set and clear in one cycle
     - the bit stays set

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Core logic, slices and the core-domain registers return to their reset state. Hit and segment ports accept nothing (``hit*_ready`` and ``seg_valid`` low), and slice and core-domain register accesses answer SLVERR. An access in flight to a slice or a core register answers SLVERR. The AXI domain keeps running, and ``axi_clk`` keeps its phase.
   * - ``axi_rst_n`` alone
     - The AXI registers (``IRQ_ENABLE``, ``SCRATCH``) and the AXI side of the bridge return to their reset state. ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` and ``irq`` are low. An access is in progress once the bridge has passed it to the core. An access to a slice that was in progress completes in the slice and its response is discarded, and one that the reset cuts before then is dropped. The core keeps running on its last configuration, and ``axi_clk`` keeps running.
   * - both
     - All of the above, and the clock divider restarts from a known phase.

Both resets must be asserted together at power-up, because the clock divider
is cleared only while both are asserted. Until then ``axi_clk`` and
``axi_phase`` are undefined.

The minimum assertion of each reset is 8 core cycles (four ``axi_clk``
cycles for ``axi_rst_n``). That covers the two synchroniser stages and the three
retiming stages of the core reset, the two synchroniser stages and the retiming
stage of the AXI reset, and the clearing of every handshake between the two
domains. The core leaves reset in the same cycle everywhere, at the fifth
rising ``clk`` edge after ``rst_n`` rises. A slice raises ``cfg_req_ready`` in
the cycle after its reset ends, and the bridge sees it a few AXI cycles later,
through its synchroniser. Until then an access to that slice answers SLVERR.
The AXI domain leaves reset at the third rising edge of ``axi_clk`` after
``axi_rst_n`` rises.

Test mode
---------

With ``test_mode`` at 1 the block is in scan. ``axi_clk`` is replaced by
``clk``, each internal reset follows its pin directly, and with ``scan_en`` at 1
the 18 chains shift from ``scan_in`` to ``scan_out`` on the rising edge of
``clk``. Chains are stitched by location after placement, four in each slice
and two in the top. Each slice chain ends on a negative-level lockup latch, so
its ``scan_out`` changes after the falling edge of ``clk``.
