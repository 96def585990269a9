# Partition power by group

set started [clock seconds]

proc step { text } {
  puts "power_groups: $text ([expr { [clock seconds] - $::started }] s)"
}

proc require_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "missing or empty file $path"
  }
}

proc milliwatts { watts } {
  return [format %.3f [expr { $watts * 1e3 }]]
}

proc percent { part whole } {
  return [format %.1f%% [expr { 100.0 * $part / $whole }]]
}

# Read the [power] settings of a sign-off configuration
# Only the macro additions change the figure here. Any other key that could move the corner, mode or supplies fails
# the run, and so does a line that this reader does not understand.
proc power_settings { path } {
  set section ""
  set include ""
  set added {}
  set number 0
  set in [open $path]
  foreach line [split [read $in] \n] {
    incr number
    set text [string trim [regsub {\s#.*$} $line ""]]
    if { $text eq "" || [string index $text 0] eq "#" } {
      continue
    }
    if { [regexp {^\[\[?([^\]]+)\]\]?$} $text -> section] } {
      continue
    }
    if { $section eq "" && [regexp {^include\s*=\s*"([^"]+)"$} $text -> include] } {
      continue
    }
    if { $section ne "power" } {
      continue
    }
    if { [regexp {^macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.]+)$} $text -> macro value] } {
      dict set added $macro $value
    } elseif { ![regexp {^(workload|from_ns|to_ns)\s*=} $text] } {
      error "$path:$number: power setting '$text' is not read by this script"
    }
  }
  close $in
  return [list $include $added]
}

if { [catch {

# Check every input before reading any
foreach name {POWER_DB POWER_SPEF POWER_SIGNOFF POWER_CONFIG POWER_CLOCK FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set database $::env(POWER_DB)
set parasitics $::env(POWER_SPEF)
set signoff_run $::env(POWER_SIGNOFF)
set config $::env(POWER_CONFIG)
set clock_port $::env(POWER_CLOCK)
set activity $signoff_run/activity/activity.tcl
set ports $signoff_run/power/ports.sdc
set report $signoff_run/report.json
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L SL} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
}
set libraries [lmap library $libraries { file join $lib_dir $library }]

# Take the SRAM views of the sign-off run
# The kit's views time rd_out by a clock-to-output arc, which OpenSTA does not cross when it spreads activity, so the
# activity set on rd_out never reaches it or its loads (1.1 mW less on release 1.3). The run's copies time rd_out as
# combinational from clk, and its power figure rests on them.
set macro_libraries [lsort [glob -nocomplain $signoff_run/power/macro*.lib]]
if { [llength $macro_libraries] == 0 } {
  error "no SRAM views in $signoff_run/power"
}
lappend libraries {*}$macro_libraries
foreach path [concat $libraries [list $database $parasitics $activity $ports $report $config]] {
  require_file $path
}

# Take the macro additions from the configuration and its limits
lassign [power_settings $config] include added
if { $include ne "" } {
  require_file $include
  lassign [power_settings $include] nested more
  if { $nested ne "" } {
    error "$include includes $nested, which this script does not follow"
  }
  set added [dict merge $added $more]
}
if { [dict size $added] == 0 } {
  error "no power.macro_mw in [concat $config $include]"
}
dict for {macro value} $added {
  step "each $macro adds $value mW, from power.macro_mw"
}

# Read the sign-off run's figure, window and inputs
set summary [exec python3 -c {
import json, sys
run = json.load(open(sys.argv[1]))
power = run["checks"]["power"]
print("status", power["status"])
print("figure", run["figures"]["power_mw"])
for item in power["items"]:
    print("item", item["text"])
for note in power["notes"]:
    print("note", note)
for path, digest in run["inputs"].items():
    print("input", digest, path)
} $report]
set signoff_mw ""
set inputs {}
foreach line [split $summary \n] {
  if { [regexp {^status (\S+)$} $line -> status] } {
    if { $status ne "pass" } {
      error "the power check of $report did not pass ($status)"
    }
  } elseif { [regexp {^figure (\S+)$} $line -> signoff_mw] } {
  } elseif { [regexp {^(item|note) (.*)$} $line -> kind text] } {
    step "sign-off $kind: $text"
  } elseif { [regexp {^input (\S+) (.*)$} $line -> digest path] } {
    dict set inputs $digest $path
  } else {
    error "unparsed line '$line' from $report"
  }
}
if { ![string is double -strict $signoff_mw] } {
  error "no power figure in $report"
}

# Check that the sign-off run read this database
# The activity belongs to the netlist that the run simulated, so a database that the run did not read fails here.
set digest [lindex [exec sha256sum $database] 0]
if { ![dict exists $inputs $digest] } {
  error "the sign-off run in $signoff_run did not read $database (sha256 $digest)"
}
step "$database is the run's [dict get $inputs $digest]"

# Read the typical corner
step "reading [llength $libraries] Liberty files at TT"
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
step "reading $database"
read_db $database
if { [[ord::get_db] hasHierarchy] } {
  error "$database has a module hierarchy, and this script counts a flat one only"
}

# Read the parasitics
step "reading $parasitics"
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
if { ![read_spef $parasitics] } {
  error "read_spef failed on $parasitics"
}
sta::set_path_divider /

# Check the annotation
# A driver whose net has no load (a tree's dummy load, an unread input) carries no signal, so only a loaded driver
# without parasitics fails the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set unloaded 0
foreach line [split $annotation \n] {
  if { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    incr missing $count
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      error "annotation report names $name, which is no pin or port"
    }
    if { [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1 } {
      if { $missing < 20 } {
        puts "power_groups: no parasitics on $name"
      }
      incr missing
    } else {
      incr unloaded
    }
  } elseif { ![regexp {^(Found \d+ unannotated drivers\.|  \S+|)$} $line] } {
    error "unparsed annotation line '$line'"
  }
}
if { $missing > 0 } {
  error "$missing loaded drivers lack parasitics"
}
step "every loaded net annotated, $unloaded drivers without load skipped"

# Set the ports and the activity as the sign-off run did
# The run's port file gives loads in pF, so the units are set first. Its activity file sets every pin from the
# workload's window, keeping its values in the namespace ::so.
set_cmd_units -time ns -capacitance pF -resistance kOhm
step "reading $ports"
source $ports
step "reading $activity"
namespace eval ::so {}
source $activity
set pins 0
set unset 0
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] eq "NULL" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    incr pins
    if { [lindex [get_property $pin activity] 2] ne "user" } {
      incr unset
    }
  }
}
if { $pins == 0 } {
  error "no connected pins"
}
step "activity set on [expr { $pins - $unset }] of $pins pins"
if { $unset > 0.05 * $pins } {
  error "$unset of $pins pins have no activity from $activity"
}

