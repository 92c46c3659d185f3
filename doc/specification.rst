.. ======================================================================
.. specification.rst
.. Plan and specification of the frame assembler
.. ======================================================================

=============================================
Zstandard Frame Assembler: Specification
=============================================

The frame assembler turns the match-finder cluster's coded blocks into
Zstandard frames as RFC 8878 defines them. Six lanes (``LANES`` = 6) each
code one 4 KB block at a time. The top feeds them, drains the coded blocks
in the order in which they arrived and writes the frame around them. The
design runs on one 1.0 GHz core clock in ASAP7, with an APB register port
on a clock of its own of up to 100 MHz. Its ports, beat formats and
registers are defined in the interface specification and are not repeated
here.

1. Function and data flow
=========================

The cluster sends each block as a descriptor beat followed by its code
lengths, tree description, literals and sequences, all tagged with the lane
that is to code it. The top takes one 512-bit beat a cycle, passes it to
its lane against a credit and records every descriptor in a block-order
queue. The lane stores the block in one of its two banks, codes the
literals and the sequences into two bitstreams in its output memory and
reports the coded size. The top drains the lanes one block at a time in
queue order. It puts the frame header, the block headers and the checksum
word around the bodies, packs the bytes into 64-byte beats and sends them
on the egress. Once a frame's last beat has been accepted, the frame's
content size leaves on the patch channel.

The path and its rates are listed below.

.. table:: Data path

   =========================== ======================== ============ ==================================================
   Step                        Unit                     Width        Rate
   =========================== ======================== ============ ==================================================
   Skid buffer at the pins     ``zfa_ingress``          512 bits     One beat a cycle
   Fan-out along the spine     ``zfa_broadcast``        512 bits     One beat a cycle in all, one every two cycles a lane
   Bank write                  ``zfa_lane_ingress``     256 bits     One row a cycle
   Code table build            ``zfa_lane_table``       64 bits      One word of four entries a cycle
   Literal coding              ``zfa_lane_huffman``     4 literals   One step a cycle
   Sequence coding             ``zfa_lane_sequence``    1 sequence   One step a cycle
   Bitstream packing           ``zfa_lane_packer``      80 bits      One field a cycle in each of two packers
   Lane drain                  ``zfa_lane_drain``       256 bits     Up to 32 bytes a cycle
   Block-order drain           ``zfa_drain``            256 bits     One lane at a time
   Headers and alignment       ``zfa_framer``,          512 bits     One piece of 1 to 64 bytes a cycle
                               ``zfa_aligner``
   Egress register slice       ``zfa_egress``           512 bits     One beat a cycle
   =========================== ======================== ============ ==================================================

2. Frame and block format
=========================

Every frame has the same structure, so the framer writes headers of fixed
form and no unit ever needs the block's content, which the assembler does
not receive. The choices are listed below with the sections of RFC 8878
that define each field. The byte layout is given in the interface
specification, section 4.

.. table:: Format choices

   ========================== ==================================================== ===================
   Field                      Choice                                               RFC 8878 section
   ========================== ==================================================== ===================
   Frame_Header_Descriptor    ``C4``, 8-byte content size, checksum, no dictionary 3.1.1.1.1
   Window_Descriptor          ``CONFIG.WINDOW``, at least 8 KB                     3.1.1.1.2
   Frame_Content_Size         Eight bytes of zero, overwritten by the user         3.1.1.1.4
   Block_Type                 Always 2 (compressed), one block a descriptor        3.1.1.2.2
   Block_Size                 Body of at most 7,941 bytes, below 8 KB              3.1.1.2.3, 3.1.1.2.4
   Literals_Block_Type        0 (raw), 2 (compressed) or 3 (treeless), never RLE   3.1.1.3.1.1
   Size_Format                3 for raw, 0 for one stream, 2 for four streams      3.1.1.3.1.1
   Streams                    One below six literals, else four and a jump table   3.1.1.3.1.6
   Huffman code               The cluster's tree, canonical codes, 11 bits at most 4.2.1, 4.2.1.3, 4.2.2
   Symbol_Compression_Modes   Zero, predefined distributions for all three codes   3.1.1.3.2.1, 3.1.1.3.2.2
   Sequence bitstream         FSE coding, last sequence first                      3.1.1.3.2, 4.1
   Offset_Value               Passed through from the cluster                      3.1.1.5
   Content_Checksum           Low 32 bits of the cluster's XXH64                   3.1.1
   ========================== ==================================================== ===================

A raw or RLE block would need the block's content, so every block is a
compressed block. The raw literal header always takes its 3-byte form and
the four-stream header its 4-byte form. The drain then writes one header
length for each literal mode, at a cost of at most two bytes a block. The
predefined distributions make the three FSE tables constants in logic and
leave no table description in the block, at some loss of ratio against
tables built for each block. The content size is not known when the frame
header leaves, so the header carries an 8-byte field of zero that the user
overwrites from the patch channel. The frame is not single-segment because
its window must not depend on that field.

The largest body is the 4,098-byte literal section that the cluster's
rule 1 allows (interface specification, section 3.6), a 3-byte sequence
section header and the 3,840-byte sequence region of the output memory,
7,941 bytes in all. The window of at least 8 KB (rule 3) makes the
Block_Maximum_Size 8,192 bytes, so every block is legal.

3. Lane microarchitecture
=========================

A lane holds up to three blocks in three overlapped stages. It loads block
n+1 into one bank while it codes block n from the other, and its output
memory keeps the coded block n-1 until the top has drained it. The units
are listed below in data-flow order, and section 4 fixes their boundaries.

.. table:: Lane units

   ======================= ==================================================================
   Unit                    Function
   ======================= ==================================================================
   ``zfa_lane_ingress``    Input buffer, descriptor decode, bank writes of 256 bits a cycle
   ``zfa_lane_table``      Canonical codes from the code lengths, written to the idle table half
   ``zfa_lane_huffman``    Four literals a cycle, last first, through four table copies
   ``zfa_lane_sequence``   LL, ML and OF codes and extra bits, three FSE states, one sequence a cycle
   ``zfa_lane_packer``     Two instances. A 128-bit accumulator that appends up to 80 bits a cycle
   ``zfa_lane_drain``      Section headers, jump table and streams, 256 bits a cycle to the top
   ``zfa_lane_control``    Bank swap, block sequencing, clock-gate enables, error flags
   ``zfa_lane_memory``     Bank and output memory ports, their arbitration and row copies
   ======================= ==================================================================

3.1 Memories
------------

The lane's ten memories are listed below. The fakeram views are abstracts
with a typical-corner Liberty only, so every timing, area and power figure
that rests on them is an estimate.

.. table:: Lane memories

   ==================================== ======================= ============== =============================================
   Instances                            Macro                   Size (um)      Use
   ==================================== ======================= ============== =============================================
   ``u_bank0_mem0``, ``u_bank0_mem1``   ``fakeram_256x128``     16.72 x 84.00  Bank 0, one 256-bit row over both macros
   ``u_bank1_mem0``, ``u_bank1_mem1``   ``fakeram_256x128``     16.72 x 84.00  Bank 1, the same
   ``u_out_mem0``, ``u_out_mem1``       ``fakeram_256x128``     16.72 x 84.00  Output memory, the coded block
   ``u_table0`` to ``u_table3``         ``fakeregfile_128x64``  8.36 x 33.60   One code table copy for each literal slot
   ==================================== ======================= ============== =============================================

Each memory sits behind the wrapper ``zfa_sram_256x128`` or
``zfa_regfile_128x64``. The 256x128 macros have one read-write port, and
the 128x64 register files one read and one write port. Table address bit 6
selects the current or the next table. The row layouts are given in
section 4.1.

3.2 Loading
-----------

