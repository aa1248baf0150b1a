Top grid, SRAM channel and routing
==================================

The top's global route had stopped at 73 overflows after 15 rounds (t9g), and its shift-mode IR estimate read
1.78% on VDD against the top's 1.1% share. Both were traced to their causes on the t9 tree before anything was
rerun.

IR drop of the grid
-------------------

The estimate (``scripts/checks/ir_shift.tcl`` on the tree database with placement parasitics, each group counted
with its own shift power) was split by area. About 10 mV of the drop was common to the whole band, which pointed at
the path from the six edge taps to the band, and up to 11 mV more sat in two spots:

.. code-block:: text

   ir_shift: FAIL track_formatter VDD 136.1 mW, 6 sources on TopMetal2, worst drop 21.30 mV = 1.775% (share 1.1%)
   ir_shift: FAIL track_formatter VSS 136.1 mW, 6 sources on TopMetal2, worst drop 17.12 mV = 1.427% (share 1.1%)
   VDD worst: frame_data_set[11] at (2870.7, 919.0), east of the SRAM block
   VSS worst: u_track_rotator cells at (940, 1028), west of the keep-out

East of the SRAMs the rails started at the SRAM's edge and met their first strap 70 um further on, and west of
the keep-out the rows stopped 7.56 um short of it, beyond the last VDD strap. The floorplan now has:

* margin feeds of 17 um instead of 14 um, centred 37 um in (the widest that pdngen's fit rule and its 2 um clearance
  to a group leave in a 60 um margin);
* 48 TopMetal2 pairs instead of 24, about 42 um apart, still 4.8 um wide so that TM2.bR never applies;
* a second set of band strap pairs halfway between the first, so that no band rail runs more than about 45 um to a
  strap;
* rows east and west of the keep-out that end at 1.92 um from it, as at the SRAMs.

With those changes (t11) VSS fell to 0.58% but VDD stayed at 1.69%. The voltage source currents showed the south
taps of VDD carrying 6 to 12 mA against 26 mA at the north ones, while VSS's taps were within 25% of each other.
Starting the TopMetal2 pairs with VDD instead of VSS evened the taps (15 to 21 mA each on both rails), and the cause
of the difference was not found:

.. code-block:: text

   t12  ir_shift: PASS track_formatter VDD 136.4 mW, 6 sources on TopMetal2, worst drop 7.23 mV = 0.602% (share 1.1%)
   t12  ir_shift: PASS track_formatter VSS 136.4 mW, 6 sources on TopMetal2, worst drop 7.12 mV = 0.594% (share 1.1%)

SRAM channel
------------

The 73 overflows of t9g sat at the west mouth of the channel between the SRAM rows (x = 1,260 to 1,354 um), all
horizontal, on the read data, the rotator's nets and the column bus. On the t9 tree the global route met without
overflow in 25 rounds with the Metal3 adjustment lowered from 0.3 to 0.15 (t9a, 1 min 37 s), so the flow takes
0.15.

On the t12 tree, whose band straps are twice as dense, the flow's own global route ran its 100 rounds in 19 minutes
and stopped with 51 overflows (t12g). They lay along the whole channel, most in the 20 um gap between the SRAM
columns at x = 2,000 to 2,045 um, one or two tracks over a capacity of 25 in each 7.2 um cell:

.. code-block:: text

   Metal3          384305        130984           34.08%             2 /  0 / 10
   Metal5          428198        108982           25.45%             2 /  0 / 29
   Total          1349501        323167           23.95%             4 /  2 / 51
   Horizontal capacity:25 usage:27 overflow:2 2037.6000 1000.8000 - net:g_group\[1\].u_slice_sender\/held_data\[20\] ...
   [ERROR GRT-0116] Global routing finished with congestion.

Every column word, read word, rotated word and the slices of groups 1 and 3 cross the channel east to west, in a
channel 120 um tall. The SRAMs now stand 40.32 um from the band's edges instead of 52.08 um, which makes the
channel 144 um tall. That tree (t13) routed globally without overflow in 11 rounds and 35 s, with the shift IR
estimate at 0.647% (VDD) and 0.621% (VSS).

