# Top floorplan

# Swap in scan flops with the exceptions set aside, because the swap makes new flops and an exception that named
# an old one would be left empty (write_sdc then writes a bare -from, and a later read_sdc crashes on it)
foreach clock [all_clocks] {
  unset_path_exceptions -setup -hold -to $clock
}
source $::env(FLOW_LIB_DIR)/scan_swap.tcl
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Read the core and the channel settings
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set channel $::env(CHANNEL_UM)
set halo $::env(KEEP_OUT_UM)

# Round down to the site or row grid
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# Find the hard objects by master
set partitions {}
set coef_rams {}
set twiddle_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ec_line { lappend partitions $inst }
    fakeram7_2048x39 { lappend coef_rams $inst }
    fakeram_256x64 { lappend twiddle_rams $inst }
  }
}
if {[llength $partitions] != 8 || [llength $coef_rams] != 16 || [llength $twiddle_rams] != 1} {
  error "floorplan: found [llength $partitions] partitions, [llength $coef_rams] coefficient and [llength $twiddle_rams] twiddle SRAMs"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set ram_master [[lindex $coef_rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]

# Split the height left over between the north and south port strips
set slack [expr {($core_y1 - $core_y0) - 2 * $partition_height - $ram_height - 2 * $channel}]
set south_y [snap [expr {$core_y0 + $slack / 2}] 0.27]
set band_y [snap [expr {$south_y + $partition_height + $channel}] 0.27]
set north_y [snap [expr {$band_y + $ram_height + $channel}] 0.27]

# Centre the rows, with a channel between neighbours
set row_width [expr {4 * $partition_width + 3 * $channel}]
set row_x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] 0.054]

# Leave one M5 pitch in hand, because place_macro moves a partition up to half a pitch to put its pins on track
set row_pitch [snap [expr {$partition_width + $channel - 0.048}] 0.054]

# Place lines 0 to 3 west to east in the north row, and their partners 4 to 7 mirrored below them
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> line
  set x [expr {$row_x + ($line % 4) * $row_pitch}]
  if {$line < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
puts "floorplan: partitions at x $row_x + n x $row_pitch, rows at y $south_y and $north_y"

# Lay out column n as [bank 2n MY | channel | bank 2n+1 R0 | bank 2(n+4) MY | channel | bank 2(n+4)+1 R0]
set column_width [expr {4 * $ram_width + 2 * $channel}]
set slot_x [list 0 [expr {$ram_width + $channel}] [expr {2 * $ram_width + $channel}] [expr {3 * $ram_width + 2 * $channel}]]

# Centre each column pair under its two partitions
set pair_width [expr {2 * $column_width + $channel}]
set column_x {}
foreach pair {0 1} {
  set centre [expr {$row_x + (2 * $pair + 1) * $row_pitch - $channel / 2}]
  set pair_x [snap [expr {$centre - $pair_width / 2}] 0.054]
  lappend column_x $pair_x [expr {$pair_x + $column_width + $channel}]
}

# Read an instance name without the escapes that the netlist gives brackets and dots
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Name each bank by its line store and bank index (0 even tones, 1 odd tones)
set bank_pattern {^u_store[./]g_line\[(\d)\]\.u_line[./]g_bank\[([01])\]}
foreach inst $coef_rams {
  if {![regexp $bank_pattern [plain_name $inst] -> line odd]} {
    error "floorplan: cannot read line and bank of [$inst getName]"
  }
  set column [expr {$line % 4}]
  set slot [expr {($line < 4 ? 0 : 2) + $odd}]
  set x [expr {[lindex $column_x $column] + [lindex $slot_x $slot]}]
  place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation [expr {$odd ? "R0" : "MY"}]
  $inst setPlacementStatus FIRM
}
puts "floorplan: SRAM columns at x [join $column_x {, }], band at y $band_y"

# Put the twiddle SRAM at the band's centre line beside column 1, its pins facing the window engine
set twiddle [lindex $twiddle_rams 0]
set twiddle_master [$twiddle getMaster]
set window_x0 [expr {[lindex $column_x 1] + $column_width}]
set twiddle_y [snap [expr {$band_y + ($ram_height - [ord::dbu_to_microns [$twiddle_master getHeight]]) / 2}] 0.27]
place_macro -macro_name [$twiddle getName] -location [list [snap [expr {$window_x0 + 2 * $halo}] 0.054] $twiddle_y] -orientation MY
$twiddle setPlacementStatus FIRM

# Gather the cells whose names match a pattern into a region of their own. Regions are guides (INCLUSIVE) whose
# members stay inside, and adopt.tcl lets other cells in before legalization: a fence would push the clock and
# SRAM hold buffers out of the 8 um of rows in a store channel.
proc make_region {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  set x0 [ord::microns_to_dbu [snap $x0 0.054]]
  set y0 [ord::microns_to_dbu [snap $y0 0.27]]
  set x1 [ord::microns_to_dbu [expr {-[snap [expr {-$x1}] 0.054]}]]
  set y1 [ord::microns_to_dbu [expr {-[snap [expr {-$y1}] 0.27]}]]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "floorplan: no cells match $pattern for region $name"
  }
  puts [format "floorplan: region %s %.1f x %.1f um, %d cells" $name \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] $members]
}

# Hold the window engine between columns 1 and 2, and the host, crossing and clock roots at the band's west end
set band_y1 [expr {$band_y + $ram_height}]
set window_x1 [lindex $column_x 2]
make_region window [list [expr {$window_x0 + $halo}] $band_y [expr {$window_x1 - $halo}] $band_y1] {^u_window[./]}
make_region host [list $core_x0 $band_y [expr {[lindex $column_x 0] - $halo}] $band_y1] {^u_(host|clk_hi_root|clk_lo_root|hclk_root)[./]}

# Keep each line store in the channel between its two banks, reaching into the strip at its partition's end
foreach inst $coef_rams {
  regexp $bank_pattern [plain_name $inst] -> line odd
  if {$odd} continue
  set x0 [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $halo}]
  set x1 [expr {$x0 + $channel - 2 * $halo}]
  if {$line < 4} {
    set box [list $x0 $band_y $x1 [expr {$band_y1 + $channel - $halo}]]
  } else {
    set box [list $x0 [expr {$band_y - $channel + $halo}] $x1 $band_y1]
  }
  make_region store$line $box [format {^u_store[./]g_line\[%d\]\.u_line[./]} $line]
}
