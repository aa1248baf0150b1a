Track formatter specification
=============================

The track formatter takes codeword sets from the ECC encoder and writes them to the 32 tracks of a tape head. It is
built in IHP SG13G2 as one top level, ``track_formatter``, which holds the distributor and four instances of one
hardened partition, ``track_group``. Each group serves eight tracks. The core clock ``clk`` runs at 133 MHz (7.5 ns),
and the block accepts one 64-bit codeword word per cycle, 8.53 Gb/s, for pairs of 19 bytes or more. A shorter pair
takes its beats plus six cycles of the frame handshake (see Frame strobe), which is longer than its set's input, so
the pair period then sets the input rate.

A set is 32 codeword pairs of L bytes each, with L configured from 1 to 256. The top stages each set in four SRAMs,
reads it back one column at a time, rotates the 32 bytes of a column across the tracks and sends every group a 64-bit
slice. Each group holds a pair per track in its own two SRAMs, and each of its eight track lanes randomizes the bytes,
encodes them with a rate 32/33 run-length-limited code and frames them with sync, header and resync fields onto a
4-bit write-channel port.

Parameters
----------

The package ``formatter_pkg`` holds the design's constants.

============== ======= ==========================================================
Name           Value   Meaning
============== ======= ==========================================================
RLL_WIDTH      2       data bits encoded per track per cycle, accepted from 1 to 4
TRACKS         32      tracks of the formatter
GROUPS         4       instances of ``track_group``
LANES          8       tracks of one group
SYNC_BITS      48      length of the sync field
HEADER_BITS    68      length of the encoded header field, padding included
RESYNC_BITS    16      length of a resync field
RESYNC_SPACING 528     encoded data bits between resync fields (16 code blocks)
============== ======= ==========================================================

The rate into the block is 32 x RLL_WIDTH bits per cycle, so the 8.5 Gb/s target needs RLL_WIDTH of 2 or more. At
RLL_WIDTH = 1 the input is limited to 4.27 Gb/s.

Codeword input
--------------

Words arrive on ``cw_data[63:0]`` with ``cw_valid`` and ``cw_ready``. A word is transferred at a rising edge of
``clk`` at which both are high. The encoder sends a set column by column. Column j (0 to L-1) is four words. In word w
(0 to 3), byte k (``cw_data[8k+7:8k]``) is byte j of pair 8w + k. A set is therefore 4L words, and the stream carries
no set marker: the formatter counts words with the length that it took for the set.

``cw_ready`` is a register output. It is low while ``rst_n`` is asserted, until the first configuration update after
the end of either reset has been loaded into the core (see Configuration transfer), and whenever the staging ring or
the tag FIFO has no room. ``codeword_input`` registers the word at the west edge and keeps a two-entry skid buffer,
which lets ``cw_ready`` come from a register although the logic behind it decides a cycle later.

Set tag and data set number
---------------------------

Every set carries a tag {data set number, wrap, L}. The tag is taken from the top's active configuration in the cycle
in which the set's first word is accepted and is pushed into a four-entry tag FIFO. One read pointer of the FIFO
follows the set's columns through the set buffer and the rotator. A second one is read by the frame controller, which
frees the entry when it issues the set's frame strobe. When the FIFO holds four sets, the next set's first word is not
accepted.

The data set number counts up by one (modulo 65536) each time a set's first word is accepted. It is loaded with the
configured start value when a configuration update that carries the start flag is applied, and when the first update
after a core reset is applied. The first set after the count is loaded carries the start value. No other update or
reload changes the count, so a change of only the wrap, or the reload after a reset of the ring domain, continues the
numbering, unless a start flag loaded before that reset, or in the window given under Resets, is still to be applied.
The core side keeps a loaded start flag, with its value, until it is applied, so a later update without the flag that
arrives before the set boundary does not cancel it. The count wraps from 65535 to 0.

An update loaded into the top's core copy becomes the active configuration at the first set boundary after the
``clk`` edge that loads it. A set boundary is the edge at which the last word of a set is accepted, or any edge at
which no set is in progress and no word is accepted. A set
whose first word has been accepted keeps its tag whatever is written later.

Set buffer
----------

``column_assembler`` packs the four words of a column into a 256-bit column. It has two column registers, so the
input never waits for a write slot. ``set_buffer`` holds four RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, one for each
word position w of a column, and uses them as a ring of 256 columns with a write pointer and a read pointer. A whole
column is written in one cycle and read in one cycle. Columns of consecutive sets follow each other in the ring
without gaps. When a write and a read are both due in the same cycle, the write goes first and the read waits one
cycle. A column is read only when it has been written, so a read never meets a write of the same address.

The read data is registered at the SRAM pins with no logic before the register, because the SRAM's clock-to-output
time leaves about 1.6 ns of the period. A column is read only when every group has a credit for it.

Rotation
--------

The rotation offset of a set is (data set number + 4 x wrap) mod 32, from the set's tag. ``track_rotator`` sends byte
b of a column (pair b) to track (b + offset) mod 32 in five levels of byte multiplexers, level i rotating by 2^i
where bit i of the offset is set. It registers the data after levels 2 and 5, and the offset and the last-column flag
travel with the data through both registers, so columns of two sets can be in the rotator at once.

Slice interface
---------------

Group g receives the bytes of tracks 8g to 8g + 7. On the slice port, ``slice_data[8k+7:8k]`` is the byte of track
8g + k, ``slice_valid`` marks a slice and ``slice_last`` marks the last column of a set. Flow control is by credit.
Each ``slice_sender`` holds a credit counter for its group, four after reset. It sends a slice only with a credit,
spends one for each slice and regains one for each cycle in which ``slice_credit`` is high. The group's
``slice_receiver`` registers the slice at its pins, holds up to four slices in a FIFO and returns one credit (a
one-cycle pulse on ``slice_credit``) for each slice that it writes into the pair buffer. A credit returned in the same
cycle as a slice is sent leaves the counter unchanged. The top sends the same column to all four groups in one cycle,
so it reads a column only when all four counters are above zero.

Each sender has a slice register and a repeater register placed near its group's slice pins, so a slice reaches the
group's input register two cycles after it leaves the rotator.

Pair buffer
-----------

``pair_buffer`` holds two RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, bank 0 and bank 1. Pair p of a group (counting sets
from reset) is written to bank p mod 2. The address is the byte index j, and byte k of the word is the byte of lane
k. The write bank starts at 0 after reset and changes after the slice with ``slice_last`` is written. That slice also
marks the bank full and records its length. A slice waits in the receiver FIFO while its bank is still full.

The lanes read the full bank of the oldest pair from address 0 to its length minus one, one address in a cycle in
which every lane's byte FIFO has room for one more byte, counting reads still in flight. After the last address the
bank is marked empty and reading continues with the other bank at once if it is full, so the encoders run across
pair boundaries without a pause. A group starts reading its first pair after reset only when its own configuration has
been loaded. Reading and writing never meet in one bank, because a bank is written only while empty and read only
while full.

The group's active configuration (the randomizer seeds) is taken from its loaded core copy when address 0 of a pair is
read, and each lane uses the seed taken for that pair throughout the pair.

Staging delay
-------------

A group cannot read a set's first pair address before the set's last slice is in its pair buffer. The least delay
follows from the registers on the way, with the words back to back, every buffer empty, credits available and the
groups idle. Edge A is the ``clk`` edge that accepts the set's first word.

=================================================== ========================
Step                                                Edge
=================================================== ========================
last word in the west edge register                 A + 4L - 1
last word in the skid head                          A + 4L
last column in the column register                  A + 4L + 1
column write issued to the set buffer's SRAM inputs A + 4L + 2
read of that column issued                          A + 4L + 3
SRAM read, read register                            A + 4L + 4, A + 4L + 5
rotator's two registers                             A + 4L + 6, A + 4L + 7
slice register, repeater register                   A + 4L + 8, A + 4L + 9
group's input register, slice FIFO                  A + 4L + 10, A + 4L + 11
last slice written to the pair buffer, bank full    A + 4L + 12
address 0 read, seeds taken from the core copy      A + 4L + 13
=================================================== ========================