Routing
-------

From the t13 floorplan the flow ran to GDS in 20 minutes on 8 threads (t14). Global routing met without overflow in
56 s, the detailed router ended with no marker, and the ECO brought setup from -0.419 ns after routing back to
+0.017 ns at the flow's extraction, with 992 hold buffers (5.74% of the cell area). The ECO's antenna repair left
one net:

.. code-block:: text

   Net: net4278
     Pin:   output4279/A (sg13g2_buf_2)
       Layer: Metal2
         Partial area ratio:  349.48
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

It runs from group 3's ``scan_out[2]`` about 330 um to the buffer of port ``scan_out[18]``, and three diodes at the
gate do not cover it, since the group's abstract gives its driver no diffusion area.

Sign-off without the decks
--------------------------

``signoff run --only`` with every logic, layout and timing check (t14s, 2 minutes) found three open items:

.. code-block:: text

   OPEN  antenna      1 nets break an antenna rule: net4278 on Metal2 at output4279/A (ratio 349.48, at most 200.00)
   OPEN  slack        hold/shift/slow_1p08V_125C: -0.78104 ns, chan_ready[16] to u_group2/chan_ready[0]; 36 of 5555 endpoints miss
                      output_hold/shift/slow_1p08V_125C: -0.17342 ns, u_group0/chan_data[14] to chan_data[14]; 30 of 190 endpoints miss
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst place3507/X 622.7 fF (at most 600)

A group's phase reaches only that group's clock pin at the top, so in shift the mean arrival that the port budgets
count from is the pin, not the group's registers, which lie 0.7 to 0.85 ns of hold time further in. The flow repairs
with the functional constraints, where the same ``chan_ready`` paths have 0.01 ns of setup left, so no delay could
serve both modes. With ``scan_en`` high no flop takes a functional input, so the shift constraints now hold the
functional inputs at a constant, as the tester does; functional outputs keep their budgets.

