# ==============================================================================
# check_floorplan.tcl  Placed database against the floorplan and scan targets
# ==============================================================================

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/placed.odb"}]
set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  puts "FLOORPLAN CHECK FAIL: CHECK_STAGE is $stage, not placed or final"
  exit 1
}
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/cdfe_flow.sdc"}]
if {![info exists ::env(CHECK_LIBS)] || ![llength $::env(CHECK_LIBS)]} {
  puts "FLOORPLAN CHECK FAIL: no Liberty files in CHECK_LIBS, so the constraints cannot be checked"
  exit 1
}
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# A setting from the flow's makefiles, as 'export NAME = value'
proc setting {name} {
  foreach file {flow/config.mk flow/floorplan.mk flow/place.mk} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -line "^\\s*(?:override\\s+)?export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
      return $value
    }
  }
  error "flow setting $name not found"
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die     [$block getDieArea]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set aspect [setting CDFE_ASPECT_RATIO]
set ratio  [expr {$die_x1 / $die_y1}]
result [expr {abs($ratio - $aspect) < 0.01 * $aspect}] outline \
  [format "die %.2f x %.2f um, %.3f:1 against %s:1" $die_x1 $die_y1 $ratio $aspect]

# Standard cells are every core cell but fill and decaps, so the final
# database counts its clock buffers, hold cells, ECO buffers and diodes.
proc standard {master} {
  return [expr {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"}]
}

set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[standard $master]} {
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area $master]}]
    } else {
      set cell_area [expr {$cell_area + [area $master]}]
    }
  }
}
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set target      [setting CDFE_UTILIZATION]
set figures     [format "%.1f%% against %s%% +-2 (cells %.0f, spares %.0f, macros %.0f um2)" \
                   $utilization $target $cell_area $spare_area $macro_area]
if {$stage eq "placed"} {
  result [expr {abs($utilization - $target) <= 2.0}] utilization $figures
} else {
  puts [format "SKIP  %-22s %s, judged at placement only, since the target is the starting utilization" utilization $figures]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $floating]}] "supply pins" \
  [expr {[llength $floating] ? "[llength $floating] not on their supply, first: [lindex $floating 0]" : "every power pin on VDD and every ground pin on VSS"}]

# check_power_grid walks each net from its TopMetal1 pins down to every
# instance pin, and stops with an error on the first open it finds.
foreach net {VDD VSS} {
  set pin_layers {}
  set db_net [$block findNet $net]
  if {$db_net ne "NULL"} {
    foreach bterm [$db_net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set connected [expr {![catch {tee -quiet -variable grid_log [list check_power_grid -net $net]} grid_error]}]
  set faults [lsearch -all -inline -regexp [split $grid_log "\n"] {WARNING|ERROR}]
  if {!$connected} { lappend faults $grid_error }
  result [expr {$connected && ![llength $faults] && $pin_layers eq "TopMetal1"}] "grid $net" \
    "pins on [expr {[llength $pin_layers] ? $pin_layers : "nothing"}], [expr {[llength $faults] ? "[llength $faults] faults, first: [string trim [lindex $faults 0]]" : "every shape and supply pin connected"}]"
}

# ------------------------------------------------------------------------------
# SRAM stacks
# ------------------------------------------------------------------------------

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set illegal {}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend illegal "$name off the [microns $grid] um grid" }
  if {[$inst getOrient] ni {R0 MX}} { lappend illegal "$name in [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name [$inst getPlacementStatus]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {[llength $macros] == 8 && ![llength $illegal]}] "macro legality" \
  [expr {[llength $illegal] ? "[llength $illegal] faults: [join [lrange $illegal 0 2] "; "]" : "[llength $macros] macros inside the core, on grid, fixed, in R0 or MX, apart"}]

proc stack {master_name} {
  set indexed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set wrapper [join [lrange [split [$inst getName] /] 0 end-1] /]
    lappend indexed [list [join [lmap number [regexp -all -inline {\d+} $wrapper] { format %04d $number }] .] $inst]
  }
  return [lmap pair [lsort -index 0 $indexed] { lindex $pair 1 }]
}

set channels {}
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} side {west east} {
  set insts [stack $master]
  if {[llength $insts] != 4} {
    result 0 "stack $side" "[llength $insts] instances of $master, expected 4"
    continue
  }
  set orients [lmap inst $insts { $inst getOrient }]
  result [expr {$orients eq {R0 MX R0 MX}}] "orientation $side" "north to south $orients"

  set tops [lmap inst $insts { microns [[$inst getBBox] yMax] }]
  result [expr {$tops eq [lsort -real -decreasing $tops]}] "order $side" "wrapper index 0 to 3 from north to south"

  set edges [lmap inst $insts {
    microns [expr {$side eq "west" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]}] }]
  set edge [expr {$side eq "west" ? $core_x0 : $core_x1}]
  set flush 1
  foreach value $edges { if {abs($value - $edge) > 0.01} { set flush 0 } }
  result $flush "flush $side" "macro edges at $edges, core edge at $edge"

  set fixed [lsort -unique [lmap inst $insts { $inst getPlacementStatus }]]
  result [expr {$fixed in {FIRM LOCKED COVER}}] "fixed $side" "placement status $fixed"

  set boxes [lmap inst $insts { $inst getBBox }]
  set widths {}
  for {set i 0} {$i < 3} {incr i} {
    set gap [expr {[microns [[lindex $boxes $i] yMin]] - [microns [[lindex $boxes [expr {$i + 1}]] yMax]]}]
    lappend widths [format %.1f $gap]
    if {$i != 1} {
      lappend channels [list [microns [[lindex $boxes 0] xMin]] [microns [[lindex $boxes [expr {$i + 1}]] yMax]] \
                             [microns [[lindex $boxes 0] xMax]] [microns [[lindex $boxes $i] yMin]]]
    }
  }
  lassign $widths upper middle lower
  result [expr {$upper >= 120 && $lower >= 120 && abs($upper - $lower) < 1.0 && $middle < 10}] "channels $side" \
    "$upper and $lower um between facing pairs (120 or more, equal), $middle um between the middle pair"
}

