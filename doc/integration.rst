Track formatter integration notes
=================================

The track formatter is delivered as one hard block, ``track_formatter``, which contains four placed instances of the
hardened partition ``track_group``. The chip places and connects only the top. Its ports and registers are described
in the Track formatter interfaces, and its function in the Track formatter specification.

Views
-----

``make views`` builds the views of both levels from the final layout and writes them to ``build/LEVEL/views/``,
where LEVEL is ``track_formatter`` or ``track_group``. The constraints are kept in the repository as
``constraints/LEVEL/MODE.sdc``, one file for each of the modes ``func``, ``shift`` and ``capture``. The corners slow,
typ and fast are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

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
     - one Liberty file per corner
   * - Netlist
     - ``LEVEL.v``
     - final netlist with scan, clock tree and repair cells
   * - Parasitics
     - ``LEVEL.CORNER.spef``
     - extracted from the routed layout, one per corner
   * - Scan chains
     - ``LEVEL.chains``
     - every chain's ``scan_in`` and ``scan_out`` bit, shift clock, length and flops in shift order
   * - IR maps
     - ``ir/``
     - static drop of each rail, for the functional workload and for shift with every clock gate open

Placement and supply
--------------------

The die is planned at about 3,040 x 1,870 um, and the LEF gives the final outline. Groups 0 and 1 sit in the north
row and groups 2 and 3, mirrored, in the south row, so tracks 0 to 15 have their channel pins on the north edge and
tracks 16 to 31 on the south edge. The codeword port, ``clk`` and ``rst_n`` are on the west edge, and the ring, test
and scan ports on the east edge.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power only. Its supply pins, VDD and VSS, are
TopMetal2 taps, three per rail on each of the north and south edges, and all six taps of a rail must be connected.
The IR budget of the block counts these taps as ideal sources, so the chip's own drop to them comes on top of it.
Every layer over the block is in use, so the chip routes no signal across it.

A keep-out of 200 x 200 um holds the chip's process and temperature monitor. It is centred one third of the die
width from the west edge and centred in the band between the two group rows. It contains no cells, no signal wires
and no TopMetal1, while TopMetal2 power straps of the block cross it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Relationship
   * - ``clk``
     - 7.5 ns
     - core clock, asynchronous to ``ring_clk``
   * - ``ring_clk``
     - 40 ns
     - register ring, asynchronous to ``clk``, every crossing synchronized inside the block
   * - ``test_clk``
     - 10 ns
     - source of the shift phases, which are generated inside the top at 40 ns and rise 10 ns apart
       (``shift_clk0`` to ``shift_clk3``)

``test_clk`` has no effect while ``test_mode`` is low, because the divider is then held clear with every phase low.
In shift, the chains run on the shift phases and ``clk`` and ``ring_clk`` are parked low. In capture, the tester
pulses ``clk`` and ``ring_clk``. Each clock carries an uncertainty of 0.2 ns for setup and 0.05 ns for hold, and the
Liberty models include the block's clock insertion delay.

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
leaving. ``make check-scan-en`` times every load of ``scan_en`` on the final layout (the scan enables, clock gates,
both latches of the ten clock switches, the SRAM enables, the divider's flip-flops and the ``scan_out`` ports)
against the last clock edge before the window and the first edge after it, at both corners. ``make check-scan``
enters and leaves shift at both ends of the window, with and without a capture pulse, and from every other state
that the divider can hold. It runs without delays, so the timing rests on the static check. The README gives the
window that the last build allows.

``scan_in`` and ``scan_out`` bits 3:0 are the top's chains on ``shift_clk0``, and bits 4g + 4 to 4g + 7 are group
g's chains on phase g.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Either can be asserted alone. Each is asserted
asynchronously and released inside the block through a two-flop synchronizer, and each must be held for at least
160 ns (four ``ring_clk`` periods) with both ``clk`` and ``ring_clk`` running, because a reset of either domain
clears both ends of every crossing.

After a reset the block reloads its configuration from the ring side by itself, so no register write is needed
before data. ``cw_ready`` rises once the top has loaded that reload. After both resets the registers hold their
reset values (L = 256, wrap 0, data set start 0, every seed 0xACE1).

Port budgets
------------

The budgets below are the outside share of each path, counted from the clock edge at the port. Minimum delays are
zero.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Ports
     - Clock
     - Input and output delay
     - Modes
   * - ``cw_*``
     - ``clk``
     - 2.7 ns
     - func, capture
   * - ``chan_*``
     - ``clk``
     - 4.0 ns
     - func, capture
   * - ``ring_*``
     - ``ring_clk``
     - 16 ns
     - func, capture
   * - ``scan_*``
     - phase of the chain
     - 16 ns
     - shift

Every input is driven by an sg13g2_buf_2 and every output drives 20 fF. ``test_mode`` is static, and ``scan_en``
changes only under the test protocol, with every clock stopped.

Open points
-----------

* Both levels are routed and pass the sign-off command. The figures stand in the README's results table.
* Flat timing of both final netlists misses setup at the slow corner on ``chan_ready`` into a group's lane registers,
  because after routing the groups' registers stand up to 0.2 ns apart from each other and from the top's, while the
  budgets are balanced on placement parasitics. Hold is met flat at both corners.
* The routes that connect the monitor in the keep-out to the chip are not yet defined.
