set corner $::env(CORNER)
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/sam_partition"}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/tropea_sam"}]
set partition_stage [expr {[info exists ::env(PARTITION_STAGE)] ? $::env(PARTITION_STAGE) : "final"}]
set top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "final"}]
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]
set top_sdc flow/sdc/tropea_sam.sdc
file mkdir $flat_dir
file delete $flat_dir/ports_$corner.tsv

set summary [open $flat_dir/flat_$corner.rpt w]
proc note {line} {
  puts $line
  puts $::summary $line
}

# INPUT FILES
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C, as in the flow.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set macros [lsort -unique $::env(MACROS)]

set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
  lappend libraries $sram_dir/lib/${macro}_$sram_corner.lib
}
set partition_netlist $partition_dir/$partition_stage.v
set top_netlist $top_dir/$top_stage.v
set partition_spef $partition_dir/${partition_stage}_$corner.spef
set top_spef $top_dir/${top_stage}_$corner.spef

note "FLAT corner $corner, mode func"
set missing {}
foreach path [concat $libraries [list $partition_netlist $top_netlist $partition_spef $top_spef $top_sdc]] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  note "FLAT FAIL $corner: missing [join $missing {, }]"
  close $summary
  exit 1
}
foreach path [list $partition_netlist $partition_spef $top_netlist $top_spef] {
  note "read $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}

# LINK
foreach library $libraries {
  read_liberty $library
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design tropea_sam

set instances {}
foreach cell [get_cells -filter "ref_name == sam_partition" *] {
  lappend instances [get_full_name $cell]
}
set instances [lsort $instances]
note "partition instances: [join $instances { }]"
if {[llength $instances] != 4} {
  note "FLAT FAIL $corner: expected four sam_partition instances"
  close $summary
  exit 1
}

# PARASITICS
# Each instance gets the partition's own extraction under its path, so the boundary nets are
# joined at the partition pins.
sta::redirect_string_begin
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
note "parasitics: [regexp -all -line {^Warning.*not found} $spef_log] SPEF nodes not found"

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $top_sdc

set paths_file $flat_dir/flat_${corner}_paths.rpt
file delete $paths_file
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
note "parasitics: [join [lmap line [regexp -all -inline -line {^Found.*$} $annotation] {string trimright $line .}] {, }]"

# FLAT SLACK
# Release targets (Release 1.4): setup at least +0.060 ns at both corners, hold at least +0.030 ns at
# the fast one.
set failed 0
set targets [dict create setup 0.060 hold [expr {$corner eq "fast" ? 0.030 : 0.0}]]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set target [dict get $targets $check]
  set status [expr {$worst < $target ? "FAIL" : "PASS"}]
  if {$worst < $target} {
    set failed 1
  }
  note [format "FLAT %s %s %s: WNS %.3f ns, TNS %.3f ns, target at least %.3f ns" $status $check $corner $worst $total $target]
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0 0] {
    note "  worst $check path: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {cap slew input_pins} >> $paths_file
}

# RECOVERY AND REMOVAL
# The partitions' reset pipeline flops and the top's synchronizers into every register they clear.
foreach {check side} {recovery max removal min} {
  set paths [find_timing_paths -path_delay $side -path_group asynchronous -group_path_count 1]
  if {[llength $paths] == 0} {
    set failed 1
    note "FLAT FAIL $check $corner: no $check check found"
    continue
  }
  set path [lindex $paths 0]
  set worst [get_property $path slack]
  set status [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    set failed 1
  }
  note [format "FLAT %s %s %s: WNS %.3f ns at %s" $status $check $corner $worst [get_full_name [get_property $path endpoint]]]
}

# CLOCK AT THE PARTITION REGISTERS
# The mean of every register's early and late clock arrival, as the port budgets count it. SRAMs
# are left out, as in the budgets.
set means {}
set top_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
  set name [sta::get_full_name $pin]
  set time [lindex [dict values $corners] 0]
  set owner [lindex [split $name /] 0]
  if {$owner in $instances} {
    dict lappend means $owner $time
  } else {
    lappend top_arrivals $time
  }
}
set top_mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]]
note [format "clock clk: top registers mean %.3f ns (%d registers)" $top_mean [llength $top_arrivals]]
foreach instance $instances {
  set times [dict get $means $instance]
  set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  dict set means $instance $mean
  set spread [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  note [format "clock clk: %s registers mean %.3f ns, spread %.3f ns (%d registers)" \
    $instance $mean $spread [llength $times]]
}

# PORT ARRIVALS
# A hierarchical pin has no timing vertex, so each port is measured at the nearest cell pin on the
# partition's side: the port's loads for an input, its driver for an output. Only paths launched
# by clk count, and tags of -through filters are skipped.
proc port_arrival {pins side} {
  set found ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set iterator [$vertex path_iterator $edge $side]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [$path tag]
          if {![regexp {^\S+ \S+ \S+ clk [v^] } $tag] || [string match "*(clock*" $tag] || [string match "*Filter*" $tag]} {
            continue
          }
          set time [sta::time_sta_ui [$path arrival]]
          if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
          }
        }
        $iterator finish
      }
    }
  }
  return $found
}

