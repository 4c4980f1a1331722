yosys -import

set rtl_dir $::env(RTL_DIR)
set cases [file dirname [info script]]

set failed 0

# Each module of build r23 against its RTL form, registers matched by name and proved over two
# cycles and by induction.
foreach {module files} {
  sam_label_argmax {sam_label_argmax.sv}
  sam_broadcast    {sam_broadcast.sv}
} {
  design -reset
  set sources [list $rtl_dir/sam_pkg.sv $cases/sam_clock_gate.sv $cases/${module}_r23.sv]
  foreach file $files {
    lappend sources $rtl_dir/$file
  }
  read_slang --top ${module}_r23 --top $module {*}$sources
  yosys proc
  memory
  setattr -mod -unset top
  flatten
  opt_clean
  async2sync
  equiv_make ${module}_r23 $module equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq 2
  set status [tee -q -s result.string equiv_status]
  if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    puts "RESTRUCTURE FAIL: $module, no status from equiv_status"
    incr failed
  } elseif {$unproven > 0 || $proven == 0} {
    puts "RESTRUCTURE FAIL: $module differs from build r23 ($unproven of [expr {$proven + $unproven}] points unproven)"
    incr failed
  } else {
    puts "RESTRUCTURE PASS: $module equals build r23 ($proven points)"
  }
}
exit [expr {$failed > 0}]
