# ==============================================================================
# scan_flush.tcl       Netlist and traced chain lengths for the flush
# ==============================================================================

set database $::env(SCAN_DB)
set folder   $::env(SCAN_OUT)

read_db $database
set block [ord::get_db_block]
write_verilog $folder/netlist.v

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# Nets that carry a net's value through buffers, delay cells and inverters,
# each with its inversion from the first
proc carried {net} {
  set reached [list [list $net 0]]
  set seen    [dict create $net 1]
  for {set i 0} {$i < [llength $reached]} {incr i} {
    lassign [lindex $reached $i] here parity
    foreach iterm [$here getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "A"} continue
      if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
        set output [[$inst findITerm X] getNet]
        set flip   0
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set output [[$inst findITerm Y] getNet]
        set flip   1
      } else {
        continue
      }
      if {$output eq "NULL" || [dict exists $seen $output]} continue
      dict set seen $output 1
      lappend reached [list $output [expr {$parity ^ $flip}]]
    }
  }
  return $reached
}

# A spare flop whose scan enable is still tied is unused. One that a respin
# put to use is in a chain like any other flop.
proc tied_off {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]] && [tied_off [$inst findITerm SCE]]} continue
  dict set scan_flops $inst 0
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set faults  {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "chain $chain has no scan_in\[$chain\]"
    continue
  }
  set reached [carried [$port getNet]]
  set parity  0
  set length  0
  while {1} {
    set next {}
    foreach entry $reached {
      lassign $entry net flip
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD"} continue
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} continue
        lappend next [list [$iterm getInst] $flip]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks after $length flops into [lmap entry $next { [lindex $entry 0] getName }]"
      break
    }
    lassign [lindex $next 0] flop flip
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
      lappend faults "chain $chain reaches [$flop getName] a second time or as a spare"
      break
    }
    dict set scan_flops $flop 1
    set parity [expr {$parity ^ $flip}]
    incr length
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
      lappend faults "chain $chain stops at [$flop getName], whose Q is open"
      break
    }
    set reached [carried $output]
  }

  set ends ""
  foreach entry $reached {
    lassign $entry net flip
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { set ends [expr {$parity ^ $flip}] }
    }
  }
  if {$ends eq ""} {
    lappend faults "chain $chain does not reach scan_out\[$chain\] after $length flops"
    continue
  }
  lappend lengths [list $chain $length $ends]
}

set unchained [llength [lmap {flop seen} $scan_flops { expr {$seen ? [continue] : $flop} }]]
if {$unchained > 0} { lappend faults "$unchained scan flops on no chain" }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set file [open $folder/chains.txt w]
foreach entry $lengths { puts $file $entry }
close $file

puts "Traced [expr {[dict size $scan_flops] - $unchained}] of [dict size $scan_flops] scan flops in [llength $lengths] chains"
foreach fault $faults { puts "Trace fault: $fault" }
exit [expr {[llength $faults] ? 1 : 0}]
