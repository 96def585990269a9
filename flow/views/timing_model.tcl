# Timing models of the top for one mode and corner

source [file join [file dirname [info script]] session.tcl]
set spef $::env(VIEW_SPEF)
set out $::env(VIEWS_DIR)/lib/hornby_bira_${mode}_$corner.lib
set work $::env(VIEWS_DIR)/lib/work_${mode}_$corner
file mkdir $work
puts "views: $mode $corner model of hornby_bira from $::env(VIEW_DB)"
read_db $::env(VIEW_DB)

# Read the parasitics before the constraints, so that the mean clock arrival
# picks the reference registers that sign-off picks
read_spef $spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Read the mode's constraints without the port drivers, because
# write_timing_model would count the clock driver into every arc. Keep each
# derate that they set, to write it into the delays below.
set sdc [open $::env(VIEW_SDC)]
set kept {}
foreach line [split [read $sdc] \n] {
  if { ![string match set_driving_cell* $line] } {
    lappend kept $line
  }
}
close $sdc
set derates {}
rename set_timing_derate views_set_timing_derate
proc set_timing_derate { args } {
  lappend ::derates $args
  views_set_timing_derate {*}$args
}
cd $::env(PROJECT_ROOT)
eval [join $kept \n]
rename set_timing_derate {}
rename views_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]

# Give every input the slew that its driver gives it at sign-off. The
# drivers' delays stay with the chip, but the slew at the clock ports moves
# the block's own clock tree by several ps.
set slews [open $::env(VIEW_REFERENCE)]
set count 0
foreach line [split [read $slews] \n] {
  lassign [split $line \t] kind port min_rise min_fall max_rise max_fall
  if { $kind ne "slew" } {
    continue
  }
  set_input_transition -rise -min $min_rise [get_ports $port]
  set_input_transition -fall -min $min_fall [get_ports $port]
  set_input_transition -rise -max $max_rise [get_ports $port]
  set_input_transition -fall -max $max_fall [get_ports $port]
  incr count
}
close $slews
if { $count != [llength [all_inputs]] } {
  error "views: $count input slews in $::env(VIEW_REFERENCE) for [llength [all_inputs]] inputs"
}

# Read the parasitics again, because a load set after them is timed wrongly
# until they are read once more
read_spef $spef

# Turn the SDC's derates into factors for the SDF: cells and nets early and
# late, and cell delays of named library cells
set factors [dict create cell {1.0 1.0} net {1.0 1.0}]
set types {}
foreach call $derates {
  set flags [lsearch -all -inline -glob $call -*]
  set values [lsearch -all -inline -not -glob $call -*]
  set side [expr {"-early" in $flags ? 0 : 1}]
  if { !(("-early" in $flags) ^ ("-late" in $flags))
       || [llength [lsearch -all -inline -regexp $flags {^-(clock|data|rise|fall|cell_check)$}]] } {
    error "views: derate 'set_timing_derate $call' is not one that the models carry"
  }
  set factor [lindex $values 0]
  if { [llength $values] == 2 } {
    if { "-cell_delay" ni $flags || [llength $flags] != 2 } {
      error "views: derate 'set_timing_derate $call' is not one that the models carry"
    }
    foreach cell [lindex $values 1] {
      set name [get_name $cell]
      if { ![dict exists $types $name] } {
        dict set types $name {1.0 1.0}
      }
      dict set types $name [lreplace [dict get $types $name] $side $side $factor]
    }
    continue
  }
  set kinds [lmap flag $flags { if { $flag in {-cell_delay -net_delay} } { string range $flag 1 end-6 } else continue }]
  if { ![llength $kinds] } {
    set kinds {cell net}
  }
  foreach kind $kinds {
    dict set factors $kind [lreplace [dict get $factors $kind] $side $side $factor]
  }
}
set derate_options [list --cell {*}[dict get $factors cell] --net {*}[dict get $factors net]]
dict for {name pair} $types {
  lappend derate_options --cell-type $name {*}$pair
}
puts "views: derates [join $derate_options]"

# Slack at every pin, to show that the derated SDF times as the derates do
proc pin_slacks {} {
  set slacks {}
  foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] { sta::get_port_pin_error port $port }]] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# Delays of the arcs that switch both ways, by input edge, which the SDF