A gap in the words, a read that waits for a write, a missing credit, a bank still full or a lane without room only
adds to it, so a group never takes a set's seeds before edge A + 4L + 13 (17 cycles for L = 1). A seed write that
meets an idle crossing is therefore used for every set whose edge A + 4L + 13 comes later than 2 ``ring_clk``
periods plus 4 ``clk`` periods after the write's edge N (see Configuration transfer). Both figures are derived from
the RTL's registers.

Track lane
----------

Each ``track_lane`` holds a byte FIFO of four entries, the randomizer, the RLL encoder, the data FIFO of encoded bits,
the sequencer and the channel port register. Bits are sent most significant first, byte 0 of a pair first.

Randomizer
~~~~~~~~~~

The randomizer is a 16-bit linear feedback shift register for x^16 + x^14 + x^13 + x^11 + 1. It is loaded with the
lane's seed at the first bit of every pair. For each data bit d, in order, the output is d XOR s[0], and the register
then shifts right with s[15] taking s[0] XOR s[2] XOR s[3] XOR s[5]. A seed of zero gives an output equal to the data,
which turns the randomizer off for that track. The reset value of every seed is 0xACE1.

RLL code
~~~~~~~~

The rate 32/33 code divides a pair's randomized bits into blocks of 32, starting at the pair's first bit, and puts a
stuff bit after each block. The stuff bit is the complement of the bit before it. The last block of a pair may be
shorter than 32 bits and also ends with a stuff bit, so every pair ends its own block and the next pair starts a new
one. A pair of L bytes therefore has D = 8L + ceil(L/4) encoded data bits.

Within a pair's encoded data, no run of equal bits is longer than 33. A stuff bit always differs from the bit before
it, so a run can start at most at a stuff bit and must end before the next one, at most 33 bits later. The model's
tests check this bound exhaustively over every stuff position and by random pairs of every length.

The encoder takes RLL_WIDTH data bits a cycle, and fewer only at the end of a pair, because one cycle never takes bits
of two pairs. It puts out up to RLL_WIDTH + 1 bits a cycle into the data FIFO. It stalls only when the byte FIFO is
empty or the data FIFO lacks room for RLL_WIDTH + 1 bits.

Data FIFO
~~~~~~~~~

The data FIFO holds 128 encoded bits. It lies between the encoder and the sequencer's field multiplexer, so it holds the
next pair's first bits while the current pair drains, the frame handshake completes and the next sync and header are
sent. At RLL_WIDTH = 2 that is about 2.06 x (6 + 116 / 4) = 72 bits, which leaves 56 bits of margin.

Pair format on a track
~~~~~~~~~~~~~~~~~~~~~~

Each pair is sent as the fields below, in order. Field boundaries fall on 4-bit beats, except at the end of the data.

========== ========== ================================================================================
Field      Bits       Content
========== ========== ================================================================================
sync       48         0xFFFFFFFFFF00, 40 ones and 8 zeros, not encoded
header     68         the 64-bit header encoded by the RLL code (66 bits) and two padding bits
data       D + 16R    the encoded data bits, with a resync field after every 528 of them when more follow
padding    0 to 3     fills the last data beat
========== ========== ================================================================================

R = floor((D - 1) / 528) is the number of resync fields. A resync field is 0xFF00, 16 bits, not encoded. Every padding
bit, in the header and at the end of the data, is the complement of the bit before it. A pair of L = 256 bytes is
48 + 68 + 2112 + 48 = 2276 bits, or 569 beats.

The header is not randomized. Its 64 bits are:

========= =====================================================================
Bits      Field
========= =====================================================================
63:48     data set number (``frame_data_set``)
47:40     wrap (``frame_wrap``)
39:32     track number, 8 x group_id + lane, in bits 36:32, bits 39:37 zero
31:16     pair length L (``frame_length``), in bits 24:16, bits 31:25 zero
15:0      CRC-16 of bits 63:16
========= =====================================================================

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of 0xFFFF, bits taken most significant
first, no reflection and no final inversion (CRC-16/CCITT-FALSE, whose check value for the ASCII string "123456789"
is 0x29B1).

Channel port
~~~~~~~~~~~~

Each track t has ``chan_data[4t+3:4t]``, ``chan_valid[t]`` and ``chan_ready[t]``. A beat is transferred at a rising
edge of ``clk`` at which valid and ready are both high. ``chan_data[4t+3]`` is the earliest bit of the beat. The port
register holds its beat until it is taken. ``chan_valid`` is bursty inside a pair: at RLL_WIDTH = 2 the port can send
4 bits a cycle against 2.06 arriving, so valid is high for about 52% of a pair's data beats, and a track's average
rate is 2.06 encoded bits per cycle plus the inserted fields. Only the order and content of the beats are specified,
not their cadence.

Frame strobe
------------

The frame controller in the top starts every track's next pair with one strobe. The strobe carries the head tag of the
tag FIFO on ``frame_data_set[15:0]``, ``frame_wrap[7:0]`` and ``frame_length[8:0]`` (L, 1 to 256), valid in the
cycle in which ``frame_start`` is high.

A lane is ready when it has sent the last beat of its current pair (or has none) and its data FIFO holds at least four
bits of the next pair. A group's ``frame_ready`` is a register. Its next value is high when all eight lanes are
ready and neither its input register nor its ``frame_start`` pin holds a strobe, so it is low from cycle 2 of a strobe.
The top registers each ``frame_ready`` once before the controller. The controller issues a strobe when it is armed, all
four ``frame_ready`` are high and the tag FIFO holds a set whose columns have all left the rotator. Issuing disarms it,
and it is armed again only after a cycle in which it has seen all four ``frame_ready`` low. A pair is therefore never
restarted or cut.

The strobe leaves the issue register in cycle 0, passes a repeater register in the top in cycle 1 and the group's input
register in cycle 2. In cycle 3 every one of the 32 tracks presents the first sync beat, with ``chan_valid`` high, in
the same cycle. Every port is empty when the strobe is issued, since all lanes have sent their last beat.

Register ring
-------------

Configuration and status travel on an 8-bit ring on ``ring_clk`` (25 MHz, asynchronous to ``clk``). The ring passes
through the nodes in the order ``ring_in``, top, group 1, group 0, group 2, group 3, ``ring_out``. Each node registers
the ring once, so a byte takes five ``ring_clk`` cycles from ``ring_in`` to ``ring_out``.

A packet is three bytes in consecutive cycles. The first has ``ring_in_frame`` high, the others low.

====== ======================================================================================
Byte   Content
====== ======================================================================================
0      bit 7: 1 write, 0 read. Bits 2:0: node (0 to 3 for the group with that group_id, 4 for the top). Bits 6:3 must be zero, or no node answers
1      register address
2      data: the value to write, or for a read the value that the addressed node puts in its place
====== ======================================================================================

Bytes with the frame bit low outside a packet pass unchanged. A frame bit in the middle of a packet starts a new packet,
and the cut packet has no effect. The addressed node writes its register when byte 2 passes it, and for a read it
replaces byte 2 with the register's value. Unknown addresses read as zero, and writes to them or to read-only
registers are ignored. A group learns its node number from the strap ``group_id[1:0]``, which the top ties.

Top registers (node 4):

======= =========== ====== ======== ===========================================================
Address Name        Access Reset    Meaning
======= =========== ====== ======== ===========================================================
0x00    LENGTH      RW     0xFF     set length minus one, so L = LENGTH + 1
0x01    WRAP        RW     0x00     wrap number for the header and the rotation
0x02    START_LOW   RW     0x00     data set start, bits 7:0
0x03    START_HIGH  RW     0x00     data set start, bits 15:8. A write flags the start for loading
0x04    PAIRS_LOW   RO     0x00     frame strobes issued since core reset, bits 7:0 (wraps)
0x05    PAIRS_HIGH  RO     0x00     bits 15:8
0x06    STATUS      RO     0x00     bit 0: the core has loaded its configuration. Bit 1: a set is in progress at the input
0x07    NODE        RO     0x04     node number
======= =========== ====== ======== ===========================================================