The lane's input buffer holds four beats, and the top sends the lane a beat
only against one of four credits. A bank takes one 256-bit row a cycle, so
the buffer empties at one beat every two cycles. At that rate three beats
cover the credit loop (two broadcast stages, the lane's input register, the
registered credit pulse and the top's counter), and the fourth is margin.
A beat sent sooner, as in a burst to one lane, waits in the buffer, so the
cluster's interleave rule sets the rate and never the result.

The descriptor is decoded into the block's fields and checked as the
interface specification, section 3.1, states. Code-length beats go to the
table unit. Tree description, literal and sequence beats are written to the
loading bank at the rows of section 4.1.

A block that ends before all of its beats have arrived is completed by the
lane, which writes zero rows wherever the missing beats would have been
written and only then reports the bank loaded. Its coding therefore never
reads rows that an earlier block left in the bank. A missing beat with rows
to write takes two cycles and any other missing beat one. The input buffer
waits meanwhile, at most 216 cycles when the descriptor is valid and 326
when it sets ``ERROR.DESC``.

3.3 Code tables
---------------

``zfa_lane_table`` turns a block's two code-length beats into canonical
codes and writes them into the table half that coding is not using, one
64-bit word of four entries a cycle into all four copies at once. Every
compressed or repeat-table block brings its code lengths (interface rule
4), so a repeat-table block is coded with the frame's latest table even
where that table was last built in another lane. A repeat-table block then
differs from a compressed one only in its header type and in the missing
tree description. The halves swap when a block's coding starts.

3.4 Coding
----------

Literals and sequences are coded at the same time from the same bank.
``zfa_lane_huffman`` codes four literals a cycle, one stream after another
and each stream last literal first. Each of the four literals reads its
own table copy. With fewer than six literals it codes one stream with the
same table, and a block without literals gets an empty raw section. Raw
literals are copied from the bank into the output memory at 32 bytes in
every cycle that the coders leave the bank's port free.
``zfa_lane_sequence`` reads the sequences last first, one a cycle.
It starts the three states from the last sequence, updates the offset,
match length and literal length states for each earlier one, and ends by
writing the match length, offset and literal length states.

The literal coder reads one bank row every eight cycles and the sequence
coder one row every four cycles, so together they use three eighths of the
bank's single port. A small prefetch buffer in each coder hides the waits
for the port.

3.5 Output memory and drain
---------------------------

Two packers, one for each section, append the coders' fields and write
128-bit half-rows into the output memory in rising address order. The
literal section starts at row 0 (tree description) or row 4 (streams) and
the sequence section at row 136. The coding of block n writes the output
memory only after the last drain read of block n-1, because the sections
of both blocks share the same rows.

``zfa_lane_drain`` builds the literal and sequence section headers and the
jump table from the packers' byte counts and sends the body to the top in
chunks of 32 bytes, of which only the block's last is shorter. It reads the
tree description, the streams and the sequence bitstream one output memory
row a cycle. The headers in front of a section go with its first row as one
group of up to 10 bytes, and the one-byte sequence section header of a
block without sequences is zero and only counted. The drain's stages are
listed below.

.. table:: Drain stages

   ============== ================================================================
   Stage          Function
   ============== ================================================================
   Sequencer      Next row and header group, and their place in the body
   Read           Output memory read of the row
   Row register   The row and its place, ahead of the rotator
   Merge          Row and group rotated by bytes to their places and merged with
                  the open chunk, up to two complete chunks a cycle to the queue
   Queue          Three chunks ahead of the port register
   ============== ================================================================

A row that ends a section fills less than a chunk, so a body takes up to
two more reads than chunks. ``stat_valid`` stays high while a coded block
waits, and during that time the drain reads and merges ahead until its
queue is full. The queued chunks make up for the short rows, so a block
that has waited for its turn sends one chunk every cycle of it. While the
queue is full the row register holds its row, and the row read behind it
is dropped and read again. ``stat_size`` gives the body length so that the
top can write the block header before the first chunk. A section that
outgrows its region sets ``ERROR.OVERFLOW``, and the block keeps its length.

3.6 Block time
--------------

A block of L literals and S sequences takes max(L/4, S) + 64 cycles from
the start of its coding to its last output memory write. Coding starts
once the block is loaded, the output memory is free and, for compressed
and repeat-table literals, its code table is built. The 64 cycles
cover the table swap, the prefetch, the packer flush and the section
headers. Raw literals are copied at 32 bytes a cycle, so a block with a raw
section takes max(L/32, S) + 64 cycles.

3.7 Loops closed in one cycle
-----------------------------

The format leaves two loops that must close in one cycle. The FSE state
update reads a table at an address that depends on the present state and on
the number of bits that the step writes out. The packer's bit position
selects where the next field lands, and that select fans out across the
128-bit accumulator. Each loop is one register, fed by its table or shifter
from registered inputs only. The symbol-dependent table values are read a
cycle ahead from the registered codes. The rest of every unit is pipelined
freely.

3.8 Packer back-pressure
------------------------

A packer takes one field a cycle into a pipeline that never stalls, and
each field reserves a word of its eight-word buffer until the accumulator
stage. The packer refuses a field (``in_ready`` low) when seven words are
reserved. In the lane the reservation peaks at six (Mutation survivors,
section 2.1), so the lane's bench never sees a refusal at the lane's
ports. The coders still handle one, so that each unit is correct against
any packer.

A coder keeps a refused field on its port, unchanged, and offers it again
until it is taken. ``zfa_lane_sequence`` holds all its stages while a
field waits, and moves them while no field is offered, so it does not wait
for ``pk_ready`` before it offers a field. ``zfa_lane_huffman`` keeps the
next field in a spare register behind the output register and stops its
pipeline on the spare's flag, so that ``pk_ready`` does not reach the
pipeline's enables.

When both packers write the same output macro in one cycle, one of them
waits. The packer that waited at the previous conflict for that macro is
written first. The wait delays a word by one cycle and is absorbed by the
packer's buffer.

The lane's bench never reaches a refusal, and which packer is written
first does not show at the lane's ports. Unit tests at each unit's own
ports therefore cover this logic, as listed below. ``make unit-refusal``
runs them.

.. table:: Unit tests of packer back-pressure

   ============================= ==================================== ===============================================
   Logic                         Test                                 Check
   ============================= ==================================== ===============================================
   Huffman output and spare      Huffman unit bench, ``pk_ready`` at  A refused field stays unchanged, and every
   registers                     100%, 80% and 40% by case            stream equals the reference model's bytes
   Sequence stage hold           Sequence unit bench, ``pk_ready`` at Every field equals the reference model's
                                 30% to 70%                           field
   Sequence offer while refused  Sequence unit bench, ``pk_ready``    The first field of every section is offered
                                 low for 24 cycles after each start   while the packer refuses it
   Output memory write priority  Memory unit bench, two packer        On each conflict for a macro, the packer that
                                 models at random rates               waited at the previous one is written first
   ============================= ==================================== ===============================================

4. Lane units
=============

4.1 Memory layout
-----------------

A bank is two ``fakeram_256x128`` macros read and written together as one
256-bit row. Macro 0 holds bytes 0 to 15 of a row and macro 1 bytes 16 to
31. The output memory is built the same way.

.. table:: Bank rows

   =============== ==========================================================
   Rows            Content
   =============== ==========================================================
   0 to 127        Literals, literal ``i`` in row ``i / 32``, byte ``i mod 32``
   128 to 255      Sequences, sequence ``j`` in row ``128 + j / 4``, bits ``64(j mod 4)+63 : 64(j mod 4)``
   252 to 255      Tree description when ``S`` <= 496, byte ``i`` in row ``252 + i / 32``
   124 to 127      Tree description when ``S`` > 496, byte ``i`` in row ``124 + i / 32``
   =============== ==========================================================

A block's content is at most 4,096 bytes and each match is at least three,
so ``L + 3S`` <= 4,096. With ``S`` > 496 there are at most 2,605 literals,
and rows 124 to 127 are free. With ``S`` <= 496, rows 252 to 255 are free.

.. table:: Output memory rows

   =============== ==========================================================
   Rows            Content
   =============== ==========================================================
   0 to 3          Tree description (compressed mode)
   4 to 135        Huffman streams, stream 1 from row 4 byte 0, each next stream from the byte after the last one's end
   0 to 127        Raw literals (raw mode), literal ``i`` in row ``i / 32``
   136 to 255      Sequence bitstream, from row 136 byte 0
   =============== ==========================================================

A bitstream is stored little-endian. Bit ``b`` of the stream is bit
``b mod 8`` of byte ``b / 8`` from the start of its region. The literal
region holds 4,224 bytes of streams against a largest literal section of
4,098 bytes. The sequence region holds 3,840 bytes against about 2,900 at
512 sequences.

4.2 Unit ports
--------------

Memory read ports of the units work alike. The unit raises ``*_req`` with a
row number, the row is read on the edge where ``*_gnt`` is high, and its
256 bits are on ``*_data`` in the next cycle, marked by ``*_rvalid``.

.. table:: ``zfa_lane_packer`` (two instances, one per section)

   ==================== ====== ======= =========================================================
   Port                 Dir    Width   Function
   ==================== ====== ======= =========================================================
   ``start``            in     1       Clear the accumulator and counters, next write at ``base``
   ``base``             in     9       First half-row of the section (row x 2 + macro)
   ``in_valid``         in     1       A bit field to append
   ``in_bits``          in     80      Field value, least significant bit appended first
   ``in_count``         in     7       Field length, 0 to 80 bits
   ``in_close``         in     1       After this field, append a one bit and pad to the next byte
   ``in_last``          in     1       With ``in_close``: also write out the last partial half-row
   ``in_ready``         out    1       Field taken on an edge where ``in_valid`` and ``in_ready`` are high
   ``wr_valid``         out    1       A half-row to write
   ``wr_addr``          out    9       Half-row address (row x 2 + macro)
   ``wr_data``          out    128     Half-row data
   ``wr_ready``         in     1       Write taken
   ``closed``           out    1       One-cycle pulse when a close has been appended
   ``closed_bytes``     out    13      Bytes of the stream just closed, from the previous close or ``start``
   ``done``             out    1       One-cycle pulse when the write after ``in_last`` is taken
   ``total_bytes``      out    13      Bytes of the section, valid with ``done``
   ==================== ====== ======= =========================================================

Half-rows are written in rising address order. A half-row that holds the
end of one stream and the start of the next is written once it is full,
or at ``in_last``. The bit position closes in one cycle, so appending a field
and updating the position take one edge.

.. table:: ``zfa_lane_huffman``

   ==================== ====== ======= =========================================================
   Port                 Dir    Width   Function
   ==================== ====== ======= =========================================================
   ``start``            in     1       Code one literal section
   ``literals``         in     13      ``L``, 1 to 4,096 (0 is never started)
   ``table_sel``        in     1       Table half holding this block's code
   ``lit_req``          out    1       Literal row read request
   ``lit_row``          out    7       Row 0 to 127 of the coding bank
   ``lit_gnt``          in     1       Request taken
   ``lit_rvalid``       in     1       Row data valid
   ``lit_data``         in     256     Row data
   ``tbl_ren``          out    4       Read enable of each table copy
   ``tbl_raddr``        out    4 x 7   Address ``{table_sel, symbol[7:2]}`` of each copy
   ``tbl_rdata``        in     4 x 64  Word of each copy, one cycle after ``tbl_ren``
   ``pk_*``             out/in         Packer field port (``valid``, ``bits[79:0]``, ``count``, ``close``, ``last``, ``ready``)
   ``done``             out    1       Last stream closed
   ==================== ====== ======= =========================================================

Entry ``k`` of a table word (``symbol[1:0]`` = ``k``) lies in bits
``16k+15 : 16k``: bits 10:0 hold the code and bits 14:11 the length. The
unit codes one stream at a time, four literals per cycle, the stream's
last literal first. The field of a cycle holds the codes of literals
``i``, ``i-1``, ``i-2`` and ``i-3`` from its least significant bit up.
With ``L`` < 6 it codes one stream of all literals, else four streams,
and it closes each stream. The last close carries ``last``.

.. table:: ``zfa_lane_sequence``

   ==================== ====== ======= =========================================================
   Port                 Dir    Width   Function
   ==================== ====== ======= =========================================================
   ``start``            in     1       Code one sequence section
   ``sequences``        in     10      ``S``, 1 to 512 (0 is never started)
   ``seq_req``          out    1       Sequence row read request
   ``seq_row``          out    7       Row 0 to 127 of the sequence region
   ``seq_gnt``          in     1       Request taken
   ``seq_rvalid``       in     1       Row data valid
   ``seq_data``         in     256     Row data, four sequences
   ``pk_*``             out/in         Packer field port, as above
   ``done``             out    1       Bitstream closed
   ==================== ====== ======= =========================================================

The unit reads sequences last first and codes one a cycle. The FSE state
update closes in one cycle. The first field holds the last sequence's
extra bits, each later one a sequence's state bits and extra bits, and
the final one the three states, with ``close`` and ``last``.

.. table:: ``zfa_lane_table``

   ==================== ====== ======= =========================================================
   Port                 Dir    Width   Function
   ==================== ====== ======= =========================================================
   ``len_valid``        in     1       A code-length beat
   ``len_half``         in     1       0 for symbols 0 to 127, 1 for 128 to 255
   ``len_data``         in     512     The beat
   ``table_sel``        in     1       Half to build (the half not in use for coding)
   ``busy``             out    1       Building
   ``done``             out    1       One-cycle pulse when the table is written
   ``tbl_wen``          out    1       Write enable, to all four copies
   ``tbl_waddr``        out    7       ``{table_sel, symbol[7:2]}``
   ``tbl_wdata``        out    64      Four entries
   ``tbl_wmask``        out    64      Write mask
   ==================== ====== ======= =========================================================

``zfa_lane_ingress``, ``zfa_lane_control`` and ``zfa_lane_drain`` connect
these units to the banks, the output memory and the lane's ports.

5. Top microarchitecture
========================

The top's units follow the data from the ingress pins to the egress pins.

.. table:: Top units

   =================== ===================================================================
   Unit                Function
   =================== ===================================================================
   ``zfa_ingress``     Two-entry skid buffer at the pins, lane decode, credits, block-order queue
   ``zfa_broadcast``   Spine stage and one lane stage for each lane
   ``zfa_drain``       Follows the block-order queue and selects the lane that owns the next block
   ``zfa_framer``      Frame header, block headers, checksum word, content-size sum
   ``zfa_aligner``     Packs pieces of 1 to 64 bytes into 64-byte beats
   ``zfa_egress``      Output register slice at the pins
   ``zfa_patch``       Queue of four content-size reports, released by the frame's end
   ``zfa_regs``        APB slave, ``ID``, and the handshake to the core registers
   =================== ===================================================================

5.1 Ingress and credits
-----------------------

The skid buffer takes a beat on every edge where ``in_tvalid`` and
``in_tready`` are high. ``in_tready`` comes from a register, so the cluster
sees no combinational path from its valid to the ready. The head beat goes
to its lane when the top holds a credit for that lane. A descriptor also
needs a free entry in the block-order queue. A beat of a reserved kind or
for an absent lane is dropped and sets ``ERROR.BEAT``. Each lane starts
with four credits, loses one for every beat sent and gets one back for
every ``in_credit`` pulse.

5.2 Block order
---------------

The block-order queue keeps one entry for each descriptor that has been
sent to a lane and whose block has not yet left. An entry holds the lane,
the frame number, the first and last flags, the block's content size and
the low 32 bits of the XXH64, 66 bits in all. A lane can hold four blocks
at once (one coded block in its output memory, one in each bank, and the
start of the next in its input buffer), so the queue needs at least
LANES x 4 entries. It has 32, which covers every supported lane count.
The depth must be a power of two, because the write pointer wraps by
overflow.

The ingress serves beats strictly in arrival order, so a beat that waits
for a credit holds every beat behind it. This cannot deadlock while the
cluster keeps rule 6 of the interface specification, section 3.6. Number
the blocks in descriptor order. Block b then goes to lane b mod LANES, and
once the descriptor of block b has been sent, every block up to b - LANES
has been sent whole. A beat of block b that waits at the head needs room
in its lane's input buffer. That room appears when the lane's other bank is
free, which needs the coding of block b - 2 x LANES to end. That coding
needs the drain of block b - 3 x LANES, and that drain needs only the
drains of older blocks. Every block on this chain is complete, so each one
is coded and drained as long as the egress and the patch channel accept,
and the head beat is eventually taken. A descriptor that waits for a queue
entry is covered in the same way. With the queue full, the oldest entry
belongs to a block 31 blocks older than the newest, more than LANES x 4 - 1,
so that block is complete and will drain.

Without rule 6 a lane could be given a newer block while an older block on
another lane still waits for beats that stand behind the head of the
ingress, and neither would move. The random and burst runs of the
testbench exercise the order rule.

5.3 Broadcast
-------------

A beat reaches its lane through two register stages. The spine stage
stands at the north edge of the spine, below the beat's pins. The lane
stage keeps one copy of the beat for each lane, at that lane's port edge. Lanes 0 to 2 form the north row and lanes 3 to 5 the south row, each
from west to east. Only the addressed lane sees ``in_tvalid``, and every
lane sees the data.

5.4 Drain and framing
---------------------

The drain takes the head entry of the block-order queue and waits for that
lane's ``stat_valid``. The framer then writes the frame header if the
block is its frame's first, and the 3-byte block header from ``stat_size``
and the descriptor's last flag. The drain passes the lane's chunks, 32
bytes each but the block's last. After a frame's last block the framer
appends the checksum word. It also sums the ``size`` fields of the frame's
descriptors into a 64-bit content size as the blocks leave. A lane is started again only after
its ``stat_valid`` has been seen low, so a block's stale status is never
taken for the next.

5.5 Aligner and egress
----------------------

The aligner takes one piece of 1 to 64 bytes a cycle and packs the pieces
into 64-byte beats. A frame's last beat may be partly filled, and the next
frame starts in a new beat. The egress register slice at the pins holds
the beat until ``out_tready``. The framer sends the frame header and the
frame's first block header as one 17-byte piece, and every later block
header and the checksum word as a piece of its own. Each piece takes a
cycle of its own at the aligner.

5.6 Content-size patch
----------------------

The report of a frame is queued only after the beat that carries its
``out_tlast`` has been accepted at the pins. The report then never
overtakes the frame header that it corrects, whatever the backpressure on
the egress. The framer's reports wait in a queue of their own until the
frame's end, which the egress registers one cycle after the acceptance.
The report queue holds four reports and sends them in frame order. While
it is full, the egress holds back the next frame's last beat.

``out_tready`` and ``patch_ready`` arrive late in the cycle, so each
reaches only a register. The frame end is registered at the egress before
the report queue and the frame counter see it. A taken report leaves the
queue on the next edge, and ``patch_valid`` is low for that one cycle so
that the report is not taken twice. The queue therefore counts as full
with three reports while a fourth frame end is on its way from the pins.

5.7 Registers
-------------

``zfa_regs`` is an APB4 slave in the ``apb_pclk`` domain. ``ID`` lives in
that domain, and the other registers live in the core domain. A core
register access uses a toggle handshake. The APB side holds the register
select, the write byte and its strobe stable and toggles a request level.
The core samples the request through a two-stage synchronizer, serves the
access on the next edge, captures read data in a holding register and
copies the request into its acknowledge level. The APB side samples the
acknowledge through its own synchronizer and completes the access when
the acknowledge equals the request. Select and data are stable whenever
they are sampled, so they cross without synchronizers. The wait states
that result are given in the interface specification, section 6.

Every writable field lies in byte 0, so a write carries only
``apb_pwdata[7:0]`` and ``apb_pstrb[0]`` across. A write to ``ERROR``
clears only the flags written as one, and a flag that the core sets in the
same cycle is kept.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The design has two clocks with no phase relation. Neither is divided,
generated or sent out, and gated clocks come only from ``zfa_clock_gate``.

.. table:: Clocks

   ============== ========== ========== ==========================================================
   Clock          Function   Shift      Drives
   ============== ========== ========== ==========================================================
   ``clk``        1.000 ns   10.0 ns    Lanes, ingress, drain, framing, egress, core registers
   ``apb_pclk``   10.0 ns    10.0 ns    APB slave, ``ID``, APB side of the handshake
   ============== ========== ========== ==========================================================

Setup and hold are checked at the slow corner (SS, 0.63 V, 100 C) and at
the fast corner (FF, 0.77 V, 0 C), with 5% on-chip variation derates on
cells and nets. The memories have a typical view only, which the sign-off
derates by 10%. Power and IR drop are taken at the typical corner (TT,
0.70 V, 25 C).

6.2 Clock-domain crossings
--------------------------

Every crossing is listed below with its scheme.

.. table:: Crossings

   ======================================= ============ ============ ==================================================
   Signal                                  From         To           Scheme
   ======================================= ============ ============ ==================================================
   Register request level                  ``apb_pclk`` ``clk``      Two-stage synchronizer (``zfa_sync``)
   Register acknowledge level              ``clk``      ``apb_pclk`` Two-stage synchronizer (``zfa_sync``)
   Address, write data, read data          either       either       Held stable by the handshake, no synchronizer
   ``rst_n``                               pin          ``clk``      Reset synchronizer (``zfa_reset_sync``)
   Core reset, synchronized                ``clk``      ``apb_pclk`` Two-stage synchronizer (``zfa_sync``)
   ``apb_presetn``                         pin          ``apb_pclk`` Reset synchronizer (``zfa_reset_sync``)
   ======================================= ============ ============ ==================================================

6.3 Core reset
--------------

A core reset alone clears every lane, the credit counters, the block-order
queue, the aligner, the patch queue and the core registers, and abandons
every frame in flight. The register domain goes on answering, ``ID``
normally and the core registers with ``apb_pslverr``. What the ports show
is stated in the interface specification, section 1.1.

``rst_n`` enters a reset synchronizer at the centre of the spine. Its two
flip-flops are cleared at once when ``rst_n`` falls and release two
``clk`` edges after it rises. ``in_tready``, ``out_tvalid`` and
``patch_valid`` are ANDed at the pins with ``rst_n`` itself, so they fall
with it and no transfer completes on the next edge. The synchronizer's
output passes a shared register stage in the spine and then one more
register, one for the top's own units and one beside each lane, so the
core's reset asserts on the second ``clk`` edge after ``rst_n`` falls and
releases on the fourth edge after it rises, everywhere on the same edge.
The three handshakes are also ANDed with the synchronizer's output and the
spine stage, so after a pulse of any length they stay low until the
registers behind them have been cleared. ``in_tready`` rises on the fifth
edge, so no beat reaches a lane that is still in reset. Every other
flip-flop that needs a reset has a synchronous one, because ASAP7's scan
flip-flop has none of the asynchronous kind. Each clock gate's enable is
forced on during reset, so that the registers behind it see the reset.

The core answers every register request, in reset too. It serves a request
on the third ``clk`` edge after the first ``apb_pclk`` edge at which
``apb_psel`` and ``apb_penable`` are both high (two synchronizer stages
and the serving edge). If the core's reset is asserted at that edge, which
is the case from the third ``clk`` edge after ``rst_n`` falls to the
fourth edge after it rises, the answer carries ``apb_pslverr``, the read
data are zero and a write is discarded. Otherwise the access completes
normally. An access whose setup phase starts after ``rst_n`` has risen is
sampled at least one ``apb_pclk`` period later, which is ten ``clk``
cycles or more at any ``apb_pclk`` rate up to 100 MHz, so it always
completes normally.

The register port also sees the core reset through a two-stage
synchronizer in the ``apb_pclk`` domain. It uses that copy only where no
answer can come because ``clk`` has stopped in reset. ``clk`` must run
until the core's reset has acted, on the third edge after ``rst_n`` falls,
and may then stop until ``rst_n`` rises. An access that has waited eight
``apb_pclk`` cycles then completes with ``apb_pslverr``, and while such a
request stays unanswered each new core access completes with
``apb_pslverr`` after one wait state. Once the core answers the old
request, accesses proceed as usual. The acknowledge has no reset, so
before ``clk`` has run at all after power-up a core access completes with
``apb_pslverr`` after one or after nine wait states. A ``rst_n`` pulse of
any length that clears the synchronizer resets the whole core, provided
``clk`` runs until the fourth edge after the pulse.

6.4 Register reset
------------------

A register reset alone stops register accesses and leaves the core's
configuration and traffic running, as the interface specification, section
1.2, states.

``apb_presetn`` enters its own reset synchronizer, and ``apb_pready`` is
ANDed with that synchronizer's output. The APB side's request level resets
to zero and its held access is marked empty, so the core answers the
request's change without writing anything. After its reset the APB side
starts a new core request only once the acknowledge equals the request
again.

6.5 Modes
---------

The two modes are listed below. Each level has one constraint file for
each mode.

.. table:: Modes

   ========= ============ ========= =============== ======================================================
   Mode      ``scan_en``  ``clk``   ``apb_pclk``    Paths timed
   ========= ============ ========= =============== ======================================================
   func      0            1.000 ns  10.0 ns         Functional paths, port budgets of sections 7.7 and 11
   shift     1            10.0 ns   10.0 ns         Scan shift paths, 4.0 ns budget on every port
   ========= ============ ========= =============== ======================================================

6.6 Clock gating
----------------

Every clock gate is an ASAP7 ``ICGx*`` cell behind ``zfa_clock_gate``,
with its test enable on ``scan_en``. In a lane, ``zfa_lane_control`` opens
the gates of the table, literal and sequence units from a unit's start
until eight cycles after its last done pulse, so that the unit settles to
idle before its clock stops. In shift mode ``scan_en`` opens every gate.

7. Floorplan
============

7.1 Lane count
--------------

The number of lanes is chosen within 6 to 8 so that the placed design
comes nearest to 190,000 cells. The first synthesis, made at eight lanes,
gave the counts below against the plan's estimates.

.. table:: Cell counts at the first synthesis

   ============================= ========= ========== ============
   Level                         Cells     Registers  Plan
   ============================= ========= ========== ============
   Lane                          40,456    11,772     22,000
   Top's own logic, eight lanes  42,595    13,052     14,000
   ============================= ========= ========== ============

By these counts eight lanes would place about 366,000 cells, seven
326,000 and six 285,000. Six is the nearest to 190,000, so ``LANES`` is 6
and the design has 60 SRAMs. The top's wide registers were then put behind
clock gates. The synthesis and placement of run 53 give the counts below,
in which the memories and the lane instances are not counted.

.. table:: Cell counts at six lanes, run 53

   ============================= ============= ================ ============ ========
   Level                         Synthesized   Registers        Placed       Taps
   ============================= ============= ================ ============ ========
   Lane                          49,667        13,283           59,335       2,989
   Top's own logic               33,438        14,264           60,413       9,028
   Six lanes and the top         331,440       93,962           416,423      26,962
   ============================= ============= ================ ============ ========

The planned size is the first synthesis at six lanes, 40,835 cells for a
lane and 29,335 for the top's own logic, or 274,345 for six lanes and the
top. It is a corrected estimate of size and not a sign-off item. Each
level's sign-off cell figure in section 11 stays at twice the plan's
estimate and bounds only the synthesized count. The design is neither
padded nor cut to meet any of these figures.

7.2 Lane outline
----------------

The floorplan script sizes the lane from its synthesized netlist. It adds
the area that the scan swap gives every flip-flop and an estimate of the
taps, one for every 50 um of a row (twice the 25 um tap distance) and one
at each end. Its figures for run 53 are listed below.

.. table:: Lane area at the floorplan, run 53

   ======================= ======================================== =============
   Item                    Arithmetic                               Area (um2)
   ======================= ======================================== =============
   Cells                   49,667 cells of the synthesized netlist  7,569.9
   Scan swap               Flip-flops to their scan twins           968.3
   256x128 memories        6 x 16.72 x 84.00                        8,426.9
   128x64 memories         4 x 8.36 x 33.60                         1,123.6
   Taps                    484 rows x 7 taps x 0.108 x 0.27         98.8
   Total                                                            18,187.5
   ======================= ======================================== =============

Utilization counts cells, taps and memories over the core area, so the core
at 53% is 18,187.5 / 0.53 = 34,316 um2. The die is 2:1 with a margin of
0.54 um on every side, so a core of height H is 2H + 1.08 um wide, and
2H x H + 1.08 H = 34,316 gives H = 130.72 um. Rounded to 484 rows of
0.27 um, the core is 130.68 um high, and 34,316 / 130.68 = 262.60 um
rounds to 4,863 sites of 0.054 um, so the core is 262.602 um wide, which
gives 53.0%. The die is then 263.682 x 131.760 um (34,743 um2). At
placement the cells, taps and memories fill 18,952 um2, or 55.2% of the
core.

7.3 Lane placement
------------------

All the lane's pins lie on its north edge in its own orientation, and the
memories stand along its south edge. The memory pins are all on one edge
of each macro, on M4, so every macro is turned to face its pins toward the
middle of the lane. Bytes 0 to 15 of every memory are at the west end and
bytes 16 to 31 at the east end, so each half of a 256-bit row has the same
path to the coders. The placement of run 53 across the core, from west to
east, is given below in core coordinates.

.. table:: Lane placement across the core, run 53

   ========================================= ========== ================== ===================
   Object                                    Width (um) x (um)             Orientation
   ========================================= ========== ================== ===================
   Bank 0, macro 0 (``u_bank0_mem0``)        16.72      0.00 to 16.72      MY, pins east
   Channel                                   5.00       16.72 to 21.72
   Bank 1, macro 0 (``u_bank1_mem0``)        16.72      21.72 to 38.44     MY, pins east
   Channel                                   5.00       38.44 to 43.44
   Output memory, macro 0 (``u_out_mem0``)   16.72      43.44 to 60.16     MY, pins east
   Coder region, west                        62.78      60.16 to 122.94
   ``u_table0``, ``u_table1``                8.36       122.94 to 131.30   R0, pins west
   ``u_table2``, ``u_table3``                8.36       131.30 to 139.66   MY, pins east
   Coder region, east                        62.78      139.66 to 202.44
   Output memory, macro 1 (``u_out_mem1``)   16.72      202.44 to 219.16   R0, pins west
   Channel                                   5.00       219.16 to 224.16
   Bank 1, macro 1 (``u_bank1_mem1``)        16.72      224.16 to 240.88   R0, pins west
   Channel                                   5.00       240.88 to 245.88
   Bank 0, macro 1 (``u_bank0_mem1``)        16.72      245.88 to 262.60   R0, pins west
   ========================================= ========== ================== ===================

The 256x128 macros stand from the core's south edge to y = 84.04. The table
memories stand back to back at the centre in two stacks of two, 67.20 um
high, with their pins facing the coder regions on either side. A channel
carries only the pin escapes of the macro whose pins face it, 266 signals
on M4 that turn to M5 there, and 5.00 um gives it 104 M5 tracks. The
channels are narrower than the 14 um that a row needs for its own taps, so
they hold no cells. The registers and hold buffers of every memory stand in
the coder regions and above the memories, and the signals of the outer
macros cross the inner ones on M5 and M6, which the macros leave free
because their obstructions reach M4 only. Each macro keeps a halo of
2.5 um.

Above the memories and their halo, 163 full rows (44.0 um) span the lane.
The port registers and the four-beat input buffer gather there beside the
pins. At the placement of run 53 they are about 2,400 flip-flops or
865 um2, a sixth of the northern 20 um of those rows, and the cells and
taps, 9,402 um2, fill 43% of the rows (21,928 um2), which leaves room for
the wide buses between the banks, the coders and the pins.

7.4 Top outline
---------------

The top's outline follows from the lane's. Two rows of three lanes, a
margin of 1.08 um and channels of at least 10 um set the width, and the
2:1 rule sets the height. The lanes stand on the M5 tracks of their pins,
so the lane pitch is rounded up to a multiple of 0.432 um, the least
common multiple of the 0.048 um track and the 0.054 um site, and one track
is added to the core's width for the snap. The outline of run 53 follows
from its lane of 263.682 x 131.760 um as listed below.

.. table:: Top outline, run 53

   ======================= ============================================ ============
   Dimension               Arithmetic                                   Size (um)
   ======================= ============================================ ============
   Lane pitch              263.682 + 10.00, up to 634 x 0.432           273.888
   Channel                 273.888 - 263.682                            10.21
   Core width              2 x 273.888 + 263.682 + 0.048, to a site     811.512
   Die width               811.512 + 2 x 1.08                           813.672
   Die height              813.672 / 2                                  406.836
   North port band                                                      20.00
   Spine                   406.836 - 2 x 1.08 - 20.00 - 2 x 131.76      121.156
   ======================= ============================================ ============

The die is 331,031 um2. The north row is set down onto the row grid, so as
placed the core holds from south to north the south row of lanes
(y = 1.08 to 132.84), the spine (to 253.53, 120.69 um), the north row (to
385.29) and the north port band (to 405.76, 20.47 um). Lane i of the north
row, and lane 3 + i of the south row, starts at x = 1.104 + 273.888 i. The
south row stands in R0 and the north row is mirrored about the x axis
(MX), so the port edge of every lane faces the spine. The lanes take 63%
of the die.

The channels are 10.21 um wide, within the 12 um limit. With a halo of
2.00 um on each side they are narrower than a row with taps needs, so they
hold no cells and carry wires only. The north port band holds the ingress
skid buffer, the egress register slice with its skid buffer, and the
patch outputs, each register beside its pins. Global placement also holds in the
band every cell whose outputs reach only band cells and pins, within four
levels of logic, each at the mean place of what it drives
(``flow/global_place.tcl``). Placed in the spine, such cells made a stream
bit cross the north row of lanes up to four times (run 52). At the
placement of run 53 the band holds 2,289 flip-flops (835 um2, 5% of the
band) among 10,423 cells (1,671 um2, 10%), and 1,597 nets join it to the
spine.

7.5 Spine
---------

The spine's height is set by the outline rather than by its logic, whose
60,413 placed cells take 9,755 um2 of the spine's and the band's
114,550 um2 in run 53. Its horizontal wiring is the real demand. The
wires that cross the middle of the spine, with the drain selector and the
aligner at its centre, are counted below. The middle column's lanes count
half on each side.

.. table:: Horizontal wires at the centre of the spine

   ============================================ ========================== ========
   Bus                                          Arithmetic                 Wires
   ============================================ ========================== ========
   Spine stage beat, to the lanes' copies       512 + 5                    517
   Drain ports of the lanes on one side         3 x 283                    849
   Egress bytes and keep bits of one side       256 + 32 + 2               290
   Total                                                                   1,656
   ============================================ ========================== ========

The M4 and M6 tracks (pitches 0.048 and 0.064 um) give 36.5 horizontal
wires for every micrometre of height. These buses take 1,656 of the 4,400
tracks across the placed spine of run 53, or 38%, within the half that the
plan allowed them. The routed top of run 53 has no global routing overflow
and no router violation. The layout script stops if the spine falls below
60 um.

The ingress and egress buses and the patch channel, 1,184 nets, cross the
north row of lanes between the port band and the spine. The lanes route
only on M1 to M6, so these nets cross on M7, which has 12,360 tracks over
the three lanes, and take about a tenth of them. No repeater can stand
over a lane or in a channel, so each of these nets runs about 145 um from
a register in the port band to a register at the north edge of the spine.
With the platform's M7 values (12.5 ohm and 0.147 fF a micrometre) such a
wire has about 1.8 kohm and 21 fF. At the placement of run 53 one pin of
the top is over the 160 ps transition limit (165.5 ps). Routed, the worst
of these nets read 139.1 ps at SS on the sign-off's extraction, and 17
read over the second stepping's 110 ps (run 36). The global router gets
no capacity on M3 and M5 in the channels between the lanes, so that such
a net takes M7 there too, since 131 um of M3 read 167.6 ps (run 35). That
closure reaches 2 um into the lanes on either side, whose own
obstructions close those layers anyway, since the global routing cells
that straddle a lane's edge had kept their M5 tracks.

Most of such a net's load is coupling to the next M7 run. On the
extraction of run 39 the worst crossing nets carried 27 to 35 fF, of which
20 to 29 fF was coupling to a neighbour at the least spacing, and a net
whose coupling rose from 5.3 to 31.2 fF went from 65.9 to 163.4 ps at its
load. After global routing, every other M7 track over each row of lanes
and its channels is therefore blocked, so that two runs there stand at
least two pitches apart (``flow/route.tcl``). Tracks within 0.072 um of a
supply strap, the deck's spacing to a wide wire, stay open, and so do the
tracks of each clock net's global route and one on either side, since the
clock nets' rule asks twice the spacing. Blocked ahead of global routing
(run 41), the tracks sent the router's congestion passes round the lanes.
In run 53 the worst data pin of the top, on one of these nets, reads
104.8 ps at SS on the sign-off's extraction, and no pin reads over 110 ps
(section 12.5). The global router still counts the blocked tracks as
free.

7.6 Pins
--------

Every wide port of the top lies on its north edge, in the cluster's byte
order. The cluster's south edge lists its pins from west to east as 64 byte
slices, in a list kept in the repository (``flow/cluster_south_edge.txt``).
Slice k holds ``in_tdata[8k+7:8k]``, ``out_tdata[8k+7:8k]`` and
``out_tkeep[k]``, 17 pins, and the control pins of both streams and the
patch channel, 96 pins, stand between slices 31 and 32. The top's pin
script reads the list and spreads the pins in its order over the north
edge on M5, at a pitch of 0.624 um and at least 10 um clear of each
corner. The APB group, with ``apb_pclk`` and ``apb_presetn``, lies on M4
on the west edge at a pitch of 1.344 um, level with the spine, and
``zfa_regs`` stands at the west end of the spine. ``clk`` stands in the
middle of the APB group. The scan pins, with ``rst_n`` and ``scan_en`` in
their middle, lie on M4 on the east edge at a pitch of 0.48 um, level with
the spine. No pin stands on the south edge, which lies under the south
row of lanes, where no buffer can stand near a pin. The first routed top,
with its clock, reset and scan pins there, read 115 ps of slew at the
``clk`` pin against 80 ps and up to 358 ps at the scan outputs.

The pins of each edge are counted below.

.. table:: Top pins by edge

   ========= ======= ===================================================================
   Edge      Pins    Ports
   ========= ======= ===================================================================
   North     1,184   ``in_*`` 523, ``out_*`` 579, ``patch_*`` 82
   West      88      ``apb_*``, ``apb_pclk``, ``apb_presetn``, ``clk``
   South     0
   East      226     ``rst_n``, ``scan_en``, ``scan_in`` 112, ``scan_out`` 112
   ========= ======= ===================================================================

A lane has all its 836 pins on M5 along its north edge, at least 5 um
clear of each corner, at a pitch of 0.288 um (one in six tracks). Ingress
byte k runs from west to east as at the top, drain byte j follows ingress
byte 2j + 1, and the control, reset and scan pins stand in the middle with
``clk`` at the centre.

7.7 Lane port budgets
---------------------

Every lane port is driven or taken by a register of the top's spine: the
broadcast's lane stage (``copy_data``), the drain's row
stage (``north_chunk``, ``south_chunk``) and the credit, ready and status
registers of each lane. A path between such a register and a lane register
has 970 ps, the 1,000 ps period less the 30 ps setup uncertainty. The top
is given 600 ps of it in each direction, and the lane keeps the other
370 ps.

The top's share covers the spine register's clock-to-output (about 70 ps
at the slow corner), the wire from the spine to the lane's pin and the skew
between the top's registers and the lane's. The broadcast's copy for a
lane stands at that lane's port edge, so its wire to the pins is short.
The drain's row register takes the three lanes of its row, whose pins for
one bit lie a lane pitch (274 um) apart. Repeated wire took about 0.9 ps/um
at placement, which makes about 250 ps. With 60 ps for the skew between
the levels the top needs about 380 ps, and 600 ps leaves room for where
the register can stand and for the router's detours.

The lane's 370 ps cover its port buffer, the short wire to its port
register in the north band and that register's setup, or the register's
clock-to-output on the way out. At the lane's placement in run 53 the
worst of these took 328 ps from ``rst_n``, 262 ps from ``out_tready``,
242 ps from ``in_tvalid`` and 73 ps from ``in_tdata``, and 246 ps from the
clock to the worst output (``stat_valid``). The lane's budgets are listed
below. They count from the mean clock arrival at the lane's port
registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load at every
port as at the top.

.. table:: Lane port budgets

   ===================================================================== ===== =============
   Ports                                                                 Mode  Delay outside
   ===================================================================== ===== =============
   Inputs: ``in_*``, ``out_tready``, ``rst_n``, ``scan_en``, ``scan_in`` func  600 ps
   Outputs: ``in_credit``, ``out_*``, ``stat_*``, ``scan_out``           func  600 ps
   Every port                                                            shift 4.0 ns
   ===================================================================== ===== =============

The broadcast first had one row register for each row of lanes. At the
top's placement it reached the farthest lane pin of its row in 824 ps
against its 600 ps share, and at the first global route of the top it
missed setup by 65 ps. It now keeps a copy of the beat for each lane at
the lane's port edge, which costs 2,064 registers. In flat timing of the
routed levels of run 53 the worst path across a lane port has 42.5 ps of
setup slack at the slow corner.

7.8 Clock tree
--------------

Each level's tree is built by the layout tool with LVT buffers, a
``BUFx16f`` root, a slew aim of 45 ps and a skew limit of 40 ps, with the
clock wires estimated on M5. A ``BUFx4`` stands at each level's ``clk``
pin, so that the port drives one small input. The top's ``clk`` pin lies
in the middle of the west edge, level with the spine. The top keeps the
six lanes on its tree. The tree builder balances each lane's clock pin by
the latest register in the lane's view (``max_clock_tree_path``, 339 ps
at the slow corner in run 53), but the lane's earliest register sees the
clock at 232 ps. Balanced so, the lanes' registers saw the clock 43.7 ps
(SS) and 22.2 ps (FF) before the top's on the mean (run 30), which cost
flat timing 10.3 ps of input hold. After the tree, each lane's clock pin
therefore takes clock buffers, one at a time, until the middle of its
view's earliest and latest insertion meets the top registers' mean
arrival as closely as one buffer allows at both corners
(``flow/block_clock.tcl``). An RVT ``BUFx4`` adds about 31 ps at SS and
16 ps at FF. The target is 10 ps at both corners, checked by ``make
targets``. In run 33 each lane took one buffer and met it within 6.0 ps.
In run 36, with the grid of section 8.1 and the channels closed to M3 and
M5, the lanes stood 41 to 55 ps ahead at SS after the tree,
``g_lane[0]`` and ``g_lane[1]`` took one buffer and the other four two,
and the lanes ended from -11.9 to +19.0 ps at SS after routing. One RVT
``BUFx4`` is too coarse a step for 10 ps, and a chain that chose among
RVT, LVT and SLVT buffers at the tree stage changed the placement enough
that the layout did not route (run 38).

