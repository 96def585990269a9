# ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl

# Worst slack, violating endpoints and slew misses, for the log
proc eco_report { label } {
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps, setup endpoints %d, hold endpoints %d, slew misses %d" \
    $label [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}

# Extract parasitics and read them at every corner
proc eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  puts "eco: parasitics extracted to $name.spef"
}

# Count the signal nets with two or more pins and no wires
proc eco_unrouted_count { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    if { [$net getWire] eq "NULL" } { incr count }
  }
  return $count
}

# Master and size of every instance
proc eco_snapshot { } {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set snapshot [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
  }
  return $snapshot
}

# Count the swapped instances, and fail on any added, removed or resized
# one, which would need new routing
proc eco_check_swaps { snapshot } {
  set swapped 0
  set block [ord::get_db_block]
  if { [llength [$block getInsts]] != [dict size $snapshot] } {
    error "eco: the instance count changed from [dict size $snapshot] to [llength [$block getInsts]]"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $snapshot $name] } {
      error "eco: new instance $name"
    }
    lassign [dict get $snapshot $name] master width height
    set now [$inst getMaster]
    if { [$now getWidth] != $width || [$now getHeight] != $height } {
      error "eco: $name changed size from $master to [$now getName]"
    }
    if { [$now getName] ne $master } { incr swapped }
  }
  return $swapped
}

# Return the slowest threshold flavor of a cell, or nothing
proc eco_slow_flavor { master } {
  if { [regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor] } {
    set slow "${stem}R"
    if { [[ord::get_db] findMaster $slow] ne "NULL" } { return $slow }
  }
  return ""
}

# Return the next faster threshold flavor of a cell, or nothing
proc eco_fast_flavor { master } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor] } {
    set fast "${stem}[dict get {R L L SL} $flavor]"
    if { [[ord::get_db] findMaster $fast] ne "NULL" } { return $fast }
  }
  return ""
}

# Return the combinational stages of the paths to every endpoint with slack
# under margin (in the SDC's ps), as a dict of instance names and instances.
# The stages are collected first, because a swap rebuilds the timing graph
# under the paths found.
proc eco_path_stages { path_delay margin } {
  set data_ports [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set data_ports [get_full_name $port] 1
  }
  set stages [dict create]
  foreach end [find_timing_paths -path_delay $path_delay -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    # Walk from the start, and skip the launch clock's network
    set pins [[$end path] pins]
    if { [get_full_name [lindex $pins 0]] eq [get_full_name [[$end vertex] pin]] } {
      set pins [lreverse $pins]
    }
    set data 0
    foreach pin $pins {
      if { [get_property $pin is_port] } {
        set data [dict exists $data_ports [get_full_name $pin]]
        continue
      }
      # A register's output starts the data. A clock gate's output is still
      # the launch clock: counting it as data moved the gated trees' leaf
      # buffers to other flavors.
      set cell [get_cells -of_objects $pin]
      if { [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [get_property $cell ref_name]] } {
        set data 1
        continue
      }
      if { !$data || [get_property $pin direction] ne "output" } { continue }
      dict set stages [get_full_name $cell] $cell
    }
  }
  return $stages
}

# Return the worst slack of a kind (slack_max or slack_min) over the outputs
# of a cell, in the SDC's ps
proc eco_output_slack { cell kind } {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] ne "output" } { continue }
    set slack [get_property $pin $kind]
    if { [string is double -strict $slack] && $slack < $worst } { set worst $slack }
  }
  return $worst
}

# Speed up the cells on the worst setup paths by one threshold flavor. A
# swap is taken back if the worst setup slack gets worse or its stage is
# left with hold slack under hold_guard.
proc eco_setup_by_flavor { setup_margin hold_guard } {
  for { set round 1 } { $round <= 10 } { incr round } {
    set stages [eco_path_stages max $setup_margin]
    if { [dict size $stages] == 0 } { break }
    set swaps 0
    dict for { name cell } $stages {
      set old [get_property $cell ref_name]
      set fast [eco_fast_flavor $old]
      if { $fast eq "" } { continue }
      set worst [sta::worst_slack_cmd max]
      replace_cell $cell $fast
      if { [sta::worst_slack_cmd max] < $worst || [eco_output_slack $cell slack_min] < $hold_guard } {
        replace_cell $cell $old
      } else {
        incr swaps
        puts "eco: $name from $old to $fast"
      }
    }
    puts "eco: setup round $round, [dict size $stages] stages under $setup_margin ps, $swaps cells moved to a faster flavor"
    if { $swaps == 0 } { break }
  }
}

