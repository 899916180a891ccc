# ==============================================================================
# decaps.tcl           Decap cells in place of clear fill cells
# ==============================================================================

read_db $::env(DECAP_DB_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The fill cells go in after detailed routing, where the router may have left
# Metal1 pin access shapes in the gaps. A decap draws Metal1 across its whole
# width, so it takes a fill cell's place only where no signal shape on Metal1
# lies within 0.3 um of that place. The decaps raise the Activ density, which
# the fill cells and the tiled fill cannot lift above the kit's minimum.
set clearance [expr {round(0.3 * $dbu)}]
set bucket    [expr {10 * $dbu}]

# ------------------------------------------------------------------------------
# Signal shapes on Metal1
# ------------------------------------------------------------------------------

set metal1 [dict create]
set count  0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths  [odb::dbWirePathItr]
  $paths begin $wire
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
      } elseif {[[$piece cget -layer] getName] ne "Metal1"} {
        continue
      }
      set box [$shape getBox]
      set x0 [expr {[$box xMin] - $clearance}]
      set y0 [expr {[$box yMin] - $clearance}]
      set x1 [expr {[$box xMax] + $clearance}]
      set y1 [expr {[$box yMax] + $clearance}]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend metal1 $bx,$by [list $x0 $y0 $x1 $y1]
        }
      }
      incr count
    }
  }
}
puts "Signal shapes on Metal1: $count"

proc crowded {x0 y0 x1 y1} {
  global metal1 bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $metal1 $bx,$by]} continue
      foreach box [dict get $metal1 $bx,$by] {
        lassign $box sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} { return 1 }
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# A FILL8 takes two DECAP4 halves, each where it is clear, and a FILL4 one.
set decap  [[ord::get_db] findMaster sg13g2_decap_4]
set fill4  [[ord::get_db] findMaster sg13g2_fill_4]
set width  [$decap getWidth]
set height [$decap getHeight]

set swapped 0
set kept    0
set index   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_fill_4 sg13g2_fill_8}} continue
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set halves [expr {$master eq "sg13g2_fill_8" ? 2 : 1}]
  set clear  {}
  for {set half 0} {$half < $halves} {incr half} {
    set x [expr {[$box xMin] + $half * $width}]
    lappend clear [expr {![crowded $x [$box yMin] [expr {$x + $width}] [expr {[$box yMin] + $height}]]}]
  }
  if {[lsearch $clear 1] < 0} {
    incr kept $halves
    continue
  }
  set y [$box yMin]
  set x [$box xMin]
  odb::dbInst_destroy $inst
  foreach ok $clear {
    set new [odb::dbInst_create $block [expr {$ok ? $decap : $fill4}] [format "DECAP_%d" $index]]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus $status
    foreach supply {VDD VSS} { [$new findITerm $supply] connect [$block findNet $supply] }
    incr index
    if {$ok} { incr swapped } else { incr kept }
    set x [expr {$x + $width}]
  }
}
puts "Decaps placed: $swapped, fill positions kept: $kept"

write_db $::env(DECAP_DB_OUT)