The chains are therefore trimmed on the routed layout, at the start of
the post-route repair (``flow/clock_trim.tcl``). The RVT, LVT and SLVT
``BUFx4`` share one footprint and one set of pins, so a chain buffer can
change its threshold without a change to the placement or the wires.
Each chain takes the combination of thresholds that brings its lane
nearest the top's registers at both corners on the flow's extraction. A
lane still early by more than 5 ps takes one more buffer at its pin, and
the combination is chosen again. The post-route repair then repairs setup
and hold on the trimmed clocks. The arrivals of run 53 are listed below.

.. table:: Lane registers' mean clock arrival against the top's, run 53

   ============== ============= ============= ============================= ==================
   Lane           Slow corner   Fast corner   Chain, pin first              Place
   ============== ============= ============= ============================= ==================
   ``g_lane[0]``  -5.1 ps       +3.3 ps       RVT, RVT                      North row, west
   ``g_lane[1]``  +0.4 ps       +2.1 ps       RVT, RVT                      North row, middle
   ``g_lane[2]``  -3.6 ps       +1.6 ps       LVT, RVT                      North row, east
   ``g_lane[3]``  -5.8 ps       +2.7 ps       RVT, RVT                      South row, west
   ``g_lane[4]``  +0.4 ps       +2.2 ps       RVT, RVT                      South row, middle
   ``g_lane[5]``  -2.7 ps       +3.3 ps       LVT, LVT                      South row, east
   ============== ============= ============= ============================= ==================