# writer merges
proc both_way_arcs { file } {
  set out [open $file w]
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while { [$edges has_next] } {
        set edge [$edges next]
        set arcs [$edge timing_arcs]
        if { [$edge cond] ne "" || [llength $arcs] != 4 } {
          continue
        }
        set start [get_full_name [$edge from_pin]]
        set end [get_full_name [$edge to_pin]]
        set instance [string range $start 0 [string last / $start]-1]
        foreach from {rise fall} keyword {posedge negedge} {
          set values {}
          foreach to {rise fall} {
            foreach arc $arcs {
              if { [$arc from_edge_name] eq $from && [$arc to_edge_name] eq $to } {
                lappend values {*}[$edge arc_delay_strings $arc 0 6]
              }
            }
          }
          if { [llength $values] != 4 } {
            error "views: arcs of $start to $end are not rise and fall both ways"
          }
          puts $out "$instance [file tail $start] [file tail $end] $keyword [join $values]"
        }
      }
    }
  }
  close $out
}

proc derated_sdf { name options } {
  write_sdf -scene $::corner -digits 6 -no_timestamp $::work/$name.sdf
  both_way_arcs $::work/${name}_edges.txt
  exec python3 $::env(PROJECT_ROOT)/flow/views/derate_sdf.py $::work/$name.sdf $::work/${name}_derated.sdf \
    --edges $::work/${name}_edges.txt {*}$options >@ stdout
  read_sdf -scene $::corner $::work/${name}_derated.sdf
}

# Put the derates into the delays: write the SDF, scale its early and late
# delays, drop the derates and annotate the scaled SDF. write_timing_model
# sets derates aside but keeps annotated delays.
set derated [pin_slacks]
derated_sdf check $derate_options
unset_timing_derate
set annotated [pin_slacks]
set compared 0
set worst 0.0
dict for {pin pair} $derated {
  foreach before $pair after [dict get $annotated $pin] {
    if { [string is double -strict $before] && abs($before) < 1e20 } {
      set worst [expr {max($worst, abs($after - $before))}]
      incr compared
    } elseif { $before ne $after } {
      error "views: $pin slack $before with derates, $after with the SDF"
    }
  }
}
if { $compared < 1000 || $worst > 0.01 } {
  error "views: the derated SDF misses the derates by $worst ps ($compared slacks)"
}
puts "views: derated SDF matches the derates within [format %.4f $worst] ps at $compared slacks"

# Annotate again without the port loads, which write_timing_model leaves out
# and adds back from its load tables
sta::remove_delay_slew_annotations
set_load 0 [all_outputs]
read_spef $spef
derated_sdf model $derate_options

# The chip's tree supplies the clock, so the model keeps no source latency.
set_clock_latency -source 0 [all_clocks]

# Record how much earlier each output switches on its early path
set shifts [open $work/early.txt w]
foreach port [all_outputs] {
  set pin [sta::get_port_pin_error port $port]
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if { [string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e20 } {
      puts $shifts "[get_full_name $port] $edge [expr {$early - $late}]"
    }
  }
}
close $shifts

# Write the late model with a first line that names its maker, put each pin's
# timing groups in a fixed order, and write the early model from it
file mkdir [file dirname $out]
set raw $out.raw
write_timing_model -scene $corner -library_name hornby_bira_${mode}_$corner $raw
set source [open $raw]
set text [read $source]
close $source
set target [open $out.part w]
puts $target "/* Generated by make views (flow/views/timing_model.tcl, flow/views/sort_timing.py) from the final database of hornby_bira, mode $mode, corner $corner, late delays; do not edit */"
puts -nonewline $target $text
close $target
file delete $raw
exec python3 $::env(PROJECT_ROOT)/flow/views/sort_timing.py $out.part >@ stdout
set early [file rootname $out]_early.lib
exec python3 $::env(PROJECT_ROOT)/flow/views/early_model.py $out.part $work/early.txt $early.part >@ stdout
exec sed -i "1s/, late delays; do not edit/, early delays; do not edit/" $early.part
file rename -force $early.part $early
file rename -force $out.part $out
puts "views: wrote $out and $early"
