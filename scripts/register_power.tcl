# Clock pin share of register and memory power

set signoff $::env(SIGNOFF_DIR)
set out $::env(OUT)
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM

# Read the TT libraries, the layout and its parasitics as the sign-off power step does
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $signoff/power/macro0.lib
read_liberty $signoff/power/macro1.lib
read_db $signoff/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/TT.spef] 1]
read_spef $signoff/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# Load the workload activity of the sign-off run
puts "register_power: loading activity"
namespace eval ::so {}
source $signoff/activity/activity.tcl

# Pick registers, clock gates and memories
set cells {}
foreach inst [sta::network_leaf_instances] {
  set ref [get_property $inst ref_name]
  if {[regexp {^(SDFH|DFFH|ICG|fakeram)} $ref]} {
    lappend cells $inst
  }
}
puts "register_power: [llength $cells] registers, clock gates and memories"

# Record the power with the workload activity
set before [dict create]
foreach inst $cells {
  dict set before [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
}

# Stop every pin but the clock, keeping its duty for the conditional tables
# Read all duties before the first change, because each read after a change propagates the whole design again.
set quiet {}
foreach inst $cells {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] in {CLK clk}} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "register_power: [expr {[llength $quiet] / 2}] pins without activity"

# Write both figures per cell
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_only_internal_w"
foreach inst $cells {
  set name [get_full_name $inst]
  set after [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
                       {*}[lrange [dict get $before $name] 0 2] [lindex $after 0]] \t]
}
close $table
puts "register_power: wrote $out"
