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

# Trace a register's clock pin back through the tree's buffers and gates to the first net that matches a pattern
proc clock_source {iterm pattern} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[regexp $pattern [$net getName] -> name]} {
      return $name
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input "NULL"
    foreach pin_name {A CLK} {
      set iterm [$driver findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Measure the lane flops' mean latency
# A lane flop sits the partition's own latency (mux and tree) after its clock pin.
proc lane_mean {} {
  sta::worst_slack_cmd max
  set pins 0.0
  foreach line {0 1 2 3 4 5 6 7} {
    set pins [expr {$pins + [pin_arrival u_line$line/CLK_HI CLK_HI]}]
  }
  return [expr {$pins / 8 + $::env(PARTITION_LATENCY_PS)}]
}

# Measure the top's CLK_HI sinks in groups, each group the sinks of one clock driver: {tap driver} -> {sum count pins}
# The sinks are the registers and the SRAM clock pins. Each group is traced to the tap that it hangs on.
proc sink_groups {} {
  set block [ord::get_db_block]
  set sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK_HI] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set port [lindex [split [get_full_name $pin] /] end]
    lappend sinks [$inst findITerm $port] [expr {1e12 * [dict get $corners slow]}]
  }
  foreach ram [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    set pin [sta::find_pin [get_full_name $ram]/clk]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found CLK_HI slow]} {
      lappend sinks [[sta::sta_to_db_inst $ram] findITerm clk] [expr {1e12 * [dict get $found CLK_HI slow]}]
    }
  }
  set groups {}
  foreach {iterm time} $sinks {
    set tap [clock_source $iterm {^clk_hi_sinks_([a-z]+[0-9]?)$}]
    if {$tap eq ""} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    set key [list $tap $driver]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0.0 0 {}]
    }
    lassign [dict get $groups $key] sum count iterms
    dict set groups $key [list [expr {$sum + $time}] [expr {$count + 1}] [lappend iterms $iterm]]
  }
  if {![dict size $groups]} {
    error "clock tap: no register traced to a tap"
  }
  return $groups
}

