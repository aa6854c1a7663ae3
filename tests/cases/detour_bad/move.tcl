# Bad case for scripts/port_detours.tcl: the buffer behind one line port is moved 300 um along the die's edge, as
# a placement that strands a port buffer does, and the check must fail on it.
read_db $::env(DETOUR_BAD_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {line0_tone_tx_re[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 300 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
    puts "detour_bad: moved [$inst getName] by 300 um"
    break
  }
}
set ::env(DETOUR_DB) ""
source [file dirname [info script]]/../../../scripts/port_detours.tcl
