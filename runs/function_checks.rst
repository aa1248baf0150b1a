Bench, coverage and mutants
===========================

The bench's twelve runs pass on the RTL in 23.9 s (top) and 26.9 s (group) of simulation together under Verilator
(sign-off's ``rtl_simulation_s`` in the release runs of c8, on a machine that a layout build was sharing), against its
40 s budget, and the workload run prints ``FIGURE input_gbps 8.53`` (9 pairs of L = 256 in 9,216 cycles after the
buffers have filled). The eleven runs of m2 took 15.7 to 16.5 s on a quiet machine, the ten runs before pair_count
was added 8.5 to 9.0 s (run m1), and pair_count alone takes about 7.5 s. The release runs of c8 give the top 29 of
30 mutants and 19 of 20 in control logic, and the group, by the top's bench alone, 28 of 30 and 19 of 20.
The group has a bench of its own as well, ``track_group_tb``, with three runs of well under a second each, which
sign-off counts for the group's mutants and coverage but not at a release.

Tag taken after the skid buffer
-------------------------------

The first bench on the first complete RTL failed one run:

.. code-block:: text

   ERROR at 32208.7 ns: set 16 has data set 0009 wrap ff L=8, which no configuration allows
     the set matches update 7, which reached the top node 10.1 ns after the set's first word

The top counted a word as accepted when the column assembler took it from the two-entry skid buffer. While the tag
FIFO was full, the port still took up to two words of the next set, and the set's tag was taken later, after a ring
update that had arrived since. The port now counts each set's words itself, applies an update only at a port-side
set boundary, and refuses a first word while four sets are open. data_set_wrap then passed, and a probe copy that
compared every tag push with the rules at the port found no mismatch in all runs (50 on the old RTL).

Seed bytes through Yosys
------------------------

The first mutant run stopped before drawing any mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of track_formatter_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL with 132 errors, after: ... track 3 pair 6: data bit 117 of 2276 differs

Replacing one module at a time by its Yosys reading found ``group_registers``. The written-back netlist computed the
mask of the part-select write ``seed[8*address[3:0] +: 8]`` with a 7-bit negative shift amount, which wraps for bytes
9 to 15, so lanes 4 to 7 took wrong seeds. The register now has one write enable per byte with constant indices, and
the Yosys reading passes every run. The group's gate-level simulation, equivalence and RTL comparison then passed in
the group's sign-off run, so the mapped netlist was checked to match the RTL after the change.

Mutants
-------

The first draw and the bench changes that answered it:

============ ============ ============= ======================================================================
Level        First draw   After bench   Bench change
============ ============ ============= ======================================================================
top          24 of 30     26 of 30      cut ring packets; one seed state per group and pair, with lagging lanes
group        25 of 30     26 of 30      group PAIRS counts across 16, 48 and 256; pairs held back during a long ring reset
============ ============ ============= ======================================================================

Runs m1 and m2 are ``signoff run --only bench,mutants`` of both levels with the default draw, m1 on the bench as it
stood and m2 on the bench described below without the group's seed_load run. Run m3 repeats the group's after
seed_load was added and gives the same figures as m2. The RTL is the same in all of them.

======= ======== ========== ==========
Level   Draw     m1         m2
======= ======== ========== ==========
top     all      26 of 30   28 of 30
top     control  19 of 20   19 of 20
group   all      26 of 30   28 of 30
group   control  19 of 20   20 of 20
======= ======== ========== ==========

The group's control figure of 20 of 20 needs its own bench (mutant 107). By the top's bench alone, which is what
binds at a release, the group stands at 28 of 30 and 19 of 20. The survivors of m2 are the group's ``byte_valid`` and
configuration acknowledge flop (mutants 3 and 18), the top's status acknowledge flop (7), group 0's ``pending`` flag
(24) and a lane's ``staged_last`` (111, control). All but mutant 24 are proved equivalent below.

Bench changes
~~~~~~~~~~~~~

* pair_count, a new run, sends 4,096 sets of L = 1 with every ``chan_ready`` high and then reads every node's
  PAIRS_LOW and PAIRS_HIGH at rest. The count bit 12 is set only there, so this is the only run that can see a
  wrong bit 4 of PAIRS_HIGH. L = 1 is the shortest pair, 38 cycles each, so the run takes about 7.5 s.
* core_reset now ends with ten core resets at moments spread over the status transfers, with five pairs counted
  before each. From the first ring cycle after each reset, one node's PAIRS_LOW is read in eight packets back to
  back. The scoreboard accepts, soon after a core reset, either the count from before the reset or a count since
  it, but once a read has shown a count since the reset a later read must not go back. Forced packets now follow
  each other with no gap, so the reads fall in consecutive ring cycles.
* After every reset the bench holds ``cw_ready`` to the earliest moment at which the reload can have been loaded:
  the top's core side leaves reset at the second ``clk`` edge after ``rst_n`` rises, the ring side of its crossing
  sees that two ``ring_clk`` edges later, the nodes leave ring reset at the fourth ``ring_clk`` edge, the reload
  goes out at the next ``ring_clk`` edge, and the request passes two ``clk`` edges on the core side. The bound
  before was two ``ring_clk`` edges after the release.
* ring_reset sends a write to the top's WRAP in the first ring cycle after ``ring_rst_n`` rises, before the nodes
  leave reset. The specification (section Resets) says that such a packet is lost whole, and WRAP must read 0x00
  afterwards.
* ``track_group_tb`` drives one group at its own ports: 20 pairs of L = 1 to 16, the second half with random
  ``chan_ready``, slices sent on credit and strobes issued a random 0 to 3 cycles after ``frame_ready`` rises. It
  checks the strobe cycles of the interface's frame strobe table (``frame_ready`` low in cycle 2, every
  ``chan_valid`` high in cycle 3), that ``frame_ready`` rises only after every lane has sent its pair, every pair
  against the reference model, the credits returned and PAIRS_LOW over the ring.
