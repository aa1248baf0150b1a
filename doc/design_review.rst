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
     - Either reset returns both ends of every configuration crossing to idle, and a full reload follows.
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
     - Open in release 1.2, and the subject of release 1.3 with R16 to R18.
     - see Review of release 1.2

Review of release 1.2
---------------------

The records, flow changes and README of release 1.2 were read with the own mirroring pass, the worst paths and the
layout picture of build c12. No flow was run. Every target of the release was met, and the findings are margins that
it gave away or did not explain. R15 to R18 are one job, the designed clock distribution of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R16
     - The top's hold cells rose from 751 (4.47%) in c8 to 1,080 (6.26%) in c12 with no RTL or constraint change,
       157 of them at the column registers beside the SRAMs against 34.
     - minor
     - Cause found from the fast-corner paths of both builds: the tree builder hung the column-assembler slot 3 gate
       (256 registers) on a far leaf through 1.1 mm of unbuffered net and put a chain of three delay buffers on
       the branch of the slice, codeword-edge and read gates but not on that of the slot, rotator and middle
       registers. Zero-logic transfers between those branches gained skew (slot to column 0.07 to 0.36 ns at the
       clock stage, rotated tracks to the slice registers 0.01 to 0.27 ns at the fast corner), and the clock
       stage's repair bought 731 cells where c8's bought 462. No hold cell stood on an SRAM pin in either build.
       Fixed by the designed distribution: gates and registers in clusters of their own, balanced at their roots.
     - hold cells by endpoint group of c8 and c12 (release record); hold cells of the release build
   * - R17
     - The ``clk`` port's net read 0.695 ns of slew at the slow corner against the 0.75 ns limit, because the tree
       builder's first buffer stood where its sinks pulled it.
     - minor
     - Fixed. An entry buffer stands 8 um inside the pin.
     - ``make check-clock-slew`` and the clock stage's report of the release build
   * - R18
     - Flat setup fell from +0.118 to +0.044 ns, and the global-route stage of c12 timed ``chan_ready[29]`` into
       ``u_group3`` at +0.019 ns; the group pins' arrival was whatever the tree builder gave them.
     - minor
     - Fixed. The group pins are fed from matched taps at a designed arrival, and the record names the worst flat
       path with its clock latencies.
     - ``make check-flat-timing`` and the stage reports of the release build

Review of the release 1.3 clock plan
------------------------------------

