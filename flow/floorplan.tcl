# ==============================================================================
# floorplan.tcl        SRAM stacks, keep-outs and pin placement
# ==============================================================================

# ORFS sources this file inside a procedure.
global die_x1 die_y1 track_x track_y vertical_layer horizontal_layer core_straps strap_width

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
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
# SRAM stacks
# ------------------------------------------------------------------------------

# Macros are found by master and ordered by the indices in their wrappers'
# names, so that g_bank[1].g_ram[0] comes third.
proc find_stack {master_name} {
  set indexed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set wrapper [join [lrange [split [$inst getName] /] 0 end-1] /]
    set numbers [regexp -all -inline {\d+} $wrapper]
    if {![llength $numbers]} {
      utl::error FLW 901 "No index in the wrapper name of [$inst getName]"
    }
    lappend indexed [list [join [lmap number $numbers { format %04d $number }] .] $inst]
  }
  if {[llength $indexed] != 4} {
    utl::error FLW 902 "Expected 4 instances of $master_name, found [llength $indexed]"
  }
  return [lmap pair [lsort -index 0 $indexed] { lindex $pair 1 }]
}

set coef_stack  [find_stack RM_IHPSG13_1P_256x64_c2_bm_bist]
set delay_stack [find_stack RM_IHPSG13_1P_256x48_c2_bm_bist]

set macro_height [microns [[[lindex $coef_stack 0] getMaster] getHeight]]
set coef_width   [microns [[[lindex $coef_stack 0] getMaster] getWidth]]
set delay_width  [microns [[[lindex $delay_stack 0] getMaster] getWidth]]

# The middle MX and R0 macros share only a power halo. The outer macros sit
# flush with the core's top and bottom edges, so that the two channels, each
# between a pair whose pins face it, take all the height that is left. Every
# net of a pair leaves its channel sideways, and a 100 um channel left its
# mouth without room on Metal3 and Metal5.
set middle_gap   4.0
set free_height  [expr {$core_y1 - $core_y0 - 4 * $macro_height - $middle_gap}]
set channel      [expr {floor($free_height / 2.0 * 200) / 200.0}]
if {$channel < 120.0} {
  utl::warn FLW 903 [format "SRAM channel is %.1f um, under 120 um" $channel]
}

# North to south: R0 with its pins down, MX with its pins up, and again.
set stack_y0     $core_y0
set stack_y1     $core_y1
set macro_y [list \
  [expr {$stack_y1 - $macro_height}] \
  [expr {$stack_y1 - 2 * $macro_height - $channel}] \
  [expr {$stack_y0 + $macro_height + $channel}] \
  $stack_y0]
set macro_orient {R0 MX R0 MX}

