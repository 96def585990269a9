# Clock tree hooks shared by both levels
#
# The tree builder puts macros on a tree of their own and clocks them apart
# from the registers. Their clock pins come off the clock net before the tree
# is built and go onto the nearest leaf of the register tree after it.
# After the tree the flow SDC is read again, so that the port budgets count
# from the propagated mean arrival, and timing is repaired.

# Take the clock pin of every macro whose master matches one of the patterns
# off its net, and remember the net in the named list.
proc cts_detach_macro_clocks { pin patterns { list cts_detached } } {
  upvar #0 $list detached
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set hit 0
    foreach pattern $patterns {
      if { [string match $pattern $master] } { set hit 1 }
    }
    if { !$hit } { continue }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
    lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "cts_hooks: took [llength $detached] macro clock pins off their nets"
}

# Drive a macro's clock pin from the given net through a buffer of its own
# beside the pin. The SRAM clock pins are heavy, and a bare wire to them from
# the tree cost about 100 ps.
proc cts_drive_macro_pin { iterm net buffer_cell } {
  set block [ord::get_db_block]
  set name [string map {/ _ \\ {} [ {} ] {}} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "clkbuf_macro_$name"]
  set pin_net [odb::dbNet_create $block "clknet_macro_$name"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net

  # Put it just outside the macro's edge nearest the pin
  lassign [$iterm getAvgXY] found px py
  set box [[$iterm getInst] getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if { $px - [$box xMin] < [$box xMax] - $px } {
    set x [expr { [$box xMin] - $gap - [[$buffer getMaster] getWidth] }]
  } else {
    set x [expr { [$box xMax] + $gap }]
  }
  $buffer setLocation $x $py
  $buffer setPlacementStatus PLACED
}

# Return whether the clock tree through this buffer starts at the named net,
# walking up through buffers only
proc cts_on_tree { inst net_name } {
  for { set depth 0 } { $depth < 256 } { incr depth } {
    set in_net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } { set in_net [$iterm getNet] }
    }
    if { $in_net eq "" || $in_net eq "NULL" } { return 0 }
    if { [$in_net getName] eq $net_name } { return 1 }
    set driver ""
    foreach iterm [$in_net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } { return 0 }
    set inst $driver
  }
  return 0
}

# Hang each detached pin, through its own buffer, on the net that feeds the
# nearest leaf buffer of its own net's tree, so that it sees the clock with
# the registers. TritonCTS names the leaf buffers clkbuf_leaf_N_NET.
proc cts_attach_macro_clocks { buffer_cell { list cts_detached } } {
  upvar #0 $list detached
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_leaf_* [$inst getName]] } { lappend leaves $inst }
  }
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach inst $leaves {
      set box [$inst getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py) }]
      if { $best ne "" && $distance >= $best_distance } { continue }
      if { ![cts_on_tree $inst $net_name] } { continue }
      foreach leaf_iterm [$inst getITerms] {
        if { [$leaf_iterm isInputSignal] } {
          set best [$leaf_iterm getNet]
          set best_distance $distance
        }
      }
    }
    if { $best eq "" } {
      error "cts_hooks: no leaf buffer on the tree of $net_name for $inst_name/$pin"
    }
    set um [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]
    puts [format "cts_hooks: %s/%s from %s on %s, %.1f um away" $inst_name $pin $net_name [$best getName] $um]
    cts_drive_macro_pin $iterm $best $buffer_cell
  }
}

# Hang each detached pin, through its own buffer, on the clock input of the
# nearest clock gate on its own net's tree. The SRAMs then see the clock ahead of the gated registers
# that write them, which meets their 50 ps hold with few delay cells.
proc cts_attach_macro_clocks_at_gates { gate_pattern buffer_cell { list cts_detached } } {
  upvar #0 $list detached
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match $gate_pattern [[$inst getMaster] getName]] } { lappend gates $inst }
  }
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach gate $gates {
      set clock_net [[$gate findITerm CLK] getNet]
      if { $clock_net eq "NULL" } { continue }
      set box [$gate getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py) }]
      if { $best ne "" && $distance >= $best_distance } { continue }
      set on_tree [expr { [$clock_net getName] eq $net_name }]
      foreach net_iterm [$clock_net getITerms] {
        if { [$net_iterm isOutputSignal] && [cts_on_tree [$net_iterm getInst] $net_name] } { set on_tree 1 }
      }
      if { $on_tree } {
        set best $clock_net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      error "cts_hooks: no clock gate on the tree of $net_name for $inst_name/$pin"
    }
    set um [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]
    puts [format "cts_hooks: %s/%s from %s on %s, %.1f um away" $inst_name $pin $net_name [$best getName] $um]
    cts_drive_macro_pin $iterm $best $buffer_cell
  }
}

