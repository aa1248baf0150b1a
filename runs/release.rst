Releases
========

Release 1.6
-----------

Release 1.6 is the commit whose README names it. It mends the crossings' response to a reset of the core domain
alone (design review R40 and R43 to R46), the mirror of release 1.5's ring reset repair, and closes five sentences of
the documents that still denied the first ``clk`` edges after a ring reset's fall.

Cause and repair
~~~~~~~~~~~~~~~~

A core reset alone cleared the ring end of each status crossing (its acknowledge, request synchronizer and value)
from a reset synchronizer of either reset, whose assertion is asynchronous. The value feeds ``read_data`` of the
top's PAIRS_LOW, PAIRS_HIGH and STATUS and of each group's PAIRS, and the ring node registers ``read_data`` into
``ring_out``, which only ``ring_rst_n`` clears, so a fall inside the node's setup window could split a read's byte
between the old value and 0 (0x5A read as 0x42). The status hold register was cleared by either reset too, so a
transfer taken at the first ``ring_clk`` edge after the fall could load a mix of the held value and 0. The
configuration crossing's ring end was cleared the same way: a fall in a launch cycle cut ``ring_launch`` between
``ring_clk`` edges, and with it the load of the hold register, which has no reset, and the clear of the top's start
flag, which only ``ring_rst_n`` clears. A bench without delays cannot show the split.

Commit 653c93c clears the ring end of both crossings at ``ring_clk`` edges from a two-flop synchronizer of the core
reset (synthesis merges the two crossings' identical synchronizers into one). The status request and the
configuration acknowledge, which a core reset clears at once, pass three flops, one more than the clear. The status
handshake and its hold register take only the ring reset, so a transfer in flight finds its word unchanged, and a
status captured while the core reset clears the count reaches the ring end only under the clear and is
acknowledged without being taken. A review of the change found that gating ``ring_launch`` with the clear's flop
alone let a ring reset raise the launch between edges, since the reset sets pending and clears the request and the
acknowledge synchronizer on their own delays (R45). Commit c297a29 gates it with the reset pin as well, as before.
Status reads at the first three ``ring_clk`` edges after ``rst_n`` falls now return the old value and 0 from the
fourth, the first status transfer after a ring reset is loaded one edge earlier (the eighth), and configuration
transfers that meet one in flight leave four ``ring_clk`` edges apart rather than three. The crossing
configuration of both levels takes the core reset into the new synchronizer as a synchronizer, names the status
core end's reset synchronizer of the ring reset alone under the reset entry, and holds the three toggles to three
stages.

The group bench gains ``core_reset_read`` (PAIRS read with byte 2 at ring edges 1 to 6 after an ``rst_n`` fall
between edges, and reads after the release), ``ring_reset_read`` reads at the eighth and ninth edges after the ring
reset rises, and the top bench's ``core_reset`` reads STATUS and PAIRS_LOW at edges 1 to 5 after the fall. On
release 1.5's crossings these fail:

.. code-block:: text

   step 2: PAIRS_LOW read at ring_clk edge 1 after the core reset returned 00, expected 04
   STATUS read at ring_clk edge 3 after a core reset at 116652.5 ns returned 00, expected 01
   top PAIRS_LOW read at ring_clk edge 9 after a ring reset returned 00, expected 03

The own check ``make check-crossing-resets`` simulates both crossings alone under 5,436 placed and random resets and
asserts that the ring end's outputs change only at ``ring_clk`` edges, the core end's only at ``clk`` edges, but for
their own reset's fall, that every value is one that the other side held, and that transfers resume. It passes on
the RTL and fails on each release 1.5 crossing (``make ci-crossings``):

.. code-block:: text

   crossing_reset: PASS 5436 trials, 25337 status values and 15892 configuration loads checked, 6007.4 us
   crossing_reset: FAIL status ring_value changed between ring_clk edges at 866.9505 ns
   crossing_reset: FAIL config ring_launch changed between ring_clk edges at 866.9505 ns

It cannot tell a three-flop synchronizer from a two-flop one, since the third flop matters only where a first flop
resolves one edge late in silicon.

Trials and release builds
~~~~~~~~~~~~~~~~~~~~~~~~~

The first pair of builds of commit 653c93c was stopped in the group's flow when the review found R45, and a second
pair of c297a29, run under the names c22 and c23 as well, was stopped after its first sign-off checks. Its group had
come out at 1542.24 x 771.12 um and its top at 3240.48 x 2054.64 um, over both locked die-area goals: the group's
floorplan derives its height from the synthesized cell area at 53% utilization, rounded up to a 15.12 um step, and
the crossing changes added 0.1% to the target (1,107,783 to 1,108,858 um2), which took it over the step from
756 um. Commit c4146dc holds the outline at its size at RTL freeze, on which the top's floorplan and both goals rest.
That pair's top also missed hold in shift by 0.031 ns at the fast corner (``scan_in[19]`` to ``u_group3/scan_in[3]``)
on its larger die; the pair from c4146dc met it.

c22 and c23 are ``make track_group-views track_formatter-views THREADS=8`` of commit c4146dc from clean checkouts into
empty folders of their own, side by side. The record was renewed from c22 at both levels (commits f29fece and 00bd8d4,
which change no stage input), both checkouts were moved to 00bd8d4, the chain descriptions were traced again from the
final databases, and ``make signoff THREADS=8`` was run on each build. No ECO script or metal-change patch was made
for an earlier layout, so none stays in the tree.

Both makes ended with status 0. Both levels gave SIGNOFF PASS in both builds:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

``scripts/compare_builds.sh`` compared the two builds at the end:

.. code-block:: text

   compare_builds: PASS every stage output identical

Every own check passed in both with the same figures: the scan flush of all 20 chains and the 22 changes of
``scan_en``, the four-state checks, the crossings' reset check, flat timing in every mode at both corners (setup
+0.076 ns in func and capture and +1.775 ns in shift at the slow corner, hold +0.050 ns), clock-path slew (0.567 ns
slow, 0.362 ns fast), the phases (8.340 ns slow, 9.243 ns fast), the ``scan_en`` window (T0 + 0.81 to T1 - 15.95 ns
allowed at the slow corner), hold cells (2.85% and 4.20%), the shift IR drop of both levels (0.981% VDD, 1.061% VSS),
TopMetal2 spacing, the group power (25.2 mW configured, 25.073 mW measured), the workload IR drop of both levels
(1.038% VDD, 1.077% VSS), the floorplan checks, the tree latencies, the reset trees and ``make power-report``.
``make clock-power`` read 5,187.7 uW for the group's clock network and 4,762.2 uW for the top's.

