# ==============================================================================
# respin.tcl           Revision A1 on spare cells, metal and vias only
# ==============================================================================

# The file may be sourced inside a procedure.
global block nets touched used spares mapped reports

proc fail {message} {
  puts "RESPIN FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  fail "$name is not set"
}

set a0_database [setting RESPIN_A0_DB]
set a1_database [setting RESPIN_A1_DB]
set sdc         [setting RESPIN_SDC]
set reports     [setting RESPIN_REPORTS [file dirname $a1_database]]
set flow_home   [setting FLOW_HOME /opt/orfs/flow]
set ::env(FLOW_HOME) $flow_home
set project     [file normalize [file join [file dirname [info script]] ..]]

foreach file [list $a0_database $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries and A0
# ------------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [setting RESPIN_[string toupper $corner]_LIBS] {
    if {![file readable $lib]} { fail "cannot read the $corner Liberty file $lib" }
    read_liberty -corner $corner $lib
  }
}
if {[catch { read_db $a0_database } message]} { fail "$a0_database is no OpenROAD database ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$a0_database holds no design" }

# The density fill of A0 is drawn again around the new wires by the finish.
set fills [$block getFills]
foreach fill $fills { odb::dbFill_destroy $fill }
puts "Density fill shapes removed: [llength $fills]"
read_sdc $sdc
set_propagated_clock [all_clocks]
source $flow_home/platforms/ihp-sg13g2/setRC.tcl
source $project/flow/wire_repair.tcl
set_thread_count [setting RESPIN_THREADS 4]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# The timer takes extracted parasitics only through a SPEF.
proc parasitics {routed} {
  global reports
  if {$routed} {
    if {![info exists ::respin_process_corner]} {
      define_process_corner -ext_model_index 0 X
      set ::respin_process_corner 1
    }
    keep_routed_wires
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $reports/respin.spef
    read_spef $reports/respin.spef
    restore_routed_wires
  } else {
    estimate_parasitics -global_routing
  }
}

