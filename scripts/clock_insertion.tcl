# Clock insertion and skew

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set role [expr {[info exists ::env(CLOCK_ROLE)] ? $::env(CLOCK_ROLE) : "driver"}]

proc fail {message} {
  puts "clock_insertion: FAIL $message"
  exit 1
}

# Estimate one level's parasitics as the flow's clock stage does
if {$role eq "estimate"} {
  read_db $::env(CLOCK_ODB)
  foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*] {
    read_liberty $library
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement -spef_file $::env(CLOCK_SPEF)

  # Leave the physical-only cells out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(CLOCK_NETLIST)
  puts "clock_insertion: [file tail $::env(CLOCK_ODB)] parasitics estimated, clock wires on $::env(CLOCK_WIRE_LAYER)"
  exit 0
}

# Measure one mode at one corner
if {$role eq "measure"} {
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  set copies $::env(CLOCK_COPIES)
  set started [clock seconds]
  proc progress {text} {
    puts "clock_insertion: $::mode $::corner $text, [expr {[clock seconds] - $::started}] s"
    flush stdout
  }
  proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
  }

  # Link the levels and annotate every copy
  suppress_msg 1212
  foreach library $::env(CLOCK_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CLOCK_TOP)
  foreach {instance spef} $::env(CLOCK_SPEFS) {
    if {$instance eq "."} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  progress "linked and annotated"

  # Hold the unused leg of every copy's lane mux
  # The top's SDC treats the partitions as views of one mode, so flat each copy needs its own SDC's case analysis.
  set legs [dict create FUNC_212 u_lo_gate FUNC_106 u_hi_gate]
  if {[dict exists $legs $mode]} {
    foreach instance $copies {
      set gate $instance/u_clock_mux.[dict get $legs $mode].u_icg
      if {![llength [get_cells -quiet $gate]]} {
        fail "$mode: no lane mux gate $gate"
      }
      set_case_analysis 0 [get_pins $gate/ENA]
      set_disable_timing -from CLK -to GCLK [get_cells $gate]
    }
  }

  # Read the mode's constraints on the built tree
  cd $::env(CLOCK_ROOT)
  set ::clock_tree_built 1
  source $::env(CLOCK_SDC)/$mode.sdc
  set_propagated_clock [all_clocks]
  progress "constraints read"

  set result [open $::env(CLOCK_RESULT).part w]
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend clocks [get_name $clock]
    }
  }
  puts $result [list clocks $clocks]

  # Count the clock nets that lack parasitics
  # A net counts when a pin on it is in a clock network and it has more than its driver.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+ } $annotation] != 2} {
    fail "cannot read report_parasitic_annotation"
  }
  set missing 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pattern]}]
    if {$net in {"" NULL}} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set clocked 0
    foreach pin $pins {
      set clocked [expr {$clocked || [sta::is_clock $pin]}]
    }
    if {[llength $pins] > 1 && $clocked} {
      puts $result [list unannotated $name]
      incr missing
    }
  }
  progress "$missing clock nets without parasitics"

  # Find the tap above each of the top's sinks
  # The walk starts at the flow's taps (clk_hi_tap_N, or clk_hi_tap_NAME of a line store, window or host) and
  # follows buffers, inverters and clock gates only.
  set latencies [::clock_arrival::latencies]
  set sinks {}
  foreach {clock pins} $latencies {
    foreach pin [dict keys $pins] {
      dict set sinks [sta::get_full_name $pin] -
    }
  }
  foreach tap [get_cells -quiet -regexp {clk_(hi|lo)_tap_([0-9]+|[a-z]+[0-9]?)}] {
    set tap_name [get_full_name $tap]
    set nets [get_nets -quiet -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
    set visited {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $sinks $name]} {
          dict set sinks $name $tap_name
        } elseif {[regexp {^(BUF|INV|ICG|HB)} [get_property [$pin instance] ref_name]]} {
          lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
        }
      }
    }
  }

  # Record every register and SRAM clock pin
  # clock_arrival takes each pin's latency midway between its early and late arrival, and leaves clock gates out.
  foreach {clock pins} $latencies {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      set line -
      set inner $name
      if {[regexp {^u_line(\d+)/(.*)$} $name -> line inner] || ![llength $copies]} {
        set class [expr {[string match u_clock_mux.* $inner] ? "leg flops" : "lane flops"}]
      } elseif {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        set class "top SRAMs"
      } else {
        set class "top registers"
      }
      puts $result [list sink $clock $class $line [ps [lindex [dict values $corners] 0]] $name [dict get $sinks $name]]
    }
  }
  progress "[dict size $sinks] sinks recorded"

  # Record the trunk at the first cells behind each copy's clock pins
  foreach instance $copies {
    foreach port {CLK_HI CLK_LO} {
      set arrivals {}
      foreach pin [get_pins -quiet -of_objects [get_nets $instance/$port]] {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
          dict lappend arrivals $clock [lindex [dict values $corners] 0]
        }
      }
      dict for {clock times} $arrivals {
        puts $result [list trunk $clock [string range $instance 6 end] $port [ps [tcl::mathfunc::min {*}$times]]]
      }
    }
  }
  close $result
  file rename -force $::env(CLOCK_RESULT).part $::env(CLOCK_RESULT)
  progress "done"
  exit 0
}

