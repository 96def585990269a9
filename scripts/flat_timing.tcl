# Flat timing across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set constraints $::env(FLAT_SDC)
set results $::env(FLAT_RESULTS)
set report $::env(FLAT_REPORT)
set run "$mode $corner"
set started [clock seconds]

proc step { text } {
  puts "flat_timing: $::run: $text ([expr { [clock seconds] - $::started }] s)"
}

proc picoseconds { seconds } {
  return [format %.1f [expr { [sta::time_sta_ui $seconds] + 0.0 }]]
}

proc require_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "missing or empty file $path"
  }
}

# Find the corner's libraries
# The cell libraries are the platform's WC and BC sets for LVT, RVT and SLVT. The SRAMs have a typical view only, and
# the mode constraints derate them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend libraries fakeram7_64x256.lib fakeram7_256x34.lib fakeram_256x64.lib

# Check every input before reading any
set ra_netlist $::env(FLAT_RA_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set ra_spef $::env(FLAT_RA_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
foreach path [concat [lmap library $libraries { file join $lib_dir $library }] \
    [list $ra_netlist $top_netlist $ra_spef $top_spef $constraints]] {
  require_file $path
}

# Read the libraries
step "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty [file join $lib_dir $library]
}

# Link the top over the partition's netlist
# No Liberty view of bira_ra is read, so u_ra can only link to the netlist. A missing cell fails the link instead of
# becoming a black box.
step "reading netlists $ra_netlist and $top_netlist"
read_verilog $ra_netlist
read_verilog $top_netlist
if { ![link_design -no_black_boxes hornby_bira] || ![sta::network_is_linked] } {
  error "hornby_bira did not link"
}
set partition [get_cells u_ra]
if { [get_property $partition ref_name] ne "bira_ra" || ![get_property $partition is_hierarchical] } {
  error "u_ra is not linked to the bira_ra netlist"
}
set partition_cells [llength [get_cells u_ra/*]]
if { $partition_cells == 0 } {
  error "u_ra holds no cells"
}
step "linked hornby_bira with $partition_cells cells in u_ra"

# Read the parasitics
# The top goes first. A block SPEF read after it joins its port nets to the top's nets at the u_ra pins, but a top SPEF
# read after the block replaces those nets and leaves the loads beyond the pins unannotated.
step "reading $top_spef"
if { ![read_spef $top_spef] } {
  error "read_spef failed on $top_spef"
}
step "reading $ra_spef into u_ra"
if { ![read_spef -path u_ra $ra_spef] } {
  error "read_spef failed on $ra_spef"
}

# Check the annotation
# Only a driver whose net has no load carries no signal, so every other unannotated or partly annotated driver fails
# the run.
step "checking parasitic annotation"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set out [open $report w]
puts $out "Flat timing of hornby_bira, mode $mode, corner $corner\n"
puts $out "Parasitic annotation\n$annotation"
close $out
set missing {}
set unloaded 0
set section ""
set listed 0
set expected 0
foreach line [split $annotation \n] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
    if { $listed != $expected } {
      error "annotation report lists $listed of $expected $section drivers"
    }
    set section $kind
    set expected $count
    set listed 0
  } elseif { [regexp {^ (\S+)$} $line -> name] && $section ne "" } {
    incr listed
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      error "annotation report names $name, which is no pin or port"
    }
    if { [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1 } {
      lappend missing "$section $name"
    } else {
      incr unloaded
    }
  } elseif { [regexp {^  \S+$} $line] && $section eq "partially unannotated" } {
  } elseif { $line ne "" } {
    error "unparsed annotation line '$line'"
  }
}
if { $listed != $expected } {
  error "annotation report lists $listed of $expected $section drivers"
}
if { $section ne "partially unannotated" } {
  error "annotation report is incomplete"
}
if { [llength $missing] > 0 } {
  foreach name [lrange $missing 0 19] {
    puts "flat_timing: $run: $name"
  }
  error "[llength $missing] drivers with loads lack parasitics"
}
step "every loaded net annotated, $unloaded drivers without load skipped"

# Read the mode's constraints with the clocks propagated
step "reading $constraints"
set ::clock_tree_built 1
read_sdc $constraints
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  step "budgets on $clock count from $pin"
}

# Derate the partition's SRAMs
# The top's constraints derate its own SRAM only. The partition's two have a typical view as well, so they take the
# derate of the partition's own constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]
step "constraints read"

# Hold test_mode short of the clock gates
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1, so test_mode held at the port leaves every
# gated register unclocked in the test modes. The gate passes the clock either way, so the constant is moved from the
# port to every leaf load of the net, through its buffers, except the ICGs' SE pins.
set test_mode_held {}
set test_mode_free {}
if { $mode in {shift capture} } {
  set test_mode [get_ports test_mode]
  if { [sta::pin_case_logic_value [sta::get_port_pin $test_mode]] ne "1" } {
    error "$constraints does not hold test_mode at 1"
  }

  # Walk the net flat from the port
  set buffers 0
  set pending [get_fanout -from $test_mode -flat -pin_levels 1 -trace_arcs all]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_buffer] } {
      incr buffers
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend pending {*}[get_fanout -from $output -flat -pin_levels 1 -trace_arcs all]
    } elseif { [get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "SE" } {
      lappend test_mode_free $pin
    } else {
      lappend test_mode_held $pin
    }
  }
  if { [llength $test_mode_held] == 0 || [llength $test_mode_free] == 0 } {
    error "test_mode reaches [llength $test_mode_held] loads and [llength $test_mode_free] clock gate SE pins"
  }

  # Move the constant
  unset_case_analysis $test_mode
  set_case_analysis 1 $test_mode_held
  step "test_mode held at [llength $test_mode_held] loads behind $buffers buffers,\
    [llength $test_mode_free] clock gate SE pins left free"

  # Check the constants that stay
  set scan_value [dict get {shift 1 capture 0} $mode]
  set scan_pin [sta::get_port_pin [get_ports scan_en]]
  if { [sta::pin_case_logic_value $scan_pin] ne $scan_value || [sta::pin_sim_logic_value $scan_pin] ne $scan_value } {
    error "scan_en is not held at $scan_value"
  }
  foreach pin $test_mode_held {
    if { [sta::pin_sim_logic_value $pin] ne "1" } {
      error "test_mode load [get_full_name $pin] is not held at 1"
    }
  }
  foreach pin $test_mode_free {
    if { [sta::pin_sim_logic_value $pin] ne "X" } {
      error "clock gate pin [get_full_name $pin] is still held at [sta::pin_sim_logic_value $pin]"
    }
  }
  step "scan_en held at $scan_value"

  # List the pins in the report
  set out [open $report a]
  puts $out "\nCase analysis of test_mode\n"
  puts $out "Held at 1 at [llength $test_mode_held] loads:"
  foreach pin $test_mode_held {
    puts $out " [get_full_name $pin]"
  }
  puts $out "Left free at [llength $test_mode_free] clock gate SE pins:"
  foreach pin $test_mode_free {
    puts $out " [get_full_name $pin]"
  }
  close $out
}

# Find the registers that no clock reaches
# Behind a gate held open by a constant, a register sees the clock's fall alone, and that still names the clock at its
# pin. A register clock pin therefore counts as clocked only when both edges of a clock arrive, early and late.
step "checking register clocks"
set register_clocks [all_registers -clock_pins]
if { [llength $register_clocks] == 0 } {
  error "no register clock pin found"
}
set clock_names [dict create]
foreach pin $register_clocks {
  dict set clock_names [get_full_name $pin] 1
}
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
if { [llength $macros] == 0 } {
  error "no SRAM found"
}
foreach macro $macros {
  set macro_clocks [get_pins -quiet -of_objects $macro -filter "is_register_clock == 1"]
  if { [llength $macro_clocks] != 1 || ![dict exists $clock_names [get_full_name $macro_clocks]] } {
    error "SRAM [get_full_name $macro] has no register clock pin among the registers"
  }
}
set unclocked {}
foreach pin $register_clocks {
  set clocked [expr { [llength [get_property $pin clocks]] > 0 }]
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set arrival [get_property $pin $property]
    if { ![string is double -strict $arrival] } {
      error "unparsed $property '$arrival' at [get_full_name $pin]"
    }
    if { abs($arrival) > 1e20 } {
      set clocked 0
    }
  }
  if { !$clocked } {
    lappend unclocked [get_full_name $pin]
  }
}
set unclocked [lsort -dictionary $unclocked]
set clock_count "[llength $register_clocks] register clock pins, [llength $macros] of them on SRAMs,\
  [llength $unclocked] unclocked"
step $clock_count

# Count the unclocked registers by block
set blocks [dict create]
foreach name $unclocked {
  regexp {^(u_ra/)?[^/]+} $name block
  dict incr blocks $block
}
set out [open $report a]
puts $out "\nRegister clocks\n"
puts $out $clock_count
dict for {block count} $blocks {
  puts $out [format "%6d in %s" $count $block]
  step "$count unclocked in $block"
}
if { [llength $unclocked] > 0 } {
  puts $out "First of them:"
}
foreach name [lrange $unclocked 0 19] {
  puts $out " $name"
}
close $out

# Collect the pins and registers that bound each path group
proc pins { pattern } {
  set found [get_pins -quiet $pattern]
  if { $found eq "" } {
    error "no pin matches $pattern"
  }
  return $found
}
set ingress_ports [get_ports {in_valid* in_data*}]
set ready_ports [get_ports in_ready*]
set ingress_pins [pins {u_ra/in_valid* u_ra/in_data*}]
set ready_pins [pins u_ra/in_ready*]
set ra_inputs [get_pins -quiet u_ra/* -filter "direction == input"]
set ra_outputs [get_pins -quiet u_ra/* -filter "direction == output"]
set ra_registers {}
foreach register [all_registers] {
  if { [string match u_ra/* [get_full_name $register]] } {
    lappend ra_registers $register
  }
}
if { [llength $ingress_ports] != 520 || [llength $ready_ports] != 8 || [llength $ra_inputs] == 0
     || [llength $ra_outputs] == 0 || [llength $ra_registers] == 0 } {
  error "path group bounds are incomplete"
}

# Report the worst slack of a group of paths, and its worst path
# In ra_off the clamps hold every partition output, so no path leaves u_ra and the groups that do say so.
proc worst { name side blocked args } {
  set delay [dict get {setup max hold min} $side]
  set options {-format full_clock_expanded -fields {slew cap net} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  set worst_end ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if { $worst_end eq "" || [$end slack] < [$worst_end slack] } {
      set worst_end $end
    }
  }
  set out [open $::report a]
  puts $out "\n$name $side\n"
  if { $worst_end eq "" } {
    puts $out "No path found."
  }
  close $out
  if { $worst_end eq "" } {
    set value [expr { $blocked ? "blocked" : "none" }]
  } else {
    set value [picoseconds [$worst_end slack]]
    sta::redirect_file_append_begin $::report
    set failed [catch { sta::report_path_ends [list $worst_end] } message]
    sta::redirect_file_end
    if { $failed } {
      error $message
    }
  }
  puts $::results_out "${name}_$side $value"
  step "$name $side $value"
}

set blocked [expr { $mode eq "ra_off" }]
set results_out [open $results w]

# Record the register clocks and the test_mode loads
puts $results_out "registers [llength $register_clocks]"
puts $results_out "unclocked [llength $unclocked]"
foreach name [lrange $unclocked 0 2] {
  puts $results_out "unclocked_pin $name"
}
if { [llength $test_mode_free] > 0 } {
  puts $results_out "test_mode_held [llength $test_mode_held]"
  puts $results_out "test_mode_free [llength $test_mode_free]"
}

# Whole design
step "timing the whole design"
foreach side {setup hold} delay {max min} {
  worst design $side 0
  set violations [sta::endpoint_violation_count $delay]
  puts $results_out "${side}_violations $violations"
  step "$side violating endpoints $violations"
}
set tns [picoseconds [sta::total_negative_slack_cmd max]]
puts $results_out "setup_tns $tns"
step "setup TNS $tns"
set out [open $report a]
puts $out "\nViolating endpoints\n"
close $out
report_checks -path_delay min_max -group_path_count 20 -slack_max 0 -format end -digits 1 >> $report

# Path groups
foreach side {setup hold} {
  worst ingress $side 0 -from $ingress_ports -through $ingress_pins
  worst in_ready $side $blocked -through $ready_pins -to $ready_ports
  worst boundary_in $side 0 -through $ra_inputs
  worst boundary_out $side $blocked -through $ra_outputs
  worst inside $side 0 -from $ra_registers -to $ra_registers
}

puts $results_out complete
close $results_out
step "done"
