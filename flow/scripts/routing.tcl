# Routing layers and global-route capacity. Crowding Metal2 at the pins slows
# detailed routing on this kit, so Metal2 and Metal3 keep more in reserve.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# An incremental route after an ECO takes the level's own global-route
# adjustments and overflow allowance, as global routing did, and these are
# the arguments that its end needs
proc incremental_route_setup { } {
  if { [info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)] } {
    foreach {layers share} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layers $share
    }
  }
  if { [info exists ::env(GLOBAL_ROUTE_ALLOW_CONGESTION)] && $::env(GLOBAL_ROUTE_ALLOW_CONGESTION) } {
    return {-allow_congestion}
  }
  return {}
}

# Each cell's master and place, and the cells that differ from such a record
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc changed_cells { before } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed $inst
    }
  }
  return $changed
}

# Clock arrival at a pin, the mean of early and late at one corner, as the
# SDC's budgets count it
proc clock_arrival_at { name corner } {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [expr { [dict get $times clk $corner] * 1e9 }]
}

# Mean clock arrival at a hardened block's registers from its clock pin, at
# the slow corner, written beside the block's slow view
proc block_clock_mean { master } {
  set mean ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *${master}_slow.lib $lib] } {
      set file [open [file dirname $lib]/$master.clock]
      regexp -line {^clk ([0-9.]+)$} [read $file] -> mean
      close $file
    }
  }
  if { $mean == "" || $mean <= 0 } {
    error "no mean clock arrival for $master in its views"
  }
  return $mean
}

# Only new and resized cells move while they are legalized: the others are locked
proc legalize_changed { before } {
  set moving [changed_cells $before]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $inst ni $moving && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
