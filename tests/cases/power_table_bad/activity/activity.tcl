set "::so::activity(u_bbank0.u_macro.clk0)" {1.5625e+08 0.5}
set "::so::activity(u_bbank0.u_macro.clk1)" {1.5625e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
