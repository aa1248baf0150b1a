Boundary timing, clock trees and the scan_en window
====================================================

The signed-off layouts of runs g9 and t17 left four serious findings (R1 to R4 in the design review): flat timing
missed at the partition boundary, the phase nets had up to 1.86 ns of slew, the tester's ``scan_en`` window was
about 1 ns, and the phase delay cells were copied from one measurement. This record follows the runs that closed
them, g10 and t18 on the development build and g11 and t19 in the clean ``make signoff`` run.

Group budgets (g10)
-------------------

On the routed top of t17 the top's own path from ``chan_ready`` to a group pin was 0.72 ns at the slow corner (port
buffer, hold cell and input buffer) and from a group's ``chan_data`` pin to the port 0.80 ns. The group's channel
budgets became 4.75 ns in and 4.85 ns out, and every SDC gained ``set_max_transition -clock_path 0.75``. The group
rebuilt from its floorplan met them:

.. code-block:: text

   g10  grt: wns -0.049 ns, tns -0.091 ns, hold 0.073 ns
   g10  final: wns 0.055 ns, hold 0.048 ns, 610 hold buffers, 2.39% of the cell area

Its sign-off run failed on three checks that g9 had passed. A 178 um net from an sg13g2_o21ai_1 carried 0.19 pF
after routing, and three register clock pins hung on a branch net of the tree:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst _2473_/A 2.84 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 198.72 ps (at most 150), u_pair_buffer/g_bank[1].sram_address[4]$_DFF_PN0_/CLK; 3 of 3336 pins over

The ECO stage repairs with the router's wire estimate, which did not see either. The fix stage, which reads the
extracted parasitics, now runs at both levels. Where a driver has no stronger variant it puts a buffer beside the
driver, and every register clock pin over 0.2 ns at the slow corner gets a buffer of its own. On the g10 database
it added two buffers and three clock-pin buffers and left 612 hold cells (2.40%).

Balanced trees and phase trees (t18)
------------------------------------

The tree builder counts a block's insertion delay as the mean of its view's shortest and longest clock-tree paths
(0.77 and 1.81 ns at the slow corner), and the shortest ends at an SRAM with an early clock. The group's view now
carries the mean register latency behind each clock pin (1.59 ns for ``clk`` at the slow corner), and the top's
clock stage balances to it by timing query. Groups 0 and 2 had delay buffers in front of their pins to give up, and
groups 1 and 3, 2.9 mm from the ``clk`` port, had none, so the core tree was delayed after its switch:

.. code-block:: text

   t18  core tree: 7 buffers after its switch
   t18  u_group0/clk: registers -0.049 ns from the top's mean 4.414 ns (slow)
   t18  u_group1/clk: registers +0.007 ns from the top's mean 4.414 ns (slow)
   t18  phase trees: 17 buffers
   t18  phase separation at the slow corner: 8.886 8.883 8.983 8.932 ns, 29 delay cells
   t18  phase separation at the fast corner: 9.442 9.597 9.529 9.638 ns, 29 delay cells

The first t18 run stopped in global route: the full route converged, but the incremental one after hold repair left
34 overflows beside the keep-out and near the divider (``GRT-0116``). The stage now routes every net again when the
incremental router leaves congestion. The second t18 run completed with setup +0.191 ns and hold +0.051 ns at its
final stage and 4.60% of hold cells. Its own checks passed phase separation (8.66 ns slow, 9.37 ns fast), the
``scan_en`` window (T0 + 2.21 ns to T1 - 19.33 ns at the slow corner, 38.5 ns at a 60 ns stop), hold cells, shift
IR and TopMetal2 spacing. Three failed:

.. code-block:: text

   flat_timing: FAIL mode func corner slow setup 0.116 ns hold -0.747 ns
   flat_timing: FAIL mode capture corner fast setup ... hold -0.036 ns
   clock_slew: FAIL mode func corner slow, 23051 clock pins read, worst 0.802 ns at u_group0/u_ring_clock_switch/u_func_gate/u_cell/CLK