The mutant draw of c22's group sign-off caught 26 of 30 (100% of the control mutants) and left four survivors in the
crossings and the pair buffer: 3 (``byte_valid`` never reset, answered in the function record), 6 (the group's
``ring_launch`` stuck at 1), 13 (the status core end never reset by the ring reset) and 17 (the configuration
acknowledge synchronizer's first flop never reset). Run without the group's own bench, as a release counts it, the
draw caught the same 26 and 19 of the 20 control mutants (108, ``frame_ready``'s ``!frame_start`` stuck at 1,
survived there). Commit 96dca9f adds two steps to the top bench, which counts at a release: ``seed_bound``
sends four back-to-back writes to one seed byte and times a pair's address 0 between the fourth write's waiting load
and the load that an unwaited launch would give, and ``ring_reset`` lets a pair end about 350 ns into a ring reset and
reads each group's count at the ninth edge or later after the release. On copies of the RTL with mutants 6 and 13
they fail:

.. code-block:: text

   queued step 0: group 0's pair strobed at 151683.8 ns took the fourth write to seed byte 0, whose transfer cannot be loaded before 151736.2 ns
   group 0 PAIRS_LOW read at ring_clk edge 9 after a ring reset returned 1a, expected 1b, counting the pair that ended 351.1 ns after the fall

Mutant 17 matters only for a reset shorter than the specified 160 ns and stays a survivor.

========================================== ================= =================
Figure                                     c20 (release 1.5) c22 (release 1.6)
========================================== ================= =================
group setup, hold (sign-off)               +0.065, +0.109 ns +0.077, +0.058 ns
group clock-pin slew, typical              123.66 ps         121.59 ps
group port registers from their mean, slow 0.342 ns          0.393 ns
group workload power                       25.13 mW          25.07 mW
top setup, hold (sign-off)                 +0.057, +0.035 ns +0.010, +0.050 ns
flat setup, hold                           +0.045, +0.035 ns +0.076, +0.050 ns
block workload power                       125.44 mW         125.57 mW
hold cells, group and top                  3.25%, 4.68%      2.85%, 4.20%
top clock network                          4.70 mW           4.76 mW
========================================== ================= =================

The top's worst setup path is now ``chan_ready[16]`` into ``u_group2`` (+0.010 ns), through the input's hold cell
(R28). Not analysed: why the top's clock network rose by 0.06 mW. The slips of one edge in silicon are stated in the
documents and not simulated.

Release runs
~~~~~~~~~~~~

From c22's checkout at 96dca9f on its build, ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

Coverage was 99.6% of lines and 99.5% of branches in the group and 99.2% and 99.4% at the top, and the mutant draws
caught 93.3% (95% of the control mutants) and 96.7% (95%). The survivors are the group's 3, 17 and 108 and the top's
8 and 112. The continuous integration target ``make ci``, run by ``.ci/run`` from a clean clone of commit e5f061c
with an empty HOME, passed.

Release 1.5
-----------

Release 1.5 is the commit whose README names it. It mends the configuration crossing's response to a reset of the
ring domain alone (design review R37 to R42), which is the first change of the RTL since its freeze, and closes the
documents' open rules at the ports (input rate for short pairs, the first ring packet handled after a ring reset, the
start value after START_HIGH then START_LOW, a start flag met by a ring reset, the edge at which an update applies,
the first number after a load of the count, first words just after ``ring_rst_n`` falls, and when LENGTH may change).

Cause and repair
~~~~~~~~~~~~~~~~

A ring reset cleared the core end of each configuration crossing (its acknowledge, ``core_load``, ``core_loaded``
and, through ``take``, the load of the core copy) from a reset synchronizer, whose assertion is asynchronous. Core
registers that only ``rst_n`` clears sample those signals through logic of different depths, so a fall in the last
1.5 ns before a ``clk`` edge could split them: in each group the pair buffer could set ``read_first`` without reading
address 0 and go on reading addresses 1 to 7 during the reset (7 bytes a lane for a pair of L = 8, then a hang or
shifted data until ``rst_n``), and in the top ``update_load`` could be set without ``update_value`` being clocked, so
an old update was applied again. A bench without delays cannot show the split itself.

