# Ready clamps and scan enable

source $::env(PROJECT_ROOT)/flow/hornby_bira/partition.tcl
source $::env(PROJECT_ROOT)/flow/hornby_bira/sites.tcl

# Return the cell that drives an output port, looking through buffers
proc port_driver { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      error "pre-placement: nothing drives $port"
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

set partition [partition_instance]
set partition_box [$partition getBBox]
set strip_bottom [ord::dbu_to_microns [$partition_box yMax]]

# Put each ready clamp in the north strip's lowest row, right above the
# partition's in_ready pin, so that the ready path leaves the partition
# straight into its clamp. The flow may not move them.
for { set channel 0 } { $channel < 8 } { incr channel } {
  set clamp [port_driver "in_ready\[$channel\]"]
  if { ![string match AND2* [[$clamp getMaster] getName]] } {
    error "ready clamps: in_ready\[$channel\] is driven by [$clamp getName], not a clamp"
  }
  set target [lindex [partition_pin_center "in_ready\[$channel\]"] 0]
  set row [row_above $target $strip_bottom]
  set x [place_firm $clamp $target $row]
  puts [format "ready clamps: channel %d at %.3f %.3f, pin at %.3f" $channel $x [lindex $row 0] $target]
}

# Put each ready clamp's enable register and its inverter in the next row up,
# right above the clamp, so that the enable reaches its clamp on a short wire
for { set channel 0 } { $channel < 8 } { incr channel } {
  set clamp [port_driver "in_ready\[$channel\]"]
  set clamp_x [ord::dbu_to_microns [[$clamp getBBox] xMin]]
  set clamp_y [ord::dbu_to_microns [[$clamp getBBox] yMax]]
  set prefix "u_iso/g_ready_stage\\\[$channel\\\].u_stage/"
  set stage {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend stage $inst
    }
  }
  if { [llength $stage] == 0 } {
    error "ready clamps: no enable register under $prefix"
  }
  set row [row_above $clamp_x $clamp_y]
  foreach inst $stage {
    set x [place_firm $inst $clamp_x $row]
    puts [format "ready clamps: [$inst getName] at %.3f %.3f" $x [lindex $row 0]]
  }
}

# Keep timing-driven placement off the scan enable, whose fanout of more
# than a thousand scan flops stops its rebuffering (RSZ-2008). Repair after
# placement buffers it.
set_dont_touch [get_nets scan_en]
