# ==============================================================================
# stage_power.tcl      Netlist and window power of a stage database
# ==============================================================================

proc fail {message} {
  puts "STAGE POWER FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

set database [setting STAGE_DB]
set folder   [setting STAGE_OUT]
set step     [setting STAGE_STEP]

foreach lib [setting STAGE_LIBS] {
  if {![file readable $lib]} { fail "cannot read $lib" }
  read_liberty $lib
}
if {[catch { read_db $database } message]} { fail "$database is no OpenROAD database ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }

# ------------------------------------------------------------------------------
# Netlist and port constraints
# ------------------------------------------------------------------------------

if {$step eq "netlist"} {
  write_verilog $folder/netlist.v
  if {[catch { read_sdc [setting STAGE_SDC] } message]} { fail "[setting STAGE_SDC] does not read ($message)" }
  write_sdc -digits 6 $folder/mode.sdc
  exit 0
}
if {$step ne "power"} { fail "STAGE_STEP is netlist or power, not $step" }

# ------------------------------------------------------------------------------
# Parasitics and ports
# ------------------------------------------------------------------------------

# Only the ports' drivers and loads are taken from the mode. With no clock
# defined, every pin, clock pins included, keeps the simulated activity,
# where the timer would otherwise run an ungated clock at its full rate.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/ports.sdc

# ------------------------------------------------------------------------------
# Window activity from the SAIF file
# ------------------------------------------------------------------------------

# Verilator counts T0 from time zero although tracing starts at the window,
# so the duty is T1 over the window alone.
set window_ns [expr {[setting STAGE_TO_NS] - [setting STAGE_FROM_NS]}]
set saif      [open [setting STAGE_SAIF]]
set scale     1.0
set open      {}
set activity  [dict create]
while {[gets $saif line] >= 0} {
  if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line - count unit]} {
    set scale [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)} $line - name]} {
    lappend open $name
  } elseif {[regexp {^\s*\(NET\s*$} $line]} {
    lappend open NET
  } elseif {[regexp {^\s*\)\s*$} $line]} {
    set open [lrange $open 0 end-1]
  } elseif {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)} $line - name high toggles]} {
    if {$open eq {cdfe_tb dut NET}} {
      dict set activity [string map {\\ {}} $name] \
        [list [expr {$toggles / ($window_ns * 1e-9)}] [expr {min(1.0, $high * $scale / $window_ns)}]]
    }
  }
}
close $saif
if {![dict size $activity]} { fail "[setting STAGE_SAIF] holds no net of cdfe_tb.dut" }

set pins    0
set missing {}
set table   [open $folder/pins.tsv w]
puts $table "pin\trate_per_s\tduty"
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} continue
  set net [$pin net]
  if {$net eq "NULL"} continue
  set name [string map {\\ {}} [get_full_name $net]]
  incr pins
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    puts $table [join [list [string map {\\ {}} [get_full_name $pin]] {*}[dict get $activity $name]] \t]
  } else {
    lappend missing [string map {\\ {}} [get_full_name $pin]]
  }
}
close $table
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} { sta::set_power_input_port_activity $port {*}[dict get $activity $name] }
}
set left [open $folder/unannotated.txt w]
puts $left [join $missing \n]
close $left
puts [format "Pins with simulated activity: %d of %d (%.2f%%)" \
        [expr {$pins - [llength $missing]}] $pins [expr {100.0 * ($pins - [llength $missing]) / $pins}]]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 4

set table [open $folder/instances.tsv w]
set total 0.0
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell  [get_property $inst ref_name]
  set watts [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $watts 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$watts] \t]
}
close $table
puts [format "Window power: %.3f mW" [expr {$total * 1e3}]]
