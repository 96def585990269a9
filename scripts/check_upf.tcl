# Power intent check in OpenROAD

set root [file dirname [file dirname [file normalize [info script]]]]
set upf_file [expr { [info exists ::env(UPF_FILE)] ? $::env(UPF_FILE) : "$root/upf/hornby_bira.upf" }]
set database [expr { [info exists ::env(UPF_DB)] ? $::env(UPF_DB) : "$root/build/hornby_bira/placed.odb" }]
set work "$root/build/netcheck/upf"
file mkdir $work

set passed 0
set failed 0

proc result { name ok text } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc finish {} {
  global passed failed
  puts "upf: $passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

# Record the supply and state commands that this OpenROAD does not read.
# read_upf sources the file as Tcl, so these procedures take their place.
set supply_ports {}
set pst_supplies {}
array set supply_nets {}
array set net_ports {}
array set primary {}
array set port_states {}
array set pst_states {}
array set isolation_power {}
array set isolation_ground {}
array set isolation_elements {}

proc create_supply_port { name args } {
  lappend ::supply_ports $name
}

proc create_supply_net { name args } {
  set domain [lindex $args [expr { [lsearch $args -domain] + 1 }]]
  lappend ::supply_nets($name) $domain
}

proc connect_supply_net { name args } {
  set ::net_ports($name) [lindex $args [expr { [lsearch $args -ports] + 1 }]]
}

proc set_domain_supply_net { domain args } {
  set power [lindex $args [expr { [lsearch $args -primary_power_net] + 1 }]]
  set ground [lindex $args [expr { [lsearch $args -primary_ground_net] + 1 }]]
  set ::primary($domain) [list $power $ground]
}

proc add_port_state { port args } {
  foreach { key value } $args {
    if { $key eq "-state" } {
      lappend ::port_states($port) [lindex $value 0]
    }
  }
}

proc create_pst { name args } {
  set ::pst_supplies [lindex $args [expr { [lsearch $args -supplies] + 1 }]]
}

proc add_pst_state { name args } {
  set ::pst_states($name) [lindex $args [expr { [lsearch $args -state] + 1 }]]
}

# OpenROAD's set_isolation takes neither supply options nor -elements, so
# keep them aside.
rename set_isolation openroad_set_isolation
proc set_isolation { name args } {
  set kept {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set key [lindex $args $index]
    if { $key eq "-update" } {
      lappend kept $key
      continue
    }
    set value [lindex $args [incr index]]
    if { $key eq "-isolation_power_net" } {
      set ::isolation_power($name) $value
    } elseif { $key eq "-isolation_ground_net" } {
      set ::isolation_ground($name) $value
    } elseif { $key eq "-elements" } {
      set ::isolation_elements($name) $value
    } else {
      lappend kept $key $value
    }
  }
  openroad_set_isolation {*}$kept $name
}

# Read the design and the power intent
puts "upf: reading $database"
if { ![file exists $database] } {
  result database 0 "no database $database"
  finish
}
read_db $database
set block [ord::get_db_block]
puts "upf: reading $upf_file"
if { [catch { read_upf -file $upf_file } message] } {
  result read_upf 0 "OpenROAD stopped: $message"
  finish
}
result read_upf 1 "OpenROAD read [file tail $upf_file]"

# Check the domains and their elements
array set elements {}
foreach domain [$block getPowerDomains] {
  set elements([$domain getName]) [$domain getElements]
}
result "domain PD_TOP" [expr { [info exists elements(PD_TOP)] && $elements(PD_TOP) eq "." }] \
  "elements [expr { [info exists elements(PD_TOP)] ? $elements(PD_TOP) : {none} }]"
set partition [$block findInst u_ra]
set partition_ok [expr { [info exists elements(PD_RA)] && $elements(PD_RA) eq "u_ra" && $partition ne "NULL" }]
result "domain PD_RA" $partition_ok \
  "elements [expr { [info exists elements(PD_RA)] ? $elements(PD_RA) : {none} }],\
 instance [expr { $partition ne {NULL} ? [[$partition getMaster] getName] : {missing} }]"

# Check the isolation strategies
set strategies [$block getIsolations]
result "isolation strategies" [expr { [llength $strategies] > 0 }] "[llength $strategies] strategies"
if { [llength $strategies] == 0 } {
  finish
}
array set signal_nets {}
foreach strategy $strategies {
  set name [$strategy getName]
  set settings [list [[$strategy getPowerDomain] getName] [$strategy getAppliesTo] [$strategy getClampValue] \
    [$strategy getLocation]]
  set sense [$strategy getIsolationSense]
  result "isolation $name" [expr { $settings eq {PD_RA outputs 0 parent} && $sense in {low high} }] \
    "domain, applies_to, clamp_value and location are $settings, sense $sense"

  # Bits of a bus carry escaped brackets in the database
  set signal [$strategy getIsolationSignal]
  set net [$block findNet $signal]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $signal]]
  }
  set signal_nets($name) $net
  result "isolation signal $name" [expr { $net ne "NULL" }] \
    "net $signal [expr { $net ne {NULL} ? {exists} : {missing} }]"
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Follow a net back through buffers and inverters until it reaches the net
# stop or another driver; return that net and the number of inversions
proc trace_back { net { stop "" } } {
  set inversions 0
  for { set step 0 } { $step < 32 } { incr step } {
    set driver [driver_of $net]
    if { $net eq $stop || $driver eq "" } {
      return [list $net $inversions]
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^INV} $master] } {
      incr inversions
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      return [list $net $inversions]
    }
    set net [lindex [input_nets $driver] 0]
    if { $net eq "" } {
      return [list NULL $inversions]
    }
  }
  return [list NULL $inversions]
}

