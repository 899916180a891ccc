# ==============================================================================
# clock_report.tcl     Skew, SRAM clock advance and spare flop leaves
# ==============================================================================

# Every failure ends the run here, once, with the reason.
proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  fail "$name is not set"
}

set database   [setting CLOCK_DB]
set sdc        [setting CLOCK_SDC constraints/cdfe_func.sdc]
set corners    {slow fast}
set fanout_max 8

foreach file [list $database $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}
foreach corner $corners {
  set libs($corner) [setting CLOCK_[string toupper $corner]_LIBS]
  foreach lib $libs($corner) {
    if {![file readable $lib]} { fail "cannot read the $corner Liberty file $lib" }
  }
}

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
if {[catch { read_db $database } message]} { fail "$database is no OpenROAD database ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }

# The project SDC counts port budgets from the built tree.
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { fail "$sdc does not read ($message)" }
if {![llength [all_clocks]]} { fail "$sdc defines no clock" }
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# A database before the tree still has each clock port driving its registers.
foreach clock [all_clocks] {
  foreach source [lmap pin [get_property $clock sources] { get_full_name $pin }] {
    set net [[$block findBTerm $source] getNet]
    set direct [llength [$net getITerms]]
    if {$direct > $fanout_max} {
      fail "$database has no clock tree: port $source drives $direct pins directly"
    }
  }
}

# Mean of the early and late arrival of a rising clock at a pin, in ns
proc clock_arrival {pin corner clock} {
  set vertex [lindex [$pin vertices] 0]
  set times  [dict create min {} max {}]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set tag [[set path [$paths next]] tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq $clock && [lindex $tag 4] eq "^"
          && [string match "*(clock prop)*" $tag]} {
        dict lappend times $side [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength [dict get $times min]] || ![llength [dict get $times max]]} { return "" }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2.0e-9}]
}

proc arrivals {pins corner clock} {
  set found {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner $clock]
    if {$arrival ne ""} { lappend found $arrival }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread_line {label clock corner values} {
  if {![llength $values]} { return [format "  %-10s %-10s %-6s %10s" $label $clock $corner "no arrival"] }
  set low    [tcl::mathfunc::min {*}$values]
  set high   [tcl::mathfunc::max {*}$values]
  set centre [mean $values]
  set off    [expr {max($high - $centre, $centre - $low)}]
  return [format "  %-10s %-10s %-6s %9d %8.3f %8.3f %8.3f %8.3f %8.3f" \
            $label $clock $corner [llength $values] $low $centre $high [expr {$high - $low}] $off]
}

sta::worst_slack_cmd max

set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] $pin }

proc register_clock_pins {cells} {
  upvar register_pins register_pins
  set found [dict create]
  foreach pin [get_pins -of_objects $cells -filter "is_clock==1"] {
    set name [get_full_name $pin]
    if {[dict exists $register_pins $name]} { dict set found $name $pin }
  }
  return [dict values $found]
}

puts "Clock report of $database, with placement parasitics"
puts "Arrivals are the mean of early and late, in ns, for the rising edge."

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Ports held by case analysis take no part in the mode that the SDC sets.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} { lappend inputs $port }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] { lappend port_cells [get_cells -of_objects $pin] }
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[dict exists $register_pins [get_full_name $pin]]} { lappend port_cells [get_cells -of_objects $pin] }
}
set port_pins [register_clock_pins $port_cells]

puts ""
puts [format "  %-10s %-10s %-6s %9s %8s %8s %8s %8s %8s" group clock corner registers min mean max skew "off mean"]
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
  foreach corner $corners {
    puts [spread_line all $clock $corner [arrivals [dict values $register_pins] $corner $clock]]
    puts [spread_line ports $clock $corner [arrivals $port_pins $corner $clock]]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock advance
# ------------------------------------------------------------------------------

# Each macro's clock against the registers that feed it and capture its data
puts ""
puts [format "  %-50s %-6s %9s %10s %8s %8s" SRAM corner registers "registers" "clock" advance]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell  [get_cells -of_objects [get_pins "[$inst getName]/*"]]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
  set neighbours [register_clock_pins [concat \
    [get_cells -of_objects [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only -flat]] \
    [get_cells -of_objects [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -flat]]]]
  foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    foreach pin $clock_pins {
      foreach corner $corners {
        set own [clock_arrival $pin $corner $clock]
        if {$own eq ""} continue
        set around [arrivals $neighbours $corner $clock]
        if {![llength $around]} {
          puts [format "  %-50s %-6s %9d %10s %8.3f %8s" [$inst getName] $corner 0 - $own -]
          continue
        }
        puts [format "  %-50s %-6s %9d %10.3f %8.3f %8.3f" [$inst getName] $corner [llength $around] \
                [mean $around] $own [expr {[mean $around] - $own}]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Spare flops and their leaves
# ------------------------------------------------------------------------------

# Walks up from a clock pin's net through buffers to the port. Returns the
# port, or the gate or other cell that stands between.
proc clock_source {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [list undriven [$net getName]] }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list gated [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

set spares {}
dict for {name pin} $register_pins {
  if {[string match spare_* $name]} { lappend spares $pin }
}
if {![llength $spares]} { fail "$database has no spare flops (instances named spare_*)" }

puts ""
puts [format "  %-18s %-10s %-42s %6s %8s  %s" flop domain leaf fanout slow verdict]
set misses 0
foreach pin [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $spares] {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf  [$iterm getNet]
  lassign [clock_source $leaf] kind source
  set fanout [sinks $leaf]
  set verdict ok
  if {$kind ne "port"} {
    set verdict "$kind at $source"
  } elseif {[llength [$leaf getBTerms]]} {
    set verdict "on the port net, not on a leaf"
  } elseif {$fanout > $fanout_max} {
    set verdict "leaf over $fanout_max"
  }
  if {$verdict ne "ok"} { incr misses }
  set clock -
  set slow  -
  if {$kind eq "port"} {
    set clock $source
    set slow  [clock_arrival $pin slow $clock]
    if {$slow ne ""} { set slow [format %.3f $slow] }
  }
  puts [format "  %-18s %-10s %-42s %6d %8s  %s" [[$iterm getInst] getName] $clock [$leaf getName] $fanout $slow $verdict]
}

puts ""
if {$misses} {
  fail "$misses of [llength $spares] spare flops are not on an ungated leaf of at most $fanout_max sinks"
}
puts "CLOCK REPORT PASS: [llength $spares] spare flops, each on an ungated leaf of at most $fanout_max sinks"