# Take the levels, the modes and the limits
set usage "usage: tclsh scripts/clock_insertion.tcl -top MODULE -level TOP.odb|TOP.v,TOP.spef
  \[-block MODULE=BLOCK.odb|BLOCK.v,BLOCK.spef\] \[-copies N\] \[-modes LIST\] \[-corners LIST\] \[-judge CORNER\]
  \[-insertion PS\] \[-skew PS\] \[-lane-mean PS\] \[-estimate\] \[-compare DIR\] \[-jobs N\] \[-out DIR\]"
set top ""
set level ""
set blocks {}
set modes {FUNC_212 FUNC_106 SCAN_SHIFT}
set corners {SS TT FF}
set judged SS
set insertion_limit 590.0
set skew_limit 100.0
# The PHY blocks are balanced to 590 ps, so the lane flops' mean in each functional mode is at least 540 ps
# (specification, Clock tree, Insertion and skew)
set lane_mean_limit 540.0
set estimate 0
set compare ""
set jobs 2
set expected ""
set out $root/build/checks/clocks
for {set at 0} {$at < [llength $argv]} {incr at} {
  set option [lindex $argv $at]
  set value [lindex $argv [expr {$at + 1}]]
  switch -- $option {
    -top { set top $value; incr at }
    -level { set level $value; incr at }
    -block { lappend blocks {*}[split $value =]; incr at }
    -copies { set expected $value; incr at }
    -modes { set modes $value; incr at }
    -corners { set corners $value; incr at }
    -judge { set judged $value; incr at }
    -insertion { set insertion_limit $value; incr at }
    -skew { set skew_limit $value; incr at }
    -lane-mean { set lane_mean_limit $value; incr at }
    -estimate { set estimate 1 }
    -compare { set compare [file normalize $value]; incr at }
    -jobs { set jobs $value; incr at }
    -out { set out [file normalize $value]; incr at }
    default { fail "unknown option $option\n$usage" }
  }
}
if {$top eq "" || $level eq ""} {
  fail "no top or no level given\n$usage"
}
if {$judged ni $corners} {
  fail "the judged corner $judged is not among $corners"
}
set kind [expr {$estimate ? "ESTIMATE from placement parasitics" : "extracted parasitics"}]
file mkdir $out
puts "clock_insertion: $top, modes $modes, corners $corners judged, lane flops' mean at $judged, $kind"

# Check every input before any session starts
set sdc_dir $root/constraints/$top
foreach mode $modes {
  if {![file exists $sdc_dir/$mode.sdc]} {
    fail "constraints $sdc_dir/$mode.sdc are missing"
  }
}
set levels [list $top [split $level ,]]
foreach {module files} $blocks {
  lappend levels $module [split $files ,]
}
foreach {module files} $levels {
  foreach file $files {
    if {![file exists $file]} {
      fail "$module: $file is missing"
    }
  }
  if {[llength $files] == 1 && [file extension $files] ne ".odb"} {
    fail "$module: give a database, or a netlist and its SPEF separated by a comma"
  }
}
if {$compare ne "" && ![file exists $compare/sinks_[lindex $modes 0]_$judged.txt]} {
  fail "no measurement to compare with in $compare"
}

