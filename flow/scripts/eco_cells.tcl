# Cell ECO on a routed database
#
# Threshold swaps keep the routing, so they cannot mend a path that has no
# cell to slow (a flop's QN straight into the next flop's SI), a slew miss on
# a long net, or a setup miss whose cells are already at the fastest flavor.
# This session adds and resizes cells for those, legalizes only the cells
# that it touched, and routes again only the nets that changed:
#   1. setup: faster flavors, then sizing, on paths under the setup margin
#   2. hold: slower flavors, then a buffer in front of each endpoint still
#      under the hold target
#   3. slew: repair_design on the nets over their limit, with a margin
#   4. new and resized cells legalized with the rest locked, incremental
#      global route, detailed route
#
# It runs in one of three ways:
#   * inside the flow's detailed route step (ECO_IN_ROUTE=1, from the
#     POST_DETAIL_ROUTE_TCL hook), where the router still holds its own
#     routing and its second pass routes only the nets that the edits
#     changed. The parasitics come from a session of its own that extracts
#     a copy of the routed database, because extraction rewrites the wires
#     in memory that the router writes out.
#   * at the start of the fill step (ECO_BEFORE_FILL=1, from the
#     PRE_FILLCELL_TCL hook), on the routed database that the step has just
#     read (5_2_route.odb), which a session of its own extracts. Every
#     signal net's wires are destroyed first, so that the global router
#     starts from the global route step's guides, and the router then routes
#     the whole block again from the edited placement. The edits and the
#     router start from the database as read from its file, so that two
#     builds of the same database repeat. Inside the route step they did not
#     on the top: there, after the router's threads had run, the incremental
#     global route of the edited nets gave other guides in one build than in
#     the next, and the final routing differed.
#   * on a routed and filled database in a session of its own (6_1_fill.odb,
#     with the parasitics of ECO_SPEF). The router then starts from nothing
#     and routes the whole block again: a first pass over the partition took
#     as long as its first detailed route.
#
# Timing reads the flow SDC again with the tree built, so that the port
# budgets count from the routed mean arrival as sign-off's do.
#
# Environment: ECO_SDC (the flow SDC), ECO_SPEF, ECO_SETUP_MARGIN,
# ECO_HOLD_TARGET, ECO_SETUP_GUARD (ps), ECO_HOLD_SWAP_TARGET (ps, in the
# route step), ECO_HOLD_BUFFER (cell), ECO_HOLD_MAX (buffers an endpoint),
# ECO_SLEW_MARGIN (percent), ECO_DRY (1: report and stop).

set in_route [expr { [info exists ::env(ECO_IN_ROUTE)] && $::env(ECO_IN_ROUTE) }]
set in_fill [expr { [info exists ::env(ECO_BEFORE_FILL)] && $::env(ECO_BEFORE_FILL) }]
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
if { $in_route } {
  # Extract a copy of the routed database in a session of its own
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
  set ::env(ECO_EXTRACT_ODB) 5_2_route_before_eco.odb
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
} elseif { $in_fill } {
  # The fill step has read the routed database; extract its file in a
  # session of its own
  set ::env(ECO_EXTRACT_ODB) 5_2_route.odb
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_1_fill.odb 5_route.sdc
}

# The flow's stages set the cells that repair may not use themselves, and
# the route step does not: without this, repair_design took HB1xp67 cells
# (barred by *xp*) as slew buffers, and their nets broke the slew limit.
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Count the endpoints under each hold slack (ps), for the log
proc eco_hold_histogram { label } {
  set counts {}
  foreach limit {0 2 4 6 8 10 14} {
    lappend counts "under $limit: [llength [find_timing_paths -path_delay min -slack_max $limit \
      -group_path_count 100000 -endpoint_path_count 1]]"
  }
  puts "eco_cells: $label: hold endpoints [join $counts {, }]"
}