The plan of Top clock distribution in the specification, its code in the top's clock stage and a trial of it built
through global route (d1, from c12's placement) were read by one reviewer, who worked the shift phases, fast-corner
hold at the group boundaries and the SRAMs, flat setup on ``chan_ready``, the keep-out and the band's supply straps
through it. The trial met the phases (8.83 ns slow, 9.12 ns fast), the boundary hold after repair and the port slew
(0.07 ns), and failed setup at global route.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R19
     - Branches were balanced on their mean only, and a cluster that held both clock gates and registers spread its
       arrivals over 2.15 to 3.36 ns at the slow corner: the directly clocked register ``column_index[1]`` at
       2.41 ns failed setup from ``cw_valid`` by 0.35 ns at global route.
     - serious
     - Fixed. Each region's clock gates and registers are separate clusters, each balanced at its root, and a
       shallow gated tree is brought to within 0.15 ns of its cluster's deepest at the gate.
     - the clock stage's branch figures and the global-route setup of the release build
   * - R20
     - The SRAM clock's lead was bounded against the registers' mean, but hold depends on the register that
       launches into the SRAM: at the fast corner ``sram_address[4]`` was clocked only 0.18 ns after
       ``g_sram[1]``'s clock, where the stage printed a lead of 0.60 ns.
     - serious
     - Fixed. The stage prints, for each SRAM at both corners, how long after its clock the earliest launching
       register changes its inputs, against the model's hold plus the uncertainty (1.06 ns slow, 0.43 ns fast).
     - the clock stage log and the fast-corner hold slack at the SRAM pins of the release build
   * - R21
     - A delay cell at the west tap stood in for two trunk segments: the west group pair sat +0.12 ns from the top's
       mean at the slow corner and -0.05 ns at the fast one, since a delay cell and a repeated wire scale
       differently between corners.
     - minor
     - Fixed. The trunk ends at a branch buffer midway between the taps, and both taps sit behind equal lines, so
       neither needs a delay cell.
     - the clock stage's branch figures of the release build
   * - R22
     - The west group clock pins (x = 1319.5 um) lie under a TopMetal1 supply pair of the band (1308.4 to
       1323.4 um) and over the west SRAM column, so the tap's wires crossed the SRAMs on TopMetal1 inside the
       pair's 5 um gap, and ``u_group2/clk`` read 0.434 ns of slew.
     - serious
     - Fixed. A tap whose pin column crosses an SRAM column stands 30 um beside it, and its wires rise beside the
       SRAMs and run along the strip between the SRAMs and the groups.
     - routed DRC and ``make check-clock-slew`` of the release build
   * - R23
     - Clock cells are balanced before they are legalized: the keep-out cluster's root moved from 1237.9 to
       1162.1 um, 2.1 um from the keep-out, and the branch latencies moved by 0.02 to 0.04 ns after balance.
     - minor
     - Open. The balance is judged within 0.1 ns, and the legalizer's moves stay within it. The keep-out holds no
       cell or wire, which the floorplan check confirms.
     - floorplan check of the release build
   * - R24
     - The plan's rules (every branch within 0.1 ns of the target, the target at most 3.5 ns) were not checked.
     - minor
     - Fixed. The clock stage prints a warning for each.
     - the clock stage log of the release build
   * - R25
     - The clock and global-route stages read the constraints before estimating parasitics, so the port budgets'
       reference register (the one nearest the mean arrival) is chosen on other parasitics than the sign-off's:
       3.225 ns against a 2.991 ns mean in the trial.
     - serious
     - Open. The stages are shared with the group, whose outputs this release keeps unchanged; the final stage and
       the sign-off read the extracted parasitics first, so only the repair targets of the early stages move.
     - the flat check and the sign-off of the release build
   * - R26
     - The clock stage spaces the phases on mid-point arrivals, while ``make check-phases`` takes the late and early
       ones, about 0.3 ns apart at the slow corner.
     - minor
     - Open. The expected 8.5 ns leaves 0.5 ns above the 8 ns limit.
     - ``make check-phases`` of the release build
   * - R27
     - The plan gave the groups' latency behind their pin as 1.759 ns, where the group's view gives 1.599 ns, and
       the repeater pitch took 0.25 fF/um where the cited net gives 0.295.
     - serious
     - Fixed in the specification, which now takes the view's figure and derives the pitch with both capacitances
       and with the trunk's rule.
     - the specification, Top clock distribution
   * - R28
     - ``chan_ready`` setup stays thin (+0.07 ns at global route), set by the 0.58 ns delay cell that fast-corner
       hold puts on each input.
     - minor
     - Open. Flat setup at sign-off is the measure.
     - ``make check-flat-timing`` of the release build
   * - R29
     - A region with few sinks got a cluster of its own: the keep-out region's registers were one flop, with a root,
       two tree levels and up to three balance cells.
     - minor
     - Fixed. A register cluster of fewer than 8 sinks joins the nearest region's register cluster.
     - the clock stage log of the release build
   * - R30
     - The trial's global route ended its incremental run with congestion (GRT-0116) before the full reroute.
     - minor
     - The flow's full reroute after an incremental run with congestion ends without overflow; the record gives the
       overflow of the release build.
     - the global-route log of the release build

Review of the release 1.4 group clock plan
------------------------------------------

The plan of Group clock distribution and the Power section, the group's clock stage and global-route stage, and trial
p4 (release 1.3's placement through the final views, with the tree as it stood then) were read by one reviewer, who
worked the cases below through them with queries of their own on p4's clock-stage, routed and final databases and
the project's flat phase and timing scripts with release 1.3's top. Clock gating setup (worst +1.70 ns, and only
``u_field_gate``'s enable, ``frame_start`` itself, is launched in the frame strobe's cycle), each reset alone with
the gates closed (recovery and removal within 0.06 ns of release 1.3), the scan chains (unchanged, four of 834 flops
ending on ``clk`` flops), fast-corner hold at the group's ports (smallest +0.16 ns), the fanout limit, clock-pin slew
(0.114 ns at typical), the SRAM bounds, the top's expected latency (about 3.29 ns) and the build's repeatability (the
clock stage byte-identical at four and six threads) showed no fault. Shift IR was not checked by the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R31
     - The roots were balanced on the platform's placement estimate of a clock wire (2.49 ohm and 0.145 fF a
       micrometre), where the group's routed clock nets over 300 um read 1.51 ohm. Within 0.1 ns at the clock stage,
       on p4's final extraction the columns without balance cells sat 0.07 to 0.145 ns before the mean and those
       with delay cells or a gate up to 0.29 ns after it; registers spread over -0.22 to +0.57 ns (release 1.3:
       +-0.20 ns).
     - serious
     - Fixed in part. Column roots are sg13g2_buf_16 and branches sg13g2_buf_8, whose delays move less with their
       loads, and a root is raised when at least half a balance cell short of the target (trials p5 to p7: group
       setup -0.135 to +0.026 ns). Estimates with the group's own routed clock wire (1.51 ohm and 0.17 fF a
       micrometre) were built in p9 together with R32's and R35's changes and left setup at -0.023 ns, so they were
       dropped; balancing on the routed figures stays open. Release build c16 (byte-identical to p7 in the group):
       group setup +0.025 ns, clock-pin slew 149.86 ps against 150 ps, port skew 0.447 ns against 0.5 ns.
     - the group's setup and clock checks at sign-off and ``make tree-latency`` of c16
   * - R32
     - A branch of column 4 grouped leaves in the SRAM channel with leaves above bank 1; routed round the SRAM it
       drove 260 fF with a 0.42 ns edge, and its registers (``u_slice_receiver/count[2]`` among them, a port
       register of ``rst_n``) sat 0.57 ns after the mean, past the sign-off's 0.5 ns port-skew bar with macros.
     - serious
     - Fixed in part. Branches are sg13g2_buf_8, and p7's sign-off passed every clock check, port skew included.
       Open: a branch may still group loads on both sides of an SRAM; the rule against it was built only in p9 and
       dropped with it. The sign-off's clock checks of c16 pass.
     - the sign-off's clock checks and ``make check-clock-slew`` of c16
   * - R33
     - ``chan_ready`` setup failed: -0.135 ns at the group on ``g_lane[0]``'s ``count[6]``, 0.257 ns before the
       mean in an early column, and -0.035 ns flat with release 1.3's top.
     - serious
     - Fixed with R31's changes: trial p7's group sign-off read setup +0.025 ns, and with the top rebuilt on its
       views (p7t) flat setup was +0.106 ns on ``cw_valid`` and +0.112 ns on ``chan_ready``; c16 gave the same.
     - the group's setup at sign-off and ``make check-flat-timing`` of c16
   * - R34
     - The shift phases kept 8 ns by 0.08 ns flat (8.076 ns from phase 3 to phase 0 at the slow corner), since R32's
       late registers were every group's latest scan flop and the view's span also counts the SRAM's clock, now
       0.22 ns earlier with one sg13g2_buf_16 below the switch where release 1.3 had two.
     - minor
     - Met in p7t (8.358 ns slow, 9.300 ns fast, the latest scan flop now a gated slice-receiver register).
       Open: the top spaces the phases on each group's view span, which counts the SRAM's clock though the SRAM has
       no scan path; spacing on the scan flops' own span would give about 0.5 ns a gap. c16: 8.358 ns and 9.300 ns.
     - ``make check-phases`` of c16
   * - R35
     - With the incremental router off, the global-route stage's repair ran on routes that missed their new pins
       (1,001 EST-0026 warnings on 158 nets) and ended worse than it began (-0.327 against -0.287 ns); the net behind
       the incremental router's underflow (GRT-0228 in p3) was not found.
     - minor
     - Open. A repair on placement estimates before the stage's second route (p9) left hold at -0.127 ns there and
       was dropped; p6's ECO stage stopped on a net of the global-route repair whose guide missed a pin (RSZ-0074),
       and p7 ran through, as did both release builds. The later stages repair on extracted parasitics.
     - the global-route and ECO logs of c16 and c17
   * - R36
     - The specification said the SRAM clock was one buffer below the switch as before (release 1.3 had two), gave
       the ring tree an sg13g2_buf_16 after its switch (the flow puts sg13g2_buf_4 there), summed the rarely loaded
       flip-flops to 2,378 from parts that make 1,604, and put the block at about 124 mW where the expected saving
       gives 125 to 127 mW.
     - minor
     - Fixed in the specification.
     - the specification, Group clock distribution and Power

