# Scan insertion by odb

# ASAP7 has SDFHx1 to SDFHx4 in each Vt, with only QN, so a chain inverts at
# every flop. Plain flops come from synthesis as DFFHQNx1 to DFFHQNx3.

# Replace a cell by one of another master with the same name and connections
proc scan_replace_master { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  # Rebuild it in place with the new master
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if { $status ne "NONE" } {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  return $new
}

# Swap every plain flop for its scan twin, with SE on the enable port.
# Flops whose names match one of the exclude patterns stay as they are.
proc scan_swap { enable_port { exclude {} } } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the enable's net, or make one for a port that drives nothing yet
  set enable [[$block findBTerm $enable_port] getNet]
  if { $enable eq "NULL" } {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  # Replace each flop, drive strength and Vt kept
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if { [string match $pattern [$inst getName]] } {
        set skip 1
      }
    }
    if { $skip } {
      incr kept
      continue
    }
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if { $master eq "NULL" } {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
    }
    set new [scan_replace_master $inst $master]
    [$new findITerm SE] connect $enable
    incr swapped
  }

  # Flops that cannot be swapped are an error, not a silent hole in a chain
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^DFF} $master_name] } {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if { [llength $left] > $kept } {
    error "scan: [expr { [llength $left] - $kept }] flops have no scan twin: [lrange $left 0 4]"
  }
  puts "scan: $swapped flops swapped to SDFH, $kept excluded"
  return $swapped
}

# Drop a net's driver cell when the net feeds nothing else
proc scan_remove_dangling { net } {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "" } {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      scan_remove_dangling $input
    }
  }
}

# Stitch the scan flops of one clock into chains by location. The design is
# cut into horizontal stripes of equal flop count, one for each chain, in the
# order of the chains' input pins from south to north. Each chain runs east
# along the lower half of its stripe and back west along the upper half, so
# that it starts and ends near its pins on the west edge. A buffer of the
# given cell (pins A and Y) drives each output port.
proc scan_stitch { clock inputs outputs buffer_cell { gate_port {} } { port_buffer_cell BUFx2_ASAP7_75t_R } } {
  set block [ord::get_db_block]
  set chains [llength $inputs]

  # Collect the scan flops that the clock reaches
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
      set location [$inst getLocation]
      lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    }
  }
  set count [llength $flops]
  if { $count < $chains } {
    error "scan: only $count scan flops on $clock for $chains chains"
  }

  # Order the chains by the height of their input pins
  set order {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set bterm [$block findBTerm [lindex $inputs $chain]]
    if { $bterm eq "NULL" } {
      error "scan: no port [lindex $inputs $chain]"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend order [list $chain [$box yMin]]
  }
  set order [lsort -integer -index 1 $order]

  # Cut the flops, sorted by height, into one stripe for each chain
  set flops [lsort -integer -index 2 $flops]
  set start 0
  set lengths {}
  for { set stripe 0 } { $stripe < $chains } { incr stripe } {
    set chain [lindex $order $stripe 0]
    set end [expr { ($stripe + 1) * $count / $chains }]
    set members [lrange $flops $start [expr { $end - 1 }]]
    set start $end

    # Run east along the lower half, then west along the upper half
    set half [expr { [llength $members] / 2 }]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr { $half - 1 }]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set path [concat $lower $upper]

    # Connect the input port to the first flop, each QN to the next SI
    set in_bterm [$block findBTerm [lindex $inputs $chain]]
    set net [$in_bterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [lindex $inputs $chain]]
      $in_bterm connect $net
    }
    foreach entry $path {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
      }
    }

    # Move the output port from its tie cell to a buffer after the last flop
    set out_bterm [$block findBTerm [lindex $outputs $chain]]
    if { $out_bterm eq "NULL" } {
      error "scan: no port [lindex $outputs $chain]"
    }
    set old [$out_bterm getNet]
    if { $old ne "NULL" } {
      $out_bterm disconnect
      scan_remove_dangling $old
    }
    set port_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $out_bterm connect $port_net
    set last [lindex $path end 0]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] \
      "scan_chain${chain}_buffer"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port_net

    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED

    # Gate the output with a port, so that it stays low outside test, and
    # drive the port from a buffer beside it
    if { $gate_port ne "" } {
      [$driver findITerm B] connect [[$block findBTerm $gate_port] getNet]
      set gated_net [odb::dbNet_create $block "scan_chain${chain}_gated"]
      [$driver findITerm Y] disconnect
      [$driver findITerm Y] connect $gated_net
      set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] \
        "scan_chain${chain}_port_buffer"]
      [$port_buffer findITerm A] connect $gated_net
      [$port_buffer findITerm Y] connect $port_net
      set port_box [[lindex [$out_bterm getBPins] 0] getBBox]
      $port_buffer setLocation [$port_box xMin] [$port_box yMin]
      $port_buffer setPlacementStatus PLACED
    }
    lappend lengths [llength $path]
  }
  puts "scan: $count flops on $clock in $chains chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths]"
}

