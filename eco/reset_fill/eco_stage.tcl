# Functional ECO reset_fill on release 1.2's routed database

set start_time [clock seconds]
set eco_dir [file dirname [info script]]
set scripts [file join $eco_dir .. .. flow scripts]
source $scripts/load.tcl
source $eco_dir/eco_procs.tcl

set output_root [file rootname $::env(FLOW_OUTPUT)]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports
set state_file ${output_root}_state.tcl

# Steps
# The edit and its global route end in 5_5_reset_fill_1_grt.odb and the
# detailed route in 5_5_reset_fill_2_drt.odb. ECO_FROM=route or
# ECO_FROM=report starts again from the database before that step, with the
# lists that the edit wrote to 5_5_reset_fill_state.tcl.
set first_step [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "edit"}]
if {$first_step ni {edit route report}} {
  error "ECO_FROM is edit, route or report, not $first_step"
}

proc design_slack {} {
  list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]
}

proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc set_mode {mode} {
  if {$mode eq "func"} {
    read_constraints $::env(FLOW_SDC)
  } else {
    unset_case_analysis [get_ports scan_en]
    read_constraints $::env(FLOW_SHIFT_SDC)
  }
}

proc save_state {args} {
  set channel [open $::state_file a]
  foreach name $args {
    puts $channel [list set ::$name [set ::$name]]
  }
  close $channel
}

proc set_routing {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.15
}