Commit 874f973 clears the core end at ``clk`` edges from a two-flop synchronizer of the ring reset
(``u_core_clear_sync``), which also gates ``take``. The request passes a three-flop synchronizer, one flop more than the
clear, because a ring reset clears the request at once: the core end is then cleared no later than the cleared
request arrives, and the reset's fall of the request is never taken as a transfer. The hold register has no reset and
is loaded only by a launch, and no launch is made while the ring end is in reset, so that a transfer in flight when a
reset falls finds the word unchanged. The core copy now loads at the fourth ``clk`` edge after ``ring_clk`` edge N + 2,
one edge later than before. The status crossings are unchanged: their core end feeds only its own registers and the
ring side. The crossing configuration of both levels covers the ring reset's path into the new synchronizer as a
synchronizer, names the status crossings' reset synchronizers alone under the reset entry, and holds the request's
synchronizer to three stages.

The bench follows the new timing (a load at the fourth edge, ``cw_ready`` high up to the fourth ``clk`` edge after the
fall) and gains three tests. The group bench's ``ring_reset_read`` drops ``ring_rst_n`` between ``clk`` edges so that a
pair's address 0 falls at edges 0 to 6 after it and checks every bit of every lane: the old seeds up to edge 3, the
reset seeds after, and the pairs sent during and after the reset. The top bench's ``ring_reset`` offers a first word at
edges 1 to 5 after a fall between edges, and sends START_HIGH writes whose load comes at edges 1 to 4 after the fall:
the next set carries the written start value for edges 1 and 2, and the count continues for 3 and 4. Run on release
1.4's RTL, ``ring_reset_read`` failed at the steps whose read came at edges 1, 2 and 3 (``lane 0 pair 0 (L=4) differs
from the model``, on all eight lanes) and ``ring_reset`` failed at its first words for edges 2 to 4 (``first word taken
at 80786.2 ns, planned for clk edge 2 after the ring reset at 80319.0 ns``). The START_HIGH steps were checked against a
changed expectation for edge 2, which failed as it should, and against copies of the crossing with a one-flop and a
three-flop clear, which failed; a copy whose ``take`` ignores the clear passed, since nothing at the ports shows a
reload of the core copy while it is marked not loaded.

Trials and release builds
~~~~~~~~~~~~~~~~~~~~~~~~~

c18 and c19 were ``make track_group-views track_formatter-views THREADS=8`` of commit 874f973 from clean checkouts
into empty folders, side by side. The group's flow ended at -0.014 ns, and its sign-off on c18 failed in two checks
while every other one passed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.013619 ns (at least 0), read_reserve$_DFF_PN0_/Q to u_pair_buffer/u_seed_gate/u_cell/GATE
   fail slew/func/typ_1p20V_25C: 153.43 ps (at most 150), pair_seed[37]$_DFF_PN0_/CLK; 6 of 3339 pins over

