# tcr_top functional mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty 120 [get_clocks hclk]

# Hold guard at the partitions' inputs
# Global route estimates the trunk to the partitions' clock pins 24% light
# and the registers' sub-trees 14 to 19% heavy, so hold into the
# partitions read 34 ps better there than once routed (run 023: +10 ps at
# global route, -24 ps extracted). The flow repairs those paths against
# PARTITION_HOLD_GUARD ps more hold uncertainty at the partitions' clock
# pins. Sign-off reads this file without the setting. A pin's own hold
# figure drops the clock's setup uncertainty at that pin (run 050), so each
# guard sets the setup figure on its pins again.
if {[info exists ::env(PARTITION_HOLD_GUARD)]} {
  set_clock_uncertainty -setup 38 [get_pins {g_lane[*].u_lane/core_clk}]
  set_clock_uncertainty -hold [expr {8 + $::env(PARTITION_HOLD_GUARD)}] [get_pins {g_lane[*].u_lane/core_clk}]
}

# Hold guard on the merge tree's output side
# These capture registers hang on shorter gated branches than the registers
# that launch into them, and the flow's clock estimate puts the two ends 11
# to 17 ps closer than extraction does (run 032). The flow repairs them
# against TREE_HOLD_GUARD ps more hold uncertainty; sign-off reads this file
# without the setting. The steer stage's registers joined the list after
# run 047: u_steer.bank_q[0] was the one hold miss of run 039's routed top
# (-3.4 ps from the tree root's queue head, 88.8 ps of clock skew against
# hold), after the flow's 10 ps margin without a guard. The second level's
# input registers joined after run 046: its top missed by up to 9.5 ps on
# 23 of u_merge_tree.g_level2[0].u_node.left_entry, launched from
# g_level1[0] (84.7 ps of clock skew against hold), also unguarded. A guard
# on every register instead stalled global route's hold repair (run 049).
if {[info exists ::env(TREE_HOLD_GUARD)]} {
  set tree_capture [get_pins {
    u_merge_tree.g_mid[*].u_queue.g_slot[*].entry_q[*]_reg/CLK
    g_lookup[*].u_lookup.desc[*]_reg/CLK
    u_steer.bank_q[*]_reg/CLK
    u_steer.lookup_q_reg/CLK
    u_merge_tree.g_level2[*].u_node.left_entry[*]_reg/CLK
    u_merge_tree.g_level2[*].u_node.right_entry[*]_reg/CLK
    u_ord_stage.*_reg/CLK
    g_strip[*].u_strip.rd_data[*]_reg/CLK
    g_strip[*].u_strip.lane_cfg_timeout[*]_reg/CLK
    lat_count[*]_reg/CLK
    ack_rdata[*]_reg/CLK
  }]
  set_clock_uncertainty -setup 38 $tree_capture
  set_clock_uncertainty -hold [expr {8 + $::env(TREE_HOLD_GUARD)}] $tree_capture
}

# Scan controls held off
# The implementation flow sets SCAN_CONTROLS_FREE and leaves both controls
# free, so that it also repairs hold on the shift paths and slew on the
# controls' own nets. Held constant, test_mode reached 1.3 ns of slew
# across the die with no repair (run 020).
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # Functional mode: scan_en low keeps every flop on its D input and every
  # clock gate on its own enable.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test_mode low keeps both resets behind their
  # synchronisers.
  set_case_analysis 0 [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold guard at the partitions' outputs
# A partition's timing view holds one clock-to-output arc for each output,
# written from the partition's late analysis (its 1.05 derate and its later
# clock and slew), so the 0.95 above left hold out of the partitions about
# 20 ps better at FF than flat timing read it (run 062). The flow times
# those arcs early at PARTITION_OUTPUT_DERATE, which the partition's views
# step checks against every output's early arrival. Sign-off reads this
# file without the setting.
if {[info exists ::env(PARTITION_OUTPUT_DERATE)]} {
  set_timing_derate -early -cell_delay $::env(PARTITION_OUTPUT_DERATE) [get_cells {g_lane[*].u_lane}]
}

# The SRAM has a typical view only. It sits inside the partitions and is
# present here only when the design is read flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Lanes, south edge
set lane_in [get_ports {lane_data[*] lane_ctrl[*] lane_valid[*]}]
set_input_delay {*}$core -max 500 $lane_in
set_input_delay {*}$core -min 0 $lane_in

# Raw-trace bus, south in and north out
set_input_delay {*}$core -max 560 [get_ports {raw_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {raw_in[*]}]
set_output_delay {*}$core -max 560 [get_ports {raw_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {raw_out[*]}]

# Ordered stream and latency records, north edge
set north_in [get_ports {ord_ready lat_ready}]
set north_out [get_ports {ord_data[*] ord_valid lat_data[*] lat_valid}]
set_input_delay {*}$core -max 680 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 680 $north_out
set_output_delay {*}$core -min 0 $north_out

# Time-base load, west edge
set tbase_in [get_ports {tbase_load tbase_value[*]}]
set_input_delay {*}$core -max 560 $tbase_in
set_input_delay {*}$core -min 0 $tbase_in

# AHB-Lite on hclk, west edge
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1800 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1800 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports
# They carry no data with scan_en low, and the tester drives and samples
# them only in shift, whose own budgets stand in shift.sdc. Here they only
# keep the scan flops' SI checks timed, so they get a short 200 ps outside
# the block, and the top's chains can end anywhere along the die. The top's
# hclk flops form one chain on the last port pair, and every other chain
# is on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 81} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 200 [get_ports {scan_in[81]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[81]}]
set_output_delay {*}$fabric -max 200 [get_ports {scan_out[81]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[81]}]

# Asynchronous resets
# Each reset pin is asserted at any time and enters a two-flop synchroniser
# of its own domain. The bound of one core_clk period keeps the pin to first
# stage delay inside the window the synchroniser resolves. hresetn also
# resets the AHB-Lite slave's registers from the next hclk edge, and the
# same bound keeps its spread over them short; a register that samples the
# pin within its window enters reset one edge later.
set reset_ports [get_ports {core_rst_n hresetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports

# Reset pins in shift
# With test_mode high the pins bypass the synchronisers and shift times
# them as ordinary inputs. A max delay alone gives them no hold check, so
# the flow also takes the shift mode's minimum input delays, and repairs
# hold from the pins (runs 020 and 024 missed it by 121 ps from hresetn).
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]
  set_input_delay {*}$fabric -min 0 [get_ports hresetn]
}

# Register handshake between hclk and core_clk
# Only the request and acknowledge levels cross into two-flop
# synchronisers, beside address, data and direction that are held stable
# while they are up. The bound of one core_clk period lets the held bits
# settle before the synchronised level can sample them, and the hold check
# is dropped because the two clocks have no fixed phase.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The same bound and reason for the acknowledge, the held read data and
# the core reset state going back to hclk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
