# ==============================================================================
# power_nets.tcl       Clock tree and buffered nets of a database
# ==============================================================================

proc fail {message} {
  puts "POWER NETS FAIL: $message"
  exit 1
}

foreach name {POWER_NETS_DB POWER_NETS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
if {[catch { read_db $::env(POWER_NETS_DB) } message]} { fail "$::env(POWER_NETS_DB) is no OpenROAD database ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(POWER_NETS_DB) holds no design" }
set out [open $::env(POWER_NETS_OUT) w]

proc plain {name} { return [string map {\\ {}} $name] }

# Buffers pass a net on, and so does a clock gate from CLK to GCLK.
proc passes {iterm} {
  set master [[$iterm getInst] getMaster]
  set name   [$master getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { return [expr {$pin eq "A"}] }
  if {[string match sg13g2_inv_* $name]} { return [expr {$pin eq "A"}] }
  if {[string match sg13g2_slgcp_* $name]} { return [expr {$pin eq "CLK"}] }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Clock trees from the clock ports
# ------------------------------------------------------------------------------

# Every port that drives a clock gate or a register clock pin through buffers
# roots a tree. Rows: cell NAME MASTER DEPTH GATED ROOT SINKS CELLS, then
# sink NAME MASTER PIN DRIVER DEPTH GATED ROOT.
set in_tree [dict create]
set roots   [dict create]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set root  [plain [$port getName]]
  set queue [list [list $net 0 0 port:$root]]
  set found 0
  set rows  {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth gated driver
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[passes $iterm]} {
        set next [output_net $inst]
        set sinks 0
        set cells 0
        if {$next ne "NULL"} {
          foreach load [$next getITerms] {
            if {[$load isOutputSignal]} continue
            if {[passes $load]} { incr cells } else { incr sinks }
          }
        }
        set gate [expr {$gated || [string match sg13g2_slgcp_* $master]}]
        lappend rows [list cell [plain [$inst getName]] $master [expr {$depth + 1}] $gate $root $sinks $cells]
        if {$next ne "NULL"} { lappend queue [list $next [expr {$depth + 1}] $gate [plain [$inst getName]]] }
      } else {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { set found 1 }
        lappend rows [list sink [plain [$inst getName]] $master [[$iterm getMTerm] getName] $driver $depth $gated $root]
      }
    }
  }
  if {!$found} continue
  dict set roots $root 1
  foreach row $rows {
    if {[lindex $row 0] eq "cell"} { dict set in_tree [lindex $row 1] 1 }
    puts $out [join $row \t]
  }
}

# ------------------------------------------------------------------------------
# Buffered signal nets
# ------------------------------------------------------------------------------

# Half perimeter of a net's pins, in um
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  foreach port [$net getBTerms] {
    lassign [$port getFirstPinLocation] - x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                 ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# Each driver that is not itself a buffer, with the buffers behind it, the
# cells they reach and the summed half perimeter of their nets:
# route DRIVER BUFFERS LOADS SPAN, lists comma separated.
proc route_row {driver net} {
  set buffers {}
  set loads   {}
  set length  0.0
  set queue   [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set length [expr {$length + [span $net]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {([string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]) && [output_net $inst] ne "NULL"} {
        lappend buffers [plain [$inst getName]]
        lappend queue [output_net $inst]
      } else {
        lappend loads [plain [$inst getName]]
      }
    }
  }
  return [join [list route $driver [join $buffers ,] [join [lsort -unique $loads] ,] [format %.1f $length]] \t]
}

foreach inst [$block getInsts] {
  if {[dict exists $in_tree [plain [$inst getName]]]} continue
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    puts $out [route_row [plain [$inst getName]] [$iterm getNet]]
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
  if {[dict exists $roots [plain [$port getName]]]} continue
  puts $out [route_row port:[plain [$port getName]] [$port getNet]]
}
close $out
