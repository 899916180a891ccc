# ==============================================================================
# macro_drivers.tcl    Flops behind the coefficient macros' control pins
# ==============================================================================

proc fail {message} {
  puts "MACRO DRIVERS FAIL: $message"
  exit 1
}

if {![info exists ::env(DRIVERS_DB)] || ![file readable $::env(DRIVERS_DB)]} {
  fail "DRIVERS_DB names no readable database"
}
if {[catch { read_db $::env(DRIVERS_DB) } message]} { fail "cannot read $::env(DRIVERS_DB) ($message)" }

set block  [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
if {[llength $macros] != 4} { fail "found [llength $macros] coefficient macros, expected 4" }

# ------------------------------------------------------------------------------
# Backward walk through combinational cells to the flops
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A reset pin's net with the cell that drives it, so a tie cell shows as such
proc reset_source {net} {
  if {$net eq ""} { return open }
  set iterm [driver_of $net]
  if {$iterm eq ""} { return "[$net getName] (port)" }
  return "[$net getName] ([[[$iterm getInst] getMaster] getName])"
}

proc flops_behind {net} {
  set found {}
  set seen  {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen [$net getName]] >= 0} continue
    lappend seen [$net getName]
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      lappend found [list "port or constant" [$net getName] - -]
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set reset none
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] eq "RESET_B"} { set reset [reset_source [$pin getNet]] }
      }
      lappend found [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] $reset]
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne ""} { lappend nets [$pin getNet] }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set flops 0
puts [format "%-40s %-6s %-46s %-16s %s" Macro Pin Flop Cell Reset]
foreach name $macros {
  set inst [$block findInst $name]
  foreach pin {A_MEN A_WEN A_REN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "" || [$iterm getNet] eq ""} { fail "$name/$pin is not connected" }
    foreach flop [flops_behind [$iterm getNet]] {
      lassign $flop flop_name cell out reset
      puts [format "%-40s %-6s %-46s %-16s %s" $name $pin "$flop_name/$out" $cell $reset]
      incr flops
    }
  }
}
if {$flops == 0} { fail "no flop drives a control pin" }
puts "MACRO DRIVERS DONE: $flops flop pins behind [llength $macros] macros"