# ------------------------------------------------------------------------------
# Keep-outs and blockages
# ------------------------------------------------------------------------------

set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { incr hard }
}
result [expr {$hard >= 4}] "hard blockages" "$hard, for the stack edges and the middle halos"

set mouths 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set bx0 [microns [$box xMin]]
    set bx1 [microns [$box xMax]]
    set by  [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    set mouth [expr {$x0 <= $core_x0 + 0.01 ? $x1 : $x0}]
    if {$by > $y0 && $by < $y1 && $bx0 <= $mouth && $bx1 >= $mouth} { incr mouths; break }
  }
}
result [expr {$mouths == [llength $channels] && [llength $channels] == 4}] "channel mouths" \
  "$mouths of [llength $channels] channels have a soft blockage at their mouth"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  upvar #0 die_x1 die_x1 die_y1 die_y1
  set box [$bterm getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {$y1 >= $die_y1 - 0.01} { return north }
  if {$y0 <= 0.01}           { return south }
  if {$x0 <= 0.01}           { return west }
  if {$x1 >= $die_x1 - 0.01} { return east }
  return inside
}

set wrong {}
set layers {}
set pin_x [dict create]
set west_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend wrong "$name:unplaced"; continue }
  switch -glob $name {
    adc_* - pix_clk - pix_rst_n { set expected north }
    fmt_*                       { set expected south }
    default                     { set expected west }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} { lappend wrong "$name:$side" }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^adc_(?:reset|signal)_sample\[(\d+)\]$} $name -> bit]} { dict lappend pin_x adc[expr {$bit / 12}] $x }
  if {[regexp {^fmt_pixel\[(\d+)\]$} $name -> bit]} { dict lappend pin_x fmt[expr {$bit / 16}] $x }
  if {$expected eq "west"} { lappend west_y [list $name $y] }
}
result [expr {![llength $wrong]}] "pin sides" \
  [expr {[llength $wrong] ? "wrong: [lrange $wrong 0 9]" : "ADC north, formatter south, APB and test west"}]

set lanes_ok 1
for {set lane 0} {$lane < 8} {incr lane} {
  foreach bus {adc fmt} {
    set xs [lsort -real [dict get $pin_x $bus$lane]]
    set range($bus,$lane) [list [lindex $xs 0] [lindex $xs end]]
  }
  lassign $range(adc,$lane) a0 a1
  lassign $range(fmt,$lane) f0 f1
  if {$f1 < $a0 || $f0 > $a1} { set lanes_ok 0 }
  if {$lane > 0} {
    if {$a0 <= [lindex $range(adc,[expr {$lane - 1}]) 1]} { set lanes_ok 0 }
    if {$f0 <= [lindex $range(fmt,[expr {$lane - 1}]) 1]} { set lanes_ok 0 }
  }
}
result $lanes_ok "lane pins" "lane i's samples above and pixels below lane i, lanes in order west to east"