if {$first_step eq "edit"} {
  file delete $state_file
  read_design $::env(FLOW_INPUT)
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  read_parasitics [file rootname $::env(FLOW_INPUT)].spef
  read_constraints $::env(FLOW_SDC)
  set release_slack [design_slack]
  puts [format "Release: setup %.1f ps at SS, hold %.1f ps at FF" {*}$release_slack]
  save_state release_slack

  set start_places [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster]]} {
      dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }

  # The global router watches every edit from here on, so that only the nets
  # whose pins change are routed again.
  set_routing
  global_route -start_incremental

  set new_cells {}
  set targets [dict create]
  set touched_nets [dict create]
  set net_count 0
  set decisions {}

  # Nets behind a flop's output through buffers and inverters, with the
  # polarity of each: 0 for the flop's QN, 1 for its inverse
  proc output_tree {flop} {
    set polarity [dict create]
    set queue [list [pin_net $flop QN]]
    dict set polarity [lindex $queue 0] 0
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $polarity $out]} {
          dict set polarity $out [expr {[string match INV* $master] ^ [dict get $polarity $net]}]
          lappend queue $out
        }
      }
    }
    return $polarity
  }

  # Registers and macros that a net reaches through logic, by the unit their
  # name begins with. Scan inputs do not count.
  proc cone_units {net} {
    set seen [dict create]
    set units [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {[llength [$net getBTerms]] > 0} {
        dict set units port 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] in {SI SE}} {
          continue
        } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
          dict set units [lindex [split [$inst getName] .] 0] 1
        } elseif {[output_of $inst] ne ""} {
          lappend queue [output_of $inst]
        }
      }
    }
    return [dict keys $units]
  }

  # Resets
  # QN of the second synchronizer stage is the reset itself (polarity 0).
  set reset_flops [dict create \
    core [find_cell {u_core_rst_sync.hold$_DFF_P_}] \
    cfg [find_cell {u_cfg_rst_sync.hold$_DFF_P_}]]
  set reset_trees [dict create]
  dict for {domain flop} $reset_flops {
    dict set reset_trees $domain [output_tree $flop]
    puts "ECO: $domain reset tree of [dict size [dict get $reset_trees $domain]] nets from [$flop getName]"
  }

  # Net of a tree and polarity with a pin nearest to a spot
  proc nearest_net {tree polarity spot} {
    set best ""
    dict for {net net_polarity} $tree {
      if {$net_polarity != $polarity} {
        continue
      }
      foreach iterm [$net getITerms] {
        set gap [distance $spot [cell_centre [$iterm getInst]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $net]
        }
      }
    }
    return [lindex $best 1]
  }

  # Port gates
  # Each valid and ready gets an AND2 in front of its port buffer, which then
  # drives the pin as before. Its inputs are the register's value from the
  # buffer's input net, which keeps its other loads, and the inverse of the
  # domain's reset.
  set port_domains {
    wbus_in_ready core wbus_out_valid core act_in_ready core base_in_ready core corr_out_valid core
    ring_tx_valid core ring_rx_credit core fill_in_ready core miss_out_valid core
    axi_awready cfg axi_wready cfg axi_bvalid cfg axi_arready cfg axi_rvalid cfg
  }
  set port_gates [dict create]
  dict for {port domain} $port_domains {
    set port_net [[$block findBTerm $port] getNet]
    set port_buffer [driver_of $port_net]
    if {![string match BUF* [[$port_buffer getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
      error "$port is not driven by a port buffer alone"
    }
    lassign [cell_centre $port_buffer] x y
    set gate [add_cell reset_fill_${port} AND2x2_ASAP7_75t_L $x $y]
    set gated [new_net reset_fill_${port}]
    attach $gate A [pin_net $port_buffer A]
    attach $gate Y $gated
    attach $port_buffer A $gated
    dict set port_gates $port $gate
  }

  # Reset lines of the core ports
  # The reset tree was built for the registers' full cycle, and on release
  # 1.1's placed database (placement estimate, ideal clock) its leaves at the
  # core's edges arrived 450 to 600 ps after the clock edge at SS, past every
  # core port budget. Each group of core ports within 30 um of each other
  # therefore gets a line of its own from the synchronizer: inverters every
  # 70 um at most, an odd number of them from next to the flop to next to the
  # gates, so that the line ends in the inverse of the reset. The cfg ports
  # have 940 ps of budget and take the nearest inverted net of their own tree.
  #
  # QN of the synchronizer is an SDFHx1 output that drives the roots of the
  # tree (22 fF, a slew near 270 ps at SS). A BUFx12f next to the flop takes
  # over every load but the scan input, and the lines start from its output,
  # so that QN drives that one buffer.
  set stage_length [expr {70 * $dbu}]
  set relieved {}
  set line_nets [dict create]
  proc relieve {domain} {
    global reset_flops reset_trees relieved decisions line_nets
    set flop [dict get $reset_flops $domain]
    set net [pin_net $flop QN]
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE} ? $iterm : [continue]}}]
    set buffer [add_cell reset_fill_${domain}_root BUFx12f_ASAP7_75t_L {*}[cell_centre $flop]]
    set root [new_net reset_fill_${domain}_root]
    attach $buffer A $net
    attach $buffer Y $root
    foreach iterm $loads {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $root
    }
    dict set reset_trees $domain $root 0
    dict set relieved $domain $root
    dict set line_nets $domain $root 0
    lappend decisions "$domain reset: [$buffer getName] takes over the [llength $loads] loads of [$flop getName]/QN but the scan input"
    puts "ECO: [lindex $decisions end]"
  }

  set lines 0
  proc reset_line {domain spot} {
    global reset_flops stage_length lines relieved line_nets
    if {![dict exists $relieved $domain]} {
      relieve $domain
    }
    incr lines
    set from [cell_centre [dict get $reset_flops $domain]]
    set net [dict get $relieved $domain]
    set stages [expr {max(1, int(ceil([distance $from $spot] / double($stage_length))))}]
    if {$stages % 2 == 1} {
      incr stages
    }
    for {set i 0} {$i <= $stages} {incr i} {
      set fraction [expr {double($i) / $stages}]
      set x [expr {int([lindex $from 0] + $fraction * ([lindex $spot 0] - [lindex $from 0]))}]
      set y [expr {int([lindex $from 1] + $fraction * ([lindex $spot 1] - [lindex $from 1]))}]
      set cell [add_cell reset_fill_line${lines}_$i INVx4_ASAP7_75t_L $x $y]
      attach $cell A $net
      set net [new_net reset_fill_line$lines]
      attach $cell Y $net
      dict set line_nets $domain $net [expr {($i + 1) % 2}]
    }
    list $net [expr {$stages + 1}]
  }

  set groups {}
  dict for {port domain} $port_domains {
    set spot [dict get $targets [dict get $port_gates $port]]
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_domain group_spot members
      if {$group_domain eq $domain && [distance $spot $group_spot] <= 30 * $dbu} {
        lset groups $i 2 [concat $members [list $port]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $domain $spot [list $port]]
    }
  }

  foreach group $groups {
    lassign $group domain spot members
    set x 0
    set y 0
    foreach port $members {
      lassign [dict get $targets [dict get $port_gates $port]] port_x port_y
      incr x [expr {$port_x / [llength $members]}]
      incr y [expr {$port_y / [llength $members]}]
    }
    if {$domain eq "core"} {
      lassign [reset_line $domain [list $x $y]] tap inverters
      set how "line $lines of $inverters inverters"
    } else {
      set tap [nearest_net [dict get $reset_trees $domain] 1 [list $x $y]]
      set how "tree net [$tap getName]"
    }
    foreach port $members {
      attach [dict get $port_gates $port] B $tap
    }
    lappend decisions "$domain reset to [join $members {, }]: $how"
    puts "ECO: [lindex $decisions end]"
  }

  # Handshakes between the domains
  # The acknowledge flop of u_cfg_regs and the request flop of u_axi_slave
  # each feed both units through shared buffers, the request through the
  # slave's own next state. Every load whose cone reaches only the other unit
  # moves to a gated copy (OR2 with the reset on an inverted net, AND2 with
  # its inverse on a true one), and the flop's own unit keeps the flop's
  # value. The acknowledge takes the core reset from the nearest net of the
  # lines, because the tree's leaves left its path into cfg_clk only about
  # 20 ps at SS (placement estimate). The request takes the cfg reset from a
  # buffer next to the cfg synchronizer.
  proc load_kind {iterm tree unit} {
    set inst [$iterm getInst]
    set out [output_of $inst]
    if {[is_register $inst]} {
      set pin [[$iterm getMTerm] getName]
      return [expr {$pin ni {SI SE} && [string match $unit.* [$inst getName]] ? "moved" : "kept"}]
    }
    if {[dict exists $tree $out]} {
      set found {}
      foreach load [$out getITerms] {
        if {[$load isInputSignal]} {
          lappend found [load_kind $load $tree $unit]
        }
      }
      set found [lsort -unique $found]
      return [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
    }
    set units [cone_units $out]
    if {$units eq $unit} {
      return moved
    } elseif {$unit ni $units} {
      return kept
    }
    error "[$inst getName] reaches $unit and [join $units {, }]"
  }

  proc gate_handshake {flop unit domain name taps} {
    global decisions reset_trees
    set tree [output_tree $flop]
    set moves [dict create]
    set queue [list [pin_net $flop QN]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [load_kind $iterm $tree $unit] {
          moved {dict lappend moves $net $iterm}
          mixed {lappend queue [output_of [$iterm getInst]]}
        }
      }
    }
    if {[dict size $moves] == 0} {
      error "no load of [$flop getName] reaches $unit alone"
    }
    set count 0
    dict for {net iterms} $moves {
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [cell_centre [$iterm getInst]] load_x load_y
        incr x [expr {$load_x / [llength $iterms]}]
        incr y [expr {$load_y / [llength $iterms]}]
      }
      set inverted [expr {[dict get $tree $net] == 0}]
      set gate [add_cell reset_fill_${name}_[incr count] \
        [expr {$inverted ? "OR2x2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}] $x $y]
      set gated [new_net reset_fill_$name]
      set polarity [expr {$inverted ? 0 : 1}]
      set tap [nearest_net $taps $polarity [list $x $y]]
      if {$tap eq ""} {
        set tap [nearest_net [dict get $reset_trees $domain] $polarity [list $x $y]]
      }
      attach $gate A $net
      attach $gate B $tap
      attach $gate Y $gated
      foreach iterm $iterms {
        attach [$iterm getInst] [[$iterm getMTerm] getName] $gated
      }
      lappend decisions "$name: [$gate getName] on [$net getName] with [llength $iterms] loads moved, $domain reset from [[[$gate findITerm B] getNet] getName]"
      puts "ECO: [lindex $decisions end]"
    }
  }

  gate_handshake [find_cell {u_cfg_regs.ack$_SDFF_PN0_}] u_axi_slave core acknowledge [dict get $line_nets core]
  if {![dict exists $relieved cfg]} {
    relieve cfg
  }
  gate_handshake [find_cell {u_axi_slave.req$_SDFFE_PN0P_}] u_cfg_regs cfg request [dict get $line_nets cfg]

  # Header match of the fill engine
  # match[p] needs ~(done_valid & done_pair == p) as well. u_cache_ctrl already
  # decodes exactly that for each pair, as an OR3 of ~done_valid and the two
  # done_pair bits, so the pair's reservation as the fill engine sees it
  # becomes NAND2(pair_reserved[p], decode) on the inverted net that the
  # engine reads.
  set done_flops [list \
    [find_cell {u_fill_engine.done_valid$_SDFF_PN0_}] \
    [find_cell {u_fill_engine.done_pair\[0\]$_SDFFE_PN0P_}] \
    [find_cell {u_fill_engine.done_pair\[1\]$_SDFFE_PN0P_}]]
  set done_trees {}
  foreach flop $done_flops {
    lappend done_trees [output_tree $flop]
  }

  # Source flop and polarity of a net, or "" when it is none of the three
  proc done_source {net} {
    global done_trees
    for {set i 0} {$i < 3} {incr i} {
      if {[dict exists [lindex $done_trees $i] $net]} {
        return [list $i [dict get [lindex $done_trees $i] $net]]
      }
    }
    return ""
  }

  set decodes [dict create]
  dict for {net polarity} [lindex $done_trees 0] {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match OR3* [[$gate getMaster] getName]]} {
        continue
      }
      set bits [dict create]
      dict for {pin input} [input_nets $gate] {
        set source [done_source $input]
        if {$source ne ""} {
          dict set bits {*}$source
        }
      }
      if {[dict size $bits] != 3 || [dict get $bits 0] != 0} {
        continue
      }
      dict lappend decodes [expr {2 * (1 - [dict get $bits 2]) + 1 - [dict get $bits 1]}] [output_of $gate]
    }
  }

  for {set pair 0} {$pair < 4} {incr pair} {
    set flop [find_cell "u_cache_ctrl.pair_reserved\\\[$pair\\\]\$_SDFF_PN0_"]
    set tree [output_tree $flop]
    set engine_loads {}
    dict for {net polarity} $tree {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [is_register $inst]} {
          continue
        }
        set units [cone_units [output_of $inst]]
        if {$units eq "u_fill_engine"} {
          lappend engine_loads [list $iterm $polarity]
        } elseif {"u_fill_engine" in $units} {
          error "[$inst getName] reaches u_fill_engine and [join $units {, }]"
        }
      }
    }
    if {[llength $engine_loads] == 0} {
      error "no load of [$flop getName] in u_fill_engine"
    }
    if {![dict exists $decodes $pair]} {
      error "no decode of done_pair == $pair in u_cache_ctrl"
    }
    foreach load $engine_loads {
      lassign $load iterm polarity
      set inst [$iterm getInst]
      set spot [cell_centre $inst]
      set reserved [nearest_net $tree 1 $spot]
      if {$reserved eq ""} {
        set inverter [add_cell reset_fill_reserved_$pair INVx1_ASAP7_75t_L {*}$spot]
        attach $inverter A [pin_net $flop QN]
        set reserved [new_net reset_fill_reserved]
        attach $inverter Y $reserved
        dict set tree $reserved 1
      }
      set decode [nearest_net [dict create {*}[concat {*}[lmap net [dict get $decodes $pair] {list $net 0}]]] 0 $spot]
      set gate [add_cell reset_fill_match_$pair [expr {$polarity ? "AND2x2_ASAP7_75t_L" : "NAND2x1_ASAP7_75t_L"}] {*}$spot]
      set gated [new_net reset_fill_match]
      attach $gate A $reserved
      attach $gate B $decode
      attach $gate Y $gated
      attach $inst [[$iterm getMTerm] getName] $gated
      lappend decisions "match of pair $pair: [$gate getName] into [$inst getName]/[[$iterm getMTerm] getName], decode [$decode getName]"
      puts "ECO: [lindex $decisions end]"
    }
  }
  save_state decisions port_domains

  # Placement
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set removed_fill {}
  set fill_log {}
  set added_fill {}
  index_rows
  foreach inst $new_cells {
    place_in_fill $inst {*}[dict get $targets $inst]
  }
  check_legal
  refill reset_fill_filler
  global_connect
  check_placement -verbose

  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
      if {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        lappend moved $name
      }
      dict unset start_places $name
    }
  }
  if {[llength $moved] > 0 || [dict size $start_places] > 0} {
    error "[llength $moved] start cells moved and [dict size $start_places] removed: [lrange [concat $moved [dict keys $start_places]] 0 9]"
  }
  set new_cell_names [lmap inst $new_cells {$inst getName}]
  save_state new_cell_names fill_log added_fill

  # Estimate before routing
  # The new nets have no parasitics yet, so every net takes the placement
  # estimate here, and the reset paths to the ports are judged against their
  # budgets before any routing is spent on them.
  estimate_parasitics -placement
  set short {}
  dict for {port domain} $port_domains {
    set path [lindex [find_timing_paths -from [get_pins "[[dict get $reset_flops $domain] getName]/CLK"] \
      -to [get_ports $port] -path_delay max -corner slow] 0]
    set slack [get_property $path slack]
    puts [format "ECO: estimate, reset to %s: %.1f ps at SS" $port $slack]
    if {$slack < 0} {
      lappend short $port
    }
  }
  puts [format "ECO: estimate over the design: setup %.1f ps SS, hold %.1f ps FF" {*}[design_slack]]
  if {[llength $short] > 0} {
    error "reset misses the budget of [join $short {, }] on the estimate"
  }

  # Nets to route
  # Nets whose M1 or M2 wires cross a new cell would short to its pins, so
  # they are routed again too (base_frame's second trial).
  set cells_file ${output_root}_new_cells.txt
  set channel [open $cells_file w]
  puts $channel [join [lmap inst $new_cells {$inst getName}] "\n"]
  close $channel
  set scratch ${output_root}_crossing.odb
  write_db $scratch
  set crossing_file ${output_root}_crossing.txt
  exec openroad -python -no_splash -exit -no_init [file join $eco_dir .. base_frame crossing_nets.py] \
    $scratch $cells_file 36 $crossing_file >@ stdout 2>@ stderr
  file delete $scratch
  set channel [open $crossing_file]
  set crossing [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
  close $channel

  set rerouted {}
  foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend rerouted $name
    }
  }
  set crossing_only [lmap name $crossing {expr {$name in $rerouted ? [continue] : $name}}]
  foreach name $crossing_only {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
  puts "ECO: [llength $rerouted] nets to route, [llength $crossing_only] of them only because they cross new cells"

  # Clock nets without their routing rule
  # As in base_frame: with the tree's double-spacing rule the router left
  # spacing markers on the clock nets that it rerouted of its own accord.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "ECO: routing rule taken off $ndr_nets clock nets"

  global_route -end_incremental -congestion_report_file [file join $reports 5_5_reset_fill_congestion.rpt]
  foreach name $rerouted {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "net $name has no guides"
    }
  }
  save_state rerouted crossing_only ndr_nets
  write_db ${output_root}_1_grt.odb
}

