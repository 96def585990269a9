# Top power grid

source $::env(PROJECT_ROOT)/flow/hornby_bira/partition.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set partition [partition_instance]
set partition_box [$partition getBBox]
set partition_left [ord::dbu_to_microns [$partition_box xMin]]
set partition_bottom [ord::dbu_to_microns [$partition_box yMin]]

# Connect the top's cells to VDD, the partition to VDD_RA, and both to VSS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_RA -inst_pattern {^u_ra$} -pin_pattern {^VDD_RA$} -power
add_global_connection -net VSS -inst_pattern {^u_ra$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RA

# Add the M8 and M9 strap pairs of a grid, one strap of each net, under
# the bump rows and columns through x0 and y0 and halfway between them. The
# pairs are wide under the bumps. Offsets count from the grid's lower left
# corner, and pdngen counts them to the centre of the first strap.
proc add_bump_pairs { grid nets left bottom x0 y0 { layers {M8 M9} } } {
  set pitch 50.0
  foreach {layer width center reference} [list \
    M8 2.0 $y0 $bottom \
    M8 1.2 [expr { $y0 + $pitch / 2 }] $bottom \
    M9 3.0 $x0 $left \
    M9 1.6 [expr { $x0 + $pitch / 2 }] $left] {
    if { $layer ni $layers } {
      continue
    }
    set spacing 2.0
    set offset [expr { fmod($center - ($width + $spacing) / 2 - $reference, $pitch) }]
    if { $offset < 0 } {
      set offset [expr { $offset + $pitch }]
    }
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [format %.3f $offset] -nets $nets
  }
}

# Bumps stand on a 50 um grid over the whole block
lassign [bump_origin] bump_x0 bump_y0
puts [format "pdn: bump grid through %.2f %.2f" $bump_x0 $bump_y0]

# Always-on grid: rails, M5 straps, and M8 and M9 up to the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_bump_pairs core {VDD VSS} $core_left $core_bottom $bump_x0 $bump_y0 M9

# A second M9 strap of each net beside the bump column's pair. The column's
# south end draws its current 50 um north to the nearest bump of each net,
# and in the last sign-off run most of the 14.2 mV on VSS at the image SRAM
# lay along that one 3 um strap (M9 reads 0.4 ohm a square). The straps
# stand 2.5 um beside the pair: pdngen left them out, without a message, at
# 2.0 um.
foreach {net side} {VDD -1 VSS 1} {
  set center [expr { $bump_x0 + $side * 8.0 }]
  add_pdn_stripe -grid core -layer M9 -width 3.0 -pitch 50.0 \
    -offset [format %.3f [expr { fmod($center - $core_left + 50.0, 50.0) }]] -nets $net
}

# Run M8 pairs every 10.8 um, in line with the partition's M8 straps, so
# that the M5 straps carry current no further than 5.4 um to a stack, and
# so that the VSS straps of both grids meet end to end.
source $::env(PROJECT_ROOT)/flow/bira_ra/grid.tcl
set m8_width 2.0
set m8_spacing [expr { $::supply_pin_pitch / 2 - $m8_width }]
set m8_offset [expr { fmod($partition_bottom + $::supply_pin_first - $core_bottom, $::supply_pin_pitch) }]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $::supply_pin_pitch \
  -offset [format %.3f $m8_offset] -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Join M5 to M8 through M6 and M7, which carry no straps over the
# always-on region. Cuts from V6 up stand 114 nm apart, since the default
# arrays break the deck's cut spacing there. Five rows keep each M6 landing
# under the deck's 640 nm width (M6.W.2): a landing as tall as the M8 strap
# broke it.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grid: M8 and M9 only, joined to its M7 supply pins
define_pdn_grid -name partition -macro -cells bira_ra -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_bump_pairs partition {VDD_RA VSS} $partition_left $partition_bottom $bump_x0 $bump_y0 M9

# Cross every supply pin of the partition with an M8 strap of its net. The
# partition's pins are short pieces of its M7 straps, VDD_RA and VSS
# alternating every half pitch, so each strap lands on a row of them.
add_pdn_stripe -grid partition -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $::supply_pin_pitch -offset $::supply_pin_first -nets {VDD_RA VSS}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch {0.114 0.114}

# Image SRAM: its M4 supply bars joined to the M5 straps
define_pdn_grid -name image -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid image -layers {M4 M5}
