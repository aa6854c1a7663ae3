# Partition views for the top

# Read the placed partition with one corner alone
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Read the view constraints from the project root
puts "views: $corner from $::env(VIEW_SOURCE)"
read_sdc $::env(VIEW_SDC)

# Write the abstract once and the timing model of this corner
set views $::env(WORK_HOME)/views
file mkdir $views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ec_line.lef
  puts "views: wrote $views/ec_line.lef"
}
write_timing_model -library_name ec_line_$corner $views/ec_line_$corner.lib
puts "views: wrote $views/ec_line_$corner.lib"
