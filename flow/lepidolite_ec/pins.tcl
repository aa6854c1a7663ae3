# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# Snap a coordinate to a track of the pin layer; pins are given by their centres, 0.288 um long
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Put each line port straight outside its partition pin, on M5, so that the PHY order of the partition is kept
set line_pins 0
foreach partition [get_cells -filter "ref_name == ec_line" *] {
  set inst [$block findInst [get_full_name $partition]]
  regexp {(\d+)$} [$inst getName] -> line
  set north [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match line_* $pin]} continue
    set port line${line}_[string range $pin 5 end]
    lassign [$iterm getAvgXY] found x y
    set x [on_track [ord::dbu_to_microns $x] 0.012 0.048]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$north ? $die_height - 0.144 : 0.144}]] \
      -pin_size {0.024 0.288} -force_to_die_boundary
    incr line_pins
  }
}
puts "pins: $line_pins line ports on the north and south edges"

# Place a list of ports on the west edge on M4, north to south from y
proc place_west {ports y pitch} {
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list 0.144 [on_track $y 0.012 0.048]] \
      -pin_size {0.288 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return $y
}

# Order bus bits from 0 up within each group
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Put the clocks and resets at the band's centre line, AHB-Lite above them and test below
set pitch 0.576
set centre [expr {$die_height / 2}]
set clocks [port_names {HCLK CLK_HI CLK_LO SCAN_CLK rst_n HRESETn}]
set ahb [port_names {HSEL HTRANS* HWRITE HSIZE* HADDR* HWDATA* HREADY HREADYOUT HRESP HRDATA*}]
set test [port_names {test_mode scan_en scan_in* scan_out*}]
set clock_top [expr {$centre + ([llength $clocks] - 1) * $pitch}]
place_west $ahb [expr {$clock_top + ([llength $ahb] + 1) * $pitch}] $pitch
place_west $clocks $clock_top [expr {2 * $pitch}]
place_west $test [expr {$clock_top - [llength $clocks] * 2 * $pitch}] $pitch
puts "pins: [llength $clocks] clock and reset, [llength $ahb] AHB-Lite and [llength $test] test ports on the west edge"

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced]"
}
