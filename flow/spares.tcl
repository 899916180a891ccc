# ==============================================================================
# spares.tcl           Spare cell sites after global placement
# ==============================================================================

# ORFS sources this file inside a procedure.
global core_x0 core_y0 core_x1 core_y1 site_width row_height row_count fill_reach
global blocked centre_buckets flop_buckets taken
global group_cells flop_cells untouched spare_area flop_total

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set site_width 0.48
set row_height 3.78
set row_count  [expr {int(round(($core_y1 - $core_y0) / $row_height))}]

# Every placed cell must lie within 60 um of a group's centre. A group lands
# on the row nearest its site, up to 1.9 um away, so the lattice is laid out
# for 56.5 um and any cell position still beyond 58.5 um gets a site of its own.
set lattice_reach  56.5
set fill_reach     58.5

# ------------------------------------------------------------------------------
# Stacks, channels and the logic between them
# ------------------------------------------------------------------------------

set stacks  [dict create]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [box_microns [$inst getBBox]]
  dict lappend stacks [[$inst getMaster] getName] $box
  lappend blocked $box
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  lappend blocked [box_microns [$blockage getBBox]]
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

# Staggered lattice over the logic between the stacks. With rows d apart and
# the outer rows d - R inside the core edge, sites 2*sqrt(2Rd - d^2) apart in
# a row reach both the deep holes and the edge. The row count that needs the
# fewest sites is taken.
set width  [expr {$logic_x1 - $logic_x0}]
set height [expr {$core_y1 - $core_y0}]
set reach  $lattice_reach
set best   {}
for {set rows 2} {$rows < 40} {incr rows} {
  set pitch_y [expr {($height + 2 * $reach) / ($rows + 1)}]
  if {$pitch_y < $reach || $pitch_y >= 2 * $reach} continue
  set pitch_x [expr {2 * sqrt(2 * $reach * $pitch_y - $pitch_y * $pitch_y)}]
  set count   [expr {$rows * (int(ceil($width / $pitch_x)) + 1)}]
  if {![llength $best] || $count < [lindex $best 0]} {
    set best [list $count $rows $pitch_y $pitch_x]
  }
}
lassign $best - rows pitch_y pitch_x
set inset [expr {$pitch_y - $reach}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y0 + $inset + $row * $pitch_y}]
  set x [expr {$logic_x0 + ($row % 2 ? -0.25 : 0.25) * $pitch_x}]
  while {$x < $logic_x1 + 0.3 * $pitch_x} {
    set x_site [expr {min(max($x, $logic_x0 + 0.1 * $pitch_x), $logic_x1 - 0.1 * $pitch_x)}]
    lappend sites [list $x_site $y lattice]
    set x [expr {$x + $pitch_x}]
  }
}
puts [format "Spare lattice: %d rows %.1f um apart, sites %.1f um apart in a row" $rows $pitch_y $pitch_x]

# Lines along each channel, as many as its height needs, spaced so that cells
# against the macro edges stay in reach.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set lines [expr {max(1, int(ceil(($y1 - $y0 - $row_height) / (1.6 * $lattice_reach))))}]
  set half  [expr {($y1 - $y0 - $row_height) / (2.0 * $lines)}]
  set step  [expr {2.0 * sqrt(max(1.0, $lattice_reach * $lattice_reach - $half * $half))}]
  set count [expr {int(ceil(($x1 - $x0) / $step))}]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
    for {set i 0} {$i < $count} {incr i} {
      lappend sites [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] $y channel]
    }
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
    utl::error FLW 911 "No register matches $patterns, so its $count spare sites have no place"
  }
  lassign $found cx cy
  for {set i 0} {$i < $count} {incr i} {
    set angle [expr {2.0 * acos(-1) * $i / $count}]
    lappend sites [list [expr {$cx + 25.0 * cos($angle)}] [expr {$cy + 12.0 * sin($angle)}] $kind]
  }
}

# ------------------------------------------------------------------------------
# Reach of the sites
# ------------------------------------------------------------------------------

proc bucket_key {x y} { return "[expr {int(floor($x / 100.0))}],[expr {int(floor($y / 100.0))}]" }

proc in_reach {x y reach} {
  global centre_buckets
  set bx [expr {int(floor($x / 100.0))}]
  set by [expr {int(floor($y / 100.0))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $centre_buckets $key]} continue
      foreach point [dict get $centre_buckets $key] {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $reach} { return 1 }
      }
    }
  }
  return 0
}

