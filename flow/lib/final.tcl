source flow/lib/openroad.tcl
source flow/lib/report.tcl

read_db $build/$::env(SOURCE_STAGE).odb
global_connect
check_supply_pins
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# database, DEF and netlist go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics before the constraints, since the port budgets take the mean clock arrival that they give
read_repair_views
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef

# the kit's extraction rules are nominal, so the slow and fast corners take the spread of its
# maximum and minimum rule sets (about 12%) on every capacitance
set source [open $build/final.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set handle [open $build/final.$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $handle
}
read_spef -corner slow $build/final.slow.spef
read_spef -corner fast $build/final.fast.spef
set ::clock_tree_built 1
read_constraints
release_test_inputs
source flow/$design/clock.tcl
define_shift_clocks
report_stage final
report_hold_buffers final