proc violations {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc figures {label} {
  puts [format "%s: setup WNS %s ns TNS %s ns, hold WNS %s ns, violations slew %d capacitance %d fanout %d" $label \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [violations max_slew] [violations max_capacitance] \
    [violations max_fanout]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {insts} {
  set points [lmap inst $insts { centre $inst }]
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
               [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
}

# Instance names keep the escapes of the netlist, which patterns ignore here.
proc plain {name} {
  return [string map [list "\\" ""] $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

proc one_register {pattern} {
  set found [registers $pattern]
  if {[llength $found] != 1} { fail "[llength $found] registers match $pattern, not one" }
  return [lindex $found 0]
}

proc one_net {pattern} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [plain [$net getName]]]} { lappend found $net }
  }
  if {[llength $found] != 1} { fail "[llength $found] nets match $pattern, not one" }
  return [lindex $found 0]
}

proc is_tie {net} {
  set source [driver $net]
  return [expr {$source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

# The ungated clock net a register's clock comes from
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [driver $net]
    if {$source eq ""} { return $net }
    set next ""
    foreach input [[$source getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    if {$next eq ""} { return $net }
    set net $next
  }
  return $net
}

# Load enable of a register behind a clock gate
proc load_enable {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [driver $net]
    if {$source eq ""} break
    set cell [$source getInst]
    set gate [$cell findITerm GATE]
    if {$gate ne "NULL"} { return [$gate getNet] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A database with guides only is not detailed-routed after the change unless
# asked, since that routes every net of the block.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set detailed [expr {$routed || [setting RESPIN_DETAILED 0]}]
define_process_corner -ext_model_index 0 X
parasitics $routed
figures A0

# ------------------------------------------------------------------------------
# Registers and nets of the change
# ------------------------------------------------------------------------------

# Each broadcast register bit must still take its mean register bit as pure
# wire, which also refuses a database that was already changed.
set nets      [dict create]
set broadcast {}
set means     {}
foreach inst [registers *noise_broadcast*] {
  set data   [[$inst findITerm D] getNet]
  set source [expr {$data eq "NULL" ? "" : [driver $data]}]
  if {$source eq "" || ![is_register [$source getInst]]} {
    fail "[$inst getName] D is not driven straight by a register, so this is no A0 database"
  }
  set mean [$source getInst]
  if {![regexp {noise_mean\[(\d+)\]} [plain [$mean getName]] - bit] &&
      ![regexp {row_noise\[(\d+)\]} [plain [$data getName]] - bit]} {
    fail "no bit number for mean register [$mean getName]"
  }
  if {[dict exists $nets mean_$bit] && [dict get $nets mean_$bit] ne $data} {
    fail "bit $bit of the mean register has two sources"
  }
  dict set nets mean_$bit $data
  lappend broadcast [list $bit $inst]
  if {$mean ni $means} { lappend means $mean }
}
for {set bit 0} {$bit < 13} {incr bit} {
  if {![dict exists $nets mean_$bit]} { fail "no broadcast register takes mean bit $bit" }
}
puts [format "Mean register: %d flops, broadcast registers: %d flops" [llength $means] [llength $broadcast]]

set enable [load_enable [lindex $broadcast 0 1]]
if {$enable eq ""} { fail "no clock gate found ahead of the broadcast registers" }
foreach entry $broadcast {
  if {[load_enable [lindex $entry 1]] ne $enable} { fail "the broadcast registers have different load enables" }
}

# The enable is on a critical path of the black sum in A0, so the flag takes a
# buffered copy of it where the netlist has one, to keep load off the enable.
set load_tap $enable
lassign [centroid $means] mean_x mean_y
set tap_distance 1e9
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
  if {$distance < $tap_distance} {
    set load_tap [[$inst findITerm X] getNet]
    set tap_distance $distance
  }
}
dict set nets broadcast_load $load_tap
puts "Broadcast load enable [$enable getName], taken from [$load_tap getName]"

set status_flags [concat [registers u_pix_ctrl/long_missing_flag*] [registers u_pix_ctrl/row_error_flag*]]
if {[llength $status_flags] != 2} { fail "[llength $status_flags] status flag registers found, not 2" }
set status_reset [[[lindex $status_flags 0] findITerm RESET_B] getNet]
if {$status_reset eq "NULL" || [is_tie $status_reset]} { fail "the status flags have no reset net" }
dict set nets status_reset $status_reset
dict set nets clear_strobe [one_net u_pix_ctrl/status_clear_strobe]
dict set nets select_status [one_net u_pix_ctrl/select_status]

set write_register [registers {u_pix_ctrl/command_write_data\[2\]*}]
if {![llength $write_register]} { set write_register [registers {u_pix_ctrl/coef_access_write_data\[2\]*}] }
if {[llength $write_register] != 1} { fail "no single register holds bit 2 of the command write data" }
dict set nets write_bit_2 [[[lindex $write_register 0] findITerm Q] getNet]

# The status bit joins the read word ahead of the coefficient select where
# the netlist keeps that mux, else at the read register's D pin.
set read_register [one_register {u_pix_ctrl/access_read_data\[2\]*}]
set read_pin      [$read_register findITerm D]
set read_mux      [[driver [$read_pin getNet]] getInst]
set read_at_d     1
if {[string match sg13g2_mux2_* [[$read_mux getMaster] getName]]} {
  foreach {data other} {A0 A1 A1 A0} {
    set source [driver [[$read_mux findITerm $other] getNet]]
    if {$source ne "" && [is_register [$source getInst]] && [string match *coef* [plain [[$source getInst] getName]]]} {
      set read_pin  [$read_mux findITerm $data]
      set read_at_d 0
    }
  }
}
dict set nets read_bit_2_a0 [$read_pin getNet]

# At the D pin the status bit is kept off coefficient reads by select_coef,
# as in the RTL, since equivalence cannot use that the two selects exclude
# each other.
if {$read_at_d} {
  dict set nets select_coef [[[one_register {u_pix_ctrl/select_coef*}] findITerm Q] getNet]
}
puts "Status bit joins the read word at [[$read_pin getInst] getName]/[[$read_pin getMTerm] getName]"

# ------------------------------------------------------------------------------
# Copies with room for the new loads
# ------------------------------------------------------------------------------

# The flow SDC's set_max_fanout, which A0 was repaired to
set fanout_limit 8

# Nets that carry one signal through buffers, the root first
proc buffer_tree {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $tree} { lappend tree $output }
    }
  }
  return $tree
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# A0 has some nets at the fanout limit (the status flags' reset has 8 loads),
# so each new load goes on the nearest copy of its signal that has room.
proc roomy {net loads x y} {
  global fanout_limit
  set best ""
  set best_distance 1e9
  foreach candidate [buffer_tree $net] {
    if {[sinks $candidate] + $loads > $fanout_limit} continue
    set source [driver $candidate]
    if {$source eq ""} continue
    lassign [centre [$source getInst]] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
  }
  if {$best eq ""} { fail "no copy of [$net getName] has room for $loads more loads" }
  return $best
}

lassign [centroid $status_flags] status_x status_y
lassign [centre [$read_pin getInst]] read_x read_y
set taps [list status_reset 1 $status_x $status_y clear_strobe 1 $status_x $status_y \
            write_bit_2 1 $status_x $status_y select_status 2 $read_x $read_y]
if {$read_at_d} { lappend taps select_coef 1 $read_x $read_y }
foreach {role loads x y} $taps {
  set net [dict get $nets $role]
  set tap [roomy $net $loads $x $y]
  puts [format "Tap %-14s %s, %d loads, for %d more" $role [$tap getName] [sinks $tap] $loads]
  dict set nets $role $tap
}

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

set kinds {sg13g2_inv_1 inv sg13g2_nand2_1 nand sg13g2_nor2_1 nor sg13g2_mux2_1 mux sg13g2_sdfrbpq_1 flop}
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set free 0 }
    } elseif {[$iterm isInputSignal] && $pin ni {CLK RESET_B}} {
      if {$net eq "NULL" || ![is_tie $net]} { set free 0 }
    }
  }
  if {$free} { dict lappend spares [dict get $kinds $master] $inst }
}
dict for {kind insts} $spares { puts "Free spares: [llength $insts] $kind" }