# Run sessions two at a time and echo their progress
proc run_sessions {sessions} {
  global jobs out
  set ::running 0
  set ::failures {}
  foreach {name environment command} $sessions {
    while {$::running >= $jobs} {
      vwait ::running
    }
    set assignments [lmap {key value} $environment { string cat $key = $value }]
    set pipe [open "|[list env {*}$assignments {*}$command] 2>@1" r]
    fconfigure $pipe -blocking 0 -buffering line
    fileevent $pipe readable [list session_output $name $pipe [open $out/$name.log w]]
    incr ::running
  }
  while {$::running > 0} {
    vwait ::running
  }
  return $::failures
}
proc session_output {name pipe log} {
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[string match "clock_insertion:*" $line] || [string match "flat_timing:*" $line] || [string match "Error*" $line]} {
      puts "  $line"
      flush stdout
    }
  }
  if {[eof $pipe]} {
    fconfigure $pipe -blocking 1
    if {[catch {close $pipe}]} {
      lappend ::failures $name
    }
    close $log
    incr ::running -1
  }
}

# Write each database's netlist and parasitics
# Routed databases are extracted by the flat timing script's own step. Before routing, the clock wires are
# estimated on the layers that the flow's clock stage gives them.
set wire_layers {lepidolite_ec M6 ec_line M5}
set netlists {}
set spefs {}
set sessions {}
foreach {module files} $levels {
  if {[llength $files] == 2} {
    lappend netlists [file normalize [lindex $files 0]]
    dict set spefs $module [file normalize [lindex $files 1]]
    continue
  }
  set netlist $out/$module.v
  set spef $out/$module.spef
  file delete -force $netlist $spef
  lappend netlists $netlist
  dict set spefs $module $spef
  if {$estimate} {
    lappend sessions extract_$module [list CLOCK_ROLE estimate CLOCK_ODB [file normalize $files] CLOCK_NETLIST $netlist \
      CLOCK_SPEF $spef CLOCK_WIRE_LAYER [dict get $wire_layers $module]] \
      [list openroad -exit -no_splash -no_init -threads 1 $script]
  } else {
    lappend sessions extract_$module [list FLAT_ROLE extract FLAT_ODB [file normalize $files] FLAT_NETLIST $netlist \
      FLAT_SPEF $spef FLAT_PARASITICS extract] \
      [list openroad -exit -no_splash -no_init -threads 1 $root/scripts/flat_timing.tcl]
  }
}
if {[llength $sessions]} {
  set failed [run_sessions $sessions]
  foreach {module spef} $spefs {
    if {[llength $failed] || ![file exists $spef]} {
      fail "$module: no parasitics written, see $out"
    }
  }
}

# Find the copies of each block in the top's netlist
set copies {}
set annotations [list . [dict get $spefs $top]]
set file [open [lindex $netlists 0]]
set text [read $file]
close $file
foreach {module files} [lrange $levels 2 end] {
  set instances [lsort -dictionary [lmap {line instance} \
    [regexp -all -inline -line "^\\s*$module\\s+\\\\?(\\S+)\\s*\\(" $text] { set instance }]]
  if {$expected ne "" && [llength $instances] != $expected} {
    fail "$top places $module [llength $instances] times, not $expected"
  }
  puts "clock_insertion: $module placed [llength $instances] times: $instances"
  foreach instance $instances {
    lappend copies $instance
    lappend annotations $instance [dict get $spefs $module]
  }
}

# Measure every mode at every corner
# The SEQ libraries are read without the condition on the clock gates' clock arc, which otherwise stops every
# edge through a gate whose enable is held at 1.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
set sessions {}
foreach corner $corners {
  set views [list $library/fakeram7_2048x39.lib $library/fakeram_256x64.lib]
  foreach threshold {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set view [lindex [glob $library/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib*] 0]
      if {$group eq "SEQ"} {
        set plain $out/liberty/[file rootname [file tail $view]]
        if {![file exists $plain]} {
          exec sh -c "zcat -f '$view' | grep -vF 'when : \"(ENA) + (!ENA * SE)\";' > '$plain.part'"
          file rename -force $plain.part $plain
        }
        set view $plain
      }
      lappend views $view
    }
  }
  foreach mode $modes {
    set result $out/sinks_${mode}_$corner.txt
    file delete -force $result
    lappend sessions measure_${mode}_$corner [list CLOCK_ROLE measure CLOCK_MODE $mode CLOCK_CORNER $corner \
      CLOCK_LIBERTY $views CLOCK_NETLISTS $netlists CLOCK_TOP $top CLOCK_SPEFS $annotations CLOCK_COPIES $copies \
      CLOCK_SDC $sdc_dir CLOCK_ROOT $root CLOCK_RESULT $result] [list sta -exit -no_splash -no_init -threads 1 $script]
  }
}
puts "clock_insertion: measuring [expr {[llength $sessions] / 3}] sessions, $jobs at a time"
set failed [run_sessions $sessions]