The setup miss of R1 was gone. The hold misses had two causes. The ring tree follows the core tree, since both
carry phase 0 in shift, and once the core tree was delayed the top's ring registers stood 1.5 to 1.9 ns behind the
groups' (slow), so the ring inputs, referenced to the mean of all ring registers flat, missed hold at the top's
registers. The slices missed by 0.036 ns at the fast corner where the abstract-view sign-off had 0.05 ns: flat
timing derates the clock path inside a group, which the view carries as a fixed arc. The slew was on the tree
builder's long net to group 0's ring pin.

The top's sign-off run of t18 failed on a clock arc inside the group's view, from a ring-domain flop at the end of
scan chain 0 to ``scan_out``, which the top timed against ``clk`` (``unlisted`` crossings and -0.898 ns of output
setup), and on five register clock pins over 150 ps at the typical corner.

The fixes, all in the next run: the groups' ring pins are delayed to the top's ring tree like the core pins (six
cells each); the flow repairs hold at the group clock pins with 0.15 ns more uncertainty than the sign-off; a top
clock net over 0.6 ns of slew gets a repeater; the top's functional and capture SDCs hold the groups' scan outputs at
0, which the groups' AND with ``scan_en`` makes true; and the fix stage buffers the register clock pins. The fix
stage's antenna repair now loops, since one hold cell's net kept a ratio of 224.66 against 200 after one round on a
trial of the t18 database.

First build of the balanced trees (g11, t19)
--------------------------------------------

``make signoff`` of commit 8c22412 (with the chain script reading the database before the clock settings, committed
next) rebuilt both levels from a clean checkout. The group (g11) passed every check of the sign-off command but the
record, whose figures were then recorded. Its own fix stage buffered the two slow nets and the three clock pins of g10.
The top's clock stage reported:

.. code-block:: text

   t19  core tree: 5 buffers after its switch
   t19  u_group0/clk: 0 delay buffers removed, 1 added, registers +0.005 ns from the top's mean 4.569 ns (slow)
   t19  u_group1/ring_clk: 0 delay buffers removed, 5 added, registers -0.078 ns from the top's mean 4.524 ns (slow)
   t19  phase separation at the slow corner: 8.933 8.871 8.859 8.926 ns, 28 delay cells
   t19  phase separation at the fast corner: 9.294 9.593 9.489 9.639 ns, 28 delay cells
   t19  final: wns 0.054 ns, hold 0.045 ns, 875 hold buffers, 5.07% of 282039 um2 of cells

Flat hold now passed at both corners (+0.244 ns slow, +0.045 ns fast in func), and flat setup missed by 0.219 ns:

.. code-block:: text

   flat_timing: FAIL mode func corner slow setup -0.219 ns hold 0.244 ns
   Startpoint: chan_ready[9] (input port clocked by clk)
   Endpoint: u_group1/g_lane[1].u_lane/u_data_fifo/read_pointer[5]$_DFFE_PN0P_
                            4.525    4.525   clock network delay (propagated)     (the flat reference)
                            4.003   11.503   clock network delay (propagated)     (the capturing register)

