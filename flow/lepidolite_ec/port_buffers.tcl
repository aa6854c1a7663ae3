# Port buffers beside their pins, after global placement
#
# Global placement leaves a port's buffer anywhere on the straight path from the pin to the cells behind it, since
# every spot on that path gives the same wire length, and where the port's nets pull nothing (the clock and test
# inputs) where the buffer started. On run lepidolite_ec-route-4, 126 of the 1,408 port buffers stood more than
# 30 um from their pins: HRDATA up to 181 um, the SCAN_CLK buffer 153 um away at the die's corner, so that the
# buffer drove the port's wire (HRDATA's timing model misses flat timing) or a weak buffer drove the clock select
# gate across the die (443.5 ps of slew at SS). On the clean run release-1, line2_tone_tx_re[15]'s buffer stood
# 330 um from its pin, behind a chain of repair buffers that ran there and back (-324 ps at global route).
#
# Each line port's chain of repair buffers that detours by more than PORT_CHAIN_DETOUR_UM is removed first, so that
# the resizer buffers the net again from the moved cells, and then every port buffer moves beside its pin, inside
# the core, before the resizer's repair after placement. Detailed placement legalizes them. (adopt.tcl moved the
# line-port buffers alone, and only before detailed placement, after the repair had buffered their long nets.)
# On the clean placement of this outline (run lepidolite_ec-grt-5) it moved 549 of 1,399 port buffers from more
# than 30 um away and removed no chain: global route WNS -119.1 ps against -324.2 ps without it (run release-2).

proc port_buffers_place {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 0.6]
  set limit [ord::microns_to_dbu [expr {[info exists ::env(PORT_CHAIN_DETOUR_UM)] ? $::env(PORT_CHAIN_DETOUR_UM) : 50}]]

  # The one buffer on a port's net: its load for an input, its driver for an output
  proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      return ""
    }
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend cells $iterm
      }
    }
    if {[llength $cells] != 1} {
      return ""
    }
    set inst [[lindex $cells 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    return $inst
  }

  # The other signal pin of a buffer from the given one
  proc other_side {inst direction} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$direction eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # Remove detouring chains behind the line ports
  set removed {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match line* [$bterm getName]]} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} continue
    set direction [$bterm getIoType]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Follow one-load buffers from the port buffer to the partition pin, summing the cell-to-cell distances
    set chain {}
    set length 0
    set x $port_x
    set y $port_y
    set inst $buffer
    set end ""
    while {[llength $chain] < 32} {
      lassign [$inst getLocation] cell_x cell_y
      set length [expr {$length + abs($cell_x - $x) + abs($cell_y - $y)}]
      set x $cell_x
      set y $cell_y
      if {$inst ne $buffer} {
        lappend chain $inst
      }
      set side [other_side $inst $direction]
      if {$side eq ""} break
      set net [$side getNet]
      set next {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $side} continue
        lappend next $iterm
      }
      if {[llength $next] != 1} break
      set next [lindex $next 0]
      set next_inst [$next getInst]
      if {[[$next_inst getMaster] isBlock]} {
        lassign [$next getAvgXY] found pin_x pin_y
        set length [expr {$length + abs($pin_x - $x) + abs($pin_y - $y)}]
        set end $next_inst
        set x $pin_x
        set y $pin_y
        break
      }
      if {![string match BUF* [[$next_inst getMaster] getName]]} break
      set inst $next_inst
    }
    if {$end eq "" || ![llength $chain]} continue
    set direct [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$length - $direct > $limit} {
      incr chains
      lappend removed {*}[lmap inst $chain {$inst getName}]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "port buffers: [llength $removed] repair buffers removed from $chains detouring line-port chains"

  # Move every port buffer beside its pin, inside the core
  set moved 0
  set far 0
  foreach bterm [$block getBTerms] {
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set master [$buffer getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - [$master getWidth]))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - [$master getHeight]))}]
    lassign [$buffer getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 30]} {
      incr far
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
  puts "port buffers: $moved port buffers moved beside their pins, $far of them from more than 30 um away"
}

port_buffers_place
