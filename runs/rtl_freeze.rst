RTL freeze
==========

The RTL is frozen at commit ``2aedaa9`` ("Give every seed byte its own write enable"). No file under ``rtl/`` has
changed since, and both levels were routed, given their scan chains and trees, and signed off from that RTL:
``track_group`` in run g9 and ``track_formatter`` in runs t15f and t16f (see the top's routing record).

Scan insertion, the trees, routing and the first sign-off runs called for no RTL change. Their misses were closed in
the flow and the constraints: the top's grid and SRAM channel, the fix stage on the routed top, the shift-mode
constraints and the shift phase delays.

Coverage and mutants come from the whole sign-off runs of the frozen RTL, with no exclusion:

============================== ============ ================
Figure                         track_group  track_formatter
============================== ============ ================
line coverage                  99.6%        98.9%
branch coverage                99.5%        99.1%
mutants caught, all modules    86.7%        86.7%
mutants caught, control logic  95%          95%
============================== ============ ================

The limits are 90% line and branch coverage, and 85% and 70% of mutants. The surviving mutants and why no bench
within the 40 s budget reaches them are in the function record.

From here on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

The RTL has changed three times since the freeze. At commit 874f973, for release 1.5, the configuration crossing's core end
takes a ring reset through a synchronizer as a clear at ``clk`` edges, its request passes three flops, and its hold
register has no reset (design review R37). Both ``+test=ring_reset_read`` and ``+test=ring_reset`` fail on the RTL
before it. At commits 653c93c and c297a29, for release 1.6, the ring end of each crossing takes a core reset through a
synchronizer as a clear at ``ring_clk`` edges, the status request and the configuration acknowledge pass three flops,
the status handshake takes only the ring reset, and the ring reset pin still gates ``ring_launch`` (design review
R40 and R43 to R45). ``+test=core_reset_read``, ``+test=core_reset`` and ``make check-crossing-resets`` fail on the RTL
before it. At commit 5a32083, for release 1.7, the configuration acknowledge passes two flops again, so one node's
transfers keep pace with its packets (design review R47). The pace step of ``+test=lengths``, the queued seed step of
``+test=seed_bound`` and ``make check-crossing-resets`` fail on the RTL before it. The run record of each change is in
the releases record.
The die areas at freeze are 1,143,072 um2 for the group (1512.00 x 756.00 um) and 6,437,592 um2 for the top
(3180.00 x 2024.40 um), and they set the die-area goal of a later release.