* Its seed_load run writes a lane's seed twelve times over the ring while no transfer is in flight and sends a pair
  of L = 1 as soon as an idle crossing has loaded the write: the node copies its registers and toggles the request
  at the second ``ring_clk`` edge after byte 2 enters it, and the core side loads the copy at the third ``clk`` edge
  after that. Every such pair must take the new seed. The RTL has three ``clk`` cycles to spare, since the slice
  still needs that long to reach the pair buffer, and with the pair sent one ``ring_clk`` edge earlier the run fails.

Survivors of m1 and what answers them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ======= ==================================================== =================================
Level   Mutant  Change                                               Answer
======= ======= ==================================================== =================================
group   3       ``byte_valid`` of the pair buffer never reset        proof 1
group   14      the status crossing's core side never reset          core_reset (m2)
group   17      PAIRS_HIGH bit 4 (count bit 12) stuck at 0           pair_count (m2)
group   18      configuration acknowledge, first flop never reset    proof 2
group   107     ``frame_ready`` ignores ``frame_start`` (control)    group bench, frame_strobe (m2)
top     7       top's status acknowledge, second flop never reset    proof 3
top     12      top's core reset synchronizer bypassed               reload bound, core_reset (m2)
top     24      group 0's configuration ``pending`` never cleared    seed_bound (m6), see below
top     30      top node's ring reset taken from the port            reload bound after power-up (m2)
top     111     a lane's ``staged_last`` never reset (control)       proof 4
======= ======= ==================================================== =================================

Proofs
~~~~~~

Proofs 1 to 3 rest on the specification's reset rule: each reset is held for at least 160 ns with both clocks
running, so every register on a reset lies in reset across at least 21 ``clk`` edges and 3 ``ring_clk`` edges.

1. ``byte_valid`` loads ``fetch_valid`` at every ``clk`` edge, and ``fetch_valid`` is reset by the same
   ``rst_n``. Its only load is the push of the eight lanes' byte FIFOs, which are reset by the same pin, so a push
   has no effect while reset is held. The first edge in reset loads 0, and both versions leave reset with the same
   state.
2. The first flop of ``u_acknowledge_sync`` on the ring side loads ``acknowledge`` from the core side. Both sides
   are reset from the same ``either_reset_n``, asserted without a clock, so ``acknowledge`` is 0 from the start of
   the reset and the first ``ring_clk`` edge loads 0. The flop's only load is the second flop, which is held in
   reset meanwhile.
