Antenna protection of the group inputs
======================================

The kit's antenna rules were measured on each level's GDS with the metal and gates inside the groups and SRAMs
counted and with a diode or a drain protecting a gate only from the metal that joins it (``make check-antenna``).
The flow's own ``check_antennas`` sees neither the wire inside a group or SRAM nor the top's wire from inside a group,
and the kit's antenna deck counts a diode that only a higher metal joins as protection for every layer.

Release 1.7 rebuilt
-------------------

Run x2 rebuilt commit 30eccea (release 1.7) with ``make gds THREADS=8``, and both levels' final figures are c24's. The
first attempt at its top failed in the ECO stage (GRT-0232, congestion) because the flow files of the change below
were edited in that checkout while the stage started, and it added 1,149 diodes at once. The ECO, fix, post-route and
final stages were run again with the commit's files, and that result is the one measured here. The group's GDS
passed. The top's failed:

.. code-block:: text

   antenna: FAIL track_formatter 374 items on 82 gates over the kit's antenna rules, measured with only the joined metal protected

Eighty of the 82 gate polygons (two a gate) are the first gate behind a group input, 40 in all over the four groups,
and two are one gate inside set buffer SRAM 1 (212.7 on Metal2). The worst are ``frame_length[1]`` of ``u_group0``
(3043.9 on Metal4), ``frame_wrap[1]`` of ``u_group0`` (2954.5 on Metal3), ``frame_wrap[0]`` and ``frame_wrap[4]`` of
``u_group0`` and ``u_group1`` (1571.4, 1514), ``scan_in[0]`` of ``u_group0`` and ``u_group2`` (1261, 1125) and
``scan_in[2]`` of ``u_group0`` (1214), then the ring links into ``u_group2`` and the slice inputs at 200 to 680.
None of these gates had a diode in its group, most of them were hold cells that the group's repair put behind the
pin, and the top's diode beside the pin stood as far as the legalizer found room and was joined through a higher
metal than the top's long wire.

Diodes on every boundary pin
----------------------------

Commit 3d357de places a diode beside every input pin of a group or SRAM (a net that a tie cell drives aside), beside
every gate that a group's output drives and beside every gate behind an input port of the level, and renews them in
the global-route, ECO, fix and post-route stages after their netlist changes. Runs c26 and c27 are
``make track_group-views track_formatter-views THREADS=8`` of that commit from clean checkouts, side by side, and
``scripts/compare_builds.sh`` found them identical. The group carries 284 such diodes (152 at its two SRAMs' inputs,
132 behind its ports) and the top 1,155.

.. code-block:: text

   antenna: PASS track_group no item in 31 categories of the kit's antenna rules, measured with only the joined metal protected
   antenna: FAIL track_formatter 28 items on 6 gates over the kit's antenna rules, measured with only the joined metal protected

================================================ ================== ==================
Gate (group input)                               x2                 c26
================================================ ================== ==================
``u_group0`` ``frame_length[1]``                 3043.9 (Metal4)    passes
``u_group3`` ``frame_wrap[2]``                   under 200          2995.6 (Metal4)
``u_group0`` ``frame_wrap[1]``                   2954.5 (Metal3)    2868.4 (Metal3)
``u_group0`` ``scan_in[1]``                      678 (Metal5)       240.2 (Metal4)
every other gate behind a group input            up to 1571.4       passes
set buffer SRAM 1                                212.7 (Metal2)     passes
================================================ ================== ==================

The three gates left each have their diode, but not where the router joins it below the top's wire. The group's
diodes stand 25 to 47 um from these gates and the top's 60 to 256 um from the pins. In
``u_group3`` the hold cell behind ``frame_wrap[2]`` (``hold7267``) stands 52 um along the edge from the pin and its
diode 47 um beyond it, in rows near the spine pins that the hold cells fill. The diode was placed for the port's
first gate before the global-route repair put the hold cell on the port's net, and it kept its place when it was
given to the hold cell. The top's ``frame_wrap`` nets are single buffers that
drive three group pins each over a Metal3 run (2934.7 of the ratio is Metal3), and the top's diode beside the pin of
``u_group3`` stands 76 um from it. ``scan_in[1]`` of ``u_group0`` enters on the group's east edge, and the legalizer found
no site for its top diode nearer than 256 um. The check therefore still fails, and the item stands in
the pending list with these figures.

Sign-off of c27
---------------