The setup path runs through an sg13g2_a22oi_1 that drives 0.161 pF across 180 um (2.07 ns of slew), which the ECO
stage's buffering could not take (RSZ-0075). The clock-pin slew is on the seed gate's leaf, an sg13g2_buf_2 with six
``pair_seed`` registers and two sg13g2_buf_8 that the fix stage had put beside two others, whose inputs load the leaf
further. Both tops were stopped in detailed routing. The group then passed the post-route pass that the top already
had (trial tp1, on a copy of c18's group): its sizing on extracted parasitics took setup to +0.069 ns with one cell
resized, but its five buffers beside registers left the last ``pair_seed`` register on that leaf at 225 ps (a timing
query on the flow's typical extraction). In tp2 the pass takes a leaf buffer up in drive strength before it puts a
buffer beside a register, which took the seed gate's leaf to sg13g2_buf_4, and the group's sign-off passed every check
but the record (setup +0.065 ns, hold +0.109 ns, clock-pin slew 123.66 ps, 25.127 mW). The top keeps the buffers
beside its registers.

c20 and c21 are ``make track_group-views track_formatter-views THREADS=8`` of commit fdf864c from clean checkouts
into empty folders of their own, side by side. Every stage output of the two is byte-identical, and c20's group is
byte-identical to tp2's. The record was renewed from c20 at both levels (``--only routing,slack,exceptions,power,
placement,size,constrained,bench --record``, commit a53eb16), with the top's configured group power raised to 25.2 mW
(25.127 mW rounded up) first, and both checkouts were moved to a53eb16, which changes no stage input, for ``make
signoff THREADS=8``. Both levels gave SIGNOFF PASS in both builds, and every own check passed but flat timing:

.. code-block:: text

   flat_timing: FAIL mode shift corner slow setup -0.338 ns hold 0.232 ns
   flat_timing: FAIL mode capture corner slow setup -0.338 ns hold 0.231 ns

In shift and capture ``rst_n`` goes from its port through the bypass multiplexers straight into each group, and it
reached ``u_group2`` at 3.44 ns through three sg13g2_buf_2, against the 2.5 ns that the group's sign-off takes for the
pin. The flow times this path against the group's view, whose check counts the group's clock latency, so no repair
touched it. The post-route pass now takes every buffer on the path from a reset port to a block's reset pin to
sg13g2_buf_8 (commit 6e9db44). On a copy of c20 (trial tp3) it took seven buffers up, left the group's post-route
database byte-identical, and flat timing passed in every mode at both corners (shift slow +1.191 ns). Both checkouts
were moved to 6e9db44 and ``make signoff THREADS=8`` was run again on their builds, which reran the group's post-route
pass (byte-identical) and the top from its post-route pass on.

Both makes ended with status 2: the group gave SIGNOFF PASS and every own check passed, and the top failed only its
record check:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fail excepted_endpoints: 10710, recorded as 10704 (within 0.02)
   SIGNOFF FAIL track_formatter (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The pass's buffers add six excepted endpoints, and the record check holds that count exactly. The top's rows were
renewed from c20 (commit c69c87c, no stage input changed), both checkouts were moved to it, and the top's sign-off was
run again on each build:

.. code-block:: text

   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

``scripts/compare_builds.sh`` compared the two builds at the end:

.. code-block:: text

   compare_builds: PASS every stage output identical

Every own check passed in both with the same figures: the scan flush of all 20 chains and the 22 changes of
``scan_en``, the four-state checks, flat timing in every mode at both corners (setup +0.045 ns in func and capture
and +1.191 ns in shift at the slow corner, hold +0.035 ns), clock-path slew (0.537 ns slow, 0.324 ns fast), the
phases (8.432 ns slow, 9.318 ns fast), the ``scan_en`` window (T0 + 1.40 to T1 - 15.70 ns allowed at the slow corner),
hold cells (3.25% and 4.68%), the shift IR drop of both levels (0.886% VDD, 0.964% VSS), TopMetal2 spacing, the group
power (25.2 mW configured, 25.127 mW measured), the workload IR drop of both levels (1.026% VDD, 1.072% VSS), the
floorplan checks, the tree latencies, the reset trees and ``make power-report``. ``make clock-power`` read 5,197.7 uW
for the group's clock network and 4,696.2 uW for the top's.

========================================== ================= =================
Figure                                     c16 (release 1.4) c20 (release 1.5)
========================================== ================= =================
group setup, hold (sign-off)               +0.025, +0.064 ns +0.065, +0.109 ns
group clock-pin slew, typical              149.86 ps         123.66 ps
group port registers from their mean, slow 0.447 ns          0.342 ns
group workload power                       25.06 mW          25.13 mW
top setup, hold (sign-off)                 +0.058, +0.053 ns +0.057, +0.035 ns
flat setup, hold                           +0.106, +0.053 ns +0.045, +0.035 ns
block workload power                       124.97 mW         125.44 mW
hold cells, group and top                  3.02%, 3.96%      3.25%, 4.68%
top clock network                          4.61 mW           4.70 mW
========================================== ================= =================

Not analysed: why the top's hold cells rose by 125 and its clock network by 0.09 mW, over release 1.3's own bars of
4.5% and 4.67 mW. The ring reset's slip of one edge in silicon is stated in the documents and not simulated.

Release runs
~~~~~~~~~~~~

From c20's checkout at c69c87c on its build, ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

Coverage was 99.6% of lines and 99.5% of branches in the group and 99.2% and 99.4% at the top, and the mutant draws
caught 93.3% (95% of the control mutants) and 96.7% (95%). The survivors are the group's 3, 18 and 107 and the top's
8 and 110, the mutants that the function checks' record answers (the top's as 7 and 111 there). The continuous
integration target ``make ci``, run by ``.ci/run`` from a clean clone of commit 0c78061 with an empty HOME, passed.

Release 1.4
-----------

Release 1.4 is the commit whose README names it. It builds the group's clock as a designed distribution to its sinks
(specification, Group clock distribution, and the plan under Power) and answers the review of that plan (R31 to R36),
with no change to the RTL, the testbench, a port or a cycle at the ports. The record of the group's power, with the
before figures of c14, the trials and the before-and-after tables, is ``runs/group_power.rst``.

Release builds (c16, c17)
~~~~~~~~~~~~~~~~~~~~~~~~~

c16 and c17 are each ``make signoff THREADS=8`` of commit 146ab3b from a clean checkout beside the locked limits into
an empty build folder of its own (``rel_g`` and ``rel_h``), started together at 04:40 on one machine of the
project's kind with the flow's pinned thread counts and run to the end with no stop and no change of checkout. Commit
146ab3b renews the record (``runs/signoff.csv``) from trial p7's group sign-off and trial p7t's top, so that the
builds' record check compares them with the new power. A first pair started at commit 7aac3d7, whose record still
held release 1.3's power, was stopped during the group's synthesis, when that was seen, and both its folders were
emptied before the pair of 146ab3b started. Both makes ended with status 0 after 168 and 169 minutes.

``scripts/compare_builds.sh`` compared the two builds:

.. code-block:: text

   compare_builds: PASS every stage output identical

The same script found c16's group identical to trial p7's and c16's top identical to trial p7t's at every stage
output, and against release 1.3's c14 the synthesized netlists and floorplans of both levels and the group's
placement identical; the top's placement differs, since its timing-driven placement reads the group's new views.

Both sign-offs gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed in both, with the same figures: the scan flush of all 20 chains and the 22 changes of
``scan_en``, the four-state checks, flat timing in every mode at both corners (setup +0.106 ns, hold +0.053 ns),
clock-path slew (0.508 ns slow, 0.307 ns fast), the phases (8.358 ns slow, 9.300 ns fast), the ``scan_en`` window
(T0 + 1.67 to T1 - 17.81 ns allowed at the slow corner), hold cells (3.02% and 3.96%), the shift IR drop of both
levels (1.054% VDD, 0.954% VSS), TopMetal2 spacing, the group power (25.1 mW configured, 25.06 mW measured), the
workload IR drop of both levels (1.064% VDD, 1.065% VSS), the floorplan checks, the tree latencies, the reset trees and
``make power-report``. ``make clock-power`` read 5,169.3 uW for the group's clock network (9,450.0 uW in c14) and
4,608.8 uW for the top's (4,667.1 uW).

Release runs
~~~~~~~~~~~~

From c16's checkout on its build, ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

Coverage was 99.6% of lines and 99.5% of branches in the group and 99.2% and 99.4% at the top, and the mutant draws
caught 93.3% (95% of the control mutants) and 96.7% (95%), as in release 1.3's release runs; the survivors are the
ones that the function checks' record answers (the group's 3, 18 and 107, the top's 7 and 111).

The record was then renewed from c16 at both levels (``--only routing,slack,exceptions,power,placement --record``),
which left ``runs/signoff.csv`` unchanged: c16's figures equal p7's and p7t's. The top's ``timed_endpoints`` row,
25,459, is not among those checks and stays c14's; c16's sign-off reads 25,473, within the record's 2%.

Release 1.3
-----------

Release 1.3 is the commit whose README names it. It replaces the top's core clock tree with the designed
distribution of the specification's Top clock distribution, and answers the design review of release 1.2 (R15 to
R18) and the review of the plan (R19 to R30). The RTL and the testbench are unchanged, and every stage output of the
group is byte-identical to release 1.2's c12. The record of the distribution, with its trials, the cause of
release 1.2's hold-cell rise and the before-and-after table, is ``runs/top_clock_tree.rst``.