set used {}
proc take {kind x y} {
  global spares used
  set best ""
  set best_distance 1e9
  foreach inst [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
    if {$inst in $used} continue
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { fail "no free spare $kind left" }
  lappend used $best
  return [list $best $best_distance]
}

# ------------------------------------------------------------------------------
# A1 logic
# ------------------------------------------------------------------------------

# GRT follows every connection change from here on.
source $project/flow/route_layers.tcl
global_route -start_incremental

# Clamp to +-256: bits 12 to 9 follow the sign, bit 8 is set when saturated,
# bits 7 to 0 clear. Below -256 means not all of bits 11 to 8 are set; above
# 256 means any of bits 11 to 9, or bit 8 with any lower bit. The sign and the
# saturation are each split over two nets to stay within the fanout limit of 8.
set clamp {
  nor  Y none_7_6        {A mean_7 B mean_6}
  nor  Y none_5_4        {A mean_5 B mean_4}
  nor  Y none_3_2        {A mean_3 B mean_2}
  nor  Y none_1_0        {A mean_1 B mean_0}
  nand Y any_7_4         {A none_7_6 B none_5_4}
  nand Y any_3_0         {A none_3_2 B none_1_0}
  mux  X any_7_0         {S any_7_4 A0 any_3_0 A1 any_7_4}
  mux  X over_8          {S mean_8 A0 mean_8 A1 any_7_0}
  nor  Y none_11_10      {A mean_11 B mean_10}
  nor  Y none_9_over_8   {A mean_9 B over_8}
  nand Y above_256       {A none_11_10 B none_9_over_8}
  nand Y not_all_11_10   {A mean_11 B mean_10}
  nand Y not_all_9_8     {A mean_9 B mean_8}
  mux  X below_minus_256 {S not_all_11_10 A0 not_all_9_8 A1 not_all_11_10}
  inv  Y positive        {A mean_12}
  inv  Y sign            {A positive}
  mux  X saturated       {S positive A0 below_minus_256 A1 above_256}
  inv  Y unsaturated     {A saturated}
  inv  Y mean_8_low      {A mean_8}
  nand Y clamp_8         {A unsaturated B mean_8_low}
  mux  X clamp_0         {S saturated A0 mean_0}
  mux  X clamp_1         {S saturated A0 mean_1}
  mux  X clamp_2         {S saturated A0 mean_2}
  mux  X clamp_3         {S saturated A0 mean_3}
  mux  X clamp_4         {S unsaturated A1 mean_4}
  mux  X clamp_5         {S unsaturated A1 mean_5}
  mux  X clamp_6         {S unsaturated A1 mean_6}
  mux  X clamp_7         {S unsaturated A1 mean_7}
}
set event {
  mux  X saturation      {S broadcast_load A1 saturated}
}

# Sticky flag: a saturation in the cycle of its clear keeps the bit set.
set flag {
  nand Y no_clear        {A clear_strobe B write_bit_2}
  mux  X flag_kept       {S no_clear A1 flag}
  mux  X flag_next       {S saturation A0 flag_kept A1 saturation}
}

# PIX_STATUS bit 2 on a read of the status register
set readback {
  nand Y no_flag_read    {A select_status B flag}
  mux  X read_bit_2      {S no_flag_read A0 select_status A1 read_bit_2_a0}
}
set readback_at_d {
  nand Y no_flag_read    {A select_status B flag}
  mux  X read_status     {S no_flag_read A0 select_status A1 read_bit_2_a0}
  mux  X read_bit_2      {S select_coef A0 read_status A1 read_bit_2_a0}
}
if {$read_at_d} { set readback $readback_at_d }

proc net_of {role} {
  global nets block
  if {![dict exists $nets $role]} {
    set name a1_$role
    if {[$block findNet $name] ne "NULL"} { fail "net $name already exists, so this is no A0 database" }
    dict set nets $role [odb::dbNet_create $block $name]
  }
  return [dict get $nets $role]
}

# Input pins not listed stay on the spare group's own tie-low net.
set mapped {}
proc build {gates x y group} {
  global mapped
  foreach {kind output role inputs} $gates {
    lassign [take $kind $x $y] inst distance
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin source} $inputs { hook $inst $pin [net_of $source] }
    hook $inst $output [net_of $role]
    $inst setDoNotTouch $protected
    lappend mapped [list $group $role $kind [$inst getName] $distance]
  }
}

