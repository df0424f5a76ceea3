# Lookups, cell insertion and fill handling of the ECO stages
# Copied from eco/base_frame/eco_stage.tcl, which stays as release 1.2 ran it.

# Lookups by name
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no cell driver"
  }
  return [$driver getInst]
}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc is_fill {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Input nets of a cell, by pin name
proc input_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Output net of a cell, or "" when it has none
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# New cells and nets
# Every new cell is listed with the spot it should go to, and every net that
# gains or loses a pin is listed for routing.
proc add_cell {name master_name x y} {
  global new_cells targets
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  lappend new_cells $inst
  dict set targets $inst [list $x $y]
  return $inst
}

proc new_net {prefix} {
  global net_count
  incr net_count
  return [odb::dbNet_create [ord::get_db_block] ${prefix}_$net_count]
}

proc attach {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# Placement in fill
# Each new cell goes into the nearest fill run that holds it with a site to
# spare on both sides. The flavour of each fill cell taken out is kept, so
# that the gaps get the same flavour back. Runs inside a placement region
# (the bus column) are skipped, because detailed placement moves a cell that
# is not in the region's group out of it.
proc index_rows {} {
  global row_cells
  set row_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $row_cells {
    dict set row_cells $y [lsort -integer -index 0 $cells]
  }
}

proc fill_runs {y} {
  global row_cells
  set runs {}
  set run {}
  if {![dict exists $row_cells $y]} {
    return {}
  }
  foreach cell [dict get $row_cells $y] {
    lassign $cell x_min x_max inst
    if {![is_fill [$inst getMaster]]} {
      if {$run ne ""} {
        lappend runs $run
      }
      set run {}
    } elseif {$run ne "" && [lindex $run 1] == $x_min} {
      lset run 1 $x_max
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {$run ne ""} {
        lappend runs $run
      }
      set run [list $x_min $x_max [list $inst]]
    }
  }
  if {$run ne ""} {
    lappend runs $run
  }
  return $runs
}

proc place_in_fill {inst x y} {
  global site_width row_height row_cells removed_fill fill_log
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y - $y) > 10 * $row_height} {
      continue
    }
    foreach run [fill_runs $row_y] {
      lassign $run run_min run_max
      set low [expr {$run_min + $site_width}]
      set high [expr {$run_max - $site_width - $width}]
      if {$high < $low} {
        continue
      }
      set cell_x [expr {min(max($x - $width / 2, $low), $high)}]
      set cell_x [expr {$low + (($cell_x - $low) / $site_width) * $site_width}]
      set inside 0
      foreach box $regions {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$cell_x < $box_x_max && $cell_x + $width > $box_x_min && $row_y < $box_y_max && $row_y + $row_height > $box_y_min} {
          set inside 1
        }
      }
      if {$inside} {
        continue
      }
      set gap [expr {abs($cell_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $cell_x $row_y [$row getOrient] $run]
      }
    }
  }
  if {$best eq ""} {
    error "no fill gap for [$inst getName] near ($x, $y)"
  }
  lassign $best gap cell_x row_y orient run
  set kept {}
  foreach cell [dict get $row_cells $row_y] {
    lassign $cell x_min x_max other
    if {[lsearch -exact [lindex $run 2] $other] >= 0 && $x_max > $cell_x && $x_min < $cell_x + $width} {
      lappend removed_fill [list [$other getName] [[$other getMaster] getName] $x_min $x_max $row_y]
      lappend fill_log [list [$other getName] [[$other getMaster] getName] $x_min $row_y]
      odb::dbInst_destroy $other
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $cell_x [expr {$cell_x + $width}] $inst]
  dict set row_cells $row_y [lsort -integer -index 0 $kept]
}

# Legality
# Cells that were there before are locked, so detailed placement can move only
# the new cells, and checks that they already sit on legal sites.
proc check_legal {} {
  global new_cells
  set new [dict create]
  foreach inst $new_cells {
    dict set new $inst [$inst getLocation]
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {inst location} $new {
    if {[$inst getLocation] ne $location} {
      puts "ECO: detailed placement moved [$inst getName] from $location to [$inst getLocation]"
    }
  }
}

# Fill the gaps
# Each site left free gets plain fillers of the flavour of the fill that was
# there. Plain fillers carry no M1, so they crowd no routed pin.
proc refill {prefix} {
  global removed_fill added_fill row_cells site_width
  set block [ord::get_db_block]
  index_rows
  foreach record $removed_fill {
    lassign $record name master x_min x_max y
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
    set row ""
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == $y} {
        set row $candidate
      }
    }
    set cursor $x_min
    foreach cell [concat [dict get $row_cells $y] [list [list $x_max $x_max {}]]] {
      lassign $cell cell_min cell_max
      if {$cell_max <= $cursor} {
        continue
      }
      set gap_end [expr {min($cell_min, $x_max)}]
      while {$cursor < $gap_end} {
        set sites [expr {($gap_end - $cursor) / $site_width >= 2 ? 2 : 1}]
        set filler_name [expr {$sites == 2 ? "FILLER" : "FILLERxp5"}]_ASAP7_75t_$flavour
        set filler [odb::dbInst_create $block [[ord::get_db] findMaster $filler_name] ${prefix}_[llength $added_fill]]
        $filler setOrient [$row getOrient]
        $filler setLocation $cursor $y
        $filler setPlacementStatus PLACED
        lappend added_fill [list [$filler getName] $filler_name $cursor $y]
        incr cursor [expr {$sites * $site_width}]
      }
      set cursor [expr {max($cursor, $cell_max)}]
      if {$cursor >= $x_max} {
        break
      }
    }
  }
  set removed_fill {}
}
