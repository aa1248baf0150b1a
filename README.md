# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s) for pairs of 19 bytes or more (a shorter pair takes its beats
plus six cycles, which then sets the input rate), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c29: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

The last release is 1.7 (`runs/release.rst`, Release 1.7). Its layout was measured since with the kit's antenna rules
counting the metal and gates inside the groups and SRAMs and letting a diode or a drain protect a gate only from the
metal that joins it (`make check-antenna`, which makes that deck from the kit's antenna deck at run time): a rebuild
(run x2) has 82 gate polygons over the kit's ratio of 200 at the top, on the first gate behind 40 group inputs and one
SRAM input (design review R49, `runs/antenna.rst`). Its configuration crossing also holds back every write in
back-to-back packets behind the one that meets the reload after a reset, so a set offered at the interface's bound
after such a LENGTH write is cut with the old L (R48, `runs/reload_writes.rst`).

Both are mended since. The configuration crossing's launch waits while its node takes a write (commit `e9fe7cc`), so
the reload leaves with such a write at the write's own N + 2 and no write waits for another transfer; the
specification and the interfaces document give the reload's new edges, and the top bench, the group bench and
`make check-crossing-resets` each fail on release 1.7's crossing and pass on this one. The group places a diode inside
every input port at the floorplan, beside the diodes at every block input and behind every input port of each level.
The flow's ECO stage buffers each driver on a failing path whose routed net goes round a bank, and the post-route pass
sizes up every cell on a path into a group's reset pin and gives no diode a clock repeater.

Build c29 is `make track_group-views track_formatter-views THREADS=8` of those commits from a clean checkout into an
empty folder. Three faults of the new flow code showed in it and were mended in place, each restarting the stage that
it changed (`runs/antenna.rst`, Port diodes and build c29), so c29 is one build, not a repeated one. The record was
renewed from c29 (commit `3716196`), and `make signoff THREADS=8` at that commit on c29 gave SIGNOFF PASS at
`track_group` (29 checks) and at `track_formatter` (30 checks); the lock check is not applicable in a checkout without
the lock folder beside it, and `signoff run --only lock` passes at both levels in this repository. Every own check
passed, `make check-antenna` and `make check-flat-timing` included, so the design is signed off at that commit. No
release was made from c29, and no second build of it was run to compare. Unless a row says otherwise, the figures below
are those of c29.

Build c29 against release 1.7's c24:

| Figure | c24 (release 1.7) | c29 | Bar | Source |
|---|---|---|---|---|
| Top gate polygons over the antenna ratio, joined metal only | 82 (x2) | none | none over the kit's 200 | `make check-antenna` |
| Group setup and hold, every mode, both corners | +0.034, +0.084 ns | +0.043, +0.062 ns | at least 0 | group sign-off |
| Group clock slew at register clock pins, typical | 123.13 ps | 120.45 ps | at most 150 ps | group sign-off clocks |
| Group port registers from their mean, slow | 0.342 ns | 0.377 ns | at most 0.5 ns | group sign-off clocks |
| Group workload power, typical | 25.11 mW | 25.16 mW | at most 26.6 mW | group sign-off power |
| Block workload power at the top, each group at its configured 25.2 mW | 124.99 mW | 125.28 mW | at most 133 mW | top sign-off power |
| Top setup and hold, every mode, both corners | +0.073, +0.044 ns | +0.049, +0.050 ns | at least 0 | top sign-off |
| Flat setup and hold, every mode, both corners | +0.127, +0.044 ns | +0.096, +0.050 ns | at least 0 | `make check-flat-timing` |
| Adjacent shift phases at every scan flop | 8.453 ns slow, 9.306 ns fast | 8.522 ns slow, 9.329 ns fast | at least 8 ns | `make check-phases` |
| Hold cells, group and top | 3.21%, 2.96% | 2.98%, 3.66% | at most 8% | `make check-hold-area` |
| Top clock slew at register clock pins, typical | 94.74 ps | 98.92 ps | at most 150 ps | top sign-off clocks |
| Clock network power of the top's own logic | 4.40 mW | 4.45 mW | release 1.3's, 4.67 mW | `make clock-power` |
| Mean latency of the top's own `clk` registers | 3.265 ns | 3.301 ns | at most 3.5 ns | `make tree-latency` |

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.043 ns | +0.049 ns | sign-off, c29 |
| Hold slack, slow and fast, every mode | at least 0 | +0.062 ns | +0.050 ns | sign-off, c29 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup +0.096 ns (func and capture, slow), +1.162 ns in shift; hold +0.050 ns (fast) | `make check-flat-timing`, c29 |
| Antenna ratio with the metal inside blocks and SRAMs, a diode protecting from the metal that joins it (own check) | the kit's 200 (metal), 20 (vias) | no gate over | no gate over | `make check-antenna`, c29 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.447 ns (slow), 0.318 ns (fast) | `make check-clock-slew`, c29 |
| Clock slew at register clock pins, typical | 150 ps | 120.45 ps | 98.92 ps | sign-off clocks, c29 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.033% VDD, 0.060% VSS (TopMetal1 pins as ideal sources) | 0.782% VDD, 0.801% VSS with each group at 25.2 mW | `make check-ir-workload`, c29 |
| Static IR drop, workload, 1.25 x power, both levels (own check) | 2% | | 1.018% VDD, 1.076% VSS | `make check-ir-workload`, c29 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.186% VDD, 0.205% VSS | 0.667% VDD, 0.736% VSS; both levels 0.853%, 0.941% | `make check-ir-shift`, c29 |
| Group power configured at the top (own check) | at least the group's measured power | 25.159 mW measured | 25.2 mW configured | `make check-group-power`, c29 |
| Hold buffers | under 8% of cell area | 2.98% (736 cells) | 3.66% (591 cells) | `make check-hold-area`, c29 |
| Utilization of the group core | 53% | 53.4% | | sign-off, c29 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c29 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c29 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c24 (unchanged floorplan) |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.522 ns (slow), 9.329 ns (fast) | `make check-phases`, c29 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 2.116 to T1 - 15.605 ns allowed (slow) | `make check-scan-en`, c29 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c29 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no space under 5 um beside a wide line | `make check-tm2`, c29 |
| Scan chains within 10% per level, each ending on a `clk` flop | 10% | 835, 835, 835, 835 | 632, 632, 632, 631 | chain descriptions, c29 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,871 | 7,015 | sign-off size, c29 |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | sign-off, c29 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | sign-off coverage in `make signoff`, c29 |
| Mutants caught (all, control) | 85% and 70% | 93.3%, 100% (`make signoff`'s draw, with the group's own bench; 90.0% and 95.0% by the top bench alone) | 96.7%, 95% | sign-off mutants in `make signoff`, c29 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks; lock not applicable there, passes here) | SIGNOFF PASS (30 checks; lock likewise) | `make signoff` at `3716196`, c29; `signoff run --release` not run |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