The remaining misses are repaired by a scripted stage on the routed database, ``fix``, ahead of the final stage. It
reads the ECO's extraction and the shift constraints, buffers the antenna net at the group's pin, repairs shift-mode
hold (63 buffers on 49 endpoints: the scan inputs of groups 1 and 3 and group 0's channel outputs), takes each
buffer that extraction still finds over a slew or capacitance limit one size up, and routes the touched nets again
(t15, 3 minutes). A first version also ran the resizer's design repair, which added a repeater whose SRAM input then
read 0.617 ns of slew against the SRAM's 0.595 ns; the stage no longer runs it.

.. code-block:: text

   fix: 1 nets over the antenna rule: net4278
   fix: place3507 sg13g2_buf_2 to sg13g2_buf_4 for place3507/X
   fix: 254 nets rerouted
   [INFO ANT-0002] Found 0 net violations.
   fix: 1055 hold buffers, 17215 um2, 6.08% of 283210 um2 of cells

On t15 the same sign-off run passes every check that it ran (t15s): setup +0.00087 ns, hold +0.0514 ns, no
antenna, slew or capacitance miss.

The first IR figure (0.376%) counted the groups with no power, since their Liberty views carry none; the top's
configuration now gives each group the 29.7 mW of its own sign-off run, and the drop reads 11.1 mV (0.925%) against
the top's 1.1%. The whole run, decks included, then gave (t15f, 13 minutes):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 344 s
   SIGNOFF PASS track_formatter: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks on t15
-----------------

``make check-own`` on the t15 views passed the scan flush of all 20 chains from every divider state, the
four-state run, the hold-cell share (group 2.92%, top 6.42%), the shift IR drop (0.826% on VDD and 0.954% on VSS
for both levels at 1.25 times the power, limit 2%), TopMetal2 spacing on the database and the stream, and the
``scan_en`` settling time. Two failed:

.. code-block:: text

   flat_timing: FAIL mode func corner slow setup -0.501 ns hold -0.114 ns
   flat_timing: FAIL mode func corner fast setup 1.767 ns hold -0.101 ns
   phases: shift_clk0 latest 5.291 ns at u_track_rotator/tracks[72]$_DFF_PN0_/CLK, shift_clk1 earliest 12.347 ns ..., apart 7.056 ns
   phases: shift_clk2 latest 24.664 ns ..., shift_clk3 earliest 32.389 ns ..., apart 7.725 ns

The TopMetal2 check first stopped on the routed top, because the database's Tcl interface lists no shapes of a
signal wire; it now reads the signal wires from the DEF written with the database and fails on any TopMetal2
segment there (none, since signals stop at TopMetal1).

**Phases.** The top's phase-0 registers lie behind the core tree, 5.3 ns after the phase edge at the slow corner,
while each group's registers lie about 2.3 ns behind its phase. The fix stage now puts delay cells at the groups'
phase pins, and only new and resized cells move in its legalization. With two cells on phases 1 and 2 and
three on phase 3 (t16) the phases stood at least 8.297 ns apart, but the ``scan_en`` check then found that phase
3's last edge reached group 3's scan enables 0.660 ns after a falling ``scan_en`` changed at the clock edge. With
two cells on phases 1 and 3 and one on phase 2 (t17):

.. code-block:: text

   phases: PASS corner slow, scan flops per phase 5859 3336 3336 3336, every pair of adjacent phases at least 8.0 ns apart
   phases: PASS corner fast, scan flops per phase 5859 3336 3336 3336, every pair of adjacent phases at least 8.0 ns apart
   scan_en: PASS corner slow, 15867 scan-enable pins, leaving shift after shift_clk3, scan_en may change 0.035 to 1.131 ns after a rising test_clk edge at the port
   scan_en: PASS corner fast, 15867 scan-enable pins, leaving shift after shift_clk3, scan_en may change 0.262 to 7.224 ns after a rising test_clk edge at the port

The closest phases stand 8.236 ns apart at the slow corner and 9.354 ns at the fast one, and the test protocol now
changes ``scan_en`` 0.7 ns after a rising ``test_clk`` edge, inside the 0.262 to 1.131 ns that both corners allow.

**Flat timing.** With both netlists flat, the groups' registers are clocked 0.47 ns after the top's (slow corner,
mean of late arrivals 4.105 ns against 3.633 ns). Each group's clock pin hangs on ``clk`` ahead of the top's core
switch, so the tree builder balances the pins but not the registers behind the switch, and the groups' views give
a clock tree path of 0.77 to 1.81 ns (the early end is the SRAMs' tap). The misses are the input ``chan_ready``,
whose path carries a 0.58 ns hold cell that the abstract view's earlier reference asked for, into a group's lane
(setup -0.501 ns), and the top's slice senders into the groups' slice receivers (hold -0.114 ns slow, -0.101 ns
fast). The abstract-view sign-off passes both.

A trial that put delay cells after the core switch until the top's registers met the groups' registers (one cell,
core mean 4.583 ns against 4.454 ns at the tree) read -0.354 ns of setup on ``chan_ready`` into group 0 at the
tree, because the groups spend the whole 4 ns channel budget at their own pins and the top's port buffer and wire
come on top. Closing it needs the groups' channel-input budget tightened by the top's feedthrough as well, which
means rebuilding the group; it was not started in this session, and the miss stays in the pending list.

Sign-off of t17
---------------

The group's GDS is now streamed without time stamps, so the group was signed off again on it (g9, SIGNOFF PASS,
28 checks, 10 minutes). The whole run of the top on t17 gave (t17f, 12 minutes):

.. code-block:: text

   SIGNOFF PASS track_formatter: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=145.24 period_ns=7.5 setup_slack_ns=0.001844 hold_slack_ns=0.050861 ...

``make check-own`` on the t17 views passed every check but flat timing, and ``make check-own-faults`` saw each check
fail on its bad input:

.. code-block:: text

   flat_timing: FAIL mode func corner slow setup -0.500 ns hold -0.118 ns
   flat_timing: FAIL mode func corner fast setup 1.766 ns hold -0.101 ns
   flat_timing: PASS mode shift corner slow setup 0.721 ns hold 0.138 ns
   phases: PASS corner slow, scan flops per phase 5859 3336 3336 3336, every pair of adjacent phases at least 8.0 ns apart
   hold_area: PASS track_formatter 1116 hold cells (1116 of them delay cells), 18211.1 of 278338.0 um2 (6.54%, limit 8%)
   ir_shift: PASS VDD both levels 0.827% at 1.25 times the power (limit 2.0%)
   ir_shift: PASS VSS both levels 0.955% at 1.25 times the power (limit 2.0%)
   tm2: PASS no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

That run's worst shift drops were 1.86 mV (group VDD), 2.66 mV (group VSS), 6.08 mV (top VDD) and 6.51 mV (top VSS).
The shift IR maps in this folder (``ir_shift_LEVEL_RAIL.png``) are now those of build c8, with 2.48, 2.91, 7.75 and
6.34 mV. Each shows the worst drop at each cell's supply pin, blue to red up to the worst; at the top, each group
stands as one point that carries its own shift power.

Trial: balanced trees and a tighter channel budget
--------------------------------------------------

A second attempt at the flat timing miss was built from scratch in a build folder of its own (x1), and was not
adopted. The group took ``chan_ready`` at 4.6 ns instead of 4.0 ns, which leaves 0.6 ns for the top's port buffer
and wire, and the top's tree stage put delay cells after the core switch until the top's registers met the groups'
registers (clock pin arrival plus the view's max_clock_tree_path):

.. code-block:: text

   group  final: wns 0.240 ns, tns 0.000 ns, clk wns 0.240 ns, hold 0.060 ns (550 hold buffers, 2.16%)
   top    core tree: 1 delay cells, mean arrival 4.728 ns against the blocks' registers' 4.543 ns (slow)
   top    cts: wns 0.012 ns; grt: wns -0.097 ns, tns -1.005 ns; eco_before_repair: wns -0.393 ns
   top    fix_before_repair (shift): hold -1.356 ns; repair_timing -hold: from -2.675 ns at u_group3/scan_in[1] to +0.055 ns with 119 buffers

The fix stage then stopped twice, on cases that the signed-off build never met: an antenna net that no block
drives (``u_track_rotator/net2632``), which the stage refuses instead of leaving it to its own antenna repair, and
a flip-flop output over its capacitance limit (``u_track_rotator/middle[126]``), for which it knew no larger cell.
The trial ended there, so its flat timing was not measured. The stage now leaves the first kind to its antenna repair
after routing and takes any driver to the next drive strength of its cell; rerun on t17 it gave the same databases
and GDS, byte for byte.

Clean ``make signoff``
----------------------

``make signoff`` ran on a fresh clone of commit ``f091a02`` into an empty build folder, at the pinned thread counts
(6 for the group, 8 for the top), in 82 minutes. The group's and the top's final databases and GDS came out
byte for byte as those of g9 and t17, and:

.. code-block:: text

   SIGNOFF PASS track_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS track_formatter: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_floorplan: track_group passed
   FAIL keepout: signal ring_link\[16\] is routed through the keep-out
   FAIL keepout: signal u_track_rotator/middle\[84\] is routed through the keep-out
   flat_timing: FAIL mode func corner slow setup -0.500 ns hold -0.118 ns
   flat_timing: FAIL mode capture corner fast setup 1.766 ns hold -0.101 ns
   rc 2

(``lock`` had nothing to compare in a clone outside the project's folder.) Every other own check passed with the
figures of t17. The two keep-out failures were the check's own: it took each routing patch as a 2 um square, and
the one of ``middle[84]`` sat at a point 0.64 um east of the keep-out. With patches sized from their layer's
minimum area (0.72 um on Metal2) the same database passes every section of the floorplan check. Flat timing is the
one miss left, and it stays in the pending list.