A lane's mean is its pin's arrival plus the middle of its view's insertion
delay. The top registers' mean is 750.5 ps at SS and 458.8 ps at FF, and
the lanes' pins see the clock at 431 to 437 ps (SS) and 269 to 270 ps
(FF), early edge. Flat timing passes in both modes at both corners
without an allowance (setup +27.8 ps, hold +7.8 ps in functional mode).

The port band's registers are fed across the north row of lanes. Before
the band's placement region was removed, the tree builder could not place
a buffer in the band, and the band's clock leaves ran 140 um from the top
row of the spine with up to 400 ps of slew.

Inside a lane the memories are clocked from the register tree. Their clock
pins are taken off the clock before the tree is built, because the tree
builder would give them a tree of their own, and each then joins the
nearest leaf of the ungated tree through a ``BUFx12f`` beside its pin,
with a second one halfway where the leaf is over 50 um away. The plan
had counted 50 ps of hold at each of the 1,404 memory inputs, which could
have taken seven tenths of the lane's budget for hold cells. The routed
lane of run 53 has hold cells on 5.99% of its cell area, counted by master
and with all kinds of paths included.

8. Power grid
=============

8.1 Grid
--------

The supplies are ``VDD`` and ``VSS``. The lane's grid ends in M6 straps,
which are its supply pins. The top's grid carries M7, M8 and M9 straps over
the whole die, lanes included, and joins every pair of adjacent layers
wherever two straps of one supply cross. The layers are listed below.

