# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "ra_views: give exactly one corner, not '$corner'"
}
set source $::env(RA_VIEW_SOURCE)
set views $::env(TOP_RA_VIEWS)
puts "ra_views: $corner view of bira_ra from $source"
read_db $source

# Time the clock through its tree once the partition has one, so that the
# view carries the partition's insertion delay
set tree [expr { [llength [get_cells -quiet clkbuf_*]] > 0 }]
if { $tree } {
  set ::clock_tree_built 1
}

# Read the partition's constraints without the port drivers, because
# write_timing_model would count the clock driver into every arc.
set sdc [open $::env(RA_VIEW_SDC)]
set kept {}
foreach line [split [read $sdc] \n] {
  if { ![string match set_driving_cell* $line] } {
    lappend kept $line
  }
}
close $sdc
eval [join $kept \n]
if { $tree } {
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics of a routed partition, or estimate wires once
# cells are placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] } {
    set placed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $source].spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { $placed } {
  estimate_parasitics -placement
}
file mkdir $views

# Record the mean clock arrival at the partition's registers, from which the
# top's tree is delayed to match
if { $tree } {
  set arrival [open $views/bira_ra_clock_$corner.txt w]
  puts $arrival [dict get [lindex [::clock_arrival::measure clk] 2] $corner]
  close $arrival
}

# The top's tree supplies the clock, so the view keeps no source latency.
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -scene $corner $views/bira_ra_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/bira_ra.lef
}
puts "ra_views: wrote $views/bira_ra_$corner.lib"