set ports [open $flat_dir/ports_$corner.tsv w]
puts $ports [join {instance port direction kind mean arrival_max arrival_min slack_max slack_min} "\t"]
foreach instance $instances {
  set mean [dict get $means $instance]
  foreach hierarchical [get_pins $instance/*] {
    set port [lindex [split [get_full_name $hierarchical] /] end]
    set direction [get_property $hierarchical direction]
    set inside {}
    set iterator [$hierarchical connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] || ![string match $instance/* [get_full_name $pin]]} {
        continue
      }
      if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
        lappend inside $pin
      }
    }
    $iterator finish

    set row [list $instance $port $direction]
    if {[llength $inside] == 0} {
      lappend row unconnected [format %.4f $mean] - - - -
    } elseif {$port eq "clk"} {
      set latencies {}
      foreach pin $inside {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
          lappend latencies [lindex [dict values $corners] 0]
        }
      }
      set latency [sta::time_sta_ui [tcl::mathfunc::max {*}$latencies]]
      lappend row clock [format %.4f $mean] [format %.4f $latency] - - -
    } elseif {[sta::pin_sim_logic_value [lindex $inside 0]] in {0 1}} {
      lappend row constant [format %.4f $mean] - - - -
    } else {
      set late [port_arrival $inside max]
      set early [port_arrival $inside min]
      set slacks {}
      foreach side {max min} {
        set worst ""
        foreach pin $inside {
          set slack [get_property $pin slack_$side]
          if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        lappend slacks [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
      }
      set kind [expr {$late eq "" ? "untimed" : "data"}]
      lappend row $kind [format %.4f $mean] [expr {$late eq "" ? "-" : [format %.4f $late]}] \
        [expr {$early eq "" ? "-" : [format %.4f $early]}] {*}$slacks
    }
    puts $ports [join $row "\t"]
  }
}
close $ports
note "port arrivals: $flat_dir/ports_$corner.tsv"

# BOUNDARY PATHS
# Worst path into each instance across its data inputs, and from its report digits to the merge.
foreach instance $instances {
  set groups [list \
    "top to $instance inputs" [get_pins -quiet [list $instance/bc_* $instance/cfg_* $instance/rst_n $instance/scan_in*]] \
    "$instance rpt_data to top" [get_pins -quiet $instance/rpt_data*]]
  foreach {label pins} $groups {
    foreach side {max min} {
      set found [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $found] == 0} {
        note "FLAT FAIL boundary $label $side: no timed path"
        set failed 1
        continue
      }
      set path [lindex $found 0]
      note [format "boundary %s %s: slack %.3f ns, %s -> %s" $label $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -through $pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {cap slew input_pins} >> $paths_file
    }
  }
}
note "paths: $paths_file"

note "FLAT [expr {$failed ? "FAIL" : "PASS"}] $corner"
close $summary
exit $failed
