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

RESULTS