# Put one delay buffer ahead of clock loads, on the net that drives them
proc delay_loads {loads name {master BUFx4_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $delayed
    $load setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setDoNotTouch $touch
  $net setDoNotTouch $touch
  $delayed setDoNotTouch $touch
  # Place the buffer on its driver, whose place the tree builder chose for the loads
  set driver [lindex $loads 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Pad both trunks at their roots until the lane flops' mean reaches its target
# The PHY blocks are balanced to 590 ps, so the lane flops' mean must be at least 540 ps while the latest stays within
# 590. The twin trunks get the same number of buffers, so CLK_LO stays level with CLK_HI.
set padding 0
for {set round 0} {$round < 12} {incr round} {
  set mean_ps [lane_mean]
  puts [format "trunk root: lane flops' mean %.1f ps, target %.1f ps, %d buffers on each leg" $mean_ps $::env(LANE_MEAN_PS) $padding]
  if {$mean_ps >= $::env(LANE_MEAN_PS) - 8.0} break
  foreach leg {clk_hi clk_lo} {
    set loads {}
    foreach iterm [[$block findNet $leg] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    delay_loads $loads ${leg}_root_delay_$padding
  }
  incr padding
  estimate_parasitics -placement
}

# Delay each tap until its latest group of sinks reaches the lane flops' mean
# The trunks reach the partitions' pins with no load of their own, while the top's registers sit below trees of
# their own. Routed, the top's registers came about 20 ps later against the tree step's estimate than the lane flops
# did (run lepidolite_ec-eco-1), so they are aimed that much earlier.
set target_ps [expr {[lane_mean] - $::env(TOP_SINK_OFFSET_PS)}]
set added {}
for {set round 0} {$round < 40} {incr round} {
  set latest {}
  dict for {key value} [sink_groups] {
    lassign $key tap driver
    lassign $value sum count iterms
    set mean [expr {$sum / $count}]
    if {![dict exists $latest $tap] || $mean > [dict get $latest $tap]} {
      dict set latest $tap $mean
    }
  }
  set changed 0
  dict for {tap top_ps} $latest {
    set count [expr {[dict exists $added $tap] ? [dict get $added $tap] : 0}]
    set gap [expr {$target_ps - $top_ps}]
    puts [format "clock tap %s: target %.1f ps, latest group %.1f ps, gap %.1f ps, %d buffers" \
      $tap $target_ps $top_ps $gap $count]
    if {$gap > 12.0} {
      delay_loads [list [[$block findInst clk_hi_tap_$tap] findITerm A]] clk_hi_tap_${tap}_delay_$count
      dict incr added $tap
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# Delay each early group of sinks to the target, on a buffer chain between its driver and the group alone
# A tap's leaves came out 60 to 93 ps apart on the first pass (run lepidolite_ec-eco-1), the nearest ones earliest.
# The chain goes ahead of the group's own pins, since a driver can also feed other buffers and gates of the tree.
# A BUFx4 takes about 22 ps at SS.
for {set round 0} {$round < 3} {incr round} {
  set padded 0
  set low 1e9
  set high -1e9
  dict for {key value} [sink_groups] {
    lassign $key tap driver
    lassign $value sum count iterms
    set mean [expr {$sum / $count}]
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
    set gap [expr {$target_ps - $mean}]
    if {$gap <= 12.0} continue
    set group [regsub -all {[^A-Za-z0-9_]} $driver _]
    for {set index 0} {$index < max(1, int(round($gap / 22.0)))} {incr index} {
      delay_loads $iterms clock_pad_${group}_${round}_$index
      incr padded
    }
  }
  puts [format "clock leaves: round %d, group means %.1f to %.1f ps, target %.1f ps, %d buffers added" \
    $round $low $high $target_ps $padded]
  if {!$padded} break
  estimate_parasitics -placement
}

# Report the latest groups
set rows {}
dict for {key value} [sink_groups] {
  lassign $value sum count iterms
  lappend rows [list [expr {$sum / $count}] $count {*}$key]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
  puts [format "clock leaves: latest group %.1f ps, %d sinks, tap %s, driver %s" {*}$row]
}

# Delay the host clock's scan leg to the mean latency of the top's CLK_HI registers
# In SCAN_SHIFT both trees run on SCAN_CLK, and the HCLK tree arrived about 550 ps before the CLK_HI tree (run
# lepidolite_ec-eco-1). The chain goes between the shared SCAN_CLK gate and the HCLK root mux alone, so the
# functional HCLK tree, and with it the AHB and HRESETn budgets, keeps its short latency. The functional modes
# give the gap, since both trees hang on their roots the same way in shift. An RVT BUFx2 with one load takes
# 25.6 ps at SS (24.7 to 26.7 ps on the chain of the first tree step of this outline).
proc mean_latency {clock} {
  set found [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  dict for {pin corners} $found {
    set sum [expr {$sum + 1e12 * [dict get $corners slow]}]
  }
  return [expr {$sum / [dict size $found]}]
}
set hclk_root ""
foreach iterm [[$block findNet hclk] getITerms] {
  if {[$iterm isOutputSignal]} {
    set hclk_root [$iterm getInst]
  }
}
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_port [$input getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set scan_leg ""
foreach iterm [$hclk_root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] SCAN_CLK 6]} {
    set scan_leg $iterm
  }
}
if {$scan_leg eq ""} {
  error "host clock: no SCAN_CLK leg at the HCLK root mux [$hclk_root getName]"
}
set gap [expr {[mean_latency CLK_HI] - [mean_latency HCLK]}]
set stages [expr {max(0, int(round($gap / 25.6)))}]
for {set count 0} {$count < $stages} {incr count} {
  delay_loads [list $scan_leg] hclk_scan_delay_$count BUFx2_ASAP7_75t_R
}
puts [format "host clock: HCLK registers %.1f ps behind the CLK_HI registers, %d buffers on the SCAN_CLK leg of %s" \
  $gap $stages [$hclk_root getName]]

# Read the constraints again, so the port budgets count from the balanced tree
# The first reading above came before the taps and leaves were delayed to the lane flops' mean, which moved the
# top's registers from about 420 to 511 ps: the line inputs' -max then carried a 156 ps PHY offset where sign-off
# counted 67.2 ps (run lepidolite_ec-route-4), and repair and every later report read the line ports about 90 ps
# too tight. Read again, the worst line input at global route went from -119.1 to -0.5 ps (runs
# lepidolite_ec-grt-5 and lepidolite_ec-grt-6).
read_sdc $::env(TOP_FLOW_SDC)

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
