# Hold margin of one stage

set script_name hold_by_stage
source [file join [file dirname [info script]] hold_setup.tcl]

# Read the inputs
read_settings "" {}

# Read the libraries and the database
read_design

# Time the fast corner with the stage's parasitics
read_stage_timing

# Find every endpoint under the largest limit
# An endpoint can end paths in more than one group (a register's data and
# a clock gate check), so each keeps its worst slack.
set limits {0 5 10 15}
set worst [picoseconds [sta::worst_slack_cmd min]]
if { $worst > 1e6 } {
  fail "no hold check is timed"
}
step [format "worst hold slack %.2f ps; finding the endpoints under %d ps" $worst [lindex $limits end]]
set path_ends [find_timing_paths -path_delay min -slack_max [lindex $limits end] \
  -endpoint_path_count 1 -group_path_count 10000000]
set slacks [dict create]
set starts [dict create]
foreach path_end $path_ends {
  set slack [picoseconds [$path_end slack]]
  set end_name [get_full_name [$path_end pin]]
  if { [dict exists $slacks $end_name] && [dict get $slacks $end_name] <= $slack } {
    continue
  }
  dict set slacks $end_name $slack
  dict set starts $end_name [get_full_name [[[$path_end path] start_path] pin]]
}
step "[dict size $slacks] endpoints from [llength $path_ends] paths"

# Check the paths against the worst slack
# A worst slack under the largest limit must be the slack of a path found.
if { $worst < [lindex $limits end] } {
  if { [dict size $slacks] == 0 } {
    fail "no hold path found, though the worst hold slack is $worst ps"
  }
  set lowest [tcl::mathfunc::min {*}[dict values $slacks]]
  if { abs($lowest - $worst) > 0.01 } {
    fail "the worst path found has $lowest ps of hold slack, the timer's worst is $worst ps"
  }
}

# Sort each endpoint into its class
set endpoint_class [dict create]
dict for { end slack } $slacks {
  set pin [timing_pin $end]
  set start_port ""
  set start_pin [sta::find_pin [dict get $starts $end]]
  if { $start_pin ne "NULL" && $start_pin ne "" && [get_property $start_pin is_port] } {
    regsub {\[[0-9]+\]$} [dict get $starts $end] {} start_port
  }
  dict set endpoint_class $end [lindex [classify_endpoint $pin $start_port] 0]
}

# Tabulate the endpoints under each limit
set classes [class_order $endpoint_class]
set header [format "%-20s %8s" class worst]
foreach limit $limits {
  append header [format " %9s" "under $limit"]
}
puts ""
puts "Hold endpoints at the fast corner under each slack (ps), with propagated clocks, from"
if { $parasitics_mode eq "spef" } {
  puts "$database with $parasitics and $constraints."
} else {
  puts "$database with [string map {_ { }} $parasitics_mode] parasitics and $constraints."
}
puts "An endpoint counts in the class of its worst path. The worst column is over those endpoints."
puts ""
puts $header
set totals [dict create]
foreach class $classes {
  set class_slacks {}
  dict for { end value } $endpoint_class {
    if { $value eq $class } {
      lappend class_slacks [dict get $slacks $end]
    }
  }
  set class_worst -
  if { [llength $class_slacks] > 0 } {
    set class_worst [format %.2f [tcl::mathfunc::min {*}$class_slacks]]
  }
  set line [format "%-20s %8s" $class $class_worst]
  foreach limit $limits {
    set count 0
    foreach slack $class_slacks {
      if { $slack < $limit } {
        incr count
      }
    }
    dict incr totals $limit $count
    append line [format " %9d" $count]
  }
  puts $line
}
set line [format "%-20s %8.2f" total $worst]
foreach limit $limits {
  append line [format " %9d" [dict get $totals $limit]]
}
puts $line
puts ""

# Name the worst path
if { [dict size $slacks] > 0 } {
  set worst_end ""
  dict for { end slack } $slacks {
    if { $worst_end eq "" || $slack < [dict get $slacks $worst_end] } {
      set worst_end $end
    }
  }
  puts [format "hold_by_stage: worst path %s to %s, %.2f ps" [dict get $starts $worst_end] $worst_end \
    [dict get $slacks $worst_end]]
}
set counts {}
foreach limit $limits {
  lappend counts "under $limit: [dict get $totals $limit]"
}
puts [format "hold_by_stage: worst %.2f ps, endpoints %s" $worst [join $counts {, }]]
step "done"
