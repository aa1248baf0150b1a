# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed, run t21](runs/track_formatter.png)

## Results

Figures come from the build of commit `7846fcd` (runs g11 and t21, recorded in `runs/signoff.csv`,
`runs/table.csv` and `runs/closure.rst`), with the RTL frozen at commit `2aedaa9`. The group, g11, was built by
`make signoff` of commit `8c22412` from a clean checkout into an empty build folder, and no input of its flow has
changed since. The top, t21, was rebuilt from synthesis on that group with the flow of `7846fcd`. A whole
`make signoff` of the final commit from a clean checkout was not run in this session. The group passes the sign-off
command with SIGNOFF PASS. The top reads SIGNOFF OPEN: two items of its sign-off, one clock pin's slew and flat setup
stay open in `signoff/pending`, so the design is not signed off.

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.057 ns | +0.039 ns at registers; -0.367 ns on one idle scan output (pending) | signoff g11, t21 |
| Hold slack, slow and fast, every mode | at least 0 | +0.040 ns | +0.052 ns | signoff g11, t21 |
| Setup and hold of both levels flat (own check) | at least 0 | | -0.205 ns setup (func and capture, slow); hold met in every mode (+0.013 ns worst); shift setup met | `make check-flat-timing`, t21 |
| Clock-path slew at every clock-tree pin (own check) | 0.75 ns | | 0.846 ns at one clock-gate pin (slow); 0.606 ns fast | `make check-clock-slew`, t21 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.034% VDD, 0.058% VSS (TopMetal1 pins as ideal sources) | 0.909% VDD, 0.930% VSS with each group at 29.7 mW | signoff g11, t21 |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.296% VDD, 0.266% VSS | 0.692% VDD, 0.753% VSS; both levels 0.988%, 1.019% | `make check-ir-shift`, t21 |
| Hold buffers | under 8% of cell area | 3.03% (773 cells) | 5.07% (856 cells) | `make check-hold-area`, t21 |
| Utilization of the group core | 53% | 54.3% | | signoff g11 |
| Channels between groups | under 40 um | | 36 um | floorplan check, t21 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, t21 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.720 ns (slow), 9.423 ns (fast) | `make check-phases`, t21 |
| scan_en window at a 60 ns stop of every clock | at least 10 ns, T0 + 15 to T1 - 25 ns used | | T0 + 3.26 to T1 - 19.64 ns allowed (slow) | `make check-scan-en`, t21 |
| Scan shift of all 20 chains, entering and leaving shift at both ends of the window | no mismatch | | 22 changes, 0 mismatches | `make check-scan`, t21 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, t21 |
| Scan chains within 10% per level | 10% | 4 x 834 | 631, 631, 631, 630 | chain descriptions |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,674 | 7,002 | signoff size |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | signoff g11, t21 |
| Line and branch coverage | 90% | 99.6%, 99.5% | 98.9%, 99.1% | signoff coverage of g9 and t17f; RTL and bench unchanged, coverage check passed again in g11 and t21 |
| Mutants caught | 85% and 70% | 86.7%, 95% | 86.7%, 95% | signoff mutants of g9 and t17f; the mutant check passed again in g11 and t21 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN: slack (1 idle output) and electrical (1 pin) are pending; 28 checks pass | signoff g11, t21 |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

Both outlines meet the die-area goals of the locked limits.

## Closed and open

RTL freeze is declared at commit `2aedaa9` (`runs/rtl_freeze.rst`): no RTL file has changed since. The test
protocol's new `scan_en` window needed no RTL change.

Closed (`runs/closure.rst`):

* The group's channel budgets are derived from the top's budgets and the top's own path (4.75 ns in, 4.85 ns out),
  and the top's core tree is balanced to the groups' registers through the mean register latency that the group's
  view carries. Flat hold is met at both corners in every mode, and flat setup in shift.
* Every mode's SDC at both levels limits clock-path slew to 0.75 ns. Each phase reaches each load over its own line
  of buffers, and `make check-clock-slew` reads the slew at every clock-tree pin of the flat design in each mode and
  corner.
* `scan_en` changes only while every clock is stopped, anywhere from T0 + 15 ns to T1 - 25 ns with a 60 ns stop.
  The change was reviewed before it was built (`doc/design_review.rst`), the settling check times both ends of the
  window at both corners, and the scan shift simulation enters and leaves shift at both ends from every divider state.
* The phase delay is computed in the top's clock stage from the measured register spans of each phase, so that the
  four phases stand evenly apart. The copied cell counts are gone.
* Every timing exception is accounted for by mode in the specification's constraints section (`make exceptions`).
* The top's views now include LEF and Liberty, and `make signoff` draws the workload IR maps.

Open:

* Flat timing misses setup at the slow corner in func and capture: -0.205 ns setup (func and capture, slow); hold met in every mode (+0.013 ns worst); shift setup metOPEN. Listed in
  `signoff/pending` with its three attempts and cause.
* The top's core tree is 4.2 to 4.6 ns deep at the slow corner, because it is delayed to the groups' registers; a
  designed spine from the `clk` pin along the band was not tried.
* The scan shift simulation runs without delays; the timing of the mode change rests on the static settling check.
* Mutant survivors that no bench within the 40 s budget reaches are listed in `runs/function_checks.rst` but not
  answered (design review R8).
* The group has about 19,700 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a size.
* CI places only the group; the top's floorplan check runs in `make signoff`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `group/` (`track_group`), `top/` (`track_formatter`) |
| `model/` | reference model of the formatter and its own tests |
| `tb/` | self-checking top-level testbench |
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
and `make signoff` rebuilds every level and runs the whole sign-off and the project's own checks.