The record was renewed from c26 (commit 4c6bf85, which commits the top's chain description that c26 traced), and
``make signoff THREADS=8`` ran at that commit on c27:

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: FAIL mode func corner slow setup -0.125 ns hold 0.077 ns

``make check-antenna`` failed in that run at both levels without measuring, because klayout took the report path,
which was relative to the checkout, from the GDS's folder and could not write there. Commit 1c1053b passes absolute
paths, and the script of that commit was then run alone on c27's GDS of each level, with the results given above for
c26. Every other own check passed: the scan flush of all 20 chains, the four-state checks, the crossings' reset check,
clock-path slew (0.541 ns slow), the phases (8.326 ns slow, 9.230 ns fast), the ``scan_en`` window, hold cells (2.94%
and 3.88%), the shift IR drop of both levels (0.837% VDD, 1.035% VSS), TopMetal2 spacing, the group power (25.091 mW
measured) and the workload IR drop of both levels (1.026% VDD, 1.074% VSS). ``make check-antenna`` is listed above.
The flat miss is a recovery path from group 0's core reset bypass flop:

.. code-block:: text

   g_group[0].u_core_reset_bypass/distributed_reset_n$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   1.061   4.422
   place3851/X (sg13g2_buf_2)                                                            0.807   5.230
   g_group[1].u_core_reset_bypass/u_mux/X (sg13g2_mux2_1), 1.030 ns slew                 1.105   6.334
   u_group1/fanout1931/X ... u_group1/g_lane[3].u_lane/fanout1772/X                              10.338
   u_group1/g_lane[3].u_lane/u_byte_fifo/entry[2]$_DFFE_PN0P_/RESET_B                           10.342
   -0.125   slack (VIOLATED)

The post-route pass takes the buffers between a reset port and a group pin to sg13g2_buf_8 (three in c26), and
``place3851`` lies only on the bypass flop's path, so it stayed at sg13g2_buf_2. c24 met +0.127 ns with the same
rule, so the new placement set this path up. It was not repaired, and it stands in the pending list.

Not done: a diode placed against its gate when a hold cell takes over the port's net (the group legalizes it into
the nearest free site, which near the spine pins can be tens of micrometres away), and a buffer at the top beside a
group input whose net is long, which would put a drain on the pin's own short wire. Either needs another build of
both levels.

Port diodes and build c29
-------------------------

A trial (c28, not landed) held each gate's diode against its gate while the global-route stage legalized. The group
then kept one gate at 201.3 and the top one at 679.7, its group missed setup by 0.019 ns and the top's hold cells rose
to 4.48%, so it was dropped. A diode only protects every gate behind a port if it joins the port's own wire below the
top's run, wherever the gates stand. Commit 03fbb53 therefore places a diode on the first rows inside each of the
group's 130 input ports at the floorplan, locked, before any logic is placed, and keeps it on the port's net after
each repair. Its first build stopped in placement (``DPL-0033``, padding check on 57 cells): the diodes abutted, and
every later legalization pads cells by a site on each side. Commit 96582ef keeps a site free beside each; the diodes
then stand 8 to 37 um from their pins. The same build carries the configuration crossing's change (``runs/
reload_writes.rst``) and a post-route reset rule that sizes up every cell on a path into a group's reset pin.

Run c29 is ``make track_group-views track_formatter-views THREADS=8`` of these commits from a clean checkout into an
empty folder. Three faults of the new flow code showed in it and were mended in place, each restarting the stage that
it changed:

* The group's placement differed from c27's and put 47 of the pair buffer's cells above bank 1 (4 in c27), so the
  slice count's path to the data gate crossed the bank four times. The placer counts such a net as straight, but no
  vertical track crosses a bank, and the router took each round its end: four nets of 0.22 to 0.30 pF on drive-2
  gates, -2.553 ns after routing and -1.108 ns at the final stage, since the resizer does not rebuffer a routed net
  (``RSZ-0075 makeBufferedNet failed``). The ECO stage now puts a sg13g2_buf_8 beside each driver on a failing path
  whose output slews over 0.75 ns (commits 01de595 and e8d138e). It buffered those four nets in the group,
  whose final setup became +0.043 ns, and two nets of the top's track rotator.
* The top's post-route pass stopped with a segmentation fault in ``getProperty(PathEnd)``: its new reset rule read
  paths of a search that the next search had freed. The rule now reads each search before the next.
* The top's post-route pass gave the two ``ring_clk`` diodes ``block_antenna_84`` and ``block_antenna_436`` a clock
  repeater each, which took them off the net that they protect, and the extraction left the two short nets without
  parasitics, so ``make check-flat-timing`` failed on two unannotated drivers. Clock repeaters now skip diodes.

``make check-antenna`` on c29's GDS, before the last of these (the top's post stage and its GDS were then made again):

.. code-block:: text

   antenna: PASS track_group no item in 31 categories of the kit's antenna rules, measured with only the joined metal protected
   antenna: PASS track_formatter no item in 31 categories of the kit's antenna rules, measured with only the joined metal protected

The post-route reset rule took ``place3970`` and ``input4079`` to sg13g2_buf_8, the two shared reset distribution
flops to sg13g2_sdfrbpq_2, and the eight group bypass multiplexers to sg13g2_mux2_2.

The record was renewed from c29 (commit 3716196), and ``make signoff THREADS=8`` ran at that commit on c29:

.. code-block:: text

   SIGNOFF PASS track_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS track_formatter: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat_timing: PASS mode func corner slow setup 0.096 ns hold 0.195 ns
   flat_timing: PASS mode func corner fast setup 1.971 ns hold 0.050 ns
   antenna: PASS track_group no item in 31 categories of the kit's antenna rules, measured with only the joined metal protected
   antenna: PASS track_formatter no item in 31 categories of the kit's antenna rules, measured with only the joined metal protected

The lock check found no lock folder beside that checkout; ``signoff run --only lock`` passes at both levels in the
repository's own checkout. Every other own check passed as well, and both pending rows were removed.

================================================ ================== ==================
Figure                                           c27                c29
================================================ ================== ==================
top gate polygons over the ratio                 6                  none
group setup, hold (sign-off)                     +0.022, +0.066 ns  +0.043, +0.062 ns
top setup, hold (sign-off)                       +0.046, +0.029 ns  +0.049, +0.050 ns
flat setup, hold                                 -0.125, +0.066 ns  +0.096, +0.050 ns
hold cells, group and top                        2.94%, 3.88%       2.98%, 3.66%
block workload power                             125.33 mW          125.28 mW
================================================ ================== ==================
