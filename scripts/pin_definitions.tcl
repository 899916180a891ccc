# ==============================================================================
# pin_definitions.tcl  Pin table for the ADC and formatter owners
# ==============================================================================

proc fail {message} {
  puts "PIN DEFINITIONS FAIL: $message"
  exit 1
}

foreach name {PINS_DB PINS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(PINS_DB)]} { fail "cannot read $::env(PINS_DB)" }
if {[catch { read_db $::env(PINS_DB) } message]} { fail "$::env(PINS_DB) is no OpenROAD database ($message)" }

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(PINS_DB) holds no block" }
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Edge and layer of each signal pin
# ------------------------------------------------------------------------------

set rows   {}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    lappend faults "$name inside the die"
    continue
  }

  switch -glob $name {
    adc_* - pix_clk - pix_rst_n { set expected north }
    fmt_*                       { set expected south }
    default                     { set expected west }
  }
  if {$edge ne $expected} { lappend faults "$name on the $edge edge, expected $expected" }

  lappend rows [list $name [$bterm getIoType] $edge $layer \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {[llength $faults]} { fail "[llength $faults] pins misplaced, first: [lrange $faults 0 4]" }
if {![llength $rows]} { fail "no signal pins" }

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set channel [open $::env(PINS_OUT) w]
puts $channel "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -index 0 -dictionary $rows] { puts $channel [join $row ,] }
close $channel
puts "PIN DEFINITIONS PASS: [llength $rows] pins written to $::env(PINS_OUT) from $::env(PINS_DB)"
