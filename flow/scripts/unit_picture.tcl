# Picture of a database with the cells of each unit, the clock tree and the
# hold buffers in their own colours

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Units and highlight groups
# The GUI has eight highlight groups. Group 6 (dark magenta) is left out
# because it hardly shows against the grey of the other cells, and groups 5
# and 7 go to the clock tree and the hold buffers, so that the recovery of
# release 1.1 shows. The five largest units by cells take the rest; the other
# units stay grey and are counted in the legend.
set units {
  0 green        "bus slice"         u_wbus_slice
  1 yellow       "shrink lanes"      u_shrink_array
  2 cyan         "expand lanes"      u_expand_array
  3 magenta      "rank-vector file"  u_rv_file
  4 red          "ring interface"    u_ring_if
}
set clock_group {5 dark_green "clock tree"}
set hold_group {7 blue "hold buffers"}

# Owner of every cell
source [file join [file dirname [info script]] owners.tcl]
find_owners $block owner registers
set macros {}
foreach inst [$block getInsts] {
  if {[info exists owner($inst)] && $owner($inst) eq "macro"} {
    lappend macros [$inst getName]
  }
}

# Clock tree and hold cells
# As in scripts/power_groups.tcl: hold cells by the names that the repairs
# give them, clock cells by a clock net on an input of a cell that is not a
# register (clock buffers, clock gates, the cfg_clk delay stages). Both are
# taken out of the units that the walk gave them.
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net 1
  }
}
set clock_members {}
set hold_members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(hold|scan_hold|eco_hold)} [$inst getName]]} {
    lappend hold_members [$inst getName]
    unset -nocomplain owner($inst)
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $clock_nets $net]} {
      lappend clock_members [$inst getName]
      unset -nocomplain owner($inst)
      break
    }
  }
}

# Legend and checks
# A unit whose registers are missing from the database stops the script,
# because its colour would then be absent without a trace.
set dbu [$block getDbUnitsPerMicron]
set legend {}
puts [format "%-5s %-12s %-18s %6s %7s %7s %7s" group colour unit named cells x_um y_um]
foreach {group colour label prefix} $units {
  if {![info exists registers($prefix)]} {
    error "no register of $prefix in $::env(FLOW_INPUT)"
  }
  set members($group) {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [array names owner] {
    if {$owner($inst) eq $prefix} {
      lappend members($group) [$inst getName]
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set cells [llength $members($group)]
  set sta_registers [llength [get_cells -quiet $prefix.*]]
  if {$sta_registers != $registers($prefix)} {
    error "$prefix has $registers($prefix) named cells in the database and $sta_registers in the netlist"
  }
  puts [format "%-5d %-12s %-18s %6d %7d %7.1f %7.1f" $group $colour $label \
    $registers($prefix) $cells [expr {$sum_x / $cells / $dbu}] [expr {$sum_y / $cells / $dbu}]]
  lappend legend $colour "$group  $label  $cells"
}
foreach group_entry [list $clock_group $hold_group] names [list $clock_members $hold_members] {
  lassign $group_entry group colour label
  set members($group) $names
  puts [format "%-5d %-12s %-18s %6s %7d" $group $colour $label - [llength $names]]
  lappend legend $colour "$group  $label  [llength $names]"
}
set special [dict create]
foreach name [concat $clock_members $hold_members] {
  dict set special $name 1
}
set coloured [dict create]
foreach {group colour label prefix} $units {
  dict set coloured $prefix 1
}
set grey 0
set unowned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $special [$inst getName]]} {
    continue
  }
  if {![info exists owner($inst)]} {
    incr unowned
    incr grey
  } elseif {![dict exists $coloured $owner($inst)]} {
    incr grey
  }
}
puts "Cells driven by no register (port buffers, ties): $unowned"
puts "Grey cells (other units, top-level registers, port buffers): $grey"
lappend legend gray "   other cells  $grey"
lappend legend gray "   SRAMs outlined  [llength $macros]"

# Drawing
# The legend stands in a margin east of the die, and the SRAMs are outlined
# by selecting them.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set margin 72.0
set picture {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach group [array names members] {
    foreach name $members($group) {
      gui::highlight_inst $name $group
    }
  }
  foreach name $macros {
    gui::selection_add_inst $name
  }
  set row 0
  foreach {colour text} $legend {
    add_label -position [list [expr {$die_x1 + 4}] [expr {$die_y1 - 8 - 12 * $row}]] \
      -anchor "left center" -color $colour -size 14 $text
    incr row
  }
  save_image -area [list 0 0 [expr {$die_x1 + $margin}] $die_y1] -width 1400 $::env(FLOW_IMAGE)
}
gui::show $picture false
