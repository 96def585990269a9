# Hold cells in the partition

set script_name count_hold_cells
source [file join [file dirname [info script]] hold_setup.tcl]

# Read the inputs and the limit
read_settings spef {HOLD_CELL_LIMIT}
set limit $::env(HOLD_CELL_LIMIT)
if { ![string is digit -strict $limit] } {
  fail "HOLD_CELL_LIMIT is not a whole number: $limit"
}

# Read the libraries and the database
set block [read_design]

# Find the inserted cells by name
# repair_timing names its cells holdN, under the hierarchy prefix of the
# net's driver, and the ECO names them eco_hold_N, to which insert_buffer
# appends a number of its own.
set patterns {
  hold*      {^hold[0-9]+$}
  eco_hold_* {^eco_hold_[0-9]+$}
}
set hold_cells [dict create]
set found [dict create hold* 0 eco_hold_* 0]
set prefixed 0
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  dict for { pattern expression } $patterns {
    if { [regexp $expression $leaf] } {
      dict set hold_cells $name $inst
      dict incr found $pattern
      dict incr masters [[$inst getMaster] getName]
      if { $leaf ne $name } {
        incr prefixed
      }
    }
  }
}
set total [dict size $hold_cells]
step "[dict get $found hold*] cells named hold* ($prefixed under a hierarchy prefix),\
  [dict get $found eco_hold_*] named eco_hold_*"
# The ECO may insert none, but a database without repair's cells is not
# one that has been through the clock tree step
if { [dict get $found hold*] == 0 } {
  fail "no cell named hold* in $database"
}
set master_list {}
foreach master [lsort [dict keys $masters]] {
  lappend master_list "$master [dict get $masters $master]"
}
puts "count_hold_cells: masters [join $master_list {, }]"
set delay_masters [lsort [lsearch -all -inline -glob [dict keys $masters] HB*]]
puts "count_hold_cells: HB delay masters: [expr { [llength $delay_masters] ? $delay_masters : {none} }]"

# Sort the loads on one net
# A load is the next hold cell of a chain, an endpoint (a register, a macro
# or an output port) or any other cell, whose input pin is left to the
# timing below. A buffer of the design inside a chain, such as a port
# buffer, is such a cell: the hold path through it finds the endpoint.
proc sort_loads { net result_name } {
  upvar $result_name result
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {OUTPUT INOUT} } {
      dict set result ends [$bterm getName] 1
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin "$name/[[$iterm getMTerm] getName]"
    if { [dict exists $::hold_cells $name] } {
      dict set result next $name 1
    } elseif { [$master isSequential] || [$master isBlock] } {
      dict set result ends $pin 1
    } else {
      dict set result gates $pin 1
    }
  }
}

# Sort the loads of every hold cell
step "following $total cells forward"
set loads [dict create]
dict for { name inst } $hold_cells {
  set result [dict create ends {} next {} gates {}]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      sort_loads [$iterm getNet] result
    }
  }
  dict set loads $name $result
}

# Follow each chain of hold cells to its ends
proc chain_ends { name } {
  if { [dict exists $::chains $name] } {
    return [dict get $::chains $name]
  }
  dict set ::chains $name [dict create ends {} gates {}]
  set own [dict get $::loads $name]
  set ends [dict get $own ends]
  set gates [dict get $own gates]
  foreach next [dict keys [dict get $own next]] {
    set chain [chain_ends $next]
    set ends [dict merge $ends [dict get $chain ends]]
    set gates [dict merge $gates [dict get $chain gates]]
  }
  set chain [dict create ends $ends gates $gates]
  dict set ::chains $name $chain
  return $chain
}
set chains [dict create]
set direct_ends [dict create]
set gate_pins [dict create]
dict for { name inst } $hold_cells {
  set chain [chain_ends $name]
  if { [dict size [dict get $chain ends]] + [dict size [dict get $chain gates]] == 0 } {
    fail "$name reaches no endpoint and no gate"
  }
  set direct_ends [dict merge $direct_ends [dict get $chain ends]]
  set gate_pins [dict merge $gate_pins [dict get $chain gates]]
}
step "chains reach [dict size $direct_ends] endpoints directly and [dict size $gate_pins] gate inputs"

# Time the fast corner with the stage's parasitics
read_stage_timing