# Put a buffer in front of every endpoint pin whose hold slack is under
# target, if its setup slack leaves room; repeat up to max times a pin.
# Output ports are left to the top. Returns the number of buffers added.
proc eco_hold_buffers { target setup_room buffer_cell max } {
  set block [ord::get_db_block]
  set added 0
  set skipped [dict create]
  for { set round 1 } { $round <= $max } { incr round } {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $target \
                   -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [[$end vertex] pin]
    }
    set count 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if { [get_property $pin is_port] } {
        dict set skipped $name "output port"
        continue
      }
      set setup [get_property $pin slack_max]
      if { ![string is double -strict $setup] || $setup < $setup_room } {
        dict set skipped $name "setup slack $setup ps"
        continue
      }
      # Beside the endpoint's cell; legalization moves it to a free site
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { $inst eq "NULL" || $inst eq "" } {
        error "eco_cells: no instance for $name"
      }
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set net [get_nets -of_objects $pin]
      incr added
      set hold_before [get_property $pin slack_min]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr count
      puts [format "eco_cells: eco_hold_%d before %s: hold %.1f to %.1f ps, setup %.1f ps" \
        $added $name $hold_before [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    puts "eco_cells: hold round $round, [llength $pins] endpoints under $target ps, $count buffers added"
    if { $count == 0 } { break }
  }
  dict for { name reason } $skipped {
    puts "eco_cells: hold endpoint $name left: $reason"
  }
  return $added
}

# Record every instance's master and location, and every net's pins
proc eco_cells_snapshot { } {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $insts
}

proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_nets_snapshot { } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return $nets
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_target $::env(ECO_HOLD_TARGET)
set setup_guard $::env(ECO_SETUP_GUARD)

eco_report "cells before"
eco_hold_histogram "before"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 12 -format end

if { [info exists ::env(ECO_DRY)] && $::env(ECO_DRY) } {
  puts "eco_cells: dry run, nothing changed"
  exit
}

set block [ord::get_db_block]
set insts_before [eco_cells_snapshot]
set nets_before [eco_nets_snapshot]

# The router's incremental pass follows every edit from here
if { !$in_route && !$in_fill } { remove_fillers }
source $::env(FASTROUTE_TCL)
if { $in_fill } {
  # Destroy every signal net's wires, so that the global router starts from
  # the guides of the global route step as it does in the route step. With
  # the wires in place it routes no net that has them, and repair_design
  # stopped with RSZ-0074 on nets whose new global route reached only some
  # of their pins. The router below routes the whole block again in any
  # case; the timing keeps the parasitics read above.
  set destroyed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_cells: wires of $destroyed nets destroyed before the global router starts"
}
global_route -start_incremental

# 1. Setup: faster flavors first, then sizing, on paths under the margin
eco_setup_by_flavor $setup_margin $hold_target
eco_report "cells after setup swaps"
if { [sta::worst_slack_cmd max] * 1e12 < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -max_passes 20
  eco_report "cells after setup sizing"
}

# 2. Hold: slower flavors in the route and fill steps, then buffers
if { $in_route || $in_fill } {
  eco_hold_by_flavor $::env(ECO_HOLD_SWAP_TARGET) $setup_guard
  eco_report "cells after hold swaps"
}
# A hold cell that DONT_USE_CELLS bars is freed for these insertions only,
# so that repair_design below cannot take it as a slew buffer
set hold_cell_barred 0
foreach pattern $::env(DONT_USE_CELLS) {
  if { [string match $pattern $::env(ECO_HOLD_BUFFER)] } { set hold_cell_barred 1 }
}
if { $hold_cell_barred } { unset_dont_use $::env(ECO_HOLD_BUFFER) }
set added [eco_hold_buffers $hold_target [expr { $setup_guard + 30 }] $::env(ECO_HOLD_BUFFER) $::env(ECO_HOLD_MAX)]
if { $hold_cell_barred } { set_dont_use $::env(ECO_HOLD_BUFFER) }
eco_report "cells after $added hold buffers"
eco_hold_histogram "after hold buffers"

# 3. Slew, with a margin for nets that grow when they are routed again
set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0 }]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
eco_report "cells after repair_design"