The clock stage balanced the groups to within 0.03 ns of the top's mean on placement parasitics. On the extracted
database the top's mean register latency was 4.238 ns instead of 4.569 ns, and the groups' registers stood -0.06 to
+0.18 ns from it (pin arrival plus the view's latency). The flat reference of a port budget is the register nearest the
mean of every register of the flat design, most of them the groups', and group 1's lane registers lie 0.2 ns and more
before it, which the group's own budget, taken against its own mean, does not cover.

The top's sign-off failed on five checks:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], ...
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst column[22]$_DFF_PN0_/Q 301 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.015455 ns (at least 0), chan_ready[9] to u_group1/chan_ready[1]
   fail hold/shift/fast_1p32V_m40C: -0.074824 ns (at least 0), scan_in[16] to u_group3/scan_in[0]
   fail slew/func/typ_1p20V_25C: 153.04 ps (at most 150), u_column_assembler/g_partial[2].slot[31]$_DFF_PN0_/CLK; 3 of 2527 pins over

The case analysis on the groups' scan outputs had made their nets constant, so the flow put no port buffer on them.
It was replaced by a one-period bound on the ring-domain arc, with the crossing listed. The 0.15 ns of extra hold
uncertainty at the group pins had lengthened the hold cell on ``chan_ready`` until its setup missed, so it became
0.05 ns. The top's fix stage now reads the slow corner 3% wider for its electrical repair, buffers register clock pins
from 0.16 ns of slow slew instead of 0.2 ns, and gives a delay cell to each hold endpoint that its repair leaves within
0.02 ns. The group keeps the stage's former settings, so its build did not change.

Second build (t20)
------------------

The top was rebuilt from synthesis with the group of g11 (commit 3c04634 and its records). It met setup by
0.205 ns and hold by 0.030 ns at its final stage, with 742 hold cells (4.34%). Its sign-off passed every check of
the layout, DRC and LVS included, but one:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.83241 ns (at least 0), u_group0/scan_out[0] to scan_out[4]; 2 of 186 endpoints miss
      3.4104    3.4104 ^ u_group0/scan_out[0] (track_group)
      7.5000    7.5000   max_delay
     -4.0000    3.5000   output external delay

The one-period bound on the groups' ring-domain scan outputs leaves 3.5 ns after the 4.0 ns output budget, and the
group's own arc from its ring clock to the scan output is 3.4 ns. Those outputs are idle outside shift, so the bound
became one ring_clk period (40 ns). The ``levels`` and ``record`` checks failed only because the group's sign-off of
that build had been run before its figures were recorded.

Its own checks passed but flat setup: the scan shift of all 20 chains through 22 changes of ``scan_en``, the
four-state run, clock-path slew (0.620 ns worst, slow), phase separation, the ``scan_en`` window (T0 + 2.32 ns to
T1 - 17.51 ns at the slow corner, 40.2 ns at a 60 ns stop), hold cells (4.66% top, 3.03% group), shift IR (0.914%
VDD and 0.934% VSS for both levels) and TopMetal2 spacing. Flat timing read:

.. code-block:: text

   flat_timing: FAIL mode func corner slow setup -0.130 ns hold 0.122 ns
   flat_timing: PASS mode func corner fast setup 1.912 ns hold 0.030 ns
   flat_timing: PASS mode shift corner slow setup 1.245 ns hold 0.108 ns
   flat_timing: PASS mode shift corner fast setup 5.076 ns hold 0.030 ns

(The capture runs at that time read the capture SDC while it was being edited and stopped, so they count as not run
for t20.)

Third build (t21)
-----------------

The top was rebuilt from synthesis on the same group (commit 7846fcd). Its incremental global route after hold repair
left congestion, so every net was routed again (``incremental global route: GRT-0116``), and setup read -0.503 ns at
that stage and -0.719 ns before the ECO's repair. The ECO brought it back: the final stage read +0.032 ns of setup and
+0.053 ns of hold, with 791 hold cells (4.60%). The group's sign-off, run again with its figures recorded, passed
(SIGNOFF PASS, 29 checks). The top's sign-off passed DRC, LVS, IR (0.909% VDD, 0.930% VSS), crossings, clocks and the
setup of every register (+0.039 ns, cw_valid to cw_ready) and failed on two items:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst read_data[50]$_DFF_PN0_/Q 650.1 fF (at most 600)
   fail output_setup/func/slow_1p08V_125C: -0.36692 ns (at least 0), u_group0/scan_out[2] to scan_out[6]; 1 of 186 endpoints miss

The scan output is the clk-domain twin of t20's miss: group 0's chain 2 ends on a ``clk`` flop, and the bound was given
only to the ring-domain arcs. The capacitance is on a net that the fix stage's reroute lengthened after its own
electrical check. The own checks read:

.. code-block:: text

   flat_timing: FAIL mode func corner slow setup -0.205 ns hold 0.200 ns
   flat_timing: PASS mode func corner fast setup 1.971 ns hold 0.053 ns
   flat_timing: PASS mode shift corner slow setup 1.048 ns hold 0.107 ns
   flat_timing: PASS mode shift corner fast setup 4.991 ns hold 0.013 ns
   flat_timing: FAIL mode capture corner slow setup -0.205 ns hold 0.200 ns
   clock_slew: FAIL mode func corner slow, 23144 clock pins read, worst 0.846 ns at g_group[0].u_slice_sender/u_repeat_gate/u_cell/CLK, 1 over 0.750 ns
   phases: shift_clk0 to shift_clk1 8.734 ns, 1 to 2 9.419 ns, 2 to 3 8.826 ns, 3 to 0 8.720 ns (slow)
   scan_en: PASS corner slow, ... scan_en may change from T0 + 3.261 ns to T1 - 19.644 ns (window 37.095 ns at a stop of 60 ns)
   hold_area: PASS track_formatter 856 hold cells, 13978.1 of 275767.0 um2 (5.07%, limit 8%)
   scan: PASS 20 chains, lengths 630 to 834, flushed, 22 runs of leaving and entering shift

With the top's figures recorded and the two items on the pending list, the same build reads
``SIGNOFF OPEN track_formatter (not signed off): 28 passed; open: slack, electrical``. The top was not built again in
this session: each build took 50 minutes and its sign-off 15, and a clean
``make signoff`` of the final commit would have followed. The open items and their next steps are rows of
``signoff/pending``.

Post-route pass and fourth build (t22)
--------------------------------------

The flat miss of t21 was not the ``chan_ready`` path that the pending list named. The worst flat path ran from
``scan_in[12]`` to a scan data pin in group 2, under the functional bound of one core period:

.. code-block:: text

   Startpoint: scan_in[12] (input port)
   Endpoint: u_group2/u_slice_receiver/input_data[11]$_DFF_PN0_
     ... six hold cells of the top and one of the group, 7.333 ns in all at the slow corner ...
                            7.500    7.500   max_delay
                                    -0.205   slack (VIOLATED)

Shift mode needs those hold cells, since phases 1 to 3 reach no register of the top, so the scan inputs of groups 1
to 3 are timed against the phase edge at the port and the group's registers are clocked several nanoseconds later.
In functional and capture mode ``scan_en`` deselects every scan data pin, and the scan ports are read only in shift,
once a shift-clock period. Their bound became that period (40 ns), for the scan inputs and for the groups' arcs from
either functional domain to the scan outputs, which removed the output-setup miss of t21 as well.

The top's fix stage judges its nets before its own reroute. A new stage after it, the post-route pass, extracts the
fix stage's result and repairs, on those wires, what is still over a limit: setup by sizing alone (so that every net
keeps its extracted wire), slew and capacitance by the next drive strength or a buffer, and every clock load over
0.6 ns of slew by a line of repeaters, one every 400 um from its driver. Hold is repaired after it. On a copy of t21
it buffered ``read_data[50]`` (650 fF at sign-off) and gave the clock gate of 0.846 ns three repeaters over 1,424 um.

