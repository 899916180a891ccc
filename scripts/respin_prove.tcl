# ==============================================================================
# respin_prove.tcl     Logic cones of the A1 change as Verilog
# ==============================================================================

proc fail {message} {
  puts "RESPIN PROOF FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc load {file} {
  if {![file readable $file]} { fail "cannot read $file" }
  set db [odb::dbDatabase_create]
  if {[catch { odb::read_db $db $file } message]} { fail "$file is no OpenROAD database ($message)" }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} { fail "$file holds no design" }
  return [[$db getChip] getBlock]
}

set a0     [load [setting RESPIN_A0_DB]]
set a1     [load [setting RESPIN_A1_DB]]
set folder [setting RESPIN_PROOF_OUT]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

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

proc registers {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

proc one_register {block pattern} {
  set found [registers $block $pattern]
  if {[llength $found] != 1} { fail "[llength $found] registers match $pattern, not one" }
  return [lindex $found 0]
}

proc output_net {inst} {
  return [[$inst findITerm Q] getNet]
}

proc load_enable {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [driver $net]
    if {$source eq ""} break
    set cell [$source getInst]
    if {[$cell findITerm GATE] ne "NULL"} { return [[$cell findITerm GATE] getNet] }
    if {[$cell findITerm A] eq "NULL"} break
    set net [[$cell findITerm A] getNet]
  }
  fail "no clock gate ahead of [$register getName]"
}

# Nets that name the cone inputs, by role
proc roles {block} {
  set roles [dict create]
  foreach inst [registers $block *noise_mean*] {
    if {[regexp {noise_mean\[(\d+)\]} [plain [$inst getName]] - bit]} { dict set roles [output_net $inst] "mean\[$bit\]" }
  }
  set broadcast [registers $block *noise_broadcast*]
  if {![llength $broadcast]} { fail "no broadcast register" }
  dict set roles [load_enable [lindex $broadcast 0]] broadcast_load
  dict set roles [output_net [one_register $block u_pix_ctrl/status_clear_strobe*]] clear_strobe
  set write [registers $block {u_pix_ctrl/command_write_data\[2\]*}]
  if {![llength $write]} { set write [registers $block {u_pix_ctrl/coef_access_write_data\[2\]*}] }
  if {[llength $write] != 1} { fail "no single register holds bit 2 of the command write data" }
  dict set roles [output_net [lindex $write 0]] write_bit_2
  set flag [flag_register $block]
  if {$flag ne ""} { dict set roles [output_net $flag] flag }
  return $roles
}

# The A1 flag is the one spare register whose reset is no longer tied.
proc flag_register {block} {
  set found {}
  foreach inst [registers $block spare_*] {
    set reset [[$inst findITerm RESET_B] getNet]
    set source [driver $reset]
    if {$source ne "" && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} { lappend found $inst }
  }
  if {[llength $found] > 1} { fail "[llength $found] spare registers have a live reset" }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Cone extraction
# ------------------------------------------------------------------------------

# Walks back from the given nets to register outputs, keeping every
# combinational cell and tie on the way. Returns the cells and the input nets.
proc cone {nets} {
  set cells  [dict create]
  set inputs [dict create]
  set seen   [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set source [driver $net]
    if {$source eq ""} {
      if {[llength [$net getBTerms]]} { dict set inputs $net 1; continue }
      fail "net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {[is_register $inst]} { dict set inputs $net 1; continue }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { fail "cone reaches clock gate [$inst getName]" }
    dict set cells $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return [list [dict keys $cells] [dict keys $inputs]]
}

# Verilog of a cone: ports names the input nets, outputs the nets to assign.
proc write_cone {file module header ports outputs cells} {
  set names [dict create]
  dict for {net port} $ports { dict set names $net $port }
  set wires {}
  set text  ""
  set index 0
  foreach inst $cells {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $names $net]} {
        dict set names $net "w[llength $wires]"
        lappend wires "w[llength $wires]"
      }
      lappend connections ".[[$iterm getMTerm] getName]([dict get $names $net])"
    }
    append text "  [[$inst getMaster] getName] cell$index ([join $connections {, }]);  // [plain [$inst getName]]\n"
    incr index
  }
  set out [open $file w]
  puts $out "module $module ($header);"
  if {[llength $wires]} { puts $out "  wire [join $wires {, }];" }
  puts -nonewline $out $text
  foreach {port net} $outputs {
    if {![dict exists $names $net]} { fail "output $port of $module is not in its cone" }
    puts $out "  assign $port = [dict get $names $net];"
  }
  puts $out "endmodule"
  close $out
}

