# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the scan twin of every plain flop
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
}
puts "scan swap: [llength $flops] flops"

# Replace each flop by its scan twin under the same name
set swapped 0
foreach entry $flops {
  lassign $entry inst twin
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    error "scan swap: no master $twin for [$inst getName]"
  }
  set name [$inst getName]
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    error "scan swap: $name drives nothing"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Loop QN back to SI until the chains are stitched, so the flop carries a chain's pin load
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, enable on [$scan_enable getName]"
