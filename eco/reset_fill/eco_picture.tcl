# Pictures of the reset_fill ECO: its cells and the nets that it made

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and nets of the change
# The stage names its cells reset_fill_*. Fill that it put back is left out.
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match reset_fill_* $name] && ![string match reset_fill_filler_* $name]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "no reset_fill cells in $::env(FLOW_INPUT)"
}
set synchronizer [$block findInst {u_core_rst_sync.hold$_DFF_P_}]

set nets {}
foreach net [$block getNets] {
  if {[string match reset_fill_* [$net getName]]} {
    lappend nets [$net getName]
  }
}

# Views
# The whole block shows the reset lines from the synchronizer to the edges.
# The zoom holds the new cells within 40 um of the core synchronizer, with
# 4 um around them.
proc box_of {insts} {
  global dbu
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
  }
  list [expr {max($x_min - 4, 0)}] [expr {max($y_min - 4, 0)}] [expr {$x_max + 4}] [expr {$y_max + 4}]
}

set near {}
set box [$synchronizer getBBox]
set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
foreach inst $cells {
  set box [$inst getBBox]
  set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $centre 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $centre 1])}]
  if {$gap <= 40 * $dbu} {
    lappend near $inst
  }
}
set zoom [box_of [concat $near [list $synchronizer]]]
set die_box [$block getDieArea]
set whole [list 0 0 [expr {[$die_box xMax] / double($dbu)}] [expr {[$die_box yMax] / double($dbu)}]]
puts [format "ECO picture: %d cells, %d nets, %d cells in the zoom, zoom %.1f %.1f %.1f %.1f um" \
  [llength $cells] [llength $nets] [llength $near] {*}$zoom]

set overview [file rootname $::env(ECO_IMAGE)]_block.png
set picture {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::highlight_inst [$synchronizer getName] 1
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
  }
  foreach name $nets {
    gui::highlight_net $name 4
  }
  save_image -area $zoom -width 1400 $::env(ECO_IMAGE)
  save_image -area $whole -width 1400 $overview
}
gui::show $picture false
