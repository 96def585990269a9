# Before the clock tree: estimate clock wires on M5, where the tree is
# routed, and take the image SRAM and the partition off the clock net. The
# tree builder would delay the top's registers by the partition's longest
# insertion delay, which is 270 ps more than its shortest.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
set_wire_rc -clock -layer M5
cts_detach_macro_clocks clk {fakeram_*}
cts_detach_macro_clocks clk {bira_ra} cts_partition

source $::env(PROJECT_ROOT)/flow/hornby_bira/sites.tcl
set block [ord::get_db_block]

# Return the pin's centre in um
proc port_center { port } {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Start the tck tree at a root buffer beside its pin. The tree builder put
# its own root amid the TAP's registers, and a port net of 87 um is more RC
# than a Liberty pin can hold, so the TAP's models missed sign-off by up to
# 7.6 ps. The tree is then built from the buffer's output.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
lassign [port_center tck] pin_x pin_y
set port_net [[$block findBTerm tck] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] tck_root]
# Give the net a name of its own, since a net that shares its buffer's name
# loses a pin when the netlist and SPEF are read back
set root_net [odb::dbNet_create $block tck_tree]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set x [place_firm $root [expr { $core_left + 1.0 }] [row_above $core_left [expr { $pin_y - 0.135 }]]]
puts [format "tck root: %s at %.3f, pin at %.3f %.3f, driving %d pins" [$root getName] $x $pin_x $pin_y \
  [llength [$root_net getITerms]]]

# Put each TAP input's buffer beside its pin, and keep repair off the port
# nets so that hold buffers go after it
foreach port {tms tdi trst_n} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]] } {
    error "tap inputs: $port does not drive a single buffer"
  }
  lassign [port_center $port] pin_x pin_y
  set x [place_firm $buffer [expr { $core_left + 0.5 }] [row_above $core_left [expr { $pin_y - 0.135 }]]]
  puts [format "tap inputs: %s buffer %s at %.3f, pin at %.3f" $port [$buffer getName] $x $pin_y]
}
set_dont_touch [get_nets {tck tms tdi trst_n}]
global_connect