Two supply taps could not be reached from outside the outline: on each edge one rail's outermost TopMetal2 strap lay
outside the other's, so the inner rail's tap at the channel sat behind it. The floorplan now cuts the outer strap
there and runs a 4.8 um stub of the inner rail from its strap to the die edge, and that stub is the tap.

The top was then rebuilt from synthesis on the group of g11 (t22; its final layout comes from the flow of commit
ba67666). Its first sign-off
missed setup by 0.005 ns, from ``cw_valid`` into ``cw_ready``, before the pass repaired setup. With setup sizing
added, it missed 0.002 ns from ``chan_ready[1]`` into group 0, which the flow's final stage read as +0.195 ns:

.. code-block:: text

   flow, final stage                         sign-off
   u_group0/clk (track_group)    9.945       u_group0/clk (track_group)    9.9454
   clock reconvergence pessimism 0.000       clock uncertainty            -0.2000
   library setup time           -0.626       library setup time           -0.6258
   slack (MET)                   0.195       slack                        -0.0023

The clock stage sets 0.1 ns of hold uncertainty on the groups' clock pins, and a pin's uncertainty replaces the
clock's, so every stage of the flow had timed the paths into the groups without the SDC's 0.2 ns of setup uncertainty.
The post-route pass puts it back before it sizes, which upsized three cells (setup -0.084 to +0.040 ns at the pass's
slow spread of 1.15). The clock stage itself still carries the error, and it is to be put right with the next full
build of the top.

