# Top ECO step: pad each partition's CLK_LO pin to its CLK_HI pin
# Sourced by the ECO after the slow corner's parasitics are read, with the clocks propagated. In run
# lepidolite_ec-route-7 the CLK_LO trunk reached lines 2 to 7 18 to 39 ps before the CLK_HI trunk did at SS, since
# the H's routed wires differ between the twin trunks (CLK_LO's west branch in the north channel alone took 45 ps).
# The lane flops' mean in FUNC_106 was then 535.0 ps, below its 540 ps floor, while FUNC_212's was 546.3 ps. Each
# CLK_LO pin gets a BUFx4 ahead of it for each ECO_LANE_PAD_STEP_PS (one such buffer with one load at SS) of its lag
# behind the same partition's CLK_HI pin, rounded to the nearest, so a partition's lanes sit at the same latency in
# both functional modes and its two clock pins stay level, as its own sign-off takes them.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set pad_step $::env(ECO_LANE_PAD_STEP_PS)
proc lane_pin_arrival {name} {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "eco: lane pad: no clock arrival at $name"
  }
  return $arrival
}
set lane_pads 0
foreach line {0 1 2 3 4 5 6 7} {
  set hi [lane_pin_arrival u_line$line/CLK_HI]
  set lo [lane_pin_arrival u_line$line/CLK_LO]
  set count [expr {max(0, int(round(($hi - $lo) / $pad_step)))}]
  puts [format "eco: lane pad: line %d CLK_HI %.1f ps, CLK_LO %.1f ps, %d buffers" $line $hi $lo $count]
  set iterm [[$block findInst u_line$line] findITerm CLK_LO]
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: lane pad: no driver on [$net getName]"
    }
    set name clk_lo_lane_pad_${line}_$index
    set buffer [odb::dbInst_create $block $pad_master $name]
    set padded [odb::dbNet_create $block ${name}_out]
    $padded setSigType CLOCK
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $padded
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $net setDoNotTouch $touch
    $padded setDoNotTouch 1
    $buffer setDoNotTouch 1
    # On the leaf buffer that the trunk put in the channel; legalization moves it to a free site beside it
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr lane_pads
  }
}
puts "eco: lane pad: $lane_pads buffers"