# Reduce a list of arrivals
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

# Judge insertion and skew at every corner, and the lane flops' mean at the judged corner
set failures {}
set lines {}
set summary {}
foreach mode $modes {
  foreach corner $corners {
    set result $out/sinks_${mode}_$corner.txt
    if {"measure_${mode}_$corner" in $failed || ![file exists $result]} {
      lappend failures "$mode $corner: the measurement did not finish, see $out/measure_${mode}_$corner.log"
      continue
    }
    set groups {}
    set domains {}
    set trunks {}
    set lanes {}
    set leaves {}
    set unannotated {}
    set file [open $result]
    foreach record [split [string trim [read $file]] \n] {
      switch -- [lindex $record 0] {
        clocks { set clocks [lindex $record 1] }
        unannotated { lappend unannotated [lindex $record 1] }
        sink {
          lassign $record - clock class line time name tap
          dict lappend groups [list $clock $class $line] $time
          dict lappend domains $clock $time
          if {$class eq "top registers"} {
            dict lappend leaves [list $clock [expr {$tap eq "-" ? "no tap" : $tap}]] $time
          }
          if {$class eq "lane flops"} {
            dict lappend lanes $clock,$line $time
          }
        }
        trunk {
          lassign $record - clock line port time
          if {![dict exists $trunks $clock,$line] || $time < [dict get $trunks $clock,$line]} {
            dict set trunks $clock,$line $time
          }
        }
        default { fail "$result: unreadable line $record" }
      }
    }
    close $file
    set judge [expr {$corner eq $judged}]
    set flag [expr {$estimate ? "estimate" : "routed"}]

    # Every declared clock must reach a sink, and every clock net must carry parasitics
    if {[llength $unannotated]} {
      lappend failures "$mode $corner: [llength $unannotated] clock nets without parasitics, first [lindex $unannotated 0]"
    }
    foreach clock $clocks {
      if {![dict exists $domains $clock]} {
        lappend failures "$mode $corner $clock: reaches no register or SRAM clock pin"
      }
    }

    # Insertion per sink class and placement
    foreach key [lsort -dictionary [dict keys $groups]] {
      lassign $key clock class line
      lassign [spread [dict get $groups $key]] count low mean high
      set limited [expr {$clock in {CLK_HI CLK_LO}}]
      set ok [expr {!$limited || $high <= $insertion_limit}]
      if {!$ok} {
        lappend failures [format "%s %s %s %s line %s: latest sink at %.1f ps, limit %.0f ps" \
                            $mode $corner $clock $class $line $high $insertion_limit]
      }
      lappend lines [format "%-10s %-3s %-8s %-14s %-4s %6d %8.1f %8.1f %8.1f  %s" $mode $corner $clock $class \
                       $line $count $low $mean $high [expr {$ok ? "" : "over"}]]
    }

    # Skew per domain
    dict for {clock times} $domains {
      lassign [spread $times] count low mean high
      set skew [expr {$high - $low}]
      set ok [expr {$skew <= $skew_limit}]
      if {!$ok} {
        lappend failures [format "%s %s %s skew: %.1f ps over %d sinks (%.1f to %.1f ps), limit %.0f ps" \
                            $mode $corner $clock $skew $count $low $high $skew_limit]
      }
      lappend summary [format "%-10s %-3s %-8s skew %7.1f ps over %6d sinks, %.1f to %.1f ps%s" $mode $corner $clock \
                         $skew $count $low $high [expr {$ok ? "" : ", over"}]]
    }

    # Offset of the lane flops' mean from the point that the PHY blocks are balanced to
    set lane_clock [expr {$mode eq "FUNC_106" ? "CLK_LO" : ($mode eq "FUNC_212" ? "CLK_HI" : "SCAN_CLK")}]
    set all_lanes {}
    foreach {key times} $lanes {
      if {[string match $lane_clock,* $key]} {
        lappend all_lanes {*}$times
      }
    }
    if {[llength $copies] && [llength $all_lanes] && $lane_clock ne "SCAN_CLK"} {
      lassign [spread $all_lanes] count low mean high
      set ok [expr {!$judge || $mean >= $lane_mean_limit}]
      if {!$ok} {
        lappend failures [format "%s %s %s lane flops mean: %.1f ps over %d sinks, at least %.1f ps" \
                            $mode $corner $lane_clock $mean $count $lane_mean_limit]
      }
      lappend summary [format "%-10s %-3s %-8s lane flops mean %.1f ps, %+.1f ps from the %.0f ps balance point%s" \
                         $mode $corner $lane_clock $mean [expr {$mean - $insertion_limit}] $insertion_limit \
                         [expr {$ok ? "" : ", below $lane_mean_limit ps"}]]
    }

    # Trunk, partition tree and top register leaves
    set pins {}
    set trees {}
    foreach key [dict keys $trunks $lane_clock,*] {
      set line [lindex [split $key ,] 1]
      set pin [dict get $trunks $key]
      lappend pins $pin
      if {[dict exists $lanes $key]} {
        lappend trees [expr {[tcl::mathfunc::max {*}[dict get $lanes $key]] - $pin}]
      }
    }
    if {[llength $pins] && [llength $trees]} {
      lassign [spread $pins] count low mean high
      lassign [spread $trees] - tree_low tree_mean tree_high
      lappend summary [format "%-10s %-3s %-8s trunk to %d partition pins %.1f to %.1f ps, partition tree %.1f to %.1f ps" \
                         $mode $corner $lane_clock $count $low $high $tree_low $tree_high]
    }
    foreach key [lsort -dictionary [dict keys $leaves]] {
      lassign [spread [dict get $leaves $key]] count low mean high
      lappend summary [format "%-10s %-3s %-8s top registers below %s: %d, %.1f to %.1f ps, spread %.1f ps" $mode \
                         $corner {*}$key $count $low $high [expr {$high - $low}]]
    }
  }
}