The RTL was frozen at commit `2aedaa9` (`runs/rtl_freeze.rst`) and has changed five times since, at `874f973` for
the ring reset's clear of the configuration crossing, at `653c93c` and `c297a29` for the core reset's clear of both
crossings' ring ends, at `5a32083` for the configuration acknowledge's two flops, and at `e9fe7cc` for the launch
that waits while the node takes a write.

Closed since release 1.7 (`runs/antenna.rst`, `runs/reload_writes.rst`, `doc/design_review.rst`, R48 to R50):

* The reload after a reset holds back no write: the launch waits while the node takes a write, and every write, also
  in back-to-back packets behind a reset, is loaded 2 `ring_clk` periods plus 3 to 4 `clk` periods after its edge N
  (R48). The top bench's `core_reset` run checks it after each reset alone with 0 to 12 packets ahead of LENGTH and a
  set offered at the bound, the group bench's `reload_writes` (which replaces `reload_queue`) with seed writes, and
  `make check-crossing-resets` around every reset's end; `make ci` keeps release 1.7's crossing as a failing case.
* `make check-antenna` measures the kit's antenna rules on each level's GDS with the metal and gates inside the groups
  and SRAMs and with a diode or drain counting only from the metal that joins it, and `make ci` runs it on three drawn
  cases (a bare gate and a gate whose diode only Metal3 joins must fail, a gate whose diode Metal1 joins must pass).
  Both levels of c29 pass (R49).