# Return the input pins that a net reaches through buffers
proc sinks_through_buffers { net } {
  set sinks {}
  set pending [list $net]
  for { set step 0 } { $step < 256 && [llength $pending] > 0 } { incr step } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Assign every u_ra output to one strategy. A strategy that lists the port
# takes precedence over one for the whole domain, as the UPF standard rules.
set domain_wide {}
array set element_uses {}
foreach strategy $strategies {
  set name [$strategy getName]
  if { [info exists isolation_elements($name)] } {
    foreach element $isolation_elements($name) {
      set element_uses($element) 0
    }
  } else {
    lappend domain_wide $name
  }
}
array set assigned {}
set outputs 0
set unassigned {}
if { $partition ne "NULL" } {
  foreach iterm [$partition getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set port [[$iterm getMTerm] getName]
    set bus [regsub {\[[0-9]+\]$} $port {}]
    set owners {}
    foreach strategy $strategies {
      set name [$strategy getName]
      if { ![info exists isolation_elements($name)] } {
        continue
      }
      foreach element $isolation_elements($name) {
        if { $element eq "u_ra/$port" || $element eq "u_ra/$bus" } {
          lappend owners $name
          incr element_uses($element)
        }
      }
    }
    if { [llength $owners] == 0 } {
      set owners $domain_wide
    }
    if { [llength [lsort -unique $owners]] == 1 } {
      lappend assigned([lindex $owners 0]) $iterm
    } else {
      lappend unassigned "$port ([llength [lsort -unique $owners]] strategies)"
    }
  }
}
set unused {}
foreach element [lsort [array names element_uses]] {
  if { $element_uses($element) == 0 } {
    lappend unused $element
  }
}
set text "$outputs u_ra outputs, [llength $unassigned] not under exactly one strategy"
if { [llength $unassigned] > 0 } {
  append text " ([join [lrange $unassigned 0 2] {, }])"
}
append text ", [llength $unused] elements that name no u_ra output"
if { [llength $unused] > 0 } {
  append text " ([join [lrange $unused 0 2] {, }])"
}
result "isolation elements" [expr { $outputs > 0 && [llength $unassigned] == 0 && [llength $unused] == 0 }] $text

proc overlaps { box other } {
  return [expr { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
    && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] }]
}