.. table:: Power grid by layer

   ======= ========== ============================================================================
   Layer   Direction  Use
   ======= ========== ============================================================================
   M1, M2  rails      Follow-pin rails, 0.018 um wide, on every row of both levels
   M4      horizontal Supply bars of the memories, joined from the M5 straps
   M5      vertical   Straps 0.120 um wide at a 5.4 um pitch, in the lane and the top's own rows
   M6      horizontal Straps 0.288 um wide at a 5.4 um pitch. In the lane they are its supply pins
   M7      vertical   Top only. Straps 0.288 um wide, one of each supply every 2.7 um
   M8      horizontal Top only. Straps 2.0 um wide, one of each supply every 6.0 um
   M9      vertical   Top only. Straps 2.0 um wide, one of each supply every 6.0 um; the bump straps
   ======= ========== ============================================================================

The supply bumps are 16 um pads. Their sites stand 20 um apart along a row
and alternate between the supplies, and each row is shifted by one site
against the last, so that each supply's bumps lie 40 um apart both ways.
A bump lands on every M9 strap of its supply that lies wholly under it,
which is two or three straps. The die of run 53 has 200 ``VDD`` and 200
``VSS`` bumps, and the top's sign-off feeds the grid at three points on
each of those straps (``flow/bumps.py``).

