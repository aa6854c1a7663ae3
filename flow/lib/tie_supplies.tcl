# Supply pins of do-not-touch cells

# Tie the supply pins that global_connect leaves open
# It skips cells marked do not touch, such as the clock trunks' buffers, so their pins are connected here.
proc tie_supplies {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    foreach name {VDD VSS} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        set locked [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [$block findNet $name]
        $inst setDoNotTouch $locked
        incr count
      }
    }
  }
  puts "tie_supplies: $count supply pins tied"
}
