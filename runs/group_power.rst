Group power and its clock distribution
======================================

Release 1.4 recovers the group's workload power by building its clock network to its sinks, as the specification
draws it under Group clock distribution, with no change to the RTL. This record gives the before figures of release
1.3's build c14, the trials that led to the flow, the review's findings, and the figures of trial p7, whose flow is
that of commit ``aa412a1`` (its clock stage rerun from that commit gave a byte-identical database), and the figures
of the release build c16, whose group is byte-identical to p7's and whose top is byte-identical to trial p7t's, so
that p7's and p7t's figures below are c16's too.

Before: build c14
-----------------

``make power-report`` and ``make clock-power`` on c14's group (typical corner, the sign-off's workload, the release's
extracted parasitics):

.. code-block:: text

   power_report: track_group report_power Sequential    internal  13110.94 switching    396.81 leakage   2.347 total  13510.09 uW
   power_report: track_group report_power Clock         internal   5297.05 switching   4152.24 leakage   0.702 total   9449.99 uW
   power_report: track_group report_power Total         internal  22317.49 switching   7262.97 leakage   6.031 total  29586.49 uW
   power_report: track_group flops rarely loaded  2378 own  10631.16 uW (internal  10535.86 uW), clock pins   7081.7 fF  1224.49 uW
   clock_power: track_group clock nets 707 driven by cells, switching 4152.25 uW: wire 1837.38 uW (13709.8 fF), clock-pin load 2314.87 uW (18287.2 fF)
   clock_power: track_group kind sg13g2_buf_16            262
   clock_power: track_group kind sg13g2_buf_8             430
   clock_power: track_group purpose tree builder's buffer    672 cells   9214.67 uW, at most 6 in series on one clock path

By root, 8.81 mW of the network went to the ungated core tree (74 sg13g2_buf_16 and 348 sg13g2_buf_8, 233 of them
leaves of eight registers) and 0.40 mW to the ten gated trees, whose tree-builder H-trees put 162 sg13g2_buf_16 at
leaves of four registers but run only while their gates are open. The buffers' own inputs were about 8.2 pF of the
18.3 pF of clock-pin load.

Trials
------

Each trial started from c14's placement of the group (the placement stage does not read the clock plan). Clock-stage
trials were judged on placement parasitics at the clock stage; new cells, absent from the workload, took the
activity of the cell that drives their branch (a trial-only script), since the sign-off's workload names c14's cells.

===== ========================================================================= ===============================================
Run   Change                                                                    Result
===== ========================================================================= ===============================================
p1    c14's tree builder, clock stage only                                      mean 2.027 ns; clock network 9.52 mW
p2    designed tree: trunk, column roots, branch and leaf levels built by       clock network 4.81 mW; gated trees 0.3 ns late
      script, gate roots behind the first repeater                              (target 2.472 ns)
p3    gate roots on the root's net, the whole clock stage                       target 2.283 ns; global route stopped in its
                                                                                repair (GRT-0228, edge usage 65535)
p3b   p3 with the global-route repair outside the incremental router            passed: -0.105 ns, 716 hold buffers (2.91%)
p4    leaves within 60 um and branches within 300 um, a driver beside each      final: setup -0.135 ns (``chan_ready[0]`` to
      clock gate, repair outside the incremental router                         lane 0's ``count[6]``), hold +0.078 ns; clock
                                                                                network 5.13 mW; reviewed (R31 to R36)
p5    column roots sg13g2_buf_16, leaves within 100 um                          final: setup -0.034 ns, hold +0.052 ns
p6    branches sg13g2_buf_8                                                     global route -0.314 ns, 533 hold buffers; the
                                                                                ECO stage stopped (RSZ-0074)
p7    a root raised when half a balance cell short of the target                final: setup +0.026 ns, hold +0.064 ns; every
                                                                                sign-off check passed but the record
p8    p7 with the top's trunk wire (0.85 ohm, 0.30 fF a micrometre) in the      stopped at global route: clock-stage target
      clock estimates, no branch across an SRAM, the global-route repair on     2.292 ns, far above the routed latency
      placement estimates
p9    p8 with the wire fitted to p4's routed clock nets over 300 um             final: setup -0.023 ns, hold +0.066 ns;
      (1.51 ohm, 0.17 fF a micrometre)                                          dropped, the flow returned to p7's
===== ========================================================================= ===============================================

The tool's lines behind p3 and p6:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (64, 78) usage=65535 limit=3400
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[0\].u_lane/u_data_fifo/rebuffer6476/X' and net 'g_lane\[0\].u_lane/u_data_fifo/net6474' at grid (399600, 349200): found route to 1 pins, expected 2

p3 stopped at the first setup move of the global-route repair inside the incremental router, and the same database
stripped of its non-default rules stopped at the same edge. p4's clock-stage database, routed with the incremental
router, underflowed at its end (GRT-0229), which the flow catches with a full route; it gave the same result as the
repair outside the router (-0.335 against -0.327 ns). The group so repairs outside the incremental router.

From p4 the ``chan_ready`` inputs set the group's setup. Their budget is taken against the group's mean register
arrival, and lane 0's counter stood 0.26 ns before it in p4's final extraction: its column was 0.08 ns early at
the clock stage, short of a balance cell, and branches of sg13g2_buf_4 took 0.22 to 0.36 ns with their loads
once routed. The larger root and branch buffers (p5, p6) and the rounding of the balance (p7) closed it. The
review traced the placement-versus-extraction error to the platform's clock wire, but fitting the estimates to the
routed wire (p8, p9), together with two other changes in the same run, left setup short, so those changes were
dropped and the error stays open (R31, R32, R35 in the design review).

After: trial p7
---------------

The group's sign-off of p7 (``signoff run`` on p7's views) passed every check but ``record``, whose recorded figures
are release 1.3's:

