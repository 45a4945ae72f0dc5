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

================================== ===== ====== ========== ===================================================
port                               dir   width  clock      meaning
================================== ===== ====== ========== ===================================================
``clk``                            in    1                 core clock, 7.518 ns
``rst_n``                          in    1                 asynchronous core reset, active low
``axi_rst_n``                      in    1                 asynchronous AXI reset, active low
``hit0_valid``, ``hit1_valid``     in    1      clk        hit stream of SL 0 and SL 1
``hit0_ready``, ``hit1_ready``     out   1      clk        from a flop near the pin
``hit0_data``, ``hit1_data``       in    32     clk        hit word
``crossing_number``                in    12     clk        current crossing, 0 to 3563
``seg_valid``                      out   1      clk        from a flop
``seg_ready``                      in    1      clk
``seg_data``                       out   64     clk        segment word, from a flop
``s_axi_aw*``, ``s_axi_w*``        in    13/32  axi_clk    AXI4-Lite write address and data, ``wstrb[3:0]``
``s_axi_b*``                       out   2      axi_clk    write response
``s_axi_ar*``                      in    13     axi_clk    read address
``s_axi_r*``                       out   32     axi_clk    read data and response
``irq``                            out   1      axi_clk    level interrupt, from a flop
``axi_phase``                      out   1      clk        high in the core cycle that ends with a rising edge of ``axi_clk``
``scan_en``, ``test_mode``         in    1                 test controls
``scan_in``, ``scan_out``          in/out 18               scan chains: slice ``s`` uses bits ``4s+3:4s``, the top bits 17:16
================================== ===== ====== ========== ===================================================

``axi_clk`` is internal. The AXI master changes and samples the AXI signals at
the rising ``clk`` edges that end a cycle in which ``axi_phase`` is high, which
are the rising edges of ``axi_clk``.

The crossing number must advance by one crossing every 25 ns (3 or 4 core
cycles) and wrap from 3563 to 0. A larger step is handled as described in the
specification (section Crossing windows). Values 3564 to 4095 must not be
presented.

Slice ports
-----------

``bxid_slice`` has the parameter ``FIT_LANES`` (2) and is instantiated without
override.

================================= ===== ====== ==============================================================
port                              dir   width  meaning
================================= ===== ====== ==============================================================
``clk``                           in    1      clock pin at the midpoint of the vertical-channel edge
``rst_n``                         in    1      retimed core reset from the top, asynchronous assertion, release already synchronous
``slice_index``                   in    2      strap, 0 to 3
``hit0_*``, ``hit1_*``            --    1+1+26 valid, ready, data: hits from the router
``row_in_valid``, ``row_in_data`` in    2, 52  overlap from the row neighbour, SL 0 in bit 0 and bits 25:0, SL 1 in bit 1 and bits 51:26
``row_out_valid``, ``row_out_data`` out 2, 52  overlap to the row neighbour, from flops
``col_in_*``, ``col_out_*``       --    2, 52  the same for the column neighbour
``crossing_number``               in    12     crossing number, delayed alike for every slice
``seg_valid``, ``seg_ready``      --    1, 1   result stream to the merger
``seg_marker``                    out   1      the word is an end-of-window marker, ``seg_data[11:0]`` is the window
``seg_data``                      out   64     segment word
``cfg_req_valid``                 in    1      configuration request
``cfg_req_ready``                 out   1      from a flop, low during reset and while a request is outstanding
``cfg_req_write``                 in    1
``cfg_req_addr``                  in    9      bit 8 selects the offset table, bits 7:0 the word
``cfg_req_wdata``                 in    32
``cfg_rsp_valid``                 out   1      one response for every accepted request, always taken
``cfg_rsp_error``                 out   1
``cfg_rsp_rdata``                 out   32
``alert``                         out   1      OR of ``ERR_STATUS`` and ``ERR_ENABLE``, from a flop
``scan_en``, ``test_mode``        in    1
``scan_in``, ``scan_out``         in/out 4     four chains
================================= ===== ====== ==============================================================