# West pins lie at the coefficient channels' heights on Metal5, clear of the grid's straps.
set stack_spans {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  if {$x0 <= $core_x0 + 0.01} { lappend stack_spans [list $y0 $y1] }
}
set stack_x1 0
foreach inst [stack RM_IHPSG13_1P_256x64_c2_bm_bist] {
  set stack_x1 [expr {max($stack_x1, [[$inst getBBox] xMax])}]
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5" || [$box xMin] > $stack_x1} continue
      if {[$box getDX] < [$box getDY] * 10} continue
      lappend straps [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}
set outside {}
foreach entry $west_y {
  lassign $entry name y
  set bterm [$block findBTerm $name]
  set layer [lsort -unique [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] { [$box getTechLayer] getName } }]]
  set over 0
  foreach span $stack_spans { if {$y > [lindex $span 0] && $y < [lindex $span 1]} { set over 1 } }
  set clear 1
  foreach strap $straps { if {$y > [lindex $strap 0] - 0.5 && $y < [lindex $strap 1] + 0.5} { set clear 0 } }
  if {!$over || !$clear || $layer ne "Metal5"} { lappend outside "$name:$layer:[format %.2f $y]" }
}
result [expr {[llength $west_y] && [llength $stack_spans] == 2 && [llength $straps] && ![llength $outside]}] "west pins" \
  [expr {[llength $outside] ? "off the channels, off Metal5 or on a strap: [lrange $outside 0 9]" : "[llength $west_y] pins on Metal5 at the coefficient channels, clear of [llength $straps] strap shapes"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set above [lmap layer [dict keys $layers] { expr {$layer in $allowed ? [continue] : $layer} }]
set max_layer [setting MAX_ROUTING_LAYER]
set channel [open flow/fastroute.tcl]
set fastroute [read $channel]
close $channel
regexp {set_routing_layers\s+-signal\s+(\S+)} $fastroute -> signal_layers
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} { lappend wired [$net getName] }
}
if {$stage eq "final"} { set wired {} }
result [expr {![llength $above] && $max_layer eq "Metal5" && [string match *-Metal5 $signal_layers] && ![llength $wired]}] \
  "routing layers" "pins on [lsort [dict keys $layers]], MAX_ROUTING_LAYER $max_layer, signal $signal_layers, [expr {$stage eq "final" ? "wires not judged on the routed database" : "[llength $wired] nets with special or early wires"}]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> site kind]} continue
  dict set groups $site $kind $inst
}

# Every input of a spare is tied, a flop's clock aside.
proc tied {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} { return 0 }
  }
  return 1
}

set incomplete {}
set flops 0
set extras 0
set centres {}
dict for {site cells} $groups {
  foreach kind {tie_lo inv nand nor mux} {
    if {![dict exists $cells $kind]} { lappend incomplete "$site:$kind" }
  }
  if {[dict exists $cells flop]} {
    incr flops
    if {[[[dict get $cells flop] findITerm CLK] getNet] eq "NULL"} { lappend incomplete "$site:clock" }
  }
  if {[dict exists $cells mux_extra]} { incr extras }
  set xs {}
  set ys {}
  dict for {kind inst} $cells {
    if {![tied $inst]} { lappend incomplete "$site:$kind untied" }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $site]
}
set count [dict size $groups]
result [expr {$count > 0 && ![llength $incomplete] && $flops >= $extras && $extras >= 8}] "spare groups" \
  "$count sites, $flops with a flop, $extras with a second MUX2 (8 wanted)[expr {[llength $incomplete] ? ", faults: [lrange $incomplete 0 9]" : ""}]"

# The spares are sized for the logic that the clock tree, repair and the ECO
# will add, so the placed database holds more than the share and the final
# one must still hold it.
set share   [setting CDFE_SPARE_SHARE]
set percent [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
result [expr {$percent >= $share}] "spare area" \
  [format "%.0f um2, %.2f%% of %.0f um2 of standard cells with the spares, %s%% or more wanted" \
    $spare_area $percent [expr {$cell_area + $spare_area}] $share]

proc key {x y} { return "[expr {int(floor($x / 60.0))}],[expr {int(floor($y / 60.0))}]" }
set buckets [dict create]
foreach point $centres { dict lappend buckets [key {*}[lrange $point 0 1]] $point }
set far {}
set worst 0.0
set reached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![standard $master]} continue
  incr reached
  lassign [centre $inst] x y
  set bx [expr {int(floor($x / 60.0))}]
  set by [expr {int(floor($y / 60.0))}]
  set nearest 1e9
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $buckets "[expr {$bx + $dx}],[expr {$by + $dy}]"]} continue
      foreach point [dict get $buckets "[expr {$bx + $dx}],[expr {$by + $dy}]"] {
        set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
      }
    }
  }
  if {$nearest > 60.0} { lappend far [format "%s (%.0f, %.0f)" [$inst getName] $x $y] }
  if {$nearest < 1e9} { set worst [expr {max($worst, $nearest)}] }
}
result [expr {![llength $far]}] "spare reach" \
  [expr {[llength $far] ? "[llength $far] cells beyond 60 um of a spare group, first: [lindex $far 0]" : [format "every one of %d placed cells within 60 um, farthest %.1f um" $reached $worst]}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Nets reached from a net through buffers and hold cells, the net itself first
proc buffered {net} {
  set reached [list $net]
  for {set i 0} {$i < [llength $reached]} {incr i} {
    foreach iterm [[lindex $reached $i] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $reached} { lappend reached $output }
      }
    }
  }
  return $reached
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [$net getName] }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
    }
    if {$next eq ""} { return [$net getName] }
    set net $next
  }
  return [$net getName]
}