proc is_blocked {x0 y0 x1 y1} {
  global blocked
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# A group's centre sits on the middle of the row nearest its site.
proc row_of {y} {
  global core_y0 row_height row_count
  set row [expr {int(floor(($y - $core_y0) / $row_height))}]
  return [expr {min(max($row, 0), $row_count - 1)}]
}

# Cell centres lie on the row middles, so the scan runs along them, 3 um at a
# time, which leaves 1.5 um between the fill reach and the 60 um rule.
proc uncovered {} {
  global core_x0 core_x1 core_y0 row_height row_count fill_reach centre_buckets
  set holes {}
  for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$core_y0 + ($row + 0.5) * $row_height}]
    for {set x [expr {$core_x0 + 1.0}]} {$x < $core_x1} {set x [expr {$x + 3.0}]} {
      if {[in_reach $x $y $fill_reach]} continue
      if {[is_blocked [expr {$x - 0.5}] [expr {$y - 1.0}] [expr {$x + 0.5}] [expr {$y + 1.0}]]} continue
      lappend holes [list $x $y]
      dict lappend centre_buckets [bucket_key $x $y] [list $x $y]
    }
  }
  return $holes
}

set centre_buckets [dict create]
foreach site $sites {
  lassign $site x y
  set y [expr {$core_y0 + ([row_of $y] + 0.5) * $row_height}]
  dict lappend centre_buckets [bucket_key $x $y] [list $x $y]
}
set holes [uncovered]
foreach hole $holes { lappend sites [list {*}$hole reach] }

# ------------------------------------------------------------------------------
# Spare flops from the area budget
# ------------------------------------------------------------------------------

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set group_cells {sg13g2_tielo sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1}
set flop_cells  {sg13g2_tiehi sg13g2_sdfrbpq_1}
set group_area  [tcl::mathop::+ {*}[lmap name $group_cells { master_area $name }]]
set flop_area   [tcl::mathop::+ {*}[lmap name $flop_cells { master_area $name }]]
set mux_area    [master_area sg13g2_mux2_1]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The share counts the spares in the standard-cell area they are a part of,
# and is held on the final database. The clock tree, repair, hold cells and
# the ECO still add to the logic after this step, so the budget is taken from
# the expected final area.
set share       $::env(CDFE_SPARE_SHARE)
set growth      $::env(CDFE_SPARE_GROWTH)
set budget      [expr {$cell_area * $growth * $share / (100.0 - $share)}]
set site_count  [llength $sites]
set full_sites  [lsearch -all -regexp -index 2 $sites {^(mean|status)$}]
set fixed_area  [expr {$site_count * $group_area + [llength $full_sites] * ($flop_area + $mux_area)}]
set flop_count  [expr {max(0, int(floor(($budget - $fixed_area) / $flop_area)))}]

# The budget's flops are spread evenly along the site list, which runs row by
# row through the lattice and then along each channel.
set flop_sites [dict create]
foreach i $full_sites { dict set flop_sites $i 1 }
set plain [lsearch -all -not -regexp -index 2 $sites {^(mean|status)$}]
for {set k 0} {$k < $flop_count && $k < [llength $plain]} {incr k} {
  dict set flop_sites [lindex $plain [expr {int(($k + 0.5) * [llength $plain] / $flop_count)}]] 1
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

# Rows already holding a group, as x spans
set taken [dict create]

# Cells fixed before global placement, the west port buffers, hold their spans.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 -
  dict lappend taken [expr {int(round(($y0 - $core_y0) / $row_height))}] [list $x0 $x1]
}

proc row_free {row x0 x1} {
  global taken
  if {![dict exists $taken $row]} { return 1 }
  foreach span [dict get $taken $row] {
    if {$x0 < [lindex $span 1] + 1.0 && $x1 > [lindex $span 0] - 1.0} { return 0 }
  }
  return 1
}

# Finds the free row span nearest to a group centred on its site, moving it
# off macros, keep-outs and other groups.
proc group_place {x y widths} {
  global core_x0 core_x1 core_y0 row_height row_count site_width taken
  set length [tcl::mathop::+ {*}$widths]
  set offset 0.0
  set at 0.0
  foreach w $widths {
    set offset [expr {$offset + $at + $w / 2.0}]
    set at [expr {$at + $w}]
  }
  set offset [expr {$offset / [llength $widths]}]
  set home [row_of $y]

  set moves {}
  foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
    foreach columns {0 0.5 -0.5 1 -1 2 -2} {
      set dx [expr {$columns * ($length + 2.0)}]
      lappend moves [list [expr {hypot($dx, $rows * $row_height)}] $rows $dx]
    }
  }
  foreach move [lsort -real -index 0 $moves] {
    lassign $move - rows dx
    set row [expr {$home + $rows}]
    if {$row < 0 || $row >= $row_count} continue
    set start [expr {$core_x0 + round(($x + $dx - $offset - $core_x0) / $site_width) * $site_width}]
    set start [expr {min(max($start, $core_x0), $core_x1 - $length)}]
    set y0 [expr {$core_y0 + $row * $row_height}]
    if {[is_blocked $start $y0 [expr {$start + $length}] [expr {$y0 + $row_height}]]} continue
    if {![row_free $row $start [expr {$start + $length}]]} continue
    dict lappend taken $row [list $start [expr {$start + $length}]]
    return [list $start $row]
  }
  utl::error FLW 912 [format "No free row for a spare group near (%.1f, %.1f)" $x $y]
}

