# ECO on the routed database

# Read the routed database and its flow constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set start $::env(ECO_START)
read_db $start.odb
read_sdc $start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "eco: starting from $start.odb"

# Collect the hold endpoints and slow nets that the measurements listed
# An endpoint whose setup slack is small at the corner that listed it is left alone, since a delay buffer there
# would only move the miss to setup.
# A mode named in ECO_HOLD_MODE_PINS gives only the endpoints that match its pattern.
set mode_pins [expr {[info exists ::env(ECO_HOLD_MODE_PINS)] ? $::env(ECO_HOLD_MODE_PINS) : {}}]
# A mode named in ECO_HOLD_SKIP_MODE_MASTERS leaves the pins of the masters listed for it alone in that mode only
set skip_mode_masters [expr {[info exists ::env(ECO_HOLD_SKIP_MODE_MASTERS)] ? $::env(ECO_HOLD_SKIP_MODE_MASTERS) : {}}]
set skipped_in_mode [dict create]
set hold_pins [dict create]
foreach file [lsort [glob -nocomplain $::env(ECO_OUT)/hold_*.txt]] {
  regexp {^hold_(.*)_[^_]+\.txt$} [file tail $file] -> mode
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line pin hold setup
    if {$hold >= $::env(ECO_HOLD_FIX_PS)} {
      continue
    }
    if {[dict exists $mode_pins $mode] && ![string match [dict get $mode_pins $mode] $pin]} {
      continue
    }
    if {[info exists ::env(ECO_HOLD_SKIP_PINS)] && [string match $::env(ECO_HOLD_SKIP_PINS) $pin]} {
      dict incr skipped_in_mode "$mode pins matching $::env(ECO_HOLD_SKIP_PINS)"
      continue
    }
    if {[dict exists $skip_mode_masters $mode]} {
      set endpoint [get_pins -quiet $pin]
      if {[llength $endpoint] == 1} {
        set master [[[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getMaster] getName]
        if {$master in [dict get $skip_mode_masters $mode]} {
          dict incr skipped_in_mode "$mode $master"
          continue
        }
      }
    }
    # The chain costs ECO_HOLD_STEP_PS of setup a buffer at this corner, and ECO_SETUP_KEEP_PS must remain
    set cost [expr {$::env(ECO_SETUP_KEEP_PS) + (([info exists ::env(ECO_HOLD_STEP_PS)]) ? \
      max(1, int(ceil(($::env(ECO_HOLD_FIX_PS) - $hold) / $::env(ECO_HOLD_STEP_PS)))) * $::env(ECO_HOLD_STEP_PS) : 0)}]
    if {$setup ne "unconstrained" && $setup < $cost} {
      puts "eco: left $pin, hold $hold ps but setup only $setup ps, below $cost ps ([file tail $file])"
      continue
    }
    if {![dict exists $hold_pins $pin] || $hold < [dict get $hold_pins $pin]} {
      dict set hold_pins $pin $hold
    }
  }
  close $channel
}
# The nets that the measurement files of a kind list, each once, in the order of the files
proc listed_nets {kind} {
  set nets {}
  foreach file [lsort [glob -nocomplain $::env(ECO_OUT)/${kind}_*.txt]] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      set net [lindex $line 0]
      if {$net eq ""} {
        continue
      }
      if {$net ni $nets} {
        lappend nets $net
      }
      if {![info exists ::listed_worst($kind,$net)] || [lindex $line 1] > $::listed_worst($kind,$net)} {
        set ::listed_worst($kind,$net) [lindex $line 1]
      }
    }
    close $channel
  }
  return $nets
}
set slow_nets [listed_nets slew]
set clock_nets [listed_nets clock_slew]
if {[info exists ::env(ECO_SPLIT_NETS)] && !$::env(ECO_SPLIT_NETS)} {
  puts "eco: [llength $slow_nets] slow nets listed, none split"
  set slow_nets {}
}
if {[llength [glob -nocomplain $::env(ECO_OUT)/hold_*.txt]] == 0} {
  error "eco: no measurement in $::env(ECO_OUT)"
}
dict for {key count} $skipped_in_mode {
  puts "eco: left $count pins in [lindex $key 0]: [lrange $key 1 end]"
}
puts "eco: [dict size $hold_pins] hold endpoints below $::env(ECO_HOLD_FIX_PS) ps, [llength $slow_nets] slow nets,\
  [llength $clock_nets] clock nets with a slow pin"

