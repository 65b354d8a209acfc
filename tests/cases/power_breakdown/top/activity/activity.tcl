set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(u_pipe.u_store.u_macro.rclk)" {2e+09 0.5}
set "::so::activity(u_pipe.u_store.u_macro.wclk)" {2e+09 0.5}
set "::so::activity(u_pipe.u_store.u_macro.ren_in)" {1e+08 0.25}
set "::so::activity(u_pipe.u_store.u_macro.wen_in)" {1e+08 0.1}
set "::so::activity(u_regs.ctrl_q.D)" {1e+07 0.2}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
