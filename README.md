# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s) for pairs of 19 bytes or more (a shorter pair takes its beats
plus six cycles, which then sets the input rate), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c24: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

The last release is 1.7 (`runs/release.rst`, Release 1.7). Its layout was measured since with the kit's antenna rules
counting the metal and gates inside the groups and SRAMs and letting a diode or a drain protect a gate only from the
metal that joins it (`make check-antenna`, which makes that deck from the kit's antenna deck at run time). A rebuild of
release 1.7 (run x2, final figures as c24's) has 82 gate polygons over the kit's ratio of 200 at the top, up to 3043.9
on Metal4 behind `frame_length[1]` of `u_group0`, on the first gate behind 40 group inputs and one set buffer SRAM
input (design review R49, `runs/antenna.rst`). The sign-off command's antenna check (`check_antennas` on the routed wires) passes it; the kit's own deck was not
run on it.

Commit `3d357de` places a diode beside every input pin of a group or SRAM, every gate behind a group's output and every
gate behind an input port of each level, and renews them after every stage that changes the netlist. Builds c26 and
c27 are `make track_group-views track_formatter-views THREADS=8` of that commit from clean checkouts into empty
folders, side by side, and are byte-identical (`scripts/compare_builds.sh`). The record was renewed from c26 (commit
`4c6bf85`), and `make signoff THREADS=8` at `4c6bf85` on c27 gave SIGNOFF PASS at `track_group` (30 checks) and at
`track_formatter` (31 checks). In that run `make check-antenna` could not write its report, since klayout takes a
relative report path from the layout's folder; commit `1c1053b` passes it absolute paths, and the check was then run
alone on c27's GDS. Two own checks fail:

* `make check-antenna`: the group passes, and the top keeps six gate polygons on three gates behind group inputs,
  `frame_wrap[2]` of `u_group3` (2995.6 on Metal4), `frame_wrap[1]` of `u_group0` (2868.4 on Metal3) and
  `scan_in[1]` of `u_group0` (240.2 on Metal4), whose diodes the legalizer placed 25 to 47 um from the gates in the
  group and 60 to 256 um from the pins at the top.
* `make check-flat-timing`: setup misses by 0.125 ns in func at the slow corner, on the recovery path from group 0's
  core reset bypass flop through a sg13g2_buf_2 and group 1's bypass multiplexer into group 1 (c24 met +0.127 ns).

Both stand in `signoff/pending`, so the design is not signed off, and no release was made. The top bench now also
reads back each byte of the start value after a write of the other, in both orders (R50), which a START_LOW write
that also cleared bit 8 of the start value had passed. Unless a row says otherwise, the figures below are those of
c27, and those of c26 are the same.

Build c27 against release 1.7's c24:

| Figure | c24 (release 1.7) | c27 | Bar | Source |
|---|---|---|---|---|
| Top gate polygons over the antenna ratio, joined metal only | 82 (x2) | 6 | none over the kit's 200 | `make check-antenna` |
| Group setup and hold, every mode, both corners | +0.034, +0.084 ns | +0.022, +0.066 ns | at least 0 | group sign-off |
| Group clock slew at register clock pins, typical | 123.13 ps | 123.82 ps | at most 150 ps | group sign-off clocks |
| Group port registers from their mean, slow | 0.342 ns | 0.346 ns | at most 0.5 ns | group sign-off clocks |
| Group workload power, typical | 25.11 mW | 25.09 mW | at most 26.6 mW | group sign-off power |
| Block workload power at the top, each group at its configured 25.2 mW | 124.99 mW | 125.33 mW | at most 133 mW | top sign-off power |
| Top setup and hold, every mode, both corners | +0.073, +0.044 ns | +0.046, +0.029 ns | at least 0 | top sign-off |
| Flat setup and hold, every mode, both corners | +0.127, +0.044 ns | -0.125, +0.066 ns | at least 0 | `make check-flat-timing` |
| Adjacent shift phases at every scan flop | 8.453 ns slow, 9.306 ns fast | 8.326 ns slow, 9.230 ns fast | at least 8 ns | `make check-phases` |
| Hold cells, group and top | 3.21%, 2.96% | 2.94%, 3.88% | at most 8% | `make check-hold-area` |
| Top clock slew at register clock pins, typical | 94.74 ps | 101.28 ps | at most 150 ps | top sign-off clocks |
| Clock network power of the top's own logic | 4.40 mW | 4.56 mW | release 1.3's, 4.67 mW | `make clock-power` |
| Mean latency of the top's own `clk` registers | 3.265 ns | 3.364 ns | at most 3.5 ns | `make tree-latency` |

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.022 ns | +0.046 ns | sign-off, c27 |
| Hold slack, slow and fast, every mode | at least 0 | +0.066 ns | +0.029 ns | sign-off, c27 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup -0.125 ns (func, slow; capture +0.125 ns), +1.190 ns in shift; hold +0.066 ns (fast); missed | `make check-flat-timing`, c27 |
| Antenna ratio with the metal inside blocks and SRAMs, a diode protecting from the metal that joins it (own check) | the kit's 200 (metal), 20 (vias) | no gate over | 6 gate polygons over, up to 2995.6; missed | `make check-antenna`, c26 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.541 ns (slow), 0.335 ns (fast) | `make check-clock-slew`, c27 |
| Clock slew at register clock pins, typical | 150 ps | 123.82 ps | 101.28 ps | sign-off clocks, c27 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.037% VDD, 0.056% VSS (TopMetal1 pins as ideal sources) | 0.785% VDD, 0.803% VSS with each group at 25.2 mW | `make check-ir-workload`, c27 |
| Static IR drop, workload, 1.25 x power, both levels (own check) | 2% | | 1.026% VDD, 1.074% VSS | `make check-ir-workload`, c27 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.181% VDD, 0.274% VSS | 0.656% VDD, 0.761% VSS; both levels 0.837%, 1.035% | `make check-ir-shift`, c27 |
| Group power configured at the top (own check) | at least the group's measured power | 25.091 mW measured | 25.2 mW configured | `make check-group-power`, c27 |
| Hold buffers | under 8% of cell area | 2.94% (724 cells) | 3.88% (625 cells) | `make check-hold-area`, c27 |
| Utilization of the group core | 53% | 53.2% | | sign-off, c27 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c27 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c27 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c24 (unchanged floorplan) |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.326 ns (slow), 9.230 ns (fast) | `make check-phases`, c27 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 1.706 to T1 - 15.389 ns allowed (slow) | `make check-scan-en`, c27 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c27 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no space under 5 um beside a wide line | `make check-tm2`, c27 |
| Scan chains within 10% per level, each ending on a `clk` flop | 10% | 835, 835, 835, 835 | 632, 632, 632, 631 | chain descriptions, c26 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,769 | 7,036 | sign-off size, c27 |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | sign-off, c27 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | sign-off coverage in `make signoff`, c27 |
| Mutants caught (all, control) | 85% and 70% | 96.7%, 100% (`make signoff`'s draw, with the group's own bench) | 96.7%, 95% | sign-off mutants in `make signoff`, c27 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `make signoff` at `4c6bf85`, c27; `signoff run --release` not run |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

The RTL was frozen at commit `2aedaa9` (`runs/rtl_freeze.rst`) and has changed three times since, at `874f973` for
the ring reset's clear of the configuration crossing, at `653c93c` and `c297a29` for the core reset's clear of both
crossings' ring ends, and at `5a32083` for the configuration acknowledge's two flops.

Closed since release 1.7 (`runs/antenna.rst`, `doc/design_review.rst`, Review of the antenna measure and of the start
register's test):

* `make check-antenna` measures the kit's antenna rules on each level's GDS with the metal and gates inside the groups
  and SRAMs and with a diode or drain counting only from the metal that joins it, and `make ci` runs it on three drawn
  cases (a bare gate and a gate whose diode only Metal3 joins must fail, a gate whose diode Metal1 joins must pass).
* Every input pin of a group or SRAM, every gate behind a group's output and every gate behind an input port of
  either level has a diode beside it, renewed after each stage that changes the netlist; 76 of the 82 gate polygons
  that release 1.7 had over the ratio pass in c26.
* The top bench reads back each byte of the start value after a write of the other, in both orders (R50).

Closed in release 1.7 (`runs/release.rst`, Release 1.7): one node's configuration transfers keep pace with its ring
packets again (R47), with the pace step of `+test=lengths`, the queued seed step of `+test=seed_bound` and the pace
monitor of `make check-crossing-resets`; the group's mutant 6 is caught by `+test=reload_queue`.

Open:

* `make check-antenna` fails on the top of c26: the gates behind `frame_wrap[2]` of `u_group3` (2995.6 on Metal4),
  `frame_wrap[1]` of `u_group0` (2868.4 on Metal3) and `scan_in[1]` of `u_group0` (240.2 on Metal4) keep their
  diodes 25 to 47 um away in the group, where hold cells fill the rows near the spine pins, and the top's diodes at
  those pins stand 60 to 256 um away; the router joins them above the top's long wire (R49, `signoff/pending`).
  Holding each diode against its gate while the placement is legalized, or a buffer at the top beside a group input
  on a long net, was not built.
* `make check-flat-timing` misses setup by 0.125 ns in func at the slow corner on the recovery path from group 0's
  core reset bypass flop through a sg13g2_buf_2 and group 1's bypass multiplexer (sg13g2_mux2_1, 1.03 ns of slew)
  into group 1's reset tree (`signoff/pending`). The post-route pass takes only the buffers between a reset port and
  a group pin to sg13g2_buf_8, and this buffer lies on the bypass flop's path alone. The change of placement that the
  diodes brought set it up; c24 met +0.127 ns.
* The layout of release 1.7, the last one signed off, has the 82 antenna faults above, and its hand-off views and
  integration notes are c24's.
* The ring reset pin gates `ring_launch` besides the clear's flop, which relies on the reset reaching that gate no
  later than the reset-to-output and compare delays after it reaches the ring end's flops (R45). A registered launch
  would remove the reliance at one `ring_clk` edge a transfer and was not made.
* The reload after a reset is a transfer like any other, so a write that meets it waits for its acknowledge (R48).
  After a core reset, a write whose edge N is the second or third `ring_clk` edge after the release is loaded one or
  two periods late, and after a ring reset the top's first handled packet is loaded one period late, so a LENGTH
  written there and a set offered at the interface's bound would take the old L. The documents state the extra
  periods. The group's case is simulated (`+test=reload_queue`), the top's after a ring reset is not. Launching the
  reload two edges earlier would move the documented edges after a ring reset and was not done.
* No simulation can tell the three-flop request synchronizers from two-flop ones, since the third flop matters only
  where a first flop resolves one edge late in silicon. The slips of one edge that the documents give for silicon,
  the launch that a cleared acknowledge can start one edge before the clear among them, are stated but not
  simulated.
* Gates that nothing at the ports shows: the clear's gate on the core copy's load, and the reset pin's term in
  `ring_launch`, which equals the clear's in a simulation without delays.
* The group's setup slack at sign-off is +0.022 ns in c27 (+0.034 ns in c24, from `chan_ready[1]` into lane 1's data
  FIFO count through the input's 4 ns budget, +0.077 ns in c22). c27's worst path and the cause of the change were
  not read.
* The top's core tree carries 30 cells only for delay in c27 (31 in all, up to 3 in series; 29 in c24), over the
  target of 27 that the group power record set; the cause was not analysed.
* The top's slow timing view for the chip gives a falling `clk` clock-tree path of 1.515 ns against 3.523 ns rising
  (c22's fall read 3.79 ns); the integration notes use the rising figures, and the cause was not read.
* `make check-hold-area` counts every delay cell as a hold cell, the top's clock balance cells among them, so its
  figure is an upper bound.
* Clock gates on the rarely loaded free-running flip-flops (about 10.4 mW in c16) would need an RTL change.
* The group's clock stage balances on placement estimates (R31), a branch of its tree may group loads on both sides
  of an SRAM (R32), and the top spaces the shift phases on views that count the SRAM's early clock (R34).
* The group's global-route repair runs outside the incremental router, whose usage count underflowed (GRT-0228), on
  routes that miss its new pins (R35).
* The top's tree items left open in release 1.3 were not this release's subject: timing repair cloned the east
  column's gate-cluster root (c24 has no clone), the keep-out region's gate root stands far from the core trunk's root
  with no repeater, the west group pair lags the east pair once routed, and the top's `clk` registers spread over
  1.52 to 3.61 ns in c24.
* The clock and global-route stages read the port budgets' reference register before estimating parasitics
  (design review R25), and the top's clock stage balances on placement parasitics before legalization (R23) and
  spaces the phases on mid-point arrivals (R26).
* The keep-out clearance of a moved repeater is taken from the cell's corner, so ``clk_trunk_2`` ends 2.88 um from
  the keep-out rather than 15 um; the keep-out itself is clear.
* `chan_ready` keeps a 0.58 ns hold cell on each input of the top (R28), which set the top's worst slack in c22.
  In c24 the top's worst setup path is `cw_valid` to `cw_ready` (+0.073 ns).
* The top's trunk keeps the default wire: a double-width rule left the trunk open in the fix stage's incremental route.
* Repeatability rests on six pairs of builds and on reading one step of the placer; the other steps of the tools
  were not read for order dependence.
* The mutant draws leave survivors that the function record answers or that this release lists: at a release the group's 3 (`byte_valid`, never reset), 6 (`ring_launch` stuck at 1) and 108 (`frame_ready`), the last two caught only by the group's own bench, and the top's 8 and 112 (the status acknowledge's second flop and a lane's `staged_last`, both never reset); two more at the top and one in the group were set aside by the sign-off command under its own rules.
* A chain description committed in `views/` is rebuilt by make only when it is older than the final database, so a
  checkout that rewrites it after a build leaves a stale copy; c26's make traced it from the final databases, and
  that copy was committed before the sign-off of c27.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,800 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* Builds c26 and c27 ran side by side on 15 cores with up to 16 pinned threads.
* Older run records and parts of this README name documents by file path.

Closed before (release 1.6, `runs/release.rst`): a core reset alone no longer clears the ring end of any crossing
between `ring_clk` edges (R40, R43 to R46), the status timings after each reset are stated once, and the group's
outline is held at its size at RTL freeze.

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
survivors and the interface document.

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
the floorplan and scan target check with its failing case, the crossings' reset check
(`make check-crossing-resets`) with its three failing cases, and the antenna check (`make check-antenna`) on its three
drawn cases. `make place` builds both levels through placement,
`make signoff` rebuilds every level and runs the whole sign-off and the project's own checks, `make views` builds
the hand-off views of both levels, `make pictures` draws the layout pictures, `make reset-report` reports the
top's reset trees, `make clock-power` reports each level's clock network power and cells, `make power-report` splits each
level's workload power by report_power group, unit and flip-flop class, and `make clock-picture` draws both levels'
designed core clock trees. `scripts/compare_builds.sh A B` compares two build folders stage by stage, byte for byte.