The sign-off of t22 then passed every check but the record, which was renewed with ``--record`` on routing, slack
and exceptions (the other figures stood within their 2%):

.. code-block:: text

   figures: ... cell_area_um2=2.7564e+05 wire_length_um=1.9733e+06 power_mw=145.22 period_ns=7.5
     setup_slack_ns=0.060888 hold_slack_ns=0.043677 timed_endpoints=25467 exceptions=32 excepted_endpoints=10862
   SIGNOFF FAIL track_formatter (not signed off): 30 passed; failed: record

The group's sign-off of the same build, with the new group bench, passed (SIGNOFF PASS, 30 checks). The own checks
of t22 read:

.. code-block:: text

   scan: PASS 20 chains, lengths 630 to 834, flushed, 22 runs of leaving and entering shift
   flat_timing: FAIL mode func corner slow setup -0.034 ns hold 0.184 ns
   flat_timing: PASS mode func corner fast setup 1.944 ns hold 0.050 ns
   flat_timing: PASS mode shift corner slow setup 0.800 ns hold 0.108 ns
   flat_timing: PASS mode shift corner fast setup 5.026 ns hold 0.040 ns
   clock_slew: PASS mode func corner slow, 23102 clock pins read, worst 0.606 ns at wire5609/A, 0 over 0.750 ns
   phases: adjacent phases 8.917 ns apart at the least (slow), 9.499 ns (fast)
   scan_en: PASS corner slow, ... scan_en may change from T0 + 2.244 ns to T1 - 17.938 ns (window 39.818 ns at a stop of 60.0 ns)
   hold_area: PASS track_formatter 592 hold cells (592 of them delay cells), 9665.3 of 270436.3 um2 (3.57%, limit 8%)
   ir_shift: PASS VDD both levels 0.984% at 1.25 times the power (limit 2.0%)
   ir_shift: PASS VSS both levels 0.935% at 1.25 times the power (limit 2.0%)
   tm2: PASS no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

Capture reads as func. Flat setup misses by 0.034 ns at the slow corner, from ``chan_ready[28]`` through the top's
hold cell (0.582 ns) into the counter of lane 4 in group 3, clocked at 3.907 ns against the flat mean of 4.385 ns.
The same register of groups 1 and 2 follows at -0.031 and -0.026 ns (on t22a the worst was ``chan_ready[1]`` into
group 0 at -0.055 ns). The abstract-view sign-off passes these paths, because flat timing derates the group's inner
clock path, which the view carries as a fixed arc, and reads them 0.03 to 0.05 ns worse. The clock stage had also
left groups 0 and 2 0.10 ns before the top's mean, at its balance step of 0.1 ns.

Setup uncertainty at the group pins through the flow (t23)
----------------------------------------------------------

Run t23 rebuilt the top with the clock stage setting 0.25 ns of setup uncertainty on the group pins (the sign-off's
0.2 ns and 0.05 ns for the flat derate, as for hold) and giving a group a buffer once it stood half a step early.
Groups 0 and 2 came within 0.03 ns of the top's mean. Flat setup got worse and the sign-off's clock check failed:

.. code-block:: text

   flat_timing: FAIL mode func corner slow setup -0.081 ns hold 0.222 ns
   fail slew/func/typ_1p20V_25C: 157.15 ps (at most 150), u_column_assembler/g_partial[0].slot[24]$_DFF_PN0_/CLK; 2 of 2527 pins over

The worst flat path was the same counter of group 3, now clocked at 3.858 ns, behind the same 0.582 ns hold cell.
The change was withdrawn, and the flow stands as built in t22.

Timing the same path of t22 through the group's view and flat shows where the two part. Through the view the path
has +0.077 ns at the group pin with a setup arc of 0.466 ns. Flat, the group's inner data path from the pin takes
1.790 ns, the counter's clock arrives 1.551 ns after the pin and its setup is 0.347 ns, which makes an arc of
0.586 ns. The view's arc is 0.12 ns short, about what the sign-off's derates (1.05 late, 0.95 early) add over 1.8 ns
of data and 1.55 ns of clock inside the group, so the view appears to be written without them. The hold cell on
``chan_ready`` cannot give that back, since fast-corner hold needs it. The next step is a group budget on
``chan_ready`` that includes the derates of the group's own paths (about 0.15 ns more than the 4.75 ns input delay
now), which means rebuilding the group and then the top.

