set "::so::activity(clk)" {2.80112e+09 0.5}
set "::so::activity(u_gate.u_icg.CLK)" {2.80112e+09 0.5}
set "::so::activity(u_gate.u_icg.GCLK)" {1.4e+09 0.25}
set "::so::activity(_1_.A)" {1e+08 0.5}
set "::so::activity(_1_.Y)" {1e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
