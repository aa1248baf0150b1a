Releases
========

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
