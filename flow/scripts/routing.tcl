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