.. code-block:: text

   figures: ... power_mw=25.063 period_ns=7.5 setup_slack_ns=0.025227 hold_slack_ns=0.063573 ...
   slew/func/typ_1p20V_25C: 149.86 ps (at most 150), u_slice_receiver/entry_value[1]$_DFF_PN0_/CLK; 0 of 3336 pins over
   port_skew/func/slow_1p08V_125C/clk: 0.44691 ns (at most 0.5), u_slice_receiver/entry_value[195]$_DFF_PN0_/CLK at 2.222, mean 1.775

``make clock-power`` and ``make power-report`` on p7 with the workload of its own sign-off:

.. code-block:: text

   clock_power: track_group report_power Clock         internal   1691.84 switching   3477.29 leakage   0.174 total   5169.31 uW
   clock_power: track_group report_power Total         internal  18459.83 switching   6564.53 leakage   5.497 total  25029.86 uW
   clock_power: track_group clock nets 600 driven by cells, switching 3477.29 uW: wire 1763.75 uW (13214.5 fF), clock-pin load 1713.54 uW (12223.8 fF)
   clock_power: track_group kind sg13g2_buf_16             11
   clock_power: track_group kind sg13g2_buf_2             475
   clock_power: track_group kind sg13g2_buf_8              81
   clock_power: track_group purpose leaf or branch buffer    497 cells   4348.16 uW, at most 2 in series on one clock path
   power_report: track_group flops rarely loaded  2378 own  10424.22 uW (internal  10329.16 uW), clock pins   7081.7 fF  1224.49 uW

===================================================== ============= ============= =================================
Figure                                                c14           p7            Target
===================================================== ============= ============= =================================
group workload power, typical (sign-off)              29.62 mW      25.06 mW      at most 26.6 mW
group clock network, workload, typical                9.45 mW       5.17 mW       at most 6.6 mW
clock cells (sg13g2_buf_16, buf_8, buf_4, buf_2)      262, 430, 0,  11, 81, 15,
                                                      0             475
top's configured group power                          30.0 mW       25.1 mW       p7's figure rounded up
group setup, hold (sign-off)                          +0.098,       +0.025,       at least 0
                                                      +0.051 ns     +0.064 ns
group hold cells (``make check-hold-area``)           2.93%         3.02%         at most 3.5%
mean register latency behind the pin (view, slow)     1.599 ns      1.625 ns
clock-pin slew, typical (sign-off)                    114.7 ps      149.86 ps     at most 150 ps
port skew (sign-off)                                  0.230 ns      0.447 ns      at most 0.5 ns
===================================================== ============= ============= =================================

``make power-report`` by group, unit and flip-flop class (uW):

========================================== ========= =========
Part                                       c14       p7
========================================== ========= =========
report_power Sequential                    13510.09  13271.57
report_power Combinational                 3931.52   3894.11
report_power Clock                         9449.99   5169.31
report_power Macro                         2695.02   2695.02
clock network (counted apart)              9450.00   5169.31
hold cells                                 118.67    109.54
repair buffers                             236.31    241.66
slice receiver                             403.79    395.35
pair buffer with its SRAMs                 3402.06   3396.91
frame control                              157.43    154.28
registers                                  1220.26   1197.35
8 randomizers                              1113.33   1098.43
8 RLL encoders                             1197.13   1180.23
8 sequencers                               1864.08   1835.35
8 byte FIFOs                               2004.76   1973.04
8 data FIFOs                               8070.62   7940.20
flip-flops behind a clock gate (678)       592.62    589.81
free-running, rarely loaded (2,378)        10631.16  10424.22
other free-running (280)                   2286.32   2257.53
========================================== ========= =========