# Free the filler sites and snapshot the global routes
remove_fillers
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}
global_route -start_incremental

# Find the instances that an edit added
proc new_insts {before} {
  set old [dict create]
  foreach inst $before {
    dict set old $inst 1
  }
  lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $old $inst]} continue
    set inst
  }
}

# Delay each hold endpoint with a chain of buffers beside its cell
# The chain has one buffer for each ECO_HOLD_STEP_PS of the miss below the fix level, and a single buffer where
# that is not set.
set step [expr {[info exists ::env(ECO_HOLD_STEP_PS)] ? $::env(ECO_HOLD_STEP_PS) : 1e9}]
set buffers {}
set count 0
set skip_masters [expr {[info exists ::env(ECO_HOLD_SKIP_MASTERS)] ? $::env(ECO_HOLD_SKIP_MASTERS) : {}}]

# Read the slow corner's setup slack of each endpoint before any edit
# The measurements give setup at the corner that listed the hold miss, often the fast one, so a chain is also held
# to the slow corner, where each buffer of it costs ECO_HOLD_STEP_SLOW_PS.
set slow_setup [dict create]
if {[info exists ::env(ECO_HOLD_STEP_SLOW_PS)]} {
  read_spef $start.spef
  set_propagated_clock [all_clocks]
  dict for {name hold} $hold_pins {
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] == 0} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
    if {$path ne ""} {
      dict set slow_setup $name [get_property $path slack]
    }
  }
}

# A level's own steps on the timed database, such as the top's clock pads, which add their cells to the buffers
if {[info exists ::env(ECO_EXTRA_SCRIPT)]} {
  if {![info exists ::env(ECO_HOLD_STEP_SLOW_PS)]} {
    error "eco: ECO_EXTRA_SCRIPT needs the slow corner's parasitics (ECO_HOLD_STEP_SLOW_PS)"
  }
  foreach script $::env(ECO_EXTRA_SCRIPT) {
    source $script
  }
}

# The sizes of each family that the ECO swaps a cell through, smallest first
set family_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

# Swap a cell to the size some steps up its family at the same threshold, for a reason that the log names
# Returns the new master's name, or an empty string where the cell is left, with the reason printed.
proc size_up {inst steps what} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(([A-Z]+)x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size family suffix]
      || ![dict exists $::family_sizes $family]} {
    puts "eco: left $what, driven by a $master"
    return ""
  }
  set sizes [dict get $::family_sizes $family]
  set at [lsearch $sizes $size]
  set next [lindex $sizes [expr {min([llength $sizes] - 1, $at + $steps)}]]
  if {$at < 0 || $next eq $size} {
    puts "eco: left $what, its driver already a $master"
    return ""
  }
  set new_master [[ord::get_db] findMaster $next$suffix]
  if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
    puts "eco: left $what, no swap from $master to $next$suffix"
    return ""
  }
  return $next$suffix
}

# Strengthen the weak drivers on the slow corner's closest setup paths
# A path within ECO_SETUP_SIZE_PS of its setup limit gets each buffer or inverter on it whose slew at the path's
# next pin passes ECO_SETUP_SLEW_PS two sizes up its family. In run lepidolite_ec-route-7 twelve endpoints in line
# store 3 missed by up to 12.6 ps behind a scan flop's output, a BUFx2 with 20 loads (183 ps of slew), an INVx2 with
# 7 (152 ps) and a BUFx2 with 13 (100 ps). After that run's ECO, which routed every net again, a phasor path missed
# by 9.4 ps behind an INVx5 whose wire reached its next buffer at 134 ps. A larger cell is wider, so it is legalized
# with the ECO's buffers.
set sized {}
if {[info exists ::env(ECO_SETUP_SIZE_PS)]} {
  if {![info exists ::env(ECO_HOLD_STEP_SLOW_PS)]} {
    error "eco: ECO_SETUP_SIZE_PS needs the slow corner's parasitics (ECO_HOLD_STEP_SLOW_PS)"
  }
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_SIZE_PS)]
  set weak {}
  foreach path $paths {
    set driver ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical]} continue
      if {[get_property $pin is_port]} {
        set driver ""
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      # The slew at the path's next pin, where a long wire shows as well as a heavy load
      if {$driver eq ""} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $::env(ECO_SETUP_SLEW_PS)} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      if {$inst ni $weak} {
        lappend weak $inst
      }
    }
  }
  foreach inst $weak {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)x} $master]} {
      continue
    }
    set new_master [size_up $inst 2 [$inst getName]]
    if {$new_master ne ""} {
      lappend sized $inst
      puts "eco: sized [$inst getName] from $master to $new_master"
    }
  }
  puts "eco: [llength $paths] setup endpoints within $::env(ECO_SETUP_SIZE_PS) ps at SS, [llength $sized] drivers sized"
}

