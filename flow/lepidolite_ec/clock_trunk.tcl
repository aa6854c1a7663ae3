# Top clock trunks

# Estimate clock wires on M6, the middle of the M5 to M7 range that global routing gives clock nets
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_cell [$db findMaster BUFx24_ASAP7_75t_SL]
set leaf_cell [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_cell [$db findMaster BUFx16f_ASAP7_75t_SL]

# Drop the placement regions
# They guided global placement alone. Without them the tree and repair buffers legalize where they are put,
# instead of being kept out of every region as cells of no group.
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "clock trunk: $regions placement regions dropped"

# Find the partitions, the SRAMs and the band
set partitions [dict create]
set band_y0 1e12
set band_y1 -1e12
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ec_line"} {
    regexp {(\d+)$} [$inst getName] -> line
    dict set partitions $line $inst
  } elseif {$master eq "fakeram7_2048x39"} {
    set box [$inst getBBox]
    set band_y0 [expr {min($band_y0, [$box yMin])}]
    set band_y1 [expr {max($band_y1, [$box yMax])}]
  }
}
if {[dict size $partitions] != 8} {
  error "clock trunk: found [dict size $partitions] partitions"
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band_centre_y [expr {($band_y0 + $band_y1) / 2}]

# Place the register taps in the band: the middle of each line store's channel, to the right of its even bank (an
# even bank is mirrored, its pins facing the channel), the middle of the window region between the two column pairs,
# and the middle of the host region at the west end
set channel_dbu [ord::microns_to_dbu $::env(CHANNEL_UM)]
set tap_xs {}
set west_rams_x1 [$die xMin]
set east_rams_x0 [$die xMax]
set rams_x0 [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    regexp {g_line\[(\d)\]} [string map {\\ {}} [$inst getName]] -> line
    lappend tap_xs store$line [expr {[$box xMax] + $channel_dbu / 2}]
  }
  set rams_x0 [expr {min($rams_x0, [$box xMin])}]
  if {[$box xMax] < $centre_x} {
    set west_rams_x1 [expr {max($west_rams_x1, [$box xMax])}]
  } else {
    set east_rams_x0 [expr {min($east_rams_x0, [$box xMin])}]
  }
}
if {[llength $tap_xs] != 16} {
  error "clock trunk: found [expr {[llength $tap_xs] / 2}] line store channels"
}
lappend tap_xs window [expr {($west_rams_x1 + $east_rams_x0) / 2}]
lappend tap_xs host [expr {([[$block getCoreArea] xMin] + $rams_x0) / 2}]

# Move each root test mux beside its clock pin and its select gates beside it, in strong cells
source [file join [file dirname [info script]] clock_roots.tcl]
set root_muxes [clock_roots_place 1]

