Track formatter integration notes
=================================

The track formatter is delivered as one hard block, ``track_formatter``, which holds the distributor, the four SRAMs
of the set buffer and four placed instances of the hardened partition ``track_group``. The chip places and connects
only the top. Its function is given in the Track formatter specification, and what is seen at its ports and
registers in the Track formatter interfaces.

The figures in these notes come from the release build c12, in which ``make signoff`` rebuilt both levels from a clean
checkout of commit 2fd848d, and every table names its run. Its sign-off gave SIGNOFF PASS for ``track_group`` with 30
checks passed and SIGNOFF PASS for ``track_formatter`` with 31 checks passed. Every own check of the project passed,
flat timing of both levels in every mode at both corners included. A second clean build of the same commit, c13, gave
the same verdicts and the same own-check results, and ``scripts/compare_builds.sh`` found every stage output of both
levels identical to c12's.

The earlier builds c10 and c11, both of commit 49f2f6c, were not signed off. Their top failed the sign-off's clocks
check, because the fix stage's reroute had lengthened a leaf net of the column assembler and left three register clock
pins over the limit of 150 ps at the typical corner, at 248.81 ps at the worst. Commit 2fd848d adds one rule to the
top's post-route pass, which gives every register clock pin still over 0.16 ns of slew at the slow corner after the
fix stage a buffer of its own. Every group output of c12 and every top stage output up to the fix stage is
byte-identical to c10's, so the group's figures are the same in both builds.

.. list-table:: Runs behind the figures
   :header-rows: 1
   :widths: 8 18 74

   * - Run
     - Level
     - Build
   * - c12
     - ``track_group``
     - ``make signoff THREADS=8`` of commit 2fd848d from a clean checkout into an empty build folder. Every stage
       output is byte-identical to the c10 group's. The record (``runs/signoff.csv``) holds the figures of c10,
       renewed at commits 28db47d and 2b3c179, which change no input of the flow. The sign-off gave SIGNOFF PASS with
       30 checks passed.
   * - c12
     - ``track_formatter``
     - rebuilt from synthesis in the same run on the views of the c12 group. Every stage output up to the fix stage
       is byte-identical to c10's. The post-route pass buffered the clock pins of ``slot[23]``, ``slot[26]`` and
       ``slot[31]`` in ``u_column_assembler/g_partial[2]``, and its hold repair inserted one delay cell more than in
       c10. The sign-off gave SIGNOFF PASS with 31 checks passed, and every own check of the run passed.
   * - c13
     - both levels
     - a second ``make signoff THREADS=8`` of commit 2fd848d from a clean checkout into an empty build folder, run
       beside c12. ``scripts/compare_builds.sh`` compared it with c12 and printed ``compare_builds: PASS every stage
       output identical``. The sign-off gave SIGNOFF PASS at both levels with 30 and 31 checks passed, and every own
       check passed with the same results as c12's.
   * - c10
     - both levels
     - ``make signoff THREADS=8`` of commit 49f2f6c from a clean checkout into an empty build folder. The sign-off
       gave SIGNOFF PASS for ``track_group`` and SIGNOFF FAIL for ``track_formatter``, whose clocks check failed and
       whose other 30 checks passed (see Known limits). Every own check passed.
   * - c11
     - both levels
     - a second ``make signoff THREADS=8`` of commit 49f2f6c from a clean checkout into an empty build folder. Every
       stage output of both levels is byte-identical to c10's, and its sign-off gave the same verdicts. Its make was
       stopped during the own checks.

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
       ``make signoff`` and ``make check-ir-shift``

The top's mean register latency from ideal clock pins is written beside its models, as
``build/track_formatter/abstract/track_formatter.CORNER.latency``.

OpenSTA's ``write_timing_model`` sets the constraints' derates aside while it times a level, so the view stage adds
them back to the check arcs. For each input and clock it reads the worst slack with and without the derates (1.05
late, 0.95 early) and adds the difference to that input's setup or hold arcs on that clock. The delay arcs and
clock-tree paths are written without derates, and the chip's own derates apply to them. On c12 this added up to
0.475 ns to the check arcs of the top's slow view and up to 0.231 ns to those of the group's.

