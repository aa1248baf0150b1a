# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s) for pairs of 19 bytes or more (a shorter pair takes its beats
plus six cycles, which then sets the input rate), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c16: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

This is release 1.4 (`runs/release.rst`), whose subject is the group's power (`runs/group_power.rst`): the group's
clock is a designed distribution built to its sinks (specification, Group clock distribution), with no change to the
RTL, the testbench, a port or a cycle at the ports. Its builds are c16 and c17, two runs of `make signoff THREADS=8`
of commit `146ab3b`, each from a clean checkout into an empty build folder of its own, started side by side and run to
the end with no stop and no change of checkout. Every stage output of the two builds, from the synthesized netlists
to the GDS, the SPEF and the views, is byte-identical (`scripts/compare_builds.sh`), and both gave SIGNOFF PASS at
`track_group` (30 checks) and `track_formatter` (31 checks) with every own check passing, `signoff/pending` empty and
make status 0. From c16's checkout on its build, `signoff run --release` gave SIGNOFF PASS at both levels. The design
is signed off. The RTL is frozen at commit `2aedaa9`. Unless a row says otherwise, the figures below are those of
c16, and those of c17 are the same.

The group's power, against release 1.3's build c14:

| Figure | c14 (release 1.3) | c16 (release 1.4) | Target | Source |
|---|---|---|---|---|
| Group workload power, typical | 29.62 mW | 25.06 mW (-15.4%) | at most 26.6 mW | group sign-off power check |
| Group clock network power, workload, typical | 9.45 mW | 5.17 mW (-45%) | at most 6.6 mW | `make clock-power` |
| Block workload power at the top, each group at its configured figure | 144.56 mW | 124.97 mW | at most 133 mW | top sign-off power check |
| Top's configured group power | 30.0 mW | 25.1 mW | the group's figure rounded up to 0.1 mW | `signoff/track_formatter.toml`, `make check-group-power` |
| Group setup and hold, every mode, both corners | +0.098, +0.051 ns | +0.025, +0.064 ns | at least 0 | group sign-off |
| Group hold cells | 2.93% | 3.02% | at most 3.5% | `make check-hold-area` |
| Adjacent shift phases at every scan flop | 8.516 ns slow, 9.357 ns fast | 8.358 ns slow, 9.300 ns fast | at least 8 ns at both corners | `make check-phases` |
| Flat setup and hold, every mode, both corners | +0.109, +0.051 ns | +0.106, +0.053 ns (worst setup `cw_valid` into `cw_ready`, func and capture, slow; `chan_ready` next at +0.112 ns) | at least 0, worst path named | `make check-flat-timing` |

Release 1.3's top figures, kept:

| Figure (top, slow corner unless stated) | c14 | c16 | Bar | Source |
|---|---|---|---|---|
| Clock network power of the top's own logic, workload, typical | 4.67 mW | 4.61 mW | release 1.3's, 4.67 mW | `make clock-power` |
| Mean latency of the top's own `clk` registers from the port | 3.170 ns | 3.156 ns | at most 3.5 ns | `make tree-latency` |
| Cells that the core tree carries only for delay | 21, up to 3 in series | 21, up to 3 in series | at most 27, no more than three in series | `make clock-power` |
| Slew on the `clk` port's net | 0.073 ns | 0.073 ns | at most 0.30 ns | timing query at `clk_entry/A`, final database |
| Hold cells of the top | 3.80% (613) | 3.96% (639) | at most 4.5% | `make check-hold-area` |