# Take the closest setup paths' logic to the fastest threshold
# After the sizing, each combinational cell of a path within ECO_SETUP_VT_PS of its setup limit at SS that is LVT or
# RVT becomes the SLVT cell of the same function, size and footprint, so its wires stay. A cell whose own hold slack
# at SS is below ECO_SETUP_VT_HOLD_PS is left, since a faster cell also shortens the hold paths through it, and so is
# every delay buffer that a hold repair put in (the flow's hold* and the ECO's eco_hold* cells). In run
# lepidolite_ec-eco-4 the phasor path unit_one[22] to partial_im[54] missed by 10.0 ps after sizing, through six LVT
# or RVT buffers and gates (place9985 alone, a BUFx2 of LVT, took 45.5 ps).
set swapped {}
if {[info exists ::env(ECO_SETUP_VT_PS)]} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_VT_PS)]
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $candidates $inst]} continue
      dict set candidates $inst $pin
    }
  }
  set held 0
  dict for {inst pin} $candidates {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master isSequential]} continue
    if {[regexp {^(.*/)?(eco_)?hold[0-9_]} [$inst getName]]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> function]} continue
    set net [$inst findITerm [get_property $pin lib_pin_name]]
    if {[$net getNet] ne "NULL" && [[$net getNet] getSigType] eq "CLOCK"} continue
    set fast [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
    if {$fast eq "NULL"} continue
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold < $::env(ECO_SETUP_VT_HOLD_PS)} {
      incr held
      continue
    }
    set old [$master getName]
    if {[$inst swapMaster $fast]} {
      lappend swapped $inst
      puts "eco: swapped [$inst getName] from $old to [$fast getName]"
    }
  }
  puts "eco: [llength $paths] setup endpoints within $::env(ECO_SETUP_VT_PS) ps at SS, [llength $swapped] cells taken to\
    SLVT, $held left for their hold slack"
}
dict for {name hold} $hold_pins {
  set pin [get_pins -quiet $name]
  set bterm NULL
  if {[llength $pin] == 0} {
    # An output port, such as a scan chain's last output in shift, gets its chain ahead of the port, at its pin
    set pin [get_ports -quiet $name]
    set bterm [$block findBTerm $name]
    if {[llength $pin] != 1 || $bterm eq "NULL" || [get_property $pin direction] ne "output"} {
      puts "eco: left $name ($hold ps), not a cell pin or an output port"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] in $skip_masters} {
      puts "eco: left $name ($hold ps), a pin of [[$inst getMaster] getName]"
      continue
    }
    # Put the chain at the pin itself
    # A hardened block's origin lies up to its whole width from the pin, and chains placed there before the
    # partitions' line pins in run lepidolite_ec-route-5 drove 0.3 ns slews over the wire back and cost 230.8 ps
    # of setup at SS; a cell's origin is within a few um of its pins.
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found pin_x pin_y
    if {!$found} {
      set location [$inst getLocation]
      lassign $location pin_x pin_y
    }
  }
  set x [ord::dbu_to_microns $pin_x]
  set y [ord::dbu_to_microns $pin_y]
  set length [expr {max(1, int(ceil(($::env(ECO_HOLD_FIX_PS) - $hold) / $step)))}]
  # A chain that the slow corner's setup cannot take whole is shortened to what it can take
  # u_line0/line_sample_valid missed hold by 6.3 ps in SCAN_SHIFT at FF and 1.1 ps in FUNC_212 at FF with 79.2 ps of
  # setup at SS, 0.8 ps short of its two buffers, and was left whole (run lepidolite_ec-route-7's ECO).
  if {[dict exists $slow_setup $name]} {
    set room [expr {int(floor(([dict get $slow_setup $name] - $::env(ECO_SETUP_KEEP_PS)) / $::env(ECO_HOLD_STEP_SLOW_PS)))}]
    if {$room < 1} {
      puts "eco: left $name ($hold ps), slow setup [format %.1f [dict get $slow_setup $name]] ps leaves no buffer"
      continue
    }
    if {$room < $length} {
      puts "eco: shortened the chain of $name ($hold ps) from $length to $room, slow setup [format %.1f [dict get $slow_setup $name]] ps"
      set length $room
    }
  }
  for {set link 0} {$link < $length} {incr link} {
    set net [expr {$bterm eq "NULL" ? [get_nets -of_objects $pin] : [get_nets [[$bterm getNet] getName]]}]
    set before [$block getInsts]
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    lappend buffers {*}[new_insts $before]
    incr count
  }
  puts "eco: delayed $name ($hold ps) with $length $::env(ECO_HOLD_BUFFER)"
}

