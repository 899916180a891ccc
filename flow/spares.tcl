# ==============================================================================
# spares.tcl           Spare cell sites after global placement
# ==============================================================================

# ORFS sources this file inside a procedure.
global flop_buckets buckets reach

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Sites are laid out for this reach, which leaves 3 um of the 60 um rule for
# legalisation and the extent of a group.
set reach          57.0
set lattice_pitch  100.0
set channel_step   79.0

# ------------------------------------------------------------------------------
# Stacks, channels and the logic between them
# ------------------------------------------------------------------------------

set stacks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend stacks [[$inst getMaster] getName] \
    [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set logic_x0 $core_x0
set logic_x1 $core_x1
set channels {}
dict for {master boxes} $stacks {
  set boxes [lsort -real -index 1 $boxes]
  lassign [lindex $boxes 0] x0 - x1
  if {$x0 - $core_x0 < $core_x1 - $x1} {
    set logic_x0 [expr {max($logic_x0, $x1)}]
  } else {
    set logic_x1 [expr {min($logic_x1, $x0)}]
  }
  set edges [list [list - - - $core_y0]]
  lappend edges {*}$boxes [list - $core_y1]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges [expr {$i - 1}]] - - - below
    lassign [lindex $edges $i] - above
    if {$above - $below > 20.0} {
      lappend channels [list $x0 $below $x1 $above]
    }
  }
}

# ------------------------------------------------------------------------------
# Site centres
# ------------------------------------------------------------------------------

set sites {}

# Hexagonal lattice over the logic between the stacks. The outer rows sit
# close enough to the core edge that the gap between two sites stays in reach.
set row_step [expr {$lattice_pitch * sqrt(3.0) / 2.0}]
set inset    [expr {min($row_step / 2.0, sqrt($reach * $reach - $lattice_pitch * $lattice_pitch / 4.0))}]
set rows     [expr {int(ceil(($core_y1 - $core_y0 - 2 * $inset) / $row_step)) + 1}]
set row_step [expr {($core_y1 - $core_y0 - 2 * $inset) / ($rows - 1)}]
set columns  [expr {int(ceil(($logic_x1 - $logic_x0 - 2 * $inset) / $lattice_pitch)) + 1}]
set column_step [expr {($logic_x1 - $logic_x0 - 2 * $inset) / ($columns - 1)}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y0 + $inset + $row * $row_step}]
  set shift [expr {($row % 2) * $column_step / 2.0}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$logic_x0 + $inset + $shift + $column * $column_step}]
    if {$x > $logic_x1 - $inset / 2.0} continue
    lappend sites [list $x $y lattice]
  }
}

# A line along the middle of each channel, and of any rows above or below a
# stack, spaced so that cells against the macro edges stay in reach.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set half [expr {($y1 - $y0) / 2.0 - 2.0}]
  set step [expr {min($channel_step, 2.0 * sqrt(max(1.0, $reach * $reach - $half * $half)))}]
  set count [expr {int(ceil(($x1 - $x0) / $step))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend sites [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2.0}] channel]
  }
}

# Any point of the placeable area still out of reach, where repair may add a
# buffer later, gets a site of its own.
proc bucket_key {x y} { return "[expr {int(floor($x / 100.0))}],[expr {int(floor($y / 100.0))}]" }

proc in_reach {x y} {
  global buckets reach
  set bx [expr {int(floor($x / 100.0))}]
  set by [expr {int(floor($y / 100.0))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $buckets $key]} continue
      foreach point [dict get $buckets $key] {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $reach} { return 1 }
      }
    }
  }
  return 0
}

set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set buckets [dict create]
foreach site $sites { dict lappend buckets [bucket_key {*}[lrange $site 0 1]] [lrange $site 0 1] }
set added 0
for {set y [expr {$core_y0 + 1.0}]} {$y < $core_y1} {set y [expr {$y + 5.0}]} {
  for {set x [expr {$core_x0 + 1.0}]} {$x < $core_x1} {set x [expr {$x + 5.0}]} {
    set inside 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1; break }
    }
    if {$inside || [in_reach $x $y]} continue
    lappend sites [list $x $y reach]
    dict lappend buckets [bucket_key $x $y] [list $x $y]
    incr added
  }
}

# Full sites with a second MUX2 beside the registers the metal-only change edits
proc register_centre {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set matched 0
    foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { set matched 1 } }
    if {!$matched} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set extra_sites {
  mean   {*u_estimator*noise_mean*}                                      6
  status {*u_pix_ctrl*long_missing_flag* *u_pix_ctrl*row_error_flag*}    2
}
foreach {kind patterns count} $extra_sites {
  set found [register_centre $patterns]
  if {![llength $found]} {
    utl::warn FLW 911 "No register matches $patterns, so its $count spare sites are left out"
    continue
  }
  lassign $found cx cy
  for {set i 0} {$i < $count} {incr i} {
    set angle [expr {2.0 * acos(-1) * $i / $count}]
    set x [expr {min(max($cx + 20.0 * cos($angle), $core_x0 + 10.0), $core_x1 - 30.0)}]
    set y [expr {min(max($cy + 20.0 * sin($angle), $core_y0 + 4.0), $core_y1 - 12.0)}]
    lappend sites [list $x $y $kind]
  }
}

