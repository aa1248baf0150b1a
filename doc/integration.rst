Track formatter integration notes
=================================

The track formatter is delivered as one hard block, ``track_formatter``, which holds the distributor, the four SRAMs
of the set buffer and four placed instances of the hardened partition ``track_group``. The chip places and connects
only the top. Its function is given in the Track formatter specification, and what is seen at its ports and
registers in the Track formatter interfaces.

The figures in these notes come from build c24 of release 1.7, and every table names its run. c24 and a second
build beside it, c25, were built by ``make track_group-views track_formatter-views THREADS=8`` from clean checkouts
of commit 5a32083 into empty build folders of their own. The record was then renewed from c24 at commit 9e1d446,
which changes no stage input, and ``make signoff THREADS=8`` ran at that commit on both builds. The sign-off
gave SIGNOFF PASS for ``track_group`` with 30 checks passed and for ``track_formatter`` with 31 checks passed, and
every own check of the project passed, flat timing of both levels in every mode at both corners included (worst setup
slack 0.127 ns in func at the slow corner, worst hold slack 0.044 ns at the fast corner). c25 gave the same verdicts
and the same own-check results, and ``scripts/compare_builds.sh`` found every stage output of both levels identical
to c24's.

These notes describe release 1.7, the last build signed off. Its layout breaks the kit's antenna ratio on gates
behind 40 group inputs and one SRAM input when the metal inside the groups and SRAMs is counted and a diode protects
only from the metal that joins it (see Known limits). Build c29 of later commits, with diodes at every block input,
behind every input port and inside every group port, passes that measure and the sign-off, and its configuration
crossing no longer holds back the writes behind the reload after a reset (Track formatter specification, Resets). It
is not a release, and no figure below comes from it.

Release 1.7 changes only the RTL of the configuration crossing. Its acknowledge passes a two-flop synchronizer again,
where release 1.6 had three flops, which removes one flip-flop from each level against release 1.6. The group's
outline is still held at its size at RTL freeze (1512 x 756 um), because the synthesized area would otherwise step
the derived height to 771.12 um, as the floorplan stage of c24 reports. The floorplans, pin placement and grids are
therefore unchanged, and the outlines, pins, supply taps and macro positions below were read again from c24's final
databases and found the same as release 1.6's. The top's post-route pass takes every buffer on the path from a reset
port to a group's reset pin to sg13g2_buf_8, because in test mode the reset reaches the group straight from its port
while the flow times that path against the group's view.

.. list-table:: Runs behind the figures
   :header-rows: 1
   :widths: 8 18 74

   * - Run
     - Level
     - Build
   * - c24
     - ``track_group``
     - ``make track_group-views track_formatter-views THREADS=8`` of commit 5a32083 from a clean checkout into an
       empty build folder, then ``make signoff THREADS=8`` at commit 9e1d446. The fix stage gave six register clock
       pins a buffer of their own. The post-route pass took three leaf buffers to sg13g2_buf_4 and had no path to
       repair, with the worst setup slack that the pass reads at +0.035 ns. The group's 793 hold cells take
       12,946 um2, 3.21% of its cell area (``make check-hold-area``). The sign-off gave SIGNOFF PASS with 30 checks
       passed.
   * - c24
     - ``track_formatter``
     - rebuilt from synthesis in the same run on the views of the c24 group. The clock stage balanced the designed
       core distribution to the group's latency. The fix stage gave six register clock pins a buffer of their own.
       The post-route pass took four buffers on the reset ports' paths into the groups to sg13g2_buf_8, added two
       repeaters on the 1163 um net to the clock pin of the ring switch's functional gate and one repeater each on
       two ring-clock nets of 462 and 594 um to antenna cells, and gave two more register clock pins a buffer. It
       sized one cell up for setup, which took the worst setup slack that the pass reads from -0.076 ns to
       +0.011 ns, and its hold repair, which works to a margin of 0.05 ns, added one hold buffer and left the worst
       hold slack that the pass reads at +0.037 ns. The top's 472 hold cells take 7,671 um2, 2.96% of its cell area
       (``make check-hold-area``). The sign-off gave SIGNOFF PASS with 31 checks passed, and every own check of the
       run passed.
   * - c25
     - both levels
     - a second build of the same commit into an empty build folder, run beside c24 from its own clean checkout.
       ``scripts/compare_builds.sh`` compared it with c24 and printed ``compare_builds: PASS every stage output
       identical``. The sign-off gave SIGNOFF PASS at both levels with 30 and 31 checks passed, and every own check
       passed with the same results as c24's.
   * - c22
     - both levels
     - the release 1.6 build, named here only for comparisons with c24.

Views
-----

``make views`` writes the views of both levels from the final layout to ``build/LEVEL/views/``, where LEVEL is
``track_formatter`` or ``track_group``. The constraints are kept in the repository as ``constraints/LEVEL/MODE.sdc``,
one file for each of the modes ``func``, ``shift`` and ``capture``. The corners slow, typ and fast are the kit's
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Content
   * - Layout
     - ``LEVEL.gds``
     - full layout, the groups and SRAMs included in the top's
   * - Abstract
     - ``LEVEL.lef``
     - outline, pins, obstructions and supply pins
   * - Timing model
     - ``LEVEL.CORNER.lib``
     - one Liberty file per corner, with the clock-tree paths behind each clock pin and the level's own 5% derates
       in every setup and hold arc
   * - Netlist
     - ``LEVEL.v``
     - final netlist with scan, clock tree and repair cells
   * - Parasitics
     - ``LEVEL.CORNER.spef``
     - extracted from the routed layout, one per corner
   * - Constraints
     - ``LEVEL.MODE.sdc``
     - copies of the repository's constraints
   * - Scan chains
     - ``LEVEL.chains``
     - every chain's ``scan_in`` and ``scan_out`` bit, shift clock, length and flops in shift order
   * - Register latency
     - ``track_group.CORNER.latency``
     - the group's mean register latency behind each clock pin, to which the top balances its tree
   * - IR maps
     - ``runs/ir_workload_LEVEL_RAIL.png``, ``runs/ir_shift_LEVEL_RAIL.png``
     - static drop of each rail for the functional workload and for shift with every clock gate open, drawn by
       ``make signoff`` and ``make check-ir-shift`` (the maps committed now are build c29's, not release 1.7's)

