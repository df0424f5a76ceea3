# Placement stage: global placement, port buffers, repair and legalization

set scripts [file dirname [info script]]
source $scripts/load.tcl
read_design $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
check_constraints
source $scripts/wbus_column.tcl

# Global placement
# The cells fill about a third of the room between the SRAM columns, so the
# target density is kept near the lanes' own and the placer is left to
# spread what the routing estimate asks for.
# FLOW_PLACE_TIMING=0 (CI only, flow/flow.mk) leaves out the two timing-driven
# steps, -timing_driven here and the setup repair below.
set timing_driven [expr {$::env(FLOW_PLACE_TIMING) ne "0"}]
set placement_options {-routability_driven -density 0.55 -pad_left 1 -pad_right 1}
if {$timing_driven} {
  set placement_options [linsert $placement_options 0 -timing_driven]
}
global_placement {*}$placement_options
write_db [file rootname $::env(FLOW_OUTPUT)]_global.odb

# Port buffers
# buffer_ports leaves out scan_en, which the functional mode holds, so it
# gets its buffer by hand.
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_port_buffer

# Tie cells
# Synthesis gives each constant one tie cell, which then drove the buffers of
# up to 35 constant outputs across the block and broke the slew limit on all of
# them (runs/pass1.rst). Each load gets a tie cell of its own beside it.
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 0.5 $tie_library/$tie_cell/$tie_port
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Electrical and setup repair
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
if {$timing_driven} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Checks
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source $scripts/report.tcl
write_db $::env(FLOW_OUTPUT)
