# ==============================================================================
# views.tcl            Hand-off views of the final database
# ==============================================================================

set step    $::env(VIEWS_STEP)
set output  $::env(VIEWS_OUTPUT)
set views   $::env(VIEWS_DIR)

proc physical_only {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Timing sessions read the hand-off netlist and parasitics, as chip integration
# will. The database's own names escape the slash in some names and not in
# others, so a SPEF read against it loses the clock buffers' nets.
if {$step in {timing constraints}} {
  set corners $::env(VIEWS_CORNERS)

  # Libraries
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }

  # Netlist and link
  read_verilog $views/cdfe.v
  link_design cdfe

  foreach inst [[ord::get_db_block] getInsts] {
    set used([[$inst getMaster] getName]) [$inst getMaster]
  }
  foreach name [lsort [array names used]] {
    if {![physical_only $used($name)] && [sta::find_liberty_cell $name] eq "NULL"} {
      error "$name has no Liberty view at [join $corners {, }]"
    }
  }
} else {
  read_db $::env(VIEWS_DB)
}

# A name that the reader can't match leaves its net bare, with only a warning,
# so every driver that reaches a load must be annotated.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::views/cdfe_$corner.spef
  }

  # Drivers without a load
  set unloaded 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} { incr unloaded }
    }
  }
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} { incr unloaded }
  }

  # Annotation
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  regexp {Found (\d+) unannotated drivers} $annotation -> bare
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  if {$bare > $unloaded || $partial > 0} {
    error "$bare drivers have no parasitics and $partial only some, where $unloaded drive no load"
  }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The bloated obstructions end at the last database shape, short of the east
# edge, while the GDS fill reaches the outline. Each is widened to the whole
# outline, so that no chip wire is drawn over the fill.
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  set channel [open $output]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} { error "no SIZE in $output" }
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0 || [string first "\n  OBS\n" $text [expr {$start + 1}]] >= 0} {
    error "$output holds no single OBS section"
  }
  set obstructions [string range $text $start $end]
  set count [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obstructions "RECT  0 0 $width $height ;" obstructions]
  if {!$count} { error "no obstruction in $output" }
  set channel [open $output w]
  puts -nonewline $channel [string replace $text $start $end $obstructions]
  close $channel
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Fill and decap cells carry no signal and stay out of the netlist.
if {$step eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[physical_only $master]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $output
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$step eq "parasitics"} {
  # Routed nets
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
  }
  if {$wired == 0} { error "$::env(VIEWS_DB) has no routed signal net to extract" }

  # Extraction
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  adjust_rc -cc_factor $::env(VIEWS_RC) -gndc_factor $::env(VIEWS_RC)
  write_spef $output.raw

  # The design is flat, and its names keep the slashes of the RTL hierarchy.
  # The divider is declared as a bar, so that a reader takes each name whole,
  # as the netlist does.
  set raw [open $output.raw]
  set spef [open $output w]
  while {[gets $raw line] >= 0} {
    if {$line eq "*DIVIDER /"} { set line "*DIVIDER |" }
    puts $spef $line
    if {[string match {\*DIVIDER *} $line]} break
  }
  fcopy $raw $spef
  close $raw
  close $spef
  file delete $output.raw
}

# ------------------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------------------

# The session runs in the project root, where the mode's SDC finds its parts.
# Port budgets then count from the mean clock arrival of the built tree at
# every corner loaded.
proc read_mode {mode} {
  set ::clock_tree_built 1
  uplevel #0 [list source constraints/cdfe_$mode.sdc]
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

if {$step eq "constraints"} {
  read_parasitics
  read_mode $::env(VIEWS_MODE)
  write_sdc -no_timestamp -digits 4 $output
}

# ------------------------------------------------------------------------------
# Timing model of a corner
# ------------------------------------------------------------------------------

# write_timing_model would count the clock port's driver into every arc, so the
# mode's port drivers are left out here. A session holds one corner, because
# with several the fast model gets the slow corner's clock-to-output.
# The parasitics are read after the SDC, because the timer keeps each net's
# reduced model from its first arrival, with the port loads that the model
# writer then takes away.
if {$step eq "timing"} {
  if {[llength $corners] != 1} { error "a timing model needs exactly one corner, not $corners" }
  proc set_driving_cell {args} {}
  read_mode func
  read_parasitics
  write_timing_model -library_name cdfe_$corners -cell_name cdfe $output
}