# Read a partition's clock pin position
proc pin_position {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a new buffer at a point, driving a new net
proc add_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Channel rows beside the band, where the H runs
# The north channel lies between the band and the north partitions' inner edge, the south one mirrors it.
set north_pins_y [lindex [pin_position [dict get $partitions 0] CLK_HI] 1]
set south_pins_y [lindex [pin_position [dict get $partitions 4] CLK_HI] 1]
set north_y [expr {($band_y1 + $north_pins_y) / 2}]
set south_y [expr {($band_y0 + $south_pins_y) / 2}]

# Build one trunk per leg clock
# Each trunk runs from the root mux east along the band's centre line to the die's centre, splits north and south
# into the channels, and follows an H there to every partition's clock pin, so that every pin sees the same path.
# The twins run one M6 strap pitch apart, so that an M6 strap pair lies between their horizontal wires and two M5
# strap pairs between their verticals. Their horizontals lie half that distance either side of the centre lines,
# which keeps both inside a channel; their verticals lie at the H's points and that distance east of them, since
# the root muxes stand at the west edge of the core. At 2.16 um apart both twins could take tracks in one gap
# between M6 strap pairs: on run full-1 the CLK_HI north net carried 11.4 fF of coupling to CLK_LO's north net and
# 7.8 fF to its north-west net, and lines 0 and 1 came 24 to 28 ps later than the others.
set twin [ord::microns_to_dbu $::env(TRUNK_TWIN_UM)]
set trunk_nets {}
set trunk_insts {}
foreach {port x_offset y_offset} [list CLK_HI 0 [expr {-$twin / 2}] CLK_LO $twin [expr {$twin / 2}]] {
  set leg [string tolower $port]
  set root_net [$block findNet $leg]
  if {$root_net eq "NULL"} {
    error "clock trunk: no net $leg after the root mux"
  }
  set partition_pins {}
  set other_sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_inst [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "ec_line"} {
      lappend partition_pins $iterm
    } else {
      lappend other_sinks $iterm
    }
  }
  if {[llength $partition_pins] != 8} {
    error "clock trunk: $leg reaches [llength $partition_pins] partition pins"
  }

  # Drive the trunk from beside the root mux, then repeat it at the spacing of least delay per micron on its way east
  lassign [$root_inst getLocation] root_x root_y
  set x [expr {$root_x + $x_offset}]
  set net $root_net
  set step [ord::microns_to_dbu $::env(TRUNK_STAGE_UM)]
  set stage 0
  while {$centre_x - $x > $step / 2} {
    set net [add_buffer $trunk_cell ${leg}_trunk_$stage $x [expr {$band_centre_y + $y_offset}] $net]
    lappend trunk_nets $net
    set x [expr {$x + $step}]
    incr stage
  }
  set centre_net [add_buffer $trunk_cell ${leg}_trunk_centre [expr {$centre_x + $x_offset}] [expr {$band_centre_y + $y_offset}] $net]
  lappend trunk_nets $centre_net

  # Split north and south, then left and right, then to each column
  foreach {side y} [list north $north_y south $south_y] {
    set side_net [add_buffer $trunk_cell ${leg}_trunk_$side [expr {$centre_x + $x_offset}] [expr {$y + $y_offset}] $centre_net]
    lappend trunk_nets $side_net
    set lines [expr {$side eq "north" ? {0 1 2 3} : {4 5 6 7}}]
    foreach {half pair} [list west [lrange $lines 0 1] east [lrange $lines 2 3]] {
      set xs [lmap line $pair {lindex [pin_position [dict get $partitions $line] $port] 0}]
      set half_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
      set half_net [add_buffer $trunk_cell ${leg}_trunk_${side}_$half [expr {$half_x + $x_offset}] [expr {$y + $y_offset}] $side_net]
      lappend trunk_nets $half_net
      foreach line $pair pin_x $xs {
        set leaf_net [add_buffer $leaf_cell ${leg}_trunk_line$line [expr {$pin_x + $x_offset}] [expr {$y + $y_offset}] $half_net]
        lappend trunk_nets $leaf_net
        set iterm [[dict get $partitions $line] findITerm $port]
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }

  # Hang the top's own sinks on taps in the band, one in each line store's channel, one in the window region and
  # one in the host region, each tap taking the sinks nearest to it. A tap at a column's centre reached its sinks
  # on leaf nets of up to 232 um across the band (run lepidolite_ec-eco-1). The taps are delayed after the trees
  # are built, to the partitions' latency, so the top's registers and SRAMs are balanced with the lane flops.
  if {[llength $other_sinks]} {
    set band_nets {}
    foreach {half pair} {west {0 1} east {2 3}} {
      set xs [lmap line $pair {lindex [pin_position [dict get $partitions $line] $port] 0}]
      set half_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
      set half_net [add_buffer $trunk_cell ${leg}_trunk_band_$half $half_x $band_centre_y $centre_net]
      lappend trunk_nets $half_net
      dict set band_nets $half $half_net
    }
    set tap_nets {}
    set tap_points {}
    foreach {name x} $tap_xs {
      set half [expr {$x < $centre_x ? "west" : "east"}]
      set tap_net [add_buffer $tap_cell ${leg}_tap_$name $x $band_centre_y [dict get $band_nets $half]]
      $tap_net rename ${leg}_sinks_$name
      lappend tap_nets $tap_net
      lappend tap_points $x
    }
    foreach iterm $other_sinks {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set nearest 0
      for {set tap 1} {$tap < [llength $tap_points]} {incr tap} {
        if {abs($x - [lindex $tap_points $tap]) < abs($x - [lindex $tap_points $nearest])} {
          set nearest $tap
        }
      }
      $iterm disconnect
      $iterm connect [lindex $tap_nets $nearest]
    }
  }
  puts [format "clock trunk: %s %d repeaters to the centre, 8 partition pins, %d own sinks" $port $stage [llength $other_sinks]]
}

# Route the trunks at double spacing on M5, M6 and M7
# Their stage delay on the first pass was mostly wire (specification, Clock tree, Trunk), and the spacing takes the
# coupling out of it. M6 and M7 take wide wires only from 0.16 um, five tracks, so the width stays. The verticals
# take M5 as well as M7 (189 um of the CLK_HI centre net on run full-1), so M5 gets the double spacing too.
# create_ndr takes its spacings as layer and value pairs. The earlier form M6:0.064 read as a layer range with an
# invalid value, so the rule was made without any spacing, and the rule is therefore read back here.
set trunk_spacing {M5 0.048 M6 0.064 M7 0.064}
create_ndr -name trunk -spacing $trunk_spacing
set trunk_rule [$block findNonDefaultRule trunk]
foreach {layer spacing} $trunk_spacing {
  set rule [$trunk_rule getLayerRule [[$db getTech] findLayer $layer]]
  if {$rule eq "NULL" || [$rule getSpacing] != [ord::microns_to_dbu $spacing]} {
    error "clock trunk: the trunk rule has no spacing of $spacing um on $layer"
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr trunk -net [$net getName]
}

# Keep the trunks as built
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match *_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Build register trees below the taps and below every clock gate
set tree_nets {hclk}
foreach net [$block getNets] {
  if {[string match clk_hi_sinks_* [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
# Clusters of at most 30 um keep every leaf net inside its channel or region, and balanced levels keep the gated
# branches level with the free ones.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 20 \
  -balance_levels -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" -clk_nets [join $tree_nets " "]]
puts "clock trunk: register trees on [llength $tree_nets] nets"