set coef_x  $core_x0
set delay_x [expr {$core_x1 - $delay_width}]
foreach stack [list $coef_stack $delay_stack] x [list $coef_x $delay_x] {
  foreach inst $stack y $macro_y orient $macro_orient {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# Channel spans, north first
set channel_top    [list [lindex $macro_y 0] [lindex $macro_y 2]]
set channel_bottom [list [expr {[lindex $macro_y 1] + $macro_height}] [expr {[lindex $macro_y 3] + $macro_height}]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set keepout       4.8
set mouth         15.0
set coef_x1       [expr {$coef_x + $coef_width}]
set delay_x0      $delay_x
set middle_y0     [expr {[lindex $macro_y 2] + $macro_height}]
set middle_y1     [lindex $macro_y 1]

# Stack edges facing the logic
create_blockage -region [list $coef_x1 $stack_y0 [expr {$coef_x1 + $keepout}] $stack_y1]
create_blockage -region [list [expr {$delay_x0 - $keepout}] $stack_y0 $delay_x0 $stack_y1]

# Power halo between the middle pair
create_blockage -region [list $coef_x $middle_y0 [expr {$coef_x1 + $keepout}] $middle_y1]
create_blockage -region [list [expr {$delay_x0 - $keepout}] $middle_y0 $core_x1 $middle_y1]

# The placer would fill the channel mouths, where every channel net leaves, so
# soft blockages keep global placement out while repair may still buffer there.
foreach top $channel_top bottom $channel_bottom {
  create_blockage -soft -region [list [expr {$coef_x1 - $mouth}] $bottom [expr {$coef_x1 + $keepout + $mouth}] $top]
  create_blockage -soft -region [list [expr {$delay_x0 - $keepout - $mouth}] $bottom [expr {$delay_x0 + $mouth}] $top]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set vertical_layer   Metal4
set horizontal_layer Metal3
set track_x          0.48
set track_y          0.42

# Spreads pins evenly along one edge between two coordinates, on tracks.
proc place_pin_row {names edge from to} {
  global die_x1 die_y1 track_x track_y vertical_layer horizontal_layer
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      north { set layer $vertical_layer;   set size {0.20 1.00}
              set location [list [expr {round($along / $track_x) * $track_x}] $die_y1] }
      south { set layer $vertical_layer;   set size {0.20 1.00}
              set location [list [expr {round($along / $track_x) * $track_x}] 0.0] }
      west  { set layer $horizontal_layer; set size {1.00 0.20}
              set location [list 0.0 [expr {round($along / $track_y) * $track_y}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Lane band, centred between the stacks, with the estimator between lanes 3 and 4
set lane_band     1300.0
set middle_x0     [expr {$coef_x1 + $keepout}]
set middle_x1     [expr {$delay_x0 - $keepout}]
set lane_band     [expr {min($lane_band, $middle_x1 - $middle_x0)}]
set lane_width    [expr {$lane_band / 8.5}]
set band_x0       [expr {($middle_x0 + $middle_x1 - $lane_band) / 2.0}]
set centre_x0     [expr {$band_x0 + 4 * $lane_width}]
set centre_x1     [expr {$centre_x0 + 0.5 * $lane_width}]

for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [expr {$band_x0 + $lane * $lane_width + ($lane >= 4 ? 0.5 * $lane_width : 0.0)}]
  set x1 [expr {$x0 + $lane_width}]

  # ADC samples above the lane, reset and signal bits side by side
  set samples {}
  for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
    lappend samples "adc_reset_sample\[$bit\]" "adc_signal_sample\[$bit\]"
  }
  place_pin_row $samples north $x0 $x1

  # Formatter pixels below the lane
  place_pin_row [bus fmt_pixel [expr {16 * $lane + 15}] [expr {16 * $lane}]] south $x0 $x1
}

# Markers, pixel clock and reset at the centre
place_pin_row {adc_valid adc_frame_start adc_row_start pix_clk pix_rst_n adc_short adc_ob_row} north $centre_x0 $centre_x1
place_pin_row {fmt_valid fmt_frame_start fmt_line_start fmt_line_end fmt_frame_end} south $centre_x0 $centre_x1

# APB and test pins at the channel heights
#
# The global router blocks Metal5 over a macro, since Metal4 below it is
# obstructed and TopMetal1 above it is out of the signal range, so nothing
# crosses the stack but through its channels. The pins lie on Metal5 along
# the channels, 1 um clear of the block grid's straps, and their buffers stand
# east of the stack (port_buffers.tcl), so that only the pins' own wires run
# through the channels.
set strap_width   $::env(CDFE_STRAP_WIDTH)
set row_height    3.78
set core_straps   {}
for {set y [expr {$core_y0 + $::env(CDFE_CORE_STRAP_OFFSET) * $row_height}]} {$y < $core_y1} \
    {set y [expr {$y + $::env(CDFE_CORE_STRAP_PITCH) * $row_height}]} {
  lappend core_straps $y [expr {$y + $row_height}]
}

# Free Metal5 tracks, every second one, between two heights
proc pin_heights {y0 y1} {
  global track_y core_straps strap_width
  set heights {}
  for {set y [expr {ceil($y0 / $track_y) * $track_y}]} {$y < $y1} {set y [expr {$y + 2 * $track_y}]} {
    set clear 1
    foreach centre $core_straps {
      if {abs($y - $centre) < $strap_width / 2.0 + 1.0} { set clear 0 }
    }
    if {$clear} { lappend heights $y }
  }
  return $heights
}

set pin_margin 6.0
set apb_in  [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 15 0] [bus apb_pwdata 31 0]]
set apb_out [concat [bus apb_prdata 31 0] apb_pready apb_pslverr test_mode scan_en [bus scan_in 8 0] [bus scan_out 8 0]]
foreach names [list $apb_in $apb_out] top $channel_top bottom $channel_bottom {
  set heights [pin_heights [expr {$bottom + $pin_margin}] [expr {$top - $pin_margin}]]
  if {[llength $heights] < [llength $names]} {
    utl::error FLW 904 "[llength $names] west pins but [llength $heights] free Metal5 tracks in the channel at $bottom um"
  }
  set step [expr {[llength $heights] / double([llength $names])}]
  set i 0
  foreach name [lreverse $names] {
    set y [lindex $heights [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name $name -layer Metal5 -location [list 0.0 $y] -pin_size {1.00 0.20} -force_to_die_boundary
    incr i
  }
}