The top's mean register latency from ideal clock pins is written beside its models, as
``build/track_formatter/abstract/track_formatter.CORNER.latency``.

OpenSTA's ``write_timing_model`` sets the constraints' derates aside while it times a level, so the view stage adds
them back to the check arcs. For each input and clock it reads the worst slack with and without the derates (1.05
late, 0.95 early) and adds the difference to that input's setup or hold arcs on that clock. The delay arcs and
clock-tree paths are written without derates, and the chip's own derates apply to them. On c24 this added up to
0.341 ns to the check arcs of the top's slow view and up to 0.263 ns to those of the group's.

Outline and placement
---------------------

Both outlines are die-area goals of the locked limits. Coordinates are in micrometres from the lower-left
corner of the level as drawn.

.. list-table:: Outlines (final databases of c24)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Die
     - Core
     - Signal layers
     - Supply pins
   * - ``track_formatter``
     - 3180.00 x 2024.40
     - 3164.64 x 2007.18
     - Metal1 to TopMetal1
     - TopMetal2, six shapes a rail
   * - ``track_group``
     - 1512.00 x 756.00
     - 1496.64 x 740.88
     - Metal1 to Metal5
     - TopMetal1, 25 straps a rail

The groups stand in the four corners of the top. They leave margins of 60 um to the east and west die edges and
25.2 um to the north and south edges, a channel of 36 um between the two columns (x 1572.00 to 1608.00) and a band
of 462 um between the two rows (y 781.20 to 1243.20). The band holds the top's logic, the set buffer and the
keep-out. The south row is mirrored, so every group's spine edge faces the band and every channel port faces the
nearest die edge.

.. list-table:: Placement in the top (run c24)
   :header-rows: 1
   :widths: 26 22 14 38

   * - Instance
     - Lower-left corner
     - Orientation
     - Content
   * - ``u_group0``
     - 60.00, 1243.20
     - R0
     - tracks 0 to 7, north-west
   * - ``u_group1``
     - 1608.00, 1243.20
     - R0
     - tracks 8 to 15, north-east
   * - ``u_group2``
     - 60.00, 25.20
     - MX
     - tracks 16 to 23, south-west
   * - ``u_group3``
     - 1608.00, 25.20
     - MX
     - tracks 24 to 31, south-east
   * - set buffer SRAMs 0 and 1
     - 1260.42 and 2065.38, 1084.02
     - R0
     - upper pair, pins facing the SRAM channel
   * - set buffer SRAMs 2 and 3
     - 1260.42 and 2065.38, 821.52
     - MX
     - lower pair, pins facing the SRAM channel
   * - keep-out
     - 960.00, 911.82
     - 
     - 200 x 200 um, see Keep-out

In the group as drawn (R0), the south edge is the spine edge, the north edge the outer edge and the east edge carries
the ring and scan ports. Its two SRAMs are stacked at the centre of the spine edge at x 363.78, the lower one MX at
y 7.56 and the upper one R0 at y 189.00, with their pin rows facing a 62.66 um channel. The floorplan check
(``scripts/check_floorplan.tcl``) passes on the final database of c24: the outline, the SRAM orientations, the sides
of all 323 signal pins, the keep-out, both 36 um channels, the routing layers and the four chains.

Pins
----

Positions are pin centres. Pins on the east and west edges are 0.72 x 0.20 um on Metal3 at a pitch of 1.26 um, and
pins on the north and south edges are Metal2, 0.20 x 1.00 um in the top and 0.20 x 0.72 um in the group. Within each
row of the east and west edges and of the group's spine edge, the ports follow the order given, each bus from bit 0
upwards, from south to north or from west to east.

.. list-table:: ``track_formatter`` pins (run c24)
   :header-rows: 1
   :widths: 10 12 50 8 20

   * - Edge
     - Layer
     - Ports in order
     - Pins
     - Span
   * - west
     - Metal3
     - ``clk``, ``rst_n``, ``cw_valid``, ``cw_ready``, ``cw_data[63:0]``
     - 68
     - y 1052.52 to 1136.94
   * - east
     - Metal3
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in[7:0]``, ``ring_out_frame``, ``ring_out[7:0]``,
       ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 63
     - y 960.54 to 1038.66
   * - north
     - Metal2
     - ``chan_data[63:0]``, ``chan_valid[15:0]``, ``chan_ready[15:0]``, six pins a track for tracks 0 to 15
     - 96
     - x 158.88 to 3023.04
   * - south
     - Metal2
     - ``chan_data[127:64]``, ``chan_valid[31:16]``, ``chan_ready[31:16]``, six pins a track for tracks 16 to 31
     - 96
     - x 158.88 to 3023.04
   * - north and south
     - TopMetal2
     - ``VDD``, ``VSS``
     - 12
     - see Power

Each track t has six channel pins, 0.96 um apart, in the order ``chan_data[4t+3]``, ``chan_data[4t+2]``,
``chan_data[4t+1]``, ``chan_data[4t]``, ``chan_valid[t]`` and ``chan_ready[t]`` from west to east. They lie straight
above or below the group pins that they feed, and the tracks of the south row have the same x positions as those of
the north row.

.. list-table:: x of ``chan_data[4t+3]``, the first pin of track t (run c24)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Lane
     - Group 0, track
     - Group 1, track
     - Group 2, track
     - Group 3, track
   * - 0
     - 0: 158.88
     - 8: 1706.88
     - 16: 158.88
     - 24: 1706.88
   * - 1
     - 1: 348.00
     - 9: 1896.00
     - 17: 348.00
     - 25: 1896.00
   * - 2
     - 2: 537.12
     - 10: 2085.12
     - 18: 537.12
     - 26: 2085.12
   * - 3
     - 3: 726.24
     - 11: 2274.24
     - 19: 726.24
     - 27: 2274.24
   * - 4
     - 4: 903.84
     - 12: 2451.84
     - 20: 903.84
     - 28: 2451.84
   * - 5
     - 5: 1092.96
     - 13: 2640.96
     - 21: 1092.96
     - 29: 2640.96
   * - 6
     - 6: 1282.08
     - 14: 2830.08
     - 22: 1282.08
     - 30: 2830.08
   * - 7
     - 7: 1470.24
     - 15: 3018.24
     - 23: 1470.24
     - 31: 3018.24

