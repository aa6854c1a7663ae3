# Line-port detours of the top's placement
#
# Each line port is placed straight outside its partition pin, so its path to the pin should be a few microns long.
# This follows each line port through its chain of one-input cells (port buffers and repair buffers) to the
# partition pin, and compares the length of that chain, cell to cell, with the straight distance from the port to
# the pin. A chain longer than the straight distance by more than DETOUR_LIMIT_UM (default 50) fails.
#
# openroad -exit scripts/port_detours.tcl with DETOUR_DB set to the database; with DETOUR_DB empty the database
# already loaded is read (the bad case). Prints one line for each of the worst ten ports and a verdict.

proc detour_fail {message} {
  puts "port_detours: FAIL $message"
  exit 1
}

if {[info exists ::env(DETOUR_DB)] && $::env(DETOUR_DB) ne ""} {
  if {![file exists $::env(DETOUR_DB)]} {
    detour_fail "no database $::env(DETOUR_DB)"
  }
  read_db $::env(DETOUR_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  detour_fail "no database loaded"
}
set limit [expr {[info exists ::env(DETOUR_LIMIT_UM)] ? $::env(DETOUR_LIMIT_UM) : 50}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The next cell pin along a net: a load for an input port, the driver for an output
proc next_pin {net direction} {
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set rows {}
set open {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match line* $name]} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    detour_fail "port $name has no pin shape"
  }
  set box [[lindex $pins 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction [$bterm getIoType]
  set net [$bterm getNet]
  set length 0
  set x $port_x
  set y $port_y
  set hops 0
  set end ""
  while {$net ne "NULL" && $hops <= 32} {
    set pin [next_pin $net $direction]
    if {$pin eq ""} break
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      detour_fail "pin [[$pin getInst] getName]/[[$pin getMTerm] getName] has no position"
    }
    set length [expr {$length + abs($pin_x - $x) + abs($pin_y - $y)}]
    set x $pin_x
    set y $pin_y
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      set end [$inst getName]
      break
    }
    # Cross a one-input cell to its other side
    set other ""
    set signals 0
    foreach iterm [$inst getITerms] {
      set other_net [$iterm getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
      incr signals
      if {$direction eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set other $iterm
      }
    }
    if {$other eq "" || $signals != 2} break
    set net [$other getNet]
    incr hops
  }
  if {$end eq ""} {
    lappend open $name
    continue
  }
  set direct [expr {abs($x - $port_x) + abs($y - $port_y)}]
  lappend rows [list [expr {double($length - $direct) / $dbu}] $name $end $hops \
    [expr {double($length) / $dbu}] [expr {double($direct) / $dbu}]]
}
if {![llength $rows]} {
  detour_fail "no line port reaches a partition pin"
}

# Ports whose chain ends elsewhere than at a partition pin are named, not judged
set rows [lsort -real -decreasing -index 0 $rows]
set over [llength [lmap row $rows {if {[lindex $row 0] <= $limit} continue; set row}]]
puts "port_detours: [llength $rows] line ports reach a partition pin, [llength $open] end elsewhere"
foreach row [lrange $rows 0 9] {
  lassign $row detour name end hops length direct
  puts [format "port_detours: %-28s to %-8s %2d cells  chain %8.1f um  straight %7.1f um  detour %8.1f um" \
          $name $end $hops $length $direct $detour]
}
if {[llength $open]} {
  puts "port_detours: ending elsewhere: [lrange $open 0 9][expr {[llength $open] > 10 ? " ..." : ""}]"
}
if {$over} {
  detour_fail "$over line ports detour by more than $limit um, the worst by [format %.1f [lindex $rows 0 0]] um"
}
puts "port_detours: PASS, every line port within $limit um of its straight distance"
