Track formatter interfaces
==========================

The track formatter is seen from outside through the ports of ``track_formatter``. Inside it, the four
``track_group`` instances are hardened blocks with ports of their own, which the top drives and which are verified
in the same terms. Every register of both levels is reached through one 8-bit register ring. The content of a pair
on a track (sync, header, encoded data, resync and padding) is defined in the Track formatter specification, section
Track lane, and is not repeated here.

All core-domain ports are sampled and launched at the rising edge of ``clk``, and all ring ports at the rising edge
of ``ring_clk``. The two clocks are asynchronous to each other.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 22 34

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``clk``
     - in
     - 1
     - 7.5 ns
     - must run
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low, released through a two-flop synchronizer
   * - ``cw_data``
     - in
     - 64
     - ``clk``
     - ignored
     - codeword word
   * - ``cw_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - a word is on ``cw_data``
   * - ``cw_ready``
     - out
     - 1
     - ``clk``
     - low
     - register output, the block takes a word
   * - ``chan_data``
     - out
     - 128
     - ``clk``
     - no meaning
     - beat of track t on bits 4t + 3 to 4t
   * - ``chan_valid``
     - out
     - 32
     - ``clk``
     - low
     - bit t: track t presents a beat
   * - ``chan_ready``
     - in
     - 32
     - ``clk``
     - ignored
     - bit t: the channel takes track t's beat
   * - ``ring_clk``
     - in
     - 1
     - 40 ns
     - must run
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - ring reset, active low, released through a two-flop synchronizer
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ignored, packets lost
     - ring byte
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - ignored
     - first byte of a packet
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - low
     - ring byte after group 3
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - low
     - frame bit after group 3
   * - ``test_clk``
     - in
     - 1
     - 10 ns
     -
     - source of the four shift phases
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test mode
   * - ``scan_en``
     - in
     - 1
     - stopped clocks
     -
     - shift enable, changed only while every clock is stopped
   * - ``scan_in``
     - in
     - 20
     - shift phase of the chain
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift phase of the chain
     -
     - chain outputs, ANDed with ``scan_en``

Group ports
-----------

In functional mode a group's ``rst_n`` and ``ring_rst_n`` are already synchronized by the top, so they are released
in step with the group's own clock. While ``test_mode`` is high they come straight from the top's reset ports through
the bypass and are asynchronous to every clock, like the top's. ``group_id`` is tied in the top to the instance number (``u_group0`` has 0).

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 22 34

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``clk``
     - in
     - 1
     - 7.5 ns
     - must run
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - core reset, active low
   * - ``slice_data``
     - in
     - 64
     - ``clk``
     - ignored
     - byte k is the byte of lane k
   * - ``slice_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - a slice is on ``slice_data``
   * - ``slice_last``
     - in
     - 1
     - ``clk``
     - ignored
     - with ``slice_valid``, the last column of a set
   * - ``slice_credit``
     - out
     - 1
     - ``clk``
     - low
     - one-cycle pulse, one credit returned
   * - ``frame_start``
     - in
     - 1
     - ``clk``
     - ignored, strobe lost
     - frame strobe
   * - ``frame_data_set``
     - in
     - 16
     - ``clk``
     - ignored
     - data set number, valid with ``frame_start``
   * - ``frame_wrap``
     - in
     - 8
     - ``clk``
     - ignored
     - wrap, valid with ``frame_start``
   * - ``frame_length``
     - in
     - 9
     - ``clk``
     - ignored
     - pair length L (1 to 256), valid with ``frame_start``
   * - ``frame_ready``
     - out
     - 1
     - ``clk``
     - low
     - register output, every lane can start its next pair
   * - ``group_id``
     - in
     - 2
     - static
     -
     - node number and tracks 8 x ``group_id`` + k
   * - ``chan_data``
     - out
     - 32
     - ``clk``
     - no meaning
     - beat of lane k on bits 4k + 3 to 4k
   * - ``chan_valid``
     - out
     - 8
     - ``clk``
     - low
     - bit k: lane k presents a beat
   * - ``chan_ready``
     - in
     - 8
     - ``clk``
     - ignored
     - bit k: lane k's beat is taken
   * - ``ring_clk``
     - in
     - 1
     - 40 ns
     - must run
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     -
     - ring reset, active low
   * - ``ring_in``, ``ring_in_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - ignored
     - ring from the previous node
   * - ``ring_out``, ``ring_out_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - low
     - ring to the next node
   * - ``shift_clk``
     - in
     - 1
     - 40 ns
     -
     - shift phase ``group_id`` of the top's divider
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     -
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - ``shift_clk``
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``shift_clk``
     -
     - chain outputs, ANDed with ``scan_en``