.. list-table:: ``track_group`` pins, as drawn (run c24)
   :header-rows: 1
   :widths: 12 12 50 8 18

   * - Edge
     - Layer
     - Ports in order
     - Pins
     - Span
   * - south (spine)
     - Metal2
     - ``slice_data[63:0]``, ``slice_valid``, ``slice_last``, ``slice_credit``, ``frame_start``,
       ``frame_data_set[15:0]``, ``frame_wrap[7:0]``, ``frame_length[8:0]``, ``frame_ready``, ``group_id[1:0]``,
       ``rst_n``, ``clk``, at a pitch of 0.96 um
     - 106
     - x 1158.72 to 1259.52
   * - north (outer)
     - Metal2
     - six pins a lane as in the top, lane 0 first
     - 48
     - x 98.88 to 1415.04
   * - east
     - Metal3
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in[7:0]``, ``ring_out_frame``, ``ring_out[7:0]``,
       ``shift_clk``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 31
     - y 57.12 to 94.92
   * - over the core
     - TopMetal1
     - ``VDD`` and ``VSS``, 25 north-south straps each, 5 um wide and 60.48 um apart, every VSS strap 10 um west of
       a VDD strap
     - 50
     - x 15.18 to 1481.70

The top's abstract obstructs TopMetal2 over its whole outline and Metal1 to TopMetal1 everywhere but over the
keep-out, so the chip routes nothing across the block.
The group's abstract obstructs Metal1 to TopMetal1 and leaves TopMetal2 free for the top's straps.

Power
-----

The block has one supply, VDD and VSS at 1.20 V nominal. The top carries the current east-west in 48 pairs of
TopMetal2 straps, 4.8 um wide and 42.35 um apart, and north-south in TopMetal1 only: a 17 um strap of each rail in
each of the east and west margins and a 12 um strap of each rail in the channel. The straps cross every group's
TopMetal1 supply pins, and the top does not count on current passing through a group. TopMetal2 stays at 4.8 um, so
the kit's spacing rule for lines over 5 um wide (TM2.bR) never applies.

The supply pins are TopMetal2 taps, three a rail on each of the north and south edges, one under each of the three
TopMetal1 corridor straps of the rail. VDD straps run from x 39.00 to 3162.00 and VSS straps from x 18.00 to 3141.00.
VDD has the outermost strap on the south edge and VSS on the north edge. In the margins and on the outer rail in the
channel, the tap is the piece of the rail's outermost TopMetal2 strap under the corridor strap. The inner rail's
channel tap is a 4.8 um TopMetal2 stub from its outermost strap to the die edge, through a gap in the other rail's
strap (x 1574.40 to 1589.60 in the south VDD strap and x 1590.40 to 1605.60 in the north VSS strap). The last column
gives the sides from which a TopMetal2 wire of the chip reaches each tap without crossing the other rail.

.. list-table:: Supply taps on TopMetal2 (run c24)
   :header-rows: 1
   :widths: 8 8 22 22 40

   * - Rail
     - Edge
     - x
     - y
     - Reached from
   * - VDD
     - south
     - 39.00 to 56.00
     - 9.56 to 14.36
     - south or west edge
   * - VDD
     - south
     - 1592.00 to 1604.00
     - 9.56 to 14.36
     - south edge
   * - VDD
     - south
     - 3145.00 to 3162.00
     - 9.56 to 14.36
     - south or east edge
   * - VDD
     - north
     - 39.00 to 56.00
     - 2000.01 to 2004.81
     - west edge
   * - VDD
     - north
     - 1595.60 to 1600.40
     - 2000.01 to 2024.40
     - north edge (stub to the edge)
   * - VDD
     - north
     - 3145.00 to 3162.00
     - 2000.01 to 2004.81
     - north or east edge
   * - VSS
     - north
     - 18.00 to 35.00
     - 2010.01 to 2014.81
     - north or west edge
   * - VSS
     - north
     - 1576.00 to 1588.00
     - 2010.01 to 2014.81
     - north edge
   * - VSS
     - north
     - 3124.00 to 3141.00
     - 2010.01 to 2014.81
     - north or east edge
   * - VSS
     - south
     - 18.00 to 35.00
     - 19.56 to 24.36
     - south or west edge
   * - VSS
     - south
     - 1579.60 to 1584.40
     - 0.00 to 24.36
     - south edge (stub to the edge)
   * - VSS
     - south
     - 3124.00 to 3141.00
     - 19.56 to 24.36
     - east edge

The sign-off's IR analysis treats all six taps of a rail as ideal sources, and the chip's own drop to the taps comes
on top of the figures below. Every tap can be reached from outside the outline.

The supply current follows from the sign-off's power figure at the typical corner. The workload is sustained
32-track writing at 8.53 Gb/s, and each group counts with the 25.2 mW that the top's sign-off configuration gives it
(``signoff/track_formatter.toml``). The group's own sign-off measures 25.114 mW on c24, and ``make signoff`` holds the
configured figure to at least that (``make check-group-power``). The share of each tap was not measured, so the last
column is the mean of the six taps of a rail.

.. list-table:: Supply current at 1.20 V
   :header-rows: 1
   :widths: 32 13 13 12 30

   * - Operation
     - Power
     - Current a rail
     - Mean a tap
     - Source
   * - functional workload
     - 125.0 mW
     - 104.2 mA
     - 17.4 mA
     - sign-off power check, c24
   * - functional workload, 1.25 times the power
     - 156.2 mW
     - 130.2 mA
     - 21.7 mA
     - scaled from the line above
   * - shift, every clock gate open
     - 72.7 mW
     - 60.6 mA
     - 10.1 mA
     - ``make check-ir-shift``, c24
   * - shift, 1.25 times the power
     - 90.9 mW
     - 75.7 mA
     - 12.6 mA
     - scaled from the line above