proc named_inputs {roles inputs expected module} {
  set ports [dict create]
  foreach net $inputs {
    if {![dict exists $roles $net]} { fail "$module cone has an unexpected input [$net getName]" }
    dict set ports $net [dict get $roles $net]
  }
  foreach role $expected {
    if {$role ni [dict values $ports]} { fail "$module cone does not depend on $role" }
  }
  return $ports
}

set means [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12} { string cat "mean\[$bit\]" }]
set roles [roles $a1]
set map   [open $folder/respin_cone_map.svh w]

# Broadcast D pins
set broadcast [registers $a1 *noise_broadcast*]
set outputs {}
set bits    {}
set index   0
foreach inst $broadcast {
  if {![regexp {noise_broadcast\[(\d+)\]} [plain [$inst getName]] - number]} { fail "no bit number in [$inst getName]" }
  lappend bits [expr {$number % 13}]
  lappend outputs "broadcast\[$index\]" [[$inst findITerm D] getNet]
  incr index
}
lassign [cone [dict values $outputs]] cells inputs
set ports [named_inputs $roles $inputs $means clamp]
write_cone $folder/clamp_cone.v clamp_cone "input \[12:0\] mean, output \[[expr {$index - 1}]:0\] broadcast" \
  $ports $outputs $cells
puts $map "localparam int BROADCAST_COUNT = $index;"
puts $map "localparam logic \[[expr {4 * $index - 1}]:0\] BROADCAST_BIT = {[join [lmap bit [lreverse $bits] { string cat 4'd $bit }] {, }]};"
puts "Clamp cone: [llength $cells] cells, [llength $inputs] inputs, $index broadcast D pins"

# Flag D pin
set flag [flag_register $a1]
if {$flag eq ""} { fail "no spare register holds the saturation flag" }
lassign [cone [list [[$flag findITerm D] getNet]]] cells inputs
set ports [named_inputs $roles $inputs [concat $means {broadcast_load clear_strobe write_bit_2 flag}] flag]
write_cone $folder/flag_cone.v flag_cone \
  "input \[12:0\] mean, input broadcast_load, input clear_strobe, input write_bit_2, input flag, output flag_next" \
  $ports [list flag_next [[$flag findITerm D] getNet]] $cells
puts "Flag cone: [llength $cells] cells, [llength $inputs] inputs, register [$flag getName]"

# Read data bit 2 in A0 and A1 over the same inputs. A0 has no use for the
# status select at bit 2, so A1 may add it besides the flag.
set select_coef   [plain [[output_net [one_register $a1 u_pix_ctrl/select_coef*]] getName]]
set select_status [plain [[output_net [one_register $a1 u_pix_ctrl/select_status*]] getName]]
set flag_net      [output_net $flag]
set read_inputs   {}
foreach {revision block} [list a0 $a0 a1 $a1] {
  set register [one_register $block {u_pix_ctrl/access_read_data\[2\]*}]
  set read_data($revision) [[$register findITerm D] getNet]
  lassign [cone [list $read_data($revision)]] read_cells($revision) read_nets($revision)
  set read_names($revision) [lmap net $read_nets($revision) { expr {$net eq $flag_net ? [continue] : [plain [$net getName]]} }]
  lappend read_inputs {*}$read_names($revision)
}
set read_inputs [lsort -unique $read_inputs]
foreach name $read_inputs {
  if {$name ni $read_names(a0) && $name ne $select_status} { fail "the A1 read cone adds the input $name" }
  if {$name ni $read_names(a1)} { fail "the A1 read cone lost the input $name" }
}
if {$flag_net ni $read_nets(a1)} { fail "the A1 read cone does not depend on the flag" }
foreach name [list $select_coef $select_status] {
  if {$name ni $read_inputs} { fail "the read cone does not depend on $name" }
}
set header "input \[[expr {[llength $read_inputs] - 1}]:0\] other, output data"
foreach revision {a0 a1} {
  set ports [dict create]
  foreach net $read_nets($revision) {
    if {$net eq $flag_net} { dict set ports $net flag; continue }
    dict set ports $net "other\[[lsearch -exact $read_inputs [plain [$net getName]]]\]"
  }
  write_cone $folder/read_${revision}_cone.v read_${revision}_cone \
    [expr {$revision eq "a1" ? "$header, input flag" : $header}] $ports [list data $read_data($revision)] $read_cells($revision)
  puts "Read cone $revision: [llength $read_cells($revision)] cells, [llength $read_nets($revision)] inputs"
}
puts $map "localparam int READ_INPUTS = [llength $read_inputs];"
puts $map "localparam int SELECT_COEF = [lsearch -exact $read_inputs $select_coef];"
puts $map "localparam int SELECT_STATUS = [lsearch -exact $read_inputs $select_status];"
close $map