# Check each strategy's clamps against the netlist. With clamp value 0 on
# an AND2, sense low wants the signal on the enable pin as it is, sense high
# through an odd number of inverters.
set outline [expr { $partition ne "NULL" ? [$partition getBBox] : "" }]
set clamps 0
foreach strategy $strategies {
  set name [$strategy getName]
  set signal_net $signal_nets($name)
  set sense [$strategy getIsolationSense]
  set cells {}
  foreach master [$strategy getIsolationCells] {
    lappend cells [$master getName]
  }
  set power [expr { [info exists isolation_power($name)] ? $isolation_power($name) : "none" }]
  set ground [expr { [info exists isolation_ground($name)] ? $isolation_ground($name) : "none" }]
  set members [expr { [info exists assigned($name)] ? $assigned($name) : {} }]
  set faults {}
  foreach iterm $members {
    set port [[$iterm getMTerm] getName]
    set sinks [sinks_through_buffers [$iterm getNet]]
    set clamp [expr { [llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : "" }]
    if { $clamp eq "" || ![string match "u_iso/*u_clamp" [$clamp getName]] \
         || [[[lindex $sinks 0] getMTerm] getName] ne "A" } {
      lappend faults "$port reaches [llength $sinks] pins, not one clamp"
      continue
    }
    incr clamps
    set clamp_name [plain [$clamp getName]]
    set master [[$clamp getMaster] getName]
    if { [lsearch -exact $cells $master] < 0 || ![regexp {^AND} $master] } {
      lappend faults "$clamp_name is $master"
    }
    lassign [trace_back [[$clamp findITerm B] getNet] $signal_net] reached inversions
    if { $signal_net eq "NULL" || $reached ne $signal_net \
         || ($inversions % 2) != ($sense eq "high" ? 1 : 0) } {
      set source [expr { $reached ne "NULL" ? [plain [$reached getName]] : "nothing" }]
      lappend faults "$clamp_name enable traced to $source through $inversions inverters"
    }
    set supplies {}
    foreach pin [$clamp getITerms] {
      if { [[$pin getMTerm] getSigType] in {POWER GROUND} } {
        lappend supplies [expr { [$pin getNet] ne "NULL" ? [[$pin getNet] getName] : "open" }]
      }
    }
    if { [lsort $supplies] ne [lsort [list $power $ground]] } {
      lappend faults "$clamp_name on [join $supplies /]"
    }
    if { ![$clamp isPlaced] || ($outline ne "" && [overlaps [$clamp getBBox] $outline]) } {
      lappend faults "$clamp_name not placed in the parent, outside u_ra"
    }
  }
  result "isolation clamps $name" [expr { [llength $members] > 0 && [llength $faults] == 0 }] \
    "[llength $members] outputs, clamps of [join $cells {, }] enabled by [$strategy getIsolationSignal]\
 at sense $sense, on $power/$ground, outside u_ra[expr { [llength $faults] ? {, wrong: } : {} }][join\
 [lrange $faults 0 2] {; }][expr { [llength $faults] > 3 ? " and [expr { [llength $faults] - 3 }] more" : {} }]"
}

# Count one clamp for every u_ra output bit
set instances 0
foreach inst [$block getInsts] {
  if { [string match "u_iso/*u_clamp" [$inst getName]] } {
    incr instances
  }
}
result "isolation coverage" [expr { $outputs > 0 && $outputs == $clamps && $clamps == $instances }] \
  "$outputs u_ra outputs, $clamps clamps behind them, $instances clamp instances"

# Each signal must come from a register. The only gate allowed on the way is
# an OR with test_mode at sense low, which holds the scan-out clamps open in
# test mode.
proc register_behind { net } {
  lassign [trace_back $net] source
  if { $source eq "NULL" } {
    return ""
  }
  set driver [driver_of $source]
  return [expr { $driver ne "" && [[$driver getMaster] isSequential] ? $driver : "" }]
}

proc is_test_mode { net } {
  lassign [trace_back $net] origin inversions
  if { $origin eq "NULL" || $inversions != 0 } {
    return 0
  }
  foreach bterm [$origin getBTerms] {
    if { [$bterm getName] eq "test_mode" } {
      return 1
    }
  }
  return 0
}

foreach strategy $strategies {
  set name [$strategy getName]
  set signal_net $signal_nets($name)
  if { $signal_net eq "NULL" } {
    result "isolation register $name" 0 "no net [$strategy getIsolationSignal]"
    continue
  }
  set register [register_behind $signal_net]
  set source "no register"
  if { $register ne "" } {
    set source "register [plain [$register getName]]"
  } elseif { [$strategy getIsolationSense] eq "low" } {
    lassign [trace_back $signal_net] gate_net
    set gate [expr { $gate_net ne "NULL" ? [driver_of $gate_net] : "" }]
    if { $gate ne "" && [regexp {^OR2} [[$gate getMaster] getName]] } {
      lassign [input_nets $gate] first second
      if { [is_test_mode $first] && ![is_test_mode $second] } {
        set register [register_behind $second]
      } elseif { [is_test_mode $second] && ![is_test_mode $first] } {
        set register [register_behind $first]
      }
      if { $register ne "" } {
        set source "register [plain [$register getName]] ORed with test_mode"
      }
    }
  }
  result "isolation register $name" [expr { $register ne "" }] "[$strategy getIsolationSignal] from $source"
}

# Check the supplies as the power intent states them
set connected 0
foreach port $supply_ports {
  if { [info exists net_ports($port)] && $net_ports($port) eq $port } {
    incr connected
  }
}
result "supply ports" [expr { [lsort $supply_ports] eq {VDD VDD_RA VSS} && $connected == 3 }] \
  "ports [lsort $supply_ports], $connected connected to their nets"
set declared {}
foreach net [lsort [array names supply_nets]] {
  lappend declared "$net in [join [lsort $supply_nets($net)] {, }]"
}
set wanted "VDD in PD_TOP; VDD_RA in PD_RA; VSS in PD_RA, PD_TOP"
result "supply net domains" [expr { [join $declared {; }] eq $wanted }] [join $declared {; }]
proc supply_pair { table key } {
  upvar $table values
  return [expr { [info exists values($key)] ? [join $values($key) /] : "none" }]
}
set domains_ok [expr { [supply_pair primary PD_TOP] eq "VDD/VSS" && [supply_pair primary PD_RA] eq "VDD_RA/VSS" }]
result "primary supplies" $domains_ok "PD_TOP on [supply_pair primary PD_TOP], PD_RA on [supply_pair primary PD_RA]"
set isolation_supplies {}
foreach strategy $strategies {
  set name [$strategy getName]
  set power [expr { [info exists isolation_power($name)] ? $isolation_power($name) : "none" }]
  set ground [expr { [info exists isolation_ground($name)] ? $isolation_ground($name) : "none" }]
  lappend isolation_supplies "$power/$ground"
}
set isolation_supplies [lsort -unique $isolation_supplies]
result "isolation supply" [expr { $isolation_supplies eq "VDD/VSS" }] \
  "[llength $strategies] strategies on [join $isolation_supplies {, }]"
set off_ok 0
set ra_states [expr { [info exists port_states(VDD_RA)] ? $port_states(VDD_RA) : {} }]
foreach { state supplies } [array get pst_states] {
  set index_ra [lsearch $pst_supplies VDD_RA]
  set index_top [lsearch $pst_supplies VDD]
  if { [lindex $supplies $index_ra] eq "OFF" && [lindex $supplies $index_top] eq "ON" && "OFF" in $ra_states } {
    set off_ok 1
  }
}
result "power states" $off_ok "VDD_RA states [join $ra_states {, }],\
 a state with VDD_RA off and VDD on: [expr { $off_ok ? {yes} : {no} }]"

# Compare with the supply nets in the database, where the floorplan made them
set special {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend special [$net getName]
  }
}
if { [llength $special] == 0 } {
  result "supply nets" 0 "the database has none, so give one from the floorplan or later"
} else {
  result "supply nets" [expr { [lsort $special] eq {VDD VDD_RA VSS} }] "database has [lsort $special]"
  set partition_supply NULL
  if { $partition ne "NULL" && [$partition findITerm VDD_RA] ne "NULL" } {
    set partition_supply [[$partition findITerm VDD_RA] getNet]
  }
  result "partition supply" [expr { $partition_supply ne "NULL" && [$partition_supply getName] eq "VDD_RA" }] \
    "u_ra VDD_RA pin on [expr { $partition_supply ne {NULL} ? [$partition_supply getName] : {nothing} }]"
}

# Keep what OpenROAD took in
write_upf "$work/hornby_bira_openroad.upf"
puts "upf: OpenROAD's reading written to build/netcheck/upf/hornby_bira_openroad.upf"
finish