Release builds (c14, c15)
~~~~~~~~~~~~~~~~~~~~~~~~~

c14 and c15 are each ``make signoff THREADS=8`` from a clean checkout beside the locked limits into an empty build
folder of its own (``rel_e`` and ``rel_f``), run side by side on one machine of the project's kind with the flow's
pinned thread counts. Both checkouts started at commit f5f2533. While both tops were in their ECO stage, the trial d4
showed a hold miss that the post-route pass had made. Both makes were stopped between stages (their running ECO
stage went on to its end) while the change was tested on d4's database, and both checkouts were moved to commit
891ead0, which changes only that pass (``flow/lib/post.tcl``), before either make started a stage that reads it. Before their top sign-off
they were moved to 8f2a1a5, which renews the record (``runs/signoff.csv``) from d4 and changes no flow input. Every
stage therefore ran once, from an empty folder, with the flow of 891ead0, and the stamps of both builds hash those
files. Both makes ended with status 0 after 166 minutes, about four of them stopped.

``scripts/compare_builds.sh`` compared the two builds:

.. code-block:: text

   compare_builds: PASS every stage output identical

Both sign-offs gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed in both, with the same figures: the scan flush of all 20 chains and the 22 changes of
``scan_en``, the four-state checks, flat timing in every mode at both corners (setup +0.109 ns, hold +0.051 ns),
clock-path slew (0.468 ns slow, 0.273 ns fast), the phases (8.516 ns slow, 9.357 ns fast), the ``scan_en`` window
(T0 + 1.64 to T1 - 17.07 ns allowed at the slow corner), hold cells (2.93% and 3.80%), the shift IR drop of both
levels (1.169% VDD, 0.978% VSS), TopMetal2 spacing, the group power (30.0 mW configured, 29.62 mW measured), the
workload IR drop of both levels (1.178% VDD, 1.205% VSS), the floorplan checks, the tree latencies and the reset
trees. ``make clock-power`` read 4,667.1 uW for the top's clock network (6,982.5 uW in c12).

Release runs
~~~~~~~~~~~~

From c14's checkout on its build, ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

Coverage was 99.6% of lines and 99.5% of branches in the group and 99.2% and 99.4% at the top, and the mutant draws
caught 93.3% (95% of the control mutants) and 96.7% (95%).

The record was then renewed from c15's top (``--only routing,slack,exceptions,power,placement --record``), so that
it holds the release build's figures; the group's rows are c10's, which c14's group matches.

Release 1.2
-----------

Release 1.2 is the commit whose README names it. It makes one clean ``make signoff`` repeat the next, and it
answers the design review of release 1.1 (design review, Review of release 1.1). The RTL is unchanged. Its builds
are c12 and c13, each ``make signoff THREADS=8`` of commit 2fd848d from a clean checkout beside the locked limits
into an empty build folder of its own, run side by side on one machine of the project's kind with the flow's
pinned thread counts (six in the group, eight at the top).