Outline and placement
---------------------

Both outlines are die-area goals of the locked limits. Coordinates are in micrometres from the lower-left
corner of the level as drawn.

.. list-table:: Outlines (final databases of c12)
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

.. list-table:: Placement in the top (run c12)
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
(``scripts/check_floorplan.tcl``) passes on the final database of c12: the outline, the SRAM orientations, the sides
of all 323 signal pins, the keep-out, both 36 um channels, the routing layers and the four chains.

Pins
----

Positions are pin centres. Pins on the east and west edges are 0.72 x 0.20 um on Metal3 at a pitch of 1.26 um, and
pins on the north and south edges are Metal2, 0.20 x 1.00 um in the top and 0.20 x 0.72 um in the group. Within each
row of the east and west edges and of the group's spine edge, the ports follow the order given, each bus from bit 0
upwards, from south to north or from west to east.

.. list-table:: ``track_formatter`` pins (run c12)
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

.. list-table:: x of ``chan_data[4t+3]``, the first pin of track t (run c12)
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

.. list-table:: ``track_group`` pins, as drawn (run c12)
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

.. list-table:: Supply taps on TopMetal2 (run c12)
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
32-track writing at 8.53 Gb/s, and each group counts with the 30.0 mW that the top's sign-off configuration gives it
(``signoff/track_formatter.toml``). The group's own sign-off measures 29.62 mW on c12, and ``make signoff`` holds the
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
     - 147.0 mW
     - 122.5 mA
     - 20.4 mA
     - sign-off power check, c12
   * - functional workload, 1.25 times the power
     - 183.8 mW
     - 153.1 mA
     - 25.5 mA
     - scaled from the line above
   * - shift, every clock gate open
     - 76.4 mW
     - 63.7 mA
     - 10.6 mA
     - ``make check-ir-shift``, c12
   * - shift, 1.25 times the power
     - 95.5 mW
     - 79.6 mA
     - 13.3 mA
     - scaled from the line above

The power rests on activity from a run without cell delays, so glitch power is left out, and inside the top each
group is counted by its Liberty model. All power and IR figures are therefore estimates.

IR drop
~~~~~~~

A group's supply pins are its TopMetal1 straps, which the top feeds, so the drop at a cell inside a group is the top's
drop at that group's straps plus the group's own drop from its straps to the cell. The sign-off measures each level
alone: the top with its six taps a rail as ideal sources and each group as a load with the power of its Liberty
model, and the group with its 25 straps a rail as ideal sources. On both rails the top's worst point lies on ``u_group3``, so the group's own
drop adds to it there. The sum of the two worst figures is therefore an upper bound on the drop at any cell of the
block.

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
     - c12
     - 0.917% (11.01 mV)
     - 0.936% (11.23 mV)
     - in ``u_group3``, at (2361.44, 403.20) for VDD and (2351.44, 403.09) for VSS
   * - ``track_group``
     - c12
     - 0.041% (0.50 mV)
     - 0.046% (0.55 mV)
     - (1497.80, 71.50) for VDD and (1498.32, 75.21) for VSS, as drawn
   * - both levels
     -
     - 0.959% (11.50 mV)
     - 0.982% (11.78 mV)
     - sum of the lines above
   * - both levels, 1.25 times the power
     -
     - 1.198% (14.38 mV)
     - 1.228% (14.73 mV)
     - sum times 1.25, limit 2% (``make check-ir-workload``)

Each level also meets its share of the limit at the workload's power, 1.1% for the top and 0.45% for a group, which
add up to 1.55% and to 1.94% at 1.25 times the power. In shift with every clock gate open, ``make check-ir-shift``
gives 1.173% for VDD and 0.973% for VSS for both levels at 1.25 times the power on c12, by the same sum.

Keep-out
--------

The keep-out holds the chip's process and temperature monitor. It spans x 960.00 to 1160.00 and y 911.82 to
1111.82 in the top. Its centre lies at a third of the die width (x 1060.00) and within 0.4 um of the middle of the
band, and the SRAM block starts 100.42 um east of it. The top places a hard placement blockage over it and obstructs
Metal1 to TopMetal1, and its grid holds no shape there below TopMetal2.