Review of the ring reset change to the configuration crossing
-------------------------------------------------------------

The change to the configuration crossing's core end (a clear at ``clk`` edges from a two-flop synchronizer of the ring
reset, a three-flop request synchronizer, a hold register without reset and no launch while the ring end is in reset)
and the Configuration transfer and Resets sections were read by one reviewer, who worked ring resets falling at every
point of a ``clk`` cycle, before, during and after a transfer, with the synchronizers resolving on either edge, a core
reset alone, both resets, test mode and the release and reload by hand against the RTL, with one simulation of the
crossing alone. No case was found in which a ring reset alone starts, splits or corrupts a pair, or in which the top
applies an update twice. R37 is the fault that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R37
     - A ring reset cleared the core end of each configuration crossing asynchronously. With ``ring_rst_n`` falling
       1.18 to 1.27 ns before a group's address-0 read, the pair buffer's registers took ``config_loaded`` on
       either side of the fall: ``read_first`` was set while address 0 was never read, addresses 1 to 7 were read
       during the reset, and each lane got 7 bytes of an L = 8 pair, so the block hung or sent shifted data until
       ``rst_n``. In the top the same clear could set ``update_load`` without clocking ``update_value``, so an old
       update was applied again and data set numbers repeated.
     - serious
     - Fixed. The core end is cleared at ``clk`` edges from a synchronizer of the ring reset, and no register that a
       ring reset clears asynchronously reaches a core register other than a synchronizer's first flop. The
       request's synchronizer has one flop more than the clear's, so the cleared request is never taken as a
       transfer, and the hold register keeps its value while a transfer is in flight.
     - ``+test=ring_reset_read`` in the group's bench and ``+test=ring_reset`` (first words at edges 1 to 5), both
       failing on the RTL before the change, and the crossings check of the release build
   * - R38
     - The documents said that a reset drops a transfer in flight and that a ring reset never loads the core copy.
       A write whose request reaches the core end at the first or second ``clk`` edge after ``ring_rst_n`` falls
       is still loaded and applied, and a START_HIGH write loaded so sets the held start flag, which the reload
       does not cancel, so the count is loaded with the written value.
     - serious
     - Fixed in the documents, which give the window and its effect on the count.
     - ``+test=ring_reset``, whose START_HIGH steps load at edges 1 to 4 after the fall
   * - R39
     - The Staging delay section still bounded a seed write's use by 2 ``ring_clk`` periods plus 3 ``clk`` periods,
       while the core copy now loads up to 4 ``clk`` periods after them.
     - minor
     - Fixed in the specification (4 ``clk`` periods).
     - ``+test=seed_bound``, which plans each write to the edge
   * - R40
     - Mirror case: a core reset alone cleared the ring end of each status crossing asynchronously, and the ring
       node registers ``read_data`` into ``ring_out``, which only ``ring_rst_n`` clears. A status read whose byte
       was registered as the clear arrived could return a mix of the old value and 0 (0x5A read as 0x42).
     - minor
     - Fixed in release 1.6 (see Review of the core reset change to the crossings, R43).
     - ``+test=core_reset_read`` in the group's bench, ``+test=core_reset`` and ``make check-crossing-resets``
   * - R41
     - A launch due at the ``ring_clk`` edge at which a reset arrives can leave any value in the hold register,
       which has no reset, while its request toggles and is cleared about 0.5 ns later.
     - minor
     - No wrong result follows, since the clear's synchronizer takes the reset pin itself no later than that
       runt request, and the reload writes the hold register again before its request. Stated in the
       specification.
     - the crossings check (held word qualified by the request synchronizer)
   * - R42
     - The documents counted the edges of the ring reset window from the port and allowed one edge of slip only for
       a fall within a flop's setup time, while the fall reaches a group's synchronizer through the top's reset
       distribution and the group's pin, within 7.5 ns.
     - minor
     - Fixed in the documents: each edge can come one later, and the top and a group can count them one apart.
     - the specification, Resets

