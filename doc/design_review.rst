Design review
=============

The plan of the track formatter was reviewed against its requirements before design work began. Each finding was
shown with a concrete failing case, and the plan was changed before the RTL was written. Findings F1 to F16 come
from the review of the first plan, and S1 to S6 from a second review of the revised one. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - ``frame_ready`` stayed high while a strobe was on its way, so a second strobe restarted every sync one cycle
       late or cut a pair short.
     - serious
     - ``frame_ready`` means that every lane has sent its pair and holds the next one's first bits. It drops when
       the group loads a strobe, and the controller re-arms only after seeing all four low.
     - ``+test=workload`` and ``+test=backpressure``, one strobe per pair and full length on every track
   * - F2
     - With the FIFO behind the field multiplexer the next pair's data went out ahead of its sync, and stalling
       the encoder instead cost five cycles a pair (8.49 Gb/s).
     - serious
     - A data FIFO between the encoder and the field multiplexer, sized for the frame handshake and the next sync
       and header.
     - ``+test=workload`` (input rate at least 8.5 Gb/s), field order in the reference model's tests
   * - F3
     - The rotation offset was taken up to three sets before the header's data set number, so at a change from
       set 7 to 8 all 32 pairs landed one track off.
     - serious
     - A tag {data set, wrap, L} for each set in a four-entry FIFO, from which both the offset and the header are
       taken.
     - ``+test=data_set_wrap``
   * - F4
     - A steady ``chan_valid`` inside a pair was promised, which would need about 1 kbit of buffer per lane.
     - serious
     - ``chan_valid`` is bursty, and only the order and content of the beats are specified.
     - ``+test=backpressure`` and ``+test=workload``, which check order and content, not cadence
   * - F5
     - A plain clock multiplexer on ``scan_en`` put an edge on two groups at once, because two shift phases were
       always high.
     - serious
     - A glitch-free clock switch of two latch-based clock gates, with ``clk`` and ``ring_clk`` parked low while
       ``scan_en`` changes.
     - scan shift simulation, entering and leaving shift from every divider state
   * - F6
     - The reset distribution registers after the bypassed synchronizer were on the chains, so a shifted 0 reset a
       group.
     - serious
     - The test bypass is at each group reset pin, after the last distribution register.
     - scan shift simulation with all-zero, all-one and alternating patterns
   * - F7
     - A core reset alone cleared one end of a toggle synchronizer, so whether the written values were reloaded
       depended on the number of earlier writes.
     - serious
     - Either reset returns both ends of every crossing to idle, and a full reload follows.
     - ``+test=core_reset`` and ``+test=ring_reset``, after an odd and an even number of writes
   * - F8
     - The ring nodes saw a length write at different times, so one group split a pair across two sets.
     - serious
     - L, wrap and the data set number exist only in the top and travel with the set (``slice_last``,
       ``frame_length``).
     - ``+test=ring_traffic``
   * - F9
     - Top 1.1% and group 0.5% added to exactly 2.0% at 1.25 times the power, against a limit under 2%.
     - serious
     - The group's share is 0.45%, for 1.94% in all.
     - signoff's ir check at both levels, IR-drop script for shift
   * - F10
     - A group outline sized from the synthesized area reached 62 to 64% once scan, trees and repair were added.
     - serious
     - The outline is sized from the grown area (about 1,440 x 720 um) and corrected after the first routed run.
     - floorplan check
   * - F11
     - One TopMetal1 strap per rail in one channel dropped about 1.5% feeding the band, and current through a
       group's pins was counted at neither level.
     - serious
     - The top carries all north-south current in its own TopMetal1, in both channels and in east and west margins
       of 60 um.
     - signoff's ir check at the top with the taps as the only sources, IR maps
   * - F12
     - A single offset register rotated the last column of a set with the next set's offset.
     - minor
     - The offset is registered with the data.
     - ``+test=data_set_wrap`` with back-to-back sets
   * - F13
     - The size check would pass 45,000 cells in a group.
     - minor
     - None. The ceiling is twice the estimate because synthesis settings alone move the count by half, and the
       outline derived from area warns earlier.
     - signoff's size check, floorplan check
   * - F14
     - ``RLL_WIDTH`` = 1 gives only 4.27 Gb/s.
     - minor
     - The throughput target is stated to need ``RLL_WIDTH`` of 2 or more.
     - ``+test=workload`` at ``RLL_WIDTH`` = 2
   * - F15
     - The die width was 6 um off, and widening the die moved the keep-out by a third of the change.
     - minor
     - Figures corrected. A shortfall is made up by 1.5 times its width and the keep-out is recentred.
     - floorplan check
   * - F16
     - With 2 ns between the trees' mean insertion delays, skew left some flops under 8 ns of phase separation.
     - minor
     - The rule applies flop by flop, and the trees are held within about 1.5 ns of each other.
     - phase-separation script at both corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - S1
     - In functional mode groups 2 and 3 came up with their clocks stuck high, because phases 2 and 3 were high
       with the divider held at 00 and their clock-switch latches never loaded ``scan_en`` = 0.
     - serious
     - Fixed. The divider is cleared while ``test_mode`` is low, so every phase is low.
     - every bench run on tracks 16 to 31, scan shift simulation from functional mode
   * - S2
     - The first pair after a reset or a configuration change was randomized with the old seed, because the
       configuration was applied at the frame strobe.
     - serious
     - Fixed. Seeds are taken when the pair's first address is read.
     - ``+test=ring_traffic``, ``+test=core_reset``, ``+test=ring_reset``
   * - S3
     - After a core reset, codewords taken before the configuration was reloaded gave the first set a wrong L and
       misaligned every later set.
     - serious
     - Fixed. ``cw_ready`` stays low until the reload is loaded, and a group reads no pair before its own reload.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=reset_min``
   * - S4
     - The end of a pair was undefined when its bits did not fill a code block or a 4-bit beat, and the last pair
       could hang.
     - serious
     - Fixed. Every pair ends its own code block and beat, and the padding bits are defined.
     - ``+test=lengths``, the reference model's tests
   * - S5
     - A change of ``scan_en`` could lose the capture clock or corrupt scan data, because a shift phase was high
       or rose within 10 ns of it.
     - serious
     - Fixed. The divider rests with every phase low while ``scan_en`` is low. The test protocol changes
       ``scan_en`` at a rising ``test_clk`` edge and lowers it only after phase 3 has risen, and the settling
       time of ``scan_en`` at every scan enable, clock gate, clock switch, SRAM enable and divider input is
       measured on the final layout against the first shift edge after each change.
     - scan shift simulation; ``make check-scan-en`` (flat, slow and fast corners)
   * - S6
     - Whether a configuration update restarts the data set number was not defined.
     - minor
     - Fixed. Only a START_HIGH write or the first update after a core reset loads the count.
     - ``+test=data_set_wrap``, ``+test=core_reset``, ``+test=ring_reset``

