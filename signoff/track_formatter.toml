include = "signoff/track_formatter.limits.toml"
design = "designs/track_formatter.json"

[vars]
build = "build"

[files]
synth = "$build/track_formatter/synth.v"
odb = "$build/track_formatter/final.odb"
gds = "$build/track_formatter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/track_formatter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_formatter/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/track_formatter/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "track_group"
lef = "$build/track_group/abstract/track_group.lef"
gds = "$build/track_group/final.gds"
lib = { slow = "$build/track_group/abstract/track_group.slow.lib", typical = "$build/track_group/abstract/track_group.typ.lib", fast = "$build/track_group/abstract/track_group.fast.lib" }

# budgets in the modes that the specification leaves open: scan ports are idle outside shift, and in shift the
# functional ports keep their functional budgets against the phase of the logic behind them, but for chan_ready,
# which the tester holds (case analysis in the shift SDC)
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["cw_*"]
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["chan_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# test modes first, since an entry that leaves out the main mode takes precedence there
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester holds both resets and the bypass muxes take them past the synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "scan inputs reach only scan data pins, which scan_en low deselects outside shift"

[[crossing]]
scheme = "other"
from = ["*u_core_reset_bypass.distributed_reset_n", "*u_ring_reset_bypass.distributed_reset_n"]
to = ["u_group*.rst_n", "u_group*.ring_rst_n"]
modes = ["func"]
reason = "each group pin takes a reset already synchronized to its own domain, and the group passes it to the other domain only through synchronizers, which the group's own crossings check holds"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_reset_bypass.distributed_reset_n"]
to = ["u_top_registers.u_config_crossing.u_core_clear_sync*"]
modes = ["func"]
reason = "the synchronized ring reset into the two-flop synchronizer whose output clears the configuration crossing's core end at clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second"]
to = ["u_top_registers.*u_ring_clear_sync*"]
modes = ["func"]
reason = "the synchronized core reset into the two-flop synchronizer whose output clears the ring end of each crossing at ring_clk edges; synthesis merges the two crossings' identical synchronizers into one"

[[crossing]]
scheme = "reset"
from = ["*u_ring_reset_bypass.distributed_reset_n"]
to = ["u_top_registers.u_status_crossing.u_core_reset_sync*"]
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
from = ["test_mode", "scan_en"]
reason = "mode pins that the tester sets before each mode and holds through it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the scan ports carry nothing until then"

# each group draws this workload power, which its Liberty view lacks: the group's own sign-off figure rounded up to
# 0.1 mW (25.127 mW in trial tp of the ring reset repair; 25.063 mW in release 1.4); make signoff fails where the
# group's own sign-off of the same build measures more
[power]
macro_mw.track_group = 25.2
