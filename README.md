# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s) for pairs of 19 bytes or more (a shorter pair takes its beats
plus six cycles, which then sets the input rate), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c20: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

This is release 1.5 (`runs/release.rst`, Release 1.5). Its subject is a reset of the ring domain alone in
mid-traffic: the configuration crossing's core end now takes a ring reset at `clk` edges only, so that no pair start
splits and no update is applied twice (design review R37 to R42). The RTL changed at commit `874f973`, the first
change since its freeze, and the ports' cycles are unchanged but for a write's load, one `clk` edge later. The
documents also state the rules that they left open at the ports (input rate for pairs under 19 bytes, the first ring
packet handled after `ring_rst_n` rises, a start value after START_HIGH then START_LOW, first words at the `clk` edges
just after `ring_rst_n` falls, and when LENGTH may change).

The builds are c20 and c21, two runs of the flow from clean checkouts into empty build folders of their own, side by
side, started at commit `fdf864c`. Both checkouts were moved between stages to `6e9db44`, whose post-route pass also
takes the buffers on the reset ports' paths into the groups to a stronger drive (the group's post-route database
stayed byte-identical and the top reran from that pass), and the sign-off ran on the builds from there. Every stage
output of both builds is therefore what `6e9db44` builds, and the two are byte-identical (`scripts/compare_builds.sh`).
`make signoff` of `6e9db44` gave SIGNOFF PASS at `track_group` (30 checks) and every own check passing in both builds,
and failed only the top's record check, on 10,710 excepted endpoints against the 10,704 recorded before that pass.
Commit `c69c87c` renews those rows and changes no stage input, and the top's sign-off from it gave SIGNOFF PASS
(31 checks) in both builds. `signoff/pending` is empty. From c20's checkout at `c69c87c`, `signoff run --release` gave SIGNOFF PASS at both
levels. The design is signed off. Unless a row says otherwise, the figures below
are those of c20, and those of c21 are the same.

Release 1.5 against release 1.4's build c16:

| Figure | c16 (release 1.4) | c20 (release 1.5) | Bar | Source |
|---|---|---|---|---|
| Group setup and hold, every mode, both corners | +0.025, +0.064 ns | +0.065, +0.109 ns | at least 0 | group sign-off |
| Group clock slew at register clock pins, typical | 149.86 ps | 123.66 ps | at most 150 ps | group sign-off clocks |
| Group port registers from their mean, slow | 0.447 ns | 0.342 ns | at most 0.5 ns | group sign-off clocks |
| Group workload power, typical | 25.06 mW | 25.13 mW | at most 26.6 mW | group sign-off power |
| Group clock network power | 5.17 mW | 5.20 mW | at most 6.6 mW | `make clock-power` |
| Block workload power at the top, each group at its configured figure | 124.97 mW (25.1 mW a group) | 125.44 mW (25.2 mW a group) | at most 133 mW | top sign-off power |
| Top setup and hold, every mode, both corners | +0.058, +0.053 ns | +0.057, +0.035 ns | at least 0 | top sign-off |
| Flat setup and hold, every mode, both corners | +0.106, +0.053 ns | +0.045, +0.035 ns (worst setup `chan_ready` into a group's data FIFO count, func and capture, slow) | at least 0 | `make check-flat-timing` |
| Adjacent shift phases at every scan flop | 8.358 ns slow, 9.300 ns fast | 8.432 ns slow, 9.318 ns fast | at least 8 ns | `make check-phases` |
| Hold cells, group and top | 3.02%, 3.96% | 3.25%, 4.68% | at most 8% (release 1.3's bar for the top 4.5%) | `make check-hold-area` |
| Clock network power of the top's own logic | 4.61 mW | 4.70 mW | release 1.3's, 4.67 mW | `make clock-power` |
| Mean latency of the top's own `clk` registers | 3.156 ns | 3.216 ns | at most 3.5 ns | `make tree-latency` |
| Cells that the top's core tree carries only for delay | 21, up to 3 in series | 25, up to 3 in series | at most 27, no more than three in series | `make clock-power` |

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.065 ns | +0.057 ns | sign-off, c20 |
| Hold slack, slow and fast, every mode | at least 0 | +0.109 ns | +0.035 ns | sign-off, c20 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup +0.045 ns (func and capture, slow), +1.191 ns in shift; hold +0.035 ns (fast) | `make check-flat-timing`, c20 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.537 ns (slow), 0.324 ns (fast) | `make check-clock-slew`, c20 |
| Clock slew at register clock pins, typical | 150 ps | 123.66 ps | 98.63 ps | sign-off clocks, c20 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.038% VDD, 0.058% VSS (TopMetal1 pins as ideal sources) | 0.783% VDD, 0.800% VSS with each group at 25.2 mW | sign-off, c20 |
| Static IR drop, workload, 1.25 x power, both levels (own check) | 2% | | 1.026% VDD, 1.072% VSS | `make check-ir-workload`, c20 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.219% VDD, 0.164% VSS | 0.667% VDD, 0.800% VSS; both levels 0.886%, 0.964% | `make check-ir-shift`, c20 |
| Group power configured at the top (own check) | at least the group's measured power | 25.127 mW measured | 25.2 mW configured | `make check-group-power`, c20 |
| Hold buffers | under 8% of cell area | 3.25% (804 cells) | 4.68% (764 cells) | `make check-hold-area`, c20 |
| Utilization of the group core | 53% | 53.3% | | floorplan check, c20 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c20 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c20 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c20 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.432 ns (slow), 9.318 ns (fast) | `make check-phases`, c20 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 1.40 to T1 - 15.70 ns allowed (slow) | `make check-scan-en`, c20 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c20 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, c20 |
| Scan chains within 10% per level, each ending on a `clk` flop | 10% | 835, 835, 835, 834 | 632, 632, 631, 631 | chain descriptions, c20 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,851 | 7,030 | sign-off size |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | sign-off, c20 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | sign-off coverage, release runs on c20 |
| Mutants caught (all, control) | 85% and 70% | 93.3%, 95% (100% in `make signoff`'s draw) | 96.7%, 95% | sign-off mutants, release runs on c20 |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `signoff run --release` at `c69c87c`, c20 |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

The RTL was frozen at commit `2aedaa9` (`runs/rtl_freeze.rst`) and has changed once since, at `874f973`, for the
ring reset's clear of the configuration crossing.

Closed in release 1.5 (`runs/release.rst`, `doc/design_review.rst`, Review of the ring reset change to the
configuration crossing):

* A ring reset alone no longer clears the configuration crossing's core end between `clk` edges: a synchronizer of the
  ring reset clears it at the third `clk` edge after the fall, the request passes three flops, and the hold register
  keeps its value through a reset. The group bench's `ring_reset_read` and the top bench's `ring_reset` fail on the RTL
  before the change and pass after it, and the crossing configuration of both levels covers the new synchronizer as
  one, with the status crossings' reset synchronizers named alone.
* The documents give the load of a write (2 `ring_clk` periods plus 3 to 4 `clk` periods), the edges at which a set
  or pair after a ring reset's fall keeps its configuration, a transfer in flight that the core still loads, and the
  rules at the ports that they left open.
* The group passes the post-route pass too, whose sizing closed its setup and whose stronger leaf buffer closed its
  clock-pin slew (123.66 ps, 149.86 ps in c16), and the pass takes the buffers on a reset port's path into a group to
  a stronger drive, which closed flat timing in shift and capture.

Open:

* Mirror of R37 (R40): a core reset alone clears each status crossing's ring end asynchronously, so a status read whose
  byte the ring node registers as the clear arrives can return a mix of the old value and 0. The interface states it;
  the mend would move the status timing after a reset by one `ring_clk` period. Not tested, since a bench without
  delays cannot show it.
* The core copy's load is gated by the clear as well, which nothing at the ports shows: a copy of the crossing without
  that gate passed every bench run.
* The ring reset's slip of one edge in silicon (a fall near an edge, or the delay to a group's synchronizer) is
  stated but not simulated.
* The top's hold cells rose to 4.68% (764 cells) and its clock network to 4.70 mW, over release 1.3's own bars of
  4.5% and 4.67 mW, though within the locked 8%; neither was this release's subject, and the cause was not analysed.
* Clock gates on the rarely loaded free-running flip-flops (about 10.4 mW in c16) would need an RTL change.
* The group's clock stage balances on placement estimates (R31), a branch of its tree may group loads on both sides
  of an SRAM (R32), and the top spaces the shift phases on views that count the SRAM's early clock (R34).
* The group's global-route repair runs outside the incremental router, whose usage count underflowed (GRT-0228), on
  routes that miss its new pins (R35).
* The top's tree items left open in release 1.3 were not this release's subject: timing repair clones the east
  column's gate-cluster root, the keep-out region's gate root stands far from the core trunk's root with no repeater,
  the west group pair lags the east pair once routed, and the top's `clk` registers spread over 1.55 to 3.79 ns.
* The clock and global-route stages read the port budgets' reference register before estimating parasitics
  (design review R25), and the top's clock stage balances on placement parasitics before legalization (R23) and
  spaces the phases on mid-point arrivals (R26).
* The keep-out clearance of a moved repeater is taken from the cell's corner, so ``clk_trunk_2`` ends 2.88 um from
  the keep-out rather than 15 um; the keep-out itself is clear.
* `chan_ready` keeps a 0.58 ns hold cell on each input, which costs it setup (R28), and it is now the worst flat setup
  path (+0.045 ns).
* The top's trunk keeps the default wire: a double-width rule left the trunk open in the fix stage's incremental route.
* Repeatability rests on five pairs of builds and on reading one step of the placer; the other steps of the tools
  were not read for order dependence.
* The mutant draws leave the group's 3, 18 and 107 and the top's 8 and 110 as survivors, the same mutants that the
  function record answers (the top's as 7 and 111 there: the status acknowledge's second flop and a lane's
  `staged_last`, both never reset); two more at the top and one in the group were set aside by the sign-off command
  under its own rules, all three on scan or shift-clock logic.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,900 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* The two release builds ran side by side on 15 cores with up to 16 pinned threads.
* Older run records and parts of this README name documents by file path.

Closed before (release 1.4, `runs/group_power.rst`): the group's clock built to its sinks (group 29.62 to 25.06 mW,
its clock network 9.45 to 5.17 mW, block 144.56 to 124.97 mW) and `make power-report`.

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
