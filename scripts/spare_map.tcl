# ==============================================================================
# spare_map.tcl        Spare cell map of revisions A0 and A1
# ==============================================================================

proc fail {message} {
  puts "SPARE MAP FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {$default ne ""} { return $default }
  fail "$name is not set"
}

proc load {file} {
  if {![file readable $file]} { fail "cannot read $file" }
  set db [odb::dbDatabase_create]
  if {[catch { odb::read_db $db $file } message]} { fail "$file is no OpenROAD database ($message)" }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} { fail "$file holds no design" }
  return [[$db getChip] getBlock]
}

set a0_file [setting SPARE_A0_DB]
set a1_file [setting SPARE_A1_DB -]
set output  [setting SPARE_OUT doc/spare_map.rst]
set a0      [load $a0_file]
set a1      [expr {$a1_file eq "-" ? "" : [load $a1_file]}]

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_tie {net} {
  if {$net eq "NULL"} { return 0 }
  set source [driver $net]
  return [expr {$source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

# Clock port a flop's clock comes from, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver $net]
    if {$source eq ""} break
    set next "NULL"
    foreach pin {A CLK} {
      set input [[$source getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
    }
    set net $next
  }
  return ""
}

# Pins of a spare that a revision has put to use: an input no longer on a tie
# cell, or an output with a load. A tie cell counts as used once its net
# reaches a cell outside the spares.
proc uses {inst} {
  set found {}
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![string match spare_* [[$load getInst] getName]]} {
          lappend found output [[$iterm getMTerm] getName] [[$iterm getNet] getName]
          break
        }
      }
    }
    return $found
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend found output $pin [$net getName]
      }
    } elseif {[$iterm isInputSignal] && $pin ne "CLK" && ![is_tie $net]} {
      lappend found input $pin [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Spare groups of A0
# ------------------------------------------------------------------------------

set kinds       {tie_lo inv nand nor mux tie_hi flop mux_extra}
set groups      [dict create]
set cell_area   0.0
set spare_count 0
foreach inst [$a0 getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area $a0 $master]}]
  }
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> site kind]} continue
  if {$kind ni $kinds} { fail "[$inst getName] is of no known spare kind" }
  dict set groups [scan $site %d] $kind $inst
  incr spare_count
}
if {![dict size $groups]} { fail "no spare cell in $a0_file" }

# The usual master of each kind is the most common one.
set masters [dict create]
dict for {site cells} $groups {
  dict for {kind inst} $cells { dict incr masters $kind,[[$inst getMaster] getName] }
}
set usual [dict create]
foreach kind $kinds {
  set best 0
  dict for {key count} $masters {
    lassign [split $key ,] name master
    if {$name eq $kind && $count > $best} { dict set usual $kind $master; set best $count }
  }
}

set rows [dict create]
set index 0
foreach row [lsort -integer -index 1 [lmap row [$a0 getRows] { list $row [lindex [$row getOrigin] 1] }]] {
  dict set rows [lindex $row 1] $index
  incr index
}

# ------------------------------------------------------------------------------
# A1 against A0
# ------------------------------------------------------------------------------

