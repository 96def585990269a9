# Scan chains

source $::env(PROJECT_ROOT)/flow/scripts/scan.tcl

set block [ord::get_db_block]

# Give the output nets and buffers of each chain the chain's port number.
# scan_stitch numbers them from 0 in every call, so a second call would
# collide with the names of the first.
proc number_chain_outputs { first count } {
  set block [ord::get_db_block]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set number [expr { $first + $chain }]
    [$block findNet "scan_chain${chain}_out"] rename "scan_out${number}_net"
    [$block findInst "scan_chain${chain}_buffer"] rename "scan_out${number}_buffer"
    [$block findNet "scan_chain${chain}_gated"] rename "scan_out${number}_gated"
    [$block findInst "scan_chain${chain}_port_buffer"] rename "scan_out${number}_port_buffer"
  }
}

# Stitch the top's own chains: 16 and 17 on clk, 18 on cfg_clk. An AND
# with test_mode drives each output, because a chain can end on a flop
# without reset and scan_out would be unknown until the first boot.
scan_stitch clk {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]} AND2x2_ASAP7_75t_R test_mode
number_chain_outputs 16 2
scan_stitch cfg_clk {scan_in[18]} {scan_out[18]} AND2x2_ASAP7_75t_R test_mode
number_chain_outputs 18 1

# Put the new buffers on the supply nets
global_connect

# Move the TAP beside its pins in the north-west corner of the column. The
# placer spreads it over about 108 um of the column, towards the clk side of
# the image access, so that tck, tms and tdi ran up to 87 um from their pins.
# Its cells keep their order, scaled into the box, and detailed placement
# legalizes them. The rest of the placement, and so the clk tree, is left
# as it is. A channel along the west edge stays free for the port buffers.
set core [$block getCoreArea]
set box_left [expr { [ord::dbu_to_microns [$core xMin]] + 1.5 }]
set box_right [expr { [ord::dbu_to_microns [$core xMin]] + 21.0 }]
set box_bottom 140.0
set box_top 172.0
set tap_cells {}
foreach inst [$block getInsts] {
  if { [string match u_tap/* [$inst getName]] } {
    lappend tap_cells $inst
  }
}
if { [llength $tap_cells] < 500 } {
  error "tap move: expected the TAP's cells, found [llength $tap_cells]"
}
set xs {}
set ys {}
foreach inst $tap_cells {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set x_min [tcl::mathfunc::min {*}$xs]
set x_span [expr { max([tcl::mathfunc::max {*}$xs] - $x_min, 1) }]
set y_min [tcl::mathfunc::min {*}$ys]
set y_span [expr { max([tcl::mathfunc::max {*}$ys] - $y_min, 1) }]
set left [ord::microns_to_dbu $box_left]
set width [ord::microns_to_dbu [expr { $box_right - $box_left }]]
set bottom [ord::microns_to_dbu $box_bottom]
set height [ord::microns_to_dbu [expr { $box_top - $box_bottom }]]
foreach inst $tap_cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $left + round(double($x - $x_min) / $x_span * $width) }] \
    [expr { $bottom + round(double($y - $y_min) / $y_span * $height) }]
}
puts [format "tap move: %d cells from %.1f-%.1f x %.1f-%.1f um into %.1f-%.1f x %.1f-%.1f um" [llength $tap_cells] \
  [ord::dbu_to_microns $x_min] [ord::dbu_to_microns [expr { $x_min + $x_span }]] \
  [ord::dbu_to_microns $y_min] [ord::dbu_to_microns [expr { $y_min + $y_span }]] \
  $box_left $box_right $box_bottom $box_top]