Group g's ``chan_data[4k+3:4k]``, ``chan_valid[k]`` and ``chan_ready[k]`` are the top's ports of track 8g + k.

Codeword input
--------------

A word is transferred at a rising edge of ``clk`` at which ``cw_valid`` and ``cw_ready`` are both high. A word
presented while ``cw_ready`` is low is not taken and must be presented again. Because ``cw_ready`` is a register
output, words are still taken while the block lowers it, and the two-entry skid buffer behind the west-edge input
register holds them.

The encoder sends a set column by column, with no gap required between words or sets:

* Column j (0 to L - 1) is four consecutive words, w = 0 to 3.
* Byte k of word w (``cw_data[8k+7:8k]``) is byte j of pair 8w + k.
* A set is 4L words. The stream carries no set marker, so the block counts words with the L of the set's tag.

LENGTH is changed only while no set is in progress and ``cw_valid`` is low, because no register shows the active L
and a write whose load lands near a boundary of back-to-back sets would reach a set that the encoder cannot predict.
The first set of the new length is offered no earlier than 2 ``ring_clk`` periods plus 6 ``clk`` periods after edge
N of the write (Track formatter specification, Configuration transfer), which covers the load and one idle edge at
which it is applied. This holds for every LENGTH write after a reset as well, the first included, but for one whose
edge N comes before the core reset has ended at the top (Track formatter specification, Resets).

``cw_ready`` is low in every cycle in which any of these holds:

* ``rst_n`` is asserted.
* From the cycle after the fourth ``clk`` edge after ``ring_rst_n`` falls until the top has loaded the reload that
  follows.
* Either reset has ended and the top has not yet loaded the reload of its configuration that follows it.
* The set buffer's 256-column ring has no room.
* The set's first word is due and the tag FIFO already holds four sets.

In steady state with every ``chan_ready`` high, ``cw_ready`` stays high at ``RLL_WIDTH`` = 2 or more for L of 19
or more. A pair takes the beats of its format (Track formatter specification, Pair format on a track) plus six cycles
of the frame handshake, from its last beat to the next pair's first sync beat. For L of 18 or less this is longer than
the 4L cycles of its set's input, so the pair period then sets the input rate: at L = 8 a pair takes 46 beats plus
six cycles, and the input takes a set of 32 words every 52 cycles.

Write-channel ports
-------------------

Each track t has ``chan_data[4t+3:4t]``, ``chan_valid[t]`` and ``chan_ready[t]``. A beat is transferred at a rising
edge of ``clk`` at which ``chan_valid[t]`` and ``chan_ready[t]`` are both high. The port register holds its beat,
with ``chan_valid[t]`` high, until it is taken. ``chan_data[4t+3]`` is the earliest bit of the beat and
``chan_data[4t]`` the latest. In functional mode ``chan_ready`` may change in any cycle. While ``scan_en`` is high
it must be held constant, because the shift mode's timing does not cover it.

Inside a pair ``chan_valid`` is bursty, so only the order and content of the beats are specified, never their
cadence. Between pairs ``chan_valid[t]`` is low until the next frame strobe's sync beat. A track that holds its
``chan_ready`` low delays the next pair of every track, because the frame strobe waits for every lane to send its
last beat.

Slice port
----------

The top sends the same column to every group in one cycle. On group g's port, ``slice_data[8k+7:8k]`` is the byte of
track 8g + k. ``slice_valid`` is high for one cycle per slice, and ``slice_last`` is high with the last column of a
set and low otherwise. ``slice_data`` and ``slice_last`` have no meaning while ``slice_valid`` is low. A slice
reaches the group's input register two cycles after it leaves the rotator.

Flow control is by credit, with four credits per group:

* Each sender's counter is four after reset.
* The top sends a column only when every group's counter is above zero, and each slice spends one credit.
* The group pulses ``slice_credit`` high for one cycle for every slice that it writes into its pair buffer.
* The counter regains one credit for each cycle in which ``slice_credit`` is high. A credit and a slice in the same
  cycle leave it unchanged.

