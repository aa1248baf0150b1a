# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run c8: the four groups (blue), the twelve SRAMs (orange), the band between the groups and the keep-out (red); cells shown faintly, supply grid left out](runs/track_formatter.png)

## Results

This is release 1.1 (`runs/release.rst`). Its build is run c8, `make signoff` of commit `0d781e2` from a clean
checkout into an empty build folder, resumed once at commit `18bdf39` after its make process was stopped during the
top's detailed routing (the routing process itself ran to its end, and the later commits change no input of the
build). Its first sign-off failed only the record, which still held c6's figures, and at the top a crossing entry
that the new scan chains no longer use; both were renewed in `66d778f`. From a checkout of `66d778f` on build c8,
`signoff run --release` gave SIGNOFF PASS at `track_group` (30 checks) and at `track_formatter` (31 checks, lock,
record and levels included), and every own check of the project passes on c8, flat timing of both levels included.
Run c9, `make signoff` of `66d778f` from a clean checkout into an empty build folder without a stop, rebuilt both
levels byte-identical to c8 and gave SIGNOFF PASS at both levels with every own check passing. The design is signed
off. The RTL is frozen at commit `2aedaa9`. Release 1.0 (commit `d503233`, build c6) missed
flat setup by 0.029 ns.

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.102 ns | +0.049 ns | signoff release, c8 |
| Hold slack, slow and fast, every mode | at least 0 | +0.045 ns | +0.052 ns | signoff release, c8 |
| Setup and hold of both levels flat (own check) | at least 0 | | setup +0.118 ns (func and capture, slow), hold +0.050 ns (shift, fast); every mode met | `make check-flat-timing`, c8 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.624 ns (slow), 0.283 ns (fast) | `make check-clock-slew`, c8 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.036% VDD, 0.045% VSS (TopMetal1 pins as ideal sources) | 0.907% VDD, 0.925% VSS with each group at 29.7 mW | signoff release, c8 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.259% VDD, 0.303% VSS | 0.808% VDD, 0.660% VSS; both levels 1.066%, 0.963% | `make check-ir-shift`, c8 |
| Hold buffers | under 8% of cell area | 2.84% (722 cells) | 4.47% (751 cells) | `make check-hold-area`, c8 |
| Utilization of the group core | 53% | 54.3% | | signoff release, c8 |
| Channels between groups | under 40 um | | 36 um | floorplan check, c8 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, c8 |
| Supply taps on TopMetal2 | three a rail on each of north and south | | 6 a rail, each reachable across the die edge | floorplan, c8 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.751 ns (slow), 9.441 ns (fast) | `make check-phases`, c8 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 2.49 to T1 - 19.97 ns allowed (slow) | `make check-scan-en`, c8 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, c8 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, c8 |
| Scan chains within 10% per level | 10% | 4 x 834 | 631, 631, 631, 630 | chain descriptions, c8 |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,674 | 7,002 | signoff size |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | signoff release, c8 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 99.2%, 99.4% | signoff coverage, release runs |
| Mutants caught (all, control) | 85% and 70% | 93.3%, 95% | 96.7%, 95% | signoff mutants, release runs |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `signoff run --release`, c8 at `66d778f` |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

RTL freeze is declared at commit `2aedaa9` (`runs/rtl_freeze.rst`): no RTL file has changed since. The test
protocol's new `scan_en` window needed no RTL change.

Closed (`runs/closure.rst`, `runs/function_checks.rst`):

* Flat timing of both levels passes in every mode at both corners (c8). The group's views now carry the group's own
  derates in every setup and hold arc, which the timing-model writer leaves out, and the group's `chan_ready` budget
  includes the early derate of the top's clock path to the group pin (specification, Budgets).
  `signoff/pending` is empty.
* Both levels pass every check of the sign-off command under the release bars (c8). A post-route pass after the fix
  stage repairs setup by sizing, slew and capacitance, and far clock loads, on the extracted wires.
* The top's scan ports are bounded by one shift-clock period in functional and capture mode, where they are never
  read (specification, Constraints).
* Every mode's SDC at both levels limits clock-path slew to 0.75 ns, and the worst clock-tree pin of the flat design
  reads 0.624 ns.
* `scan_en` changes only while every clock is stopped, anywhere from T0 + 15 ns to T1 - 25 ns with a 60 ns stop.
  The change was reviewed before it was built (`doc/design_review.rst`), the settling check times both ends of the
  window at both corners, and the scan shift simulation enters and leaves shift at both ends from every divider state.
* The phase delay is computed in the top's clock stage from the measured register spans of each phase.
* Every timing exception is accounted for by mode in the specification's constraints section (`make exceptions`).
* `make views` builds GDS, LEF, Liberty at three corners, netlist, SPEF, SDCs, chain descriptions and the IR maps of
  both rails for the workload and for shift, for both levels. `make tree-latency` reports each clock tree's latency
  and skew by part.
* Every mutant survivor is answered by a bench run or a written proof. The specification now gives the delay of a
  configuration write, the least staging delay of a set and the effect of a reset in test mode, and the bench holds
  the design to them (seed_bound, ring_reset).
* The interface document follows the specification on the ring nodes' reset release and on status reads during a
  core reset.

Open:

* The top's detailed placement can mirror a different cell count from identical inputs (c4 against c6), so two
  clean builds of one flow may differ in their last hold cells, and the record of one may fail the other.
* Which domain a group's scan chain ends in follows from the placement. Every chain of c8 ends in the `clk` domain;
  a build whose chain ends on a `ring_clk` flop needs the top's crossing entry for the groups' scan outputs back.
* The top's core tree is about 4.1 ns deep at the slow corner, because it is delayed to the groups' registers; a
  designed spine from the `clk` pin along the band was not tried.
* The clock stage's hold uncertainty at the group clock pins replaces the clocks' setup uncertainty there until the
  post-route pass restores it, so the stages before that pass time setup into the groups 0.2 ns optimistically.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* The group has about 19,700 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* The stage stamps hash the input paths with their contents, so a make given the build folder by another path (an
  absolute one, say) takes every stage as out of date and rebuilds it.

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
the hand-off views of both levels, and `make pictures` draws the layout pictures.
