.. ======================================================================
.. interface.rst
.. Ports, beat formats and registers of the assembler
.. ======================================================================

==========================================
Zstandard Frame Assembler: Interface
==========================================

The frame assembler takes the match-finder cluster's coded blocks on a
512-bit AXI4-Stream and sends Zstandard frames (RFC 8878) on a second
512-bit AXI4-Stream. Frame content sizes leave on a patch channel, and an
APB4 slave gives configuration and status. This document defines what is
seen at the ports of both levels and in the registers, and is complete
enough to verify the design from.

1. Clocks and resets
====================

The design has two clocks. ``apb_pclk`` may run at any rate up to
100 MHz, at any phase to ``clk``.

.. table:: Clocks and resets of ``zfa_top``

   =============== ====== ======================================================
   Port            Dir    Function
   =============== ====== ======================================================
   ``clk``         in     Core clock, 1.0 GHz
   ``rst_n``       in     Core reset, active low, asserted asynchronously
   ``apb_pclk``    in     Register clock, up to 100 MHz
   ``apb_presetn`` in     Register reset, active low, asserted asynchronously
   =============== ====== ======================================================

Each reset is released through a two-stage synchronizer in its own domain.

1.1 Core reset alone
--------------------

The core's own reset asserts on the second ``clk`` edge after ``rst_n``
falls and releases on the fourth ``clk`` edge after it rises. While
``rst_n`` is low and until that release:

* ``in_tready``, ``out_tvalid`` and ``patch_valid`` are low. They are gated
  by ``rst_n`` itself, so no transfer completes on the first edge after
  ``rst_n`` falls. ``in_tready`` rises on the fifth ``clk`` edge after
  ``rst_n`` rises, so the first beat can be taken on the sixth.
* Every lane, queue, credit counter, the aligner and the patch queue are
  cleared. Every frame in flight is abandoned. A frame that had started on
  the egress stream never gets its ``out_tlast`` beat, so the neighbours
  must be reset with the core to keep their streams in step.
* The core registers (``CONFIG``, ``STATUS``, ``ERROR``, ``BLOCKS``) return
  to their reset values.
* ``ID`` answers normally.

The core answers every access to a core register. It serves the request
on the third ``clk`` edge after the first ``apb_pclk`` edge at which
``apb_psel`` and ``apb_penable`` are both high. If the core's reset is
asserted at that edge, from the third ``clk`` edge after ``rst_n`` falls
to the fourth after it rises, the access completes with ``apb_pslverr``
high and ``apb_prdata`` zero, and a write is discarded. Otherwise it completes normally. An access whose setup phase
starts after ``rst_n`` has risen therefore completes normally.

``clk`` must run until the core's reset has acted, on the third ``clk``
edge after ``rst_n`` falls, and may then stop until ``rst_n`` rises. While
it is stopped, an access to a core register completes with
``apb_pslverr`` after nine wait states, and each further one with
``apb_pslverr`` after one wait state, until the core answers again. Before
``clk`` has run at all after power-up, a core access completes with
``apb_pslverr`` after one or after nine wait states, because the
acknowledge has no reset.

The first beat that the cluster offers after the reset ends is taken as the
first beat of a new block, and must be a block descriptor.

1.2 Register reset alone
------------------------

While ``apb_presetn`` is low, and for the two ``apb_pclk`` edges of its
release synchronizer, ``apb_pready`` is low and no access completes. The
core keeps its configuration and goes on moving data. A register access
that was in flight when the reset fell is abandoned, and its write may or
may not have reached the core.

2. Ports of ``zfa_top``
=======================

Every port is synchronous to ``clk`` except the ``apb_`` group, which is
synchronous to ``apb_pclk``. The number of lanes is the parameter
``LANES``, which is 6 and may be set from 6 to 8.