The group's receiver FIFO has four entries, so it never overflows. A slice waits in it while its bank of the pair
buffer is still full.

Frame strobe
------------

A lane is ready when it has sent the last beat of its current pair (or has none) and its data FIFO holds at least
four bits of the next pair. ``frame_ready`` is registered and is high when all eight lanes are ready and no strobe
is in the group's input register or on its ``frame_start`` pin. The frame controller issues a strobe when it is
armed, all four ``frame_ready`` are high and the tag FIFO holds a set whose columns have all left the rotator.
Issuing disarms the controller, and it is armed again only after a cycle in which it sees all four ``frame_ready``
low. One strobe is issued per set, and it starts one pair on every track.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Top
     - Group and channel ports
   * - 0
     - issue register high, the head tag is taken and its entry freed
     - ``frame_ready`` high, every ``chan_valid`` low
   * - 1
     - repeater register high, ``frame_start`` and the tag at every group's pins
     - ``frame_ready`` high
   * - 2
     -
     - input register holds the strobe and tag, ``frame_ready`` low
   * - 3
     -
     - every lane presents the first sync beat, all 32 ``chan_valid`` high together

``frame_data_set``, ``frame_wrap`` and ``frame_length`` are valid only in the cycle in which ``frame_start`` is
high, and ``frame_start`` is high for exactly one cycle per strobe. After the first sync beat each track proceeds at
the pace of its own ``chan_ready``. A group is strobed only after its ``frame_ready`` has been high and, after a
strobe, only once its ``frame_ready`` has been low again.

Register ring
-------------

The ring is 8 bits wide and passes the nodes in the order ``ring_in``, top (node 4), group 1, group 0, group 2,
group 3, ``ring_out``. Every node registers the ring once, so a byte presented on ``ring_in`` in cycle c appears
on ``ring_out`` in cycle c + 5. A packet is three bytes in consecutive ``ring_clk`` cycles, the first with
``ring_in_frame`` high and the other two with it low.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - bit 7 is 1 for a write and 0 for a read, bits 6:3 are zero, bits 2:0 name the node (0 to 3 for the group
       with that ``group_id``, 4 for the top)
   * - 1
     - register address
   * - 2
     - the value to write, or for a read the value that the addressed node puts in its place

The addressed node writes its register as byte 2 passes it, and for a read replaces byte 2 with the register's
value. Every other byte passes a node unchanged, including bytes with the frame bit low outside a packet and whole
packets to nodes 5 to 7 or with bits 6:3 set, which no node answers. A read of an absent node comes back with
byte 2 as it was sent. Unknown addresses read as zero, and writes to them or to read-only registers are ignored.

Top registers (node 4)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - LENGTH
     - RW
     - 0xFF
     - set length minus one, L = LENGTH + 1
   * - 0x01
     - WRAP
     - RW
     - 0x00
     - wrap number for the header and the rotation
   * - 0x02
     - START_LOW
     - RW
     - 0x00
     - data set start value, bits 7:0
   * - 0x03
     - START_HIGH
     - RW
     - 0x00
     - data set start value, bits 15:8, and a write sets the start flag
   * - 0x04
     - PAIRS_LOW
     - RO
     - 0x00
     - frame strobes issued since core reset, bits 7:0
   * - 0x05
     - PAIRS_HIGH
     - RO
     - 0x00
     - bits 15:8 of the same count
   * - 0x06
     - STATUS
     - RO
     - 0x00
     - bit 0: the core has loaded its configuration, bit 1: a set is in progress at the input, bits 7:2 zero
   * - 0x07
     - NODE
     - RO
     - 0x04
     - node number

The start value should be written low byte first, because only the write to START_HIGH sets the start flag.