The deck sets the widths and spacings. M7 may be at most 0.64 um wide and
not an even multiple of 32 nm. Its straps are 0.288 um (9 x 32 nm), as wide
as the lane's M6 straps: 0.544 um straps (17 x 32 nm) drop 2 mV less (table
below) but take 20 of every 42 M7 tracks, and the routed top of run 33
left two data pins over 110 ps, since its post-route slew round could not
widen nets on M7 between them (``REPAIR_WIDE_LAYERS``); run 34, with the
narrow straps, widened on M4 to M7 and left none.
V6 cuts must stand 45 nm apart: the wide-strap via rule of the kit puts
0.288 um bars 34 nm apart, so the M6-to-M7 vias are arrays of 32 nm square
cuts at a 78 nm pitch, 28 cuts at each crossing of an M7 strap with a lane
strap. M8 and M9 may be at most 2.0 um wide, and two wide straps must stand
1.0 um apart, so the densest mesh is 2.0 um straps at a 6.0 um pitch for
each supply, which covers two thirds of each layer.

8.2 IR drop
-----------

Static IR drop is limited to 3% of the supply on each rail, and the limit
is shared between the levels, since their drops add. The split is given
below at the typical supply of 0.70 V.

.. table:: IR drop budget

   ======= ======== ========= ===============================================================
   Level   Share    Drop      Measured from
   ======= ======== ========= ===============================================================
   Lane    1.0%     7.0 mV    The lane's M6 supply pins to every cell and memory pin
   Top     2.0%     14.0 mV   The bumps to every top cell and to the lanes' supply pins
   Total   3.0%     21.0 mV
   ======= ======== ========= ===============================================================

The memories count at 2.0 mW for each ``fakeram_256x128`` and 0.8 mW for
each ``fakeregfile_128x64``. On the sustained workload at the typical
corner a lane takes 70.0 mW, or 100.0 mA from each rail, and the top's
own cells 37.8 mW, 457.7 mW in all (sign-off of run 53). Each supply's
bumps therefore carry 3.3 mA on average and 4.6 mA over a lane.

The top's sign-off takes each lane's current at its supply pins along the
lane's middle, about 4 mA at each of the 25 M6 straps of a supply, since
it sees the lane as one cell. That is the grid's binding case. From such
a point the current runs along the lane's M6 strap (0.288 um wide, 1.32
ohm/um) to the nearest M7 strap of its supply on either side, down 28 V6
cuts (0.29 ohm), and then through the M7, M8 and M9 straps to the bumps.
The M6 run alone costs 4 mA x 1.32 ohm/um x P/4 for an M7 pitch P, which
is 7.1 mV at 5.4 um, half the top's share, and 3.6 mV at 2.7 um. Each M8
and M9 strap of 2.0 um at a 6.0 um pitch gives 0.401 x 6.0 / 2.0 = 1.2 ohm
a square to each supply on each layer, against 5.0 ohm a square for the
1.6 um straps at 20 um of run 30.

The grid was sized with the static drop solver on the top's floorplan of
runs 30 to 34 (``flow/ir_estimate.tcl``), each lane at 68.24 mW (sign-off
of run 30), fed at the bump points. The results are listed below.

.. table:: Worst drop at the lanes' supply pins, estimate at the floorplan

   =============================================== ========== ==========
   M7 pitch, M8 and M9 straps                      VDD        VSS
   =============================================== ========== ==========
   No M7 straps, 1.6 um at 20 um (run 30, signed)  46.3 mV    44.6 mV
   5.4 um, 1.6 um at 10 um                         14.0 mV    19.1 mV
   5.4 um, 2.0 um at 6.0 um                        9.0 mV     12.6 mV
   2.7 um (0.544 um), 2.0 um at 6.0 um (run 33)    8.3 mV     8.3 mV
   2.7 um (0.288 um), 2.0 um at 6.0 um (run 34)    10.3 mV    10.4 mV
   =============================================== ========== ==========

The first row is the sign-off's reading of run 30. At a 5.4 um M7 pitch the
drop depends on where the lane's middle falls between two M7 straps of a
supply, by up to 7 mV between the supplies and the lanes; at 2.7 um the six
lanes read 5.9 to 8.3 mV with 0.544 um straps. The last row is the grid
of section 8.1, which left 3.6 mV of the top's share for its own cells and
the routed layout. The sign-off of run 53 reads the drops listed below.

.. table:: Static drop at sign-off, run 53

   ======= ========= ==================== ====================
   Level   Share     VDD                  VSS
   ======= ========= ==================== ====================
   Lane    7.0 mV    3.98 mV (0.57%)      3.98 mV (0.57%)
   Top     14.0 mV   10.41 mV (1.49%)     9.66 mV (1.38%)
   Total   21.0 mV   14.39 mV (2.06%)     13.64 mV (1.95%)
   ======= ========= ==================== ====================

The M7 straps take 11 of the 42 M7 tracks in every 2.7 um. Over the north
row of lanes, 791 um wide, that leaves about 9,100 tracks for the 1,184
nets that cross it (section 7.6), and M7 carries 13% of the top's demand
at the global route of run 53.

9. Test
=======

The design has full scan. Every flip-flop but the reset and data
synchronizers is a scan flip-flop on a chain. No chain crosses a level or
a clock domain, so no lock-up latch is needed. Chains are stitched by
location after the first global placement and hold at most 1,000
flip-flops each. Each level has sixteen chains, because the first
synthesis gave about twice the flip-flops of the plan's estimate and eight
chains a level would have held up to 1,734. The chains at placement in
run 53 are listed below.