The overlap links carry no ready. The lower neighbour's link is ``row`` when
``slice_index[0]`` is 1 and ``col`` otherwise. A slice sends to its lower
neighbour the direct hits of its local wires 2 and 3 and to its higher
neighbour those of its local wires 24 and 25, as raw 26-bit words. At the top
the row links join slices 0 and 1 and slices 2 and 3, the column link joins
slices 1 and 2, and the column inputs of slices 0 and 3 are tied to zero.

Register map
------------

Registers are 32 bits wide at 13-bit byte addresses. A read of a write-only
field returns 0. Counters marked RC are 32 bits, wrap, and are cleared by a
write of any value.

Top registers
~~~~~~~~~~~~~

========== ================ ======== ========== ============ =========================================================
address    name             access   reset      domain       fields
========== ================ ======== ========== ============ =========================================================
0x0000     ``ID``           RO       0x42584944 AXI          block identifier
0x0004     ``INFO``         RO       0x42       AXI          [3:0] FIT_LANES, [7:4] number of slices
0x0008     ``IRQ_STATUS``   RO       0          AXI          [3:0] alert line of each slice
0x000C     ``IRQ_ENABLE``   RW       0          AXI          [3:0]; ``irq`` is the OR of status and enable
0x0010     ``SCRATCH``      RW       0          AXI          [31:0]
0x0020     ``MERGE_CTRL``   RW       0x0408     core         [7:0] ``DUP_POS``, [15:8] ``DUP_SLOPE``
0x0024     ``SEG_OUT``      RC       0          core         segments sent on ``seg_``
0x0028     ``DUP_CANCELLED`` RC      0          core         segments cancelled as duplicates
0x002C     ``BAD_WIRE``     RC       0          core         hits dropped for a wire above 95
========== ================ ======== ========== ============ =========================================================

Slice ``s`` register ``w`` (0 to 31) is at ``0x0400 + 0x80 s + 4 w``, and its
offset table entry ``a = layer * 32 + lw`` at ``0x1000 + 0x400 s + 4 a``.

Slice registers
~~~~~~~~~~~~~~~

====== ===================== ========== ============= ================================================================
word   name                  access     reset         fields
====== ===================== ========== ============= ================================================================
0x00   ``SLICE_INFO``        RO                       [1:0] ``slice_index``, [7:4] FIT_LANES, [15:8] hit registers per layer (4)
0x01   ``WINDOW``            RW         0x00001611    [4:0] window length ``L``, [11:8] ``MIN_LAYERS``, [12] ``MEANTIMER``
0x02   ``CHI2_MAX``          RW         100           [15:0]
0x03   ``SLOT``              RW         0x00000110    [7:0] ``SLOT_INTERVAL``, [8] scrub enable
0x04   ``ERR_STATUS``        RW1C       0             [0] buffer double error, [1] table double error, [2] late hit, [3] buffer full drop, [4] overlap overflow, [5] seeder overflow
0x05   ``ERR_ENABLE``        RW         0x03          bits of ``ERR_STATUS`` that drive ``alert``
0x06   ``INJECT_ARM``        RW         0             [0] hit buffer 0, [1] hit buffer 1, [2] offset table; each clears when used
0x07   ``INJECT_MASK``       RW         0             [29:0] bits to flip (buffer word bits 29:0, table word bits 15:0)
0x08   ``TABLE_BAD``         RO         0             [7:0] last address with a scrub double error, [8] valid
0x10   ``HITS_DIRECT``       RC         0             accepted direct hits
0x11   ``HITS_OVERLAP``      RC         0             accepted overlap hits
0x12   ``LATE_HITS``         RC         0
0x13   ``DROPPED_FULL``      RC         0             words dropped at a full buffer
0x14   ``DROPPED_OTHER``     RC         0             bad wire, table double error on lookup, overlap overflow
0x15   ``CANDIDATES``        RC         0             finished candidates
0x16   ``PASSES``            RC         0
0x17   ``REFITS``            RC         0
0x18   ``SEGMENTS``          RC         0             accepted segments
0x19   ``REJECTED``          RC         0             rejected candidates, singular ones included
0x1A   ``BUF_SINGLE``        RC         0             corrected single errors in both hit buffers
0x1B   ``BUF_DOUBLE``        RC         0
0x1C   ``TABLE_SINGLE``      RC         0             lookups, scrub reads and register reads
0x1D   ``TABLE_DOUBLE``      RC         0
0x1E   ``SEEDER_OVERFLOW``   RC         0
0x1F   ``WINDOWS``           RC         0             evaluated windows
====== ===================== ========== ============= ================================================================

