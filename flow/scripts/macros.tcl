# SRAM columns
# Four columns of abutted SRAMs stand on the core's bottom edge. The outer
# columns are flush with the west and east edges. The shrink lanes sit in the
# channel between the two west columns and the expand lanes in the one between
# the two east columns, so each column faces its channel with its pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc find_macro {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM under $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

# Lane channel width, from the lanes' cell area at about half density plus
# room for the hold buffers that the SRAM inputs need
set channel 30.0
set sram_width [expr {double([[[find_macro u_bank_a0] getMaster] getWidth]) / $dbu}]

set west_outer $core_left
set west_inner [expr {$core_left + $sram_width + $channel}]
set east_outer [expr {$core_right - $sram_width}]
set east_inner [expr {$east_outer - $channel - $sram_width}]

# Stacked SRAMs stand two rows apart. Abutted, the lowest read-data pin of the
# upper one lay against the obstruction of the lower one, and detailed routing
# left an M4 spacing marker at each such pin (runs/pass1.rst).
set stack_gap 0.54

# Pins of a fakeram are on its west side, so MY turns them east.
set columns [list \
  $west_outer MY {u_bank_a0 u_bank_a1 u_bank_a2} \
  $west_inner R0 {u_bank_a3 u_act_buf} \
  $east_inner MY {u_bank_b3 u_base_buf} \
  $east_outer R0 {u_bank_b0 u_bank_b1 u_bank_b2}]

foreach {x orientation names} $columns {
  set y $core_bottom
  foreach name $names {
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $stack_gap}]
  }
}

# Legality
# Every SRAM must lie inside the core, on the manufacturing grid and clear of
# every other SRAM.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros $inst
  }
}
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "SRAM [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}