# The farther half of a net's loads, each {distance load x y} and sorted by distance, and its centre in DBU
proc far_half {loads} {
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set x 0
  set y 0
  foreach load $far {
    set x [expr {$x + [lindex $load 2]}]
    set y [expr {$y + [lindex $load 3]}]
  }
  return [list $far [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
}

# Give each slow net a repeater
# A net with several loads gets an ECO_SPLIT_BUFFER at the centre of its farther half of the loads, which that
# buffer then drives. A net with one load, such as a register's output across the die to another register
# (u_store/host_word_far[11], 466.6 ps at SS in run lepidolite_ec-route-5), gets the buffer halfway between its
# driver and that load. The driver may be a cell, a hardened block's pin or an input port: flow repair leaves a port
# under case analysis (test_mode) unbuffered.
set count 0
foreach name $slow_nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set port [get_ports -quiet -of_objects $net]
  if {[llength $driver] == 1} {
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [[$driver_inst findITerm [get_property $driver lib_pin_name]] getAvgXY] found x0 y0
    set origin [expr {$found ? [list $x0 $y0] : [$driver_inst getLocation]}]
  } elseif {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set origin [list [$box xMin] [$box yMin]]
  } else {
    puts "eco: left $name, with no single cell or input port driving it"
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$load_inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found lx ly
    set location [expr {$found ? [list $lx $ly] : [$load_inst getLocation]}]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    lappend loads [list $distance $pin {*}$location]
  }
  if {[llength $loads] == 0} {
    puts "eco: left $name, with no cell load"
    continue
  }
  set loads [lsort -real -index 0 $loads]
  if {[llength $loads] == 1} {
    set far $loads
    set load [lindex $loads 0]
    set x [ord::dbu_to_microns [expr {([lindex $load 2] + [lindex $origin 0]) / 2}]]
    set y [ord::dbu_to_microns [expr {([lindex $load 3] + [lindex $origin 1]) / 2}]]
  } else {
    lassign [far_half $loads] far x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
  }
  set before [$block getInsts]
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $net -load_pins [lmap load $far {lindex $load 1}] \
    -location [list $x $y] -buffer_name eco_split_$count -net_name eco_split_net_$count
  lappend buffers {*}[new_insts $before]
  puts [format "eco: split %s, %d of %d loads behind a %s at %.1f %.1f um, the farthest %.1f um from the driver" \
    $name [llength $far] [llength $loads] $::env(ECO_SPLIT_BUFFER) $x $y [ord::dbu_to_microns [lindex $loads end 0]]]
  incr count
}

# Strengthen the driver of each clock net with a slow pin
# Sign-off holds clock pins to 60 ps at TT, and leaf nets of small gated groups that span over 100 um reached
# 103.5 ps (221 pins, run lepidolite_ec-route-5). A buffer that drives such a net takes the size four steps up its
# family at the same threshold (BUFx4 to BUFx8), a clock gate two; a do-not-touch cell (the trunks and taps) and a
# cell already at the largest size are left and listed. A stronger driver shortens the leaf's delay by a few ps.
set resized {}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set dbnet [sta::sta_to_db_net [get_nets -quiet $name]]
    set net $dbnet
  }
  set driver_inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    }
  }
  if {$driver_inst eq "" || [$driver_inst isDoNotTouch] || [[$driver_inst getMaster] isBlock]} {
    puts "eco: left clock net $name, driven by [expr {$driver_inst eq "" ? "a port" : [$driver_inst getName]}]"
    continue
  }
  set master [[$driver_inst getMaster] getName]
  set new_master [size_up $driver_inst [expr {[string match ICG* $master] ? 2 : 4}] "clock net $name"]
  if {$new_master ne ""} {
    lappend resized $driver_inst
    puts "eco: resized [$driver_inst getName] from $master to $new_master for clock net $name"
  }
}