# Detailed route
# The router can stop on a pin of a net that kept its wires, where a window
# ends between the access points of a long M2 pin (DRT-1231). That net then
# loses its wires too and the route is run again.
if {$first_step in {edit route}} {
  if {$first_step eq "route"} {
    source $state_file
    read_design ${output_root}_1_grt.odb
  }
  set block [ord::get_db_block]
  set_routing
  set router_markers {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc [file join $reports 5_5_reset_fill_drc.rpt] -droute_end_iter 64 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    lappend router_markers [regexp -all -inline {Number of violations = (\d+)} $log]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin]} {
      error "detailed route failed: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    puts "ECO: router stopped at $inst_name/$pin, net [$net getName] is routed again"
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
  set router_markers [lmap attempt $router_markers {lmap {line count} $attempt {set count}}]
  set violations [drt::detailed_route_num_drvs]
  puts "ECO: router markers by iteration: [join $router_markers { | }], left $violations"
  check_antennas -report_file [file join $reports 5_5_reset_fill_antennas.rpt]
  if {$violations > 0} {
    write_db ${output_root}_unchecked.odb
    error "$violations router markers left"
  }
  if {![design_is_routed -verbose]} {
    error "nets left unrouted"
  }
  save_state router_markers rerouted
  write_db ${output_root}_2_drt.odb
}

