# Line partition after the clock tree

# Read the constraints again, so the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(EC_LINE_SDC)
estimate_parasitics -placement

# Hang the mux gates and the leg flops straight on the clock pins
# The tree builder buffers each raw leg net as a tree of its own, which puts two buffers (55 ps at SS) ahead of
# the mux gate and a chain of its own delay buffers ahead of the leg flops. Both are taken out, and the leg flops
# get their delay back from the taps below, measured against the finished lane tree.
set block [ord::get_db_block]
foreach {port leg} {CLK_HI hi CLK_LO lo} {
  set port_net [[$block findBTerm $port] getNet]
  foreach inst [$block getInsts] {
    if {![string match "u_clock_mux.u_${leg}_*" [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq $port_net} continue
    $clock_pin disconnect
    $clock_pin connect $port_net
  }
}

# Remove tree buffers that now drive nothing
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set swept 1
  }
}
puts "leg clocks: mux gates and leg flops on the clock pins, $removed tree buffers removed"
estimate_parasitics -placement

# Mean latency of the lane flops and of one leg's own flops, in ps at the slow corner
# The unused leg's gate is opened for the measurement alone, so both legs reach the lane flops.
proc leg_latencies {clock pattern} {
  set gate [get_cells u_clock_mux.u_lo_gate.u_icg]
  unset_case_analysis [get_pins u_clock_mux.u_lo_gate.u_icg/ENA]
  unset_disable_timing -from CLK -to GCLK $gate
  set found [dict get [::clock_arrival::latencies] $clock]
  set_case_analysis 0 [get_pins u_clock_mux.u_lo_gate.u_icg/ENA]
  set_disable_timing -from CLK -to GCLK $gate
  set lane {}
  set leg {}
  dict for {pin corners} $found {
    set time [expr {1e12 * [dict get $corners slow]}]
    if {[string match $pattern [get_full_name $pin]]} {
      lappend leg $time
    } else {
      lappend lane $time
    }
  }
  if {![llength $lane] || ![llength $leg]} {
    error "leg taps: $clock reaches [llength $lane] lane flops and [llength $leg] leg flops"
  }
  return [list [expr {[tcl::mathop::+ {*}$lane] / [llength $lane]}] [expr {[tcl::mathop::+ {*}$leg] / [llength $leg]}] [llength $leg]]
}

# Walk up from a leg flop's clock pin through the leg's own tree buffers to the input that the leg pin feeds
proc leg_root {pin} {
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers]} {
      return $pin
    }
    set driver [get_cells -of_objects [lindex $drivers 0]]
    if {![string match BUF* [get_property $driver ref_name]]} {
      return $pin
    }
    set pin [get_pins [get_full_name $driver]/A]
  }
}

# Delay each leg's flops to the lane tree's latency
# The leg flops take the raw leg clock, while the lane flops sit behind the mux and the lane tree. A buffer chain
# on the leg flops' clock closes that gap, so their paths to and from the lane need neither skew nor hold buffers.
set tap_cell BUFx4_ASAP7_75t_L
foreach {clock leg} {CLK_HI hi CLK_LO lo} {
  set pattern "u_clock_mux.u_${leg}_*/CLK"
  set flop_pins [get_pins -quiet "u_clock_mux.u_${leg}_reset.u_sync.*/CLK u_clock_mux.u_${leg}_enable.*/CLK"]
  if {![llength $flop_pins]} {
    error "leg taps: no $leg leg flops"
  }
  set flop [$block findInst [get_full_name [get_cells -of_objects [lindex $flop_pins 0]]]]
  set location [lmap coordinate [$flop getLocation] {ord::dbu_to_microns $coordinate}]
  set added 0
  set batch 1
  set step 0.0
  while {1} {
    lassign [leg_latencies $clock $pattern] lane_ps leg_ps count
    set gap [expr {$lane_ps - $leg_ps}]
    puts [format "leg taps: %s lane %.1f ps, %d leg flops %.1f ps, gap %.1f ps, %d buffers" $clock $lane_ps $count $leg_ps $gap $added]
    if {$added && $step == 0.0} {
      set step [expr {($first_gap - $gap) / $added}]
    }
    if {$added == 0} {
      set first_gap $gap
    }
    if {$gap < 12.0 || $added >= 24} break

    # Insert the rest of the chain at once, once the first buffer has given the delay of one
    if {$step > 0.0} {
      set batch [expr {max(1, int(($gap - 0.5 * $step) / $step))}]
    }
    for {set count 0} {$count < $batch} {incr count} {
      set root [leg_root [lindex $flop_pins 0]]
      if {[get_full_name $root] eq [get_full_name [lindex $flop_pins 0]]} {
        set root $flop_pins
      }
      insert_buffer -buffer_cell $tap_cell -load_pins $root -location $location \
        -buffer_name leg_tap_${leg}_$added -net_name leg_clock_${leg}_$added
      incr added
    }
    estimate_parasitics -placement
  }
}

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