# Give a long clock leaf a second driver
# A larger driver no longer shortens the wire: in run lepidolite_ec-eco-4 a leaf of 18 registers whose farthest
# register sat 71.8 um from its driver still reached 72.4 ps at TT behind a BUFx8. A listed clock net whose farthest
# load lies beyond ECO_CLOCK_CLONE_UM from its driver gets a second driver of the same master on the same input net,
# at the centre of the loads that lie within half that distance of the farthest load, which that driver then takes
# over. The group is drawn round the farthest load and not as the farther half by count: a window leaf of run
# lepidolite_ec-eco-7 had 14 registers within 13 um of its driver and two 63 and 66 um away, and the farther half
# would have put the second driver among the near ones. Where the loads left on the leaf still reach beyond the limit,
# the leaf gets another driver the same way, up to ECO_CLOCK_CLONE_ROUNDS drivers (one by default): drawn round the
# farthest load alone, run lepidolite_ec-eco-7's store leaf of 18 registers over 71.7 um would give up one register.
# A leaf measured above ECO_CLOCK_CLONE_SLEW_PS gets its first second driver at any distance, since the size-up alone
# does not reach the limit there: run lepidolite_ec-eco-9's window leaf of 20 registers, six of them 58 um from its
# driver, went from 102.3 to 86.9 ps at TT behind a BUFx8, while leaves up to 78.5 ps passed after the size-up alone.
set clones 0
set clone_serial 0
set clone_rounds [expr {[info exists ::env(ECO_CLOCK_CLONE_ROUNDS)] ? $::env(ECO_CLOCK_CLONE_ROUNDS) : 1}]
if {[info exists ::env(ECO_CLOCK_CLONE_UM)]} {
  foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [sta::sta_to_db_net [get_nets -quiet $name]]
    }
    for {set round 0} {$round < $clone_rounds} {incr round} {
      set driver_inst ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_inst [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver_inst eq "" || [$driver_inst isDoNotTouch] || [[$driver_inst getMaster] isBlock] || [llength $loads] < 2} {
        break
      }
      set input ""
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq "" || ![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        puts "eco: left clock net $name for a second driver, driven by a [[$driver_inst getMaster] getName]"
        break
      }
      lassign [$driver_inst getLocation] dx dy
      set by_distance {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found lx ly
        if {!$found} {
          lassign [[$iterm getInst] getLocation] lx ly
        }
        lappend by_distance [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm $lx $ly]
      }
      set by_distance [lsort -real -index 0 $by_distance]
      set farthest [ord::dbu_to_microns [lindex $by_distance end 0]]
      set limit $::env(ECO_CLOCK_CLONE_UM)
      if {$round == 0 && [info exists ::env(ECO_CLOCK_CLONE_SLEW_PS)] &&
          $::listed_worst(clock_slew,$name) > $::env(ECO_CLOCK_CLONE_SLEW_PS)} {
        set limit 0
      }
      if {$farthest <= $limit} {
        break
      }
      lassign [lindex $by_distance end] - - fx fy
      set radius [expr {[lindex $by_distance end 0] / 2.0}]
      set far {}
      set x 0
      set y 0
      foreach load $by_distance {
        if {abs([lindex $load 2] - $fx) + abs([lindex $load 3] - $fy) <= $radius} {
          lappend far $load
          set x [expr {$x + [lindex $load 2]}]
          set y [expr {$y + [lindex $load 3]}]
        }
      }
      if {[llength $far] == [llength $by_distance]} {
        puts "eco: left clock net $name for a second driver, its loads lying together [format %.1f $farthest] um from its driver"
        break
      }
      set x [expr {$x / [llength $far]}]
      set y [expr {$y / [llength $far]}]
      # Take the next free name, since the trim round runs on a database whose ECO named its own second drivers
      while {[$block findInst eco_clock_clone_$clone_serial] ne "NULL"} {
        incr clone_serial
      }
      set clone_name eco_clock_clone_$clone_serial
      set clone [odb::dbInst_create $block [$driver_inst getMaster] $clone_name]
      set clone_net [odb::dbNet_create $block ${clone_name}_out]
      $clone_net setSigType CLOCK
      set in_net [$input getNet]
      set in_touch [$in_net isDoNotTouch]
      set touch [$net isDoNotTouch]
      $in_net setDoNotTouch 0
      $net setDoNotTouch 0
      [$clone findITerm [[$input getMTerm] getName]] connect $in_net
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect $clone_net
        }
      }
      foreach load $far {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $in_net setDoNotTouch $in_touch
      $net setDoNotTouch $touch
      $clone_net setDoNotTouch $touch
      $clone setLocation [expr {int($x)}] [expr {int($y)}]
      $clone setPlacementStatus PLACED
      lappend buffers $clone
      incr clones
      puts [format "eco: second driver %s (%s) for clock net %s, %d of %d loads at %.1f %.1f um, the farthest %.1f um away" \
        $clone_name [[$driver_inst getMaster] getName] $name [llength $far] [llength $by_distance] \
        [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]] $farthest]
    }
  }
  puts "eco: $clones second drivers for clock nets"
}