# Find the endpoint behind each gate input
# The worst hold path through the gate's input pin names the endpoint that
# the chain protects. Searches through all the pins still open give each
# endpoint's worst path through any of them. A pin's path is its own worst
# when its slack equals the pin's hold slack; a search of its own finds the
# rest.
set gate_handles [dict create]
dict for { name value } $gate_pins {
  dict set gate_handles [timing_pin $name] $name
}
set gate_ends [dict create]
set gate_slacks [dict create]
set open [dict keys $gate_handles]
set searches 0
while { [llength $open] > 0 } {
  incr searches
  step "finding the worst hold paths through [llength $open] gate inputs"
  foreach path_end [find_timing_paths -path_delay min -through $open \
      -endpoint_path_count 1 -group_path_count 1000000] {
    set slack [picoseconds [$path_end slack]]
    set end_name [get_full_name [$path_end pin]]
    foreach pin [[$path_end path] pins] {
      if { ![dict exists $gate_handles $pin] } {
        continue
      }
      set gate [dict get $gate_handles $pin]
      if { ![dict exists $gate_slacks $gate] || $slack < [dict get $gate_slacks $gate] } {
        dict set gate_slacks $gate $slack
        dict set gate_ends $gate $end_name
      }
    }
  }
  set still_open {}
  foreach pin $open {
    set gate [dict get $gate_handles $pin]
    set pin_slack [get_property $pin slack_min]
    if { [dict exists $gate_slacks $gate] && [string is double -strict $pin_slack] && \
         abs([dict get $gate_slacks $gate] - $pin_slack) < 0.01 } {
      continue
    }
    lappend still_open $pin
  }
  if { [llength $still_open] == [llength $open] } {
    break
  }
  set open $still_open
}
set alone 0
foreach pin $open {
  incr alone
  set path_end [lindex [find_timing_paths -path_delay min -through $pin \
    -endpoint_path_count 1 -group_path_count 1] 0]
  set gate [dict get $gate_handles $pin]
  if { $path_end eq "" } {
    dict unset gate_ends $gate
  } else {
    dict set gate_ends $gate [get_full_name [$path_end pin]]
  }
}
step "[dict size $gate_ends] of [dict size $gate_handles] gate inputs with a hold path, from $searches\
  searches through many pins and $alone through one"

# Gather the endpoints of every chain
# A gate input without a hold path stands as an endpoint of its own, which
# fails below.
set cell_ends [dict create]
set endpoints [dict create]
dict for { name inst } $hold_cells {
  set chain [chain_ends $name]
  set ends [dict keys [dict get $chain ends]]
  foreach gate [dict keys [dict get $chain gates]] {
    if { [dict exists $gate_ends $gate] } {
      lappend ends [dict get $gate_ends $gate]
    } else {
      lappend ends $gate
    }
  }
  set ends [lsort -unique [lmap end $ends { get_full_name [timing_pin $end] }]]
  dict set cell_ends $name $ends
  foreach end $ends {
    dict set endpoints $end 1
  }
}

# Find the worst hold path to each endpoint
set end_handles [dict create]
foreach end [dict keys $endpoints] {
  dict set end_handles [timing_pin $end] $end
}
step "finding the worst hold path to each of [dict size $end_handles] endpoints"
set path_ends [find_timing_paths -path_delay min -to [dict keys $end_handles] \
  -endpoint_path_count 1 -group_path_count [dict size $end_handles]]