Review of the core reset change to the crossings
------------------------------------------------

The change (the ring end of each crossing cleared at ``ring_clk`` edges from a two-flop synchronizer of the core
reset, three flops for the status request and the configuration acknowledge, and the status handshake on the ring
reset alone) was worked by hand against the RTL for a core reset, a ring reset and both, falling at each point of
either clock's cycle before, during and after a transfer in either direction, with reset distribution skew up to
7.5 ns, the release and test mode, and with simulations of the crossings alone that delay each flop's reset on its
own. Metastability was modelled as a late arrival only, and no gate-level or SDF simulation was run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R43
     - The status crossing's ring end was cleared asynchronously by a core reset (R40), and its hold register by
       either reset, so a transfer taken at the first ``ring_clk`` edge after ``rst_n`` fell could also load a mix
       of the held value and 0.
     - minor
     - Fixed. The ring end takes the core reset through a two-flop synchronizer as a clear at ``ring_clk`` edges and
       is cleared at the third edge after the fall. The handshake and its hold register take only the ring reset,
       so a transfer in flight finds its word unchanged. A status captured while the core reset clears the count
       passes three request flops, one more than the clear, and is acknowledged without being taken, since the
       core reset reaches the clear's first flop within the 7.5 ns crossing bound.
     - ``+test=core_reset_read`` in the group's bench (reads at edges 1 to 6 after the fall), the top's
       ``+test=core_reset`` (STATUS and PAIRS_LOW at edges 1 to 5) and ``make check-crossing-resets``, each failing
       on the RTL before the change. None of them can tell the three request flops from two, since the third
       matters only where a first flop resolves one edge late in silicon.
   * - R44
     - The configuration crossing's ring end was cleared asynchronously by a core reset through a reset
       synchronizer of either reset, whose output gated ``ring_launch``. A fall in a launch cycle changed the
       launch between ``ring_clk`` edges, and with it the load of the hold register, which has no reset, and the
       clear of the top's start flag, which only ``ring_rst_n`` clears.
     - minor
     - Fixed. The ring end takes the core reset through a two-flop synchronizer as a clear, and ``ring_launch``
       changes only at ``ring_clk`` edges under a core reset. No result at the ports differed, because the core end
       is in reset while the launch is cut and the reload writes the hold register again. The acknowledge first got
       a third flop as well, so that the acknowledge which the core reset clears could never start a launch before
       the clear. That cost one node's transfers an edge each (R47), and the acknowledge has two flops again. The
       cleared acknowledge then reaches the ring end at the same edge as the clear, and in silicon it can come one
       edge earlier and start one launch while the core end is in reset, which loads nothing and is followed by the
       reload.
     - ``make check-crossing-resets``, failing on the RTL before the change
   * - R45
     - A first version of the change gated ``ring_launch`` with the clear's flop alone. A ring reset sets pending
       and clears the request and the acknowledge synchronizer on their own delays, so the compare could rise
       before the clear's flop fell, and a ``ring_clk`` edge in that gap reloaded the hold register from ring
       registers under reset while the core could still load the transfer in flight (0xACE1 loaded instead of
       0x71FF, with the clear's flops reset 4.18 ns late).
     - minor
     - Fixed. The reset pin gates the launch as well, as it did before the change. The gate still depends on the
       reset reaching it no later than the reset-to-output and compare delays after it reaches those flops, which
       lie on one net inside the crossing. A registered launch would remove that dependence at the cost of one
       ``ring_clk`` edge a transfer, and is not made.
     - by reasoning and the simulation of the crossing alone; open as stated
   * - R46
     - The documents gave no silicon slip for the status transfer after a ring reset or for the configuration ring
       end's clear and reload, said that a ring reset leaves the core's status as it is while the top's loaded bit
       falls, and said that a reset never changes a register of the other domain between its edges, while a ring
       reset clears the status crossing's core end at once.
     - minor
     - Fixed in the specification, Resets.
     - ``+test=ring_reset_read`` and ``+test=ring_reset`` (a read at the eighth edge after the rise returns 0, at
       the ninth the status); the slip in silicon is not simulated

Review of the configuration acknowledge's spacing
-------------------------------------------------

The acknowledge's third flop was checked against the delay that the interface gives for every write, with writes to
one node in back-to-back packets, and the two-flop acknowledge was worked by hand for a core reset falling in each
cycle of a transfer. The reload after each kind of reset was then checked against the same delay.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R47
     - With three acknowledge flops, one node's transfers left four ``ring_clk`` edges apart, while the ring brings a
       node a write every third edge. A write in the packet right behind another left one edge after its own
       N + 2, so LENGTH written right behind WRAP was loaded after the first set that the interface allows to be
       offered, and that set and every later one were cut with the old L. A seed byte written right behind another
       write to its group was loaded one ``ring_clk`` period late in the same way.
     - serious
     - Fixed. The acknowledge passes two flops, so a transfer can follow the one before it three edges later and
       every write in back-to-back packets leaves at its own N + 2.
     - the pace step of the top bench's ``+test=lengths`` (WRAP, START_LOW and START_HIGH ahead of LENGTH, the
       first word at the bound), the queued seed step of ``+test=seed_bound`` and ``make check-crossing-resets``,
       each failing on release 1.6's crossing
   * - R48
     - The reload after a reset left at its own edge, so a write whose N + 2 fell within its handshake waited for
       its acknowledge: after a core reset alone a write registered at the second or third ``ring_clk`` edge after
       the rise, after a ring reset the top's first handled packet, registered at the seventh edge. Since one node's
       transfers follow each other every third edge, the pace of its packets, every write in back-to-back packets
       behind that one left as late, and a set offered at the interface's bound after a LENGTH write among them
       was cut with the old L, as was every later set.
     - serious
     - Fixed. A launch waits while the node registers byte 2 of a write or flags it, so the reload leaves with
       such a write at the write's N + 2 and no write waits for another transfer. The specification's
       Configuration transfer and Resets and the interface's Codeword input and Configuration and status transfer
       state the reload's new edges.
     - the reload step of the top bench's ``+test=core_reset`` (after each reset alone, the first write and 0 to 12
       back-to-back packets ahead of LENGTH, a set offered at the bound) and the group bench's ``+test=reload_writes`` (seed
       writes behind the reload), each failing on release 1.7's crossing, and ``make check-crossing-resets``
       (back-to-back writes around every reset's end), which fails on release 1.7's crossing in ``make ci``

Review of the antenna measure and of the start register's test
---------------------------------------------------------------

The GDS of both levels was measured with the kit's antenna deck changed so that a diode or a drain protects a gate
only from the metal that joins it, with the metal and gates inside the groups and SRAMs counted. The top bench was
then read for writes to one byte of a two-byte register followed by a read of the other.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - R49
     - In a rebuild of release 1.7, 82 gate polygons over the kit's ratio of 200, all but two of them on the first
       gate behind a group input: ``frame_length[1]`` of ``u_group0`` at 3044 on Metal4, ``frame_wrap[1]`` at 2955
       on Metal3, the scan inputs, the ring links between groups and the slice inputs, and one gate inside a set
       buffer SRAM at 213 on Metal2. The group's own check sees neither the top's wire nor the SRAM's, and the
       diode that the top placed at a group pin was joined through a higher metal than the wire that it was to
       protect, or was missing where a group or a port drove the pin.
     - serious
     - Fixed. Each level places a diode beside every input pin of a group or SRAM, every gate that a group's
       output drives and every gate behind an input port, and renews them after every stage that changes the
       netlist. The group also places a diode on the first rows inside each input port at the floorplan, locked
       there, which joins the port's own wire and so protects every gate behind the port from the top's wire.
       Build c29 passes at both levels.
     - ``make check-antenna`` on both levels' GDS, with its failing cases in ``make ci``
   * - R50
     - A START_LOW write that also cleared bit 8 of the start value passed every bench run, because the bench wrote
       START_LOW before START_HIGH and never read START_HIGH back after a START_LOW write.
     - minor
     - Fixed in the top bench. ``+test=ring_traffic`` writes each byte as 0xFF and then 0x00 and reads the other
       byte back after each write.
     - ``+test=ring_traffic`` and its second seed, both failing on that register