Group registers (node ``group_id``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 to 0x0F
     - SEED
     - RW
     - 0xE1, 0xAC
     - randomizer seed of lane k, low byte at 2k (reset 0xE1), high byte at 2k + 1 (reset 0xAC). A seed of 0
       turns the randomizer off
   * - 0x10
     - PAIRS_LOW
     - RO
     - 0x00
     - pairs whose last beat all eight lanes have sent since core reset, bits 7:0
   * - 0x11
     - PAIRS_HIGH
     - RO
     - 0x00
     - bits 15:8 of the same count
   * - 0x12
     - NODE
     - RO
     - ``group_id``
     - node number

Configuration and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration registers are written only by the ring and status registers only by the core. A node keeps its
writable registers in the ring domain. After every write it copies all of them, with the start flag, into a hold
register and toggles a request. The core side synchronizes the request in three flops, loads the whole hold register
into its core copy in one cycle and returns an acknowledge through two flops, so one node's transfers keep pace with
its packets. The hold register does not change
while a transfer is in flight and keeps its value through either reset, but for a launch due at the edge at which a
ring reset arrives, which the core never loads. The core copy holds a write 2 ``ring_clk``
periods plus 3 to 4 ``clk`` periods after the edge at which the addressed node registers byte 2 (Track formatter
specification, Configuration transfer), also when writes to the node come in back-to-back packets. The reload after
a reset waits up to two ``ring_clk`` edges for a write that the node is taking and carries it, so only a write whose
edge N comes before a core reset has ended at the node is loaded later, with the reload (Track formatter
specification, Resets).

The core applies a loaded copy at the first set boundary after the ``clk`` edge that loads it in the top. A set
boundary is the edge at which the last word of a set is accepted, or any edge at which no set is in progress and no
word is accepted. A set keeps the tag {data set number, wrap, L} taken in the cycle in which its first word was
accepted. In a group, each lane takes its seed when address 0 of a pair is read and keeps it for the whole pair.

The data set number counts up by one, modulo 65536, for every set. It is loaded with the start value only when an
update carrying the start flag is applied, or when the first update after a core reset is applied. The first set after
the count is loaded carries the start value. A change of LENGTH or WRAP alone, and the reload after a ring reset,
continue the count.

Status crosses the other way. The core captures its status into a hold register, toggles a request and captures
again after every acknowledge. The ring side synchronizes the request in three flops and the core side the
acknowledge in two. A read of a status register returns the value of the last completed status transfer.
PAIRS_LOW and PAIRS_HIGH are read in separate packets, which can return bytes of different transfers.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``ring_clk``, every shift phase low
   * - shift
     - 1
     - 1
     - group g on shift phase g, the top on phase 0
   * - capture
     - 1
     - 0
     - ``clk`` and ``ring_clk``, pulsed by the tester

The divider's four phase flip-flops p0 to p3 are cleared while ``test_mode`` is low. While ``scan_en`` is high
they step through 1100, 0110, 0011 and 1001 (p0 first) and repeat, so phase k rises 10 ns after phase k - 1.
From rest, the first ``test_clk`` edge with ``scan_en`` high sets 1000 and so raises phase 0. While ``scan_en`` is
low no phase rises, and all four are low within two ``test_clk`` periods.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Shift clock
   * - 3:0
     - top
     - ``shift_clk0``
   * - 4g + 7 to 4g + 4
     - group g
     - ``shift_clkg`` (phase g)

While ``test_mode`` is high the reset synchronizers are bypassed and the group reset pins take the top's reset
ports directly, so the tester holds ``rst_n`` and ``ring_rst_n``. In shift every clock gate is open and every SRAM
enable is off. ``scan_out`` is low whenever ``scan_en`` is low. The protocol for changing ``scan_en`` and
``test_mode`` is given in the Track formatter integration notes, section Test protocol.

Resets
------

Each reset is asserted asynchronously and must last at least 160 ns with both clocks running. Both ends of each
configuration crossing, and the ring end of each status crossing, see the other domain's reset through a synchronizer,
as a clear at their own clock's edges. The status handshake takes only the ring reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Every core register of the top and the groups returns to its reset value. Sets and pairs in flight are lost,
       ``cw_ready`` and every ``chan_valid`` go low, the credit counters return to four and the core copies of the
       configuration return to their reset values and are marked not loaded. The ring registers keep their values,
       but the status registers are cleared at ``ring_clk`` edges (see Where requests meet).
   * - ``ring_rst_n``
     - Every ring register returns to its reset value, and ``ring_out`` and ``ring_out_frame`` are held low.
       Packets that enter the ring meanwhile are lost. The data path continues and a set in progress keeps its tag.
       A set's first word can still be accepted at the first four ``clk`` edges after ``ring_rst_n`` falls, and a
       group can still read a pair's address 0 at the first three, each with the configuration from before the
       reset. A configuration transfer in flight that the core loads at the first or second edge is applied.
       In silicon the fall can reach a crossing up to one edge later than these counts give.
   * - either
     - Both ends of every configuration crossing return to idle, and a ring reset idles every status crossing as
       well. When both domains have left reset, every node sends a full reload of its registers to the core.
       ``cw_ready`` stays low until the top has loaded its reload, and a group reads no new pair from its pair
       buffer until it has loaded its own, but for the first three ``clk`` edges after ``ring_rst_n`` falls (see
       the ``ring_rst_n`` row).

After a ring reset the reload carries the registers' reset values, so the first set to start and the first pair of each
group after the reload is loaded use L = 256, wrap 0 and seeds 0xACE1, and the data set count continues, unless a start flag loaded before the
reset, or at the first two ``clk`` edges after it falls, is still to be applied, whose value then loads the count. After a core reset the reload carries the values
written before it and loads the data set count with the start value. Every node, the top's included, is reset through
the distribution registers and leaves ring reset at the same ``ring_clk`` edge, the fourth rising edge after
``ring_rst_n`` rises. A packet whose first byte the top's node registers at the fifth rising edge after ``ring_rst_n``
rises, or later, is handled, and a packet whose first byte is registered earlier is lost whole.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Ring write, then ring read of the same register
     - The read returns the written value, because packets keep their order and a node writes as byte 2 passes.
   * - Ring read of a configuration register while its transfer is in flight or not yet applied
     - Returns the ring domain's value, which is the last value written.
   * - Ring write to a status register
     - Ignored. Status registers are written only by the status transfer.
   * - Ring read of a status register during a status transfer
     - Returns the previous transfer's value until the new one is loaded, then the new one, never a mix within a
       byte.
   * - Ring write while a configuration transfer of the same node is in flight
     - Written in the ring domain at once. One more transfer follows the acknowledge and carries every register
       as it is then, so several writes during one transfer lead to one more transfer.
   * - Configuration update loaded in the top while a set is in progress
     - Applied at the set boundary. The set keeps its tag, and the next set takes the new values. LENGTH is written
       only between sets (see Codeword input).
   * - Several updates loaded in one node before they are applied
     - The values of the last one are applied, at the set boundary in the top or at the next pair's address 0 in
       a group. The start value applied is the one that the flagged update carried, so a START_LOW write after
       START_HIGH takes effect only with the next START_HIGH write.
   * - Configuration update loaded in the top at the edge before the one that accepts a set's first word, or at
       that edge
     - That set takes the old values, and the update is applied at its end.
   * - Seed update loaded in a group while a pair is being read
     - The pair keeps its seeds. The next pair takes the new ones when its address 0 is read.
   * - Set buffer write and read due in the same cycle
     - The write goes first and the read waits one cycle. A column is read only after it has been written, so a
       read never meets a write of the same address.
   * - Pair buffer write and read of one bank
     - Cannot meet. A bank is written only while empty and read only while full, and a slice for a full bank waits
       in the receiver FIFO.
   * - ``slice_credit`` pulse in the cycle in which a slice is sent
     - The credit counter is unchanged.
   * - Frame strobe on its way when ``rst_n`` is asserted
     - Reset wins and the strobe is lost.
   * - ``ring_in_frame`` high on byte 1 or byte 2 of a packet
     - A new packet starts with that byte, and the cut packet has no effect.
   * - ``ring_rst_n`` asserted while a packet is in the ring
     - The packet is lost. A write that it has already made is undone, since every ring register is reset. Its
       transfer still reaches the core if the core loads it at the first or second ``clk`` edge after
       ``ring_rst_n`` falls.
   * - Ring read of a status register while ``rst_n`` is asserted
     - Returns the value of the last completed status transfer or the register's reset value (0), never a mix
       within a byte, because the core reset clears the ring end of every status crossing at ``ring_clk`` edges.
       Which of the two a read returns, and when the register returns the core's status again, follows from the
       edges given in Track formatter specification, Resets.
   * - Either reset asserted during a configuration or status transfer
     - A configuration transfer is dropped, unless the core loads it at the first or second ``clk`` edge after
       ``ring_rst_n`` falls, and a full reload follows when both domains have left reset. A status transfer is
       dropped at a ring reset. At a core reset alone it still completes if the ring end loads it before its clear
       (Track formatter specification, Resets).
   * - ``cw_valid`` in the first cycle after either reset ends
     - Not taken, because ``cw_ready`` stays low until the top's reload is loaded.