Only the top's TopMetal2 power straps cross the keep-out. Four pairs lie wholly within its height, one more VSS strap
overlaps its south edge and one more VDD strap its north edge. No cell, signal wire or TopMetal1 shape of the block lies in it,
which the floorplan check confirms on c12. The top's abstract leaves the keep-out open on Metal1 to TopMetal1, so the
chip can place the monitor there. Around it the abstract obstructs those layers, and TopMetal2 over the whole outline,
so the views give the monitor no route out of the keep-out (see Known limits).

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
delay, and every clock path is limited to 0.75 ns of slew. With both levels flat, the worst clock pin of c12 reads
0.695 ns at the slow corner (``make check-clock-slew``). ``test_clk`` has no effect while ``test_mode`` is low,
because the divider is then held clear with every phase low. In shift, the chains run on the phases and ``clk`` and
``ring_clk`` are parked low. In capture, the tester pulses ``clk`` and ``ring_clk``.

Latency and skew
~~~~~~~~~~~~~~~~

The top's core tree is balanced to the groups' registers, so its own registers sit as deep as the groups' registers
seen from the top's ``clk`` pin. The chip balances its registers on the block's interfaces to the mean register
latency below. The Liberty model carries the shortest and longest clock-tree path of each clock pin, 1.91 ns and
4.23 ns for ``clk`` at the slow corner on c12. The shortest ends at an SRAM's clock pin, which is taken early for the
SRAM's input hold. A tree builder that takes the mean of the two as the insertion delay places the chip's registers
about 0.75 ns before the block's.

.. list-table:: Mean register latency in ns (sign-off clock arrival of c12)
   :header-rows: 1
   :widths: 16 34 12 12 12 14

   * - Clock
     - Registers
     - Slow
     - Typ
     - Fast
     - Slow, ideal pin
   * - ``clk``
     - top's own, 2,405
     - 4.383
     - 2.766
     - 1.849
     - 3.819
   * - ``ring_clk``
     - top's own, 118
     - 4.431
     - 2.772
     - 1.847
     - 3.979
   * - ``shift_clk0``
     - top's own, 2,523
     - 4.468
     - 2.812
     - 1.872
     - 4.370
   * - ``test_clk``
     - divider, 4
     - 0.286
     - 0.182
     - 0.123
     - 0.187
   * - ``clk``
     - group's, from its own pin
     - 1.759
     - 1.119
     - 0.748
     - 1.599
   * - ``ring_clk``
     - group's, from its own pin
     - 1.912
     - 1.193
     - 0.786
     - 1.868
   * - ``shift_clk``
     - group's, from its own pin
     - 1.757
     - 1.123
     - 0.760
     - 1.703

The sign-off figures count each port as driven by an sg13g2_buf_2, as the constraints do. The last column is the
same mean from an ideal pin, from the ``.latency`` files of the two levels. ``make tree-latency`` gives the spread of
each tree on c12 with both levels flat, from the top's clock ports to the mean of each register's early and late
arrival. Its counts include the SRAMs.

.. list-table:: Register latency at the slow corner in ns (``make tree-latency``, run c12)
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Tree and part
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk``, top
     - 2,409
     - 2.474
     - 4.380
     - 4.796
     - 2.322
   * - ``clk``, group 0
     - 3,036
     - 3.727
     - 4.569
     - 4.748
     - 1.021
   * - ``clk``, group 1
     - 3,036
     - 3.499
     - 4.340
     - 4.520
     - 1.021
   * - ``clk``, group 2
     - 3,036
     - 3.601
     - 4.443
     - 4.622
     - 1.021
   * - ``clk``, group 3
     - 3,036
     - 3.500
     - 4.341
     - 4.521
     - 1.021
   * - ``ring_clk``, top
     - 118
     - 4.426
     - 4.431
     - 4.440
     - 0.013
   * - ``ring_clk``, group 0
     - 302
     - 4.147
     - 4.269
     - 4.286
     - 0.139
   * - ``ring_clk``, group 1
     - 302
     - 4.112
     - 4.234
     - 4.251
     - 0.139
   * - ``ring_clk``, group 2
     - 302
     - 4.144
     - 4.267
     - 4.283
     - 0.139
   * - ``ring_clk``, group 3
     - 302
     - 4.097
     - 4.220
     - 4.236
     - 0.139
   * - ``shift_clk0``, top
     - 2,527
     - 2.567
     - 4.465
     - 4.889
     - 2.322
   * - ``shift_clk0``, group 0
     - 3,338
     - 3.801
     - 4.666
     - 4.915
     - 1.114
   * - ``shift_clk1``, group 1
     - 3,338
     - 3.844
     - 4.709
     - 4.958
     - 1.114
   * - ``shift_clk2``, group 2
     - 3,338
     - 3.885
     - 4.749
     - 4.999
     - 1.114
   * - ``shift_clk3``, group 3
     - 3,338
     - 3.940
     - 4.805
     - 5.054
     - 1.114

