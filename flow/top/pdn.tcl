source $::env(FLOW_DIR)/common.tcl
load_stage floorplan

# SCAN CELLS
# scan_replace crashes on IHP once the grid exists, so flops become scan flops here.
set_dft_config -max_chains 2 -clock_mixing no_mix
scan_replace

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries power over the whole die and is the top's supply pin layer. No strap is
# wider than 5 um, so parallel runs need no extra space.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 10.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps; the top only joins them from TopMetal2.
define_pdn_grid -name partition -macro -cells sam_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run along the pin edge on Metal4: upright on an SRAM at R0 or MX, so Metal5
# straps cross them, and across on a standing one (R90 or R270), so TopMetal1 straps cross them.
set upright {}
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "sam_partition"} {
    continue
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend standing [$inst getName]
  } else {
    lappend upright [$inst getName]
  }
}
if {[llength $upright] > 0} {
  define_pdn_grid -name sram -macro -instances $upright -voltage_domains CORE -halo {5.0 10.0 5.0 10.0}
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
if {[llength $standing] > 0} {
  define_pdn_grid -name sram_standing -macro -instances $standing -voltage_domains CORE -halo {10.0 5.0 10.0 5.0}
  add_pdn_stripe -grid sram_standing -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
  add_pdn_connect -grid sram_standing -layers {Metal4 TopMetal1}
  add_pdn_connect -grid sram_standing -layers {TopMetal1 TopMetal2}
}

pdngen

# SRAM BLOCKAGES
# The SRAMs' Metal4 obstruction and supply pins cover all but narrow gaps between the pins. Signals
# that the global router sent through those gaps left markers that the detailed router could not
# clear, so Metal4 is blocked over every SRAM and crossings use TopMetal1.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sam_partition"} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# CHECKS
check_supplies
check_macros
save_stage pdn