set plain 0
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* $name]} { dict set scan_flops $inst 0 }
  if {[regexp {^sg13g2_df} $name]} { incr plain }
}
result [expr {$plain == 0}] "scan replacement" "[dict size $scan_flops] scan flops, $plain plain flops"

set enables [dict create]
foreach net [buffered [[$block findBTerm scan_en] getNet]] { dict set enables $net 1 }
set enable_faults 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set nets [buffered [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set next ""
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $scan_flops [$iterm getInst]]} { set next [$iterm getInst] }
      }
    }
    if {$next eq ""} break
    if {[dict get $scan_flops $next]} { lappend chain_faults "chain $chain loops at [$next getName]"; break }
    dict set scan_flops $next 1
    dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
    if {![dict exists $enables [[$next findITerm SCE] getNet]]} { incr enable_faults }
    set last $next
    set nets [buffered [[$next findITerm Q] getNet]]
    incr length
  }
  set ends 0
  foreach net $nets {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$chain\]"} { set ends 1 } }
  }
  if {!$ends} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
  if {[dict size $clocks] != 1} { lappend chain_faults "chain $chain mixes clocks [dict keys $clocks]" }
  set expected [expr {$chain < 8 ? "pix_clk" : "apb_pclk"}]
  if {[dict size $clocks] == 1 && [dict keys $clocks] ne $expected} { lappend chain_faults "chain $chain on [dict keys $clocks], not $expected" }
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    set driver ""
    if {$data ne "NULL"} { foreach iterm [$data getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } } }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      lappend chain_faults "chain $chain ends on the synchroniser first stage [$last getName]"
    }
    if {$driver ne "" && [string match sg13g2_sdf* [[$driver getMaster] getName]] &&
        [clock_root [[$driver findITerm CLK] getNet]] ne [clock_root [[$last findITerm CLK] getNet]]} {
      lappend chain_faults "chain $chain ends on the synchroniser first stage [$last getName]"
    }
  }
  lappend lengths $length
}
set missing [llength [lmap {inst seen} $scan_flops { expr {$seen ? [continue] : $inst} }]]
result [expr {![llength $chain_faults] && $missing == 0}] "scan chains" \
  "lengths $lengths, [expr {$missing}] flops on no chain[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 4]" : ""}]"
result [expr {$enable_faults == 0}] "scan enable" "$enable_faults chained flops whose SCE does not come from scan_en"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow SDC is read again here, since the flow's own copies are written
# back by the tool and lose any command that matched nothing. Every warning
# while reading it counts.
set read_ok  [expr {![catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} sdc_error]}]
set messages [lsearch -all -inline -regexp [split $sdc_log "\n"] {(WARNING|ERROR|Warning|Error)}]
if {!$read_ok} { lappend messages $sdc_error }
result [expr {$read_ok && ![llength $messages]}] "constraints read" \
  [expr {[llength $messages] ? "[llength $messages] messages, first: [string trim [lindex $messages 0]]" : "$sdc read without a message"}]

# The reset inputs carry only a set_max_delay, so inputs without an input
# delay are listed but not counted.
set checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
tee -quiet -variable setup_log [list check_setup -verbose {*}$checks]
set warnings [lsearch -all -inline -regexp [split $setup_log "\n"] {^Warning}]
result [expr {![llength $warnings]}] "check_setup" \
  [expr {[llength $warnings] ? [join $warnings "; "] : "no unconstrained endpoint, unclocked register, loop or clock fault"}]
tee -quiet -variable input_log [list check_setup -verbose -no_input_delay]
foreach line [split [string trim $input_log] "\n"] { if {$line ne ""} { puts "      $line" } }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures of the checks above failed on $database"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $database"
