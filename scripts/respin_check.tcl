# ==============================================================================
# respin_check.tcl     A1 cells against A0, and the nets it changed
# ==============================================================================

proc fail {message} {
  puts "RESPIN CHECK FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc load {file} {
  if {![file readable $file]} { fail "cannot read $file" }
  set db [odb::dbDatabase_create]
  if {[catch { odb::read_db $db $file } message]} { fail "$file is no OpenROAD database ($message)" }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} { fail "$file holds no design" }
  return [[$db getChip] getBlock]
}

set a0_file [setting RESPIN_A0_DB]
set a1_file [setting RESPIN_A1_DB]
set a0      [load $a0_file]
set a1      [load $a1_file]

# ------------------------------------------------------------------------------
# Cells and ports
# ------------------------------------------------------------------------------

proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                        [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc ports {block} {
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ports [$bterm getName] [lsort $shapes]
  }
  return $ports
}

# Added, removed and changed keys of two dicts
proc compare {before after} {
  set added   {}
  set removed {}
  set changed {}
  dict for {key value} $after {
    if {![dict exists $before $key]} {
      lappend added $key
    } elseif {[dict get $before $key] ne $value} {
      lappend changed $key
    }
  }
  dict for {key value} $before {
    if {![dict exists $after $key]} { lappend removed $key }
  }
  return [list $added $removed $changed]
}

set faults {}
foreach {what reader} {instances cells ports ports} {
  set before [$reader $a0]
  set after  [$reader $a1]
  lassign [compare $before $after] added removed changed
  puts [format "%-10s A0 %6d  A1 %6d  added %d  removed %d  changed %d" \
    $what [dict size $before] [dict size $after] [llength $added] [llength $removed] [llength $changed]]
  foreach name [lrange $added 0 9]   { puts "  added    $name [dict get $after $name]" }
  foreach name [lrange $removed 0 9] { puts "  removed  $name [dict get $before $name]" }
  foreach name [lrange $changed 0 9] { puts "  changed  $name [dict get $before $name] -> [dict get $after $name]" }
  set count [expr {[llength $added] + [llength $removed] + [llength $changed]}]
  if {$count} { lappend faults "$count $what differ" }
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

proc connections {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { string cat port: [$bterm getName] }]
    dict set nets [$net getName] [list [$net getSigType] [lsort $pins]]
  }
  return $nets
}

set before [connections $a0]
set after  [connections $a1]
lassign [compare $before $after] added removed changed
puts "Nets with changed connectivity: [expr {[llength $added] + [llength $removed] + [llength $changed]}]"
foreach name [lsort $added] {
  lassign [dict get $after $name] type pins
  puts [format "  new       %-40s %-6s %3d pins" $name $type [llength $pins]]
}
foreach name [lsort $removed] {
  lassign [dict get $before $name] type pins
  puts [format "  removed   %-40s %-6s %3d pins" $name $type [llength $pins]]
}
foreach name [lsort $changed] {
  lassign [dict get $before $name] type old
  lassign [dict get $after $name] - new
  set gone  [llength [lmap pin $old { expr {$pin in $new ? [continue] : $pin} }]]
  set added_pins [llength [lmap pin $new { expr {$pin in $old ? [continue] : $pin} }]]
  puts [format "  changed   %-40s %-6s %3d pins -> %3d (-%d +%d)" $name $type [llength $old] [llength $new] $gone $added_pins]
}
foreach name $changed {
  if {[lindex [dict get $before $name] 0] in {POWER GROUND}} { lappend faults "supply net $name changed" }
}

if {[llength $faults]} { fail [join $faults ", "] }
puts "RESPIN CHECK PASS: [dict size [cells $a1]] instances and [dict size [ports $a1]] ports as in A0"
