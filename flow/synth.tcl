yosys -import

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros $::env(MACROS)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# LIBRARIES
# Every SRAM named in the RTL is read as a black box, also those inside a black-boxed partition.
read_liberty -lib $slow_lib
set rtl_macros {}
foreach file $::env(RTL_FILES) {
  set handle [open $file]
  lappend rtl_macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]
  close $handle
}
foreach macro [lsort -unique $rtl_macros] {
  read_liberty -lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
# The top sees the partition as a black box, so its ports are all that is read of it.
set slang_args [list --top $level --ignore-assertions]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# The frontend can leave the black box's generate variables as instance parameters, which the
# netlist readers of the later stages refuse.
foreach module $::env(BLACK_BOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
synth -flatten -top $level -run :fine
synth -top $level -run fine:
chformal -remove
yosys rename -wire
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 10.0"
close $file
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $slow_lib {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $out_dir/synth_check.rpt check
tee -o $out_dir/synth_stat.rpt stat -liberty $slow_lib
check -assert -mapped

proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set total [count t:*]
set buffers [count t:sg13g2_buf_*]
set flops [count {t:sg13g2_*df* t:sg13g2_*dl*}]
set macro_count 0
foreach macro $macros {
  incr macro_count [count t:$macro]
}
set black_boxes 0
foreach module $::env(BLACK_BOXES) {
  incr black_boxes [count t:$module]
}
set logic [expr {$total - $buffers - $macro_count - $black_boxes}]
set file [open $out_dir/cells.rpt w]
puts $file "level $level"
puts $file "cells_total $total"
puts $file "buffers $buffers"
puts $file "macros $macro_count"
puts $file "hardened_blocks $black_boxes"
puts $file "flops $flops"
puts $file "logic_cells $logic"
close $file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