# Legalize the new cells alone
# Every cell of the start database is locked, so only the buffers move into free sites. Two sites of padding on
# each side keep the neighbours' pins reachable; without it the router found no access point on a flop beside the
# split buffer (DRT-1231).
set moved [concat $buffers $resized $sized]
set padded [get_cells -quiet [lmap inst $moved {$inst getName}]]
set_placement_padding -instances $padded -left 2 -right 2

# Pad by master where a new cell's name does not resolve
# A buffer that insert_buffer puts inside a hierarchical instance of the top has an escaped name that get_cells
# does not find, and without padding the router found no access point on a flop's SI pin beside one (DRT-1231,
# first ECO attempt on run lepidolite_ec-route-4).
if {[llength $padded] < [llength $moved]} {
  set padded_masters [lsort -unique [lmap inst $moved {[$inst getMaster] getName}]]
  puts "eco: [expr {[llength $moved] - [llength $padded]}] new or resized cells not found by name, padding every $padded_masters"
  set_placement_padding -masters $padded_masters -left 2 -right 2
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $resized
      && $inst ni $sized} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the padding by master before the check, since the cells of the start database abut
if {[info exists padded_masters]} {
  set_placement_padding -masters $padded_masters -left 0 -right 0
}
check_placement -verbose

# Reroute the nets on both sides of every new buffer, and the nets of the pins listed for it
# insert_buffer ignores the net name it is given for a single load, so the nets are taken from the buffers' pins.
set touched {}
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts "eco: new cell [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
      lappend touched $net
    }
  }
}
# ECO_REROUTE_PINS_FILE lists more such pins, one a line: those where an earlier attempt's route stopped
set reroute_pins [expr {[info exists ::env(ECO_REROUTE_PINS)] ? $::env(ECO_REROUTE_PINS) : {}}]
if {[info exists ::env(ECO_REROUTE_PINS_FILE)] && [file exists $::env(ECO_REROUTE_PINS_FILE)]} {
  set channel [open $::env(ECO_REROUTE_PINS_FILE)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend reroute_pins [string trim $line]
    }
  }
  close $channel
}
foreach name $reroute_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco: no pin $name to reroute"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ni $touched} {
    lappend touched $net
  }
}
foreach net $touched {
  puts "eco: rerouting [$net getName]"
}
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  puts "eco: stopped before routing, as ECO_STOP_BEFORE_ROUTE asks; nothing written"
  exit
}

# With ECO_REROUTE_ALL, every wire but the supplies' is destroyed and the whole level is routed again on its global
# routes. On the top, a route of the touched nets alone stopped five times in its second iteration with DRT-1231, on
# a pin whose net the ECO did not touch and whose wires the router had ripped up near a new buffer (run
# lepidolite_ec-eco-2); a route from the global routes computes the access of every pin.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend touched $net
    }
  }
  puts "eco: rerouting every wired net ([llength $touched])"
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: detailed route done"

# Refill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
source [file join [file dirname [info script]] tie_supplies.tcl]
tie_supplies
check_placement

# Save the database for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $start.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
