# tcr_lane functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan controls
# Functional mode holds both at 0. The implementation flow sets
# SCAN_CONTROLS_FREE and leaves them free, so that it also times and
# repairs the shift paths.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # scan_en and test_mode are 0 outside test
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# The hand-off views are written without port drivers (TIMING_MODEL), since
# write_timing_model counts a driver into every arc and the top adds its own.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets
#
# Each delay is the part of the cycle that the top spends outside the
# partition, counted from the mean clock arrival at the registers. At SS a
# DFFHQNx2 takes 125 ps from clock to QN into 10 fF, a BUFx4 stage driving
# about 50 um of M4 or M5 takes 60 ps, and setup is about 10 ps. The top
# clocks its port registers within 30 ps of the partition's mean arrival.
#
# South edge, lane inputs. The top passes lane_data, lane_ctrl and
# lane_valid from its own pins straight to the partition, with no register
# between. The top's budget at its pins is 500 ps; its input buffer and the
# 15 um strip up to the partition pin add about 60 ps, and its registers
# are clocked within 30 ps of the partition's mean: 590 ps, taken as
# 600 ps. (lane_id is a constant.)
#
# South edge, the rest. The time base stage, the settings and the read
# registers sit in the 15 um strip directly below the pins.
# In: 125 + 2 x 60 + 30 = 275 ps, taken as 300 ps.
# Out: 2 x 60 + 10 + 30 + 60 for a select ahead of the register = 220 ps,
# taken as 300 ps.
#
# North edge. The leaf queues and steering stage 2 sit in the 45 um band
# above the partition, and the record collection over the channel beside
# it, up to about 110 um of wire away (45 um up, half the partition's width
# across, half a channel more).
# In: 125 + 3 x 60 + 30 = 335 ps, taken as 400 ps.
# Out: 3 x 60 + 10 + 30 + 60 for the leaf queue select = 280 ps, taken as
# 400 ps.
#
# The top owns exactly these delays. Minimum delays are 0.
set outside [at_mean_arrival core_clk]

set lane_inputs [get_ports {lane_data* lane_ctrl* lane_valid lane_id*}]
set_input_delay {*}$outside -max 600 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

set south_inputs [get_ports {tb_now* cfg_* rd_req rd_addr* rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 300 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

set south_outputs [get_ports {rd_data* rd_ack scan_out*}]
set_output_delay {*}$outside -max 300 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

set north_inputs [get_ports {dq_pop lk_valid lk_tick lk_desc* lk_set* rec_ready}]
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set north_outputs [get_ports {dq_head* dq_bank* dq_lookup dq_heartbeat dq_valid lk_credit rec_data* rec_valid}]
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Hold guard at the inputs
# The flow's estimate put the inputs' hold about 14 ps above what sign-off
# found once routed (run 022: -4 ps at FF on cfg_timeout after a 10 ps
# margin), so the flow repairs them against INPUT_HOLD_GUARD ps of earlier
# arrival. Sign-off and the hand-off views read this file without it.
if {[info exists ::env(INPUT_HOLD_GUARD)] && ![info exists ::env(TIMING_MODEL)]} {
  set guard [expr {-$::env(INPUT_HOLD_GUARD)}]
  set_input_delay {*}$outside -min $guard [concat $lane_inputs $south_inputs $north_inputs]
}