# Slow down the cells on the worst hold paths by moving them to the slowest
# threshold flavor. A swap is taken back if its stage is left with setup
# slack under setup_guard, or if the worst setup slack falls below zero.
proc eco_hold_by_flavor { hold_margin setup_guard } {
  for { set round 1 } { $round <= 10 } { incr round } {
    set stages [eco_path_stages min $hold_margin]
    if { [dict size $stages] == 0 } { break }
    set swaps 0
    dict for { name cell } $stages {
      set old [get_property $cell ref_name]
      set slow [eco_slow_flavor $old]
      if { $slow eq "" } { continue }
      set worst [sta::worst_slack_cmd max]
      replace_cell $cell $slow
      if { [sta::worst_slack_cmd max] < min($worst, 0.0) || [eco_output_slack $cell slack_max] < $setup_guard } {
        replace_cell $cell $old
      } else {
        incr swaps
        puts "eco: $name from $old to $slow"
      }
    }
    puts "eco: hold round $round, [dict size $stages] stages under $hold_margin ps, $swaps cells moved to the slow flavor"
    if { $swaps == 0 } { break }
  }
}

# Return the pins over their slew limit, from the checker's own report
proc eco_slew_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Move the driver of every net with a pin over its slew limit to the next
# faster threshold flavor, which sharpens its output edge and keeps its
# footprint. A swap is taken back if the slew misses rise, if the
# worst setup slack gets worse, or if the driver is left with hold slack
# under hold_guard.
proc eco_slew_by_flavor { hold_guard } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set drivers [dict create]
    foreach name [eco_slew_pins] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } { continue }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } { continue }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    if { [dict size $drivers] == 0 } { break }
    set swaps 0
    dict for { name cell } $drivers {
      set old [get_property $cell ref_name]
      set fast [eco_fast_flavor $old]
      if { $fast eq "" } { continue }
      set misses [sta::max_slew_violation_count]
      set worst [sta::worst_slack_cmd max]
      replace_cell $cell $fast
      if { [sta::max_slew_violation_count] > $misses || [sta::worst_slack_cmd max] < min($worst, 0.0) \
           || [eco_output_slack $cell slack_min] < $hold_guard } {
        replace_cell $cell $old
      } else {
        incr swaps
        puts "eco: $name from $old to $fast for slew"
      }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers of nets over their slew limit, $swaps cells moved to a faster flavor"
    if { $swaps == 0 } { break }
  }
}

# Run the ECO in the fill step, on the routed database: setup by moving
# cells to faster threshold flavors, then hold by moving cells to the slow
# flavor. Nothing is added
# or resized, so the wiring stands. Margins are in ps. With an SDC named,
# it is read again once the parasitics are in, so that the port budgets count
# from the routed mean arrival as sign-off's do; the flow's copy counts from
# the one measured after the tree, which put setup 18 ps apart on rst_n.
proc eco_run { setup_margin hold_margin setup_guard { sdc "" } } {
  set_propagated_clock [all_clocks]
  eco_extract 6_eco_before
  if { $sdc ne "" } {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  eco_report "before"
  set snapshot [eco_snapshot]
  set unrouted_before [eco_unrouted_count]

  # Swapping a master calls back into the global router, which must be up.
  # Its incremental pass is never closed, and repair_timing is not used:
  # either destroyed the wires of nets on swapped cells.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  eco_setup_by_flavor $setup_margin $hold_margin
  eco_report "after setup swaps"
  eco_hold_by_flavor $hold_margin $setup_guard
  eco_report "after hold swaps"
  eco_slew_by_flavor $hold_margin
  eco_report "after slew swaps"

  puts "eco: [eco_check_swaps $snapshot] instances swapped, none added, removed or resized"
  set unrouted [eco_unrouted_count]
  if { $unrouted != $unrouted_before } {
    error "eco: $unrouted nets without wires, against $unrouted_before before"
  }

  # Apply the swaps to the routed database in a session of its own.
  # Extraction rewrites the wires in memory, and a database written here lost
  # 14 of the router's patches in the GDS.
  set stream [open $::env(RESULTS_DIR)/6_eco_swaps.tcl w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [lindex [dict get $snapshot [$inst getName]] 0] ne $master } {
      puts $stream [list eco_swap [$inst getName] $master]
    }
  }
  close $stream
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
    $::env(PROJECT_ROOT)/flow/scripts/eco_apply.tcl >@ stdout 2>@ stderr
  puts "eco: swaps applied to 6_1_fill.odb"
}