The saving is the clock network's: 4.28 mW, 45%. The rarely loaded free-running flip-flops still take 10.4 mW of
clock-driven internal power, which clock gates on the data FIFO words and the group's registers would address; that
needs an RTL change and is left for a later release (Power, in the specification).

The picture ``track_group_clock_tree.png`` is c16's tree over the group's floorplan (``make clock-picture`` of the release
build, folder rel_g; p7's tree is the same):
the trunk from the switch to the branch, the eight column roots, the gate roots in the SRAM channel with the gates and
their drivers, 66 branches and 431 leaves.

Open after p7
-------------

- The clock stage balances on placement estimates, which read the long clock nets slower than routing makes them;
  the margins that p7 kept are thin (clock-pin slew 0.14 ps under its limit, port skew 0.053 ns under its bar, setup
  +0.025 ns).
- A branch may group loads on both sides of an SRAM (the picture shows branches of columns 2 to 4 reaching into the
  SRAM channel).
- The global-route repair runs outside the incremental router on routes that miss their new pins; the net behind
  the router's underflow was not found.

The top on p7's views: trial p7t
--------------------------------

p7t rebuilt the top from its floorplan on p7's group views with the flow of commit ``aa412a1`` and signed it off
with the configured group power of 25.1 mW. Its distribution rebalanced to the group's new latency (1.625 ns behind
the pin, against 1.599 ns); the clock stage put the target at 3.125 ns (c14: 3.170 ns) and spaced the phases at
8.433 to 8.539 ns at the slow corner.