3. The second flop of the top's status ``u_acknowledge_sync`` loads the first, which is reset with it. Its only load
   is the capture condition of ``request`` and ``hold``, both held in reset by the same core-side reset. The first
   ``clk`` edge in reset loads 0.
4. ``staged_last`` is read only through ``ends``, which needs ``staged_count`` above zero. Reset clears
   ``staged_count``, and the only step that leaves zero takes the head byte and loads ``staged_last`` with it, so
   a value kept through reset is overwritten before it is read, whatever the reset's length. An SBY miter of the
   encoder against its mutated copy (abc pdr, reset applied in the first cycle, every output compared) passed, and
   the same miter with ``staged_last`` taking the inverted head bit failed at once; the miter is not kept in the
   repository.

The step that proofs 1 to 3 share was checked with an SBY miter of a two-flop pair against the same pair with one
reset lost (abc pdr, PASS), with reset applied in the first cycle and held across at least two clock edges: a
lost reset on the first flop changes nothing while its input is 0 in reset (proof 2), and one on the second flop
changes nothing outside reset (proofs 1 and 3). Without either premise the miter fails. It is not kept in the
repository.

The mutant of ``pending`` in group 0 was not caught by the top's bench of m1 to m5. With ``pending`` held at 1 the
crossing sends the same values again after every acknowledge, so each load carries the ring domain's current
registers, and only the time at which a later write reaches the core changes, by up to one transfer. The group's
seed_load run sees exactly that: a copy of the crossing with the same change, simulated in the group's bench outside
sign-off, failed it with each of three seeds, and so did mutant 96 of the group's ``--seed 2`` draw, which also
keeps the crossing transferring. The top's bench could not do the same while the specification gave neither the
delay of a write through an idle crossing nor the least delay between a set's first word and the groups' reading of
its first pair address, so the scoreboard held a seed write only to sets that began 1.5 us after it. The
specification now gives both (sections Configuration transfer and Staging delay), and the seed_bound run below holds
the design to them.

The group's ``frame_ready`` mutant is invisible at the top's ports. It keeps ``frame_ready`` high in cycle 2 of a
strobe, but the lanes' ready holds from when it rises until their start, so the top's frame controller, which
re-arms only after it has seen all four ``frame_ready`` low, issues every strobe in the same cycle. The group's own
bench sees it in the first strobe.

Second draw
~~~~~~~~~~~

The bench of m3 was also run with ``--seed 2`` at both levels, another draw from the same RTL. The group catches 29 of 30 and 20 of 20
(with the m2 bench it had been 29 of 30 and 19 of 20, and seed_load answers the difference, mutant 96, which keeps
a crossing transferring). The top catches 26 of 30 and 18 of 20. The survivors:

* group 8: lane 4's ready takes ``fifo_count >= 4`` as always true. Not answered. The pair buffer feeds every lane in
  the same cycle, so the seven other lanes, whose ready the group ANDs with lane 4's, should never be ready while
  lane 4 lacks its four bits. This is argued, not proved.
* top 13: pin A1 of a ring reset multiplexer, the input that ``test_mode`` selects, stuck at 1. Sign-off names the
  net after group 0's multiplexer (``g_group[0].u_ring_reset_bypass.port_reset_n``), which is the ``ring_rst_n``
  port itself, and the mutated netlist puts the change on pin A1 of the top's own ``u_ring_reset_bypass``, which
  resets the top's ring node. In test mode ``ring_rst_n`` then no longer reaches that node. No run set
  ``test_mode`` high until m7, in which the test-mode resets of ring_reset catch it (see Resets in test mode below).
* top 19: the top's status ``request`` never reset. It leaves reset at 1, so the first transfer after a reset carries
  the cleared hold register and the count follows one transfer later, while PAIRS reads 0 as it does before the
  first transfer in the RTL. After a core reset the status that the RTL captures first is all zeros as well, so
  only a ring reset alone, after which the core's count stands, shows it. Answered in m6 by the PAIRS_LOW read of
  ring_reset at the eleventh ``ring_clk`` edge after an idle ring reset (below).
* top 20: group 1's configuration ``request`` inverted, which keeps that crossing transferring. Load timing only, as
  mutant 24. Answered in m6 by seed_bound.
