# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c14: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

Release 1.4, whose subject is the group's power (`runs/group_power.rst`), is built in trials but not yet released.
From commit `aa412a1` the group's clock is a designed distribution built to its sinks (specification, Group clock
distribution), and the top's configured group power follows the group's new figure (25.1 mW). Trial p7, whose flow
is that commit's, built the group from release 1.3's placement and signed it off: every check passed but `record`,
whose figures are release 1.3's. Trial p7t rebuilt the top on p7's views; its sign-off passed every check that it finished but LVS, which found no passing sign-off of the group on the same build (the group's was run from another checkout), and its DRC had not ended when this was written. The two release builds of one commit and
`signoff run --release` have not been run for release 1.4, so the signed-off design is still release 1.3, below.

| Figure | c14 (release 1.3) | p7 / p7t (trial) | Target | Source |
|---|---|---|---|---|
| Group workload power, typical | 29.62 mW | 25.06 mW | at most 26.6 mW | group sign-off, p7 |
| Group clock network power, workload, typical | 9.45 mW | 5.17 mW (-45%) | at most 6.6 mW | `make clock-power`, p7 |
| Group setup and hold, every mode, both corners | +0.098, +0.051 ns | +0.025, +0.064 ns | at least 0 | group sign-off, p7 |
| Group hold cells | 2.93% | 3.02% | at most 3.5% | `make check-hold-area`, p7 |
| Top's configured group power | 30.0 mW | 25.1 mW | the group's figure rounded up | `signoff/track_formatter.toml` |
| Block workload power at the top, each group at its configured figure | 144.56 mW | about 124.6 mW (the top's own 24.25 mW by `make power-report` plus 4 x 25.1 mW; the sign-off's figure not read) | at most 133 mW | `make power-report`, p7t |
| Top setup and hold | +0.065, +0.059 ns (sign-off) | +0.041, +0.053 ns (the flow's final report; the sign-off's slack check passed, its figures not read) | at least 0 | p7t |
| Flat setup and hold, every mode, both corners | +0.109, +0.051 ns | +0.106, +0.053 ns (worst setup `cw_valid` into `cw_ready`; `chan_ready` +0.112 ns) | at least 0 | `make check-flat-timing`, p7t |
| Adjacent shift phases at every scan flop | 8.516 ns, 9.357 ns fast | 8.358 ns, 9.300 ns fast | at least 8 ns | `make check-phases`, p7t |
| Top's register latency, top clock power, core-tree delay cells, hold cells | 3.170 ns, 4.67 mW, 21, 3.80% | 3.156 ns, 4.61 mW, 21, 3.96% | 3.5 ns, release 1.3's, 27, 4.5% | `make tree-latency`, `make clock-power`, `make check-hold-area`, p7t |
| Shift IR at 1.25 times the power, both levels | 1.169%, 0.978% | 1.054%, 0.954% | 2% | `make check-ir-shift`, p7t |

This is release 1.3 (`runs/release.rst`), whose subject is the top's core clock distribution
(`runs/top_clock_tree.rst`). Its builds are c14 and c15, two runs of `make signoff THREADS=8`, each from a clean
checkout into an empty build folder of its own, run side by side. Both started at commit `f5f2533`; during the top's
ECO stage, before any stage that reads the changed file, both checkouts were moved to commit `891ead0`, which changes
only the top's post-route pass, and before their sign-off to `8f2a1a5`, which renews the sign-off's record. Every
stage therefore ran once, from an empty folder, with the flow of `891ead0`. Every stage output of the two builds, from
the synthesized netlists to the GDS, the SPEF and the views, is byte-identical (`scripts/compare_builds.sh`), the
group's also to release 1.2's c12, and both gave SIGNOFF PASS at `track_group` (30 checks) and `track_formatter`
(31 checks) with every own check passing and make status 0. From c14's checkout on its build, `signoff run
--release` gave SIGNOFF PASS at both levels. The design is signed off. The RTL is frozen at commit `2aedaa9`. Unless
a row says otherwise, the figures below are those of c14.

The designed clock distribution at the top, against release 1.2's tree builder (c12):

| Figure (top, slow corner unless stated) | c12 | c14 | Target | Source |
|---|---|---|---|---|
| Clock network power of the top's own logic, workload, typical | 6.98 mW | 4.67 mW (-33%) | at least 20% lower | `make clock-power` |
| Mean latency of the top's own `clk` registers from the port | 4.380 ns | 3.170 ns | at most 3.5 ns | `make tree-latency` |
| Cells that the core tree carries only for delay | 82 (111 in all), up to 19 in series | 21 (22 in all), up to 3 in series | at most 27, no more than three in series | `make clock-power` |
| Slew on the `clk` port's net | 0.695 ns | 0.073 ns | at most 0.30 ns | timing query at `clk_entry/A`, c14 final database |
| Hold cells of the top | 6.26% (1,080) | 3.80% (613) | at most 4.5%, cause of the rise found | `make check-hold-area`; cause in `runs/top_clock_tree.rst` |
| Adjacent shift phases at every scan flop | 8.521 ns, 9.376 ns fast | 8.516 ns, 9.357 ns fast | at least 8 ns at both corners | `make check-phases` |
| Flat setup and hold, every mode, both corners | +0.044, +0.051 ns | +0.109, +0.051 ns | at least 0, worst path named | `make check-flat-timing` |

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.098 ns | +0.065 ns | signoff release, c14 |
| Hold slack, slow and fast, every mode | at least 0 | +0.051 ns | +0.059 ns | signoff release, c14 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup +0.109 ns (func and capture, slow: `cw_valid` into `cw_ready`, the port's reference register at 3.303 ns and the capturing one at 2.962 ns), hold +0.051 ns (every mode, fast); every mode met | `make check-flat-timing`, c14 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.468 ns (slow), 0.273 ns (fast) | `make check-clock-slew`, c14 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.041% VDD, 0.046% VSS (TopMetal1 pins as ideal sources) | 0.901% VDD, 0.918% VSS with each group at 30.0 mW | signoff release, c14 |
| Static IR drop, workload, 1.25 x power, both levels (own check) | 2% | | 1.178% VDD, 1.205% VSS | `make check-ir-workload`, c14 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.257% VDD, 0.303% VSS | 0.911% VDD, 0.675% VSS; both levels 1.169%, 0.978% | `make check-ir-shift`, c14 |
| Group power configured at the top (own check) | at least the group's measured power | 29.62 mW measured | 30.0 mW configured | `make check-group-power`, c14 |
| Hold buffers | under 8% of cell area | 2.93% (748 cells) | 3.80% (613 cells) | `make check-hold-area`, c14 |
| Utilization of the group core | 53% | 54.4% | | signoff release, c14 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c14 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c14 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c14 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.516 ns (slow), 9.357 ns (fast) | `make check-phases`, c14 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 1.64 to T1 - 17.07 ns allowed (slow) | `make check-scan-en`, c14 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c14 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, c14 |
| Scan chains within 10% per level, each ending on a `clk` flop | 10% | 4 x 834 | 631, 631, 631, 630 | chain descriptions, c14 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,674 | 7,002 | signoff size |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | signoff release, c14 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | signoff coverage, release runs |
| Mutants caught (all, control) | 85% and 70% | 93.3%, 95% | 96.7%, 95% | signoff mutants, release runs |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `signoff run --release`, c14 at `8f2a1a5` |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

RTL freeze is declared at commit `2aedaa9` (`runs/rtl_freeze.rst`): no RTL file has changed since, and release 1.4
changes none.

Release 1.4, done in trials (`runs/group_power.rst`, `doc/design_review.rst`, Review of the release 1.4 group clock
plan):

* `make power-report` splits each level's workload power by report_power group, by unit and by flip-flop class,
  fails on a missing input or an unparsed line, and is seen to fail on a workload that names no flip-flop.
* The group's clock is built to its sinks (specification, Group clock distribution, and the plan under Power), and in
  trial p7 its clock network fell from 9.45 to 5.17 mW and the group from 29.62 to 25.06 mW, with every target of the
  issue's table met in p7 and p7t.

Open for release 1.4:

* The two release builds of one commit, their comparison and `signoff run --release` have not been run, so release
  1.4 is not signed off; p7 and p7t are trials of commit `aa412a1`'s flow started from release 1.3's placement of the
  group.
* The clock stage balances the group on placement estimates, which read the long clock nets slower than routing
  makes them (R31); a fitted clock wire was tried and dropped. The margins left in p7 are thin: clock-pin slew
  149.86 ps against 150 ps, port skew 0.447 ns against 0.5 ns, setup +0.025 ns.
* A branch of the group's tree may group loads on both sides of an SRAM (R32), and the top spaces the shift phases on
  views that count the SRAM's early clock (R34).
* p7t's top sign-off: LVS not judged for want of the group's sign-off on the same build, DRC not finished, slack and
  power figures not read (the checks passed).
* The integration notes still carry release 1.3's figures; the release build renews them. The sign-off's record
  (`runs/signoff.csv`) holds the figures of trials p7 (group) and p7t (top, `--only routing,slack,exceptions,power,placement
  --record`), against which the release builds' record check compares, and is renewed from the release build.
* The group's global-route repair runs outside the incremental router, whose usage count underflowed (GRT-0228), on
  routes that miss its new pins (R35).
* Clock gates on the rarely loaded free-running flip-flops (10.4 mW of clock-driven power in the data FIFO words,
  byte FIFO entries and the group's registers) would need an RTL change and are left for a later release.

Closed in release 1.3 (`runs/top_clock_tree.rst`, `runs/release.rst`, `doc/design_review.rst`, Review of release 1.2
and Review of the release 1.3 clock plan):

* The top's core clock is a designed distribution (specification, Top clock distribution): an entry buffer at the
  `clk` pin, a repeated trunk along the band's centre line to a branch between matched taps for the mirrored group
  pins, the core switch at the die's middle, and clusters of the top's registers and clock gates by region, below
  which alone the tree builder builds. Clock power fell by a third, the registers' latency from 4.38 to 3.17 ns, and
  the core tree's delay cells from 82 to 21. The tree builder's delay buffers, up to 19 in series, are gone.
* The rise of the hold cells in release 1.2 is explained: the tree builder re-balanced the top's clock gates with
  delay buffers on some branches and not others, and zero-logic transfers between those branches gained skew. With
  gates and registers in clusters of their own the top needs 613 hold cells (3.80%).
* The `clk` port drives only the entry buffer (0.073 ns of slew).
* The SRAMs' clock is placed by the bounds that the SRAM model gives, and the clock stage prints every SRAM's margin
  at both corners.
* Flat setup rose to +0.109 ns, and the record names the worst flat path with its clock latencies.
* The post-route pass repairs hold on extracted wires when it adds clock repeaters.

Closed before (release 1.2 and earlier): repeatable builds (two pairs of byte-identical clean builds, and this
release's pair), chain ends by query, the groups' clock-pin uncertainty, content stamps, designed reset trees, the
group-power and workload-IR checks, flat timing of both levels in every mode at both corners, clock-path slew limits,
the `scan_en` window, the phase delay, the exception accounting (`make exceptions`), the hand-off views
(`make views`), the tree latency report, the answered mutant survivors and the interface document.
`signoff/pending` is empty.

Open:

* The clock and global-route stages read the port budgets' reference register before estimating parasitics
  (design review R25), and the clock stage balances on placement parasitics before legalization (R23) and spaces
  the phases on mid-point arrivals (R26). Each is within the margins that the release build shows.
* The top's register arrivals still spread over 1.53 to 3.80 ns at the slow corner (flat), within clusters and across
  the gated trees; hold cells take up what the clusters leave.
* The tools move parts of the designed tree after the clock stage has placed them: clock gates and cluster roots
  end away from the positions that the clusters were formed on (the keep-out region's gate root stands about 640 um
  from its core-trunk driver with no repeater), timing repair cloned one cluster root, whose clone reaches the
  codeword input's edge gate through two buffers of repair and so past the cluster's balance cells, and the routed
  west group pair sits about 0.2 ns behind the east pair where the clock stage had them within 0.013 ns.
* The keep-out clearance of a moved repeater is taken from the cell's corner, so ``clk_trunk_2`` ends 2.88 um from
  the keep-out rather than 15 um; the keep-out itself is clear.
* `chan_ready` keeps a 0.58 ns hold cell on each input, which costs it setup (R28; +0.166 ns flat).
* The trunk keeps the default wire: a double-width rule left the trunk open in the fix stage's incremental route.
* Repeatability rests on three pairs of builds and on reading one step of the placer; the other steps of the tools
  were not read for order dependence.
* The group's mutant 8 survives the second draw and is argued, not proved, equivalent; the top's mutant 13 (a
  test-mode multiplexer input) is not caught by any functional run.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,700 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* The two release builds ran side by side on 15 cores with up to 16 pinned threads, and moved between commits during
  the run as stated above.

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