============================================== =============== =============== =========================
Figure (top)                                   c14             p7t             Target
============================================== =============== =============== =========================
block workload power, each group at its figure 144.56 mW       about 124.6 mW  at most 133 mW
top setup and hold (c14 sign-off, p7t the      +0.065,         +0.041,         at least 0
flow's final report)                           +0.059 ns       +0.053 ns
flat setup and hold, every mode, both corners  +0.109,         +0.106,         at least 0
                                               +0.051 ns       +0.053 ns
worst flat setup path                          ``cw_valid`` to ``cw_valid`` to
                                               ``cw_ready``    ``cw_ready``;
                                                               ``chan_ready``
                                                               next, +0.112 ns
adjacent shift phases, slow and fast           8.516,          8.358,          at least 8 ns
                                               9.357 ns        9.300 ns
top's register latency, mean (slow, flat)      3.170 ns        3.156 ns        at most 3.5 ns
top clock network power                        4.67 mW         4.61 mW
core-tree delay cells                          21              21              at most 27
top hold cells (``make check-hold-area``)      3.80%           3.96%           at most 4.5%
static IR drop in shift, both levels, 1.25 x   1.169%,         1.054%,         2%
                                               0.978%          0.954%
============================================== =============== =============== =========================

Every own check that p7t ran passed: scan flush, four-state, flat timing in every mode, clock-path slew (0.508 ns
slow), phases, the ``scan_en`` window, hold cells, shift IR, TopMetal2 spacing and the group power against its
configured figure (25.1 against 25.063 mW). The latest scan flop of every phase is now the slice receiver's
``entry_value[195]``, on a gated tree that stands late in its group. The top's sign-off of p7t passed lock, design, bench, coverage, mutants, structure, equivalence, crossings, placement, grid, routing, antenna, macros, parasitics, corners, slack (every mode at both corners), clocks, electrical, SDC, exceptions, gate simulation, power and IR. Its LVS stopped on the group, since the sign-off found no passing sign-off of the group on the same build (the group's was then signed off on p7t's folder from another checkout, and a second LVS run gave the same error), and its DRC had not ended when this record was written, so the top's slack figures and its power figure were not read; the table gives the flow's own final report for slack and the computed block power. The block power is the top's own 24.25 mW by ``make power-report`` plus four groups at their configured 25.1 mW.

Release build c16
-----------------

c16 and c17 are the release builds of release 1.4, two clean ``make signoff THREADS=8`` runs of commit
``146ab3b`` (``runs/release.rst``). Their group is byte-identical to p7's at every stage output, from the
placement (c14's) through the clock stage, the routes, the extraction and the views, and their top to p7t's
(``scripts/compare_builds.sh`` on p7t's folder, which holds p7's group, and c16's printed ``compare_builds: PASS
every stage output identical``), so every figure of p7 and p7t above is c16's. The
sign-off of c16 gave SIGNOFF PASS at both levels with the record renewed from p7 and p7t, and it reads what p7t's
left unread:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=25.063 period_ns=7.5 setup_slack_ns=0.025227 hold_slack_ns=0.063573 ...
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... cell_area_um2=2.6861e+05 wire_length_um=1.9595e+06 power_mw=124.97 period_ns=7.5 setup_slack_ns=0.058304 hold_slack_ns=0.052779 ...
   ir/drop/VDD: 0.80583 % (at most 1.1), 9.67 mV at clk_trunk_branch (2038.8, 1009.77)
   ir/drop/VSS: 0.80083 % (at most 1.1), 9.61 mV at core_trunk_east_1 (2073.36, 1020.21)
   clocks/slew/func/typ_1p20V_25C: 87.541 ps (at most 150), u_track_rotator/middle[225]$_DFF_PN0_/CLK; 0 of 2527 pins over
   ir_workload: PASS VDD both levels 1.064% at 1.25 times the power (limit 2%), group 0.045% and top 0.806% at the workload's power
   ir_workload: PASS VSS both levels 1.065% at 1.25 times the power (limit 2%), group 0.051% and top 0.801% at the workload's power

============================================== =============== =============== =========================
Figure                                         c14             c16             Target
============================================== =============== =============== =========================
group workload power, typical (sign-off)       29.62 mW        25.06 mW        at most 26.6 mW
group clock network, workload, typical         9.45 mW         5.17 mW         at most 6.6 mW
block workload power, each group at its figure 144.56 mW       124.97 mW       at most 133 mW
top's configured group power                   30.0 mW         25.1 mW         the group's figure rounded up
group setup, hold, every mode, both corners    +0.098,         +0.025,         at least 0
                                               +0.051 ns       +0.064 ns
group hold cells (``make check-hold-area``)    2.93%           3.02%           at most 3.5%
adjacent shift phases, slow and fast           8.516,          8.358,          at least 8 ns
                                               9.357 ns        9.300 ns
flat setup and hold, every mode, both corners  +0.109,         +0.106,         at least 0, worst path named
                                               +0.051 ns       +0.053 ns       (``cw_valid`` to ``cw_ready``)
top setup and hold (sign-off)                  +0.065,         +0.058,         at least 0
                                               +0.059 ns       +0.053 ns
top's register latency, mean (slow, flat)      3.170 ns        3.156 ns        at most 3.5 ns
top clock network power                        4.67 mW         4.61 mW         release 1.3's
core-tree delay cells                          21              21              at most 27
top hold cells                                 3.80%           3.96%           at most 4.5%
clock-path slew, flat, slow and fast           0.468,          0.508,          0.75 ns
                                               0.273 ns        0.307 ns
static IR drop in workload, both levels, 1.25x 1.178%,         1.064%,         2%
                                               1.205%          1.065%
static IR drop in shift, both levels, 1.25 x   1.169%,         1.054%,         2%
                                               0.978%          0.954%
============================================== =============== =============== =========================

The top's tree items left open in release 1.3
---------------------------------------------

Release 1.4 did not work on the top's tree; the top's clock stage only rebalanced it to the group's new latency. On
c16:

- The cloned cluster root is still there: timing repair cloned ``clk_cluster_east_column_gates`` again for the
  codeword input's edge gate, which the clock stage had moved to x 232.80, and the clone takes its clock from
  ``core_trunk_east_1`` through two sg13g2_buf_16 of the repair (``max_length5558``, ``wire5557``), past the
  cluster's balance cells. Not moved.
- The keep-out region's gate root (``clk_cluster_keepout_gates`` at x 951.84) still takes its clock from
  ``core_trunk_root`` at x 1590.24, about 640 um away, with no repeater (its balance cell stands beside it). Not moved.
- The west group pair still stands behind the east pair once routed: groups 0 and 2 at 3.383 and 3.244 ns, groups 1
  and 3 at 3.104 and 3.098 ns (``make tree-latency``, slow), 0.15 to 0.28 ns apart as on c14, where the clock stage
  had the two taps within 0.013 ns. Not moved.
- The top's register arrivals spread over 1.512 to 3.770 ns at the slow corner (c14: 1.531 to 3.799 ns). Moved by
  0.02 to 0.03 ns, which is the rebalance, not a fix.
- The sign-off's clock skew at the top is 1.353 ns (c14: 1.483 ns; c12: 0.860 ns). Moved down by 0.13 ns with the groups' new trees, and still above c12's.