lassign [centre [[driver $load_tap] getInst]] load_x load_y

build $clamp $mean_x $mean_y clamp
build $event $load_x $load_y clamp

# Flag register with the status flags' reset and clock root
lassign [take flop $status_x $status_y] flag_register distance
lappend mapped [list flag flag flop [$flag_register getName] $distance]
set flag_clock [[$flag_register findITerm CLK] getNet]
set status_clock [[[lindex $status_flags 0] findITerm CLK] getNet]
if {[[clock_root $flag_clock] getName] ne [[clock_root $status_clock] getName]} {
  fail "spare flop [$flag_register getName] is clocked from [[clock_root $flag_clock] getName], not the status flags' clock"
}
hook $flag_register RESET_B [net_of status_reset]
hook $flag_register Q [net_of flag]

build $flag $status_x $status_y flag
hook $flag_register D [net_of flag_next]
build $readback $read_x $read_y readback
hook [$read_pin getInst] [[$read_pin getMTerm] getName] [net_of read_bit_2]

# Broadcast D pins through the clamp
foreach entry $broadcast {
  lassign $entry bit inst
  set clamped [net_of [expr {$bit < 9 ? "clamp_$bit" : $bit < 12 ? "sign" : "mean_12"}]]
  if {[[$inst findITerm D] getNet] ne $clamped} { hook $inst D $clamped }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The flag joins the nearest link of a pixel-domain chain. Links whose source
# also feeds the next D pin (synchroniser stages) are left whole.
set flag_root [[clock_root $flag_clock] getName]
lassign [centre $flag_register] flag_x flag_y
set link ""
set link_distance 1e9
foreach inst [$block getInsts] {
  if {![is_register $inst] || [string match spare_* [$inst getName]] || $inst eq $flag_register} continue
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set source [driver [$scan_in getNet]]
  if {$source eq "" || ![is_register [$source getInst]] || [[$source getMTerm] getName] ne "Q"} continue
  if {[[$inst findITerm D] getNet] eq [$scan_in getNet]} continue
  if {[[clock_root [[$inst findITerm CLK] getNet]] getName] ne $flag_root} continue
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $flag_x, $y - $flag_y)}]
  if {$distance < $link_distance} { set link $inst; set link_distance $distance }
}
if {$link eq ""} { fail "no scan link on $flag_root near [$flag_register getName]" }
set chain_source [[[$link findITerm SCD] getNet] getName]
set scan_enable [roomy [[$link findITerm SCE] getNet] 1 $flag_x $flag_y]
puts [format "Tap %-14s %s, %d loads, for 1 more" scan_enable [$scan_enable getName] [sinks $scan_enable]]
hook $flag_register SCE $scan_enable
hook $flag_register SCD [[$link findITerm SCD] getNet]
hook $link SCD [net_of flag]
puts [format "Scan: flag inserted ahead of %s (%.1f um), after the register driving %s" \
  [$link getName] $link_distance $chain_source]

