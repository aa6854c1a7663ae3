# Top after the clock trunks and trees

# Save the trees before any repair, as a restart point
write_db $::env(RESULTS_DIR)/4_1_trees.odb

# Estimate clock wires on M6, as the tree was built
set_wire_rc -clock -layer M6

# Read the constraints again, so the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Read the late-early mean arrival of a rising clock at a pin, in ps at the slow corner
proc pin_arrival {pin clock} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock slow]} {
    error "clock tap: no slow $clock arrival at $pin: $found"
  }
  return [expr {1e12 * [dict get $found $clock slow]}]
}

# Measure the lane flops' latency and the mean latency of the registers below each tap
# A lane flop sits the partition's own latency (mux and tree) after its clock pin.
proc tap_latencies {} {
  set block [ord::get_db_block]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK_HI]
  set pins 0.0
  foreach line {0 1 2 3 4 5 6 7} {
    set pins [expr {$pins + [pin_arrival u_line$line/CLK_HI CLK_HI]}]
  }
  set lane_ps [expr {$pins / 8 + $::env(PARTITION_LATENCY_PS)}]

  # Trace each register back to its tap through the tree's buffers and gates
  set sums [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
  set counts [dict create 0 0 1 0 2 0 3 0]
  dict for {pin corners} $registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    set column ""
    for {set depth 0} {$depth < 40 && $column eq ""} {incr depth} {
      if {[regexp {^clk_hi_sinks_(\d)$} [$net getName] -> column]} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set input "NULL"
      foreach pin_name {A CLK} {
        set iterm [$driver findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set input $iterm
          break
        }
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$column eq ""} continue
    dict set sums $column [expr {[dict get $sums $column] + 1e12 * [dict get $corners slow]}]
    dict incr counts $column
  }
  set result [list $lane_ps]
  foreach column {0 1 2 3} {
    if {[dict get $counts $column] == 0} {
      error "clock tap: no register traced to tap $column"
    }
    lappend result [expr {[dict get $sums $column] / [dict get $counts $column]}]
  }
  return $result
}

# Put one delay buffer ahead of a tap
proc delay_tap {column index} {
  set block [ord::get_db_block]
  set tap [$block findInst clk_hi_tap_$column]
  set input [[$tap findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clk_hi_tap_${column}_delay_$index]
  set net [odb::dbNet_create $block clk_hi_tap_${column}_delayed_$index]
  $net setSigType CLOCK
  $input setDoNotTouch 0
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  $input setDoNotTouch 1
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Delay each tap to the lane flops' latency
# The trunks reach the partitions' pins with no load of their own, while the top's registers sit below trees of
# their own. A buffer chain ahead of each tap closes the gap, so the line stores and the lanes share one latency.
set added [dict create 0 0 1 0 2 0 3 0]
for {set round 0} {$round < 40} {incr round} {
  set latencies [tap_latencies]
  set lane_ps [lindex $latencies 0]
  set changed 0
  foreach column {0 1 2 3} {
    set top_ps [lindex $latencies [expr {$column + 1}]]
    set gap [expr {$lane_ps - $top_ps}]
    puts [format "clock tap %d: lane flops %.1f ps, top registers %.1f ps, gap %.1f ps, %d buffers" \
      $column $lane_ps $top_ps $gap [dict get $added $column]]
    if {$gap > 12.0} {
      delay_tap $column [dict get $added $column]
      dict incr added $column
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# Repair setup and hold on the built tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Tie the supply pins of the trunk and tap buffers
# They are created in the database directly and marked do not touch, which global_connect skips.
source $::env(FLOW_LIB_DIR)/tie_supplies.tcl
tie_supplies