proc add_cell {name master x row} {
  global core_y0 row_height
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
  $inst setPlacementStatus FIRM
  return $inst
}

proc tie {inst pins net} {
  foreach pin $pins { [$inst findITerm $pin] connect $net }
}

proc master_width {name} {
  return [microns [[[ord::get_db] findMaster $name] getWidth]]
}

# Builds one group in a single row, west to east: ties, gates, then the flop
# and the second MUX2. Returns the centre of its cells.
proc make_group {name x y flopped extra} {
  global group_cells flop_cells untouched spare_area flop_total core_y0 row_height
  set block [ord::get_db_block]
  set kinds   {tie_lo inv nand nor mux}
  set masters $group_cells
  if {$flopped} {
    lappend kinds tie_hi flop
    lappend masters {*}$flop_cells
  }
  if {$extra} {
    lappend kinds mux_extra
    lappend masters sg13g2_mux2_1
  }
  lassign [group_place $x $y [lmap master $masters { master_width $master }]] start row

  set cells [dict create]
  set at $start
  foreach kind $kinds master $masters {
    dict set cells $kind [add_cell ${name}_$kind $master $at $row]
    set at [expr {$at + [master_width $master]}]
  }

  set low [odb::dbNet_create $block ${name}_lo]
  [[dict get $cells tie_lo] findITerm L_LO] connect $low
  tie [dict get $cells inv]  {A}       $low
  tie [dict get $cells nand] {A B}     $low
  tie [dict get $cells nor]  {A B}     $low
  tie [dict get $cells mux]  {A0 A1 S} $low
  if {$extra} { tie [dict get $cells mux_extra] {A0 A1 S} $low }

  # The flop stays free of dont_touch, which would stop the tree builder.
  if {$flopped} {
    set high [odb::dbNet_create $block ${name}_hi]
    [[dict get $cells tie_hi] findITerm L_HI] connect $high
    set flop [dict get $cells flop]
    tie $flop {D SCD SCE} $low
    tie $flop {RESET_B}   $high
    set clock [nearest_clock $x $y]
    if {$clock eq ""} { utl::error FLW 913 "No clock near spare flop [$flop getName]" }
    [$flop findITerm CLK] connect $clock
    incr flop_total
  }

  set xs {}
  dict for {kind inst} $cells {
    if {$kind ne "flop"} { lappend untouched $inst }
    set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * $row_height}]
    lappend xs [lindex [centre $inst] 0]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {$core_y0 + ($row + 0.5) * $row_height}]]
}

set spare_area 0.0
set flop_total 0
set untouched  {}
set centres    {}
set index      0
foreach site $sites {
  lassign $site x y kind
  lappend centres [make_group [format "spare_%03d" $index] $x $y \
                     [dict exists $flop_sites $index] [expr {$kind in {mean status}}]]
  incr index
}

# A group moved off its site can leave a cell position out of reach, which
# then gets a plain group of its own.
for {set pass 0} {$pass < 4} {incr pass} {
  set centre_buckets [dict create]
  foreach point $centres { dict lappend centre_buckets [bucket_key {*}$point] $point }
  set holes [uncovered]
  if {![llength $holes]} break
  foreach hole $holes {
    lappend sites [list {*}$hole reach]
    lappend centres [make_group [format "spare_%03d" $index] {*}$hole 0 0]
    incr index
  }
}
if {[llength $holes]} {
  utl::error FLW 914 "[llength $holes] cell positions beyond $fill_reach um of a spare group, first at [lindex $holes 0]"
}

# Supply pins first, since global_connect skips dont_touch cells.
global_connect
foreach inst $untouched { $inst setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set kinds [dict create]
foreach site $sites { dict incr kinds [lindex $site 2] }
puts "Spare sites: [llength $sites] ($kinds), $flop_total with a flop"
puts [format "Spare area: %.0f um2, %.2f%% of %.0f um2 of standard cells, spares included" \
  $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]
puts [format "Spare share expected in the final database: %.2f%%, with the logic grown %.3f times" \
  [expr {100.0 * $spare_area / ($cell_area * $growth + $spare_area)}] $growth]