* top 25: group 1's configuration acknowledge synchronizer, second flop never reset. Equivalent, as proofs 2 and 3.
* top 98: the IDLE arm of a sequencer's ``index`` update stuck off. Equivalent, because ``index`` is 0 whenever the
  field is IDLE, so the default arm that takes over also loads 1.
* top 99: ``ends`` taken as 0 in a lane's ``use_head``. Equivalent at RLL_WIDTH = 2. ``staged_count`` is always
  even, so ``ends`` needs ``staged_count`` = 2, where ``use_head`` is 0 in either case.

Write and status bounds
~~~~~~~~~~~~~~~~~~~~~~~

Mutants 24 and 20 change only when a write reaches a group's core copy, and mutant 19 only when the first status
transfer after a ring reset shows the core's count. The specification now gives the three figures that a bench at
the ports needs, each derived from the RTL's registers:

=================================================== ==============================================================
Figure                                              Value
=================================================== ==============================================================
write through an idle crossing into the core copy   2 ``ring_clk`` plus 2 to 3 ``clk`` periods after the node
                                                    registers byte 2 (95 to 102.5 ns)
least delay from a set's first word to its seeds    edge A + 4L + 13, A being the edge that accepts the first word
first status transfers after a ring reset           loaded at the ninth and twelfth ``ring_clk`` edges
=================================================== ==============================================================

A probe outside the repository checked them on the RTL. Over the 38 transfers of group 0 in seed_bound the core copy
was loaded 95.05 to 102.45 ns after the node's edge, and in all 128 steps the seeds were taken at A + 17, 21, 25 and
37 for L = 1, 2, 3 and 6. Reads of the top's PAIRS_LOW after an idle ring reset returned 0 up to the ninth edge and
the count from the tenth on.

The bench changes:

* seed_bound, a new run and the twelfth, the most that sign-off takes. Each of its 128 steps writes one seed byte of a
  random lane through an idle crossing, to the groups in turn, and sends a set of L = 1, 2, 3 or 6 whose first word
  is taken at the earliest ``clk`` edge at which the write is still loaded before the set's seeds are taken. Before
  every step ``ring_clk`` slips by 0.9 ns, so the writes meet ``clk`` at phases across its whole period. The run
  checks that each step's set took the write, and that the write and the first word went in at the planned edges.
  The bound leaves the RTL no cycle to spare: with the first word one edge earlier, all 128 steps failed.
* The scoreboard holds every run to the same rule. A seed write whose group had no update in the 24 ``ring_clk``
  periods before it must be used for every set whose edge A + 4L + 13 comes after its latest load.
* ring_reset reads the top's PAIRS_LOW with byte 2 at the top node at the eleventh ``ring_clk`` edge after an idle
  ring reset, one edge inside the window in which the first transfer must show the count. The check follows the
  specification, in which every node leaves ring reset at the fourth edge (see Documents against the RTL below).

Both checks failed on a bad input. A local copy of ``config_crossing.sv`` with ``pending`` never cleared (in all five
crossings) failed seed_bound with 173 errors, and a local copy of ``status_crossing.sv`` with ``request`` reset to 1
failed ring_reset:

.. code-block:: text

   ERROR at 5947.5 ns: step 0: group 0's set of L=1 did not take update 6, which was in time for it
   ERROR at 29731.3 ns: top PAIRS_LOW read at ring_clk edge 11 after a ring reset returned 00, expected 03

Run m6 is ``signoff run --only lock,design,bench,mutants`` of the top with the default draw and with ``--seed 2``,
and of the group with the default draw, on this bench and the same RTL. All twelve runs pass with no mutant on.

======= ======= ======== ========== ==========
Level   Seed    Draw     before     m6
======= ======= ======== ========== ==========
top     1       all      28 of 30   29 of 30
top     1       control  19 of 20   19 of 20
top     2       all      26 of 30   28 of 30
top     2       control  18 of 20   18 of 20
group   1       all      28 of 30   28 of 30
group   1       control  20 of 20   20 of 20
======= ======= ======== ========== ==========

The earlier figures are those of m2 for the default draws and of the second draw above. seed_bound catches mutants
24 and 20, and ring_reset catches mutant 19. A run of the bench before the status read was added gave the same
figures but for mutant 19, which then survived. The survivors left are the ones explained above: top 7, 111, 25, 98
and 99 and the group's 3 and 18 are proved or argued equivalent, and top 13 is still not caught, because its
multiplexer input is selected only in test mode, which no functional run sets. The group's second draw, its own
bench's runs and its gatesim were run later, in m8 on the final bench (see Group level on the final bench below).

