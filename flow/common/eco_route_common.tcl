# Procedures shared by the two routes of an ECO round

# Return the detailed router's arguments that the level's settings give
proc eco_route_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  return $arguments
}

# Check the routed design and write it as the fill stage's result
proc eco_write_routed {} {
  if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
