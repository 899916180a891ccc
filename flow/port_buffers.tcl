# ==============================================================================
# port_buffers.tcl     Port buffers of the west pins
# ==============================================================================

# The APB and test pins lie at the heights of the coefficient channels. Their
# buffers are fixed just east of the channel mouths at each pin's height, so
# that global placement draws the APB logic east of the stack and only the
# pins' own wires run through the channels. Those wires are dont_touch,
# because a repeater on them would land in a channel.

proc west_port_location {master y} {
  global west_port_rows
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Buffers placed by an earlier step, as the first free x of their rows
  if {![info exists west_port_rows]} {
    set west_port_rows [dict create]
    foreach inst [$block getInsts] {
      if {![string match *_port_buffer [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} continue
      set key [[$inst getBBox] yMin]
      if {![dict exists $west_port_rows $key] || [dict get $west_port_rows $key] < [[$inst getBBox] xMax]} {
        dict set west_port_rows $key [[$inst getBBox] xMax]
      }
    }
  }

  # East edge of the keep-outs and mouth blockages beside the coefficient stack
  set stack_x1 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      set stack_x1 [expr {max($stack_x1, [[$inst getBBox] xMax])}]
    }
  }
  set start $stack_x1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $stack_x1 && [$box xMax] > $stack_x1} { set start [expr {max($start, [$box xMax])}] }
  }

  # Row nearest the pin that starts left of that edge
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $start || [$box xMax] < $start + 100 * $dbu} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  if {$best eq ""} { utl::error FLW 940 "No row east of the coefficient stack" }
  set row  [lindex $best 1]
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set key  [$box yMin]

  set x [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site)) * $site}]
  if {[dict exists $west_port_rows $key]} { set x [expr {max($x, [dict get $west_port_rows $key])}] }
  dict set west_port_rows $key [expr {$x + int(ceil(double([$master getWidth]) / $site)) * $site}]
  return [list $x [$box yMin] [$row getOrient]]
}

# Adds a buffer between a port and its net where the port has none, and
# returns the net on the logic side. The names carry no brackets, which the
# SPEF reader would miss inside a name.
proc port_buffer {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set stem  [string map {[ _ ] {}} $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "${stem}_port_buffer"} {
      return [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
    }
  }

  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master ${stem}_port_buffer]
  set inner  [odb::dbNet_create $block ${stem}_port_net]
  if {$input} {
    set loads [$net getITerms]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    foreach iterm $loads { $iterm disconnect; $iterm connect $inner }
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }

  # global_connect skips dont_touch cells, so the supplies are joined here.
  foreach iterm [$buffer getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }

  set pin [$bterm getBBox]
  lassign [west_port_location $master [expr {([$pin yMin] + [$pin yMax]) / 2}]] x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  return $inner
}