Group registers (node group_id):

========== =========== ====== ========= ==================================================
Address    Name        Access Reset     Meaning
========== =========== ====== ========= ==================================================
0x00-0x0F  SEED        RW     0xE1/0xAC seed of lane k: low byte at 2k, high byte at 2k + 1
0x10       PAIRS_LOW   RO     0x00      pairs whose last beat all eight lanes have sent, bits 7:0 (wraps)
0x11       PAIRS_HIGH  RO     0x00      bits 15:8
0x12       NODE        RO     group_id  node number
========== =========== ====== ========= ==================================================

The start value should be written low byte first. The two bytes of a count are read in separate packets and can come
from different status transfers. ``chan_data`` has no meaning while ``chan_valid`` is low. Only a write to START_HIGH sets the start flag, which the next
update carries to the core.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A node holds its writable registers in the ring domain. After every write, it copies all of them and the start flag
into a hold register and toggles a request, unless a transfer is already in flight, in which case it sends another
transfer as soon as that one is acknowledged. The core side passes the request through a three-flop synchronizer,
loads the hold register into its core copy in one cycle, so core logic sees a whole update at once, and toggles an
acknowledge back through a two-flop synchronizer. The hold register does not change while a transfer is in flight.
It has no reset and is loaded only by a launch, and nothing is launched while the ring end is in reset or cleared, so
a transfer in flight finds it unchanged. A launch due at the edge at which a ring reset arrives can leave any value in it, but the
reset clears that launch's request, and the core never loads it. The core then applies the loaded copy at a set boundary (top) or when a
pair's first address is read (group). The request's synchronizer has one flop more than the synchronizer through which
the core end sees a ring reset (see Resets), because a ring reset clears the request at once. The core end is then
cleared no later than the cleared request arrives, so the reset's clear of the request is never taken as a transfer.

The delay of a write follows from these registers. Edge N is the ``ring_clk`` edge at which the addressed node
registers byte 2 of the write. For the top it is the first edge at which byte 2 is on ``ring_in``, and every node
before the addressed one on the ring adds one edge (group 1 one, group 0 two, group 2 three, group 3 four). With no
transfer in flight the steps are:

================================================ ==============================================
Step                                             Edge
================================================ ==============================================
byte 2 registered by the node                    ``ring_clk`` N
register written, transfer flagged               ``ring_clk`` N + 1
hold register loaded, request toggled            ``ring_clk`` N + 2
request through the three-flop synchronizer      first to third ``clk`` edges after N + 2
core copy loaded, acknowledge toggled            fourth ``clk`` edge after N + 2
================================================ ==============================================

Depending on the phase between the clocks, the fourth ``clk`` edge after N + 2 comes more than three and at most four
``clk`` periods after it. The core copy therefore holds the write 2 ``ring_clk`` periods plus 3 to 4 ``clk``
periods after edge N, 102.5 to 110 ns at 40 and 7.5 ns. In simulation a ``clk`` edge that coincides with N + 2 does
not take the request. In silicon the setup time of the first synchronizer flop decides which edge takes it, which
moves both ends of the range by less than a flop's setup and clock-to-output time. The acknowledge reaches the ring
side at the second ``ring_clk`` edge after the load, so a write that meets a transfer in flight leaves with the
next transfer, three ``ring_clk`` edges after the one before it at the earliest. A packet takes three ``ring_clk``
edges, so the transfer of one write is back by edge N + 2 of the next write to the same node, and every write meets
an idle crossing and keeps the delay above, also in back-to-back packets. A launch waits while the node registers
byte 2 of a write or flags it, which never delays a write's own launch at N + 2. The reload after a reset, the one
transfer that is not a write's own, therefore waits up to two edges for such a write and leaves with it at its
N + 2, so it holds no write back (see Resets).

Status crosses the other way in the same manner: the core side captures its status registers into a hold register,
toggles a request, and captures again after each acknowledge. The ring side passes the request through a three-flop
synchronizer and the core side the acknowledge through a two-flop one. A read of a configuration register returns the ring
domain's value, and a read of a status register returns the last status transferred.

Resets
------

Each clock domain has its own reset: ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. Each is asserted
asynchronously and released through a two-flop synchronizer in the top. The synchronizer's output reaches every group
through the same number of registers (two), so all groups leave reset in the same cycle. Each group reset pin is driven
by a multiplexer that selects the top's reset port while ``test_mode`` is high, after the last distribution register,
so no scanned register can reset a group during shift. Each reset must be asserted for at least 160 ns (four
``ring_clk`` periods) with both clocks running.

=================== =========================================================================================
Reset               Effect
=================== =========================================================================================
``rst_n``           Every core-domain register of the top and the groups returns to its reset value, but the core ends of the status crossings, which take only the ring reset. Sets and pairs in flight are lost, ``cw_ready`` and every ``chan_valid`` go low, the credit counters return to four and the core copies of the configuration return to their reset values and are marked not loaded. The ring domain's registers keep their values, but the status registers are cleared at ``ring_clk`` edges (see below).
``ring_rst_n``      Every ring-domain register but the configuration crossings' hold registers returns to its reset value and ``ring_out`` and ``ring_out_frame`` are held low. A set or pair in progress continues with its tag, but no new set starts after the fourth ``clk`` edge after the fall, and no new pair after the third, until the reload has been loaded.
either              Both ends of every configuration handshake return to idle, and a ring reset idles every status handshake as well. When both ends have left reset, the ring side sends a full reload of its registers to the core, and ``cw_ready`` stays low until the top's reload is loaded. A group reads no pair until its own reload is loaded, but for the first three ``clk`` edges after ``ring_rst_n`` falls (see below).
=================== =========================================================================================

The distribution registers are cleared asynchronously by the same reset, so assertion reaches every register of the
domain at once, without a clock. Every ring node, the top's included, is reset through the distribution registers, so
all nodes leave reset at the same ``ring_clk`` edge, the fourth rising edge after ``ring_rst_n`` rises. A packet whose
first byte the top's node registers at the fifth rising edge after ``ring_rst_n`` rises, or later, is handled.
Packets whose first byte is registered earlier are lost whole. A frame strobe on its way when ``rst_n`` is
asserted is lost with it.

Both ends of each configuration crossing, and the ring end of each status crossing, see the other domain's reset
through a two-flop synchronizer, as a clear at their own clock's edges, because registers that only their own domain's
reset clears sample their outputs. The status handshake, its hold register included, takes only the ring reset, which
reaches its core end through a reset synchronizer in the ``clk`` domain. That end feeds only the ring end, which the
same reset clears. A reset of one domain alone therefore reaches the other domain's logic only at that domain's clock
edges, and the full reload that follows it makes the two copies equal again.

At a ring reset, counting the first ``clk`` edge after ``ring_rst_n`` falls as edge 1, the core end of each
configuration crossing is cleared and its copy marked not loaded at edge 3, and the copy keeps its values until the
reload is loaded. A pair whose address 0 is read at edge 1, 2 or 3 is therefore read whole with the configuration from
before the reset, and so is a set whose first word is accepted at edge 1, 2, 3 or 4, since ``cw_ready`` is a register.
No later pair or set starts before the reload is loaded. A transfer already in flight when the reset falls is loaded
if its load comes at edge 1 or 2, and it is then applied like any loaded update, start flag included. A later one is
dropped. In silicon the fall reaches each crossing's synchronizer through the top's reset distribution and, in a
group, its reset pin, within the 7.5 ns that the constraints allow, so each of these edges can come one later, and
the top and a group can count them one apart.

