# ==============================================================================
# path_classes.tcl     Worst setup paths of pix_clk by class, with their skew
# ==============================================================================
#
# Reads a placed, clock-tree or routed database at the slow corner with
# placement parasitics, takes the worst setup path to each endpoint, and sorts
# the paths into classes by the unit that launches and the unit that captures
# them (a lane, the estimator, a port, an SRAM macro, ...). For each class it
# prints the number of endpoints under a slack bound, the worst slack, and the
# launching and capturing clock arrivals and skew of the worst path, so that
# the skew a class loses can be read beside its slack.
#
#   PATHS_DB      database
#   PATHS_SDC     mode SDC (the project's func SDC by default)
#   PATHS_LIBS    slow-corner Liberty files
#   PATHS_SPEF    slow-corner parasitics of the routed database (placement
#                 parasitics without it)
#   PATHS_COUNT   endpoints read (default 20000)
#   PATHS_BOUND   slack bound in ns for the counts (default 1.0)
#   PATHS_WORST   worst paths printed whole (default 0)

proc fail {message} {
  puts "PATH CLASSES FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  fail "$name is not set"
}

set database [setting PATHS_DB]
set sdc      [setting PATHS_SDC constraints/cdfe_func.sdc]
set count    [setting PATHS_COUNT 20000]
set bound    [setting PATHS_BOUND 1.0]
set whole    [setting PATHS_WORST 0]
foreach file [list $database $sdc {*}[setting PATHS_LIBS]] {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach lib [setting PATHS_LIBS] { read_liberty $lib }
if {[catch { read_db $database } message]} { fail "$database does not read ($message)" }
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { fail "$sdc does not read ($message)" }
set_propagated_clock [all_clocks]
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  if {![file readable $::env(PATHS_SPEF)]} { fail "cannot read $::env(PATHS_SPEF)" }
  read_spef $::env(PATHS_SPEF)
  set parasitics "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# ------------------------------------------------------------------------------
# Unit of a path's end
# ------------------------------------------------------------------------------

proc unit {pin} {
  if {[$pin is_top_level_port]} { return "port" }
  set inst [get_full_name [$pin instance]]
  if {[string match -nocase "*RM_IHPSG13*" [get_property [$pin instance] ref_name]]} { return "sram" }
  if {[regexp {^g_lane\[\d+\]\.u_lane} $inst]} { return "lane" }
  if {[regexp {^(u_[a-z_]+)/} $inst -> name]} { return $name }
  if {[regexp {^(g_[a-z_]+)\[} $inst -> name]} { return $name }
  return "top"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

# Latest rising arrival of the propagated clock at a register's clock pin, ns
proc clock_late {pin} {
  set late {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} { lappend late [$path arrival] }
  }
  $paths finish
  if {![llength $late]} { fail "no clock arrives at [get_full_name $pin]" }
  return [expr {[tcl::mathfunc::max {*}$late] * 1e9}]
}

# The startpoint, a register's clock pin or an input port, and the clock
# arrival there (0 at a port, whose delay is data).
proc startpoint {path} {
  set pin [[$path start_path] pin]
  if {[$pin is_top_level_port]} { return [list $pin 0.0] }
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction==input"] {
    if {[get_property $clock_pin is_register_clock]} { return [list $clock_pin [clock_late $clock_pin]] }
  }
  fail "no clock pin on [get_full_name [$pin instance]]"
}

# ------------------------------------------------------------------------------
# Worst path to each endpoint, by class
# ------------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                 -sort_by_slack]
if {![llength $path_ends]} { fail "no setup path found" }

set classes [dict create]
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] * 1e9}]
  set path  [$path_end path]
  lassign [startpoint $path] first launch
  set from [unit $first]
  set to   [unit [$path pin]]
  set key "$from -> $to"
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create worst $slack count 0 launch $launch \
      capture [expr {[$path_end target_clk_delay] * 1e9}] start [get_full_name $first] \
      end [get_full_name [$path pin]] total 0]
  }
  dict with classes $key {
    incr total
    if {$slack < $bound} { incr count }
  }
}

puts "Worst setup path to each of [llength $path_ends] endpoints, by class (ns, slow, $parasitics)"
puts [format "  %-36s %6s %6s %7s %7s %7s %7s  %s" class paths "<$bound" worst launch capture skew "worst path"]
set rows {}
dict for {key info} $classes { lappend rows [list $key [dict get $info worst]] }
foreach row [lsort -real -index 1 $rows] {
  set key [lindex $row 0]
  dict with classes $key {
    puts [format "  %-36s %6d %6d %+7.3f %7.3f %7.3f %+7.3f  %s -> %s" $key $total $count $worst \
            $launch $capture [expr {$capture - $launch}] $start $end]
  }
}

if {$whole > 0} {
  report_checks -path_delay max -group_path_count $whole -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3
}
