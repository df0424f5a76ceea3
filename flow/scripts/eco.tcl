# ECO stage on the routed database

set scripts [file dirname [info script]]
source $scripts/load.tcl
read_design $::env(FLOW_INPUT)
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports

# Routed parasitics at both corners, then the constraints
# The port budgets count from the mean clock arrival at the port registers,
# which the SDC computes when it is read, so it is read on the extracted
# parasitics. Read before them, it took the mean from the placement estimate,
# and release 1.0's port paths then read up to 2.5 ps apart from the
# sign-off's (runs/recovery.rst, "Power recovery").
set spef [file rootname $::env(FLOW_INPUT)].spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints $::env(FLOW_SDC)

# Pins over their slew limit at either corner. The fast corner counts too,
# because its pin capacitances are the larger: in the third pass a BUFx10
# with 56 loads reached 321 ps at FF and stayed under the limit at SS.
proc slew_violators {} {
  set pins {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)\s*$} $line -> pin]} {
        lappend pins $pin
      } elseif {[string match *VIOLATED* $line]} {
        error "slew report line not understood: $line"
      }
    }
  }
  return [lsort -unique $pins]
}

# Share of SLVT among logic cells, counted as the sign-off script does
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc report_slack {label} {
  lassign [slvt_count] slvt cells
  puts [format "%s: setup %.1f ps at SS (TNS %.1f ps), hold %.1f ps at FF, %d pins over max slew, SLVT %.2f%%" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max] \
    [sta::worst_slack -min -corner fast] [llength [slew_violators]] [expr {100.0 * $slvt / $cells}]]
}
report_slack "Routed"

# Threshold-voltage swaps (routing kept)
# In the kit's LEFs the L, R and SL flavours of a cell differ only in the
# implant layer, with the same size and pin shapes, so a swap keeps every wire
# and via as routed. Nothing in this step moves a cell or touches a wire.
proc vt_variant {master_name step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $vt] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$base[lindex {R L SL} $index]] 0]
}

proc cell_slack {inst min_max} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A swap invalidates the paths found before it, so the cells of all of them
# are collected first.
proc path_cells {path_ends skip_last} {
  set cells [dict create]
  foreach path_end $path_ends {
    set path_cells {}
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [lsearch -exact $path_cells $inst] < 0} {
        lappend path_cells $inst
      }
    }
    if {$skip_last} {
      set path_cells [lrange $path_cells 0 end-1]
    }
    foreach inst $path_cells {
      dict set cells [get_full_name $inst] $inst
    }
  }
  return [lmap name [lsort [dict keys $cells]] {dict get $cells $name}]
}

# Clock tree cells keep their flavour.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}

# SL swaps stop at this share, well under the specification's 28%.
set slvt_limit 20.0
lassign [slvt_count] slvt_cells logic_cells
set swaps {}

# Try a flavour one step faster (1) or slower (-1). The swap is undone when
# the other check through the cell falls below its guard (ps).
proc try_swap {inst step guard_check guard} {
  global clock_cells slvt_cells logic_cells slvt_limit swaps
  set db_inst [sta::sta_to_db_inst $inst]
  if {[dict exists $clock_cells [$db_inst getName]]} {
    return 0
  }
  set master [get_property $inst ref_name]
  set variant [vt_variant $master $step]
  if {$variant eq ""} {
    return 0
  }
  set to_slvt [string match *_SL [get_property $variant name]]
  set from_slvt [string match *_SL $master]
  if {$to_slvt && 100.0 * ($slvt_cells + 1) / $logic_cells > $slvt_limit} {
    return 0
  }
  replace_cell $inst $variant
  if {[cell_slack $inst $guard_check] < $guard} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    return 0
  }
  incr slvt_cells [expr {$to_slvt - $from_slvt}]
  lappend swaps [list [get_full_name $inst] $master [get_property $variant name]]
  return 1
}

# Routing before the swaps
set def_before [file join $reports 5_3_eco_before.def]
write_def $def_before

