include = "signoff/track_group.limits.toml"
design = "designs/track_group.json"

[vars]
build = "build"

[files]
synth = "$build/track_group/synth.v"
odb = "$build/track_group/final.odb"
gds = "$build/track_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/track_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_group/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/track_group/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the group's own ports, which the top's bench cannot time closely enough: frame_ready in each cycle of a strobe,
# the seed of a pair sent right after a seed write has reached the core, pairs read at each clk edge around a ring
# reset's fall, the count read at each ring_clk edge around a core reset's fall, and pairs read at the load edge of
# each seed write, or the edge after it, when back-to-back writes meet the reload after a core reset
[[extra_bench]]
top = "track_group_tb"
files = ["model/track_model_pkg.sv", "tb/track_group_tb.sv"]
plusargs = ["+test=frame_strobe", "+test=frame_strobe +seed=2", "+test=seed_load", "+test=ring_reset_read", "+test=core_reset_read",
            "+test=reload_writes"]

# budgets derived from the top's, since slices, frame strobe and both resets come from top registers beside the
# pins, the channel and scan ports go straight to the top's ports and the ring keeps its 16 ns
[[timing.port]]
name = ["slice_*", "frame_*", "rst_n"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_rst_n"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["chan_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# test modes first, since an entry that leaves out the main mode takes precedence there
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester holds both resets and the bypass muxes take them past the synchronizers"

# each reset pin is already synchronized to its own domain in the top; both ends of a configuration crossing and the
# ring end of a status crossing take the other domain's reset as data through a synchronizer, and the status
# handshake's core end takes the ring reset through a reset synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["*u_config_crossing.u_core_clear_sync*"]
modes = ["func"]
reason = "the ring reset into the two-flop synchronizer whose output clears the configuration crossing's core end at clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["*u_ring_clear_sync*"]
modes = ["func"]
reason = "the core reset into the two-flop synchronizer whose output clears the ring end of each crossing at ring_clk edges; synthesis merges the two crossings' identical synchronizers into one"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["*u_status_crossing.u_core_reset_sync*"]
modes = ["func"]
reason = "the status handshake takes only the ring reset, whose synchronizer in the clk domain clears the core end; that end feeds only its own registers and the ring end, which the same reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_crossing*request", "*u_status_crossing*request"]
stages = 3
reason = "request toggles, each into a three-flop synchronizer, one stage longer than the other reset's clear at the receiving end: the configuration request, which a ring reset clears at once, arrives with the core end's clear or after it, and a status captured while a core reset clears the count arrives while the ring end's clear holds it"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_crossing*acknowledge", "*u_status_crossing*acknowledge"]
reason = "acknowledge toggles into two-flop synchronizers; the configuration acknowledge has two flops so that one node's transfers leave three ring_clk edges apart, and the launch that a core reset's cleared acknowledge can start one edge before the clear comes while the core end is in reset"

[[crossing]]
scheme = "qualified"
from = ["*u_config_crossing*hold", "*u_status_crossing*hold"]
reason = "the held word changes only while no transfer is in flight or while the ring reset clears the end that loads it, and is loaded only after its request toggle is synchronized"

[[crossing]]
scheme = "static"
from = ["group_id"]
reason = "strap that the top ties to the group's number"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins that the tester sets before each mode and holds through it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the scan ports carry nothing until then"
