# Clock root muxes and their select gates beside the clock pins
#
# clock_roots_place SWAP moves each root test mux beside its clock pin and the gates that feed the muxes' selects
# beside them, and with SWAP 1 gives each the strongest cell of its kind. Global placement's hook calls it without
# the swap, so that the resizer's repair after placement sees these nets short, and the trunk step calls it again
# with the swap. It returns the root muxes.

proc clock_roots_place {swap} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Move each root test mux beside its clock pin
  set root_muxes {}
  # Synthesis flattens the muxes into single gates, so they are found as the drivers of the root nets.
  foreach {port root} {CLK_HI clk_hi CLK_LO clk_lo HCLK hclk} {
    set net [$block findNet $root]
    if {$net eq "NULL"} {
      error "clock trunk: no net $root after the root mux"
    }
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
        $mux setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 1.0]}] [$pin_box yMin]

        # Give the root the strongest gate of its kind, because it drives the trunk's first buffer
        set strong [$db findMaster [regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_SL]]
        if {$swap && $strong ne "NULL"} {
          $mux swapMaster $strong
        }
        puts "clock trunk: root mux [$mux getName] of $port moved beside its pin as [[$mux getMaster] getName]"
        lappend root_muxes $mux
      }
    }
  }

  # Move the gates that feed the root muxes' selects beside them, in strong cells
  # Synthesis shares the SCAN_CLK and test_mode gates among the three roots. Left where placement put them, one AND2x2
  # drove all three across the west end with a 622 ps slew (run lepidolite_ec-eco-1), and in SCAN_SHIFT it is the
  # clock path itself.
  set root_x 0
  set root_y 0
  foreach mux $root_muxes {
    lassign [$mux getLocation] x y
    set root_x [expr {$root_x + $x / [llength $root_muxes]}]
    set root_y [expr {$root_y + $y / [llength $root_muxes]}]
  }
  set select_gates {}
  foreach mux $root_muxes {
    foreach iterm [$mux getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [lsearch -exact $select_gates [$driver getInst]] < 0} {
          lappend select_gates [$driver getInst]
        }
      }
    }
  }
  set row [ord::microns_to_dbu 0.27]
  foreach gate $select_gates {
    foreach size [expr {$swap ? {6 4 3 2} : {}}] {
      set strong [$db findMaster [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] x${size}_ASAP7_75t_SL]]
      if {$strong ne "NULL"} {
        $gate swapMaster $strong
        break
      }
    }
    set root_y [expr {$root_y + 2 * $row}]
    $gate setLocation [expr {int($root_x)}] [expr {int($root_y)}]
    puts "clock trunk: root select gate [$gate getName] moved beside the roots as [[$gate getMaster] getName]"
  }
  return $root_muxes
}