The minimum of each core tree is an SRAM's clock pin, which is taken early for the SRAM's input hold, and the skew
figures of those trees include that early tap. The groups' means lie within 0.19 ns of the top's (4.340
to 4.569 ns against 4.380 ns), since the clock stage balances the groups in steps of 0.1 ns.

Shift-clock phases
~~~~~~~~~~~~~~~~~~

Phase k rises at every fourth rising edge of ``test_clk``, 10k ns after phase 0, and each phase is high for two
``test_clk`` periods. Group g shifts on phase g, and the top's own chains on phase 0. ``make check-phases`` reads the
arrival of each phase's rising edge at every scan flop of both levels flat, counted from the ``test_clk`` edge at
which the phase rises. The latest arrival of each phase must stay at least 8 ns before the earliest of the next.

.. list-table:: Phase arrival at the scan flops in ns (run c12)
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - Phase
     - Scan flops
     - Slow, earliest to latest
     - Fast, earliest to latest
     - Apart from the next phase, slow and fast
   * - ``shift_clk0``
     - 5,859
     - 3.828 to 5.161
     - 1.610 to 2.226
     - 9.128, 9.596
   * - ``shift_clk1``
     - 3,336
     - 4.289 to 5.206
     - 1.822 to 2.202
     - 9.121, 9.608
   * - ``shift_clk2``
     - 3,336
     - 4.327 to 5.249
     - 1.811 to 2.190
     - 9.131, 9.661
   * - ``shift_clk3``
     - 3,336
     - 4.380 to 5.307
     - 1.850 to 2.233
     - 8.521, 9.376 (to phase 0 of the next period)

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
c12 are 15,867 scan enables, 67 clock gates, both latches of the ten clock switches, 12 SRAM enables, the four divider
flip-flops and the 20 ``scan_out`` ports.

.. list-table:: ``scan_en`` window at a 60 ns stop (``make check-scan-en``, run c12)
   :header-rows: 1
   :widths: 10 34 16 40

   * - Corner
     - ``scan_en`` may change
     - Window
     - ``scan_out`` at the strobe of rule 5
   * - slow
     - T0 + 2.822 ns to T1 - 17.064 ns
     - 40.113 ns
     - settled 7.936 ns before T1 - 5 ns (``scan_out[14]``)
   * - fast
     - T0 + 1.353 ns to T1 - 9.430 ns
     - 49.218 ns
     - settled 15.570 ns before T1 - 5 ns (``scan_out[7]``)

The window of rule 2 lies inside both, with 12.18 ns to spare at its start and 7.94 ns at its end at the slow corner.
The end is set at both corners by ``scan_en`` reaching the far ``scan_out`` gates. On c12 the latest of these paths
at the slow corner runs from the ``scan_en`` port to the AND gate of ``scan_out[14]`` in ``u_group2`` through 19
buffers of the distribution, 14 in the top and 5 in the group, and three more buffers carry the gate's output to the
port. The buffers were counted on that path as OpenSTA reports it from the final netlists and slow-corner parasitics
of both levels flat. The latest path at the fast corner, to ``scan_out[7]`` in ``u_group0``, passes the same 19
distribution buffers.
``make check-scan`` enters and leaves shift at both ends of the window, with and without a capture pulse, and from
every other state that the divider can hold, and found no mismatch in 22 runs of leaving and entering shift on c12.
It runs without delays, so the timing rests on the static check.

