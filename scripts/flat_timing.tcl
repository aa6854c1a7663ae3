# Flat timing across the hierarchy

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set role [expr {[info exists ::env(FLAT_ROLE)] ? $::env(FLAT_ROLE) : "driver"}]

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# Write one level's netlist and parasitics from its database
if {$role eq "extract"} {
  read_db $::env(FLAT_ODB)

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
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
  puts "flat_timing: [file tail $::env(FLAT_ODB)] netlist written, [llength [[ord::get_db_block] getInsts]] instances"

  # Estimate the parasitics in a development run, else extract them
  # The cut layers of the platform's technology LEF carry no resistance, so they get the platform's via values
  # (setRC.tcl, in ohms here) first. The rules hold one process corner, which then serves SS and FF alike.
  if {$::env(FLAT_PARASITICS) eq "estimate"} {
    foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*] {
      read_liberty $library
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "flat_timing: [file tail $::env(FLAT_ODB)] parasitics estimated from placement"
  } else {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
    puts "flat_timing: [file tail $::env(FLAT_ODB)] parasitics extracted"
  }
  exit 0
}

# Time one mode at one corner
# Every corner has a session of its own, because with several loaded the generated clocks mix their latencies.
if {$role eq "time"} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set started [clock seconds]
  set result [open $::env(FLAT_RESULT).part w]
  proc record {key value} {
    puts $::result [list $key $value]
    flush $::result
  }
  proc progress {text} {
    puts "flat_timing: $::mode $::corner $text, [expr {[clock seconds] - $::started}] s"
    flush stdout
  }
  proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
  }

  # Read the cells of the corner and link the levels
  suppress_msg 1212
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
  progress "linked [llength [get_cells -hierarchical *]] instances"

  # Annotate each level, the partition once for every copy
  proc read_parasitics {} {
    foreach {instance spef} $::env(FLAT_SPEFS) {
      if {$instance eq "."} {
        read_spef $spef
      } else {
        read_spef -path $instance $spef
      }
    }
  }
  read_parasitics

  # Count the loaded nets that the parasitics leave out
  # A driver without a net, such as a clock tree's dummy load, is no gap in the parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+ } $annotation] != 2} {
    fail "cannot read report_parasitic_annotation"
  }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $pattern]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  record nets [llength [get_nets -hierarchical *]]
  record unannotated [llength $missing]
  set file [open $::env(FLAT_OUT)/unannotated_${mode}_$corner.txt w]
  puts $file [join $missing \n]
  close $file
  progress "parasitics read"

  # Hold the lane mux of every copy
  # The top's SDC is written for partitions that are views of one mode. Flat, each copy's unused leg must be held
  # as the partition's own SDC of that mode holds it, before the port budgets measure the clock arrivals, or both
  # legs would clock the lane.
  set legs [dict create FUNC_212 u_lo_gate FUNC_106 u_hi_gate]
  if {[dict exists $legs $mode]} {
    foreach instance $::env(FLAT_COPIES) {
      set gate $instance/u_clock_mux.[dict get $legs $mode].u_icg
      if {![llength [get_cells -quiet $gate]]} {
        fail "$mode: no lane mux gate $gate"
      }
      set_case_analysis 0 [get_pins $gate/ENA]
      set_disable_timing -from CLK -to GCLK [get_cells $gate]
    }
  }

  # Skip the driving cells when the arcs are compared with a timing model, as the model's own session skips them
  set arcs_ports $::env(FLAT_ARCS)
  if {$arcs_ports ne ""} {
    rename ::set_driving_cell ::flat_set_driving_cell
    proc ::set_driving_cell {args} {}
  }

  # Read the mode's constraints
  # The parasitics are read once, ahead of the SDC, because the SDC sets every load before it first asks for an
  # arrival. A load set after that query would need the SPEF read again.
  cd $::env(FLAT_ROOT)
  set ::clock_tree_built 1
  source $::env(FLAT_SDC)/$mode.sdc
  # The constraints run in this session's scope, so a name that they set could change the mode or corner that the
  # figures are filed under (a loop variable named corner once sent the SS arcs to the FF file)
  if {$mode ne $::env(FLAT_MODE) || $corner ne $::env(FLAT_CORNER)} {
    fail "the constraints of $::env(FLAT_MODE) changed the session's mode and corner to $mode $corner"
  }
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  progress "constraints read"

  # Measure the port arcs as write_timing_model defines them, without derates or driving cells
  # An input's setup is its latest data delay from the port, less the capture clock's insertion, plus the setup
  # time, and its hold the capture insertion less the earliest data delay plus the hold time, each the worst over
  # the endpoints of one capture clock edge. An output's clock-to-output is its latest arrival after the launch edge.
  if {$arcs_ports ne ""} {
    unset_timing_derate
    set arcs [open $::env(FLAT_OUT)/arcs_${mode}_$corner.txt w]
    set worst {}
    set port_names {}
    foreach port [get_ports *] {
      dict set port_names [get_full_name $port] 1
    }

    # Take the outputs first, while the arrivals are those of a full update: each path search from an input
    # leaves only the arrivals from that input behind.
    sta::worst_slack_cmd max
    set ports [get_ports $arcs_ports]
    foreach port $ports {
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach data {rise fall} {
        set paths [$vertex path_iterator $data max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            fail "$mode $corner: cannot read the tag [$path tag] at $name"
          }
          if {[dict exists $port_names [get_full_name [[$path start_path] pin]]]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list output $name clock_to_output $clock $edge $data]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        $paths finish
      }
    }
    # Search from all inputs at once, each data edge and side apart, keeping 16 paths an endpoint
    # An endpoint that fills its 16 may hide a path from another input, so every input in the fan-in of such an
    # endpoint is searched again on its own. An arc that is still missed shows as a model arc without a flat path.
    set inputs {}
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      }
    }
    proc arc_ends {from data side check} {
      upvar worst worst full full
      set ends [find_timing_paths -${data}_from $from -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 16]
      set count {}
      foreach end $ends {
        if {![$end is_check]} {
          continue
        }
        set path [$end path]
        set start [$path start_path]
        set name [get_full_name [$start pin]]
        set endpoint [get_full_name [$path pin]]
        dict incr count $endpoint
        if {[dict get $count $endpoint] == 16} {
          dict set full $endpoint 1
        }
        set delay [expr {[$path arrival] - [$start arrival]}]
        set insertion [$end target_clk_delay]
        set value [expr {$side eq "max" ? $delay - $insertion + [$end margin] : $insertion - $delay + [$end margin]}]
        set clock [get_name [[$end target_clk_edge] clock]]
        set edge [string map {^ rise v fall} [[$end target_clk_edge] transition]]
        set key [list input $name $check $clock $edge $data]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
    set full {}
    foreach data {rise fall} {
      foreach side {max min} check {setup hold} {
        arc_ends $inputs $data $side $check
      }
    }
    set again {}
    foreach endpoint [dict keys $full] {
      foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[lsearch -exact $inputs [get_ports -quiet $name]] >= 0} {
          dict set again $name 1
        }
      }
    }
    foreach name [dict keys $again] {
      foreach data {rise fall} {
        foreach side {max min} check {setup hold} {
          arc_ends [get_ports $name] $data $side $check
        }
      }
    }
    progress "[dict size $full] endpoints full, [dict size $again] inputs searched again"

    # Write one line for each arc and each pin of its clock
    set count 0
    dict for {key value} $worst {
      lassign $key direction name check clock edge data
      foreach source [get_property [get_clocks $clock] sources] {
        puts $arcs [list $name $check [get_full_name $source] $edge $data [ps $value]]
        incr count
      }
    }
    close $arcs
    record arcs $count
    progress "$count port arcs measured"
    close $result
    file rename -force $::env(FLAT_RESULT).part $::env(FLAT_RESULT)
    exit 0
  }

  # Check the constraints
  # In the functional modes the scan inputs carry a false path, so a chain's first flop has no check on SI there.
  # Such an endpoint is listed apart, and every other unconstrained endpoint fails.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set findings [sta::redirect_string_end]
  set unconstrained {}
  set scan_heads {}
  foreach line [lrange [split $findings \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
    set other [lmap start $starts { if {[string match scan_in* [get_full_name $start]]} continue; set start }]
    if {[llength $starts] && ![llength $other]} {
      lappend scan_heads $name
    } else {
      lappend unconstrained $name
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set unclocked [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
  set file [open $::env(FLAT_OUT)/check_setup_${mode}_$corner.txt w]
  puts $file "Unconstrained endpoints\n[join $unconstrained \n]\n"
  puts $file "Scan chain heads fed only from false scan inputs\n[join $scan_heads \n]\n"
  puts $file "Unclocked register clock pins\n[join $unclocked \n]"
  close $file
  record unconstrained [llength $unconstrained]
  record scan_heads [llength $scan_heads]
  record unclocked [llength $unclocked]

  # Gather the slack figures
  record setup_ps [ps [sta::worst_slack_cmd max]]
  record tns_ps [ps [sta::total_negative_slack_cmd max]]
  record hold_ps [ps [sta::worst_slack_cmd min]]
  record setup_violations [sta::endpoint_violation_count max]
  record hold_violations [sta::endpoint_violation_count min]
  progress "slack found"

  # Report the worst paths, and the worst that pass a partition pin
  set format {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks format full 0
  set boundary {}
  foreach instance $::env(FLAT_COPIES) {
    lappend boundary {*}[get_pins $instance/*]
  }
  foreach side {max min} word {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    sta::redirect_file_begin $::env(FLAT_OUT)/${word}_${mode}_$corner.rpt
    sta::report_path_ends $ends
    sta::redirect_file_end
    set crossing {}
    if {[llength $boundary]} {
      set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1]
      set ranked {}
      foreach end $ends {
        lappend ranked [list [$end slack] $end]
      }
      set ends [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
      foreach end [lrange $ends 0 4] {
        set from [get_full_name [get_property $end startpoint]]
        lappend crossing [list [ps [$end slack]] $from [get_full_name [$end pin]]]
      }
      sta::redirect_file_begin $::env(FLAT_OUT)/${word}_boundary_${mode}_$corner.rpt
      sta::report_path_ends [lrange $ends 0 2]
      sta::redirect_file_end
    }
    record ${word}_crossing $crossing
  }
  progress "done"
  close $result
  file rename -force $::env(FLAT_RESULT).part $::env(FLAT_RESULT)
  exit 0
}

# Take the levels, the modes and the limits
set usage "usage: tclsh scripts/flat_timing.tcl -top MODULE -level TOP.odb|TOP.v,TOP.spef
  \[-block MODULE=BLOCK.odb|BLOCK.v,BLOCK.spef\] \[-copies N\] \[-spef INSTANCE=FILE|none\] \[-sdc DIR\]
  \[-modes LIST\] \[-corners LIST\] \[-slack PS\] \[-unannotated PCT\] \[-estimate\] \[-jobs N\] \[-out DIR\]
  \[-arcs PORTS\]"
set top ""
set level ""
set blocks {}
set overrides {}
set sdc_dir ""
set modes {FUNC_212 FUNC_106 SCAN_SHIFT}
set corners {SS FF}
set slack_limit 0.0
set unannotated_limit 2.0
set estimate 0
set out $root/build/checks/flat
set jobs 3
set expected ""
set arcs_ports ""
for {set at 0} {$at < [llength $argv]} {incr at} {
  set option [lindex $argv $at]
  set value [lindex $argv [expr {$at + 1}]]
  switch -- $option {
    -top { set top $value; incr at }
    -level { set level $value; incr at }
    -block { lappend blocks {*}[split $value =]; incr at }
    -spef { lappend overrides {*}[split $value =]; incr at }
    -sdc { set sdc_dir [file normalize $value]; incr at }
    -modes { set modes $value; incr at }
    -corners { set corners $value; incr at }
    -slack { set slack_limit $value; incr at }
    -unannotated { set unannotated_limit $value; incr at }
    -estimate { set estimate 1 }
    -out { set out [file normalize $value]; incr at }
    -jobs { set jobs $value; incr at }
    -copies { set expected $value; incr at }
    -arcs { set arcs_ports $value; incr at }
    default { fail "unknown option $option\n$usage" }
  }
}
if {$top eq "" || $level eq ""} {
  fail "no top or no level given\n$usage"
}
if {$sdc_dir eq ""} {
  set sdc_dir $root/constraints/$top
}
file mkdir $out
if {$arcs_ports ne ""} {
  puts "flat_timing: $top, modes $modes, corners $corners, arcs of the ports $arcs_ports without derates or driving cells"
} else {
  puts "flat_timing: $top, modes $modes, corners $corners, slack limit $slack_limit ps"
}
if {$estimate} {
  puts "flat_timing: development run, the top's parasitics are estimated from placement and its figures are no result"
}

# Check every input before any session starts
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
foreach {instance file} $overrides {
  if {$file ne "none" && ![file exists $file]} {
    fail "SPEF $file for $instance is missing"
  }
}

# Run sessions, at most a few at a time, and echo their progress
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
    set log [open $out/$name.log w]
    fconfigure $pipe -blocking 0 -buffering line
    fileevent $pipe readable [list session_output $name $pipe $log]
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
    if {[string match "flat_timing:*" $line] || [string match "Error*" $line]} {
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
# The top's parasitics are estimated only in a development run, since the top may have no routing yet.
set netlists {}
set spefs {}
set extractions {}
set started [clock seconds]
foreach {module files} $levels {
  if {[llength $files] == 2} {
    lappend netlists [lindex $files 0]
    dict set spefs $module [lindex $files 1]
    continue
  }
  set netlist $out/$module.v
  set spef $out/$module.spef
  file delete -force $netlist $spef
  lappend netlists $netlist
  dict set spefs $module $spef
  set parasitics [expr {$estimate && $module eq $top ? "estimate" : "extract"}]
  lappend extractions extract_$module [list FLAT_ROLE extract FLAT_ODB [file normalize $files] FLAT_NETLIST $netlist \
    FLAT_SPEF $spef FLAT_PARASITICS $parasitics] [list openroad -exit -no_splash -no_init -threads 1 $script]
}
if {[llength $extractions]} {
  puts "flat_timing: writing netlists and parasitics from [expr {[llength $extractions] / 3}] databases"
  set failed [run_sessions $extractions]
  if {[llength $failed]} {
    fail "[join $failed {, }] did not finish, see $out"
  }
  foreach {module spef} $spefs {
    if {![file exists $spef]} {
      fail "$module: no parasitics written to $spef"
    }
  }
  puts "flat_timing: netlists and parasitics written in [expr {[clock seconds] - $started}] s"
}

# Find the copies of each block in the top's netlist
set copies {}
set annotations [list . [dict get $spefs $top]]
set file [open [lindex $netlists 0]]
set text [read $file]
close $file
foreach {module files} [lrange $levels 2 end] {
  set instances {}
  foreach {line instance} [regexp -all -inline -line "^\\s*$module\\s+\\\\?(\\S+)\\s*\\(" $text] {
    lappend instances $instance
  }
  if {![llength $instances]} {
    fail "$top instantiates no $module"
  }
  puts "flat_timing: $module placed [llength $instances] times: [join [lsort -dictionary $instances] { }]"
  if {$expected ne "" && [llength $instances] != $expected} {
    fail "$top places $module [llength $instances] times, not $expected"
  }
  foreach instance [lsort -dictionary $instances] {
    lappend copies $instance
    lappend annotations $instance [dict get $spefs $module]
  }
}

# Give one copy another SPEF, or none, where asked
foreach {instance file} $overrides {
  set at [lsearch -exact $annotations $instance]
  if {$at < 0 || $at % 2} {
    fail "no copy $instance to give $file"
  }
  if {$file eq "none"} {
    set annotations [lreplace $annotations $at [expr {$at + 1}]]
    puts "flat_timing: $instance is read without parasitics"
  } else {
    lset annotations [expr {$at + 1}] [file normalize $file]
    puts "flat_timing: $instance takes its parasitics from $file"
  }
}

# Time every mode at every corner
# The SEQ libraries are read without the condition on the clock gates' clock arc, which otherwise stops every
# edge through a gate whose enable is held at 1.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
set sessions {}
foreach corner $corners {
  set views {}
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
  lappend views $library/fakeram7_2048x39.lib $library/fakeram_256x64.lib
  foreach mode $modes {
    set result $out/result_${mode}_$corner.tcl
    file delete -force $result $out/arcs_${mode}_$corner.txt
    lappend sessions time_${mode}_$corner [list FLAT_ROLE time FLAT_MODE $mode FLAT_CORNER $corner FLAT_LIBERTY $views \
      FLAT_NETLISTS $netlists FLAT_TOP $top FLAT_SPEFS $annotations FLAT_COPIES $copies FLAT_SDC $sdc_dir \
      FLAT_ROOT $root FLAT_OUT $out FLAT_RESULT $result FLAT_ARCS $arcs_ports] [list sta -exit -no_splash -no_init -threads 1 $script]
  }
}
puts "flat_timing: timing [expr {[llength $sessions] / 3}] sessions, $jobs at a time"
set started [clock seconds]
set failed [run_sessions $sessions]
puts "flat_timing: timed in [expr {[clock seconds] - $started}] s"

# Judge each mode and corner
set failures {}
set notes {}
set lines {}
if {$arcs_ports eq ""} {
  lappend lines [format "%-10s %-6s %10s %12s %9s %10s %9s %12s %13s" mode corner "setup ps" "TNS ps" "setup <0" \
                   "hold ps" "hold <0" unannotated unconstrained]
}
foreach corner $corners {
  foreach mode $modes {
    set result $out/result_${mode}_$corner.tcl
    if {[lsearch -exact $failed time_${mode}_$corner] >= 0 || ![file exists $result]} {
      lappend failures "$mode $corner: the session did not finish, see $out/time_${mode}_$corner.log"
      continue
    }
    set file [open $result]
    set figures [concat {*}[split [read $file] \n]]
    close $file
    dict with figures {}
    set share [expr {100.0 * $unannotated / max($nets, 1)}]
    if {$arcs_ports ne ""} {
      lappend lines [format "%-10s %-6s %10d port arcs %11.2f%% unannotated" $mode $corner $arcs $share]
    } else {
      lappend lines [format "%-10s %-6s %10.1f %12.1f %9d %10.1f %9d %11.2f%% %13d" $mode $corner $setup_ps $tns_ps \
                       $setup_violations $hold_ps $hold_violations $share [expr {$unconstrained + $unclocked}]]
    }

    # Find the names in the SDC that the flat design lacks
    # The session's warnings between reading the parasitics and finishing the constraints come from the SDC.
    set file [open $out/time_${mode}_$corner.log]
    set log [read $file]
    close $file
    set reading 0
    set unmatched {}
    foreach line [split $log \n] {
      if {[string match "flat_timing: * parasitics read,*" $line]} {
        set reading 1
      } elseif {[string match "flat_timing: * constraints read,*" $line]} {
        set reading 0
      } elseif {$reading && [regexp {^Warning.*not found} $line]} {
        lappend unmatched $line
      }
    }
    if {[llength $unmatched]} {
      lappend failures "$mode $corner: the SDC names objects that the flat design lacks ([llength $unmatched] warnings),\
                        first: [lindex $unmatched 0]"
    }
    if {$share > $unannotated_limit} {
      lappend failures [format "%s %s: %d of %d nets without parasitics (%.2f%%, limit %.1f%%), see %s" $mode $corner \
                          $unannotated $nets $share $unannotated_limit $out/unannotated_${mode}_$corner.txt]
    }
    if {$arcs_ports ne ""} {
      if {!$arcs} {
        lappend failures "$mode $corner: no arc measured at the ports $arcs_ports"
      }
      if {![file exists $out/arcs_${mode}_$corner.txt]} {
        lappend failures "$mode $corner: no arcs file $out/arcs_${mode}_$corner.txt"
      }
      continue
    }
    if {$scan_heads} {
      lappend notes "$mode $corner: $scan_heads scan chain heads have no check on SI, as the scan inputs are false here"
    }
    if {$unconstrained + $unclocked > 0} {
      lappend failures "$mode $corner: $unconstrained unconstrained endpoints and $unclocked unclocked registers,\
                        see $out/check_setup_${mode}_$corner.txt"
    }
    if {$setup_ps < $slack_limit} {
      lappend failures "$mode $corner: setup slack $setup_ps ps below $slack_limit ps,\
                        $setup_violations endpoints below 0"
    }
    if {$hold_ps < $slack_limit} {
      lappend failures "$mode $corner: hold slack $hold_ps ps below $slack_limit ps, $hold_violations endpoints below 0"
    }
    foreach word {setup hold} {
      foreach path [set ${word}_crossing] {
        lassign $path slack from to
        lappend crossings [format "%-10s %-6s %-5s %8.1f ps  %s -> %s" $mode $corner $word $slack $from $to]
      }
    }
  }
}

# Print the figures and the verdict, and keep them in the summary
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $out/summary.txt w]
if {$estimate} {
  puts $summary "Development run: the top's parasitics are estimated from placement, so these figures are no result."
}
if {$arcs_ports ne ""} {
  puts $summary "Port arcs of $top with [llength $copies] partition copies, in arcs_MODE_CORNER.txt"
} else {
  puts $summary "Flat timing of $top with [llength $copies] partition copies, slack limit $slack_limit ps"
}
foreach line $lines {
  puts $line
  puts $summary $line
}
if {[info exists crossings]} {
  puts "flat_timing: worst paths through a partition pin"
  puts $summary "\nWorst paths through a partition pin"
  foreach line $crossings {
    puts "  $line"
    puts $summary $line
  }
}
foreach line $notes {
  puts "note: $line"
  puts $summary "note: $line"
}
foreach line $failures {
  puts "FAIL $line"
  puts $summary "FAIL $line"
}
puts $summary "flat_timing: $verdict"
close $summary
puts "flat_timing: $verdict, summary in $out/summary.txt"
exit [expr {$verdict eq "FAIL"}]