.. table:: Ingress AXI4-Stream

   ================= ====== ======= ===============================================
   Port              Dir    Width   Function
   ================= ====== ======= ===============================================
   ``in_tdata``      in     512     Beat payload, byte ``k`` in bits ``8k+7:8k``
   ``in_tuser``      in     8       Bits 2:0 lane, bits 5:3 kind, bits 7:6 zero
   ``in_tlast``      in     1       Last beat of a block
   ``in_tvalid``     in     1       Beat valid
   ``in_tready``     out    1       Beat accepted when high with ``in_tvalid``
   ================= ====== ======= ===============================================

.. table:: Egress AXI4-Stream

   ================= ====== ======= ===============================================
   Port              Dir    Width   Function
   ================= ====== ======= ===============================================
   ``out_tdata``     out    512     Frame bytes, byte ``k`` in bits ``8k+7:8k``
   ``out_tkeep``     out    64      Bytes present, always ``k`` low bits set
   ``out_tlast``     out    1       Last beat of a frame
   ``out_tvalid``    out    1       Beat valid
   ``out_tready``    in     1       Beat accepted when high with ``out_tvalid``
   ================= ====== ======= ===============================================

.. table:: Content-size patch

   ================= ====== ======= ===============================================
   Port              Dir    Width   Function
   ================= ====== ======= ===============================================
   ``patch_valid``   out    1       Report valid
   ``patch_frame``   out    16      ``frame`` field of the frame's last descriptor
   ``patch_size``    out    64      Frame content size in bytes
   ``patch_ready``   in     1       Report accepted when high with ``patch_valid``
   ================= ====== ======= ===============================================

.. table:: Register access (APB4 slave)

   ================= ====== ======= ===============================================
   Port              Dir    Width   Function
   ================= ====== ======= ===============================================
   ``apb_psel``      in     1       Select
   ``apb_penable``   in     1       Access phase
   ``apb_pwrite``    in     1       Write when high
   ``apb_paddr``     in     12      Byte address; bits 1:0 are ignored
   ``apb_pwdata``    in     32      Write data
   ``apb_pstrb``     in     4       Write byte strobes
   ``apb_prdata``    out    32      Read data
   ``apb_pready``    out    1       Access complete
   ``apb_pslverr``   out    1       Access failed
   ================= ====== ======= ===============================================

.. table:: Scan

   ================= ====== =============== =======================================
   Port              Dir    Width           Function
   ================= ====== =============== =======================================
   ``scan_en``       in     1               Shift enable, also the clock gates' test enable
   ``scan_in``       in     16 x LANES + 16 Chain inputs
   ``scan_out``      out    16 x LANES + 16 Chain outputs
   ================= ====== =============== =======================================

Bits ``16i+15:16i`` of ``scan_in`` and ``scan_out`` belong to lane ``i``.
The top's own chains use the sixteen highest bits, and the highest of
these is the ``apb_pclk`` domain's chain. Sixteen chains a level keep each
chain under 1,000 flip-flops. In the RTL the scan outputs are tied low
and the scan inputs are unread. Chains are stitched after placement.

3. Ingress beats
================

A block is sent as a sequence of beats to one lane, in the order given in
the next table. ``in_tuser[2:0]`` names the lane and ``in_tuser[5:3]`` the
kind. ``in_tlast`` is high on the block's last beat and low on every other.

.. table:: Beat kinds, in the order in which a block sends them

   ==== ====================== ================================= =====================
   Kind Name                   Beats                             Sent when
   ==== ====================== ================================= =====================
   0    Block descriptor       1                                 always
   1    Code lengths           2                                 mode compressed or repeat table
   2    Tree description       ceil(T / 64)                      mode compressed
   3    Literals               ceil(L / 64)                      L > 0
   4    Sequences              ceil(S / 8)                       S > 0
   ==== ====================== ================================= =====================

Kinds 5 to 7 are reserved. A beat of a reserved kind, or one for a lane
number of ``LANES`` or above, is accepted and dropped, and sets
``ERROR.BEAT``. A beat whose kind breaks the order above is passed to its
lane, which sets ``ERROR.ORDER`` and drops it. An out-of-order beat that
carries ``in_tlast`` still ends its block.

The bytes of a block's last tree, literal or sequence beat that lie past
the block's T, L or S are ignored, and their values are free.

