# Top ECO step: hang a late lockup latch on the clock net ahead of its leaf buffer
# Sourced by the ECO after the slow corner's parasitics are read, with the clocks propagated. A lockup latch (DLL) is
# transparent while its clock is low, so its active edge is the falling one, which the tree builder and the leaf
# pads do not balance: the host's lockup latch scan_lockup_16 reached 590.2 ps at SS in FUNC_212 on its falling
# edge, 16 ps behind its rising edge and 20 ps behind any other register of the top, on a padded leaf of 20 loads
# behind a BUFx4 (run lepidolite_ec-eco-5, make check-clocks). A latch whose clock arrives later than
# ECO_LOCKUP_LATEST_PS at SS on either edge moves to the input net of the buffer that drives its clock, one level up
# the same tree. The latch only passes the chain's bit from the CLK_HI flop that shares its clock to the host's
# first flop on the 10 ns shift clock, so arriving earlier takes time from no path: hold from that flop into the
# latch gains, and setup into it keeps nearly a whole period.
set lift_limit $::env(ECO_LOCKUP_LATEST_PS)
# The latest latency of either edge: each edge's arrival less that edge's time in the clock's waveform, since the
# falling edge arrives half a period after the rising one
proc lockup_arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "eco: lockup lift: [get_full_name $pin] has [llength $clocks] clocks, not one"
  }
  set clock [sta::find_clock [get_full_name [lindex $clocks 0]]]
  set latest -1e9
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "eco: lockup lift: no $edge clock arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival - $edge_time)}]
  }
  return $latest
}
set lifted 0
set latches 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  incr latches
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    error "eco: lockup lift: [$inst getName] has no clock net"
  }
  set arrival [lockup_arrival [get_pins [$inst getName]/CLK]]
  if {$arrival <= $lift_limit} {
    puts [format "eco: lockup lift: %s at %.1f ps, left" [$inst getName] $arrival]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "eco: lockup lift: [$inst getName] at $arrival ps has no buffer driving [$net getName]"
  }
  set upper [[$driver findITerm A] getNet]
  set ahead [get_property [get_pins [$driver getName]/A] arrival_max_rise]
  set touch [$net isDoNotTouch]
  set upper_touch [$upper isDoNotTouch]
  $net setDoNotTouch 0
  $upper setDoNotTouch 0
  $clock disconnect
  $clock connect $upper
  $net setDoNotTouch $touch
  $upper setDoNotTouch $upper_touch
  puts [format "eco: lockup lift: %s at %.1f ps moved from %s (%s, %d loads left) to %s, whose rise arrives at %.1f ps" \
    [$inst getName] $arrival [$net getName] [[$driver getMaster] getName] [llength [$net getITerms]] \
    [$upper getName] $ahead]
  incr lifted
}
if {$latches == 0} {
  error "eco: lockup lift: no lockup latch in the top"
}
puts "eco: lockup lift: $lifted of $latches latches moved"
