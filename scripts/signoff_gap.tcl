# Setup and hold slack of the flow's ECO-stage timing against the sign-off's,
# endpoint by endpoint
#
# Loads a routed database with the flow's extracted SPEF at both corners, reads
# the functional SDC after the parasitics (as flow/scripts/eco.tcl does), and
# looks up every endpoint of the sign-off's slack tables (timing/func/SS and FF,
# sta.tsv). Writes one line an endpoint and prints the largest gap.
#
#   GAP_DB      routed database (5_3_eco.odb)
#   GAP_SPEF    its extracted parasitics (5_3_eco.spef)
#   GAP_TIMING  the sign-off's timing/func folder
#   GAP_OUTPUT  table to write
#   GAP_SDC_FIRST  1 to read the SDC before the parasitics (the order before
#               release 1.1), 0 otherwise
# and FLOW_THREADS, FLOW_LIBS_SLOW, FLOW_LIBS_FAST, FLOW_PLATFORM, FLOW_SDC as
# flow/flow.mk sets them. It stops on a missing input, a slack line that it
# does not understand, or an endpoint that the database lacks.

foreach name {GAP_DB GAP_SPEF GAP_TIMING GAP_OUTPUT GAP_SDC_FIRST} {
  if {![info exists ::env($name)]} {
    error "signoff_gap.tcl: $name is not set"
  }
}
source [file join [file dirname [info script]] .. flow scripts load.tcl]
read_design $::env(GAP_DB)
set ::clock_tree_built 1
if {$::env(GAP_SDC_FIRST)} {
  read_constraints $::env(FLOW_SDC)
}
read_spef -corner slow $::env(GAP_SPEF)
read_spef -corner fast $::env(GAP_SPEF)
if {!$::env(GAP_SDC_FIRST)} {
  read_constraints $::env(FLOW_SDC)
}

set out [open $::env(GAP_OUTPUT) w]
puts $out "corner\tcheck\tendpoint\tsignoff_ps\tflow_ps\tgap_ps"
foreach corner {SS FF} sta_corner {slow fast} min_max {max min} {
  set file_name [file join $::env(GAP_TIMING) $corner sta.tsv]
  set channel [open $file_name]
  set worst_gap 0.0
  set worst_low 0.0
  set count 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      error "$file_name line $number not understood: $line"
    }
    lassign $fields - kind check - slack endpoint
    if {$kind ne $min_max} {
      continue
    }
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
      set object [get_ports -quiet $endpoint]
    }
    if {$object eq ""} {
      error "$file_name line $number: $endpoint is not in $::env(GAP_DB)"
    }
    set flow [get_property $object slack_$min_max]
    set signoff [expr {$slack * 1000.0}]
    set gap [expr {$signoff - $flow}]
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $corner $check $endpoint $signoff $flow $gap]
    incr count
    set worst_gap [expr {max($worst_gap, abs($gap))}]
    if {$signoff < 30.0} {
      set worst_low [expr {max($worst_low, abs($gap))}]
    }
  }
  close $channel
  if {$count == 0} {
    error "no $min_max slack in $file_name"
  }
  puts [format "%s %s: %d endpoints, largest gap %.3f ps, %.3f ps where the sign-off reads under 30 ps" \
    $corner $min_max $count $worst_gap $worst_low]
}
close $out