# Drive each detached pin, through its own buffer, from its net's root,
# ahead of the tree. A hardened block brings its own tree, so its registers
# then see the clock about when the top's registers do.
proc cts_attach_macro_clocks_at_root { buffer_cell { list cts_detached } } {
  upvar #0 $list detached
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      error "cts_hooks: no net $net_name for $inst_name/$pin"
    }
    puts "cts_hooks: $inst_name/$pin from the root of $net_name"
    cts_drive_macro_pin $iterm $net $buffer_cell
  }
}

# Read the flow SDC again with the tree built, then repair and legalize.
# With delay cells given, hold is repaired with them in a pass of its own.
proc cts_repair_after_tree { sdc { delay_cells {} } } {
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
  if { [llength $delay_cells] > 0 } {
    cts_repair_hold_with_delay_cells $delay_cells
  } else {
    repair_timing_helper
  }
  detailed_placement
  check_placement -verbose
  global_connect
}

# Buffer the nets of inputs that the flow SDC holds by case analysis, such
# as test_mode. Repair leaves constant nets alone, so each input is freed
# while repair_design runs and held again after it. held lists port and
# value pairs.
proc cts_buffer_held_inputs { held } {
  foreach { port value } $held {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -placement
  repair_design
  foreach { port value } $held {
    set_case_analysis $value [get_ports $port]
  }
}

# Put the clock pins of the registers whose names match the pattern behind
# a buffer of their own at the given place, so that the tree builder gives
# them a tree apart from the rest. Returns the number of pins moved.
proc cts_split_sinks { pattern buffer_cell name x y } {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if { [regexp $pattern [get_full_name [$pin instance]]] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    error "cts_hooks: no register matches $pattern"
  }
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts "cts_hooks: [llength $pins] clock pins behind $name"
  return [llength $pins]
}

# Return the mean clock arrival (s) at the given corner over the registers
# whose names match the pattern, or over all registers for an empty one
proc cts_mean_arrival { corner { pattern "" } } {
  set sum 0.0
  set count 0
  dict for { pin corners } [dict get [::clock_arrival::latencies] clk] {
    if { $pattern ne "" && ![regexp $pattern [get_full_name [$pin instance]]] } {
      continue
    }
    set sum [expr { $sum + [dict get $corners $corner] }]
    incr count
  }
  if { $count == 0 } {
    error "cts_hooks: no register clock pin matches '$pattern'"
  }
  return [expr { $sum / $count }]
}

# Add buffers ahead of the named buffer while the registers behind it see
# the clock earlier than the mean over all registers, less the tolerance
# (s), at every one of the given corners. The buffers stand evenly along
# the line from the driver of the buffer's input net to the buffer, so that
# the added delay is mostly cell delay and tracks the register tree from
# corner to corner. Stacked at the buffer, they left a long trunk wire whose
# delay does not scale with the corner.
proc cts_delay_to_mean { root pattern buffer_cell corners tolerance } {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  lassign [$inst getLocation] end_x end_y
  set source ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } { set source [$iterm getInst] }
  }
  if { $source eq "" } {
    error "cts_hooks: no driver ahead of $root"
  }
  lassign [$source getLocation] start_x start_y
  set chain {}
  while { 1 } {
    set early 1
    set figures {}
    foreach corner $corners {
      set own [cts_mean_arrival $corner $pattern]
      set all [cts_mean_arrival $corner]
      lappend figures [format "%s %.1f ps against %.1f ps" $corner [expr { $own * 1e12 }] [expr { $all * 1e12 }]]
      if { $own >= $all - $tolerance } { set early 0 }
    }
    puts "cts_hooks: $root registers after [llength $chain] delay buffers: [join $figures {, }]"
    if { !$early } { break }
    if { [llength $chain] == 16 } {
      error "cts_hooks: 16 buffers did not bring $root to the mean arrival"
    }

    # Add one at the end of the chain, then space the chain evenly
    set name ${root}_delay_[llength $chain]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $root/A] \
      -location [list [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y]] \
      -buffer_name $name -net_name ${root}_delay_net_[llength $chain]
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } { lappend chain [$iterm getInst] }
    }
    set count [llength $chain]
    for { set index 0 } { $index < $count } { incr index } {
      set fraction [expr { double($index + 1) / ($count + 1) }]
      [lindex $chain $index] setLocation \
        [expr { round($start_x + $fraction * ($end_x - $start_x)) }] \
        [expr { round($start_y + $fraction * ($end_y - $start_y)) }]
    }
    estimate_parasitics -placement
  }
}