# Power recovery: slower flavours on paths with slack
# Every logic cell in SL or L whose worst setup slack at SS is at least the
# margin goes one flavour slower (SL to L, L to R), in batches from the most
# slack down, and a cell whose worst setup slack then falls under the margin,
# or whose worst hold slack falls under both its own before the batch and
# 10 ps, is set back. Each swap is judged on the routed and extracted
# parasitics. On release 1.0's ECO database, timed as this stage times it,
# every one of the sign-off's 23,946 setup endpoints at SS read within
# 0.03 ps of the sign-off, and every hold endpoint at FF under 30 ps within
# 0.07 ps; with the SDC read before the parasitics the gap was 2.5 ps
# (scripts/signoff_gap.tcl, runs/recovery.rst, "Power recovery"). The margin
# of 10 ps is kept for what the swaps move afterwards: the SDC is read again
# below, and the mean clock arrival of the port budgets moves with the
# flops' clock pins. The clock tree keeps its flavours, and so do cells
# without a finite setup slack: the scan enable tree is constant in this
# mode, and a swap there left OpenSTA's constant propagation stale (a scan
# input read -786 ps until the next full update). Slower flavours lower the
# SLVT share, and the slew swaps below take back any driver that goes over
# its limit.
set power_margin 10.0
set power_hold_guard 10.0
proc power_candidates {low} {
  global clock_cells power_margin
  set candidates {}
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[dict exists $clock_cells [$db_inst getName]] || [[$db_inst getMaster] getType] ne "CORE"} {
      continue
    }
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master]} {
      continue
    }
    set slack [cell_slack $inst max]
    if {$slack >= $low && $slack >= $power_margin && $slack < 1e5} {
      lappend candidates [list $inst $master [vt_variant $master -1]]
    }
  }
  return $candidates
}
set power_swaps 0
foreach low [list 400 300 200 150 100 75 50 30 20 $power_margin] {
  set batch {}
  foreach candidate [power_candidates $low] {
    lassign $candidate inst master variant
    if {$variant ne ""} {
      lappend batch [list $inst $master $variant [cell_slack $inst min]]
    }
  }
  foreach entry $batch {
    replace_cell [lindex $entry 0] [lindex $entry 2]
  }
  set kept 0
  foreach entry $batch {
    lassign $entry inst master variant hold_before
    if {[cell_slack $inst max] < $power_margin
        || [cell_slack $inst min] < min($hold_before, $power_hold_guard)} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      incr kept
      if {[string match *_SL $master]} {
        incr slvt_cells -1
      }
      lappend swaps [list [get_full_name $inst] $master [get_property $variant name]]
    }
  }
  incr power_swaps $kept
  puts "Power swaps, slack from $low ps: $kept of [llength $batch] cells kept"
}
puts "Power swaps: $power_swaps cells one flavour slower"
# A slower flop loads its clock leaf differently, so the mean clock arrival
# at the port registers moves (5 ps on release 1.0's database), and the SDC
# is read again for port budgets that count from the new mean. The setup
# swaps below then mend any path that this leaves under 2 ps.
read_constraints $::env(FLOW_SDC)
report_slack "After power swaps"

# Setup at SS: faster flavours on the failing paths, where hold keeps 12 ps
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 2]
  set count 0
  foreach inst [path_cells $ends 0] {
    if {[cell_slack $inst min] >= 12} {
      incr count [try_swap $inst 1 min 3]
    }
  }
  puts "Setup swaps, round $round: $count cells on [llength $ends] paths"
  if {$count == 0} {
    break
  }
}

# Hold at FF: slower flavours on the data path, where setup keeps 5 ps
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 1]
  set count 0
  foreach inst [path_cells $ends 1] {
    incr count [try_swap $inst -1 max 5]
  }
  puts "Hold swaps, round $round: $count cells on [llength $ends] paths"
  if {$count == 0} {
    break
  }
}

