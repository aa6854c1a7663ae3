# ECO measurement of one mode at one corner

# Read one corner alone and the routed database with its extracted parasitics
# Times are in the Liberty unit, ps.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
foreach lib $::env(ECO_LIB_FILES) {
  read_liberty $lib
}
set start $::env(ECO_START)
read_db $start.odb
read_spef $start.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco: measuring $mode at $corner on $start"

# List hold endpoints inside the margin, with the setup slack that a delay buffer would use
set hold_out [open $::env(ECO_OUT)/hold_${mode}_$corner.txt w]
set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN_PS)]
set ends {}
foreach path $paths {
  lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Look up setup after the hold list is complete, because a new search frees the paths of the last one
foreach {pin slack} $ends {
  set endpoint [get_pins -quiet $pin]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports $pin]
  }
  set setup [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
  set setup_slack [expr {$setup eq "" ? "unconstrained" : [format %.1f [get_property $setup slack]]}]
  puts $hold_out [format "%s %.1f %s" $pin $slack $setup_slack]
}
close $hold_out
puts "eco: $mode $corner [expr {[llength $ends] / 2}] hold endpoints within $::env(ECO_HOLD_MARGIN_PS) ps"

# List nets whose loads see a slew above the ECO's own limit
# The limit sits below the Liberty one (320 ps at the fast corner), so each split leaves some slew in hand.
set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_out [open $::env(ECO_OUT)/slew_${mode}_$corner.txt w]
set nets {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
    continue
  }
  # A port's net carries the port's own name
  set pin [get_pins -quiet $name]
  set net [get_full_name [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets $name]}]]
  if {$net ni $nets} {
    lappend nets $net
    puts $slew_out "$net $slew $limit"
  }
}
close $slew_out
puts "eco: $mode $corner [llength $nets] nets with a load slew above $::env(ECO_MAX_SLEW_PS) ps"

# List the clock nets whose sinks see a slew above the clock limit, where one is asked for
# Sign-off holds the registers' clock pins to 60 ps at TT, and reads each pin's slew from its timing vertex, as this
# does. The Liberty limits that report_check_types uses are far above that on clock pins.
if {[info exists ::env(ECO_CLOCK_SLEW_PS)]} {
  set clock_out [open $::env(ECO_OUT)/clock_slew_${mode}_$corner.txt w]
  set worst [dict create]
  set pins 0
  foreach pin [all_registers -clock_pins] {
    # Sign-off's limit is on the registers' pins; the SRAMs' clock pins are left to their Liberty limit
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} {
      continue
    }
    incr pins
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
      dict set worst $net $slew
    }
  }
  dict for {net slew} $worst {
    puts $clock_out [format "%s %.2f %.2f" $net $slew $::env(ECO_CLOCK_SLEW_PS)]
  }
  close $clock_out
  puts "eco: $mode $corner $pins clock pins on [dict size $worst] nets with a slew above $::env(ECO_CLOCK_SLEW_PS) ps"
}
