# Procedures of the change stages

# The clock nets carry the tree's non-default rule (double spacing), which
# their routed wires meet only with tapers at the pins. Read back from the
# database, the detailed router counts about 800 spacing markers on those
# tapers and reroutes some 280 nets all over the top to clear them, on a
# database that sign-off's checker passes. So the rule is lifted while the
# router runs and set again after. The clock leaves that the change touches
# are routed again with the default rule.
proc lift_rules {} {
  set rules {}
  foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 421 "[dict size $rules] nets routed without their non-default rule"
  return $rules
}

proc restore_rules {rules} {
  dict for {name rule} $rules {
    [[block] findNet $name] setNonDefaultRule $rule
  }
}

# Layers and global-route adjustments of the top's global route
proc routing_setup {} {
  set_routing_layers -signal [join $::signal_layers -]
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.1 Metal4 0.15 Metal5 0.0 TopMetal1 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The partitions count as plain cells while the router builds its grid, as
# at the top's global route, since it would merge their obstructions.
proc route_globally {} {
  set master [[ord::get_db] findMaster $::part_master]
  $master setType CORE
  global_route -congestion_iterations 50 -verbose
  $master setType BLOCK
}