3.1 Block descriptor
--------------------

Fields not listed are zero.

.. table:: Block descriptor fields

   ============ ================ ==========================================================
   Bits         Field            Meaning
   ============ ================ ==========================================================
   15:0         ``frame``        Frame number, reported on the patch channel
   16           ``first``        First block of its frame
   17           ``last``         Last block of its frame
   19:18        ``mode``         Literal mode: 0 raw, 2 compressed, 3 repeat table (1 is an error)
   44:32        ``size``         Content size of the block in bytes, 0 to 4,096
   60:48        ``L``            Literal count, 0 to 4,096
   73:64        ``S``            Sequence count, 0 to 512
   87:80        ``T``            Tree description length in bytes, 1 to 128 (mode compressed only)
   191:128      ``xxh64``        The frame's XXH64 (read on the last block only)
   ============ ================ ==========================================================

A descriptor with mode 1, ``L`` above 4,096, ``S`` above 512, ``size``
above 4,096, ``L + 3S`` above 4,096 (each match is at least three bytes),
or with mode 2 and ``T`` of 0 or above 128, sets
``ERROR.DESC``. Its lane still expects the beats that the descriptor's
own counts call for, and codes the block with the first min(L, 4,096)
literals as a raw section and no sequences. The patch still adds the
descriptor's ``size``.

A beat is in order only when it is exactly the next kind that the
descriptor calls for. A block ends at its ``in_tlast`` beat. A block that
ends before all of its beats have arrived also sets ``ERROR.ORDER``, and
its missing bytes read as zero. A compressed or repeat-table block that
ends before both of its code-length beats have arrived builds no table and
is coded raw.

3.2 Code lengths
----------------

Beat 0 holds symbols 0 to 127 and beat 1 symbols 128 to 255. Symbol ``s``
lies in bits ``4(s mod 128)+3 : 4(s mod 128)`` of its beat. The value is the
symbol's Huffman code length in bits, 1 to 11, or 0 for a symbol that does
not occur.

3.3 Tree description
--------------------

The bytes of the Huffman_Tree_Description of RFC 8878 section 4.2.1, in
frame order, with the header byte first. Byte ``i`` lies in beat
``i / 64``, bits ``8(i mod 64)+7 : 8(i mod 64)``.

3.4 Literals
------------

Literal ``i`` of the block lies in beat ``i / 64``, byte ``i mod 64``.

3.5 Sequences
-------------

Sequence ``j`` lies in beat ``j / 8``, bits ``64(j mod 8)+63 : 64(j mod 8)``.

.. table:: Sequence fields

   ========= ======================= ==================================================
   Bits      Field                   Meaning
   ========= ======================= ==================================================
   15:0      ``literal_length``      Literals copied before the match, 0 to 4,096
   31:16     ``match_length``        Match length, 3 to 4,096
   63:32     ``offset_value``        Offset_Value of RFC 8878 section 3.1.1.5, 1 to 2^29 - 1
   ========= ======================= ==================================================

3.6 Rules for the cluster
-------------------------

The cluster must keep the following rules. The design does not check them,
and breaking one can give a frame that does not decode or a stalled
ingress. Breaking rule 2 only slows the ingress.

1. It chooses compressed or repeat-table literals for a block only where
   the literal section that results is smaller than the raw one, and never
   for a block with no literals.
2. It interleaves the beats of its parallel blocks so that no lane receives
   two beats in consecutive cycles. A lane takes one beat every two cycles,
   and a beat for a lane without credit waits at the head of the ingress.
3. It configures a window of at least 8 KB.
4. It sends the code lengths with every compressed and repeat-table block.
   For a repeat-table block they are the code of the frame's latest block
   whose literals were compressed, which is the table that a decoder will
   use. A block of mode 2 with no literals is sent raw and does not change
   that table.
5. The code lengths and the tree description of a block describe the same
   code, with at least two symbols and lengths of at most 11 bits.
6. Descriptors take the lanes in fixed rotation (0, 1, ..., LANES-1, 0, ...),
   starting from lane 0 after a reset, and all beats of a lane's block are
   sent before that lane's next descriptor.