# Clock leaf of the flag
set sinks 0
foreach iterm [$flag_clock getITerms] {
  if {[$iterm isInputSignal]} { incr sinks }
}
puts "Clock: [$flag_register getName] on $flag_root leaf [$flag_clock getName] with $sinks sinks"
if {$sinks > 8} { utl::warn FLW 940 "leaf [$flag_clock getName] has $sinks sinks, more than 8" }

# ------------------------------------------------------------------------------
# Summary of the mapping
# ------------------------------------------------------------------------------

puts "Spares used:"
foreach entry $mapped {
  lassign $entry group role kind name distance
  puts [format "  %-9s %-16s %-5s %-22s %6.1f um" $group $role $kind $name $distance]
}
puts "Cells used: [llength $mapped]"
puts "Nets changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts "  $name" }

# Fanout of the changed nets
# The timer holds neither tie nets nor antenna diodes to the limit (A0 has
# 85 spare tie nets over 8 loads), so neither is counted here.
dict for {name net} $touched {
  set source [driver $net]
  if {$source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
  }
  if {$loads > $fanout_limit} { fail "changed net $name has $loads loads, more than $fanout_limit" }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Detailed wires removed from $cleared of [dict size $touched] changed nets"

global_route -end_incremental -congestion_report_file $reports/respin_congestion.rpt
repair_routed_wires

set unguided {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} { lappend unguided $name }
}
if {[llength $unguided]} { fail "[llength $unguided] changed nets have no route guides, first [lindex $unguided 0]" }

if {$detailed} {
  detailed_route -output_drc $reports/respin_drc.rpt \
    -droute_end_iter [setting RESPIN_DRT_ITERATIONS 64] -verbose 1
  # A metal-only revision cannot add diodes: nets over the antenna ratio are
  # routed again with their long runs two layers up.
  source $project/flow/antenna_jumpers.tcl
  set antenna_left [antenna_jumpers $reports respin 2]
  if {$antenna_left} { utl::warn FLW 941 "$antenna_left nets stay over the antenna ratio" }
} else {
  puts "A0 has no detailed wires: detailed routing skipped"
}

write_db $a1_database

# ------------------------------------------------------------------------------
# Timing of the new paths
# ------------------------------------------------------------------------------

parasitics $detailed
figures A1

set report  $reports/respin_timing.rpt
set sign_pins {}
foreach entry $broadcast {
  if {[lindex $entry 0] >= 9} { lappend sign_pins [get_pins [[lindex $entry 1] getName]/D] }
}
set paths   [list \
  broadcast  [list -through [get_nets a1_clamp_*]] \
  sign       [list -to $sign_pins] \
  flag       [list -to [get_pins [$flag_register getName]/D]] \
  clear      [list -through [get_nets a1_no_clear]] \
  readback   [list -through [get_nets a1_read_bit_2]] \
  scan_link  [list -to [get_pins [$link getName]/SCD]]]
set file [open $report w]
close $file
foreach {name arguments} $paths {
  foreach {corner delay} {slow max fast min} {
    report_checks -path_delay $delay -corner $corner {*}$arguments -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 >> $report
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$arguments] 0]
    puts [format "Slack %-10s %-4s %s: %7.3f ns" $name $corner $delay [get_property $path slack]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Timing of the new paths in $report"