# 4. Legalize the new and resized cells only. A threshold swap keeps the
# cell's footprint and pins, so it stays where it is.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept 0
  if { [dict exists $insts_before $name] } {
    lassign [dict get $insts_before $name] master_before x_before y_before
    set same_place [expr { [list $x_before $y_before] eq [$inst getLocation] }]
    set same_size [expr { [[[ord::get_db] findMaster $master_before] getWidth] == [[$inst getMaster] getWidth] }]
    set kept [expr { $same_place && $same_size }]
  }
  if { $kept } {
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  } else {
    lappend moved $inst
  }
}
puts "eco_cells: [llength $moved] instances new or changed"
# Two free sites either side of each: the router found no access point for
# the scan enable of a flop that a new buffer abutted (DRT-1231)
foreach inst $moved { dpl::set_padding_inst $inst 2 2 }
detailed_placement
foreach inst $moved { dpl::set_padding_inst $inst 0 0 }
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus PLACED }
}
check_placement

if { $in_route } {
  # The router follows the edits through its own callbacks and routes the
  # nets that they changed in its second pass
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1
  if { ![design_is_routed] } {
    error "eco_cells: the design has unrouted nets after the ECO's detailed route"
  }
  eco_report "cells after the ECO's detailed route (parasitics of the edited nets estimated)"
  puts "eco_cells: done in the detailed route step"
  return
}

# Destroy the wires of every net whose pins changed or whose cells moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $insts_before $name] && [lrange [dict get $insts_before $name] 1 2] eq [$inst getLocation] \
       && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net] } {
    dict set touched $name $net
  }
}
# And of every net on a cell beside a moved one, in its row and the rows
# above and below. A new neighbour changes a pin's access points.
set rows [dict create]
foreach inst [$block getInsts] {
  if { ![string match "CORE*" [[$inst getMaster] getType]] } { continue }
  dict lappend rows [[$inst getBBox] yMin] $inst
}

# Add the signal nets on every cell within 3 um of the given cells, in their
# rows and the rows above and below, to the dict of touched nets; return how
# many were added
proc eco_neighbour_nets { cells rows touched_name } {
  upvar $touched_name touched
  set margin [ord::microns_to_dbu 3.0]
  set added 0
  foreach inst $cells {
    set box [$inst getBBox]
    set height [expr { [$box yMax] - [$box yMin] }]
    foreach y [list [expr { [$box yMin] - $height }] [$box yMin] [expr { [$box yMin] + $height }]] {
      if { ![dict exists $rows $y] } { continue }
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if { [$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin } { continue }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
          if { ![dict exists $touched [$net getName]] } {
            dict set touched [$net getName] $net
            incr added
          }
        }
      }
    }
  }
  return $added
}

set neighbours [eco_neighbour_nets $moved $rows touched]
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
puts "eco_cells: [dict size $touched] nets to route again, $neighbours of them on neighbouring cells"

global_route -end_incremental
set stem [expr { $in_fill ? "5_3_eco_cells" : "6_eco_cells" }]
orfs_write_db $::env(RESULTS_DIR)/${stem}_placed.odb

# The router can still stop with DRT-1231 on a pin of an untouched cell. Its
# cell's and neighbours' nets then lose their wires too, get new guides, and
# the router runs again, up to three times.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -droute_end_iter 64 -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { !$failed } { break }
  set pins {}
  foreach { match pin } [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  if { $attempt >= 3 || [llength $pins] == 0 } {
    error "eco_cells: detailed_route failed on attempt $attempt: $message"
  }
  set cells {}
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      error "eco_cells: no instance for the pin $pin"
    }
    lappend cells $inst
  }
  set more [dict create]
  eco_neighbour_nets $cells $rows more
  global_route -start_incremental
  dict for { name net } $more {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "eco_cells: detailed_route attempt $attempt stopped on [llength [lsort -unique $pins]] pins without access; wires of [dict size $more] more nets destroyed"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if { ![design_is_routed] } {
  error "eco_cells: the design has unrouted nets"
}

if { $in_fill } {
  # The fill step places the fillers and writes the database
  global_connect
  eco_report "cells after the ECO's detailed route (parasitics of the edited nets estimated)"
  puts "eco_cells: done in the fill step"
  return
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_cells: wrote 6_1_fill.odb"