# Correlate with another measurement sink by sink
# A least-squares line through the pairs gives the scale and offset that carry these figures into the compared
# ones. A group whose arrivals here span less than 20 ps gets the mean shift alone, since its scale is noise.
if {$compare ne ""} {
  foreach mode $modes {
    set file [open $compare/sinks_${mode}_$judged.txt]
    set other {}
    foreach record [split [string trim [read $file]] \n] {
      if {[lindex $record 0] eq "sink"} {
        dict set other [lindex $record 1],[lindex $record 5] [lindex $record 4]
      }
    }
    close $file
    set file [open $out/sinks_${mode}_$judged.txt]
    set pairs {}
    foreach record [split [string trim [read $file]] \n] {
      lassign $record type clock class line time name
      if {$type eq "sink" && [dict exists $other $clock,$name]} {
        dict lappend pairs [list $clock $class] [list $time [dict get $other $clock,$name]]
      }
    }
    close $file
    dict for {key points} $pairs {
      set count [llength $points]
      lassign {0 0 0 0} sum_x sum_y sum_xx sum_xy
      set xs {}
      foreach point $points {
        lassign $point x y
        lappend xs $x
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]
        set sum_xy [expr {$sum_xy + $x * $y}]
      }
      set shift [expr {($sum_y - $sum_x) / $count}]
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < 20.0} {
        set scale 1.0
        set offset $shift
      } else {
        set scale [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
        set offset [expr {($sum_y - $scale * $sum_x) / $count}]
      }
      set worst 0.0
      foreach point $points {
        lassign $point x y
        set worst [expr {max($worst, abs($y - ($scale * $x + $offset)))}]
      }
      lappend summary [format "%-10s %-3s %-8s %-14s %6d sinks: compared = %.3f x this %+.1f ps, mean shift %+.1f ps,\
                               worst residual %.1f ps" $mode $judged {*}$key $count $scale $offset $shift $worst]
    }
    if {![dict size $pairs]} {
      lappend failures "$mode: no sink in common with $compare"
    }
  }
}

# Print the figures and the verdict, and keep them in the summary
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set report [open $out/summary.txt w]
set heading [list "Clock insertion from the block pins of $top, $kind, insertion and skew judged at $corners, lane flops' mean at $judged" \
  [format "%-10s %-3s %-8s %-14s %-4s %6s %8s %8s %8s" mode cor clock class line sinks "min ps" "mean ps" "max ps"]]
foreach line [concat $heading $lines $summary] {
  puts $line
  puts $report $line
}
foreach line $failures {
  puts "FAIL $line"
  puts $report "FAIL $line"
}
if {$estimate} {
  puts "clock_insertion: these figures are an ESTIMATE before routing, not a sign-off result"
  puts $report "These figures are an ESTIMATE before routing, not a sign-off result."
}
puts $report "clock_insertion: $verdict"
close $report
puts "clock_insertion: $verdict[expr {$estimate ? " (estimate)" : ""}], summary in $out/summary.txt"
exit [expr {$verdict eq "FAIL"}]
