Writes behind the reload
========================

A configuration write that met the reload after a reset was loaded one or two ``ring_clk`` periods late, as design
review R48 listed. The writes behind it were late as well, which R48 did not list. One node's transfers can follow
each other only every third edge, the acknowledge's round trip, and the ring brings a node a write every third edge,
so a transfer that leaves late pushes the next write of the node back by the same edges, and the delay never drains
while the packets stay back to back. A set offered at the interface's bound after a LENGTH write in such a run was cut
with the old L, and so was every later set.

Cause and repair
----------------

The ring end launched whenever its pending flag was set and the handshake idle. The reload after a reset sets the
flag without a write, so it left at its own edge, and a write whose N + 2 fell within its three edges waited for its
acknowledge. Commit e9fe7cc lets the node tell the crossing when byte 2 of a write to it is on its ring input
(``write_next``, qualified by the writable addresses as ``ring_change_next``), and the launch waits while a write is
flagged at this edge or the next. A write's own launch at N + 2 never meets that condition, since writes are three
edges apart, so the steady pace is unchanged. The reload instead leaves with such a write at the write's N + 2: after
a core reset at the third, fourth or fifth edge after the rise, after a ring reset at the seventh edge, or at the ninth
when the top's node registers a write at the seventh. No write waits for another transfer, but one whose edge N comes
before a core reset has ended at the node, which the reload carries.

Tests
-----

The top bench's ``core_reset`` run gains a reload step (the design check allows twelve runs): after a ring reset alone
and after a core reset alone, a WRAP write at the edge that the reload used to hold back, then 0, 1, 2, 3 or 12
back-to-back packets and LENGTH of 2 or 5, with the first word of a set of the new length offered at the first
``clk`` edge at or after N + 125 ns; 30 trials. The group bench's ``reload_writes`` replaces ``reload_queue``: 14 core
resets alone with seed writes at R2, R3 or R4 and 0, 1 or 3 more behind them, each checked with a pair read at its own
load edge and at the edge after it. ``make check-crossing-resets`` now models a node and checks each write of a
back-to-back run around every reset's end against 2 ``ring_clk`` plus 4 ``clk`` periods. On commit bbe31c3's RTL each
fails:

.. code-block:: text

   ERROR at 21600.0 ns: ring reset, first write at edge 7, 0 between, L=2: no set out 2000 ns after its first word, and completed it has data set 0000 wrap ba L=256, so LENGTH of edge N = 10 was not in use at N + 130.0 ns
   ERROR at 6037.5 ns: step 2: pair 4 on lane 7, read at the edge after the load edge of write 1 (5313.8 ns), took the seed ae09 of write 0; expected ae5d
   crossing_reset: FAIL config write d36e of the ring_clk edge at 1186.0000 ns not loaded within 110.0 ns (loaded at 1376.0000 ns, resume at 1113.7500 ns)

On the mended RTL the top bench passes all 30 trials (every set carries its L1), the group test and the other group
bench tests pass, and the crossing check passes 5,436 trials with 15,138 writes after a resume. ``make ci`` keeps the
old crossing as a fault case (``config_crossing_reload_blocks.sv``). The group's mutant 6 (``ring_launch`` stuck at 1),
which ``reload_queue`` caught, fails ``reload_writes`` with 24 errors (run by hand). The specification's status edge
after a ring reset when the top's reload waits for a write at the seventh edge (the loaded bit set in the transfer
loaded at the sixteenth edge) was derived by reasoning and is not simulated.