# Measure the clock arrivals of each path
# A path from an input port starts at its input delay, which counts from the
# clock arrival at the SDC's reference register. Its launch arrival is taken
# as the start of the path, so it includes the port's minimum input delay (0
# ps in the partition's constraints). A register's launch arrival is the
# earliest at its clock pin, read once every path has been read, because a
# query of a pin's arrival can free the paths found before it.
set timing [dict create]
set launch_pins [dict create]
foreach path_end $path_ends {
  set end_name [get_full_name [$path_end pin]]
  if { ![dict exists $endpoints $end_name] } {
    continue
  }
  set path [$path_end path]
  set start [$path start_path]
  set start_pin [$start pin]
  set start_name [get_full_name $start_pin]
  set capture [picoseconds [$path_end target_clk_delay]]
  set entry [dict create start $start_name capture $capture slack [picoseconds [$path_end slack]]]
  if { [get_property $start_pin is_port] } {
    dict set entry source port
    dict set entry launch [picoseconds [$start arrival]]
  } else {
    set pins [$path pins]
    set clock_pin [lindex $pins [expr { [lsearch -exact $pins $start_pin] + 1 }]]
    if { $clock_pin eq "" || ![get_property $clock_pin is_register_clock] } {
      fail "no register clock pin behind $start_name on the path to $end_name"
    }
    dict set entry source register
    dict set launch_pins $end_name $clock_pin
  }
  dict set timing $end_name $entry
}
dict for { end_name clock_pin } $launch_pins {
  set cell [get_property [get_cells -of_objects $clock_pin] ref_name]
  set edge [expr { [regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise" }]
  dict set timing $end_name launch [expr { [get_property $clock_pin arrival_min_$edge] + 0.0 }]
}
dict for { end_name entry } $timing {
  dict set timing $end_name spread [expr { [dict get $entry capture] - [dict get $entry launch] }]
}
step "[dict size $timing] hold paths found"
set untimed {}
foreach end [dict keys $endpoints] {
  if { ![dict exists $timing $end] } {
    lappend untimed $end
  }
}
if { [llength $untimed] > 0 } {
  fail "[llength $untimed] endpoints have no hold path at the fast corner, such as [lindex [lsort $untimed] 0]"
}

# Sort each endpoint into its class
set endpoint_class [dict create]
set other_kinds [dict create]
foreach end [dict keys $endpoints] {
  set start_port ""
  if { [dict get $timing $end source] eq "port" } {
    regsub {\[[0-9]+\]$} [dict get $timing $end start] {} start_port
  }
  lassign [classify_endpoint [timing_pin $end] $start_port] class kind
  if { $kind ne "" } {
    dict lappend other_kinds $kind $end
  }
  dict set endpoint_class $end $class
}

# Give each cell the class of its worst endpoint
set cell_class [dict create]
set cells_per_end [dict create]
set mixed 0
dict for { name ends } $cell_ends {
  set worst ""
  set worst_slack ""
  set classes [dict create]
  foreach end $ends {
    dict set classes [dict get $endpoint_class $end] 1
    dict incr cells_per_end $end
    set slack [dict get $timing $end slack]
    if { $worst_slack eq "" || $slack < $worst_slack } {
      set worst $end
      set worst_slack $slack
    }
  }
  if { [dict size $classes] > 1 } {
    incr mixed
  }
  dict set cell_class $name [dict get $endpoint_class $worst]
}

# Tabulate the classes
set classes [class_order $endpoint_class]
set class_cells [dict create]
set class_masters [dict create]
foreach class $classes {
  dict set class_cells $class 0
}
dict for { name class } $cell_class {
  dict incr class_cells $class
  dict incr class_masters [list $class [[[dict get $hold_cells $name] getMaster] getName]]
}
puts ""
puts "Hold cells by the endpoint that they protect. A cell counts in the class of its worst endpoint,"
puts "an endpoint in its own. The clock spread is the capture less the launch clock arrival on the"
puts "worst hold path to each endpoint at the fast corner, with propagated clocks and before"
puts "pessimism removal (ps)."
if { $parasitics_mode ne "spef" } {
  puts "The parasitics are [string map {_ { }} $parasitics_mode] estimates, not extracted."
}
puts ""
puts [format "%-20s %7s %9s %8s %8s %8s" class cells endpoints min mean max]
set table_cells 0
foreach class $classes {
  set spreads {}
  set count 0
  dict for { end value } $endpoint_class {
    if { $value ne $class } {
      continue
    }
    incr count
    lappend spreads [dict get $timing $end spread]
  }
  set cells [dict get $class_cells $class]
  incr table_cells $cells
  if { [llength $spreads] == 0 } {
    puts [format "%-20s %7d %9d %8s %8s %8s" $class $cells $count - - -]
    continue
  }
  set sum 0.0
  foreach spread $spreads {
    set sum [expr { $sum + $spread }]
  }
  puts [format "%-20s %7d %9d %8.1f %8.1f %8.1f" $class $cells $count \
    [tcl::mathfunc::min {*}$spreads] [expr { $sum / [llength $spreads] }] [tcl::mathfunc::max {*}$spreads]]
}
puts [format "%-20s %7d %9d" total $table_cells [dict size $endpoints]]
puts ""

# Print the details of the classes
foreach class $classes {
  set masters_text {}
  dict for { key count } $class_masters {
    lassign $key master_class master
    if { $master_class eq $class } {
      lappend masters_text "$master $count"
    }
  }
  if { [llength $masters_text] > 0 } {
    puts "count_hold_cells: masters in $class: [join [lsort $masters_text] {, }]"
  }
}
if { [dict size $other_kinds] == 0 } {
  puts "count_hold_cells: other: none"
}
dict for { kind ends } $other_kinds {
  puts "count_hold_cells: other: [llength $ends] endpoints at $kind, such as [lindex [lsort $ends] 0]"
}
set most 0
dict for { end count } $cells_per_end {
  if { $count > $most } {
    set most $count
    set most_end $end
  }
}
puts "count_hold_cells: at most $most cells in front of one endpoint ($most_end)"
puts "count_hold_cells: $mixed cells reach endpoints of more than one class, each counted in its worst endpoint's"
if { $table_cells != $total } {
  fail "the class table holds $table_cells cells of $total"
}

# Judge the total against the limit
step "done"
puts "count_hold_cells: total $total cells"
if { $total > $limit } {
  puts "count_hold_cells: FAIL $total hold cells, over the limit of $limit"
  exit 1
}
puts "count_hold_cells: PASS $total hold cells, within the limit of $limit"
