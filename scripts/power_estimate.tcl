# Power of a stage's database at the typical corner in func, for judging a change before routing.
# Nets take the activity of a sign-off power run (ACTIVITY, the activity file of its workload window)
# where the names match; the rest is propagated from the registers and ports. Wires are estimated
# from placement, or read from the level's typical SPEF for a routed stage (SPEF).
source $::env(FLOW_DIR)/common.tcl
read_db $::env(ESTIMATE_ODB)
read_constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# Each line of the activity file sets one port or cell pin (INSTANCE.PIN): transitions a second,
# then duty. Output pins are annotated, and the timer propagates the rest.
set block [ord::get_db_block]
set annotated 0
set missing 0
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {![regexp {activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}} $line -> name density duty]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set density [expr {$density * 1e-9}]
  if {[$block findBTerm $name] ne "NULL"} {
    if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
      set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
      incr annotated
    }
    continue
  }
  set dot [string last . $name]
  set inst_name [string range $name 0 [expr {$dot - 1}]]
  set inst [$block findInst $inst_name]
  # Register names keep the escaped brackets of the netlist in the database.
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    incr missing
    if {$missing <= 5} { puts "ESTIMATE no instance for $name" }
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$dot + 1}] end]]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    continue
  }
  set_power_activity -pins [get_pins [$iterm getName]] -density $density -duty $duty
  incr annotated
}
close $handle
puts [format "ESTIMATE activity: %d drivers annotated, %d names not in this database" $annotated $missing]

report_power
set table [open $::env(ESTIMATE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
}
close $table