* Every input pin of a group or SRAM, every gate behind a group's output and every gate behind an input port of
  either level has a diode beside it, renewed after each stage that changes the netlist, and each group input port
  has one on the rows inside it from the floorplan on.
* Flat timing of both levels meets setup again (+0.096 ns in func at the slow corner), since the post-route pass sizes
  up every cell on a path into a group's reset pin.
* The top bench reads back each byte of the start value after a write of the other, in both orders (R50).

Closed in release 1.7 (`runs/release.rst`, Release 1.7): one node's configuration transfers keep pace with its ring
packets again (R47), with the pace step of `+test=lengths`, the queued seed step of `+test=seed_bound` and the pace
monitor of `make check-crossing-resets`.

Open:

* The layout of release 1.7, the last release, has the 82 antenna faults above and the writes held back behind the
  reload, and its hand-off views and integration notes are c24's. c29 is signed off but not released, and was built
  once: three faults of the new flow code were mended during it, each restarting the stage that it changed, and no
  second build was run to compare.
* The group's mutant draw in `make signoff` left survivor 7, the launch's term `ring_reset_n && ring_clear_n &&
  pending && (request == acknowledge_synced)` stuck at 1. At the specified clocks it changes no core copy: a load
  comes at most four `clk` periods (30 ns) after its launch, before the next `ring_clk` edge could change the hold
  register, and the request stays at 0 through either reset's clear. A traced copy of the group bench matched the
  design on every run and on sweeps of a ring reset's fall across a seed transfer at `clk` periods of 7.5 and 9.5 ns,
  and differed at 12.5 ns, outside the specification. No test can kill it within the specification, and no proof of
  its equivalence was run.
* The ECO stage's buffer on a net that the router takes round a bank drives the same detour; the placer still counts
  a net across a bank as straight, which put 47 of the pair buffer's cells above bank 1 in c29.
* The ring reset pin gates `ring_launch` besides the clear's flop, which relies on the reset reaching that gate no
  later than the reset-to-output and compare delays after it reaches the ring end's flops (R45). A registered launch
  would remove the reliance at one `ring_clk` edge a transfer and was not made.
* No simulation can tell the three-flop request synchronizers from two-flop ones, since the third flop matters only
  where a first flop resolves one edge late in silicon. The slips of one edge that the documents give for silicon,
  the launch that a cleared acknowledge can start one edge before the clear among them, are stated but not
  simulated.
* Gates that nothing at the ports shows: the clear's gate on the core copy's load, and the reset pin's term in
  `ring_launch`, which equals the clear's in a simulation without delays.
* The group's setup slack at sign-off is thin: +0.043 ns in c29 (+0.022 ns in c27, +0.034 ns in c24), each time from
  a `chan_ready` input into its lane's data FIFO count through the input's 4 ns budget (`chan_ready[7]` in c29's
  final stage report).
* The top's core tree carries 32 cells only for delay in c29 (33 in all, up to 3 in series; 30 in c27, 29 in c24),
  over the target of 27 that the group power record set; the cause was not analysed.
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
  checkout that rewrites it after a build leaves a stale copy; c29's make traced both from the final databases, and
  those copies were committed before the sign-off of c29.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,800 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* Build c29 ran with 8 pinned threads on 15 cores, beside testbench simulations of up to 4 threads each.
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
