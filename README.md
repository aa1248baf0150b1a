# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c12: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

This is release 1.2 (`runs/release.rst`). Its builds are c12 and c13, two runs of `make signoff THREADS=8` of commit
`2fd848d`, each from a clean checkout into an empty build folder of its own, run side by side. Every stage output of
the two builds, from the synthesized netlists to the GDS, the SPEF and the views, is byte-identical, and both gave
SIGNOFF PASS at `track_group` (30 checks) and `track_formatter` (31 checks) with every own check passing and make
status 0. The record they were judged against, `runs/signoff.csv`, holds the figures of c10 (commits `28db47d` and
`2b3c179`), the first build of this release, which c12 matches within the record's 2%. From c12's checkout on its
build, `signoff run --release` gave SIGNOFF PASS at both levels. The design is signed off. The RTL is frozen at
commit `2aedaa9`. Unless a row says otherwise, the figures below are those of c12.

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.098 ns | +0.064 ns | signoff release, c12 |
| Hold slack, slow and fast, every mode | at least 0 | +0.051 ns | +0.051 ns | signoff release, c12 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup +0.044 ns (func and capture, slow), hold +0.051 ns (func, capture and shift, fast); every mode met | `make check-flat-timing`, c12 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.695 ns (slow), 0.293 ns (fast) | `make check-clock-slew`, c12 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.041% VDD, 0.046% VSS (TopMetal1 pins as ideal sources) | 0.917% VDD, 0.936% VSS with each group at 30.0 mW | signoff release, c12 |
| Static IR drop, workload, 1.25 x power, both levels (own check) | 2% | | 1.198% VDD, 1.228% VSS | `make check-ir-workload`, c12 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.257% VDD, 0.303% VSS | 0.916% VDD, 0.669% VSS; both levels 1.173%, 0.973% | `make check-ir-shift`, c12 |
| Group power configured at the top (own check) | at least the group's measured power | 29.62 mW measured | 30.0 mW configured | `make check-group-power`, c12 |
| Hold buffers | under 8% of cell area | 2.93% (748 cells) | 6.26% (1,080 cells) | `make check-hold-area`, c12 |
| Utilization of the group core | 53% | 54.4% | | signoff release, c12 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c12 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c12 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c12 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.521 ns (slow), 9.376 ns (fast) | `make check-phases`, c12 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 2.82 to T1 - 17.06 ns allowed (slow) | `make check-scan-en`, c12 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c12 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, c12 |
| Scan chains within 10% per level, each ending on a `clk` flop | 10% | 4 x 834 | 631, 631, 631, 630 | chain descriptions, c12 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,674 | 7,002 | signoff size |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | signoff release, c12 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | signoff coverage, release runs |
| Mutants caught (all, control) | 85% and 70% | 93.3%, 95% | 96.7%, 95% | signoff mutants, release runs |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `signoff run --release`, c12 at `2fd848d` |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

RTL freeze is declared at commit `2aedaa9` (`runs/rtl_freeze.rst`): no RTL file has changed since.

Closed in release 1.2 (`runs/release.rst`, `runs/closure.rst`, `doc/design_review.rst`, Review of release 1.1):

* Two clean builds of one commit repeat each other byte for byte at both levels (c10 and c11 of `49f2f6c`, c12 and
  c13 of `2fd848d`). The one step found to differ between earlier builds, the detailed placer's `optimize_mirroring`,
  takes its candidates in an order of net addresses; the flow now mirrors cells by its own pass, in an order of net
  lengths and names, with the same gain in wire length.
* Every scan chain ends on a `clk` flop in every build. The scan step stitches the `ring_clk` flops ahead of the
  `clk` flops and stops where a chain would end otherwise, so the top's crossing configuration holds for any
  placement.
* The groups' clock pins carry the 0.2 ns setup uncertainty in every stage of the top's flow.
* The stage stamps hash their inputs' contents and paths in the project, so a make given the build folder by
  another path finds every stage up to date.
* Each reset bypass multiplexer at the top drives a designed tree (mux2_2, buf_16 root, buf_8 branches, buf_4
  leaves). The core reset's slow slew fell from 1.25 to 0.49 ns and its recovery slack rose from +0.46 to +4.14 ns
  (`make reset-report`).
* `make signoff` holds the top's configured group power to at least the group's measured power and adds the
  workload IR drop of both levels at 1.25 times the power. The group's second mutant draw, its bench check and its
  gatesim were run on the final bench (`runs/function_checks.rst`, m8), and the integration notes take their
  figures from the release build.
* The post-route pass gives any register clock pin still over the fix stage's threshold a buffer of its own (c10's
  top failed the sign-off's clocks check on three such pins).

Closed before (release 1.1 and earlier): flat timing of both levels in every mode at both corners, clock-path slew
limits and the post-route pass, the `scan_en` window, the phase delay, the exception accounting (`make exceptions`),
the hand-off views (`make views`), the tree latency report, the answered mutant survivors and the interface document.
`signoff/pending` is empty.

Open:

* The top's core tree is about 4.4 ns deep at the slow corner, reached through buf_16 delay buffers, and clock power
  is a large share of the top's own power (design review R15, not part of this release).
* Repeatability rests on two pairs of builds and on reading one step of the placer; the other steps of the tools
  were not read for order dependence.
* The top's hold cells rose to 6.26% of its cell area (4.47% in release 1.1), mostly on the column registers behind
  the SRAMs; the cause was not looked into.
* The `clk` port's first buffer input reads 0.695 ns of slew at the slow corner against the 0.75 ns limit.
* The group's mutant 8 survives the second draw and is argued, not proved, equivalent; the top's mutant 13 (a
  test-mode multiplexer input) is not caught by any functional run.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,700 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.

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
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. Only a signoff result of SIGNOFF PASS counts as signed off.

## Use

The test command is

    make ci

which runs the model's own tests, the sign-off command's lock, design, bench and mutant checks at both levels, the
group's flow through global placement with every constraint check as an error, `signoff run --early` at both levels,
and the floorplan and scan target check with its failing case. `make place` builds both levels through placement,
`make signoff` rebuilds every level and runs the whole sign-off and the project's own checks, `make views` builds
the hand-off views of both levels, `make pictures` draws the layout pictures and `make reset-report` reports the
top's reset trees. `scripts/compare_builds.sh A B` compares two build folders stage by stage, byte for byte.