Clean make signoff (c4)
-----------------------

``make signoff THREADS=8`` of commit 05dee1d (the flow of t22 with its figures recorded), from a clean checkout
beside the locked limits into an empty build folder, rebuilt both levels to GDS in 112 minutes and gave:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults
   check_floorplan: track_group passed
   check_floorplan: track_formatter passed

The lock, the die-area goals and the record passed at both levels, and every figure equalled t22's (setup
+0.060888 ns and hold +0.043677 ns at the top). The own checks read as on t22: the scan flush of all 20 chains and
the 22 changes of ``scan_en``, the four-state runs, clock-path slew (0.606 ns), phases (8.917 ns), the ``scan_en``
window, hold cells (3.03% and 3.57%), shift IR (0.984% and 0.935%), TopMetal2 spacing and the floorplans passed, and
flat setup failed at -0.034 ns in func and capture at the slow corner, so ``make signoff`` ended with status 2 on
that check alone.

Derated check arcs and the channel budget (c8)
----------------------------------------------

OpenSTA's timing-model writer moves the constraints' derating factors aside while it times the block, so every setup
and hold arc of a group view was written without the 5% derates of the group's own data and clock paths. The top
applies its derates to the view's delay arcs, but a check arc is not derated, so the top closed ``chan_ready`` against
an arc that flat timing reads longer. On the group of run c7 (the flow of c6 rebuilt) the view's slow setup arc on
``chan_ready`` was 0.626 ns and the derated one 0.794 ns.

The view stage now adds the derates back. It times each input as the model does, from the default arrival clock
with the port delays removed, reads the worst slack to each clock with and without the derates, and adds the
difference to that input's setup or hold arcs on that clock. On c7's group it added 0.09 to 0.31 ns to the 1,016
check values of the slow view (``chan_ready`` 0.16 to 0.17 ns for setup and 0.10 to 0.12 ns for hold). The step stops
when an arc of the view has no slack to go with it, and it did so twice while it was written:

.. code-block:: text

   Error: abstract.tcl, 196 .../track_group.slow.lib: hold arc of frame_start on clk has no slack read with and without the derates
   Error: abstract.tcl, 199 .../track_group.slow.lib: hold arc of ring_rst_n on clk has no slack read with and without the derates

The first came from inputs without a delay, which take no arrival unless ``sta_input_port_default_clock`` is set,
and the second from the asynchronous checks of all clocks, which share one path group, so each clock is now asked
for apart.