# Take each instance's power
step "computing instance power"
set scene [sta::cmd_scene]
set power {}
set masters {}
set without_liberty {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  dict set masters $name [get_property $inst ref_name]
  if { [$inst liberty_cell] eq "NULL" } {
    lappend without_liberty $name
    continue
  }
  dict set power $name [sta::instance_power $inst $scene]
}
foreach name $without_liberty {
  set master [[[ord::get_db_block] findInst [string map {\\ {}} $name]] getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr { [$term getSigType] ni {POWER GROUND} }]
  }
  if { $signals > 0 } {
    error "$name ([$master getName]) has no Liberty view"
  }
}
set design [sta::design_power $scene]
set design_w [lindex $design 3]
step "[dict size $power] instances, [llength $without_liberty] without Liberty and without signal pins"

# Mark the clock network
# The power was taken without clocks, as the sign-off run does. The clock created here only marks the pins that carry
# it, through the tree's buffers, inverters, gates and dummy loads, so its period does not matter. The SRAM views read
# above pass clk to rd_out as a combinational arc, so those arcs are disabled first, or the clock would spread into the
# logic that the SRAMs drive.
if { [get_ports -quiet $clock_port] eq "" } {
  error "no clock port $clock_port"
}
set outputs [get_lib_pins -quiet */fakeram7_*/rd_out*]
if { [llength $outputs] == 0 } {
  error "no rd_out pins in the SRAM views"
}
set_disable_timing $outputs
create_clock -name power_groups -period 1.0 [get_ports $clock_port]
set clocked {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if { [llength [get_property $pin clocks]] == 0 } {
    continue
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  if { [get_property $inst is_clock_gate] } {
    set kind "clock gates"
  } elseif { [regexp {(^|/)clkload[0-9]+$} [string map {\\ {}} $name]] } {
    set kind "dummy loads"
  } elseif { [get_property $inst is_buffer] || [get_property $inst is_inverter] } {
    set kind "buffers and inverters"
  } else {
    set kind "other cells"
  }
  dict set clocked $name $kind
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
step "the clock reaches outputs of [dict size $clocked] instances, [dict size $registers] instances are registers"

# Sort the instances into groups
# An SRAM is counted first, then a cell that hold repair or the ECO inserted (by name), then the clock network, then a
# register. Every other cell is other logic. Fill, decap and well taps have no Liberty view and no power.
set groups {sram hold clock register other}
set titles {sram "SRAMs" hold "hold cells" clock "clock network" register "registers" other "other logic"}
foreach group $groups {
  dict set sums $group {0.0 0.0 0.0 0.0}
  dict set counts $group 0
}
set hold_clocked 0
set tree_counts {}
set tree_power {}
dict for {name values} $power {
  set master [dict get $masters $name]
  set plain [string map {\\ {}} $name]
  if { [string match fakeram7_* $master] } {
    set group sram
  } elseif { [regexp {(^|/)(hold|eco_hold_)[0-9]+$} $plain] } {
    set group hold
    incr hold_clocked [dict exists $clocked $name]
  } elseif { [dict exists $clocked $name] } {
    set group clock
    set kind [dict get $clocked $name]
    if { ![dict exists $tree_power $kind] } {
      dict set tree_power $kind 0.0
    }
    dict incr tree_counts $kind
    dict set tree_power $kind [expr { [dict get $tree_power $kind] + [lindex $values 3] }]
  } elseif { [dict exists $registers $name] } {
    set group register
  } else {
    set group other
  }
  dict set sums $group [lmap sum [dict get $sums $group] value $values { expr { $sum + $value } }]
  dict incr counts $group
}
if { $hold_clocked > 0 } {
  step "$hold_clocked hold cells drive the clock and are counted as hold cells"
}

# Check the named clock buffers of the SRAMs
set macro_buffers 0
dict for {name master} $masters {
  if { [string match clkbuf_macro_* [string map {\\ {}} $name]] } {
    incr macro_buffers
    if { ![dict exists $clocked $name] } {
      error "$name is not in the clock network"
    }
  }
}
step "$macro_buffers SRAM clock buffers clkbuf_macro_* in the clock network"

# Add the macro power that the configuration states
set sram_added 0.0
dict for {name master} $masters {
  if { [dict exists $added $master] } {
    set sram_added [expr { $sram_added + [dict get $added $master] * 1e-3 }]
  }
}
foreach group $groups {
  dict set extra $group 0.0
}
dict set extra sram $sram_added
set total_w [expr { $design_w + $sram_added }]

# Print the table
set header [format "%-14s %7s %9s %9s %9s %9s %9s %7s" group cells internal switching leakage added total share]
puts "power_groups: power in mW, TT, from the workload window of $signoff_run"
puts "power_groups: $header"
set groups_w 0.0
foreach group $groups {
  lassign [dict get $sums $group] internal switching leakage own
  set sum [expr { $own + [dict get $extra $group] }]
  set groups_w [expr { $groups_w + $sum }]
  puts "power_groups: [format "%-14s %7d %9s %9s %9s %9s %9s %7s" [dict get $titles $group] [dict get $counts $group] \
    [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts [dict get $extra $group]] \
    [milliwatts $sum] [percent $sum $total_w]]"
}
lassign $design internal switching leakage
puts "power_groups: [format "%-14s %7d %9s %9s %9s %9s %9s %7s" total [dict size $power] [milliwatts $internal] \
  [milliwatts $switching] [milliwatts $leakage] [milliwatts $sram_added] [milliwatts $total_w] 100.0%]"
lassign [dict get $sums clock] internal switching
puts "power_groups: clock network: [milliwatts $switching] mW of it is switching of the clock nets,\
  [milliwatts $internal] mW internal"
foreach kind [lsort [dict keys $tree_counts]] {
  puts "power_groups: clock network: [dict get $tree_counts $kind] $kind, [milliwatts [dict get $tree_power $kind]] mW"
}

# Check the sum of the groups
set difference [expr { abs($groups_w - $total_w) / $total_w }]
set verdict [expr { $difference <= 0.001 ? "PASS" : "FAIL" }]
puts "power_groups: sum check $verdict: groups [milliwatts $groups_w] mW, total [milliwatts $total_w] mW,\
  difference [format %.4f [expr { 100.0 * $difference }]]% (at most 0.1%)"
if { $verdict ne "PASS" } {
  error "the groups do not add up to the total"
}

# Compare with the sign-off figure
set gap [expr { $total_w * 1e3 - $signoff_mw }]
puts "power_groups: sign-off figure [format %.3f $signoff_mw] mW, this run [milliwatts $total_w] mW,\
  difference [format %+.3f $gap] mW ([format %+.3f [expr { 100.0 * $gap / $signoff_mw }]]%)"

# Count the standard cells and their area
# Fill, decap and well taps carry no logic and are left out, as in the sign-off figure of cell area.
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $units }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
      set slvt_area [expr { $slvt_area + $area }]
    }
  }
}
if { $cells == 0 } {
  error "no standard cells in $database"
}
puts "power_groups: cell area [format %.2f $cell_area] um2 in $cells standard cells,\
  [format %.2f [expr { $cell_area + $macro_area }]] um2 with $macros macros"
puts "power_groups: SLVT $slvt of $cells standard cells ([percent $slvt $cells]),\
  [format %.2f $slvt_area] of [format %.2f $cell_area] um2 ([percent $slvt_area $cell_area])"
step "PASS"

} message] } {
  puts "power_groups: FAIL $message"
  exit 1
}
