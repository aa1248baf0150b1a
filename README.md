# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s) for pairs of 19 bytes or more (a shorter pair takes its beats
plus six cycles, which then sets the input rate), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c22: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

This is release 1.6 (`runs/release.rst`, Release 1.6). Its subject is a reset of the core domain alone: the ring end
of each status and configuration crossing now takes the core reset at `ring_clk` edges only, so that a status read
around an `rst_n` fall returns the old value or 0 and never a mix of the two, and no ring register is changed between
its clock edges by the core reset (design review R40 and R43 to R46). The RTL changed at commits `653c93c` and
`c297a29`, its second change since the freeze. At the ports, a status read at the first three `ring_clk` edges after
`rst_n` falls returns the value from before it, the first status transfer after a ring reset is loaded one edge
earlier, and configuration transfers that queue behind one in flight leave four `ring_clk` edges apart rather than
three. The documents also close five sentences that still denied the first `clk` edges after a ring reset's fall.

The builds are c22 and c23, two runs of `make track_group-views track_formatter-views THREADS=8` from clean
checkouts of commit `c4146dc` into empty build folders of their own, side by side. The record was then renewed from
c22 (commits `f29fece` and `00bd8d4`, which change no stage input), and `make signoff THREADS=8` at `00bd8d4` gave
SIGNOFF PASS at `track_group` (30 checks) and at `track_formatter` (31 checks) with every own check passing in both
builds, which are byte-identical (`scripts/compare_builds.sh`). `signoff/pending` is empty. From c22's checkout at
`96dca9f`, whose top bench adds two tests, `signoff run --release` gave SIGNOFF PASS at both levels. The design is signed off.
Unless a row says otherwise, the figures below are those of c22, and those of c23 are the same.

Release 1.6 against release 1.5's build c20:

| Figure | c20 (release 1.5) | c22 (release 1.6) | Bar | Source |
|---|---|---|---|---|
| Group setup and hold, every mode, both corners | +0.065, +0.109 ns | +0.077, +0.058 ns | at least 0 | group sign-off |
| Group clock slew at register clock pins, typical | 123.66 ps | 121.59 ps | at most 150 ps | group sign-off clocks |
| Group port registers from their mean, slow | 0.342 ns | 0.393 ns | at most 0.5 ns | group sign-off clocks |
| Group workload power, typical | 25.13 mW | 25.07 mW | at most 26.6 mW | group sign-off power |
| Group clock network power | 5.20 mW | 5.19 mW | at most 6.6 mW | `make clock-power` |
| Block workload power at the top, each group at its configured 25.2 mW | 125.44 mW | 125.57 mW | at most 133 mW | top sign-off power |
| Top setup and hold, every mode, both corners | +0.057, +0.035 ns | +0.010, +0.050 ns | at least 0 | top sign-off |
| Flat setup and hold, every mode, both corners | +0.045, +0.035 ns | +0.076, +0.050 ns | at least 0 | `make check-flat-timing` |
| Adjacent shift phases at every scan flop | 8.432 ns slow, 9.318 ns fast | 8.340 ns slow, 9.243 ns fast | at least 8 ns | `make check-phases` |
| Hold cells, group and top | 3.25%, 4.68% | 2.85%, 4.20% | at most 8% (release 1.3's bar for the top 4.5%) | `make check-hold-area` |
| Clock network power of the top's own logic | 4.70 mW | 4.76 mW | release 1.3's, 4.67 mW | `make clock-power` |
| Mean latency of the top's own `clk` registers | 3.216 ns | 3.315 ns | at most 3.5 ns | `make tree-latency` |
| Cells that the top's core tree carries only for delay | 25, up to 3 in series | 24 of 25, up to 3 in series | at most 27, no more than three in series | `make clock-power` |

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.077 ns | +0.010 ns | sign-off, c22 |
| Hold slack, slow and fast, every mode | at least 0 | +0.058 ns | +0.050 ns | sign-off, c22 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup +0.076 ns (func and capture, slow), +1.775 ns in shift; hold +0.050 ns (fast) | `make check-flat-timing`, c22 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.567 ns (slow), 0.362 ns (fast) | `make check-clock-slew`, c22 |
| Clock slew at register clock pins, typical | 150 ps | 121.59 ps | 106.96 ps | sign-off clocks, c22 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.037% VDD, 0.057% VSS (TopMetal1 pins as ideal sources) | 0.793% VDD, 0.805% VSS with each group at 25.2 mW | sign-off, c22 |
| Static IR drop, workload, 1.25 x power, both levels (own check) | 2% | | 1.038% VDD, 1.077% VSS | `make check-ir-workload`, c22 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.293% VDD, 0.392% VSS | 0.688% VDD, 0.668% VSS; both levels 0.981%, 1.061% | `make check-ir-shift`, c22 |
| Group power configured at the top (own check) | at least the group's measured power | 25.073 mW measured | 25.2 mW configured | `make check-group-power`, c22 |
| Hold buffers | under 8% of cell area | 2.85% (701 cells) | 4.20% (683 cells) | `make check-hold-area`, c22 |
| Utilization of the group core | 53% | 53.0% | | floorplan check, c22 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c22 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c22 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c22 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.340 ns (slow), 9.243 ns (fast) | `make check-phases`, c22 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 0.81 to T1 - 15.95 ns allowed (slow) | `make check-scan-en`, c22 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c22 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, c22 |
| Scan chains within 10% per level, each ending on a `clk` flop | 10% | 836, 835, 835, 835 | 632, 632, 632, 632 | chain descriptions, c22 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,770 | 7,037 | sign-off size, c22 |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | sign-off, c22 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | sign-off coverage, release runs on c22 |
| Mutants caught (all, control) | 85% and 70% | 93.3%, 95% (86.7%, 100% in `make signoff`'s draw) | 96.7%, 95% | sign-off mutants, release runs on c22 |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `signoff run --release` at `96dca9f`, c22 |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

The RTL was frozen at commit `2aedaa9` (`runs/rtl_freeze.rst`) and has changed twice since, at `874f973` for the ring
reset's clear of the configuration crossing and at `653c93c` and `c297a29` for the core reset's clear of both
crossings' ring ends.

Closed in release 1.6 (`runs/release.rst`, `doc/design_review.rst`, Review of the core reset change to the crossings):

* A core reset alone no longer clears the ring end of any crossing between `ring_clk` edges (R40, R43, R44): a
  synchronizer of the core reset clears it at the third `ring_clk` edge after the fall, the status request and the
  configuration acknowledge pass three flops, and the status handshake and its hold register take only the ring
  reset. The group bench's `core_reset_read` and the top bench's `core_reset` fail on the RTL before the change and
  pass after it, and the own check `make check-crossing-resets` (both crossings alone under 5,436 placed and random
  resets) fails on each release 1.5 crossing. The crossing configuration of both levels takes the core reset into the
  new synchronizer as one, and the entry that took it into the ring ends' reset synchronizers is gone.
* The documents state the status timings after each reset once, in the specification's Resets section, without the
  sentence on mixed bits, and the five sentences on the first `clk` edges after a ring reset's fall agree with the
  rest.
* The group's outline is held at its size at RTL freeze (1512 x 756 um). The crossing changes took its derived height
  a step up, to 771.12 um, and the top over both locked die-area goals, in a build that was stopped for it.
* The top's hold cells (4.20%) are under release 1.3's bar of 4.5% again.
* Two mutants of the group's crossings that survived c22's draw (a launch at every edge, and the status core end
  never reset by the ring reset) are caught by the top bench's `seed_bound` and `ring_reset`.

Open:

* The ring reset pin gates `ring_launch` besides the clear's flop, which relies on the reset reaching that gate no
  later than the reset-to-output and compare delays after it reaches the ring end's flops (R45). A registered launch
  would remove the reliance at one `ring_clk` edge a transfer and was not made.
* No simulation can tell the three-flop request and acknowledge synchronizers from two-flop ones, since the third flop
  matters only where a first flop resolves one edge late in silicon; the slips of one edge that the documents give
  for silicon are stated but not simulated.
* Gates that nothing at the ports shows: the clear's gate on the core copy's load, and the reset pin's term in
  `ring_launch`, which equals the clear's in a simulation without delays. The group's mutant 17 (the configuration
  acknowledge synchronizer's first flop never reset) matters only for a reset shorter than the specified 160 ns.
* The top's setup slack at sign-off is +0.010 ns, from `chan_ready[16]` into `u_group2`, and the adjacent shift
  phases stand 8.340 ns apart against 8 ns.
* The top's clock network (4.76 mW) is over release 1.3's own bar of 4.67 mW, though within the locked limits; the
  cause was not analysed.
* Clock gates on the rarely loaded free-running flip-flops (about 10.4 mW in c16) would need an RTL change.
* The group's clock stage balances on placement estimates (R31), a branch of its tree may group loads on both sides
  of an SRAM (R32), and the top spaces the shift phases on views that count the SRAM's early clock (R34).
* The group's global-route repair runs outside the incremental router, whose usage count underflowed (GRT-0228), on
  routes that miss its new pins (R35).
* The top's tree items left open in release 1.3 were not this release's subject: timing repair clones the east
  column's gate-cluster root, the keep-out region's gate root stands far from the core trunk's root with no repeater,
  the west group pair lags the east pair once routed, and the top's `clk` registers spread over 1.61 to 3.94 ns.
* The clock and global-route stages read the port budgets' reference register before estimating parasitics
  (design review R25), and the top's clock stage balances on placement parasitics before legalization (R23) and
  spaces the phases on mid-point arrivals (R26).
* The keep-out clearance of a moved repeater is taken from the cell's corner, so ``clk_trunk_2`` ends 2.88 um from
  the keep-out rather than 15 um; the keep-out itself is clear.
* `chan_ready` keeps a 0.58 ns hold cell on each input, which costs it the setup that sets the top's worst slack
  (R28).
* The top's trunk keeps the default wire: a double-width rule left the trunk open in the fix stage's incremental route.
* Repeatability rests on six pairs of builds and on reading one step of the placer; the other steps of the tools
  were not read for order dependence.
* The mutant draws leave survivors that the function record answers or that this release lists: at a release the group's 3 (`byte_valid`, never reset), 108 (`frame_ready`, which only the group's own bench reaches) and 17 (a reset shorter than specified) and the top's 8 and 112 (the status acknowledge's second flop and a lane's `staged_last`, both never reset); two more at the top and one in the group were set aside by the sign-off command under its own rules.
* A chain description committed in `views/` is rebuilt by make only when it is older than the final database, so a
  checkout that rewrites it after a build leaves a stale copy; it was traced again for c22 before its sign-off.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,800 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* The two release builds ran side by side on 15 cores with up to 16 pinned threads.
* Older run records and parts of this README name documents by file path.

Closed before (release 1.5, `runs/release.rst`): a ring reset alone no longer clears the configuration crossing's core
end between `clk` edges, the documents give the load of a write and the edges around a ring reset's fall, and the
group passes the post-route pass, whose stronger leaf buffer closed its clock-pin slew.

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
the floorplan and scan target check with its failing case, and the crossings' reset check
(`make check-crossing-resets`) with its two failing cases. `make place` builds both levels through placement,
`make signoff` rebuilds every level and runs the whole sign-off and the project's own checks, `make views` builds
the hand-off views of both levels, `make pictures` draws the layout pictures, `make reset-report` reports the
top's reset trees, `make clock-power` reports each level's clock network power and cells, `make power-report` splits each
level's workload power by report_power group, unit and flip-flop class, and `make clock-picture` draws both levels'
designed core clock trees. `scripts/compare_builds.sh A B` compares two build folders stage by stage, byte for byte.