# Slew: faster flavours on the drivers of nets over the limit
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  foreach pin_name [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  set count 0
  foreach name [lsort [dict keys $drivers]] {
    set inst [dict get $drivers $name]
    if {[cell_slack $inst min] >= 12} {
      incr count [try_swap $inst 1 min 3]
    }
  }
  puts "Slew swaps, round $round: $count drivers"
  if {$count == 0} {
    break
  }
}

set swap_file [open [file join $reports 5_3_eco_swaps.rpt] w]
foreach swap $swaps {
  puts $swap_file [join $swap]
}
close $swap_file
puts "ECO: [llength $swaps] threshold-voltage swaps"

# Routing after the swaps
# The nets and special nets of the DEF must be exactly as routed.
proc routing_sections {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set start [string first "\nSPECIALNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "no routing sections in $file_name"
  }
  return [string range $text $start $end]
}
set def_after [file join $reports 5_3_eco_swapped.def]
write_def $def_after
if {[routing_sections $def_before] ne [routing_sections $def_after]} {
  error "routing changed in the threshold-voltage swaps"
}
puts "ECO: routing of every net unchanged by the swaps"
file delete $def_before $def_after
report_slack "After swaps"

# Buffering (touched nets routed again)
# Only what the swaps leave: hold that no slower flavour cures and slew on long
# or heavily loaded wires. Cells are not resized, because a wider cell would
# push its neighbours. New buffers go into fill gaps with a spare site on each
# side, so no placed cell moves and no routed pin loses room.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
    -endpoint_path_count 1 -slack_max 0] {
  lappend hold_pins [get_full_name [[$path_end path] pin]]
}
set slew_pins [slew_violators]
set repairs [expr {[llength $hold_pins] + [llength $slew_pins]}]
if {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY)} {
  puts "ECO: swaps only, $repairs endpoints and pins left to size or buffer"
  set repairs 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_fill {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

# Cells of each row as {x_min x_max inst}, kept up to date by the placement
# below
proc index_rows {} {
  global row_cells
  set row_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $row_cells {
    dict set row_cells $y [lsort -integer -index 0 $cells]
  }
}

# Fill runs of a row as {x_min x_max fill_insts}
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

# Place a new cell in the nearest fill run that holds it with a site to spare
# on both sides. The fill under it is removed, and the gaps that this leaves
# are closed with plain fillers afterwards.
proc place_in_fill {inst x y} {
  global block site_width row_height row_cells
  set width [[$inst getMaster] getWidth]
  set best ""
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
      set distance [expr {abs($cell_x - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cell_x $row_y [$row getOrient] $run]
      }
    }
  }
  if {$best eq ""} {
    error "no fill gap for [$inst getName] near ($x, $y)"
  }
  lassign $best distance cell_x row_y orient run
  set kept {}
  foreach cell [dict get $row_cells $row_y] {
    lassign $cell x_min x_max other
    if {[lsearch -exact [lindex $run 2] $other] >= 0 && $x_max > $cell_x && $x_min < $cell_x + $width} {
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

proc pin_location {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
}

# The cell that the last insert_buffer made
proc new_cell {} {
  global cells_before
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      dict set cells_before [$inst getName] 1
      return $inst
    }
  }
  error "insert_buffer made no cell"
}

if {$repairs > 0} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  set new_cells {}

  # Hold: one buffer in front of the failing input, where setup allows
  foreach pin_name $hold_pins {
    if {[get_property [get_pins $pin_name] slack_max] < 50} {
      puts "ECO: hold at $pin_name left, setup too close"
      continue
    }
    lassign [pin_location $pin_name] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name eco_hold -net_name eco_hold_net
    lappend new_cells [list [new_cell] $x $y]
  }

  # Slew: one buffer driving the loads over the limit, at their centre
  set loads_by_net [dict create]
  foreach pin_name $slew_pins {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend loads_by_net [get_full_name [get_nets -of_objects $pin]] $pin_name
  }
  # Buffering a net destroys its wires, so a net with more pins than this
  # keeps its slew miss rather than being routed again whole.
  set max_net_pins 16
  dict for {net_name load_names} $loads_by_net {
    set net_pins [llength [get_pins -of_objects [get_nets $net_name]]]
    if {$net_pins > $max_net_pins} {
      puts "ECO: slew on $net_name left, [llength $load_names] of its $net_pins pins over the limit"
      continue
    }
    set x 0
    set y 0
    foreach pin_name $load_names {
      lassign [pin_location $pin_name] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $load_names]}]
    set y [expr {$y / [llength $load_names]}]
    # A single far load gets its buffer half way along the wire.
    if {[llength $load_names] == 1} {
      set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
      lassign [pin_location [get_full_name $driver]] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $load_names] \
        -buffer_name eco_slew -net_name eco_slew_net
    } else {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] \
        -load_pins [get_pins $load_names] -buffer_name eco_slew -net_name eco_slew_net
    }
    lappend new_cells [list [new_cell] $x $y]
  }

  index_rows
  foreach entry $new_cells {
    lassign $entry inst x y
    place_in_fill $inst $x $y
  }
  puts "ECO: [llength $new_cells] buffers placed in fill gaps"

  # Legalize only what changed
  # Cells that were there before are locked, so detailed placement can move
  # only the new buffers, and checks that they already sit on legal sites.
  set new_insts [lmap entry $new_cells {lindex $entry 0}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach entry $new_cells {
    set inst [lindex $entry 0]
    puts "ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }

  # Fill the gaps beside the new buffers
  # Plain fillers carry no M1, so they crowd no routed pin.
  index_rows
  set created 0
  foreach inst $new_insts {
    set y [[$inst getBBox] yMin]
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] != $y} {
        continue
      }
      set row_min [[$row getBBox] xMin]
      set row_max [[$row getBBox] xMax]
      set x $row_min
      foreach cell [concat [dict get $row_cells $y] [list [list $row_max $row_max {}]]] {
        lassign $cell x_min x_max
        if {$x_max < $row_min || $x_min > $row_max} {
          continue
        }
        while {$x < $x_min} {
          set sites [expr {($x_min - $x) / $site_width >= 2 ? 2 : 1}]
          set filler_name [expr {$sites == 2 ? "FILLER" : "FILLERxp5"}]_ASAP7_75t_$vt
          set filler [odb::dbInst_create $block [$db findMaster $filler_name] eco_fill_$created]
          $filler setOrient [$row getOrient]
          $filler setLocation $x $y
          $filler setPlacementStatus PLACED
          incr created
          incr x [expr {$sites * $site_width}]
        }
        set x [expr {max($x, $x_max)}]
      }
    }
  }
  puts "ECO: $created fill cells added beside the new buffers"
  global_connect
  check_placement -verbose

  # Nets to route again
  # Only the nets of the new cells lose their wires. The routed database has
  # wires that end on a long M2 pin between its access points (the scan
  # enable of u_fill_engine.bank_wdata[49]), and the router stops on such a
  # pin (DRT-1231) when a window ends there. Opening many nets across the
  # block makes it revisit them, so the count is held small.
  set rerouted {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $rerouted [$net getName]] >= 0} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted [$net getName]
    }
  }
  puts "ECO: [llength $rerouted] nets to route again: [lsort $rerouted]"
  if {[llength $rerouted] > 50} {
    error "[llength $rerouted] nets to route again, more than an ECO should open"
  }

  # A whole global route gives every net guides; nets that keep their wires
  # keep them through detailed routing.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -congestion_iterations 20 -congestion_report_file [file join $reports 5_3_eco_congestion.rpt]
  foreach name $rerouted {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "net $name has no guides"
    }
  }

  # Route
  detailed_route -output_drc [file join $reports 5_3_eco_drc.rpt] \
    -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "Router violations: $violations"
  # The database is kept for diagnosis before it is judged.
  write_db [file rootname $::env(FLOW_OUTPUT)]_unchecked.odb
  if {![design_is_routed -verbose]} {
    error "nets left unrouted"
  }
} else {
  puts "Router violations: 0 (no net routed again)"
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
