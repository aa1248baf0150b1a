# Track formatter

The track formatter writes the ECC encoder's codeword sets to the 32 tracks of a tape drive's write head. It takes
one 64-bit word per cycle at 133 MHz (8.53 Gb/s), stages each set of 32 codeword pairs in four SRAMs, rotates the
pairs across the tracks, and sends every group of eight tracks a slice of each column. Each group holds a pair per
track in two SRAMs, randomizes and encodes it with a rate 32/33 run-length-limited code, and frames it with sync,
header and resync fields onto a 4-bit write-channel port per track. It is built in IHP SG13G2 as one top,
`track_formatter`, with four instances of one hardened partition, `track_group`.

![track_formatter routed](runs/track_formatter.png)

## Results

Figures come from the frozen RTL and bench of commit `2aedaa9` with the flow of commit `b8817aa` (thread counts pinned in `f091a02`, floorplan check fixed in `677029e`), and from the
runs named in the table (`runs/table.rst`). Both levels pass the sign-off command with SIGNOFF PASS (runs g9 and
t17f, recorded in `runs/signoff.csv`). The project's own flat timing check still fails, so the design is not yet
signed off as a whole; see below and `signoff/pending`.

| Target | Limit | track_group | track_formatter | Source |
|---|---|---|---|---|
| Input rate, sustained 32-track writing | at least 8.5 Gb/s | 8.53 Gb/s | (same run) | bench `+test=workload` |
| Setup slack at 7.5 ns, slow corner, every mode | at least 0 | +0.254 ns | +0.0018 ns | signoff g9, t17f |
| Hold slack, slow and fast, every mode | at least 0 | +0.051 ns (shift, fast) | +0.051 ns | signoff g9, t17f |
| Setup and hold of both levels flat (own check) | at least 0 | | -0.500 ns setup, -0.118 ns hold (func and capture, slow); shift passes | `make check-flat-timing`, t17 |
| Static IR drop, functional workload | group 0.45%, top 1.1% | 0.05% (TopMetal1 pins as ideal sources) | 0.925% with each group at 29.7 mW | signoff g9, t17f |
| Static IR drop, shift, 1.25 x power | 2% for both levels (shares 0.45% and 1.1%) | 0.194% VDD, 0.277% VSS | 0.634% VDD, 0.678% VSS; both levels 0.827%, 0.955% | `make check-ir-shift`, t17 |
| Hold buffers | under 8% of cell area | 2.92% (742 cells) | 6.54% (1,116 cells) | `make check-hold-area`, t17 |
| Utilization of the group core | 53% | 54.3% | | signoff g9 |
| Channels between groups | under 40 um | | 36 um | floorplan check, t17 |
| Keep-out 200 x 200 um clear | no cells, signals, TopMetal1 | | clear | floorplan check, t17 |
| Adjacent shift phases at every scan flop | at least 8 ns apart | | 8.236 ns (slow), 9.354 ns (fast) | `make check-phases`, t17 |
| scan_en settling at every scan enable | within the protocol's window | | 0.262 to 1.131 ns after the edge allowed, 0.7 ns used | `make check-scan-en`, t17 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | | no line over 5 um | `make check-tm2`, t17 |
| Scan chains within 10% per level | 10% | 4 x 834 | 631, 631, 631, 630 | chain descriptions |
| Logic cells (planned, ceiling twice that) | 15,000 / 10,000 | 19,668 | 6,988 | signoff size |
| DRC and LVS | no marker | 0, LVS clean | 0, LVS clean | signoff g9, t17f |
| Line and branch coverage | 90% | 99.6%, 99.5% | 98.9%, 99.1% | signoff coverage |
| Mutants caught | 85% and 70% | 86.7%, 95% | 86.7%, 95% | signoff mutants |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | signoff g9, t17f |

| Outline | Die | Core |
|---|---|---|
| track_group | 1512.00 x 756.00 um, 1,143,072 um2 | 1496.64 x 740.88 um, 1,108,831 um2 |
| track_formatter | 3180.00 x 2024.40 um, 6,437,592 um2 | 3164.64 x 2007.18 um, 6,352,002 um2 |

## Closed and open

RTL freeze is declared at commit `2aedaa9` (`runs/rtl_freeze.rst`): no RTL file has changed since, and an RTL
change now needs a reason from a report, a review or a failing test.

Closed:

* `track_group` passes a whole `signoff run` (g9), and its own checks pass: scan flush, the four-state run, hold
  cells and the shift IR drop.
* `make signoff` from a clean checkout rebuilt both levels byte for byte and gave SIGNOFF PASS at both, with every
  own check passing but flat timing (`runs/top_route.rst`).
* `track_formatter` is routed to GDS and passes a whole `signoff run` (t17f), decks included. Its own checks pass
  for the scan flush of all 20 chains, the four-state run, hold cells, the shift IR drop of both levels, phase
  separation, the `scan_en` settling time, TopMetal2 spacing and the floorplan.
* The top's global route, which had not converged, met without overflow once the SRAM channel was made 144 um
  tall; its grid was widened so that the IR drop meets the top's share (`runs/top_route.rst`).

Open:

* Flat timing of both final netlists fails in functional and capture mode: 0.500 ns of setup and 0.118 ns of hold at the slow corner, 0.101 ns of hold at the fast one (run t17). The groups' registers are
  clocked 0.47 ns after the top's, because the tree builder balances the groups' clock pins ahead of the top's core
  switch, and the groups spend the whole 4 ns channel-input budget at their own pins. Closing it needs the top's core
  tree delayed to the groups' registers and a tighter channel-input budget for the group. A trial of the first
  alone read -0.354 ns at the tree, and a trial of both (x1) stopped in the fix stage. Listed in `signoff/pending`.
* The fix stage stopped trial x1 on an antenna net that no block drives and on a flip-flop over its capacitance
  limit. It now leaves the first to its antenna repair and sizes up any driver (`b464f4f`), which rebuilt t17 byte
  for byte, but x1 was not run again.
* The fix stage's phase delay cells (2, 1 and 2 on phases 1 to 3) come from a measured flat phase check, so a
  change to the trees needs them measured again.
* Phase 0 reaches the top's clock switches and group 0 over one buffered 2.5 mm net, with a slew of 1.67 to
  1.86 ns at the slow corner. No check judges it.
* The test protocol needs `scan_en` to change within 0.26 to 1.13 ns after a rising `test_clk` edge.
* The group has about 19,700 logic cells against the planned 15,000, so its outline is 1512 x 756 um rather than
  1440 x 720 um, and the top's die grew to 3180 x 2024 um for its band. Nothing was added or removed to reach a
  size.
* CI places only the group; the top's floorplan check runs in `make signoff`.
* Mutant survivors that no bench within the 40 s budget reaches are listed in `runs/function_checks.rst`.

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