# Parasitics
# As after routing, the database is written before extraction.
if {$first_step eq "report"} {
  read_design ${output_root}_2_drt.odb
}
source $state_file
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_db $::env(FLOW_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
set spef [file rootname $::env(FLOW_OUTPUT)].spef
write_spef $spef
read_parasitics $spef
set_mode func

# Report
source $scripts/report.tcl
set report [open $report_file a]
puts $report "\n=== Functional ECO reset_fill"
puts $report [format "Run time of this session: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
puts $report "\nDecisions"
foreach line $decisions {
  puts $report "  $line"
}

puts $report "\nCells added: [llength $new_cell_names]"
foreach name $new_cell_names {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-36s %-22s (%.3f, %.3f)" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "\nFill removed: [llength $fill_log] cells"
foreach record $fill_log {
  puts $report "  [join $record]"
}
puts $report "Fill added: [llength $added_fill] cells"
foreach record $added_fill {
  puts $report "  [join $record]"
}
puts $report "\nNets rerouted: [llength $rerouted], [llength $crossing_only] of them crossing new cells"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
puts $report "Routing rule taken off $ndr_nets clock nets"
puts $report "Router markers by iteration: [join $router_markers { | }]"

# Clock of the synchronizers against the mean of the port registers
puts $report "\nSynchronizer clocks (ps)"
foreach {clock flop_name} {core_clk {u_core_rst_sync.hold$_DFF_P_} cfg_clk {u_cfg_rst_sync.hold$_DFF_P_}} {
  foreach corner {slow fast} {
    set pin [get_pins "$flop_name/CLK"]
    set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    puts $report [format "  %-8s %-5s arrival %.1f, mean of the registers %.1f" $clock $corner $arrival \
      [mean_clock_arrival $clock $corner]]
  }
}

# New paths
# Worst setup at SS and hold at FF through each new cell, and the reset to
# each gated port.
proc through_slack {pin min_max corner} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $min_max -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return untimed
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

puts $report "\nNew paths (ps)"
puts $report [format "  %-5s %-44s %10s %10s" mode through "setup SS" "hold FF"]
foreach mode {func shift} {
  set_mode $mode
  foreach name $new_cell_names {
    set pin "$name/Y"
    puts $report [format "  %-5s %-44s %10s %10s" $mode $pin [through_slack $pin max slow] [through_slack $pin min fast]]
  }
  dict for {port domain} $port_domains {
    set flop [expr {$domain eq "cfg" ? {u_cfg_rst_sync.hold$_DFF_P_} : {u_core_rst_sync.hold$_DFF_P_}}]
    foreach {min_max corner} {max slow min fast} {
      set paths [find_timing_paths -from [get_pins "$flop/CLK"] -to [get_ports $port] -path_delay $min_max -corner $corner]
      set path_slack([string equal $min_max max]) [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $report [format "  %-5s %-44s %10s %10s" $mode "reset to $port" $path_slack(1) $path_slack(0)]
  }
  puts $report [format "  %-5s worst over the design: setup %.1f ps SS, %.1f ps FF; hold %.1f ps SS, %.1f ps FF" $mode \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
set_mode func
puts $report [format "  release 1.2 (func): setup %.1f ps SS, hold %.1f ps FF" {*}$release_slack]
close $report
puts "ECO: report in $report_file"