The twelve runs took 24.6 s of simulation together (``rtl_simulation_s`` of a bench-only run beside m6), against
the 40 s budget, of which seed_bound took 1.0 s. The eleven runs before took 24.3 s on the same machine in the same
hour, which others were sharing (load average 7 to 9), so both figures stand above the 16 s of m2.

Documents against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Two statements of the interface document differed from the specification and the RTL, and the new checks were
written so that they hold under either reading where that is possible. The interface now follows the specification
and the RTL in both:

* The interface's section Resets said that the nodes leave ring reset one after the other, the top first. The
  specification and the RTL release every node, the top's included, at the same ``ring_clk`` edge, and the WRAP
  write in ring_reset follows the specification.
* The interface's table of requests that meet said that a status read while ``rst_n`` is asserted returns the last
  value transferred before the reset. The RTL clears the ring side of every status crossing on either reset, so
  PAIRS reads 0 during a core reset and until the first transfer after it. The scoreboard still skips status reads
  during a reset.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

No run had set ``test_mode`` high, so nothing checked the inputs that the bypass multiplexers select in test mode.
The specification's section Resets now says what a reset does there, as the RTL's structure gives it: the table's
effects hold, every register of the domain leaves reset as the port rises, and the release edges given for
functional mode do not apply. ring_reset now ends with resets in test mode, with ``scan_en`` low and both functional
clocks running. Before each reset every configuration register of every node (LENGTH, WRAP, START_LOW, START_HIGH
and all 64 seed bytes) is written away from its reset value. The run then applies a ring reset in the middle of a
set, a core reset in the middle of a pair with the input idle, and both together while idle. After each, every
configuration register is read over the ring, at its reset value after a ring reset and at its written value after
a core reset, and every node's PAIRS_LOW and PAIRS_HIGH must read 0 after a core reset. The sets that follow must take
the reset configuration with the data set count continued, or the start value after a core reset. The run then
leaves test mode and resets both domains in functional mode. Reset and ``test_mode`` edges fall midway between
``ring_clk`` edges and early in a ``clk`` period, and the bench's earliest moment for ``cw_ready`` after a reset is
applied in functional mode only. The checks were added to ring_reset and not given a run of their own, because a
thirteenth entry fails the design check (``fail bench/runs: 13 runs (at most 12)``).

Both readings of mutant 13 fail the run. In m7's ``--seed 2`` draw the mutant itself fails ring_reset with 185
errors, and a local copy of ``track_formatter.sv`` with pin A1 of group 0's ring multiplexer tied to 1 fails it with
80:

.. code-block:: text

   ERROR at 181758.7 ns: cw_ready high during ring reset
   ERROR at 291531.3 ns: ring reset in test mode: node 4 address 00 read 0b, expected ff

   ERROR at 197673.7 ns: set 19 (data set 567a wrap 00 L=256) track 0 pair 6: data bit 116 of 2276 differs (2276 bits came, seed ace1)
   ERROR at 210971.3 ns: ring reset in test mode: node 0 address 00 read f2, expected e1

Run m7 is ``signoff run --only lock,design,bench,mutants`` of the top with the default draw and with ``--seed 2``, on
this bench and the same RTL. All twelve runs pass with no mutant on.

======= ======= ======== ========== ==========
Level   Seed    Draw     m6         m7
======= ======= ======== ========== ==========
top     1       all      29 of 30   29 of 30
top     1       control  19 of 20   19 of 20
top     2       all      28 of 30   29 of 30
top     2       control  18 of 20   18 of 20
======= ======= ======== ========== ==========

The survivors are top 7 and 111 in the default draw and top 25, 98 and 99 in the second, each proved or argued
equivalent above. ring_reset now simulates 298 us instead of 154 us and took 1.7 to 2.7 s. The twelve runs took 20.2,
21.1 and 27.8 s of simulation together (``rtl_simulation_s`` of a bench-only run and of the two draws of m7), against
the 40 s budget, on a machine shared with a layout build (load average 6 to 10). The old bench took 26.9 s beside
them. The group's draws, coverage and gatesim were not run in m7. Gatesim needs the synthesized and final netlists of
a build, which this checkout does not hold.