The ring end of a configuration crossing is cleared from the third ``ring_clk`` edge after ``rst_n`` falls, launches
nothing while it is cleared, and sends the full reload at the third ``ring_clk`` edge after the core reset rises at
the crossing. When the node registers byte 2 of a write at the second or third edge after that rise, the reload
waits for it and leaves with it at its N + 2, the fourth or fifth edge. In silicon each of these edges can come one
later. A write whose edge N comes before the first ``ring_clk`` edge after the rise (in silicon, also at that edge)
is loaded with the reload, and every later write keeps the delay of Configuration transfer. A core reset clears the
acknowledge at once, and it reaches the ring end at the same edge as the clear. In silicon it can come one edge
earlier and start one launch at that edge while the core end is in reset. That launch loads nothing, and the
reload after the clear carries every register again.

After a ring reset the reload leaves at the seventh ``ring_clk`` edge after ``ring_rst_n`` rises. The top's node
registers byte 2 of the first packet that it handles at that edge at the earliest. When that packet is a write
registered there, the top's reload waits for it and leaves with it at the ninth edge, and the write keeps the delay
of Configuration transfer. The groups' nodes register that packet one to four edges later, after their reloads have
left, in time for the transfer after the reload.

A reset of the ring domain alone leaves the pair counts and the top's in-progress bit as they are, but the top's
loaded bit (STATUS bit 0) falls with the core copy's mark at the third ``clk`` edge after the fall. The ring side of
every status crossing reads 0 until the first transfer after the reset. That transfer is loaded at the eighth ``ring_clk`` edge after ``ring_rst_n``
rises. The crossing's ring end leaves reset with the nodes at the fourth edge, and the request passes its three-flop
synchronizer at the fifth, sixth and seventh edges. The core end leaves reset at the second ``clk`` edge after the
fourth ``ring_clk`` edge and captures its status at the third, before the fifth ``ring_clk`` edge. The next transfer
is loaded at the twelfth edge. A status read whose byte 2 the node registers at the ninth edge or later therefore
returns the core's status as it stood after the release. The top's loaded bit is still 0 in the first transfer,
captured before the reload launched at the seventh edge is loaded, and set in the one loaded at the twelfth. When the
top's reload waits for a write to the ninth edge, the bit is still 0 in the transfer loaded at the twelfth and set
in the one loaded at the sixteenth. In silicon each of
these edges can come one later, because the release reaches a group's core end through its pin within 7.5 ns and the
first flop of its synchronizer can resolve one ``clk`` edge late.

A reset of the core domain alone clears the ring end of every status crossing at ``ring_clk`` edges. Counting the
first ``ring_clk`` edge after ``rst_n`` falls as edge 1, the ring end is cleared at edge 3, so a status read whose
byte 2 the node registers at edge 1, 2 or 3 returns the value of the last completed transfer, which can be one that
was in flight when the reset fell, and a read at edge 4 or later returns 0. The status handshake runs on through the
reset, but the ring end takes no transfer until its clear ends, at the second ``ring_clk`` edge after the core reset
rises at the crossing. The top's synchronizer raises the core reset at the second ``clk`` edge after ``rst_n`` rises,
and a group's pin follows two ``clk`` edges later. A status captured while the reset clears it passes the request's
three flops, one more than the clear, so it reaches the ring end only while the clear holds it there and is
acknowledged without being taken. After the clear, a read returns a status captured after the fall, which is the core's
reset status until that status changes. In silicon the fall reaches each ring end through the core reset's distribution within the
7.5 ns that the constraints allow, so edges 1 to 3 can come one later.

While ``test_mode`` is high, the bypass multiplexers of the reset synchronizers and of the distribution take each
reset port straight to every register of its domain, the top's ring node, every group and the core end of every
status crossing included. Both ends of a configuration crossing and the ring end of a status crossing take the other
domain's reset through their synchronizers in test mode too, at the edges given above. A reset then has the
effects given in the table above, but every register of the domain leaves it as the port rises. The release edges given in this section (the fourth and the eighth ``ring_clk`` edge after ``ring_rst_n`` rises) therefore hold in
functional mode only. With the clocks running, the tester releases a reset in test mode clear of the edges of both
clocks, because no synchronizer stands in front of the registers and the ring reset reaches the status crossings' core
ends, which ``clk`` clocks.

Clocks, modes and test
----------------------

================ ================================ ======== ==================================
Clock            Source                           Period   Modes
================ ================================ ======== ==================================
clk              port ``clk``                     7.5 ns   func, capture
ring_clk         port ``ring_clk``                40 ns    func, capture
test_clk         port ``test_clk`` (top only)     10 ns    all
shift_clk0..3    top divider outputs, generated   40 ns    shift, rising at 0, 10, 20 and 30 ns
shift_clk        port ``shift_clk`` (group)       40 ns    shift
================ ================================ ======== ==================================

Every level has three modes: func (``test_mode`` 0, ``scan_en`` 0), shift (``test_mode`` 1, ``scan_en`` 1) and
capture (``test_mode`` 1, ``scan_en`` 0).

The divider in the top, ``shift_clock_divider``, makes the four shift phases from ``test_clk`` with four flip-flops
p0 to p3, which are the only unscanned registers of the design. They are cleared asynchronously while ``test_mode`` is
low, so all four phases are low in functional mode. While ``scan_en`` is high they step as below, starting at the first ``test_clk`` edge at which ``scan_en`` is seen
high, so phase 0 rises first and group g takes its first shift edge when phase g first rises, and phase k rises
10 ns after phase k - 1:

* p1, p2 and p3 take p0, p1 and p2.
* p0 takes 1 when p3 is high, when p0 is high and p1 low, or when all four are low.

While ``scan_en`` is low each phase stays high only if the phase before it is high (p0 follows p3), so every high
phase falls at its normal time, none rises, and within two ``test_clk`` periods all four rest low. The phases move only on
rising ``test_clk`` edges, so while ``test_clk`` is stopped they rest and the high ones are stretched. Group g is clocked
by phase g, and the top's own chains by phase 0.

Each level's two clock roots pass a glitch-free clock switch, ``clock_switch``, selected by ``scan_en``: the core root
is the shift clock while ``scan_en`` is high and ``clk`` otherwise, and the ring root likewise with ``ring_clk``. The
switch gates each input with a latch-based kit clock gate (sg13g2_slgcp_1), one enabled by ``scan_en`` and one by its
inverse, and ORs the two. Each latch loads the select only while its own clock is low.

``scan_en`` changes only while ``test_clk``, ``clk`` and ``ring_clk`` are all stopped. T0 is the last rising edge of
any of them before the change and T1 the next one. T1 comes at least 60 ns after T0, and ``scan_en`` changes once,
anywhere from T0 + 15 ns to T1 - 25 ns, a window of at least 20 ns. No flip-flop, clock gate or clock switch latch
sees a clock edge during the stop, so the change has only to reach each load after the last edge before it, plus the
hold time, and before the first edge after T1, less the setup time. The window's end also leaves the first bit of
every chain settled at ``scan_out`` by T1 - 5 ns, since ``scan_en`` reaches the far output gates through about
24 buffers of its distribution. To enter shift, the last capture pulse comes at or before T0 with all four phases low,
and T1 is the first shift edge, at which phase 0 rises. To leave shift, T0 is the edge at which phase 3 rises, so
every chain has taken the same number of shift edges. Phases 2 and 3 are then high, and their latches keep the old
select until the phases fall at T1 and T1 + 10 ns. After T1, ``test_clk`` runs four more periods with ``clk`` and
``ring_clk`` parked low before the first capture pulse, so every latch has loaded the new select by then.
``scan_en`` must be low whenever ``test_mode`` changes.

