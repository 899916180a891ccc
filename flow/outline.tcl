# ==============================================================================
# outline.tcl          Die and core from the synthesised area
# ==============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set margin_x   [expr {21 * $site_width}]
set margin_y   [expr {2 * $row_height}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Areas once placed, before timing repair
# ------------------------------------------------------------------------------

set db           [ord::get_db]
set logic_area   0.0
set buffer_area  0.0
set scan_growth  0.0
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^sg13g2_buf_} $name]} {
    set buffer_area [expr {$buffer_area + [master_area $master]}]
    continue
  }
  set logic_area [expr {$logic_area + [master_area $master]}]
  if {[regexp {^sg13g2_(dfrbp.*)$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
  }
}

set port_count  [llength [$block getBTerms]]
set port_buffer [master_area [$db findMaster sg13g2_buf_2]]
set port_area   [expr {$port_count * $port_buffer}]

# Spares are a share of the standard-cell area that includes them.
set cell_area   [expr {$logic_area + $scan_growth + $port_area}]
set repair_area [expr {$cell_area * $::env(CDFE_REPAIR_ALLOWANCE) / 100.0}]
set std_area    [expr {($cell_area + $repair_area) * 100.0 / (100.0 - $::env(CDFE_SPARE_SHARE))}]
set spare_area  [expr {$std_area * $::env(CDFE_SPARE_SHARE) / 100.0}]
set core_area   [expr {($std_area + $macro_area) * 100.0 / $::env(CDFE_UTILIZATION)}]

# ------------------------------------------------------------------------------
# Core height for the die's aspect ratio
# ------------------------------------------------------------------------------

# The die is aspect times as wide as high, and the core sits inside it by the
# margins, so the core height solves aspect*h^2 + (2*aspect*my - 2*mx)*h = area.
set aspect      $::env(CDFE_ASPECT_RATIO)
set b           [expr {2.0 * $aspect * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set area_rows   [expr {round($core_height / $row_height)}]
set core_rows   $::env(CDFE_CORE_ROWS)
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [expr {$aspect * $die_height}]
set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Outline from the synthesised area (um2)"
puts [format "  %-26s %12.1f" "logic, buffers removed" $logic_area]
puts [format "  %-26s %12.1f" "synthesis buffers" $buffer_area]
puts [format "  %-26s %12.1f" "scan replacement" $scan_growth]
puts [format "  %-26s %12.1f" "port buffers" $port_area]
puts [format "  %-26s %12.1f" "placement buffers" $repair_area]
puts [format "  %-26s %12.1f" "spares" $spare_area]
puts [format "  %-26s %12.1f" "standard cells" $std_area]
puts [format "  %-26s %12.1f" "macros" $macro_area]
puts [format "  %-26s %12.1f" "core at $::env(CDFE_UTILIZATION)%" $core_area]
puts "  rows $area_rows at $::env(CDFE_UTILIZATION)%, $core_rows frozen, starting utilization [format %.1f [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]%"
puts "  die  $::env(DIE_AREA)"
puts "  core $::env(CORE_AREA)"