The power rests on activity from a run without cell delays, so glitch power is left out, and inside the top each
group is counted by its Liberty model. All power and IR figures are therefore estimates.

IR drop
~~~~~~~

A group's supply pins are its TopMetal1 straps, which the top feeds, so the drop at a cell inside a group is the top's
drop at that group's straps plus the group's own drop from its straps to the cell. The sign-off measures each level
alone: the top with its six taps a rail as ideal sources and each group as a load with the power of its Liberty
model, and the group with its 25 straps a rail as ideal sources. On c24 the top's worst VDD point lies in the band,
at a repeater of the core trunk on its centre line, where no group's drop adds to it. Its worst VSS point is the
middle of ``u_group3``, where the analysis draws that group's current, so the group's own drop adds to it there. The
sum of the two worst figures is an upper bound on the drop at any cell of the block wherever the two worst points lie.

The limit of 2% per rail applies at 1.25 times the workload's power. Static drop is current times the resistance of
the grid, and the grid is unchanged, so the figures are scaled linearly. This assumes that every cell's current grows
by the same factor with the power, at the same supply voltage.

.. list-table:: Static IR drop, functional workload, percent of 1.20 V
   :header-rows: 1
   :widths: 28 8 20 20 24

   * - Level
     - Run
     - VDD
     - VSS
     - Worst point
   * - ``track_formatter``
     - c24
     - 0.797% (9.57 mV)
     - 0.797% (9.56 mV)
     - in the band, at ``core_trunk_east_1`` (2071.44, 1017.33) for VDD, and at the middle of ``u_group3``
       (2351.44, 403.09) for VSS
   * - ``track_group``
     - c24
     - 0.038% (0.46 mV)
     - 0.059% (0.70 mV)
     - (1497.80, 71.50) for VDD and (1497.84, 75.21) for VSS, as drawn
   * - both levels
     -
     - 0.835% (10.03 mV)
     - 0.855% (10.26 mV)
     - sum of the lines above
   * - both levels, 1.25 times the power
     -
     - 1.044% (12.53 mV)
     - 1.069% (12.83 mV)
     - sum times 1.25, limit 2% (``make check-ir-workload``)

Each level also meets its share of the limit at the workload's power, 1.1% for the top and 0.45% for a group, which
add up to 1.55% and to 1.94% at 1.25 times the power. In shift with every clock gate open, ``make check-ir-shift``
gives 0.757% for VDD and 0.899% for VSS for both levels at 1.25 times the power on c24, by the same sum.

Keep-out
--------

The keep-out holds the chip's process and temperature monitor. It spans x 960.00 to 1160.00 and y 911.82 to
1111.82 in the top. Its centre lies at a third of the die width (x 1060.00) and within 0.4 um of the middle of the
band, and the SRAM block starts 100.42 um east of it. The top places a hard placement blockage over it and obstructs
Metal1 to TopMetal1, and its grid holds no shape there below TopMetal2.

Only the top's TopMetal2 power straps cross the keep-out. Four pairs lie wholly within its height, one more VSS strap
overlaps its south edge and one more VDD strap its north edge. The core clock trunk runs on the band's centre line
through the keep-out's height, so its second repeater stands at the keep-out's west side and its wire passes around.
No cell, signal wire or TopMetal1 shape of the block lies in the keep-out, which the floorplan check confirms on c24.
The top's abstract leaves the keep-out open on Metal1 to TopMetal1, so the chip can place the monitor there. Around it
the abstract obstructs those layers, and TopMetal2 over the whole outline, so the views give the monitor no route out
of the keep-out (see Known limits).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 32 10 14 28

   * - Clock
     - Source
     - Period
     - Modes
     - Relationship
   * - ``clk``
     - port ``clk``
     - 7.5 ns
     - func, capture
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - port ``ring_clk``
     - 40 ns
     - func, capture
     - asynchronous to ``clk``, every crossing synchronized inside the block
   * - ``test_clk``
     - port ``test_clk``
     - 10 ns
     - every mode
     - runs the divider
   * - ``shift_clk0`` to ``shift_clk3``
     - ``u_shift_divider/u_phase_buf0/X`` to ``u_phase_buf3/X``
     - 40 ns
     - shift
     - generated from ``test_clk``, phase k rising 10k ns after phase 0 and high for two ``test_clk`` periods

