set "::so::activity(clk)" {2.66667e+08 0.5}
set "::so::activity(ring_clk)" {5e+07 0.5}
set "::so::activity(rst_n)" {16000 0.998}
set "::so::activity(ring_rst_n)" {16000 0.998}
set "::so::activity(slice_valid)" {2.78e+07 0.18}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(test_mode)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