`make power-report` on c14 and c16 (typical corner, the sign-off's workload, each build's extracted parasitics), in
mW: the clock network 9.45 and 5.17, the sequential group 13.51 and 13.27, the combinational 3.93 and 3.89, the SRAMs
2.70 and 2.70. By unit the data FIFOs draw the most (8.07 and 7.94 for the eight lanes), and by flip-flop class the
2,378 free-running flip-flops that load a new value in under a quarter of the cycles take 10.63 and 10.42 mW of their
own. The whole split is in `runs/group_power.rst`.

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.025 ns | +0.058 ns | signoff release, c16 |
| Hold slack, slow and fast, every mode | at least 0 | +0.064 ns | +0.053 ns | signoff release, c16 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup +0.106 ns (func and capture, slow: `cw_valid` into `cw_ready`), hold +0.053 ns (every mode, fast); every mode met | `make check-flat-timing`, c16 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.508 ns (slow), 0.307 ns (fast) | `make check-clock-slew`, c16 |
| Clock slew at register clock pins, typical | 150 ps | 149.86 ps | 87.54 ps | signoff clocks, c16 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.046% VDD, 0.051% VSS (TopMetal1 pins as ideal sources) | 0.806% VDD, 0.801% VSS with each group at 25.1 mW | signoff release, c16 |
| Static IR drop, workload, 1.25 x power, both levels (own check) | 2% | | 1.064% VDD, 1.065% VSS | `make check-ir-workload`, c16 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.257% VDD, 0.296% VSS | 0.797% VDD, 0.658% VSS; both levels 1.054%, 0.954% | `make check-ir-shift`, c16 |
| Group power configured at the top (own check) | at least the group's measured power | 25.06 mW measured | 25.1 mW configured | `make check-group-power`, c16 |
| Hold buffers | under 8% of cell area | 3.02% (742 cells) | 3.96% (639 cells) | `make check-hold-area`, c16 |
| Utilization of the group core | 53% | 53.0% | | signoff release, c16 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c16 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c16 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c16 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.358 ns (slow), 9.300 ns (fast) | `make check-phases`, c16 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 1.67 to T1 - 17.81 ns allowed (slow) | `make check-scan-en`, c16 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c16 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, c16 |
| Scan chains within 10% per level, each ending on a `clk` flop | 10% | 4 x 834 | 631, 631, 631, 630 | chain descriptions, c16 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,674 | 7,002 | signoff size |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | signoff release, c16 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | signoff coverage, release runs |
| Mutants caught (all, control) | 85% and 70% | 93.3%, 95% | 96.7%, 95% | signoff mutants, release runs |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `signoff run --release`, c16 |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

RTL freeze is declared at commit `2aedaa9` (`runs/rtl_freeze.rst`): no RTL file has changed since, and release 1.4
changes none.

Closed in release 1.4 (`runs/group_power.rst`, `runs/release.rst`, `doc/design_review.rst`, Review of the release 1.4
group clock plan):

* `make power-report` splits each level's workload power by report_power group, by unit of the specification and by
  flip-flop class, fails on a missing input or an unparsed line, and is seen to fail on a workload that names no
  flip-flop. `make signoff` runs it.
* The group's clock is built to its sinks by script (specification, Group clock distribution, and the plan under
  Power): its clock network fell from 9.45 to 5.17 mW and the group from 29.62 to 25.06 mW; every target of the
  release's table is met on c16.
* The top rebalanced its distribution to the group's new latency (1.625 ns behind the pin, 1.599 ns before), and its
  configured group power follows the group's measured figure (25.1 mW); the block's workload power fell from 144.56
  to 124.97 mW.
* The two release builds are of one commit, run side by side to the end with no stop and no change of checkout.

Open:

* Clock gates on the rarely loaded free-running flip-flops (10.4 mW of clock-driven power in the data FIFO words,
  byte FIFO entries and the group's registers) would need an RTL change and are left for a later release.
* The group's clock stage balances on placement estimates, which read the long clock nets slower than routing makes
  them (R31); a fitted clock wire was tried and dropped. The margins are thin on c16: clock-pin slew 149.86 ps against
  150 ps, register arrivals 0.447 ns from their mean against 0.5 ns, setup +0.025 ns. They hold on a build that
  repeats byte for byte.
* A branch of the group's tree may group loads on both sides of an SRAM (R32), and the top spaces the shift phases on
  views that count the SRAM's early clock (R34).
* The group's global-route repair runs outside the incremental router, whose usage count underflowed (GRT-0228), on
  routes that miss its new pins (R35); the net behind the underflow was not found.
* Inside each group the registers now spread over 1.53 ns at the slow corner (1.02 ns on c14): the slice receiver's
  gated tree ends 0.45 ns after the group's mean, and the latest scan flop of every phase is that tree's.
* The top's tree items left open in release 1.3 were not this release's subject, and none moved much
  (`runs/group_power.rst`): timing repair still clones the east column's gate-cluster root for the codeword input's
  edge gate, past the cluster's balance cells; the keep-out region's gate root still stands about 640 um from the
  core trunk's root with no repeater; the west group pair is still 0.15 to 0.28 ns behind the east pair once routed;
  the top's register arrivals spread over 1.51 to 3.77 ns (1.53 to 3.80 ns on c14); and the sign-off's clock skew is
  1.353 ns (1.483 ns on c14, 0.860 ns on c12).
* The clock and global-route stages read the port budgets' reference register before estimating parasitics
  (design review R25), and the top's clock stage balances on placement parasitics before legalization (R23) and
  spaces the phases on mid-point arrivals (R26). Each is within the margins that the release build shows.
* The keep-out clearance of a moved repeater is taken from the cell's corner, so ``clk_trunk_2`` ends 2.88 um from
  the keep-out rather than 15 um; the keep-out itself is clear.
* `chan_ready` keeps a 0.58 ns hold cell on each input, which costs it setup (R28).
* The top's trunk keeps the default wire: a double-width rule left the trunk open in the fix stage's incremental route.
* Repeatability rests on four pairs of builds and on reading one step of the placer; the other steps of the tools
  were not read for order dependence.
* The group's mutant 8 survives the second draw and is argued, not proved, equivalent; the top's mutant 13 (a
  test-mode multiplexer input) is not caught by any functional run.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,700 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* The two release builds ran side by side on 15 cores with up to 16 pinned threads.

Closed before (release 1.3 and earlier, `runs/release.rst`): the top's designed core clock distribution (clock power
down by a third, register latency from 4.38 to 3.17 ns, delay cells from 82 to 21), the cause of release 1.2's
hold-cell rise, the `clk` port driving only the entry buffer, the SRAMs' clock placed by the SRAM model's bounds,
hold repair on extracted wires in the post-route pass, repeatable builds, chain ends by query, the groups' clock-pin
uncertainty, content stamps, designed reset trees, the group-power and workload-IR checks, flat timing of both
levels in every mode at both corners, clock-path slew limits, the `scan_en` window, the phase delay, the exception
accounting (`make exceptions`), the hand-off views (`make views`), the tree latency report, the answered mutant
survivors and the interface document. `signoff/pending` is empty.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `group/` (`track_group`), `top/` (`track_formatter`) |
| `model/` | reference model of the formatter and its own tests |
| `tb/` | self-checking testbenches of the top and of one group |
| `constraints/` | one SDC per level and mode (func, shift, capture) |
| `flow/` | the Tcl flow: `lib/` stages, one folder of settings per level |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks and flow helpers |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | inputs that the project's own checks must reject |

## Tools

The project needs the installed `signoff` command, which is the sign-off, and the machine's Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, and ImageMagick's `convert` for the clock tree's picture. Only a
signoff result of SIGNOFF PASS counts as signed off.

## Use

The test command is

    make ci

which runs the model's own tests, the sign-off command's lock, design, bench and mutant checks at both levels, the
group's flow through global placement with every constraint check as an error, `signoff run --early` at both levels,
and the floorplan and scan target check with its failing case. `make place` builds both levels through placement,
`make signoff` rebuilds every level and runs the whole sign-off and the project's own checks, `make views` builds
the hand-off views of both levels, `make pictures` draws the layout pictures, `make reset-report` reports the
top's reset trees, `make clock-power` reports each level's clock network power and cells, `make power-report` splits each
level's workload power by report_power group, unit and flip-flop class, and `make clock-picture` draws both levels'
designed core clock trees. `scripts/compare_builds.sh A B` compares two build folders stage by stage, byte for byte.