Review of the routed layouts
----------------------------

The records, constraints, flow and pending list of the signed-off layouts (runs g9 and t17) were read, with
nothing run. Findings R1 to R4 are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R1
     - Flat, the groups' registers were clocked 0.47 ns after the top's, so ``chan_ready`` missed setup by
       0.500 ns and the slices missed hold by 0.118 ns (slow) and 0.101 ns (fast), while the abstract-view sign-off
       passed both.
     - serious
     - Fixed. Group budgets are derived from the top's budgets, the top's own path and the early derate of the top's
       clock path to the group pin (Budgets, Group ports), and the top's core tree is balanced to the groups'
       registers through the mean register latency that the group's view carries (Clock trees). The group's views
       carry the group's own derates in their check arcs, which the timing-model writer leaves out. Flat timing
       passes in every mode at both corners on run c8 (setup +0.118 ns, hold +0.051 ns).
     - ``make check-flat-timing`` in func, shift and capture at both corners on the ``make signoff`` build
   * - R2
     - Phase 0 reached the top's switches and group 0 over one sg13g2_buf_2 and about 2.5 mm, with 1.67 to
       1.86 ns of slew at the slow corner, and no limit or check judged a block's clock pin.
     - serious
     - Fixed. Every mode's SDC at both levels limits clock-path slew to 0.75 ns, and each phase reaches each of its
       loads through its own line of buffers. The post-route pass gives any clock load still over 0.6 ns a line of
       repeaters. The worst clock-tree pin reads 0.606 ns at the slow corner on run t22.
     - ``make check-clock-slew`` (every clock-tree pin, flat, each mode and corner), seen to fail on a bad input
   * - R3
     - The protocol changed ``scan_en`` 0.7 ns after a ``test_clk`` edge inside 0.26 to 1.13 ns, which no tester
       holds on a slow control pin.
     - serious
     - Fixed without an RTL change. ``scan_en`` changes only while every clock is stopped, in a window of at least
       20 ns (Clocks, modes and test). The change was reviewed before it was built (see below).
     - ``make check-scan-en`` (both ends of the window, both corners) and ``make check-scan``
   * - R4
     - The fix stage inserted 2, 1 and 2 delay cells on phases 1 to 3, counts copied from one run's phase check.
     - serious
     - Fixed. The top's clock stage measures each phase's span of register arrivals by timing queries and puts
       in the delay that spaces the four phases evenly. The copied counts are gone.
     - ``make check-phases`` at both corners on the ``make signoff`` build
   * - R5
     - The top signed off at +0.0018 ns of setup with a core tree 3.6 to 4.7 ns deep.
     - minor
     - Each tree's latency target is stated in the specification (Clock trees) and its latency and skew are
       recorded in the run record. Setup at the top reads +0.061 ns at sign-off (run t22). A designed spine was not
       tried.
     - setup slack of both levels in the run record
   * - R6
     - The sign-off record showed 10,734 of 25,471 endpoints at the top and 14,332 of 30,513 in the group under
       exceptions, unaccounted.
     - minor
     - Every exception is listed with its reason and the endpoints that it covers in each mode (Constraints).
       Every path exception keeps a bound of one period (a shift-clock period on the top's scan ports), and most
       excepted endpoints are the resets in test mode.
     - ``make exceptions``, whose totals equal the sign-off command's
   * - R7
     - The top's hand-off views had no LEF or Liberty, and the IR maps covered shift only.
     - minor
     - Fixed. ``make views`` writes the top's LEF (with the keep-out left open) and a Liberty view for each corner,
       one session a corner, beside its GDS, netlist, SPEF and SDCs, and the IR maps of both rails of both levels for
       the workload (the sign-off command's IR analysis) and for shift (the project's shift check).
     - the views of the ``make signoff`` build; the maps in the run records
   * - R8
     - Mutants that no bench run reaches within the 40 s budget were listed but not answered.
     - minor
     - Answered except one. New bench runs kill four survivors, a group bench at the group's ports kills the
       frame strobe mutant, and four are proved equivalent from the RTL (Bench, coverage and mutants). The top's
       mutant 24, group 0's configuration ``pending`` flag never cleared, stays unanswered, since the specification
       gives no staging delay that the top's bench could time.
     - runs m1 to m5 in the function checks record; ``signoff run`` bench and mutants at both levels

Review of the scan_en change
----------------------------

The change to the mode change of finding R3 was reviewed with only the specification and the change in hand,
before any file was edited.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - Case
     - Finding
     - Severity
     - Disposition
   * - C1
     - With ``test_clk`` stopped, the divider rests and only falling phases follow the restart when ``scan_en`` is
       low, so no latch, gate or flop sees an edge during the change.
     - accepted
     - none needed
   * - C2
     - Entering shift, the last edge at the scan flops, SRAMs and functional-side latches is a capture pulse of
       ``clk`` or ``ring_clk``, which the proposal did not place.
     - must fix
     - Fixed. The last capture pulse comes at or before the stop's reference edge T0, and the settling check
       counts capture edges at the window's start.
   * - C3
     - ``scan_out`` is ANDed with ``scan_en``, so the first unload bit needs time from the window's end.
     - must fix
     - Fixed. The first bit of every chain is strobed between T1 - 5 ns and T1, and the settling check times
       ``scan_en`` to every ``scan_out``.
   * - C4
     - Every load of ``scan_en`` should be named in the check, the divider's flops included, since a late fall
       would step the divider once more.
     - suggestion
     - Taken. The check reports each class of load and fails where a class has no pins.
   * - C5
     - The reset bypass depends only on ``test_mode``, which does not change here.
     - accepted
     - none needed
   * - C6
     - "From every divider state" conflicts with a protocol that allows one state for entering and one for
       leaving, and a zero-delay simulation cannot show timing hazards.
     - suggestion
     - Taken in part. The legal states are asserted and the other states are run as well. The simulation is
       zero-delay, and the settling check carries the timing.
   * - C7
     - The sizing had a sign error, and the window should be stated from both edges of the stop.
     - suggestion
     - Taken. The window runs from T0 + 15 ns to T1 - 15 ns with T1 at least 50 ns after T0.
   * - C8
     - The specification's test paragraph, port table and clock table contradict the change.
     - must fix
     - Fixed in the specification and the integration notes.

Review of release 1.1
---------------------

The records, constraints, flow and sign-off configuration of release 1.1 were read with its worst paths, and one
clean ``make signoff`` of the release commit was run, which reproduced c8's figures. Findings R9 and R10 are serious,
because each can turn a clean rebuild of the signed-off commit into SIGNOFF FAIL. Release 1.2 answers R9 to R14 and
leaves R15 open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R9
     - The domain of a group chain's last flop followed from placement: chain 0 ended on a ``ring_clk`` flop in c6
       and c7 and on a ``clk`` flop in c8, and the top's crossing entry for the groups' scan outputs was added or
       removed by hand to match.
     - serious
     - Fixed. The scan step stitches the flops that ``ring_clk`` reaches in functional mode ahead of the ``clk``
       flops, each domain in placement order, finds both sets by a query of the constraints, and stops where a
       chain would end on anything but a ``clk`` flop past the synchronizers' first stages (Clocks, modes and test).
       The top's crossing configuration has no entry for the groups' scan outputs and holds for every build.
     - chain descriptions of c10 to c13 (every chain ends on a ``clk`` flop), the top's crossings check passing on
       all four
   * - R10
     - From identical inputs c6 mirrored 5,005 instances after the top's detailed placement where c4 mirrored 5,004,
       and its hold cells, endpoints and figures differed from there.
     - serious
     - Fixed. The tool's mirroring step takes its candidates in an order of net addresses. The flow's own pass
       applies the same rule in an order of net lengths and names (release record, Release 1.2).
     - c10 and c11, and c12 and c13, each pair clean builds of one commit side by side, compared stage by stage
       from synthesis on
   * - R11
     - The clock stage's 0.1 ns hold uncertainty on the groups' clock pins replaced the SDC's 0.2 ns setup
       uncertainty there, so every stage before the post-route pass timed paths into the groups 0.2 ns
       optimistically.
     - minor
     - Fixed. The clock stage sets both on those pins, and the post-route pass no longer restores the setup side.
     - the worst path into each group in the stage reports of c12 (clock tree and global route)
   * - R12
     - A make given the build folder by an absolute path rebuilt every stage.
     - minor
     - Fixed. The stamps hash each input's content with its path in the project, the build folder named ``build/``.
     - ``make place`` by the absolute path after a build by ``build``, which runs nothing
   * - R13
     - The top took each group at 29.7 mW from run g8s, some integration-note figures came from earlier runs, and
       the group's own bench and second mutant draw were not run on the final bench.
     - minor
     - Fixed. ``make signoff`` holds the configured group power (30.0 mW) to at least the group's measured power of
       the same build, and adds the workload drop of both levels at 1.25 times the power. The group's draw, bench
       and gatesim were run again (m8), and the integration notes take their figures from the release build.
     - ``make check-group-power`` and ``make check-ir-workload``, each seen to fail on a bad input; run m8
   * - R14
     - The core reset bypass multiplexer (mux2_1) drove 197 fF at 1.24 ns of slew, and repair had buffered its
       fanout to the slice senders as a chain of nine buf_2, 4.8 ns from the synchronizer to the last reset pin.
     - minor
     - Fixed. The top's placement stage finds every bypass multiplexer that reaches more than eight reset pins,
       gives it a mux2_2 and a buf_16 root, and builds its fanout as a tree of buf_8 branches and buf_4 leaves of
       eight loads each, before repair.
     - ``make reset-report`` (recovery, removal and slew of each tree), run by ``make signoff``
   * - R15
     - The top's core tree reaches the groups' latency through 67 buf_16 delay buffers, and clock power is 6.7 mW of
       the top's own 16.7 mW.
     - minor
     - Open. Not part of release 1.2.
     - none
