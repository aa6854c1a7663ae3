# Line partition pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Place ports west to east on M5 tracks, each bus bit 0 first
proc place_ports {patterns edge_y x pitch} {
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    foreach port [lsort -dictionary $names] {
      set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $port -layer M5 -location [list $track $edge_y] -pin_size {0.024 0.288} -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
  }
}

# Count the ports that a list of patterns finds
proc count_ports {patterns} {
  set count 0
  foreach pattern $patterns {
    incr count [llength [get_ports $pattern]]
  }
  return $count
}

# Line side on the north edge, in the PHY's order
set line_order {
  line_phy_lo line_sample_valid line_tx_ref* line_rx_sample* line_clean_valid line_rx_clean*
  line_tone_valid line_tone_ready line_tone_index* line_tone_tx_re* line_tone_tx_im*
  line_tone_rx_re* line_tone_rx_im* line_err_valid line_err_re* line_err_im* line_clk_lo
}
set line_count [count_ports $line_order]
set line_pitch [expr {floor(($width - 4.0) / $line_count / 0.048) * 0.048}]
set line_start [expr {($width - ($line_count - 1) * $line_pitch) / 2}]
place_ports $line_order $height $line_start $line_pitch
puts "pins: $line_count line ports on the north edge at $line_pitch um"

# Clocks at the middle of the south edge
set link_pitch 0.576
set middle [expr {$width / 2}]
place_ports CLK_HI 0 [expr {$middle - $link_pitch}] 0
place_ports CLK_LO 0 [expr {$middle + $link_pitch}] 0

# Test controls, reset and link inputs west of the clocks
set west_order {test_mode scan_en scan_in* rst_n cfg_* coef_rsp_*}
set west_count [count_ports $west_order]
place_ports $west_order 0 [expr {$middle - (2 + $west_count) * $link_pitch}] $link_pitch

# Link outputs and scan outputs east of the clocks
set east_order {coef_rd_* coef_inc_* stat_* scan_out*}
place_ports $east_order 0 [expr {$middle + 3 * $link_pitch}] $link_pitch
puts "pins: [expr {$west_count + 2 + [count_ports $east_order]}] link, clock and test ports on the south edge at $link_pitch um"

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