# Return the flops whose SI a net reaches through buffers, and the chain
# output buffers that it reaches, as kind and instance pairs
proc scan_next { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen [$net getId]] } { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match scan_chain*_buffer [$inst getName]] } {
        lappend found [list end $inst]
      } elseif { [regexp {^SDF} $master] } {
        if { [[$iterm getMTerm] getName] eq "SI" } { lappend found [list flop $inst] }
      } elseif { [regexp {^(BUF|HB)} $master] } {
        set output [$inst findITerm Y]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

# Return the clock driver of a cell, and the drivers above it up to the
# clock port, nearest first
proc scan_clock_path { name } {
  set block [ord::get_db_block]
  set path {}
  for { set depth 0 } { $depth < 64 && $name ne "none" } { incr depth } {
    lappend path $name
    set inst [$block findInst $name]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } { set input [$inst findITerm A] }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { break }
    set name none
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] } { set name [[$iterm getInst] getName] }
    }
  }
  return $path
}

# Stitch the chains of scan_stitch again once the clock tree is built. Each
# chain keeps its flops, its ports and its output buffer. The flops of one
# clock driver (clock gate or leaf buffer) stay together, and the groups
# follow one another by falling arrival at the fast corner, so that a later
# clocked flop launches into an earlier one. Groups within tie (s) of the
# latest count as ties. Of these the group that shares the most of its
# clock path with the current one goes first, because on-chip variation
# counts only the part that differs, and then the nearest. The slow corner
# follows the fast one within a few percent, so it only judges the port
# flops and is reported. The first and last flops face the ports: they are
# taken within window (s) of the mean arrival at both corners and nearest
# their pins. A hop longer than reach (um) gets a buffer of buffer_cell
# beside its launching flop, and no group is left from a flop with less than
# critical (s) of setup slack where another will do, so that long wires stay
# off critical functional nets.
proc scan_restitch { clock inputs outputs buffer_cell { window 10e-12 } { tie 10e-12 } { reach 30 } { critical 150e-12 } } {
  set block [ord::get_db_block]
  set um [expr { double([$block getDbUnitsPerMicron]) }]

  # Read each register's arrival and the mean at both corners
  set arrival {}
  set sum_slow 0.0
  set sum_fast 0.0
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrival $name [list [dict get $corners slow] [dict get $corners fast]]
    set sum_slow [expr { $sum_slow + [dict get $corners slow] }]
    set sum_fast [expr { $sum_fast + [dict get $corners fast] }]
  }
  set mean_slow [expr { $sum_slow / [dict size $arrival] }]
  set mean_fast [expr { $sum_fast / [dict size $arrival] }]
  puts [format "scan: %d registers on %s, mean arrival %.1f ps slow, %.1f ps fast" \
    [dict size $arrival] $clock [expr { $mean_slow * 1e12 }] [expr { $mean_fast * 1e12 }]]

  # Read each flop's setup slack before any change, which would time the
  # design again at every query
  dict for { name corners } $arrival {
    set pin [get_pins -quiet $name/QN]
    set setup($name) 1.0
    if { $pin ne "" } {
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] } { set setup($name) [sta::time_ui_sta $slack] }
    }
  }

  set totals {before 0.0 after 0.0 removed 0 repeaters 0}
  for { set chain 0 } { $chain < [llength $inputs] } { incr chain } {

    # Walk the chain from its input port to its output buffer
    set in_bterm [$block findBTerm [lindex $inputs $chain]]
    set out_bterm [$block findBTerm [lindex $outputs $chain]]
    if { $in_bterm eq "NULL" || $out_bterm eq "NULL" } {
      error "scan: no port [lindex $inputs $chain] or [lindex $outputs $chain]"
    }
    set net [$in_bterm getNet]
    set members {}
    while { 1 } {
      set next [scan_next $net]
      if { [llength $next] != 1 } {
        error "scan: chain $chain has [llength $next] elements after [$net getName]"
      }
      lassign [lindex $next 0] kind inst
      if { $kind eq "end" } { break }
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        error "scan: [$inst getName] in chain $chain has no QN net"
      }
    }
    set buffer $inst
    if { [$buffer getName] ne "scan_chain${chain}_buffer" || [llength $members] < 3 } {
      error "scan: chain $chain ends at [$buffer getName] after [llength $members] flops"
    }
    set head [[[lindex $members 0] findITerm SI] getNet]

    # Note each flop's place, arrival and clock driver
    foreach inst $members {
      set name [$inst getName]
      if { ![dict exists $arrival $name] } {
        error "scan: no clock arrival at $name"
      }
      set box [$inst getBBox]
      set x($name) [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y($name) [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lassign [dict get $arrival $name] slow($name) fast($name)
      set driver($name) none
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if { [$iterm isOutputSignal] } { set driver($name) [[$iterm getInst] getName] }
      }
      if { ![info exists clock_path($driver($name))] } {
        set clock_path($driver($name)) [scan_clock_path $driver($name)]
      }
    }
    foreach { label bterm } [list in $in_bterm out $out_bterm] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x($label) [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y($label) [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lassign [[$buffer findITerm A] getAvgXY] found x(buffer) y(buffer)

    # Pick the port flops near the mean and near their pins. The window
    # widens where fewer than two flops lie inside it.
    set offsets {}
    foreach inst $members {
      set name [$inst getName]
      set offset($name) [expr { max(abs($slow($name) - $mean_slow), abs($fast($name) - $mean_fast)) }]
      lappend offsets $offset($name)
    }
    set limit [expr { max($window, [lindex [lsort -real $offsets] 1]) }]
    set ends {}
    foreach label {in out} {
      set chosen ""
      foreach inst $members {
        set name [$inst getName]
        if { $offset($name) > $limit || $name in $ends } { continue }
        set distance [expr { abs($x($name) - $x($label)) + abs($y($name) - $y($label)) }]
        if { $chosen eq "" || $distance < $chosen_distance } {
          set chosen $name
          set chosen_distance $distance
        }
      }
      lappend ends $chosen
    }
    lassign $ends first last

    # Group the other flops by clock driver
    set groups {}
    foreach inst $members {
      set name [$inst getName]
      if { $name ni $ends } { dict lappend groups $driver($name) $name }
    }
    set group_count [dict size $groups]
    dict for { key names } $groups {
      set total 0.0
      foreach name $names { set total [expr { $total + $fast($name) }] }
      set group_fast($key) [expr { $total / [llength $names] }]
    }

    # Order the groups by falling fast arrival, ties by clock path and place
    set order [list $first]
    set here $first
    set moved 0
    while { [dict size $groups] > 0 } {
      set latest -1.0
      dict for { key names } $groups { set latest [expr { max($latest, $group_fast($key)) }] }
      set current $clock_path($driver($here))
      set chosen ""
      dict for { key names } $groups {
        if { $group_fast($key) < $latest - $tie } { continue }
        set levels 1000
        for { set index 0 } { $index < [llength $clock_path($key)] } { incr index } {
          set other [lsearch -exact $current [lindex $clock_path($key) $index]]
          if { $other >= 0 } {
            set levels [expr { $index + $other }]
            break
          }
        }
        foreach name $names {
          set distance [expr { abs($x($name) - $x($here)) + abs($y($name) - $y($here)) }]
          if { $chosen eq "" || $levels < $chosen_levels || ($levels == $chosen_levels && $distance < $chosen_distance) } {
            set chosen $key
            set chosen_levels $levels
            set chosen_distance $distance
          }
        }
      }
      set left [dict get $groups $chosen]
      dict unset groups $chosen

      # Order the group's flops by nearest neighbour
      set path {}
      while { [llength $left] > 0 } {
        set nearest 0
        set nearest_distance -1
        for { set index 0 } { $index < [llength $left] } { incr index } {
          set name [lindex $left $index]
          set distance [expr { abs($x($name) - $x($here)) + abs($y($name) - $y($here)) }]
          if { $nearest_distance < 0 || $distance < $nearest_distance } {
            set nearest $index
            set nearest_distance $distance
          }
        }
        set here [lindex $left $nearest]
        lappend path $here
        set left [lreplace $left $nearest $nearest]
      }

      # Leave the group from a flop with setup slack to spare, because the
      # hop to the next group can be long and loads the flop's functional
      # net
      for { set index [expr { [llength $path] - 1 }] } { $index >= 0 } { incr index -1 } {
        if { $setup([lindex $path $index]) >= $critical } { break }
      }
      if { $index >= 0 && $index < [llength $path] - 1 } {
        set exit [lindex $path $index]
        set path [concat [lreplace $path $index $index] [list $exit]]
        incr moved
      }
      set order [concat $order $path]
      set here [lindex $order end]
    }
    lappend order $last

    # Measure wire and rising steps of the old and new orders
    set old {}
    foreach inst $members { lappend old [$inst getName] }
    foreach { label names } [list before $old after $order] {
      set wire 0
      set rise_fast 0.0
      set rise_slow 0.0
      set changes 0
      set previous in
      foreach name [concat $names buffer] {
        incr wire [expr { abs($x($name) - $x($previous)) + abs($y($name) - $y($previous)) }]
        if { $name ne "buffer" && $previous ne "in" } {
          set rise_fast [expr { $rise_fast + max(0.0, $fast($name) - $fast($previous)) }]
          set rise_slow [expr { $rise_slow + max(0.0, $slow($name) - $slow($previous)) }]
          if { $driver($name) ne $driver($previous) } { incr changes }
        }
        set previous $name
      }
      set figures($label) [format "%.0f um, %d driver changes, rises %.0f ps fast %.0f ps slow" \
        [expr { $wire / $um }] $changes [expr { $rise_fast * 1e12 }] [expr { $rise_slow * 1e12 }]]
      dict set totals $label [expr { [dict get $totals $label] + $wire / $um }]
    }

    # Connect the input, each QN to the next SI, and the last QN to the buffer
    set stale {}
    foreach inst $members {
      set si [$inst findITerm SI]
      lappend stale [[$si getNet] getName]
      $si disconnect
    }
    lappend stale [[[$buffer findITerm A] getNet] getName]
    [$buffer findITerm A] disconnect
    set net $head
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    [$buffer findITerm A] connect $net

    # Remove buffers left driving nothing. Every flop's QN has a load again,
    # so the removal stops at the flops.
    set count [llength [$block getInsts]]
    foreach name [lsort -unique $stale] {
      set net [$block findNet $name]
      if { $net eq "NULL" } { continue }
      set driver_master ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver_master [[[$iterm getInst] getMaster] getName] }
      }
      if { [regexp {^(BUF|HB)} $driver_master] } { scan_remove_dangling $net }
    }
    set removed [expr { $count - [llength [$block getInsts]] }]
    dict incr totals removed $removed

    # Buffer the long hops
    set repeaters 0
    foreach launch [lrange $order 0 end] capture [concat [lrange $order 1 end] buffer] {
      if { abs($x($capture) - $x($launch)) + abs($y($capture) - $y($launch)) <= $reach * $um } { continue }
      set launch_inst [$block findInst $launch]
      set name scan_chain${chain}_repeater_$repeaters
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
      if { $repeater eq "NULL" } {
        error "scan: cannot create $name"
      }
      set repeater_net [odb::dbNet_create $block ${name}_net]
      set load [expr { $capture eq "buffer" ? [$buffer findITerm A] : [[$block findInst $capture] findITerm SI] }]
      $load disconnect
      $load connect $repeater_net
      [$repeater findITerm A] connect [[$launch_inst findITerm QN] getNet]
      [$repeater findITerm Y] connect $repeater_net
      $repeater setLocation {*}[$launch_inst getLocation]
      $repeater setPlacementStatus PLACED
      incr repeaters
    }
    dict incr totals repeaters $repeaters

    # Report the chain
    foreach { label name pin } [list first $first in last $last out] {
      set ends_text($label) [format "%s (%+.1f ps slow, %+.1f ps fast, %.1f um from its pin)" $name \
        [expr { ($slow($name) - $mean_slow) * 1e12 }] [expr { ($fast($name) - $mean_fast) * 1e12 }] \
        [expr { (abs($x($name) - $x($pin)) + abs($y($name) - $y($pin))) / $um }]]
    }
    puts "scan: chain $chain, [llength $order] flops in $group_count groups and 2 port flops"
    puts "scan:   before $figures(before)"
    puts "scan:   after  $figures(after)"
    puts "scan:   first $ends_text(first)"
    puts "scan:   last  $ends_text(last)"
    puts "scan:   $removed cells removed, $repeaters hops buffered, $moved group exits moved off critical flops"
    array unset x
    array unset y
    array unset slow
    array unset fast
    array unset driver
    array unset offset
    array unset group_fast
  }
  puts [format "scan: %d chains stitched again, wire %.0f um before and %.0f um after, %d cells removed, %d hops buffered" \
    [llength $inputs] [dict get $totals before] [dict get $totals after] [dict get $totals removed] \
    [dict get $totals repeaters]]
}
