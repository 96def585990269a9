# Diagnosis of a model's error on a long port net
#
# Times one path of the top at one corner, in one of two sessions: as
# sign-off does (PROBE_CONDITION=signoff: the port's driving cell into the
# port net's parasitics), or as the timing model is written (no driving
# cell, a ramp of sign-off's slew at the port, PROBE_SLEW). The model's arc holds the second timing from
# the port onwards, and the chip adds a driver delay into the port's lumped
# capacitance on top of it.

source [file join [file dirname [info script]] session.tcl]
set port $::env(PROBE_PORT)
set to $::env(PROBE_TO)
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
set sdc [open $::env(VIEW_SDC)]
set text [read $sdc]
close $sdc

if { $::env(PROBE_CONDITION) eq "signoff" } {
  puts "port_net: sign-off conditions: driving cell into the port net"
  eval $text
} else {
  puts "port_net: model conditions: no driving cell, a ramp of sign-off's slew at the port"
  set kept {}
  foreach line [split $text \n] {
    if { ![string match set_driving_cell* $line] } {
      lappend kept $line
    }
  }
  eval [join $kept \n]
  lassign $::env(PROBE_SLEW) rise fall
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
}
report_checks -to [get_ports $to] -path_delay max -format full_clock_expanded -fields {cap slew} -digits 2
report_net -digits 2 $port
set pin [sta::get_port_pin_error port [get_ports $port]]
puts "port_net: $port slew: rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]"