With the derated view the top would still have missed, since the group used its whole budget on ``chan_ready``
(+0.057 ns in the group's own timing of c7). The budget was derived from the top's data path alone. Measured on the
routed top of c7 at the slow corner, that path is 0.727 ns from the port to the group pin (0.804 ns from a group's
``chan_data`` pin to the port), and the group pin's clock arrives 2.35 to 2.70 ns after the ``clk`` port, early to
late. The early derate of that clock path, 0.13 ns against the mean arrival that the top's budget counts from, is
not in the group's budget, which sees only its own tree. The ``chan_ready`` budget became 4.0 + 0.73 + 0.13, rounded
to 4.9 ns (from 4.75 ns), in all three modes.

Run c8 is ``make signoff THREADS=8`` from a clean checkout of commit 0d781e2 into an empty build folder. Its make
process was stopped by mistake during the top's detailed routing, whose own process ran on to its end, and the same
``make signoff`` was started again in the same folder once the routed database was written, at commit 18bdf39, which
adds only the bench, documents and records to 0d781e2. The group's repair shortened the lanes' ``chan_ready`` paths
for the new budget, and its derated slow setup arc on ``chan_ready`` fell to 0.582 ns. The table gives the flows'
final-stage figures. Run c7 is the flow of c6 rebuilt from commit 7c3bf0f, stopped before its sign-off, and its top
came out as c4's and t22's (+0.126 ns, 5,220,650 um2), not as c6's:

================================ =============== ===============
Figure                           c7              c8
================================ =============== ===============
group flow, final setup          +0.055 ns       +0.102 ns
group hold cells                 2.40%           2.18%
view setup arc, ``chan_ready``   0.626 ns        0.582 ns (derated)
top flow, final setup            +0.126 ns       +0.158 ns
top hold cells                   3.09%           3.91%
flat setup, func, slow           not run         +0.118 ns
flat hold, func, fast            not run         +0.051 ns
================================ =============== ===============

Flat timing now passes in every mode at both corners:

.. code-block:: text

   flat_timing: PASS mode func corner slow setup 0.118 ns hold 0.208 ns
   flat_timing: PASS mode func corner fast setup 2.025 ns hold 0.051 ns
   flat_timing: PASS mode shift corner slow setup 0.779 ns hold 0.135 ns
   flat_timing: PASS mode shift corner fast setup 4.854 ns hold 0.050 ns
   flat_timing: PASS mode capture corner slow setup 0.118 ns hold 0.208 ns
   flat_timing: PASS mode capture corner fast setup 2.025 ns hold 0.051 ns

The top's hold cells rose from 3.09% to 3.91% of its cell area by the flow's count, since the derated hold arcs of the
groups' inputs are up to 0.09 ns longer at the fast corner and the flow repairs hold against them. The own check,
which counts every delay cell, reads 2.84% in the group and 4.47% at the top, under the 8% limit. Every other own
check passed on c8 as well, and the sign-off of c8 and its release runs are recorded in the release record. Run c9,
a clean ``make signoff`` of commit 66d778f with c8's figures recorded, rebuilt both levels byte-identical to c8 and
gave SIGNOFF PASS at both levels with every own check passing, which closes the pending list.

Tree latency and skew
---------------------

Register clock latency at the slow corner on the final layout of c8, both levels flat, from the top's clock ports to
the mean of each register's early and late arrival (``make tree-latency``). The registers include the SRAMs, whose
clocks are taken early for their input hold, so each core tree's minimum is an SRAM's clock pin:

=================== ========= ========= ========= ========= ==========
Tree and part       Registers Min (ns)  Mean (ns) Max (ns)  Skew (ns)
=================== ========= ========= ========= ========= ==========
clk, top            2,409     2.338     4.132     4.639     2.301
clk, group 0        3,036     3.416     4.254     4.436     1.020
clk, group 1        3,036     3.212     4.049     4.232     1.020
clk, group 2        3,036     3.299     4.136     4.319     1.020
clk, group 3        3,036     3.212     4.049     4.232     1.020
ring_clk, top       118       4.394     4.402     4.412     0.018
ring_clk, group 0   302       4.256     4.272     4.285     0.029
ring_clk, group 1   302       4.184     4.201     4.213     0.029
ring_clk, group 2   302       4.296     4.313     4.325     0.029
ring_clk, group 3   302       4.175     4.192     4.204     0.029
shift_clk0, top     2,527     2.554     4.344     4.856     2.301
shift_clk0, group 0 3,338     3.955     4.816     5.066     1.111
shift_clk1, group 1 3,338     3.679     4.540     4.790     1.111
shift_clk2, group 2 3,338     4.045     4.906     5.156     1.111
shift_clk3, group 3 3,338     3.726     4.587     4.837     1.111
=================== ========= ========= ========= ========= ==========

The groups' means lie within 0.12 ns of the top's (4.049 to 4.254 against 4.132 ns), the clock stage's balance step
being 0.1 ns. The top's core tree is about 4.1 ns deep on average because it is delayed to the groups' registers. A
designed spine from the ``clk`` pin was not tried.

Before and after
----------------

================================ ===================== ===================== ==========================
Figure                           t17 (before)          t21                   t22 (after)
================================ ===================== ===================== ==========================
flat setup, slow                 -0.500 ns             -0.205 ns             -0.034 ns
flat hold, slow and fast         -0.118 ns, -0.101 ns  +0.200 ns, +0.013 ns  +0.184 ns, +0.040 ns
top setup (sign-off)             +0.0018 ns            -0.367 ns (scan_out)  +0.061 ns
worst clock-path slew, slow      1.86 ns (phase 0)     0.846 ns              0.606 ns
phase separation, slow           8.236 ns              8.720 ns              8.917 ns
scan_en window                   0.26 to 1.13 ns       37.1 ns               39.8 ns at a 60 ns stop
top hold cells                   6.54%                 5.07%                 3.57%
top sign-off                     PASS                  OPEN (2 items)        30 of 31 checks before the record
================================ ===================== ===================== ==========================

Release 1.2 flow changes (c10 to c13)
-------------------------------------

Four clean builds ran with the changes of release 1.2: c10 and c11 of commit 49f2f6c, and c12 and c13 of commit
2fd848d, which adds a buffer rule to the post-route pass. The release record gives their comparison. This section
gives what each change did to the top.

Setup uncertainty at the group pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock stage's 0.1 ns hold uncertainty on the groups' clock pins had replaced the SDC's 0.2 ns setup uncertainty
there until the post-route pass put it back. Both are now set together, and the pass no longer restores anything.
Every stage report ends with the worst path into each hardened block. In c12 the worst ``chan_ready`` path reads:

.. code-block:: text

   cts  chan_ready[8] to u_group1:   u_group1/clk 10.265   clock uncertainty -0.200   setup -0.579   slack 0.600
   grt  chan_ready[29] to u_group3:  u_group3/clk 10.568   clock uncertainty -0.200   setup -0.532   slack 0.019

Reset distribution
~~~~~~~~~~~~~~~~~~

Repair had buffered the core reset from its bypass multiplexer (a mux2_1) as it found it, 398 buffers in up to 13
levels counting the multiplexer, among them the chain of nine buf_2 to the slice senders that the design review
found. The placement stage now finds every multiplexer whose output
reaches more than eight reset pins, through any buffers, removes those buffers, gives it a mux2_2 and a buf_16
beside it, and builds the fanout by halving the pins along their wider spread into clusters of eight, with a buf_4
at the centre of each cluster, then a buf_8 for each eight of those, until eight or fewer are left for the root. It
found the five bypass multiplexers of the top. ``make reset-report`` reads each tree on the final database with the
flow's extracted parasitics:

==================================== ================ ================
Core reset (``u_core_reset_sync``)   c8 (before)      c12 (after)
==================================== ================ ================
reset pins                           2,385            2,376
buffers, levels from the multiplexer 398, 13          341, 5
worst slew, slow corner              1.251 ns         0.493 ns
recovery slack, slow corner          +0.458 ns        +4.144 ns
removal slack, fast corner           +0.608 ns        +0.458 ns
==================================== ================ ================

The other four trees (55, 37, 21 and 21 pins) went from 0.594 ns of slow slew at worst to 0.140 ns. In c8 the
count of reset pins included nine delay cells that hold repair had put in the chain. The trees keep a removal slack
of at least 0.360 ns at the fast corner, and hold repair added no cell to them.

Hold cells
~~~~~~~~~~

The top's hold cells grew from 751 (4.47% of the cell area, c8) to 1,080 (6.26%, c12), under the 8% limit. They
were counted by the D pin that each feeds, on the clock-tree database of c10, which c12 repeats. There the column
registers behind the SRAMs took 157 against 34 in c8, the slice senders' held data 135 against 98 and the codeword
input's edge data 64 against 41. The clock tree is built anew from a placement that differs from c8's, and no hold
cell went into the reset trees. The cause of the larger hold needs at the column registers was not looked into
further.

Register clock pins after the fix stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In c10 the top's sign-off failed its clocks check on three register clock pins of the column assembler, 249 ps at
the typical corner against 150 ps. The tree builder had left the leaf buffer of slot gate 2's branch about 600 um
from its seven registers. The fix stage buffered four of them from the slew it read before its own reroute, and the
reroute then left the other three behind 184 fF of wire. The post-route pass now gives every register clock pin
still over the fix stage's threshold (0.16 ns at the slow corner) a buffer beside it, on the fix stage's rerouted and
extracted result. In c12 it added three, and the clocks check passes.