.. list-table:: Scan chains (chain descriptions of c12)
   :header-rows: 1
   :widths: 30 24 22 24

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Shift clock
     - Lengths
   * - 3 to 0
     - top
     - ``shift_clk0``
     - 631, 631, 631, 630
   * - 4g + 7 to 4g + 4
     - group g, chains 3 to 0
     - ``shift_clkg``
     - 834 each

A chain shifts once a phase period, so a full load of the longest chains takes 834 x 40 ns = 33.36 us.
``scan_out`` is low whenever ``scan_en`` is low.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, and either can be asserted alone. Each is
asserted asynchronously and released inside the block through a two-flop synchronizer, whose output reaches every
group through two registers, so all groups leave reset in the same cycle. Each reset must be held for at least
160 ns (four ``ring_clk`` periods) with both ``clk`` and ``ring_clk`` running, because a reset of either domain
clears both ends of every crossing.

Every ring node leaves reset at the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and a packet whose
first byte enters ``ring_in`` at or after that edge is handled. After a reset the block reloads its configuration
from the ring side by itself, so no register write is needed before data. ``cw_ready`` rises once the top has loaded
that reload. After both resets the registers hold their reset values (L = 256, wrap 0, data set start 0, every seed
0xACE1). While ``test_mode`` is high both synchronizers are bypassed, and the reset pins act directly.

Timing exceptions
-----------------

Every path exception of both levels is a bound on the path's maximum delay paired with a false path for hold on the
same paths, so an excepted endpoint keeps a setup or recovery check and loses only its hold or removal check. Case
analysis sets each mode and holds the clocks and inputs that the mode does not use. The reasons, in short:

* Both resets are asserted asynchronously. In functional mode they meet only the synchronizers, and in test mode
  they pass the bypass straight from the tester.
* ``clk`` and ``ring_clk`` meet only at the toggle synchronizers and their held words, and one core period keeps each
  held word settled before the core loads it two synchronizer stages later.
* The scan inputs reach only scan data pins, which ``scan_en`` low deselects, and a group's scan outputs are held low
  by its AND with ``scan_en`` outside shift. Both are read only in shift, so in functional and capture mode their
  bound is one shift-clock period (40 ns).
* ``group_id`` is a strap that the top ties.

The tables below give the endpoints that each exception covers in each mode. ``make exceptions`` writes them from the
final netlists of c12 and the constraints, and their sums equal the sign-off command's figures of c12 (32 exceptions
and 10,674 endpoints summed over them at the top, 27 and 14,174 in the group).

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
     - 4.38 ns mean register latency at the slow corner
     - c12
     - The tree is delayed to the groups' registers. A designed spine from the ``clk`` pin was not tried.
   * - Monitor connection
     - no route out of the keep-out
     - c12
     - The top's abstract leaves the keep-out open on Metal1 to TopMetal1 but obstructs every layer around it and
       TopMetal2 over it, and the routes to the monitor are not defined.
   * - Power and IR drop
     - estimates
     - c12
     - Activity without cell delays, and the groups counted by their Liberty models inside the top.
   * - ``scan_en`` timing
     - static check only
     - c12
     - The scan shift simulation runs without delays.
   * - Top clock slew at the typical corner
     - 116.23 ps at the worst register clock pin, limit 150 ps
     - c12
     - In c10 and c11 the sign-off's clocks check failed in every mode at ``u_column_assembler/g_partial[2].slot[31]``,
       ``slot[26]`` and ``slot[23]``, at 248.81 ps at the worst. The post-route pass of 2fd848d buffers these three
       clock pins in c12, and the clocks check passes in every mode with no pin over the limit.
   * - Sign-off of the final commit
     - built from 2fd848d
     - c12
     - Commits 28db47d and 2b3c179 renewed the record from c10, and the record check of c12 passed at both levels.
       The later commit 2dc3096 adds only ``scripts/compare_builds.sh``, which is no input of the flow.