.. table:: Scan chains, run 53

   ======= ======== ============ ================================ =============================
   Level   Chains   Domain       ``scan_in`` bits at the top      Flip-flops at placement
   ======= ======== ============ ================================ =============================
   Lane i  16       ``clk``      ``16i+15:16i``                   13,283, at most 831 a chain
   Top     15       ``clk``      ``16 LANES+14 : 16 LANES``       14,200, at most 947 a chain
   Top     1        ``apb_pclk`` ``16 LANES+15``                  54
   ======= ======== ============ ================================ =============================

In shift mode ``scan_en`` opens every clock gate. The memories are not
covered by scan, and the block has no memory self-test. ``make signoff``
runs the project's shift simulation on the routed netlist of each level of
both steppings, the netlists of the hand-off. It passes a pattern through
every chain, with each lane at the top replaced by one flip-flop a chain,
and requires each chain to keep its length and its flip-flops' stitched
order. Every chain of run 53's four netlists passed it, in ``make
scan-final-a0`` and ``make scan-final-b0``.

10. Throughput
==============

10.1 Derivation
---------------

A lane codes a block of L literals and S sequences in C cycles, which is
max(L/4, S) + 64 for compressed literals and max(L/32, S) + 64 for raw
ones. It drains a body of B bytes in D = ceil(B/32) + 1 cycles, at 32
bytes a cycle from its output memory plus the cycle of the block header
piece. This holds for a block that has filled its drain queue while it
waited for its turn (section 3.5). A block whose turn comes as it finishes
coding can take one or two cycles more. A frame adds the cycle of its
checksum piece, and one more when that piece crosses a beat boundary at
the aligner. The testbench's drain_cycles test, run at the end of the stall
run, drains rounds of one-block frames back to back and holds each frame
to ceil(B/32) + 2 cycles, with the aligner's cycle added where it falls.
Blocks leave in order and one lane drains at a time, so a round of one
block for every lane keeps the drain busy for LANES x D cycles. A lane
codes its next block only after its last one has drained, so its own period
is at least C + D. A round therefore takes max(LANES x D, C + D) cycles. The
ingress adds a third bound, LANES x N cycles for N beats a block, because
it takes one beat a cycle. A round moves LANES x 4,096 bytes of content, so
each lane sustains 4,096 / round bytes a cycle.

Eight bytes a cycle for each lane needs a round of at most 512 cycles. At
six lanes that is D of at most 85 cycles, a body of at most 2,688 bytes,
and C + D of at most 512 cycles.

10.2 Sustained workload
-----------------------

The sustained workload has 4 KB blocks with literals at 34% of the content,
sequences of 16 bytes on average and literals of about 6 bits of entropy.
The incompressible case is the same with uniformly random literals, which
the cluster sends raw. Each case is six frames of 16 blocks. The estimates
below are means over the 96 blocks of each case as the reference model
codes them. The measured rates were taken at commit 01b0c5b, at six lanes
from the testbench's workload and incompressible runs and at eight lanes
from the same cases run by ``tests/run_lanes.sh 8``. Each is taken in
steady state from the end of the first frame to the end of the last.

.. table:: Rate at six lanes

   ================================= =========== ================
   Figure                            Workload    Incompressible
   ================================= =========== ================
   Literals L                        1,403       1,394
   Sequences S                       254         256
   Body B (bytes)                    1,850       2,146
   C                                 415         320
   D = ceil(B/32) + 1                59.3        68.6
   6 x D                             356         411
   C + D                             474         388
   6 x N (ingress beats)             352         334
   Round (cycles)                    474         411
   Estimated rate (bytes a cycle)    51.8        59.8
   Measured rate (bytes a cycle)     52.2        59.8
   Measured per lane                 8.70        9.97
   ================================= =========== ================

Under the sustained workload the lane's own period C + D sets the round,
and the measured rate is within 1% of the estimate. Raw literals are
copied at 32 bytes a cycle, so the incompressible case codes faster and is
not the slow one at six lanes, although its longer bodies make the drain
the bound. Its measured rate equals the estimate. Both cases meet 8 bytes
a cycle for each lane.

The rates at eight lanes are given in the table below.

.. table:: Rate at eight lanes

   ================================= =========== ================
   Figure                            Workload    Incompressible
   ================================= =========== ================
   8 x D                             474         548
   C + D                             474         388
   8 x N (ingress beats)             469         445
   Round (cycles)                    474         548
   Estimated rate (bytes a cycle)    69.1        59.8
   Measured rate (bytes a cycle)     64.3        59.9
   Measured per lane                 8.04        7.49
   ================================= =========== ================

The workload meets 64 bytes a cycle. Its drain and its lanes' own period
bound the round equally, and the measured rate is 7% below the estimate
from the means. Over the 80 blocks of the measured window the drain sent
every block in its D cycles, 9 cycles more in all, and stood idle for 347
cycles in eight gaps while the next block in order was still loading or
coding. A lane's period from one drain to the next averaged 507 cycles,
with coding times from 328 to 573 cycles and on average 58 cycles of
waiting for its turn. With the bounds equal, a late block leaves the drain
idle and delays every block behind it, and the loss is not made up.

The 32-byte drain stays the egress ceiling. The incompressible case needs
8 x D cycles a round and reaches 59.9 bytes a cycle or 7.5 a lane, below
the target. A second drain path, which would read the next block in order
into a prefetch buffer at the top while the present block drains, would
lift that limit. It is not built, so eight lanes miss the target for
incompressible literals.

11. Sign-off targets
====================

The targets of both levels are listed below. Each is checked by the
sign-off command or, where the command does not measure it, by a script of
the project's own.

.. table:: Sign-off targets

   ===================================== ================================================================ ===========
   Target                                Value                                                            Checked by
   ===================================== ================================================================ ===========
   Core clock                            1.000 ns in func, 10.0 ns in shift                               sign-off
   APB clock                             10.0 ns, asynchronous to ``clk``                                 sign-off
   Corners                               Setup and hold at SS and FF, both modes, each level and flat     sign-off, own script (flat)
   On-chip variation                     5% on cells and nets, 10% on typical-only memories               sign-off
   Uncertainty                           Setup 30 ps, hold 5 ps                                           sign-off
   Ingress budgets                       Input 400 ps, ``in_tready`` output 450 ps                        sign-off
   Egress and patch budgets              Output 550 ps, ``out_tready`` and ``patch_ready`` input 500 ps   sign-off
   APB budgets                           4.0 ns in and out                                                sign-off
   Lane port budgets                     600 ps outside the lane, section 7.7                             sign-off
   Shift budgets                         4.0 ns on every port                                             sign-off
   Port registers                        Clock arrival within the sign-off's skew bound of the mean       sign-off
   Max transition                        160 ps on data, 80 ps on clocks                                  sign-off
   Clock pin slew                        60 ps at the typical corner                                      sign-off
   SLVT share                            At most 28% of cells                                             own script
   Hold buffers                          Under 8% of cell area                                            own script
   Lane utilization                      53%                                                              own script
   Lane channels                         At most 12 um                                                    own script
   Routing layers                        Lane M1 to M6, top M1 to M7, power up to M9                      sign-off
   Static IR drop                        Lane 1.0%, top 2.0%, 3.0% per rail in all                        sign-off
   Memory power                          2.0 mW a 256x128, 0.8 mW a 128x64                                sign-off
   Synthesized size                      At most 1.5 x the sign-off cell figure, 44,000 lane, 28,000 top   sign-off
   Scan chains                           At most 1,000 flip-flops, shift simulation through every chain   own script
   Reset state                           No control output unknown after reset, four-state simulation     own script
   Throughput                            At least 8 bytes a cycle for each lane on the sustained workload sign-off
   ===================================== ================================================================ ===========

The port budgets count from the mean clock arrival at the port registers.

Both levels are routed to GDS. The results against each target, with
the runs that gave them, are kept with the layout runs and summarized in
the project's status. The top's data transition is held by the nets that
cross the north row of lanes (section 7.5).

12. Second stepping
===================

The second stepping (B0) is an engineering change on each level's routed
first-stepping (A0) database. Its RTL, netlist function, floorplan, clock
trees and power grid are those of A0. The foundry's revised guidance
tightens two limits, and the change repairs hold and transition to them
with the fewest cells that it can.

12.1 Targets
------------

Every target of section 11 holds for B0, with the changes listed below.

.. table:: Targets that change in B0

   =========================== ============ ============
   Target                      A0           B0
   =========================== ============ ============
   Hold uncertainty            5 ps         10 ps
   Max transition, data        160 ps       110 ps
   Max transition, clocks      80 ps        80 ps
   Setup uncertainty (SS)      30 ps        30 ps
   =========================== ============ ============

The B0 constraints are those of A0 with these two values set over them,
in both modes. The lane's inputs are therefore still driven by a
``BUFx2_ASAP7_75t_R`` and its outputs load 4 fF, and no input transition
of its own is set. The transition at the lanes' pins in the top is held to
110 ps by the top's own limit and is timed through the lane's netlist by
flat timing.

12.2 What stays in place
------------------------

The clock trees (their cells, places and sinks), the memories and the
lanes, the pins with their shapes and order, the power grid and the die
and core outlines are those of the A0 database. The supply layers that
carry no signal keep every shape, which is M8 and M9 at the top. The lane
routes signals up to M6, where its supply straps also stand, so no lane
layer is frozen whole.

The change itself is limited as follows.

.. table:: Change limits of B0

   ================================= ======================================================
   Limit                             Value
   ================================= ======================================================
   Instances added, resized or moved At most 5% of the A0 level's instances, fill and taps
                                     aside
   Largest move of an A0 instance    10 um
   Setup                             Closed at SS with 30 ps uncertainty
   ================================= ======================================================

The base is every component of the A0 DEF that the change starts from,
except fill and taps. An instance counts once in each class that it falls
in: added (absent from A0), resized (another master, a threshold swap
included) and moved (another origin). One that is both resized and moved
therefore counts twice. Removed instances are listed but not counted. An
added instance has no start position, so the move limit applies to A0
instances alone. Displaced neighbours, fill put back and orientation are
treated as listed below.

