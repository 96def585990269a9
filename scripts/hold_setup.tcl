# Common steps of the hold scripts

set started [clock seconds]

proc step { text } {
  puts "$::script_name: $text ([expr { [clock seconds] - $::started }] s)"
}

proc fail { text } {
  puts "$::script_name: FAIL $text"
  exit 1
}

proc picoseconds { seconds } {
  return [expr { [sta::time_sta_ui $seconds] + 0.0 }]
}

proc require_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "missing or empty file $path"
  }
}

# Look up a pin of the timing network
proc timing_pin { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    fail "pin $name is not in the timing network"
  }
  return $pin
}

# Read the settings
# An unset or empty HOLD_PARASITICS takes the default given, and the names
# in settings must be set beside the inputs.
proc read_settings { default_parasitics settings } {
  global parasitics_mode flow_sdc database constraints inputs parasitics rc_script
  set parasitics_mode $default_parasitics
  if { [info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne "" } {
    set parasitics_mode $::env(HOLD_PARASITICS)
  }
  if { $parasitics_mode ni {spef placement global_route} } {
    fail "HOLD_PARASITICS is '$parasitics_mode', not spef, placement or global_route"
  }
  set flow_sdc 0
  if { [info exists ::env(HOLD_FLOW_SDC)] && $::env(HOLD_FLOW_SDC) ne "" } {
    set flow_sdc $::env(HOLD_FLOW_SDC)
  }
  if { $flow_sdc ni {0 1} } {
    fail "HOLD_FLOW_SDC is $flow_sdc, not 0 or 1"
  }

  # Check the required settings
  set required {HOLD_DB HOLD_SDC}
  if { $parasitics_mode eq "spef" } {
    lappend required HOLD_SPEF
  }
  lappend required {*}$settings FLOW_HOME
  if { $flow_sdc } {
    lappend required PROJECT_ROOT
  }
  foreach name $required {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      fail "$name is not set"
    }
  }

  # List the input files
  set database $::env(HOLD_DB)
  set constraints $::env(HOLD_SDC)
  set inputs [list $database $constraints]
  if { $parasitics_mode eq "spef" } {
    set parasitics $::env(HOLD_SPEF)
    lappend inputs $parasitics
  } else {
    set rc_script $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    lappend inputs $rc_script
  }
}

# Read the libraries and the database
proc read_design { } {
  global database inputs

  # List the fast corner's libraries
  # These are the flow's BC sets for LVT, RVT and SLVT and the views of the
  # partition's two SRAMs, which have a typical view only.
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {L R SL} {
    lappend libraries \
      asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
  }
  lappend libraries fakeram7_64x256.lib fakeram7_256x34.lib
  foreach path [concat [lmap library $libraries { file join $lib_dir $library }] $inputs] {
    require_file $path
  }

  # Read the libraries
  # The kit's cell libraries give 30 warnings of timing groups from an output
  # port, which say nothing about hold.
  step "reading [llength $libraries] Liberty files"
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty [file join $lib_dir $library]
  }

  # Read the database
  step "reading $database"
  if { [catch { read_db $database } message] } {
    fail "cannot read $database: $message"
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" || $block eq "" } {
    fail "no block in $database"
  }
  return $block
}

# Read the constraints
# The flow SDC takes its port budgets from the mean clock arrival as it is
# read, so it is read with the tree taken as built, as the flow's repair
# after the tree reads it.
proc read_constraints { path } {
  if { $::flow_sdc } {
    set ::clock_tree_built 1
  }
  if { [catch { read_sdc $path } message] } {
    fail "cannot read $path: $message"
  }
  if { [llength [all_clocks]] == 0 } {
    fail "no clock in $path"
  }
  set_propagated_clock [all_clocks]
}

# Estimate the parasitics of an earlier stage
# Placement parasitics take the platform's wire values with clock wires on
# M5, as the flow's clock tree step estimates them. Global route parasitics
# come from the guides that the global route step stored in the database,
# or else from a global route configured as that step's.
proc estimate_stage_parasitics { } {
  source $::rc_script
  if { $::parasitics_mode eq "placement" } {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return
  }
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if { [llength [$net getGuides]] > 0 } {
      incr guided
    }
  }
  if { $guided > 0 } {
    step "global route parasitics from the guides of $guided nets in the database"
  } else {
    step "no guides in the database: running global_route as the flow's global route step"
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M4-M7
    set_routing_layers -signal M2-M7
    pin_access
    if { [catch { global_route -congestion_iterations 30 -congestion_report_iter_step 5 } message] } {
      fail "global_route stopped: $message"
    }
  }
  if { [catch { estimate_parasitics -global_routing } message] } {
    fail "cannot estimate global route parasitics: $message"
  }
}

# Time the fast corner with the stage's parasitics
proc read_stage_timing { } {
  global constraints flow_sdc parasitics_mode parasitics
  step "reading $constraints[expr { $flow_sdc ? { as the flow SDC} : {} }]"
  read_constraints $constraints
  if { $parasitics_mode eq "spef" } {
    step "reading $parasitics"
    if { ![read_spef $parasitics] } {
      fail "cannot read $parasitics"
    }
  } else {
    step "estimating $parasitics_mode parasitics"
    estimate_stage_parasitics
  }

  # Read the flow SDC again with the parasitics in place
  # Its reference register, the one nearest the mean arrival, was chosen from
  # arrivals without wires on the first reading.
  if { $flow_sdc } {
    step "reading $constraints again"
    read_constraints $constraints
    if { $parasitics_mode eq "placement" } {
      estimate_parasitics -placement
    } elseif { $parasitics_mode eq "global_route" } {
      estimate_parasitics -global_routing
    }
  }
}

# Sort one endpoint into its class
# A path from an input port counts by its port, any other by the endpoint's
# pin. The second element of the result names the cell family and pin of an
# endpoint in the class other, and is empty for the rest.
proc classify_endpoint { pin start_port } {
  if { [get_property $pin is_port] } {
    return [list "output ports" ""]
  }
  if { $start_port in {in_data in_valid} } {
    return [list "ingress inputs" ""]
  }
  if { $start_port ne "" } {
    return [list "input $start_port" ""]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  set port [[$iterm getMTerm] getName]
  if { [$master isBlock] && [string match fakeram7_* $master_name] } {
    return [list "SRAM inputs" ""]
  }
  if { [string match ICG* $master_name] } {
    return [list other "clock gate $port"]
  }
  if { [$master isSequential] && $port eq "SI" } {
    return [list "scan SI" ""]
  }
  if { [$master isSequential] && $port eq "D" } {
    return [list "functional D" ""]
  }
  regsub {x[0-9p]+f?_ASAP7.*$} $master_name {} family
  return [list other "$family $port"]
}

# Order the classes of a table
proc class_order { endpoint_class } {
  set classes {"ingress inputs" "SRAM inputs" "scan SI" "functional D" "output ports" "other"}
  foreach class [lsort -unique [dict values $endpoint_class]] {
    if { $class ni $classes } {
      lappend classes $class
    }
  }
  return $classes
}
