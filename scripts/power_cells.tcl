# Per-cell power pieces of a sign-off power run, for scripts/power_breakdown.py
#   openroad -no_splash -no_init -threads 1 -exit scripts/power_cells.tcl
# with POWER_DIR set to the run's power folder and CELLS_OUT to a new folder.

set power_dir [file normalize $::env(POWER_DIR)]
set out_dir [file normalize $::env(CELLS_OUT)]
file mkdir $out_dir

# Inputs exactly as the run's own power.tcl names them
namespace eval ::so {}
set script [open $power_dir/power.tcl]
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
}
close $script
foreach name {libs odb spef annotate} {
    if {![info exists ::so::$name]} { error "power.tcl sets no ::so::$name" }
}

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
if {$::so::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $power_dir
source ports.sdc
source $::so::annotate

set start [clock seconds]
proc step {text} { puts "STEP $text [expr {[clock seconds] - $::start}] s" }
step read

proc name_of {object} { string map {\\ {}} [get_full_name $object] }

# Clock roots from the mode's SDC
set clocks {}
set sdc [open $power_dir/mode.sdc]
foreach line [split [read $sdc] \n] {
    if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} { lappend clocks [string trim $port] }
}
close $sdc
if {$clocks eq {}} { error "no create_clock in $power_dir/mode.sdc" }

step clocks
# Clock trees: walk each clock net forward through buffers, inverters and clock gates. Any other
# cell that a clock net enters is kept as clock logic and walked through too, so that a mux or
# gate built from plain cells stays on its tree.
array set role {}
array set root {}
array set sink {}
foreach clock $clocks {
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $clock has no net" }
    set queue [list [get_nets [[$bterm getNet] getName]]]
    while {$queue ne {}} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "" || [info exists visited([get_full_name $net])]} continue
        set visited([get_full_name $net]) 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set inst [$pin instance]
            set inst_name [name_of $inst]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL"} {
                set sink($inst_name) [list $clock partition]
                continue
            }
            set port [$pin liberty_port]
            set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
            if {[get_property $port is_register_clock]} {
                set sink($inst_name) [list $clock register]
                continue
            }
            if {[get_property $port is_clock] && [llength $outputs] != 1} {
                set sink($inst_name) [list $clock macro]
                continue
            }
            if {[$cell is_buffer] || [$cell is_inverter]} {
                set role($inst_name) tree
            } elseif {[get_property $port is_clock]} {
                set role($inst_name) gate
            } else {
                set role($inst_name) logic
            }
            set root($inst_name) $clock
            foreach output $outputs {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend queue $next }
            }
        }
    }
}

step traced
# Registers and macros, with the pins that clock them
set registers {}
set macros {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set clock_pins {}
    set other_pins {}
    set is_register 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [$pin liberty_port]
        if {$port eq "NULL"} continue
        if {[get_property $port is_register_clock]} {
            set is_register 1
            lappend clock_pins $pin
        } elseif {[get_property $port is_clock] && [get_property $pin direction] eq "input"} {
            lappend clock_pins $pin
        } else {
            lappend other_pins $pin
        }
    }
    set entry [list $inst $clock_pins $other_pins]
    if {$is_register} {
        lappend registers $entry
    } elseif {[llength $clock_pins] > 1} {
        lappend macros $entry
    }
}

proc internal {inst} { lindex [sta::instance_power $inst [sta::cmd_scene]] 0 }

# Reading an activity after a change propagates them all again, so every duty is read before the
# first density is set.
proc silence {pins} {
    set duties {}
    foreach pin $pins { lappend duties [lindex [get_property $pin activity] 1] }
    foreach pin $pins duty $duties { sta::set_power_pin_activity $pin 0 $duty }
}

step listed
# As annotated
foreach entry [concat $registers $macros] {
    set inst [lindex $entry 0]
    set as_is([name_of $inst]) [internal $inst]
}

step as_is
# Clock pins alone: every other pin of the register or macro, outputs included, at zero density
set pins {}
foreach entry [concat $registers $macros] { lappend pins {*}[lindex $entry 2] }
silence $pins
foreach entry [concat $registers $macros] {
    set inst [lindex $entry 0]
    set clock_only([name_of $inst]) [internal $inst]
}

step clock_only
# Macro read clock alone
set pins {}
foreach entry $macros {
    foreach pin [lindex $entry 1] {
        if {[get_property [$pin liberty_port] name] ne "rclk"} { lappend pins $pin }
    }
}
silence $pins
foreach entry $macros {
    set inst [lindex $entry 0]
    set read_only([name_of $inst]) [internal $inst]
}

step read_clock_only
set table [open $out_dir/cells.tsv w]
puts $table "instance\tcell\trole\tclock\tinternal_w\tclock_pin_internal_w\trclk_internal_w"
foreach inst [sta::network_leaf_instances] {
    set name [name_of $inst]
    set cell [get_property $inst ref_name]
    set clock ""
    if {[info exists role($name)]} {
        set kind $role($name)
        set clock $root($name)
    } elseif {[info exists sink($name)]} {
        lassign $sink($name) clock kind
    } else {
        set kind ""
    }
    set values [list "" "" ""]
    if {[info exists as_is($name)]} {
        set values [list $as_is($name) $clock_only($name) ""]
        if {[info exists read_only($name)]} { lset values 2 $read_only($name) }
        if {$kind eq ""} { set kind [expr {[info exists read_only($name)] ? "macro" : "register"}] }
    }
    puts $table [join [list $name $cell $kind $clock {*}$values] \t]
}
close $table

step cells
# Loads of every cell outside the hierarchy, for attributing it to a unit
set table [open $out_dir/loads.tsv w]
puts $table "instance\tloads"
foreach inst [sta::network_leaf_instances] {
    set name [name_of $inst]
    if {[string first . $name] >= 0} continue
    set loads {}
    foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            lappend loads [name_of [$pin instance]]
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} { lappend loads "port:[get_full_name $port]" }
        }
    }
    puts $table "$name\t[join $loads { }]"
}
close $table

step loads
puts "CLOCKS $clocks"
puts "REGISTERS [llength $registers] MACROS [llength $macros]"
puts "CELLS FINISHED"
