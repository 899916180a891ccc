# ==============================================================================
# cell_count.tcl       Synthesized cells by unit, with and without buffers
# ==============================================================================

proc fail {message} {
  puts "CELL COUNT FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(CELL_DB)] || [string trim $::env(CELL_DB)] eq ""} { fail "CELL_DB is not set" }
if {![info exists ::env(CELL_LIBS)] || ![llength $::env(CELL_LIBS)]} { fail "no Liberty files in CELL_LIBS" }
set database $::env(CELL_DB)
set libs     $::env(CELL_LIBS)

foreach file [concat [list $database] $libs] {
  if {![file readable $file]} { fail "cannot read $file" }
  if {[file size $file] == 0} { fail "$file is empty" }
}
foreach lib $libs { read_liberty $lib }
if {[catch { read_db $database } message]} { fail "$database is no OpenROAD database ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { fail "$database holds no design" }
if {[llength [$block getInsts]] == 0} { fail "$database holds no instances" }

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

set units {
  "Lane 0" "Lane 1" "Lane 2" "Lane 3" "Lane 4" "Lane 5" "Lane 6" "Lane 7"
  "Estimator" "Coefficient store" "Delay store" "Pixel-side control" "APB slave"
  "Capture and stage control" "Top level" "Clock gates" "Synchronisers" "SRAM wrappers"
}

# Wrappers are found by the module they belong to, the rest by the first
# level of the instance path.
proc unit_of {inst} {
  set module [$inst getModule]
  set type   [expr {$module eq "NULL" || $module eq "" ? "cdfe" : [lindex [split [$module getName] "\$"] 0]}]
  switch -- $type {
    cdfe_clock_gate { return "Clock gates" }
    cdfe_sync       -
    cdfe_reset_sync { return "Synchronisers" }
    cdfe_sram_coef  -
    cdfe_sram_delay { return "SRAM wrappers" }
  }

  set path [string map {\\ ""} [$inst getName]]
  if {[string first / $path] < 0} { return "Top level" }
  set top [lindex [split $path /] 0]
  if {[regexp {^g_lane\[([0-7])\]\.u_lane$} $top -> lane]} { return "Lane $lane" }
  switch -- $top {
    u_estimator     { return "Estimator" }
    u_coef_store    { return "Coefficient store" }
    u_delay_store   { return "Delay store" }
    u_pix_ctrl      { return "Pixel-side control" }
    u_apb           { return "APB slave" }
    u_capture       -
    u_stage_control { return "Capture and stage control" }
  }
  fail "[$inst getName] belongs to no known unit"
}

# A buffer is what the Liberty view marks as one, as for remove_buffers
proc kind_of {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} { return macro }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} { fail "no Liberty cell for $name" }
  if {[$cell is_buffer]} { return buffer }
  if {[regexp {^sg13g2_tie(hi|lo)$} $name]} { return tie }
  if {[regexp {^sg13g2_s?lgcp_} $name]} { return gate }
  if {[$master isSequential]} { return flop }
  return logic
}

proc tally {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set key [list [unit_of $inst] [kind_of $inst]]
    dict incr counts $key
  }
  return $counts
}

proc count_all {counts kind} {
  set total 0
  dict for {key value} $counts {
    if {[lindex $key 1] eq $kind} { incr total $value }
  }
  return $total
}

proc count {counts unit kinds} {
  set total 0
  foreach kind $kinds {
    if {[dict exists $counts [list $unit $kind]]} {
      incr total [dict get $counts [list $unit $kind]]
    }
  }
  return $total
}

# ------------------------------------------------------------------------------
# Count, then clean up as the floorplan does and count again
# ------------------------------------------------------------------------------

# Standard cells only, with the SRAM macros in a column of their own
set all_kinds   {logic flop tie gate buffer}
set other_kinds {logic flop tie gate macro}

set synthesized [tally $block]
eliminate_dead_logic
set alive [tally $block]
remove_buffers
set kept [tally $block]

# Removal must take buffers and nothing else
foreach unit $units {
  if {[count $alive $unit $other_kinds] != [count $kept $unit $other_kinds]} {
    fail "remove_buffers took cells from $unit that are not buffers"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Unbuffered is the synthesized count less what remove_buffers took, Dead is
# what eliminate_dead_logic took, and Kept is what the floorplan goes on with.
set columns {Cells Buffers Unbuffered Dead Kept Flops Ties Macros}
set layout  "%-27s %8s %8s %10s %6s %8s %8s %6s %6s"

puts ""
puts "Cells of $database"
puts ""
puts [format $layout Unit {*}$columns]
set sum [lrepeat [llength $columns] 0]
foreach unit $units {
  set cells   [count $synthesized $unit $all_kinds]
  set live    [count $alive $unit $all_kinds]
  set removed [expr {$live - [count $kept $unit $all_kinds]}]
  set row [list $cells [count $synthesized $unit buffer] [expr {$cells - $removed}] \
             [expr {$cells - $live}] [count $kept $unit $all_kinds] [count $kept $unit flop] \
             [count $kept $unit tie] [count $kept $unit macro]]
  puts [format $layout $unit {*}$row]
  set sum [lmap total $sum value $row { expr {$total + $value} }]
}
puts [format $layout Total {*}$sum]

set left    [count_all $kept buffer]
set removed [expr {[count_all $alive buffer] - $left}]
puts ""
puts "Buffers in the netlist [lindex $sum 1], removed by remove_buffers $removed, left $left"