7. ``offset_value`` stays below 2^29, and every offset lies within the
   window and within the frame's content before it.

4. Egress frames
================

Each frame is sent as consecutive beats that end with ``out_tlast``. Every
beat but the last is full (``out_tkeep`` all ones), and a frame never
shares a beat with the next. The frame is laid out as follows.

.. table:: Frame layout

   ======================== ========== ==================================================
   Part                     Bytes      Content
   ======================== ========== ==================================================
   Magic_Number             4          ``28 B5 2F FD``
   Frame_Header_Descriptor  1          ``C4``: content size on 8 bytes, checksum present
   Window_Descriptor        1          ``CONFIG.WINDOW``
   Frame_Content_Size       8          Zero, to be patched
   Blocks                   3 + body   One compressed block for each block descriptor
   Content_Checksum         4          Low 32 bits of the descriptor's ``xxh64``, little-endian
   ======================== ========== ==================================================

The content size that the patch channel gives is written by the user, as
an unsigned 64-bit little-endian number, over bytes 6 to 13 of the frame.

4.1 Block
---------

Every block is a compressed block (Block_Type 2) whose Last_Block bit is
the descriptor's ``last`` flag. The body is the literal section followed
by the sequence section.

.. table:: Literal section header

   ============================ ======== ======================================================
   Case                         Bytes    Header
   ============================ ======== ======================================================
   Raw, or ``L`` = 0            3        Literals_Block_Type 0, Size_Format 3, 20-bit size
   Compressed or repeat, L < 6  3        Type 2 or 3, Size_Format 0, one stream, 10-bit sizes
   Compressed or repeat, L >= 6 4        Type 2 or 3, Size_Format 2, four streams, 14-bit sizes
   ============================ ======== ======================================================

A compressed section holds the tree description, then (with four streams)
the six-byte jump table, then the streams. A repeat-table section is the
same without the tree description. With four streams, streams 1 to 3 each
code ``(L + 3) / 4`` literals (integer division) and stream 4 codes the
rest. Literal ``i`` of the block is in stream ``i / ((L + 3) / 4)``.

Codes are assigned to the code lengths canonically, as a decoder does from
the weights of RFC 8878 section 4.2.1.3: longer codes take the lower
values, and within one length the codes rise with the symbol. Each stream
is written as RFC 8878 section 4.2.2 reads it: its literals are coded last
first, each code's least significant bit at the lowest free bit position,
then a one bit and zeros to the next byte.

The sequence section is Number_of_Sequences (one byte below 128 sequences,
two bytes from 128), and when ``S`` is above zero, a
Symbol_Compression_Modes byte of zero (predefined distributions for all
three codes) and the sequence bitstream of RFC 8878 section 3.1.1.3.2.
The bitstream codes the sequences last first: the three states start from
the last sequence's codes and its extra bits are written, then for each
earlier sequence the offset, match length and literal length state bits
and then its literal length, match length and offset extra bits, and
finally the match length, offset and literal length states, a one bit and
zeros to the next byte.

4.2 Content-size patch
----------------------

After the beat that carries a frame's ``out_tlast`` has been accepted, the
top queues a report of the ``frame`` field of the frame's last block
descriptor and the sum of the ``size`` fields of the frame's block
descriptors. Reports leave in frame order. A report stays on the patch
port, unchanged, until it is taken.

``patch_valid`` falls for one cycle after each accepted report, because
the queue drops a taken report on the next edge, so reports come at most
every other cycle. The queue holds four reports. It counts as full with
four, and also with three while a frame end is in flight, which is the
cycle after an ``out_tlast`` beat is accepted. While it is full, the egress
holds the next frame's last beat back (``out_tvalid`` low on that beat).

5. Ordering where requests meet
===============================