.. table:: Counting of B0 changes

   =============================== ==============================================
   Change                          Counted as
   =============================== ==============================================
   New cell from any repair        Added
   A0 cell on another master       Resized
   A0 cell displaced by legalizer  Moved, and its distance taken for the limit
   Fill taken out and put back     Not counted
   Orientation alone               Not counted (not compared)
   =============================== ==============================================

Both limits are judged by ``checks/eco_check.py`` against the A0 DEF
(``make b0-check-lane``, ``make b0-check-top``), whose base holds the
macros. The lane of run 53 has 74,599 instances by that count, 10 of them
memories, and the top 83,677, six of them lanes. The sign-off goals of B0
leave the macros out and are 3,119 in the lane, 5% of run 35's 62,398,
and 4,133 at the top, 5% of run 39's 82,664. They are tighter than 5% of
run 53's counts without the macros (3,729 of 74,589 and 4,183 of
83,671).

12.3 Method
-----------

Each level is changed on a copy of its A0 database, netlist, DEF and SPEF,
in rounds. The A0 results stay as they are. Before the first round the A0
DEF is extracted with OpenRCX, as the sign-off extracts it, with the
platform's cut resistances. A round has the following steps.

1. The extraction is read at the slow and the fast corner (the kit has one
   set of RC rules), with the functional B0 constraints.
2. Every clock net, buffer, gate and sink is held untouchable through
   repair and legalization.
3. Transition is repaired to 100 ps, 10 ps under the limit, by buffering
   and sizing, with the scan enable's tree included. Nets still over it,
   which repair cannot buffer (the top's wires over the lanes), keep their
   width and get three times the spacing from M4 up, to M6 at the top,
   where a wire between two blocked M7 tracks (section 7.5) cannot have
   it.
4. Hold is repaired to 3 ps over the 10 ps uncertainty, at whichever corner
   is worse, with delay cells on the ends that miss that margin alone. No
   placed cell is moved. Setup is repaired, again moving no cell, only if
   the hold repair took it below zero.
5. Every unchanged instance is locked. The fill within 8 um of a new or
   resized instance is taken out, and the rest is locked. Only the new and
   resized instances are legalized, by 7 um in x and in y at most.
6. The wires of every net whose pins or instances changed, and of every net
   given the wider spacing, are removed, and those nets are routed again by
   incremental global and detailed routing.
7. The fill taken out goes back where the changed instances leave it room,
   the gaps are filled, the supply pins are connected and the placement is
   checked.
8. The database, DEF, netlist and SPEF are written.
9. The new DEF is extracted with OpenRCX, and setup, hold and transition
   are read on it.

A round that leaves more pins over 110 ps, a worst pin over 110 ps that is
worse than at its start, more hold ends under zero, or setup under zero
is taken back: its start, A0 or the last round kept, is the result again
(``eco/b0.py``). On run 43 the first round had taken the worst pin from
111.2 to 143.6 ps, since the reroute put a long run between two others. A
second round runs on the last extraction when a pin is still over 100 ps
or a hold end under 3 ps, and two rounds at most are run. The changes are
counted against the A0 DEF, not the last round's. The GDS is then
written, and for the lane its abstract and one Liberty view for each
corner, each corner in a session of its own.

The legalizer can go past its 7 um bound with a warning only (12.83 um in
a trial on the top of run 30), so the move limit is judged afterwards. The
router did not keep the wider spacing in the top's trials, and wrote those
nets at the least width and the default spacing.

12.4 Order
----------

The lane is changed first and signed off with the B0 limits. Its B0 views
then stand in for the lane at the top, whose change is timed against them,
since the lane's clock-to-output and port hold checks set the top's hold
at the lane ports. The lane's round times its ports against its own
constraints only, so a miss at one placement is repaired in the top. A
fix inside the lane is copied into all six.

12.5 Starting point
-------------------

The A0 builds stand as follows against the B0 limits, each on OpenRCX's
extraction as the first B0 round reads it. Both levels are those of
run 53, whose top has the grid of section 8.1, a trimmed delay chain at
each lane's clock pin (section 7.8), every other M7 track over the lanes
blocked (section 7.5) and the port band's own logic in the band
(section 7.4).

.. table:: A0 against the B0 limits, run 53

   ===================================== ========================== ==========================
   Figure                                Lane                       Top
   ===================================== ========================== ==========================
   Hold slack at FF, 10 ps uncertainty   +12.35 ps                  +4.87 ps
   Worst data transition at SS           99.2 ps                    104.8 ps
   Pins over 110 ps                      0                          0
   Setup slack at SS                     +44.78 ps                  +20.27 ps
   ===================================== ========================== ==========================

Hold meets the B0 uncertainty and transition meets 110 ps at both levels
without repair. The round still repairs to its aim of 100 ps (section
12.3). In run 53 it left the lane unchanged, and at the top it resized
three drivers and widened three nets, which took the four pins over
100 ps to one at 104.2 ps (``rebuffer11215/A``) and left setup and hold
as they were. On run 39, before the M7 tracks were blocked, the top read
139.0 ps with 15 pins over 110 ps. The lane placements' clock arrivals
and the hold left at their ports are listed below.

.. table:: Lane placements at the top, run 53, hold uncertainty 10 ps

   =============== =========== =========== ============ ============ ============ ============
   Placement       Arrival,    Arrival,    Hold into    Hold out of  Hold into    Hold out of
                   SS          FF          lane, FF     lane, FF     lane, SS     lane, SS
   =============== =========== =========== ============ ============ ============ ============
   ``g_lane[0]``   499.6 ps    277.2 ps    +70.4 ps     +75.1 ps     +163.2 ps    +172.0 ps
   ``g_lane[1]``   503.5 ps    275.4 ps    +79.6 ps     +24.2 ps     +186.4 ps    +70.5 ps
   ``g_lane[2]``   497.7 ps    273.8 ps    +71.6 ps     +133.9 ps    +159.4 ps    +282.2 ps
   ``g_lane[3]``   499.0 ps    276.7 ps    +69.5 ps     +110.8 ps    +164.4 ps    +232.7 ps
   ``g_lane[4]``   503.7 ps    275.6 ps    +69.5 ps     +19.2 ps     +168.8 ps    +64.3 ps
   ``g_lane[5]``   498.7 ps    275.5 ps    +65.0 ps     +104.7 ps    +151.1 ps    +216.1 ps
   =============== =========== =========== ============ ============ ============ ============

The table gives each placement's clock arrival at its ``clk`` pin, the
latest at SS and the earliest at FF with the derates included, and the
worst hold slack on paths from the top's registers into the lane and from
the lane to the top's registers. The top's netlist is timed in
functional mode on OpenRCX's extraction of its layout as the B0 round
reads it, with the lane's views, so the lane's own part of each path is
that of its timing view (``make b0-port-hold`` with ``PORT_HOLD_SPEF``
set to that extraction). The arrivals spread over 6.0 ps at SS and
3.4 ps at FF, since the trim of section 7.8 evened the chains. The least
slack is on the outputs of ``g_lane[4]`` (+19.2 ps at FF) and
``g_lane[1]`` (+24.2 ps), and every path into a lane keeps more than
60 ps at FF. The top's own worst hold end reads +4.9 ps at FF.

12.6 Checks
-----------

Each B0 level is judged by the checks listed below, all with the B0
constraints.

.. table:: Checks of B0

   ======================== ===================================== ==============================================
   Check                    Run by                                Judges
   ======================== ===================================== ==============================================
   Change limits            ``make b0-check-lane``,               Largest move, changed share, macros in place,
                            ``make b0-check-top``                 supply shapes, worst transition
   Equivalence to A0        ``make equiv-b0-lane``,               B0 netlist against A0 netlist, register by
                            ``make equiv-b0-top``                 register
   Sign-off                 ``signoff/zfa_lane_b0.toml``,         Every sign-off check, equivalence to the A0
                            ``signoff/zfa_top_b0.toml``           synthesis and the RTL, gate simulation and LVS
                                                                  included, with the trees, pins, outline and
                                                                  the top's V7 to M9 frozen and the change goals
   Flat timing              ``make b0-flat-timing``               Both B0 levels flat, both modes, both corners
   Lane port hold           ``make b0-port-hold``                 Clock arrival and hold at each placement's
                                                                  ports, at SS and FF
   ======================== ===================================== ==============================================

``make b0-check-bad`` shows every limit of ``eco_check.py`` failing on a
start layout and a change that break each.

12.7 Open
---------

The scripts do not yet do the following.

- Shift mode is not repaired by the round, which reads the functional
  constraints alone. The sign-off and flat timing judge both modes.
- No fallback is tried when the legalizer cannot place a cell within its
  bound, and nothing bounds how far a new cell stands from the pin that it
  serves.
- The round does not stop when the 5% budget runs out, and it ends without
  an error while misses remain. The limits are judged afterwards.
- Neither a wider rule nor resizing brings the top's long nets over the
  north row of lanes under 110 ps on their own. The router keeps the
  least width of a wider rule on M4 to M7, a rule of wider spacing pushed
  neighbouring nets into detours (run 37), and resizing their drivers left
  55 pins over the limit in the first trials. With the A0 flow's blocked
  M7 tracks (section 7.5) and the band's own logic placed in the band
  (section 7.4), the top's worst pin reads 104.8 ps on the round's
  extraction (run 53), and the round's resizes took the worst to
  104.2 ps.
- A round is taken back when it leaves more pins over the limit, a worse
  pin over it, new hold misses or setup under zero, but the round does not
  look for a smaller change in its place.
- The top's load on a net driven from a lane output is not passed back
  into the lane's constraints.
- The clock wiring is not compared between A0 and B0, and the router may
  move clock wires beside the nets that it routes again.
- ``make b0-port-hold`` reads the A0 lane's views by default and is no
  gate of the top's round, and no second lane round is provided.
- The sign-off goals leave the macros out, unlike ``eco_check.py``.
- An unchanged level's B0 sign-off stops on its frozen check, which
  refuses a final layout equal to its start, and its goals, which read
  that check's figures. The lane's B0 of run 53 changes no cell, so its
  sign-off stands so, with ``make b0-check-lane`` and ``make
  equiv-b0-lane`` in their place.
- Orientation changes are not counted, and the SLVT share has not been
  checked on a B0 layout.