Every clock carries an uncertainty of 0.2 ns for setup and 0.05 ns for hold and a 5% derate on every cell and net
delay, and every clock path is limited to 0.75 ns of slew. With both levels flat, the worst clock pin of c24 reads
0.501 ns at the slow corner, the clock pin of group 0's core switch gate behind ``clk_tap_0``, and the worst of
``ring_clk`` reads 0.447 ns at the input of the top's ring tree root, ``clkbuf_0_ring_clk``
(``make check-clock-slew``). ``test_clk`` has no effect while ``test_mode`` is low, because the divider is then held
clear with every phase low. In shift, the chains run on the phases and ``clk`` and ``ring_clk`` are parked low. In
capture, the tester pulses ``clk`` and ``ring_clk``.

Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` reaches the groups and the top's own registers through a designed distribution on the centre line of
the band (y 1012.2), and the tree builder builds only below the cluster roots and the clock gates. An entry buffer
beside the ``clk`` pin drives a trunk of repeaters to a branch buffer midway between the two group taps, and from the
branch one line runs to each tap. Each tap stands on the centre line and drives the clock pins of a mirrored pair of
groups, one north and one south of it, so both pairs stand behind equal trunks. The core clock switch stands on the
trunk at the middle of the die. From a root buffer beside it, the switch output runs west and east along the same line
to the roots of the top's register and clock-gate clusters and to two SRAM taps, one between the facing clock pins of
each SRAM column. The trunk nets keep the default wire, and from the entry to the taps the repeaters stand at most
594 um apart.

.. list-table:: Core clock distribution of the top (final database of c24)
   :header-rows: 1
   :widths: 18 40 42

   * - Part
     - Cells
     - x of the lower-left corner
   * - entry
     - ``clk_entry``, sg13g2_buf_16
     - 8.64, beside the ``clk`` pin (y 1050.84)
   * - trunk to the branch
     - ``clk_trunk_1`` to ``clk_trunk_3``, sg13g2_buf_16
     - 518.88, 945.12 (moved west of the keep-out) and 1538.88
   * - branch
     - ``clk_trunk_branch``, sg13g2_buf_16
     - 2065.44
   * - lines to the taps
     - ``clk_trunk_west_1`` and ``clk_trunk_east_1``, sg13g2_buf_16
     - 1639.68 and 2458.08
   * - group taps
     - ``clk_tap_0`` for groups 0 and 2, ``clk_tap_1`` for groups 1 and 3, sg13g2_buf_8
     - 1230.24, 30 um west of the west SRAM column, and 2867.52, under the clock pins of groups 1 and 3
   * - core switch
     - ``u_core_clock_switch`` and its driver ``core_trunk_root``, sg13g2_buf_16
     - 1590.24
   * - core trunk
     - ``core_trunk_east_1`` and ``core_trunk_east_2``, sg13g2_buf_16
     - 2065.44 and 2532.96, east of the switch only
   * - cluster roots
     - seven ``clk_cluster_*``, sg13g2_buf_8
     - 951.84 to 3012.48
   * - SRAM taps
     - ``sram_clock_0`` and ``sram_clock_1``, sg13g2_buf_8
     - 1646.88 and 2451.84
   * - balance cells
     - 29 ``clk_balance_*``, 13 at clock gates and 16 at cluster roots
     - beside the pin that each drives

The clock stage splits the switch's loads into regions at the keep-out's west edge, the west SRAM column's west
edge, the middle of the gap between the columns and the east column's east edge, and within each region keeps the
clock gates apart from the registers. A register cluster of fewer sinks than a leaf joins the nearest region's
register cluster. On c24 the keep-out region's few registers join the west column's register cluster, which leaves
seven clusters: the register clusters of the west column (51 sinks), the east column (72) and the east region (106),
and the gate clusters of the keep-out region (4), the west column (10), the east column (4) and the east region (9).
The regions are taken from the placement, and the clock stage then moves the clock gates and cluster roots to the
middle of the loads that they drive, so in the final layout the west column's gate cluster reaches from the codeword
input's gates at x 177.12 to a slot gate at x 2241.60.

The clock stage measures every branch at the slow corner on placement parasitics, a group pair as its tap's pin
arrival plus the mean register latency behind the group's pin (1.651 ns on c24), and a cluster as the mean arrival of
its registers. It then delays each branch to the latest with balance cells at its root, at most three in series on any
path. On c24 the latest branch was the tap of groups 0 and 2 at 3.143 ns, and after balance every branch lay between
3.058 and 3.171 ns.

The codeword input's edge gate stands at x 177.12, next to the registers that it clocks at the west edge, and on c24
it is a load of the west column's gate cluster. The clock stage left no clone of a cluster root, and ``make
clock-power`` finds no repair buffer on the core clock.

``make clock-power`` gives the top's clock network 4.40 mW at the typical corner with the sign-off's workload on
c24 (4.76 mW on c22). Of this, 3.12 mW goes to the tree builder's 613 buffers, 0.51 mW to the 40 tap and cluster
drivers, 0.44 mW to the 9 trunk repeaters, 0.03 mW to the entry buffer, 0.02 mW to the four post-route repeaters of
the ring clock, 0.16 mW to the 30 delay cells (29 of them on the core tree, at most three in series), 0.02 mW to the
8 register clock-pin buffers of the fix stage and the post-route pass, and 0.10 mW to the 31 clock gates and
switches. Of the top's clock cells, 665 are sg13g2_buf_8, 14 sg13g2_buf_4 and 10 sg13g2_buf_16.

Group clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~

Inside each group, ``clk`` runs from the group's pin through the core switch to a designed tree built to its sinks
(specification, Group clock distribution): a root buffer beside the switch, two repeaters to a branch at the group's
middle, a root for each of the eight columns of the die and two roots for the clock gates, and below them branches
of sg13g2_buf_8 and leaves of sg13g2_buf_2, each leaf over at most eight clock pins within 100 um. On c24 the group's
clock cells are 11 sg13g2_buf_16, 83 sg13g2_buf_8, 18 sg13g2_buf_4 and 462 sg13g2_buf_2, among them 65 branches and
423 leaves, and ``make clock-power`` gives its clock network 5.18 mW at the typical corner with the sign-off's
workload (5.19 mW on c22). The post-route pass takes a leaf buffer up in drive strength before it puts a buffer beside
a register, which on c24 took three leaves to sg13g2_buf_4, one of column 1 and two under the slice receiver's entry
gates. The group's mean register latency behind its ``clk`` pin in its slow view is 1.651 ns, and the top balances
its distribution to it (Latency and skew). The group's sign-off reads its worst register clock-pin slew as 123.13 ps
at the typical corner, against its limit of 150 ps, at ``g_lane[2].u_lane/u_data_fifo/write_pointer[5]``, and its
registers' clock arrivals within 0.342 ns of their mean at the slow corner, against 0.5 ns.

Latency and skew
~~~~~~~~~~~~~~~~

Every branch of the top's core distribution is balanced to the groups' registers, so the top's own registers sit as
deep as the groups' registers seen from the top's ``clk`` pin. The chip balances its registers on the block's
interfaces to the mean register latency below. The Liberty model carries the shortest and longest clock-tree path of
each clock pin, 1.44 ns and 3.52 ns for ``clk`` at the slow corner on c24. The shortest ends at an SRAM's clock pin,
which the SRAM taps take off the core trunk ahead of the clusters for the SRAM's input hold. A tree builder that takes
the mean of the two as the insertion delay places the chip's registers about 0.70 ns before the block's.

.. list-table:: Mean register latency in ns (sign-off clock arrival of c24)
   :header-rows: 1
   :widths: 16 34 12 12 12 14

   * - Clock
     - Registers
     - Slow
     - Typ
     - Fast
     - Slow, ideal pin
   * - ``clk``
     - top's own, 2,408
     - 3.268
     - 2.074
     - 1.392
     - 3.183
   * - ``ring_clk``
     - top's own, 119
     - 3.017
     - 1.841
     - 1.178
     - 2.564
   * - ``shift_clk0``
     - top's own, 2,527
     - 4.091
     - 2.555
     - 1.675
     - 4.026
   * - ``test_clk``
     - divider, 4
     - 0.253
     - 0.158
     - 0.107
     - 0.188
   * - ``clk``
     - group's, from its own pin
     - 1.782
     - 1.140
     - 0.769
     - 1.651
   * - ``ring_clk``
     - group's, from its own pin
     - 2.073
     - 1.268
     - 0.820
     - 2.024
   * - ``shift_clk``
     - group's, from its own pin
     - 1.816
     - 1.163
     - 0.789
     - 1.765

The sign-off figures count each port as driven by an sg13g2_buf_2, as the constraints do. The last column is the
same mean from an ideal pin, from the ``.latency`` files of the two levels. The group's ring tree is the tree
builder's in sg13g2_buf_4 and sg13g2_buf_2. ``make tree-latency`` gives the spread of each tree on c24 with both levels
flat, from the top's clock ports to the mean of each register's early and late arrival. Its counts include the SRAMs.

.. list-table:: Register latency at the slow corner in ns (``make tree-latency``, run c24)
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Tree and part
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk``, top
     - 2,412
     - 1.521
     - 3.265
     - 3.607
     - 2.086
   * - ``clk``, group 0
     - 3,039
     - 2.327
     - 3.407
     - 3.750
     - 1.423
   * - ``clk``, group 1
     - 3,039
     - 1.985
     - 3.066
     - 3.409
     - 1.423
   * - ``clk``, group 2
     - 3,039
     - 2.148
     - 3.229
     - 3.572
     - 1.423
   * - ``clk``, group 3
     - 3,039
     - 1.986
     - 3.067
     - 3.410
     - 1.423
   * - ``ring_clk``, top
     - 119
     - 3.005
     - 3.017
     - 3.030
     - 0.025
   * - ``ring_clk``, group 0
     - 303
     - 3.153
     - 3.196
     - 3.235
     - 0.082
   * - ``ring_clk``, group 1
     - 303
     - 2.970
     - 3.013
     - 3.052
     - 0.082
   * - ``ring_clk``, group 2
     - 303
     - 3.160
     - 3.203
     - 3.242
     - 0.082
   * - ``ring_clk``, group 3
     - 303
     - 2.970
     - 3.013
     - 3.053
     - 0.082
   * - ``shift_clk0``, top
     - 2,531
     - 2.391
     - 4.088
     - 4.477
     - 2.086
   * - ``shift_clk0``, group 0
     - 3,342
     - 3.087
     - 4.201
     - 4.570
     - 1.483
   * - ``shift_clk1``, group 1
     - 3,342
     - 2.834
     - 3.947
     - 4.317
     - 1.483
   * - ``shift_clk2``, group 2
     - 3,342
     - 2.857
     - 3.970
     - 4.340
     - 1.483
   * - ``shift_clk3``, group 3
     - 3,342
     - 2.824
     - 3.938
     - 4.307
     - 1.483

The minimum of each core tree is an SRAM's clock pin, which is taken early for the SRAM's input hold, and the skew
figures of those trees include that early tap. The groups' means lie within 0.20 ns of the top's (3.066 to 3.407 ns
against 3.265 ns). Groups 1 and 3, behind ``clk_tap_1``, stand within 0.001 ns of each other, and groups 0 and 2,
behind ``clk_tap_0``, stand 0.178 ns apart and 0.16 to 0.34 ns later, although the clock stage had found the two taps
within 0.013 ns of each other on placement parasitics. The top's own registers end 0.05 ns earlier than on c22,
0.04 ns after group 2's. Inside a group the registers spread over 1.42 ns. The latest are slice receiver entries
(``u_slice_receiver/entry_value``) behind the fix stage's clock-pin buffers, 0.34 ns after the group's mean, and the
earliest is the group's SRAM clock pin.

Shift-clock phases
~~~~~~~~~~~~~~~~~~

Phase k rises at every fourth rising edge of ``test_clk``, 10k ns after phase 0, and each phase is high for two
``test_clk`` periods. Group g shifts on phase g, and the top's own chains on phase 0. Each phase reaches its loads
(a group's ``shift_clk`` pin and, for phase 0, the top's two clock switches) through its own line of sg13g2_buf_8
along the band, 17 buffers in all on c24. Phase 0 enters the core switch at the middle of the die, so the top's
chains take it through the core trunk and the clusters at the core tree's latency. Delay cells at the heads of the
lines space the phases, 17 on c24, which on placement parasitics set adjacent phases 8.47 to 8.59 ns apart at the
slow corner and 9.28 to 9.44 ns at the fast one. ``make check-phases`` reads the
arrival of each phase's rising edge at every scan flop of both levels flat, counted from the ``test_clk`` edge at
which the phase rises. The latest arrival of each phase must stay at least 8 ns before the earliest of the next.

.. list-table:: Phase arrival at the scan flops in ns (run c24)
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - Phase
     - Scan flops
     - Slow, earliest to latest
     - Fast, earliest to latest
     - Apart from the next phase, slow and fast
   * - ``shift_clk0``
     - 5,867
     - 2.976 to 4.799
     - 1.235 to 2.035
     - 8.736, 9.497
   * - ``shift_clk1``
     - 3,340
     - 3.535 to 4.533
     - 1.533 to 1.944
     - 9.023, 9.566
   * - ``shift_clk2``
     - 3,340
     - 3.556 to 4.557
     - 1.509 to 1.918
     - 8.969, 9.601
   * - ``shift_clk3``
     - 3,340
     - 3.526 to 4.523
     - 1.519 to 1.929
     - 8.453, 9.306 (to phase 0 of the next period)

Phase 0 spans 1.82 ns at the slow corner, from the top's configuration crossing
(``u_top_registers/u_config_crossing/hold[15]``) to a register of group 0 (``u_group0/u_group_registers/seed[58]``).
The two pairs beside it are therefore the closest, 8.736 ns after it and 8.453 ns before it. The latest scan flop of
every phase at the slow corner is that same register of its group (``u_group_registers/seed[58]``), and the groups'
phases span about 1.00 ns there.

Port budgets
------------

Each figure below is the outside share of a path. The constraints count it from the clock edge as it reaches the
block's registers, at the register whose latency is nearest the mean of the top's own registers of that clock (the
table above). ``shift_clk1`` to ``shift_clk3`` reach none of the top's own registers, so the scan ports of groups 1
to 3 count from the phase's edge at the divider's output buffer. The chip meets a budget when its own registers on
that interface are clocked at the block's mean register latency and its clock-to-output and wire, or its wire and
setup, fit in the figure. With 0.2 ns of setup uncertainty, 4.6 ns of the period stays inside the block for
``cw_*`` and 3.3 ns for ``chan_*``.

.. list-table:: Budgets (``constraints/track_formatter/MODE.sdc``)
   :header-rows: 1
   :widths: 34 18 16 10 22

   * - Ports
     - Clock
     - Input or output delay
     - Minimum
     - Modes
   * - ``cw_data``, ``cw_valid`` in, ``cw_ready`` out
     - ``clk``
     - 2.7 ns
     - 0
     - func, capture
   * - ``chan_ready`` in, ``chan_data``, ``chan_valid`` out
     - ``clk``
     - 4.0 ns
     - 0
     - func, capture
   * - ``ring_in``, ``ring_in_frame`` in, ``ring_out``, ``ring_out_frame`` out
     - ``ring_clk``
     - 16 ns
     - 0
     - func, capture
   * - ``scan_in``, ``scan_out`` bits 7 to 0
     - ``shift_clk0``
     - 16 ns
     - 0
     - shift
   * - ``scan_in``, ``scan_out`` bits 4g + 7 to 4g + 4, g = 1 to 3
     - ``shift_clkg``
     - 16 ns
     - 0
     - shift
   * - ``scan_in``, ``scan_out``, idle
     - none
     - 40 ns bound
     - 
     - func, capture
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 7.5 ns bound
     - 
     - every mode
   * - ``test_mode``, ``scan_en``
     - none
     - held by the test protocol
     - 
     - every mode

Every input is driven by an sg13g2_buf_2 and every output drives 20 fF. A stronger driver or a heavier load must be
timed against the Liberty model. In shift, the functional ports keep their budgets against the phase of the logic
behind them: ``cw_*`` and ``ring_in`` against phase 0, ``ring_out`` against phase 3 and the channel outputs of
group g's tracks against phase g. ``chan_ready`` is held constant through shift. A chain's ``scan_in`` bit may change
at its phase's rising edge and must be settled 16 ns later, and its ``scan_out`` bit is valid from 24 ns after that
edge to the next one.

Test protocol
-------------

``test_mode`` and ``scan_en`` follow the rules below. T0 is the last rising edge of ``test_clk``, ``clk`` or
``ring_clk`` before ``scan_en`` changes, and T1 is the next rising edge of any of them.

#. ``scan_en`` is low whenever ``test_mode`` changes.
#. ``scan_en`` changes only while ``test_clk``, ``clk`` and ``ring_clk`` are stopped, with T1 at least 60 ns after
   T0. It changes once, in a single transition, anywhere from T0 + 15 ns to T1 - 25 ns.
#. To enter shift, the last capture pulse of ``clk`` and ``ring_clk`` comes at or before T0, and T1 is the first
   shift edge. ``clk`` and ``ring_clk`` stay parked low until shift ends.
#. To leave shift, T0 is the ``test_clk`` edge at which phase 3 rises. After T1, ``test_clk`` runs at least four
   more periods with ``clk`` and ``ring_clk`` parked low, and only then do capture pulses start.
#. On entering shift, the tester strobes the first bit of each chain at ``scan_out`` between T1 - 5 ns and T1.
#. While ``scan_en`` is high, the tester holds ``chan_ready`` at a constant.
#. While ``test_mode`` is high, the reset synchronizers are bypassed and the tester holds ``rst_n`` and
   ``ring_rst_n`` at the values the pattern needs.

Rules 3 and 4 fix the divider's state at each change: all phases low when entering, phases 2 and 3 high when
leaving. During the stop no flip-flop, clock gate or clock switch latch sees a clock edge, so ``scan_en`` has only to
reach each load after the last edge before the stop, plus the hold time, and before the first edge after it, less
the setup time. ``make check-scan-en`` times every load of ``scan_en`` on the final layout at both corners, which on
c24 are 15,887 scan enables, 67 clock gates, both latches of the ten clock switches, 12 SRAM enables, the four divider
flip-flops and the 20 ``scan_out`` ports.

.. list-table:: ``scan_en`` window at a 60 ns stop (``make check-scan-en``, run c24)
   :header-rows: 1
   :widths: 10 34 16 40

   * - Corner
     - ``scan_en`` may change
     - Window
     - ``scan_out`` at the strobe of rule 5
   * - slow
     - T0 + 1.507 ns to T1 - 14.714 ns
     - 43.778 ns
     - settled 10.286 ns before T1 - 5 ns (``scan_out[5]``)
   * - fast
     - T0 + 0.824 ns to T1 - 8.563 ns
     - 50.613 ns
     - settled 16.437 ns before T1 - 5 ns (``scan_out[7]``)

The window of rule 2 lies inside both, with 13.49 ns to spare at its start and 10.29 ns at its end at the slow
corner. The end is set at both corners by ``scan_en`` reaching the far ``scan_out`` gates. On c24 the latest of these
paths ends at ``scan_out[5]`` at the slow corner and at ``scan_out[7]`` at the fast one, whose AND gates stand in
``u_group0``.
``make check-scan`` enters and leaves shift at both ends of the window, with and without a capture pulse, and from
every other state that the divider can hold, and found no mismatch in 22 runs of leaving and entering shift on c24.
It runs without delays, so the timing rests on the static check.

.. list-table:: Scan chains (chain descriptions of c24)
   :header-rows: 1
   :widths: 30 24 22 24

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Shift clock
     - Lengths
   * - 3 to 0
     - top
     - ``shift_clk0``
     - 631, 632, 632, 632
   * - 4g + 7 to 4g + 4
     - group g, chains 3 to 0
     - ``shift_clkg``
     - 835 each

A chain shifts once a phase period, so a full load of the longest chains takes 835 x 40 ns = 33.40 us.
``scan_out`` is low whenever ``scan_en`` is low.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, and either can be asserted alone. Each is
asserted asynchronously and released inside the block through a two-flop synchronizer, whose output reaches every
group through two registers, so all groups leave reset in the same cycle. Each reset must be held for at least
160 ns (four ``ring_clk`` periods) with both ``clk`` and ``ring_clk`` running, because the other domain must see
each reset through a synchronizer, and a ring reset clears both ends of every crossing.

Every ring node leaves reset at the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and a packet whose
first byte the top's node registers at the fifth rising edge or later is handled. After a reset the block reloads its configuration
from the ring side by itself, so no register write is needed before data. ``cw_ready`` rises once the top has loaded
that reload. After both resets the registers hold their reset values (L = 256, wrap 0, data set start 0, every seed
0xACE1). While ``test_mode`` is high both synchronizers are bypassed, and the reset pins act directly, except that
both ends of each configuration crossing and the ring end of each status crossing still take the other domain's reset
through their own synchronizers.

Timing exceptions
-----------------

Every path exception of both levels is a bound on the path's maximum delay paired with a false path for hold on the
same paths, so an excepted endpoint keeps a setup or recovery check and loses only its hold or removal check. Case
analysis sets each mode and holds the clocks and inputs that the mode does not use. The reasons, in short:

* Both resets are asserted asynchronously. In functional mode they meet only the synchronizers, and in test mode
  they pass the bypass straight from the tester.
* ``clk`` and ``ring_clk`` meet only at the toggle synchronizers, their held words and the synchronizers through which
  each end of a crossing sees the other domain's reset. One core period keeps each held word settled before the
  other side loads it, two or three synchronizer stages later.
* The scan inputs reach only scan data pins, which ``scan_en`` low deselects, and a group's scan outputs are held low
  by its AND with ``scan_en`` outside shift. Both are read only in shift, so in functional and capture mode their
  bound is one shift-clock period (40 ns).
* ``group_id`` is a strap that the top ties.

The tables below give the endpoints that each exception covers in each mode. ``make exceptions`` writes them from the
final netlists and the constraints. On c24 the sign-off command counts 32 exceptions and 10,698 endpoints summed over
them at the top, and 27 and 14,204 in the group, which the tables below match. Both tables were written from c24's
netlists.

.. include:: exceptions_track_formatter.rst.inc

.. include:: exceptions_track_group.rst.inc

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 8 36

   * - Limit
     - Figure
     - Run
     - Cause and state
   * - Top core tree depth
     - 3.27 ns mean register latency at the slow corner
     - c24
     - The top's registers are balanced to the groups' registers, which stand behind the trunk and the groups' own
       trees (1.65 ns from a group's pin).
   * - Monitor connection
     - no route out of the keep-out
     - c24
     - The top's abstract leaves the keep-out open on Metal1 to TopMetal1 but obstructs every layer around it and
       TopMetal2 over it, and the routes to the monitor are not defined.
   * - Power and IR drop
     - estimates
     - c24
     - Activity without cell delays, and the groups counted by their Liberty models inside the top at the 25.2 mW
       that the top's configuration gives each.
   * - ``scan_en`` timing
     - static check only
     - c24
     - The scan shift simulation runs without delays.
   * - Top clock slew at the typical corner
     - 94.74 ps at the worst register clock pin, limit 150 ps
     - c24
     - The post-route pass gives every register clock pin still over 0.16 ns of slew at the slow corner after the fix
       stage a buffer of its own, two on c24, and the sign-off's clocks check passes in every mode.
   * - Group clock slew and skew
     - 123.13 ps at the worst register clock pin at the typical corner, limit 150 ps; register arrivals within
       0.342 ns of their mean at the slow corner, bar 0.5 ns
     - c24
     - The group's clock stage balances on placement estimates, which read the long clock nets slower than routing
       makes them, and on c24 the latest register clock pins are slice receiver entries behind the fix stage's
       clock-pin buffers. The skew fell from 0.393 ns on c22. The post-route pass takes a leaf buffer up in drive
       strength before it buffers a register clock pin, but a change to the group's clock stage must still be judged
       against these bars.
   * - Antenna ratio with the metal inside the groups and SRAMs counted and a diode protecting only from the
       metal that joins it
     - 82 gate polygons over the kit's 200, up to 3043.9 on Metal4 (``frame_length[1]`` of ``u_group0``)
     - x2
     - x2 rebuilt release 1.7, and its flow figures are c24's. The top's diode beside a group pin was joined above
       the top's long wire or was missing, and the groups had none behind their pins. ``make check-antenna`` fails
       on it. Release 1.7 places no diode behind the top's own input ports either, so the chip's wire to them is
       not covered. Build c29 of later commits passes the check at both levels.
   * - Sign-off of the final commit
     - built at commit 5a32083
     - c24
     - Both release builds ran every stage once, from an empty folder, at that commit, and the sign-off once at
       commit 9e1d446, which changes no input of the flow. A later commit that changes no input of the flow, such as
       the one that renews these notes, leaves them valid.
