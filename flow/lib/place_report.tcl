# Placed cells, area and threshold voltages

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Count cells and area by threshold voltage, leaving out taps
set cells 0
set area 0.0
set flavors {L 0 R 0 SL 0}
set scan 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
  if {[string match SDF* [$master getName]]} {
    incr scan
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
}

# Measure utilization of the core, taps included
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set taps_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set taps_area [expr {$taps_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

puts [format "cells: %d placed (%d scan flops, %d clock gates), %.1f um2" $cells $scan $gates $area]
puts [format "core: %.2f x %.2f um, utilization %.1f%%" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [expr {100 * ($area + $taps_area) / $core_area}]]
dict for {flavor count} $flavors {
  puts [format "threshold %s: %d cells, %.1f%%" ${flavor}VT $count [expr {100.0 * $count / $cells}]]
}
