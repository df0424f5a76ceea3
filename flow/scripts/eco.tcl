# ECO stage on the routed database

set scripts [file dirname [info script]]
source $scripts/load.tcl
read_design $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports

# Routed parasitics at both corners
set spef [file rootname $::env(FLOW_INPUT)].spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
}
report_slack "Routed"

# Snapshot of cells and connections
# A net is routed again when any of its pins was added, removed, resized or
# moved, so the names, masters and places of the cells and the pins of the
# nets are kept from before the repair.
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_place $inst]
}
set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Fill as routed
# Fillers come out so that new and resized cells find room, and go back in
# afterwards where no new or moved cell lands. Fill placed anew would put
# decaps, which have M1 inside, next to pins whose vias were routed without
# them: the ECO of the first pass ended with 151 router markers, 64 of them M1
# spacing, that no iteration removed (runs/pass2.rst).
set fillers_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers_before [list [$inst getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Repair
remove_fillers
# The margins cover the difference between these parasitics and sign-off's
# extraction, where the first pass read 71 slew misses that this repair, without
# margins, saw as 6.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

# Legalize only what changed
# Cells that the repair left alone are locked, so detailed placement moves
# only new and resized cells and the finished routing around the rest holds.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_place $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Their wires are destroyed, and a whole global route then gives every net
# new guides. The incremental global route gave no guides to 83 of the nets
# that the repair had made, which the detailed router then left unrouted
# (runs/pass2.rst); opened before the repair, it fails on the resizer's edits
# (GRT-0703). Nets that keep their wires keep them through detailed routing.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place $inst]} {
    dict set changed_cells $name 1
  }
}

# Cells beside a changed cell
# A new or moved cell can take the room of a neighbour's routed pin access
# (DRT-1231 in the first pass), so the nets of cells within a micron of a
# changed cell in the same row are routed again too.
proc row_index {insts} {
  set rows [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set changed_insts {}
set other_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $changed_cells [$inst getName]]} {
    lappend changed_insts $inst
  } else {
    lappend other_insts $inst
  }
}
set changed_rows [row_index $changed_insts]
set neighbours [dict create]
foreach inst $other_insts {
  set box [$inst getBBox]
  if {![dict exists $changed_rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $changed_rows [$box yMin]] {
    lassign $entry x_min x_max
    if {[$box xMin] < $x_max + $reach && $x_min - $reach < [$box xMax]} {
      dict set neighbours [$inst getName] 1
      break
    }
  }
}

set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $neighbours [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "ECO: [dict size $changed_cells] cells new, resized or moved, [dict size $neighbours] beside them, $rerouted nets to route again"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 20 -congestion_report_file [file join $reports 5_3_eco_congestion.rpt]
set guideless 0
foreach net [signal_nets $block] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"
      && [llength [$net getGuides]] == 0} {
    incr guideless
  }
}
if {$guideless > 0} {
  error "$guideless nets to route have no guides"
}

# Fill
# The fill of the routed database returns wherever it overlaps no changed
# cell; the gaps left are closed with plain fillers, which have no M1 inside.
set db [ord::get_db]
set restored 0
foreach filler $fillers_before {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set overlaps 0
  if {[dict exists $changed_rows $y]} {
    foreach entry [dict get $changed_rows $y] {
      lassign $entry x_min_changed x_max_changed
      if {$x < $x_max_changed && $x_min_changed < $x_max} {
        set overlaps 1
        break
      }
    }
  }
  if {!$overlaps} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "ECO: [llength $fillers_before] fill cells before, $restored put back"

# filler_placement would ignore the fill put back and cover it, so the gaps
# are filled here, each with the threshold voltage of the cell to its left
# (else to its right).
proc cell_vt {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc fill_gaps {block} {
  set db [ord::get_db]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  }
  set created 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_min [$row_box xMin]
    set row_max [$row_box xMax]
    set y [$row_box yMin]
    set site_width [[$row getSite] getWidth]
    set cells {}
    if {[dict exists $by_row $y]} {
      foreach entry [lsort -integer -index 0 [dict get $by_row $y]] {
        lassign $entry x_min x_max
        if {$x_max > $row_min && $x_min < $row_max} {
          lappend cells $entry
        }
      }
    }
    lappend cells [list $row_max $row_max ""]
    set x $row_min
    set left_vt ""
    foreach entry $cells {
      lassign $entry x_min x_max master_name
      if {$x_min > $x} {
        set vt [expr {$left_vt ne "" ? $left_vt : [cell_vt $master_name]}]
        if {$vt eq ""} {
          set vt R
        }
        if {($x_min - $x) % $site_width} {
          error "gap of [expr {$x_min - $x}] dbu at ($x, $y) is not a whole number of sites"
        }
        while {$x < $x_min} {
          set sites [expr {($x_min - $x) / $site_width >= 2 ? 2 : 1}]
          set filler_name [expr {$sites == 2 ? "FILLER" : "FILLERxp5"}]_ASAP7_75t_$vt
          set inst [odb::dbInst_create $block [$db findMaster $filler_name] eco_fill_$created]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr created
          incr x [expr {$sites * $site_width}]
        }
      }
      if {$x_max > $x} {
        set x $x_max
      }
      if {$master_name ne ""} {
        set left_vt [cell_vt $master_name]
      }
    }
  }
  return $created
}
puts "ECO: [fill_gaps $block] fill cells added in gaps"
global_connect
check_placement -verbose

# Route
set_routing_layers -signal M2-M7 -clock M4-M7
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair never touched, next to a new or resized cell. That net's
# wires are destroyed too and the route is run again.
for {set attempt 1} {$rerouted > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc [file join $reports 5_3_eco_drc.rpt] \
      -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    puts "Router violations: [drt::detailed_route_num_drvs]"
    break
  }
  if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error $message
  }
  set separator [string last / $pin]
  set inst_name [string range $pin 0 [expr {$separator - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
  puts "Route again without the wires of [$net getName] ($pin)"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The database is kept for diagnosis before it is judged.
write_db [file rootname $::env(FLOW_OUTPUT)]_unchecked.odb
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}

# Parasitics
# As after routing, the database is written before extraction.
write_db $::env(FLOW_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
set spef [file rootname $::env(FLOW_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "After ECO"
source $scripts/report.tcl