.. table:: Outcomes where requests meet on one resource

   ============================================== ================================================================
   Case                                           Outcome
   ============================================== ================================================================
   Two or more lanes finish blocks together       Blocks leave in descriptor order, whichever finished first
   A beat for a lane without credit               It waits at the head of the ingress; beats behind it wait too
   APB access to a core register in core reset    Completes with ``apb_pslverr``; a write is discarded
   APB write and core update of ``ERROR`` meet    The core's new flags are kept; only flags written 1 are cleared
   ``out_tready`` held low                        The lanes fill and stop, then ``in_tready`` falls; nothing is lost
   ``patch_ready`` held low                       Up to four reports wait, then the next frame's last beat waits
   ============================================== ================================================================

6. Registers
============

Registers are 32 bits wide at word addresses. Every access to an unlisted
address completes with ``apb_pslverr``, and a read returns zero. Core registers are
reached through a request and acknowledge handshake across the clock
domains. With both clocks at their nominal rates an access to a core
register has four wait states, and one to ``ID`` or to an unlisted
address has one.

.. table:: Register map

   ======== ============ ====== ====== ==========================================================
   Offset   Name         Domain Access Fields
   ======== ============ ====== ====== ==========================================================
   0x000    ``ID``       APB    RO     31:8 0x5A4641, 7:4 version 1, 3:0 ``LANES``
   0x004    ``CONFIG``   core   RW     7:0 ``WINDOW``, the Window_Descriptor byte, reset 0x18 (8 KB)
   0x008    ``STATUS``   core   RO     15:0 frames sent, counting accepted ``out_tlast`` beats
   0x00C    ``ERROR``    core   RW1C   0 ``BEAT``, 1 ``DESC``, 2 ``ORDER``, 3 ``OVERFLOW``
   0x010    ``BLOCKS``   core   RO     31:0 blocks sent
   ======== ============ ====== ====== ==========================================================

Every writable field lies in byte 0, so a write takes effect only with
``apb_pstrb[0]`` set. A write to a read-only register completes normally
and changes nothing. ``CONFIG.WINDOW`` is read when a frame header is
written, so a change applies from the next frame header. ``STATUS`` counts
a frame one cycle after its ``out_tlast`` beat is accepted. ``BLOCKS``
counts a block when its last chunk passes the framer, before its bytes
leave the egress.
``ERROR.OVERFLOW`` is set when a lane's coded literal or sequence section
exceeds its region of the output memory. The block's bytes are then not
valid, and its length is still kept.

7. Ports of ``zfa_lane``
========================

The lane is clocked by ``clk``. Its reset comes from the top, registered.

.. table:: Ports of ``zfa_lane``

   ================= ====== ======= ================================================================
   Port              Dir    Width   Function
   ================= ====== ======= ================================================================
   ``clk``           in     1       Core clock
   ``rst_n``         in     1       Synchronous reset, active low
   ``in_tdata``      in     512     Broadcast beat
   ``in_kind``       in     3       Beat kind, as ``in_tuser[5:3]``
   ``in_tlast``      in     1       Last beat of a block
   ``in_tvalid``     in     1       Beat for this lane
   ``in_credit``     out    1       One input buffer entry freed, registered
   ``out_tdata``     out    256     Drain chunk, byte ``k`` in bits ``8k+7:8k``
   ``out_count``     out    6       Bytes in the chunk, 1 to 32, from byte 0
   ``out_tlast``     out    1       Last chunk of the block body
   ``out_tvalid``    out    1       Chunk valid
   ``out_tready``    in     1       Chunk accepted
   ``stat_valid``    out    1       A coded block waits to drain; high until its last chunk leaves
   ``stat_size``     out    13      Body bytes of that block
   ``stat_error``    out    4       Error flags of that block, as ``ERROR`` bits 3:0
   ``scan_en``       in     1       Shift enable
   ``scan_in``       in     16      Chain inputs
   ``scan_out``      out    16      Chain outputs
   ================= ====== ======= ================================================================

The lane's input buffer holds four beats, and the top starts with four
credits for each lane. ``in_tvalid`` may only be high while the top holds a
credit for the lane, and each ``in_credit`` pulse returns one.
``in_credit`` pulses after the lane's reset do not return credits: the
top's counters reset with the lane.