# A1 must hold every spare where A0 has it, as a metal-only revision does.
proc placement {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set used [dict create]
set a0_used 0
dict for {site cells} $groups {
  dict for {kind inst} $cells {
    if {[llength [uses $inst]]} { incr a0_used }
    if {$a1 eq ""} continue
    set twin [$a1 findInst [$inst getName]]
    if {$twin eq "NULL"} { fail "A1 has no [$inst getName]" }
    if {[placement $twin] ne [placement $inst]} {
      fail "[$inst getName] is [placement $inst] in A0 and [placement $twin] in A1"
    }
    set pins [uses $twin]
    if {[llength $pins]} { dict set used $site $kind $pins }
  }
}
if {$a1 ne ""} {
  set a1_count 0
  foreach inst [$a1 getInsts] {
    if {[string match spare_* [$inst getName]]} { incr a1_count }
  }
  if {$a1_count != $spare_count} { fail "A1 holds $a1_count spare cells, A0 $spare_count" }
}

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

# Names are shown without the escapes that the database keeps.
proc literal {text} {
  return "``[string map [list "\\" ""] $text]``"
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
  return [join $lines \n]
}

# A simple reStructuredText table under a title, columns as wide as their
# longest entry. Empty entries become a dash, which the first column needs.
proc table {title header lines} {
  set widths [lmap column $header { string length $column }]
  foreach line $lines {
    set i 0
    foreach entry $line {
      lset widths $i [expr {max([lindex $widths $i], [string length $entry])}]
      incr i
    }
  }
  set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
  set text [list ".. table:: $title" "" $rule]
  foreach line [concat [list $header] [list RULE] $lines] {
    if {$line eq "RULE"} { lappend text $rule; continue }
    set entries {}
    foreach entry $line width $widths {
      if {$entry eq ""} { set entry - }
      lappend entries [format "%-*s" $width $entry]
    }
    lappend text [string trimright "   [join $entries {  }]"]
  }
  lappend text $rule ""
  return [join $text \n]
}

proc heading {number title} {
  set line "$number $title"
  return "$line\n[string repeat = [string length $line]]\n"
}

set group_lines {}
set used_lines  {}
set counts      [dict create]
set flop_groups 0
set mux_groups  0
set spare_area  0.0
set used_area   0.0
foreach site [lsort -integer [dict keys $groups]] {
  set cells [dict get $groups $site]
  set xs {}
  set ys {}
  set rows_of {}
  set names {}
  foreach kind $kinds {
    if {![dict exists $cells $kind]} continue
    set inst   [dict get $cells $kind]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    lappend xs [microns $a0 [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns $a0 [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [lindex [$inst getLocation] 1]
    set row [expr {[dict exists $rows $y] ? [dict get $rows $y] : "off row"}]
    if {$row ni $rows_of} { lappend rows_of $row }
    lappend names [expr {$master eq [dict get $usual $kind] ? $kind : "$kind ($master)"}]
    dict lappend counts $kind [list $master [area $a0 [$inst getMaster]]]
    set spare_area [expr {$spare_area + [area $a0 [$inst getMaster]]}]
  }
  if {[dict exists $cells flop]} { incr flop_groups }
  if {[dict exists $cells mux_extra]} { incr mux_groups }

  set clock ""
  if {[dict exists $cells flop]} {
    set net [[[dict get $cells flop] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      set clock unconnected
    } else {
      set port [clock_port $net]
      set clock "[literal [$net getName]] ([expr {$port eq "" ? "no port" : $port}])"
    }
  }

  set line [list [format %03d $site] \
                 [format %.2f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
                 [format %.2f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
                 [join $rows_of ", "] [join $names ", "] $clock]
  if {$a1 ne ""} {
    set kinds_used {}
    if {[dict exists $used $site]} {
      dict for {kind pins} [dict get $used $site] {
        lappend kinds_used $kind
        set inst [dict get $cells $kind]
        set used_area [expr {$used_area + [area $a0 [$inst getMaster]]}]
        set outputs {}
        set inputs  {}
        foreach {direction pin net} $pins {
          if {$direction eq "output"} { lappend outputs "$pin [literal $net]" } else { lappend inputs "$pin [literal $net]" }
        }
        set inputs [lsort $inputs]
        lappend used_lines [list [format %03d $site] $kind [literal [[$inst getMaster] getName]] \
                              [join $outputs ", "] [join $inputs ", "]]
      }
    }
    lappend line [join $kinds_used ", "]
  }
  lappend group_lines $line
}

set header [list Site "x (um)" "y (um)" Row Cells "Flop clock (port)"]
if {$a1 ne ""} { lappend header "Used in A1" }

set kind_lines {}
foreach kind $kinds {
  if {![dict exists $counts $kind]} continue
  set entries [dict get $counts $kind]
  set area_sum [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]]
  set names [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  set line [list $kind [join [lmap name $names { literal $name }] ", "] [llength $entries] [format %.1f $area_sum]]
  if {$a1 ne ""} {
    set count 0
    dict for {site cells} $used { if {[dict exists $cells $kind]} { incr count } }
    lappend line $count [expr {[llength $entries] - $count}]
  }
  lappend kind_lines $line
}
set kind_header [list Kind Master Cells "Area (um2)"]
if {$a1 ne ""} { lappend kind_header "Used in A1" "Left" }

proc share {value total} {
  return [format "%.2f%%" [expr {100.0 * $value / $total}]]
}

set used_count [llength $used_lines]
set summary [list \
  [list "Spare groups" [dict size $groups]] \
  [list "Groups with a flop" $flop_groups] \
  [list "Groups with a second MUX2" $mux_groups] \
  [list "Spare cells" $spare_count] \
  [list "Cells in use in A0" $a0_used] \
  [list "Spare area (um2)" [format %.1f $spare_area]] \
  [list "Standard-cell area (um2)" [format %.1f $cell_area]] \
  [list "Spare share" [share $spare_area $cell_area]]]
if {$a1 ne ""} {
  lappend summary \
    [list "Cells used in A1" $used_count] \
    [list "Area used in A1 (um2)" [format %.1f $used_area]] \
    [list "Reserve left (um2)" [format %.1f [expr {$spare_area - $used_area}]]] \
    [list "Reserve share" [share [expr {$spare_area - $used_area}] $cell_area]]
}

# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

# Databases are named in the map relative to the working folder.
proc shown {file} {
  set folder [pwd]/
  return [expr {[string first $folder $file] == 0 ? [string range $file [string length $folder] end] : $file}]
}

set title "CDFE spare cell map"
set text [list \
  ".. [string repeat = 76]" \
  [format ".. %-20s %s" spare_map.rst "Spare cell map of revisions A0 and A1"] \
  ".. [string repeat = 76]" \
  ".. Generated by scripts/spare_map.tcl from [shown $a0_file] (A0)" \
  ".. [expr {$a1 eq "" ? "alone" : "and [shown $a1_file] (A1)"}]. Edit the script, not this file." \
  "" \
  [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""]

lappend text [heading 1 "Spare groups"]
lappend text [paragraph "Revision A0 holds [dict size $groups] spare groups. Each is listed in the\
next table with the centre of its cells in um, its placement row counted from 0 at the\
bottom of the core, its cells by kind and the clock of its spare flop. Section\
[expr {$a1 eq "" ? 2 : 3}] gives the master of each kind, and a cell of another master\
is shown with its master in parentheses."]
lappend text [table "Spare groups" $header $group_lines]

if {$a1 ne ""} {
  lappend text [heading 2 "Cells used by revision A1"]
  if {$used_count} {
    lappend text [paragraph "Revision A1 uses $used_count spare cells. A cell counts as used when one of\
its inputs is no longer on a tie cell or its output drives a load. The next table gives\
the net on its output and the nets on the inputs that left the tie cell."]
    lappend text [table "Cells used by A1" [list Site Kind Master "Output net" "Input nets"] $used_lines]
  } else {
    lappend text [paragraph "Revision A1 uses no spare cell."]
  }
}

lappend text [heading [expr {$a1 eq "" ? 2 : 3}] "Summary"]
lappend text [paragraph "The spare cells by kind are given in the next table."]
lappend text [table "Spare cells by kind" $kind_header $kind_lines]
lappend text [paragraph "The standard-cell area counts every core cell, spares, tie cells and\
antenna diodes included, and leaves out the macros and the fill and decap cells (LEF\
class CORE SPACER). The figures are given in the next table."]
lappend text [table "Spare figures" [list Figure Value] $summary]

file mkdir [file dirname $output]
set channel [open $output.part w]
puts -nonewline $channel [string trimright [join $text \n]]\n
close $channel
file rename -force $output.part $output

puts [format "SPARE MAP: %d groups, %d cells, %.1f um2 (%s of %.1f um2)%s, written to %s" \
  [dict size $groups] $spare_count $spare_area [share $spare_area $cell_area] $cell_area \
  [expr {$a1 eq "" ? "" : [format ", %d used in A1, %.1f um2 (%s) left" $used_count \
     [expr {$spare_area - $used_area}] [share [expr {$spare_area - $used_area}] $cell_area]]}] $output]
