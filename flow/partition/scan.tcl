# SCAN CHAINS
# Two chains on the RTL's own scan ports, stitched by location.
for {set chain 0} {$chain < 2} {incr chain} {
  move_port "scan_in\[$chain\]"
  move_port "scan_out\[$chain\]"
}
set_dft_config -max_chains 2 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_plan -verbose
execute_dft_plan