A window length below 4 acts as 4 and above 24 as 24, ``MIN_LAYERS`` below 3
as 3 and above 8 as 8, and a slot interval below 4 as 4. The register reads
back the value written. Other slice words read 0.

An offset table entry reads as the corrected 11-bit offset. A single error is
corrected in the returned value only (the scrubber repairs the memory) and
counted. A double error returns the raw offset bits with SLVERR and is
counted. A write stores the offset with fresh check bits. Entries with a local
wire of 28 to 31 do not exist and answer SLVERR.

Responses
~~~~~~~~~

Any address not listed answers SLVERR, and a read of it returns 0. A write with
``wstrb`` other than ``4'hF`` answers SLVERR and writes nothing. A slice or
core-domain access answers SLVERR while the core is in reset and, for a slice,
until that slice has shown ``cfg_req_ready`` high since the core reset ended.

Where requests meet
-------------------

================================================== ==============================================================
requests                                           outcome
================================================== ==============================================================
an AXI write and read both pending                 the write is done first
two AXI accesses                                   one at a time, in order of acceptance
register access and table lookup on one table port both are ordered on that port; the access waits for the port's reserved slot, at most ``SLOT_INTERVAL + 4`` cycles
lookup of one entry on both table ports            cannot happen: each entry lives on the port of its superlayer
register write between a scrub read and its write-back the write-back is cancelled, and the written value stands
scrub write-back and error injection               a write-back never takes injection
injection armed and several writes to the target   the first hit record (or, for the table, register write) takes it, then the arm bit clears
marker and hit for one write port in one cycle     the marker is written first
direct and overlap hit for one write port          the overlap hit is written first and the direct hit waits (ready low)
hit at a full hit buffer                           dropped and counted; the window still gets its marker
counter event in the cycle of a clearing write     the counter reads 0 after the write (the event is lost)
``ERR_STATUS`` set and clear in one cycle          the bit stays set
================================================== ==============================================================

Resets
------

================================= ================================================================================================
reset                             effect
================================= ================================================================================================
``rst_n`` alone                   Core logic, slices and the core-domain registers return to their reset state. Hit and segment ports accept nothing (``hit*_ready`` and ``seg_valid`` low), and slice and core-domain register accesses answer SLVERR. The AXI domain keeps running, and ``axi_clk`` keeps its phase.
``axi_rst_n`` alone               The AXI registers (``IRQ_ENABLE``, ``SCRATCH``) and the AXI side of the bridge return to their reset state. ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` and ``irq`` are low. An access to a slice that was in progress completes in the core and its response is discarded. The core keeps running on its last configuration.
both                              All of the above, and the clock divider restarts from a known phase.
================================= ================================================================================================

The minimum assertion of each reset is 8 core cycles (four ``axi_clk``
cycles for ``axi_rst_n``). That covers the two synchroniser stages and the three
retiming stages of the core reset, the two synchroniser stages and the retiming
stage of the AXI reset, and the clearing of every handshake between the two
domains. After ``rst_n`` is released, the core leaves reset in the same cycle
everywhere, five or six cycles later. A slice raises ``cfg_req_ready`` in the
cycle after its reset ends.

Test mode
---------

With ``test_mode`` at 1 the block is in scan. ``axi_clk`` is replaced by
``clk``, each internal reset follows its pin directly, and with ``scan_en`` at 1
the 18 chains shift from ``scan_in`` to ``scan_out`` on the rising edge of
``clk``. Chains are stitched by location after placement, four in each slice
and two in the top.
