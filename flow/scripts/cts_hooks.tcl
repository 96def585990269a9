# Clock tree hooks shared by both levels
#
# The tree builder puts macros on a tree of their own and clocks them apart
# from the registers. Their clock pins come off the clock net before the tree
# is built and go onto the nearest leaf of the register tree after it.
# After the tree the flow SDC is read again, so that the port budgets count
# from the propagated mean arrival, and timing is repaired.

# Take the clock pin of every macro whose master matches one of the patterns
# off its net, and remember the net.
proc cts_detach_macro_clocks { pin patterns } {
  set ::cts_detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set hit 0
    foreach pattern $patterns {
      if { [string match $pattern $master] } { set hit 1 }
    }
    if { !$hit } { continue }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
    lappend ::cts_detached [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "cts_hooks: took [llength $::cts_detached] macro clock pins off their nets"
}

# Return whether the clock tree through this buffer starts at the named net,
# walking up through buffers only
proc cts_on_tree { inst net_name } {
  for { set depth 0 } { $depth < 256 } { incr depth } {
    set in_net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } { set in_net [$iterm getNet] }
    }
    if { $in_net eq "" || $in_net eq "NULL" } { return 0 }
    if { [$in_net getName] eq $net_name } { return 1 }
    set driver ""
    foreach iterm [$in_net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } { return 0 }
    set inst $driver
  }
  return 0
}

# Hang each detached pin on the nearest leaf buffer of its own net's tree.
# TritonCTS names the leaf buffers clkbuf_leaf_N_NET.
proc cts_attach_macro_clocks { } {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_leaf_* [$inst getName]] } { lappend leaves $inst }
  }
  foreach entry $::cts_detached {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach inst $leaves {
      set box [$inst getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py) }]
      if { $best ne "" && $distance >= $best_distance } { continue }
      if { ![cts_on_tree $inst $net_name] } { continue }
      foreach leaf_iterm [$inst getITerms] {
        if { [$leaf_iterm isOutputSignal] } {
          set best [$leaf_iterm getNet]
          set best_distance $distance
        }
      }
    }
    if { $best eq "" } {
      # No tree was built below this net: put the pin back where it was.
      set best [$block findNet $net_name]
      puts "cts_hooks: no leaf buffer on $net_name, $inst_name/$pin goes back to it"
    } else {
      set um [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]
      puts [format "cts_hooks: %s/%s from %s on %s, %.1f um away" $inst_name $pin $net_name [$best getName] $um]
    }
    $iterm connect $best
  }
}

# Read the flow SDC again with the tree built, then repair and legalize.
proc cts_repair_after_tree { sdc } {
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_connect
}