Group level on the final bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run m8 is the group's second draw on the final bench and the same RTL, with the group's bench check and its
gate-level simulation run alone beside it, each into an empty folder of its own. Gate-level simulation takes the
synthesized and final netlists of build c9, whose RTL is that of this checkout.

.. code-block:: text

   signoff run -j 6 -D build=build signoff/track_group.toml --only lock,design,bench,mutants --seed 2 --out <own folder>
   signoff run -j 6 -v -D build=build signoff/track_group.toml --only bench --out <own folder>
   signoff run -j 6 -v -D build=<build c9> signoff/track_group.toml --only gatesim --out <own folder>

   PASS  mutants      2 of 2 items passed, 223 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): rtl/group/track_lane.sv:128: g_lane[4].u_lane.u_sequencer.fifo_count[6] stuck at 1
                 in 'fifo_count >= 8'd4', in the logic of g_lane[4].u_lane.ready (Yosys's $ge, pin A, bit 6 of 8)
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL track_group (not signed off): 4 passed; not run: coverage, gatesim, size, ...

   PASS  bench        17 of 17 items passed, 75 s
   SIGNOFF PARTIAL track_group (not signed off): 1 passed; not run: lock, design, coverage, mutants, gatesim, ...

   PASS  gatesim      24 of 24 items passed, 143 s
   SIGNOFF PARTIAL track_group (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, ...

All twelve runs of the top's bench and the three of the group's pass with no mutant on. The draw gives 29 of 30
(4 others proved equivalent, 1 set aside) and 20 of 20, and the top's bench alone gives the same. Mutant 96, which
the m3 bench caught only by seed_load, now also fails the top's ring_traffic run with seed 2, in which a pair's data
differs. Mutants 20, 22, 23 and 28, all in a lane's data FIFO, were proved equivalent, and mutant 16, which shows
only in scan mode, was set aside by rule. The tool drew others in their place.

======= ======= ======== ========== ========== ==========
Level   Seed    Draw     m2 bench   m3 bench   m8
======= ======= ======== ========== ========== ==========
group   2       all      29 of 30   29 of 30   29 of 30
group   2       control  19 of 20   20 of 20   20 of 20
======= ======= ======== ========== ========== ==========

The earlier figures are those of Second draw above. The only survivor is mutant 8, lane 4's ready taking
``fifo_count >= 4`` as always true, which is the survivor of the earlier draw. It is still not answered by any run.
Second draw above argues that the seven other lanes, which the pair buffer feeds in the same cycle and whose ready
the group ANDs with lane 4's, are never ready while lane 4 lacks its four bits. This is argued, not proved.

The bench check runs only the bench that the group's design file names, which is the top's bench. Its 17 items are
the twelve runs, the instance check, the three clocks and the reset, and none is a run of ``track_group_tb``. Sign-off
counts an extra bench for mutants and coverage only, so the three runs of the group's own bench (frame_strobe with
seeds 1 and 2, and seed_load) were run by the mutants check of m8, twice each with no mutant on. Every one printed
``BENCH PASS`` (20 pairs on each of 8 lanes in frame_strobe, 12 pairs in seed_load) in about 0.03 s. They are seen
in that check's logs and are not items of its report. The group's coverage was not run in m8.

Gate-level simulation passes all twelve runs of the top's bench on each netlist from three random starts and from
all ones, as it did in c9's own sign-off run. The group's own bench is not part of it. The twelve runs took 22.9 s of
simulation together in the bench check and 26.4 s in the mutants run, which ran side by side (load average up to
10), against the 40 s budget.

Coverage
--------

Run m4 (``signoff run --only lock,design,bench,coverage`` of both levels on the final bench) gives 99.6% of lines and
99.5% of branches in the group, and 98.9% and 99.1% in the top. Its bench simulation took 16.6 s (group) and 22.8 s
(top), longer than in m2 because a layout build was running on the same machine, and still under the 40 s budget.

Run m5 (``signoff run --only gatesim``) of both levels on the synthesized and final netlists of the build of run t21
passes all eleven runs on each netlist from three random starts and from all ones, pair_count included. The group's
own bench is not part of gate-level simulation.