Cause of the unrepeatable top placement (R10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the clean builds of one flow, c3, c4 and c7 matched one another bit for bit, and so did c8 and c9, while c6 parted
from c4 in the top's placement stage. All of them ran on machines of one kind, with every stage's thread count pinned
by the Makefile (six threads in the group, eight at the top, since commit f091a02, which is older than c3). The first
line that differed in the two placement logs was the mirroring step after detailed placement:

.. code-block:: text

   c4: [INFO DPL-0020] Mirrored 5004 instances   [INFO DPL-0022] HPWL after 1556728.4 u
   c6: [INFO DPL-0020] Mirrored 5005 instances   [INFO DPL-0022] HPWL after 1556731.0 u

That step was OpenROAD's ``optimize_mirroring``. The installed OpenROAD (26Q2) holds the class
``dpl::OptimizeMirroring`` with ``findNetBoxes``, ``findMirrorCandidates`` and ``mirrorCandidates``, and the public
source of that class, read beside it (the installed build's own source was not read), keeps each net's box in a hash
table keyed by the net's address, copies the table into a list, and sorts the list by box length with
an unstable sort. The candidate cells are taken in that list's order and flipped one at a time, each only if its
nets do not get longer, so a flip depends on the flips before it. Nets of equal length therefore come in an order of
memory addresses, which follow the session's allocation history and the address-space randomisation, and a cell
whose nets tie can be flipped in one run and not in the next. The tool's other steps in the flow were not read.

The step repeats in most sessions. On the top's placement of c8, with every flip undone, ``optimize_mirroring`` gave
the same 4,932 flips and the same net length in eight fresh sessions, and so did the group's in four. Run again on
the top's placement as it stood, it gave the same result in six sessions and in three more without address
randomisation (``setarch -R``). A fresh session reads the database in one order, so these runs do not reproduce the
allocation history of a flow stage. That is consistent with one build in six (c3, c4, c6, c7, c8 and c9) parting
from the others.

The flow no longer calls ``optimize_mirroring``. ``mirror_for_wire_length`` (``flow/lib/openroad.tcl``) applies the
same rule in the placement and clock-tree stages, with the nets ordered by length and then name and each net's pins
by cell and pin name, so the order depends on the database's content alone. On the same two placements it gives the
tool's gain:

======================= ====================== ====================== ========================
Placement of c8         before                 optimize_mirroring     mirror_for_wire_length
======================= ====================== ====================== ========================
track_group             918,471 um             897,302 um (11,362)    897,294 um (11,352)
track_formatter         1,566,975 um           1,552,702 um (4,932)   1,552,714 um (4,931)
======================= ====================== ====================== ========================

Lengths are the sum of every signal net's box, as the tool reports them. The count of flipped cells is in brackets.
It runs in 3.5 s in the group and 1.9 s at the top. The pass prints its own length sum, which leaves out the
nets of more than 100 pins as the tool does when it chooses.

First builds (c10, c11)
~~~~~~~~~~~~~~~~~~~~~~~

c10 and c11 were the same two runs of commit 49f2f6c, which held every change of this release but the last. Their
outputs were compared stage by stage with ``scripts/compare_builds.sh``, from the synthesized netlist through every
stage's database, the final DEF, netlist, GDS and SPEF (without its date line) to the views, and all 45 files were
identical. The record was renewed from c10 while both flows ran (commits 28db47d and 2b3c179), before their sign-off
steps read it, and no input of the flow differs between 49f2f6c and 2b3c179. Both sign-offs read:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fail slew/func/typ_1p20V_25C: 248.81 ps (at most 150), u_column_assembler/g_partial[2].slot[31]$_DFF_PN0_/CLK; 3 of 2527 pins over
   SIGNOFF FAIL track_formatter (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults

The tree builder had left a leaf buffer of the column assembler's slot gate 2 about 600 um from its seven registers.
The fix stage gave four of them a buffer each, from the slew it read before its own reroute, and the reroute of that
net then left the other three at 249 ps (typical) behind 184 fF of wire. The post-route pass now applies the fix
stage's rule once more on the rerouted result (commit 2fd848d). On a copy of c10's fix database it added three
buffers, and the sign-off's clocks, slack, electrical, routing and antenna checks then passed at the top. Every own
check of c10 passed (the make of c11 was stopped during its own checks, since its outputs equal c10's).

Release builds (c12, c13)
~~~~~~~~~~~~~~~~~~~~~~~~~

c12 and c13 are ``make signoff THREADS=8`` of commit 2fd848d, started together at 14:05 from two clean checkouts,
each into an empty build folder of its own. Their stage outputs, compared as above, are identical in all 45 files
(``compare_builds: PASS every stage output identical``). Every group output and every top output up to the fix stage is also identical to c10's and c11's, so the
four builds agree wherever their inputs do. Both sign-offs read the record of c10 and gave:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults
   check_floorplan: track_group passed
   check_floorplan: track_formatter passed

Every own check passed in both runs, with the same figures: the scan flush of all 20 chains and the 22 changes of
``scan_en``, the four-state runs on the RTL and the netlists, flat timing in func, shift and capture at both corners,
clock-path slew, phases, the ``scan_en`` window, hold cells, shift IR, TopMetal2 spacing, the configured group power
and the workload IR of both levels, and both made the tree latency and reset reports. Both makes ended with status 0.

The release runs were made from c12's checkout on its build, each into a folder of its own:

.. code-block:: text

   signoff run --release -j 4 -D build=build signoff/track_group.toml --out <folder of its own>
   signoff run --release -j 4 -D build=build signoff/track_formatter.toml --out <folder of its own>

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

The record in ``runs/signoff.csv`` holds c10's figures, which c12 matches within the record's 2% (the top's hold
slack reads +0.051 ns against the recorded +0.055 ns, and its cell area 286,330 against 286,243 um2, from the three
buffers of the post-route pass).

The stage stamps no longer depend on how the build folder is named. After c10 was built with ``BUILD=build``, make
given the same folder by its absolute path and by the path of the folder behind the link ran nothing and touched no
file:

.. code-block:: text

   $ make place BUILD=/work/rel_a/build                     (prints nothing, status 0)
   $ make place BUILD=/var/cache/track_formatter/rel_a      (prints nothing, status 0)

Both clean builds ran side by side on one machine with 15 cores, so at the top their 16 pinned threads shared them.
Each took 142 minutes to the end of its own checks.

Figures of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ================== ==================
Figure                                       c8 (release 1.1)   c12 (release 1.2)
============================================ ================== ==================
group setup, hold, sign-off                  +0.102, +0.045 ns  +0.098, +0.051 ns
top setup, hold, sign-off                    +0.049, +0.052 ns  +0.064, +0.051 ns
group wire length                            1,189,493 um       1,196,353 um
top wire length                              1,955,979 um       1,980,313 um
hold cells, group and top (own check)        2.84%, 4.47%       2.93%, 6.26%
flat setup, slow, func and capture           +0.118 ns          +0.044 ns
flat hold, worst                             +0.050 ns          +0.051 ns
clock-path slew, worst                       0.624 ns           0.695 ns
adjacent phases, slow and fast               8.751, 9.441 ns    8.521, 9.376 ns
scan_en window at a 60 ns stop, slow         37.5 ns            40.1 ns
shift IR of both levels at 1.25 x, VDD, VSS  1.066%, 0.963%     1.173%, 0.973%
workload IR of both levels at 1.25 x         not measured       1.198%, 1.228%
group power, configured for the top          29.58, 29.7 mW     29.62, 30.0 mW
core reset, slew and recovery, slow          1.251 ns, +0.458   0.493 ns, +4.144
top mutants, all and control                 96.7%, 95%         96.7%, 95%
============================================ ================== ==================

The top's flat setup margin fell from +0.118 to +0.044 ns and its hold cells rose by a third, both with a
placement that differs from c8's everywhere (closure record, Release 1.2 flow changes). Both stay inside their
limits. The core reset figures are from ``make reset-report``.

Release 1.1
-----------

Release 1.1 is the commit whose README names it. Its build is run c8, ``make signoff THREADS=8`` of commit 0d781e2
from a clean checkout beside the locked limits into an empty build folder. Its make process was stopped by mistake
during the top's detailed routing, whose own process ran on to its end, and the same ``make signoff`` was started
again in the same folder at commit 18bdf39 once the routed database was written. The commits after 0d781e2 change no
input of the build: they add the bench's new checks, documents and run records, the top's sign-off configuration
without the crossing entry that c8 no longer uses, and the figures of c8 in ``runs/signoff.csv`` (commit 66d778f).

c8's own sign-off read:

.. code-block:: text

   fail excepted_endpoints: 14300, recorded as 14312 (within 0.02)
   SIGNOFF FAIL track_group (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   fail static/u_group*.scan_out: u_group*.scan_out, scan_out: matches no crossing that an earlier entry has not taken
   fail excepted_endpoints: 10838, recorded as 10846 (within 0.02)
   SIGNOFF FAIL track_formatter (not signed off): 28 passed; failed: crossings, levels, record; not applicable: frozen, rebuilt, faults

The record held c6's figures, and every chain of c8's group ends on a ``clk`` flop, where chain 0 of c6 and c7 ended
on a ``ring_clk`` flop, so the entry for the groups' ring-domain scan outputs matched nothing. The top's ``levels``
failed with the group's record. After the record was renewed from c8 and the entry removed, the release runs were
made from a checkout of 66d778f on the build of c8:

.. code-block:: text

   signoff run --release -j 4 -D build=build signoff/track_group.toml --out build/signoff/track_group
   signoff run --release -j 4 -D build=build signoff/track_formatter.toml --out build/signoff/track_formatter

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults

While the top's release run was going on, ``make pictures`` was started with the build folder given as an absolute
path. The stage stamps hash the input files' paths as well as their contents, so make took every group stage as out
of date and re-ran the group's flow in c8's folder from its floorplan. It was stopped in the group's view stage. The
rebuilt group's GDS, netlist, LEF and slow and fast Liberty views are byte-identical to c8's own (its SPEF differs
only in the date line), the typical view was restored from c8's hand-off copy, no stage of the top was touched, and
both release runs had read the group's files before the final stage rewrote them (the top's run ended at 07:12, the
group's final stage at 07:17). The pictures were then drawn by calling their script directly.

Every own check passed on c8: the scan flush of all 20 chains and the 22 changes of ``scan_en``, the four-state
runs, flat timing in func, shift and capture at both corners, clock-path slew, phases, the ``scan_en`` window, hold
cells, shift IR, TopMetal2 spacing and both floorplan checks.

============================================ ================== ==================
Figure                                       c6 (release 1.0)   c8 (release 1.1)
============================================ ================== ==================
group setup, hold, sign-off                  +0.057, +0.040 ns  +0.102, +0.045 ns
top setup, hold, sign-off                    +0.064, +0.032 ns  +0.049, +0.052 ns
top wire length                              1,985,100 um       1,955,979 um
hold cells, group and top (own check)        3.03%, 3.67%       2.84%, 4.47%
flat setup, slow, func and capture           -0.029 ns          +0.118 ns
flat hold, worst                             +0.040 ns          +0.050 ns
clock-path slew, worst                       0.559 ns           0.624 ns
adjacent phases, slow and fast               8.865, 9.473 ns    8.751, 9.441 ns
scan_en window at a 60 ns stop, slow         37.2 ns            37.5 ns
shift IR of both levels at 1.25 x, VDD, VSS  0.959%, 0.947%     1.066%, 0.963%
workload IR of the top, VDD, VSS             0.906%, 0.924%     0.907%, 0.925%
top mutants, all and control                 93.3%, 95%         96.7%, 95%
============================================ ================== ==================

Clean run of the released flow (c9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run c9 is ``make signoff THREADS=8`` of commit 66d778f, the commit of the release runs, from a clean checkout beside
the locked limits into an empty build folder, run without a stop in 138 minutes. It rebuilt both levels to GDS
byte-identical to c8 (both GDS files and both final netlists compared equal), and its sign-off, with the record of
c8, passed at both levels:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults
   check_floorplan: track_group passed
   check_floorplan: track_formatter passed

Every own check of c9 passed with c8's figures, and ``make signoff`` ended with status 0.

Release 1.0
-----------

Release 1.0 is commit d503233. Its build is run c6, ``make signoff THREADS=8`` of commit c388973 from a clean
checkout beside the locked limits into an empty build folder (104 minutes). Commit d503233 differs from c388973 only
in the top's rows of ``runs/signoff.csv``, which were renewed from c6 with ``--record`` on routing, slack and
exceptions, and in no input of the build. The release runs were then made from a checkout of d503233 on the build of
c6:

.. code-block:: text

   signoff run --release -j 6 -D build=build signoff/track_formatter.toml --out <folder of its own>
   signoff run --release -j 3 -D build=build signoff/track_group.toml --out <folder of its own>

   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

c6 itself read SIGNOFF PASS at the group and, at the top, every check but the record:

.. code-block:: text

   fail excepted_endpoints: 10846, recorded as 10862 (within 0.02)
   SIGNOFF FAIL track_formatter (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record then held the figures of c4, a clean ``make signoff`` of commit 05dee1d with the same flow. The two top
builds part in the top's placement stage, at the mirroring step after detailed placement, from identical inputs:

.. code-block:: text

   c4: [INFO DPL-0020] Mirrored 5004 instances   [INFO DPL-0022] HPWL after 1556728.4 u
   c6: [INFO DPL-0020] Mirrored 5005 instances   [INFO DPL-0022] HPWL after 1556731.0 u

From there the hold cells differ (534 against 521 after the post-route pass), and with them the count of excepted
endpoints. c3 (the development build of t22) and c4 had matched each other bit for bit, so the step repeats in most
runs and not in all. It is left in the flow for now. Two clean runs of one flow can therefore differ in the last few
hold cells, and the record of one run can fail the other by a few endpoints.

Figures of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ================== ==================
Figure                                       c4 (05dee1d)       c6 (release)
============================================ ================== ==================
top setup, sign-off                          +0.061 ns          +0.064 ns
top hold, sign-off                           +0.044 ns          +0.032 ns
top wire length                              1,973,274 um       1,985,100 um
top hold cells (own check)                   3.57%              3.67%
flat setup, slow, func and capture           -0.034 ns          -0.029 ns
flat hold, worst                             +0.040 ns          +0.040 ns
clock-path slew, worst                       0.606 ns           0.559 ns
adjacent phases, slow and fast               8.917, 9.499 ns    8.865, 9.473 ns
scan_en window at a 60 ns stop, slow         39.8 ns            37.2 ns
shift IR of both levels at 1.25 x, VDD, VSS  0.984%, 0.935%     0.959%, 0.947%
workload IR of the top, VDD, VSS             0.906%, 0.924%     0.906%, 0.924%
============================================ ================== ==================

The group is the same in both (SIGNOFF PASS, setup +0.057 ns, hold +0.040 ns). In c6 the scan flush of all 20
chains, the 22 changes of ``scan_en``, the four-state runs, clock-path slew, phases, the ``scan_en`` window, hold
cells, shift IR, TopMetal2 spacing and both floorplan checks passed. Flat setup failed at -0.029 ns (``chan_ready[1]``
into a lane register of group 0) in func and capture at the slow corner, which is the open item of
``signoff/pending``, so ``make signoff`` ended with status 2 on that check alone. The design is therefore released
with the sign-off command's PASS at both levels and with flat setup not met.