# ------------------------------------------------------------------------------
# Clock of each spare flop
# ------------------------------------------------------------------------------

# A spare flop hangs on the ungated clock net of the nearest register, so that
# the tree builder puts it on the nearest leaf of its own domain.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} { return $net }
    set net $next
  }
  return $net
}

set flop_buckets [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  lassign [centre $inst] x y
  dict lappend flop_buckets [bucket_key $x $y] [list $x $y [clock_root $clock]]
}

proc nearest_clock {x y} {
  global flop_buckets
  set bx [expr {int(floor($x / 100.0))}]
  set by [expr {int(floor($y / 100.0))}]
  for {set ring 1} {$ring < 40} {incr ring} {
    set best ""
    set best_distance 1e9
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $flop_buckets $key]} continue
        foreach flop [dict get $flop_buckets $key] {
          set distance [expr {hypot($x - [lindex $flop 0], $y - [lindex $flop 1])}]
          if {$distance < $best_distance} { set best [lindex $flop 2]; set best_distance $distance }
        }
      }
    }
    if {$best ne ""} { return $best }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Cells of each site
# ------------------------------------------------------------------------------

set site_width 0.48
set row_height 3.78

proc add_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie {inst pins net} {
  foreach pin $pins { [$inst findITerm $pin] connect $net }
}

set spare_area 0.0
set flop_count 0
set untouched {}
set index 0
foreach site $sites {
  lassign $site x y kind
  set name  [format "spare_%03d" $index]
  set full  [expr {$kind in {mean status} || $index % 2 == 0}]

  # Snap the group's first row to the core's site and row grid
  set x [expr {$core_x0 + round(($x - 8.0 - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  set x [expr {min(max($x, $core_x0), $core_x1 - 20.0)}]
  set y [expr {min(max($y, $core_y0), $core_y1 - 2 * $row_height)}]

  set low [odb::dbNet_create $block ${name}_lo]
  set cells {}
  lappend cells [add_cell ${name}_tie_lo sg13g2_tielo  $x                 $y]
  lappend cells [add_cell ${name}_inv    sg13g2_inv_1  [expr {$x + 1.92}] $y]
  lappend cells [add_cell ${name}_nand   sg13g2_nand2_1 [expr {$x + 3.36}] $y]
  lappend cells [add_cell ${name}_nor    sg13g2_nor2_1 [expr {$x + 5.28}] $y]
  lappend cells [add_cell ${name}_mux    sg13g2_mux2_1 [expr {$x + 7.20}] $y]
  [[lindex $cells 0] findITerm L_LO] connect $low
  tie [lindex $cells 1] {A}       $low
  tie [lindex $cells 2] {A B}     $low
  tie [lindex $cells 3] {A B}     $low
  tie [lindex $cells 4] {A0 A1 S} $low
  lappend untouched {*}$cells

  if {$full} {
    set high [odb::dbNet_create $block ${name}_hi]
    set tie_high [add_cell ${name}_tie_hi sg13g2_tiehi [expr {$x + 12.0}] $y]
    [$tie_high findITerm L_HI] connect $high
    lappend untouched $tie_high
    lappend cells $tie_high

    # The flop stays free of dont_touch, which would stop the tree builder.
    set flop [add_cell ${name}_flop sg13g2_sdfrbpq_1 $x [expr {$y + $row_height}]]
    tie $flop {D SCD SCE RESET_B} $high
    set clock [nearest_clock $x $y]
    if {$clock ne ""} { [$flop findITerm CLK] connect $clock }
    lappend cells $flop
    incr flop_count
  }

  if {$kind in {mean status}} {
    set extra [add_cell ${name}_mux_extra sg13g2_mux2_1 [expr {$x + 13.92}] $y]
    tie $extra {A0 A1 S} $high
    lappend untouched $extra
    lappend cells $extra
  }

  foreach inst $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  incr index
}

# Supply pins first, since global_connect skips dont_touch cells.
global_connect
foreach inst $untouched { $inst setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set kinds [dict create]
foreach site $sites { dict incr kinds [lindex $site 2] }
puts "Spare sites: [llength $sites] ($kinds), $flop_count with a flop, $added added for reach"
puts [format "Spare area: %.0f um2, %.2f%% of %.0f um2 of other cells" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