Scan chains are four per group and four in the top. Each chain lies within one level and one shift clock, and the
chains of one level are within 10% of each other in length. Top ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's
chains, and bits 4g + 4 to 4g + 7 are group g's. Chain k of a level starts at the level's ``scan_in[k]`` and ends at
the AND gate of its ``scan_out[k]``. The flip-flops clocked by ``ring_clk`` in functional mode are stitched ahead of
those clocked by ``clk``, each domain in the order of placement, so every chain ends on a ``clk`` flip-flop that is not
the first stage of a synchronizer, in every build. The top's crossing configuration relies on this, and the scan step
of the flow stops where a chain would end otherwise. Every ``scan_out`` bit is ANDed with ``scan_en``, so it is low
outside shift. On entering shift, the first bit of each chain is valid at ``scan_out`` from T1 - 5 ns until the
chain's first shift edge. Reset synchronizers are bypassed while ``test_mode`` is high, so the tester holds the resets. SRAM
enables are forced off while ``scan_en`` is high. Clock gates are the kit's sg13g2_slgcp_1 behind the wrapper
``clock_gate``, with their test enable on ``scan_en``, so every gate is open in shift.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` is distributed by a designed trunk, and the tree builder completes only the clusters of the top's
own registers below it. Every object is found by query and placed from the floorplan's coordinates, in the order of
instance names, so that the build repeats. The band between the group rows runs from y = 781.2 to 1243.2 um, and its
centre line at y = 1012.2 um carries the trunk.

=========================== ============================================================================================
Part                        Design
=========================== ============================================================================================
entry buffer                sg13g2_buf_16 ``clk_entry``, 8 um inside the ``clk`` pin on the west edge, so the port drives
                            only its input (16 fF) and a few micrometres of wire
trunk                       sg13g2_buf_16 repeaters ``clk_trunk_*`` on the centre line from the entry to a branch buffer
                            ``clk_trunk_branch`` midway between the two group taps (x = 2048.9 um, in the gap between
                            the SRAM columns), evenly spaced at most 600 um apart (four segments of 510 um), and from
                            the branch one line to each tap (two segments of 409 um each way); a repeater that would
                            stand in the keep-out moves to its nearer side, 15 um clear
group taps                  sg13g2_buf_8 ``clk_tap_*`` on the centre line, one for each column of group clock pins;
                            groups 0 and 2, and 1 and 3, are mirrored across the band, so each tap drives a north and a
                            south pin over equal wires. The east tap stands under the pins of groups 1 and 3
                            (x = 2867.5 um). The pins of groups 0 and 2 (x = 1319.5 um) lie over the west SRAM column,
                            which only TopMetal1 crosses upright, and under a TopMetal1 supply pair of the band, so their
                            tap stands 30 um west of the column (x = 1230.4 um) and its wires rise beside the column and
                            run 89 um east between the SRAMs and the groups
core switch                 ``u_core_clock_switch`` moved to the centre line at the middle of the die (x = 1590 um),
                            fed from the trunk segment there; an sg13g2_buf_16 ``core_trunk_root`` beside it drives its
                            output
core trunk                  the switch output carried west and east along the centre line with the trunk's repeaters
                            and pitch (``core_trunk_*``) to the cluster roots
clusters                    the switch's loads split into regions at the keep-out's west edge, the west SRAM column's
                            west edge, the middle of the gap between the columns and the east column's east edge, and
                            in each region the clock gates apart from the registers, because a gated branch carries a
                            gate and a deeper tree; a register cluster of fewer than 8 sinks joins the nearest region's
                            register cluster. Each cluster gets an sg13g2_buf_8 root ``clk_cluster_*`` at its loads'
                            centroid on the core trunk, and the tree builder builds below the cluster roots and below
                            each clock gate only (clusters of 8 sinks within 60 um, sg13g2_buf_8 and sg13g2_buf_4, with
                            an sg13g2_buf_8 at each net's root)
balance cells               ``clk_balance_*``, each the largest of sg13g2_dlygate4sd3_1 (0.62 ns at the slow corner),
                            sg13g2_dlygate4sd1_1 (0.30 ns) and sg13g2_buf_4 (0.15 ns) that fits the gap, at a clock
                            gate's clock pin (at most two) and at a branch's root, no more than three in series on any
                            path
SRAM taps                   sg13g2_buf_8 ``sram_clock_*`` on the core trunk between the facing ``A_CLK`` pins of each
                            SRAM column, 72 um from each
=========================== ============================================================================================

**Repeater pitch.** The top's routed clock nets of release 1.2 read about 0.85 ohm and 0.3 fF per micrometre at the
slow corner (the 1.5 mm net ``delaynet_32_clk`` of build c12: 1,289 ohm and 0.442 pF). An sg13g2_buf_16 drives about
310 ohm at the slow corner, taken from its delay between loads of 0.05 and 0.3 pF, into its own input of 16 fF. The
far end of a segment of length L then has a slew of about 2.2 (R (c L + 16 fF) + r c L^2 / 2), which stays under
0.25 ns up to L = 635 um, so the pitch is 600 um.

**Layers.** The trunk runs east-west, so the router takes it on the horizontal layers, Metal3 and Metal5, and it
meets the TopMetal1 supply straps of the band only where it crosses them on a lower layer. The keep-out holds no wire,
and the one repeater that would fall inside it is moved out. The trunk nets keep the default width and spacing. A
rule of twice both (0.4 um and 0.42 um on Metal2 to Metal5), which would halve their resistance and coupling, was
built in trial d3: the fix stage's incremental detailed route then left eight trunk and tap nets open
(``clk_trunk_1_net`` among them, DRT-0206), so the rule was dropped and the pitch set for the default wire.

**Balance.** The clock stage measures every branch by timing query on placement parasitics at the slow corner: a
group pair as its tap's pin arrival plus the mean register latency behind the group's pin that the group's view gives
(1.599 ns), and a cluster as the mean arrival of its registers, including those behind clock gates. It first brings
each gated tree to within 0.15 ns of the deepest one of its cluster with cells at the gate's clock pin, and then every
branch to the latest with cells at its root. Both taps sit behind equal trunks, so the group pairs need none. The
target is the latest branch, at most 3.5 ns, and every branch must end within 0.1 ns of it. The stage warns where
either fails.

**Latency.** The entry, four trunk segments, the branch, two more segments and a tap take about 1.5 ns to the group
pins, so the groups' registers, and with them every register of the top, stand at about 3.1 ns from the ``clk``
port at the slow corner. The top's clusters reach about 1.8 to 3.0 ns through the switch at the die's middle, the core
trunk, their roots and the tree builder's levels, the register clusters being the shallowest.

**SRAM clock.** The SRAMs' clock leads the registers by an offset that the SRAM model bounds. Its input hold at
0.1 to 0.2 ns slews is at most 1.01 ns at the slow corner and 0.38 ns at the fast one, so with the 0.05 ns hold
uncertainty the earliest register that launches into an SRAM input must change at least 1.06 ns (slow) and 0.43 ns
(fast) after the SRAM's clock. A write leaves 7.3 ns after the uncertainty less the register's clock-to-output
(0.47 ns), 1.5 ns of logic and the SRAM's largest input setup (0.97 ns), which bounds the clock's lead on the
registers' mean at 4.3 ns (5.8 ns at the fast corner, with the logic at 0.75 ns). The read path, with its 5.46 ns
clock-to-output, only gains from the lead. The SRAM taps hang straight off the core trunk, so they lead by the depth
of the clusters below it, about 1.3 to 1.6 ns at the slow corner. The clock stage prints, for every SRAM at both
corners, the earliest change of its inputs after its clock and its clock's lead, against these bounds.

**Other clocks.** ``ring_clk`` (40 ns) keeps the tree builder's tree from its port and from the ring switch, and
the clock stage brings the ring registers to the core tree's mean and the groups' ring pins to the ring tree, as
before. The four shift phases reach their loads through the phase lines of sg13g2_buf_8, one every 400 um. Phase 0
enters the core switch at the die's middle and then follows the core trunk and the clusters, so the top's chains take
phase 0 at the core tree's latency. The phase lines' delay cells space the phases as before. With phase 0's registers
at about 3 ns, adjacent phases are expected about 8.8 ns apart at the slow corner and 9.1 ns at the fast one.

**Clock power.** In release 1.2 the top's clock network drew 6.98 mW at the typical corner with the sign-off's
workload (build c12), of which 2.27 mW went to 111 delay cells (100 of them the tree builder's sg13g2_buf_16 and
sg13g2_buf_8 delay buffers, up to 19 in series) and 4.22 mW to the tree builder's other buffers, 460 of all clock cells
being sg13g2_buf_16. The distribution removes the delay buffers but for about 25 balance cells, and gives the tree
builder sg13g2_buf_8 at every level, so it is expected to draw about 4.3 to 4.5 mW, about a third less.

Group clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~

The group's ``clk`` is distributed by a designed tree that is built to its sinks. The clock stage builds it by script,
with every object found by query and handled in the order of instance names, so that the build repeats. The tree
builder builds only the ring clock's tree. The core switch stays where placement put it, beside the ``clk`` and
``shift_clk`` pins at the south-east corner (about x = 1490 um, y = 80 um).

=========================== ============================================================================================
Part                        Design
=========================== ============================================================================================
root                        sg13g2_buf_16 ``core_trunk_root`` beside the core switch, driving the switch's output, in
                            place of the buffer that the flow put after the switch
trunk                       sg13g2_buf_16 repeaters ``core_trunk_*`` evenly spaced along the path from the root up to the
                            die's centre line (y = 378 um) and west along it to ``core_trunk_branch`` at the die's
                            middle (x = 756 um), at most 600 um apart (two segments of 516 um)
column roots                sg13g2_buf_16 ``clk_cluster_column_*`` on the branch's net, one for each of the eight
                            columns of the die (189 um wide), at the centroid of the column's registers, moved clear of
                            the SRAMs
gate roots                  sg13g2_buf_8 ``clk_cluster_gates_*`` on the root's net, each driving up to eight clock
                            gates' clock pins, in order of position along the die, at the gates' centroid
gate drivers                sg13g2_buf_8 ``clk_gate_driver_*`` beside each functional clock gate, the gate's only load
branches                    sg13g2_buf_8 ``clk_branch_*``, each over up to eight leaves within 300 um, at their centroid;
                            a column or a gated tree takes as many levels as leave eight or fewer for its root
leaves                      sg13g2_buf_2 ``clk_leaf_*``, each over up to eight clock pins within 100 um, at their
                            centroid; the sinks are split in halves across the longer side of their spread until every
                            group fits
SRAM clock pins             on the root's net, one sg13g2_buf_16 below the switch (release 1.3 had two there)
balance cells               ``clk_balance_*``, as in the top: sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1 and
                            sg13g2_buf_4 at a gate's clock pin (at most two) and at a root (at most three in series)
ring tree                   the tree builder's, from an sg13g2_buf_4 after the ring switch, with sg13g2_buf_4 at its
                            levels and root and sg13g2_buf_2 at its leaves
=========================== ============================================================================================

**Sizes.** A leaf drives at most the kit's fanout limit of eight clock pins (2.94 fF each) and up to about 100 um of
wire, under 50 fF, which sg13g2_buf_2 drives with a 0.11 ns edge at the typical corner, inside the 0.15 ns limit at a
register's clock pin (sg13g2_buf_1 gives 0.19 ns). A branch drives eight leaf inputs of 2.6 fF and up to 300 um of
wire, 40 to 120 fF, on sg13g2_buf_8, whose delay at the slow corner moves by 0.05 ns over that range against 0.13 ns
for an sg13g2_buf_4. Routed, sg13g2_buf_4 branches took 0.22 to 0.36 ns and left the lanes' registers on the
``chan_ready`` paths 0.2 ns ahead of the group's mean, where their input budget is taken. A column root drives up
to eight branch inputs across the column's 740 um height, about 180 fF, on sg13g2_buf_16, since an sg13g2_buf_8 there
gave its branches edges from 0.10 to 0.18 ns with the load, which spread the columns' registers once extracted. The trunk keeps the top's
sg13g2_buf_16 at a 600 um pitch, derived under Top clock distribution. Per clock edge at the typical corner an
sg13g2_buf_2 takes 10 fJ of internal energy against 36 fJ for an sg13g2_buf_8, and its input is 2.6 fF against 8.6 fF.

**Depth.** Every register stands the same number of stages from the root's net: two repeaters, a column root and
its branch and leaf levels, or a gate root, the gate, its driver and the same levels. A clock gate with its weak
output and its driver takes about the delay of the two repeaters and the branch, so the gate roots hang on the root's
own net. The clock stage measures every root's registers by timing query on placement parasitics at the slow corner,
brings each gated tree to within 0.15 ns of the deepest one of its gate root, and then every root to the latest with
balance cells. In trial p7 the target was 2.06 ns at that stage and the registers' mean 1.63 ns behind the group's
pin in the final views (release 1.3's tree builder read 2.03 ns at the clock stage and 1.60 ns in its views).
The clock stage warns above 2.4 ns, about 1.9 ns in the views, past which the top's registers, balanced to its taps at
about 1.57 ns plus the view's mean register latency, would stand beyond the top's 3.5 ns limit.

**Estimates.** The clock stage balances on placement parasitics. The platform's clock wire there (2.49 ohm and
0.145 fF a micrometre) reads the long nets from the branch to the column roots and from the roots to their branches,
700 to 1,300 um on the upper layers, slower than routing makes them (about 1.5 ohm a micrometre), so the columns fed
over the longest wires come out earlier once extracted than the stage measured. Column roots of sg13g2_buf_16 and
branches of sg13g2_buf_8 keep their delays from moving much with the load, and a root is raised when it stands at
least half the smallest balance cell's delay short of the target, so that the roots stand within 0.075 ns either
side of it. Together these took the group's worst setup, on ``chan_ready``, from -0.135 to +0.026 ns in the trials
(p4 and p7 of the release record).

**SRAM clock.** The SRAMs' clock pins hang on the root's net, about 1.2 ns ahead of the registers' mean at the slow
corner once routed, inside the SRAM model's bounds under Top clock distribution (the earliest
launching register changes at least 1.06 ns after the SRAM's clock at the slow corner and 0.43 ns at the fast one, and
the lead stays under 4.3 ns and 5.8 ns). The clock stage prints both for every SRAM at both corners.

**Shift.** ``shift_clk`` takes the same tree through the same switch, so the shift phases at the top see the group's
new span of register arrivals through its view's shortest and longest clock-tree paths, and the top's phase delays
space the phases again from those.

Wrappers
--------

Kit cells appear in the RTL only inside the wrappers below, so constraints can name their pins.

======================= ================================================================================
Wrapper                 Content
======================= ================================================================================
``sram_256x64``         RM_IHPSG13_1P_256x64_c2_bm_bist as ``u_sram``, A_BM tied high, BIST inputs low, A_DLY high, A_MEN forced low while ``scan_en`` is high
``clock_gate``          sg13g2_slgcp_1 as ``u_cell``, SCE on ``scan_en``
``clock_switch``        two ``clock_gate`` instances, ``u_func_gate`` and ``u_shift_gate`` (SCE tied low), and sg13g2_or2_1 as ``u_or``
``shift_clock_divider`` the four phase flip-flops and a sg13g2_buf_2 for each phase, ``u_phase_buf0`` to ``u_phase_buf3``
``reset_sync``          two flip-flops, asserted asynchronously, and sg13g2_mux2_1 ``u_bypass`` that selects the raw reset while ``test_mode`` is high
``sync_2ff``            two flip-flops for one bit
======================= ================================================================================

Instance names used by the constraints: in ``track_formatter``, ``u_core_clock_switch``, ``u_ring_clock_switch``,
``u_shift_divider``, ``u_core_reset_sync``, ``u_ring_reset_sync`` and ``u_group0`` to ``u_group3``; in
``track_group``, ``u_core_clock_switch`` and ``u_ring_clock_switch``.

Ports
-----

``track_formatter``:

================================== === =============== ================================
Port                               Dir Edge            Clock
================================== === =============== ================================
clk, rst_n                         in  west            clk
cw_data[63:0], cw_valid            in  west            clk
cw_ready                           out west            clk
chan_data[127:0], chan_valid[31:0] out north and south clk
chan_ready[31:0]                   in  north and south clk
ring_clk, ring_rst_n               in  east            ring_clk
ring_in[7:0], ring_in_frame        in  east            ring_clk
ring_out[7:0], ring_out_frame      out east            ring_clk
test_clk, test_mode, scan_en       in  east            test_clk, static, stopped clocks
scan_in[19:0]                      in  east            shift_clk0..3
scan_out[19:0]                     out east            shift_clk0..3
================================== === =============== ================================

``track_group``:

===================================================================== === ===== =========
Port                                                                  Dir Edge  Clock
===================================================================== === ===== =========
clk, rst_n                                                            in  spine clk
slice_data[63:0], slice_valid, slice_last                             in  spine clk
slice_credit                                                          out spine clk
frame_start, frame_data_set[15:0], frame_wrap[7:0], frame_length[8:0] in  spine clk
frame_ready                                                           out spine clk
group_id[1:0]                                                         in  spine static
chan_data[31:0], chan_valid[7:0]                                      out outer clk
chan_ready[7:0]                                                       in  outer clk
ring_clk, ring_rst_n, ring_in[7:0], ring_in_frame                     in  east  ring_clk
ring_out[7:0], ring_out_frame                                         out east  ring_clk
shift_clk                                                             in  east  shift_clk
test_mode, scan_en                                                    in  east  static
scan_in[3:0]                                                          in  east  shift_clk
scan_out[3:0]                                                         out east  shift_clk
===================================================================== === ===== =========

Group g's ``chan_data[4k+3:4k]``, ``chan_valid[k]`` and ``chan_ready[k]`` are the top's ports of track 8g + k. Scan
outputs are tied low in the RTL and driven by the chains that the flow inserts.

Floorplan
---------

Group g is placed as the architecture plans: groups 0 and 1 on the north edge in R0, groups 2 and 3 on the south
edge mirrored (MX), with the top's SRAMs, logic and spine in the band between the rows.

============================ ======================================== ============================================
Item                         Group                                    Top
============================ ======================================== ============================================
die                          1512.00 x 756.00 um (2:1)                3180.00 x 2024.40 um
core                         1496.64 x 740.88 um                      3164.64 x 2007.18 um
SRAMs                        two, stacked at the centre of the spine  four in a 2x2 block east of the keep-out,
                             edge, lower MX and upper R0, pins facing upper pair R0 and lower pair MX, pins facing
                             a 60 um channel                          a shared channel
signal layers                Metal1 to Metal5                         Metal1 to TopMetal1
supply                       Metal1 rails, Metal5 straps crossing the TopMetal2 east-west, TopMetal1 straps in the
                             SRAMs' Metal4 pins, TopMetal1 straps     channels and margins, three taps per rail on
                             as the supply pins                       each of the north and south edges
============================ ======================================== ============================================

The group outline is sized from the synthesized area at RLL_WIDTH = 2 grown by the scan, tree and repair cells that
the flow adds later: (2 x 93,181 um2 of SRAM + 1.32 x 304,979 um2 of cells) / 0.53 = 1,111,195 um2 of core, so
a 2:1 die of 1512.00 x 756.00 um with the core inset by two rows and rounded to whole rows and sites. The group has
about a third more cells than the first estimate of 15,000, which is why it is larger than the planned
1,440 x 720 um. The top's die follows from the groups:
two 60 um margins east and west, two group widths and a 36 um channel give 3180.00 um, and two 25.2 um edges, two group
heights and a 462 um band give 2024.40 um. The band was planned at 378 um, but global routing of the top overflowed by
2,748 edges there, where the read data, the rotator and the slices pass the keep-out. With a 462 um band 1,028
remained, and 73 once the SRAM block also moved from 40 to 100 um east of the keep-out. The SRAMs stand 40.32 um
from the band's edges, which leaves their shared channel 144 um tall for the column, read and rotated words and the
slices of groups 1 and 3 (at 120 um it overflowed). The keep-out for the process and temperature monitor spans
x 960.00 to 1160.00 um and y 911.82 to 1111.82 um, centred at a third of the die width and in the band. It holds no
cells, no signal wires and no TopMetal1.

The top's supply comes in at the six taps on TopMetal2 and runs north-south only in the top's TopMetal1: a 17 um
strap of each rail in each margin, 37 um from the die edge, and a 12 um pair in the channel. 48 pairs of 4.8 um
TopMetal2 straps, about 42 um apart, carry it east-west over the groups, whose TopMetal1 pins they cross, and over
the band, where 5 um TopMetal1 pairs about 46 um apart feed the Metal1 rails. The groups are wider than 1,300 um, so the set buffer fits east of the keep-out without
widening the die.

Budgets
-------

**SRAM read.** The SRAM's clock-to-output at the slow corner is 5.2 ns, 5.46 ns with the 5% derate. With 0.2 ns of
setup uncertainty and about 0.2 ns of setup at the capturing register, 1.6 ns of the 7.5 ns period is left for skew
and wire, so the read data is registered at the SRAM pins with no logic before the register.

**SRAM input hold.** The SRAM needs up to 1.05 ns of input hold at the slow corner and 0.41 ns at the fast one. It is
met by clocking the SRAMs ahead of the registers that drive their inputs, by the offset derived under Top clock
distribution, and by delay cells for what is left.

**Group ports.** A group's port budgets are derived from the top's. A group port that is wired to a top port takes
the top's budget plus the top's own path between that port and the group pin, which is the port buffer and the hold
cell that the top's hold repair puts there. A group port that faces the top's registers takes what the top's path
leaves of the period. Both hold only while the groups' registers are clocked with the top's, which the top's core
tree provides (see Clock trees below). The figures were measured on the routed top of run t17 at the slow corner, and
those of the channel on run c7.

A group's input budget is taken against its own mean register arrival, with the derates applied only to the group's
own clock tree. Flat, the early derate also shortens the top's clock path to the group pin, 2.35 to 2.70 ns at the
slow corner on run c7, by 0.13 ns against the mean arrival that the top's budget counts from, so ``chan_ready`` takes
that as well. An output is launched on the late side of the same path, which the top's view of the group times with
the top's own derates, so its budget is left as the path gives it. The group's timing views carry the derates of the
group's own paths in every setup and hold arc, which the top cannot add to a check arc. The timing-model writer sets
them aside, so the view stage adds back, for each input and clock, the difference between the worst slack read with
and without them.

=============================== ================================== ============== ===================
Group ports                     Top's path                         Top's share    Group budget
=============================== ================================== ============== ===================
``chan_ready``                  port buffer, hold cell, input      4.0 ns budget  4.9 ns in
                                buffer: 0.73 ns, early derate of   at the port
                                the clock path: 0.13 ns
``chan_data``, ``chan_valid``   output buffer, hold cell, port     4.0 ns budget  4.85 ns out
                                buffer: 0.80 ns                    at the port
slices, frame strobe, ``rst_n`` clock-to-output, hold cells and    2.5 ns         2.5 ns in
                                wire from the repeater registers:
                                1.9 ns at most
``slice_credit``,               hold cell, wire and setup at the   2.5 ns         2.5 ns out
``frame_ready``                 credit and frame registers:
                                2.0 ns at most
ring ports                      ring nodes' registers              16 ns          16 ns
``ring_rst_n``                  ring reset register, core-side     2.5 ns         2.5 ns
                                synchronizers
scan ports (shift)              port buffers                       16 ns          16 ns
=============================== ================================== ============== ===================

The channel inputs leave a group 7.5 - 0.2 - 4.9 = 2.4 ns from the pin to its lane registers, and the channel
outputs 2.45 ns from its registers to the pin. The spine ports leave 4.8 ns inside the group after the uncertainty.

**Clock trees.** Every tree is built to a stated latency at the slow corner, measured from the clock's port or the
divider's output to the mean register arrival, and every clock path keeps its slew under 0.75 ns, a tenth of the core
period, in every mode at both levels.

=================== =============================== ===================================================================
Tree                Root                            Latency target
=================== =============================== ===================================================================
group core          the group's core clock switch   the latest root of Group clock distribution, every root within
                                                    0.1 ns of it, at most 2.4 ns at the clock stage; the view carries
                                                    the mean register latency behind each clock pin
group ring          the group's ring clock switch   the core tree's mean, within 0.3 ns
top core            ``clk`` through the entry       the latest branch: groups 1 and 3's registers (eastern tap's pin
                    buffer, trunk and core switch   arrival plus the view's mean register latency, about 3.1 ns) or a
                                                    cluster's mean; every branch within 0.1 ns of it, and at most
                                                    3.5 ns from the port
top ring            ``ring_clk`` through the ring   the top core tree's mean, within 0.3 ns, so that shift hold between
                    switch                          the two trees stays at their skew
group clock pins    ``clk`` port through the trunk  the top core target less the view's mean register latency
phase k             the divider's phase buffer      each phase's registers spaced evenly, every pair of adjacent phases
                                                    at least 8 ns apart at every scan flop
=================== =============================== ===================================================================

The top's core tree is the designed distribution of Top clock distribution: the clock stage measures each branch by
timing query, a group pair as its tap's pin arrival plus the mean register latency that the group's view gives beside
its timing model, and brings every branch to the latest with balance cells at the branch's root. The groups' ring
pins are delayed to the top's ring tree as before: the stage removes the tree builder's delay buffers in front of a
late ring pin and puts buffers in front of an early one.

Each phase reaches each of its loads (a group's ``shift_clk`` pin and, for phase 0, the top's two clock switches)
through its own line of sg13g2_buf_8, one every 400 um, along the band. The clock stage then reads the span of
register arrivals of every phase by timing query: the top's own registers for phase 0 and, for a group, its pin
arrival plus the shortest and longest clock-tree paths of its view. It first makes both switches' arrivals equal and
centres group 0 on the top's registers, and then delays the phases so that every adjacent pair stands equally far
apart. Phase k rises 10 ns after phase k - 1, so with spans w0 to w3 each pair stands (40 - w0 - w1 - w2 - w3) / 4
apart. The delay is made of sg13g2_dlygate4sd3_1 and sg13g2_buf_4 cells at the head of each line.

**IR drop.** The static drop at the workload's power is shared as 1.1% for the top and 0.45% for a group, 1.55% in
all, which is 1.94% at 1.25 times the power and so under the 2% limit. The same split applies in shift with every
clock gate open.

**Hold buffers.** Cells added to repair hold must stay under 8% of each level's cell area.


Power
-----

Power is judged at the typical corner with the sign-off's workload activity (the sustained workload of the locked
testbench) and the release build's extracted parasitics, by the sign-off's power check and by ``make power-report``,
which splits it by report_power's groups, by unit and by flip-flop class. The top draws each group at its configured
figure, which must cover the group's own measured figure.

In release 1.3 (build c14) a group drew 29.59 mW and the block 144.56 mW with each group at its configured 30.0 mW.

=================================== ============ ==================================================================
Group, release 1.3 (c14)            Power        Report lines
=================================== ============ ==================================================================
clock network                       9.45 mW      707 cells: 262 sg13g2_buf_16 and 430 sg13g2_buf_8 for 3,340 sinks;
                                                 the tree builder's buffers 9.21 mW; 4.14 mW of switching, of which
                                                 2.31 mW on pin load (18.3 pF, about 8.2 pF of it the tree's own
                                                 buffer inputs) and 1.84 mW on wire (13.7 pF)
flip-flops, free-running, loaded in 10.63 mW     2,378 flip-flops, among them the data FIFO words (145 a lane), the
under a quarter of the cycles                    byte FIFO entries (45 a lane) and the group's registers (444)
other free-running flip-flops       2.29 mW      280
flip-flops behind a clock gate      0.59 mW      678
SRAMs                               2.70 mW      enable high in 18.4% of the cycles
combinational, hold and repair      3.93 mW      hold cells 0.12 mW, repair buffers 0.24 mW at the level's top,
                                                 mostly sg13g2_buf_2
=================================== ============ ==================================================================

Release 1.4 takes the saving where the clock network spends it, with no change to the RTL. The candidates below
were weighed from the same report.

=================================== ==================================================================== ==========
Saving                              Mechanism                                                            Expected
=================================== ==================================================================== ==========
group tree built to its sinks       leaves of sg13g2_buf_2 in place of sg13g2_buf_8 (internal energy     4 to 4.5 mW
(Group clock distribution)          per cycle 20 fJ against 73 fJ, input 2.6 fF against 8.6 fF), one
                                    branch level of sg13g2_buf_8 in place of the tree builder's levels,
                                    and no sg13g2_buf_16 below the trunk (162 of them drove four
                                    registers each in the gated trees); a trial on release 1.3's
                                    placement read 9.52 mW for the old tree and 4.81 mW for the new one
                                    at the clock stage
clock gates on the data FIFO words  one gate a word, enabled by the word's write, behind ``clock_gate``,    about 4 mW
and the group's registers           would take most of the 10.63 mW clock-driven internal power of the   (not taken)
                                    rarely loaded flip-flops; not taken, since the tree alone meets the
                                    release's targets and an RTL change reopens the frozen design's
                                    equivalence, coverage and mutants
SRAM enables on access only         already so: the enable is high only on a read or a write             none
oversized repair cells              repair buffers draw 0.24 mW in all                                   under 0.1 mW
=================================== ==================================================================== ==========

A group is so expected at about 25 mW and its clock network at about 5 mW. The top's configured group power is the
group's measured figure rounded up to 0.1 mW when it was last set (25.2 mW, from 25.127 mW in release 1.5), and
``make signoff`` fails where the group's own sign-off measures more. This brings the block to about 125 to 127 mW.
The release 1.7 build c24 measured a group at 25.114 mW with its clock network at 5.18 mW, and the block at
124.99 mW with each group at its configured 25.2 mW (Releases, Release 1.7, in the run records).

Constraints
-----------

Each level has one SDC per mode. Every path exception at both levels is a bound (``set_max_delay
-ignore_clock_latency``) paired with a false path for hold on the same paths, so an excepted endpoint keeps a setup or
recovery check and loses only its hold or removal check, and no path is left untimed. The bound is one core period
(7.5 ns), except on the top's scan ports in functional and capture mode. These are read only in shift, once a
shift-clock period, so their bound is that period (40 ns). The scan inputs carry about 7 ns of hold delay at the slow
corner, which the shift mode needs against the late phase trees, and a core period was too short for it in flat timing. Case analysis sets each mode and holds the clocks and inputs that the mode does not use. It covers no
endpoints.

Nearly all excepted endpoints are asynchronous resets in shift and capture. While ``test_mode`` is high the reset
synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` reach the reset pin of every flip-flop directly from the
tester, with no relation to any clock, and only the bound is kept. In functional mode the top's reset ports reach
only the two reset synchronizers and their bypass multiplexers, and a group's resets are timed as ordinary inputs
from the top's distribution registers. The other exceptions cover the crossings between ``clk`` and ``ring_clk``,
which meet only at the toggle synchronizers, their held words and the scan data pins where a chain passes from one
domain to the other, the strap ``group_id``, and in the top the scan inputs, which in functional and capture mode reach
only scan data pins that ``scan_en`` deselects, and the groups' arcs to the scan outputs, which each group holds low
outside shift.

The sign-off command's figure of excepted endpoints is summed over every exception and every mode, so an endpoint
under a bound and its hold false path counts twice, and a reset pin excepted in both shift and capture four times.
The tables below give the endpoints that each exception covers in each mode. They are written by ``make exceptions``
from the final netlists, and their sums equal the sign-off command's figures.

.. include:: exceptions_track_group.rst.inc

.. include:: exceptions_track_formatter.rst.inc