# Create a clock buffer at (x, y) in dbu whose output drives a new net.
# Returns the buffer.
proc cts_new_buffer { buffer_cell name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the centre {x y} in dbu of a list of instances or terminals
proc cts_centroid { objects } {
  set sum_x 0
  set sum_y 0
  foreach object $objects {
    if { [string match *dbITerm* $object] } {
      lassign [$object getAvgXY] found x y
    } else {
      set box [$object getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $objects]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Move the clock pins of the registers whose names match the pattern off
# the built tree onto a small tree of their own: leaf buffers for runs of
# per_leaf pins in x order, a middle buffer for every fanout leaves, and one
# root buffer fed from the named net. Buffers of the old tree that are left
# without loads are removed. Returns the root buffer's name.
proc cts_own_tree { pattern source_net buffer_cell name per_leaf fanout } {
  set block [ord::get_db_block]
  set iterms {}
  foreach pin [sta::all_registers -clock_pins] {
    if { [regexp $pattern [get_full_name [$pin instance]]] } {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      lappend iterms [list $x $iterm]
    }
  }
  if { [llength $iterms] == 0 } {
    error "cts_hooks: no register matches $pattern"
  }
  set iterms [lsort -integer -index 0 $iterms]

  # Leaves
  set leaves {}
  for { set first 0 } { $first < [llength $iterms] } { incr first $per_leaf } {
    set group {}
    foreach entry [lrange $iterms $first [expr { $first + $per_leaf - 1 }]] {
      lappend group [lindex $entry 1]
    }
    set buffer [cts_new_buffer $buffer_cell ${name}_leaf_[llength $leaves] {*}[cts_centroid $group]]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves $buffer
  }

  # Middle level and root
  set middles {}
  for { set first 0 } { $first < [llength $leaves] } { incr first $fanout } {
    set group [lrange $leaves $first [expr { $first + $fanout - 1 }]]
    set buffer [cts_new_buffer $buffer_cell ${name}_middle_[llength $middles] {*}[cts_centroid $group]]
    set net [[$buffer findITerm Y] getNet]
    foreach leaf $group {
      [$leaf findITerm A] connect $net
    }
    lappend middles $buffer
  }
  set root [cts_new_buffer $buffer_cell ${name}_root {*}[cts_centroid $middles]]
  set net [[$root findITerm Y] getNet]
  foreach middle $middles {
    [$middle findITerm A] connect $net
  }
  [$root findITerm A] connect [$block findNet $source_net]

  # Cut the old tree's buffers that now drive nothing off their inputs.
  # With the design's hierarchy kept, deleting them here crashed the
  # repairs that follow, so cts_remove_unused_buffers deletes them last.
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if { $input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set net [$output getNet]
      if { [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        continue
      }
      if { ![string match BUF* [[$inst getMaster] getName]] && ![string match CKINV* [[$inst getMaster] getName]] } {
        continue
      }
      $input disconnect
      lappend ::cts_unused_buffers [$inst getName]
      incr removed
      set found 1
    }
  }
  puts "cts_hooks: [llength $iterms] clock pins on $name: [llength $leaves] leaves, [llength $middles] middle buffers, $removed old buffers cut off"
  return ${name}_root
}

# Put delay buffers ahead of the middle buffers of a tree that
# cts_own_tree built until every middle's leaves see the clock within the
# tolerance (s) of the latest middle's at every one of the given corners.
# The root stands at the middles' centroid, so the middles at the ends of
# a long row of leaves hang on the longest wires.
proc cts_balance_middles { name buffer_cell corners tolerance } {
  set block [ord::get_db_block]
  set middles {}
  foreach inst [$block getInsts] {
    if { [string match ${name}_middle_* [$inst getName]] } { lappend middles $inst }
  }
  set added 0
  for { set round 0 } { $round < 4 } { incr round } {
    # Arrival at each middle's first leaf input, with timing brought up
    # to date first
    sta::worst_slack_cmd max
    set arrivals {}
    foreach middle $middles {
      set leaf_pin ""
      foreach iterm [[[$middle findITerm Y] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          set leaf_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          break
        }
      }
      set times [dict get [::clock_arrival::at_vertex [lindex [$leaf_pin vertices] 0] rise] clk]
      lappend arrivals [list $middle $times]
    }
    foreach corner $corners {
      set latest($corner) -1.0
      foreach entry $arrivals {
        set latest($corner) [expr { max($latest($corner), [dict get [lindex $entry 1] $corner]) }]
      }
    }

    # Delay each middle that is early at every corner
    set count 0
    foreach entry $arrivals {
      lassign $entry middle times
      set early 1
      foreach corner $corners {
        if { [dict get $times $corner] >= $latest($corner) - $tolerance } { set early 0 }
      }
      if { !$early } { continue }
      lassign [$middle getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$middle getName]/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name [$middle getName]_delay_$round -net_name [$middle getName]_delay_net_$round
      incr count
    }
    incr added $count
    puts "cts_hooks: $name balance round $round, $count middle buffers delayed"
    if { $count == 0 } { break }
    estimate_parasitics -placement
  }
  puts "cts_hooks: $added delay buffers ahead of the middle buffers of $name"
}

# Delete the buffers that cts_own_tree cut off, with their output nets
proc cts_remove_unused_buffers { } {
  if { ![info exists ::cts_unused_buffers] } {
    set ::cts_unused_buffers {}
  }
  set block [ord::get_db_block]
  set count 0
  foreach name $::cts_unused_buffers {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    incr count
  }
  set ::cts_unused_buffers {}
  puts "cts_hooks: $count unused clock buffers deleted"
}

# Move every clock buffer that stands inside a macro's outline grown by
# distance (um) on every side out to the nearest edge of that box. Rows end
# in the macro's halo, short of the next M5 strap, so the rails feed a cell
# at the row's end from one side only, and at a macro's corner from neither
# straps nor the macro's own rings; clock buffers there held the
# partition's worst drop. The next detailed_placement legalizes the moved
# buffers. Returns the number moved.
proc cts_clear_macro_boxes { distance } {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu $distance]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $gap }] [expr { [$box yMin] - $gap }] \
        [expr { [$box xMax] + $gap }] [expr { [$box yMax] + $gap }]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] || [$inst isFixed] } { continue }
    foreach box $boxes {
      lassign $box left bottom right top
      set cell [$inst getBBox]
      if { [$cell xMax] <= $left || [$cell xMin] >= $right || [$cell yMax] <= $bottom || [$cell yMin] >= $top } {
        continue
      }

      # Take the shortest way out
      lassign [$inst getLocation] x y
      set width [expr { [$cell xMax] - [$cell xMin] }]
      set height [expr { [$cell yMax] - [$cell yMin] }]
      set moves [list \
        [list [expr { [$cell xMax] - $left }] [expr { $left - $width }] $y] \
        [list [expr { $right - [$cell xMin] }] $right $y] \
        [list [expr { [$cell yMax] - $bottom }] $x [expr { $bottom - $height }]] \
        [list [expr { $top - [$cell yMin] }] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] shift x y
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "cts_hooks: $moved clock buffers moved [format %.1f $distance] um clear of a macro"
  return $moved
}

# Move clock cells apart where two of them stand on the same or adjacent
# rows within distance (um) of each other. Two big clock buffers that share
# a rail segment drew the partition's worst drop on both supplies, where the
# tree builder had put a level's buffers at one spot. Each cell in turn
# takes the nearest place, within reach (um) of where it stands, that keeps
# clear of the cells placed before it. The next detailed_placement
# legalizes the moved cells. Returns the number moved.
proc cts_spread_clock_cells { distance reach } {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu $distance]
  set limit [ord::microns_to_dbu $reach]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set step [expr { 10 * [$site getWidth] }]
  set cells {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } { continue }
    if { [string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]] } {
      lappend cells [list [$inst getName] $inst]
    }
  }
  set placed [dict create]
  set moved 0
  foreach entry [lsort -index 0 $cells] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    set row [expr { $y / $row_height }]
    set near {}
    foreach other_row [list [expr { $row - 1 }] $row [expr { $row + 1 }]] {
      if { [dict exists $placed $other_row] } { lappend near {*}[dict get $placed $other_row] }
    }
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set found ""
    for { set offset 0 } { $offset <= $limit && $found eq "" } { incr offset $step } {
      foreach shift [lsort -unique [list $offset [expr { -$offset }]]] {
        set left [expr { $x + $shift }]
        set clear 1
        foreach other $near {
          lassign $other other_left other_right
          if { $left < $other_right + $gap && $left + $width > $other_left - $gap } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set found $left
          break
        }
      }
    }
    if { $found eq "" } { set found $x }
    if { $found != $x } {
      $inst setLocation $found $y
      incr moved
    }
    dict lappend placed $row [list $found [expr { $found + $width }]]
  }
  puts "cts_hooks: $moved of [llength $cells] clock cells moved up to [format %.1f $reach] um to stand [format %.1f $distance] um apart"
  return $moved
}

# Repair setup, then hold with the given delay cells freed. The platform
# bars every *xp* cell, because repair_design takes HB cells as slew
# buffers, so the delay cells are freed for the hold pass alone.
proc cts_repair_hold_with_delay_cells { delay_cells } {
  repair_timing_helper -setup
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
}
