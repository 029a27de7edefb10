# The libraries, layout and parasitics are the ones named in the sign-off's
# own power script, read from its folder, so a run differs from the
# sign-off's only by the activity given.
set power_dir $::env(POWER_DIR)
set activity $::env(POWER_ACTIVITY)
set table_path $::env(POWER_TABLE)

set file [open $power_dir/power.tcl]
set script [read $file]
close $file
namespace eval ::so {}
foreach name {libs odb spef} {
    if {![regexp -line "^set ::so::$name .*\$" $script line]} {
        puts "Error: $power_dir/power.tcl sets no ::so::$name"
        exit 1
    }
    eval $line
    set $name [set ::so::$name]
}

# DESIGN
foreach lib $libs { read_liberty $lib }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc

# ACTIVITY
source $activity
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::power::activity($name)]} {
            $setter $object {*}$::power::activity($name)
            incr annotated
        }
    }
}
puts "ANNOTATED $annotated"

# POWER BY INSTANCE
set table [open $table_path w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "POWER TABLE $table_path"
