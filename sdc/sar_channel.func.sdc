# clocks
create_clock -name clk_core -period 941.1765 [get_ports clk_core]
create_clock -name clk_div2 -period 1882.3529 [get_ports clk_div2]
create_clock -name clk_div4 -period 3764.7059 [get_ports clk_div4]

set_clock_uncertainty -setup 28.2353 [get_clocks clk_core]
set_clock_uncertainty -setup 56.4706 [get_clocks clk_div2]
set_clock_uncertainty -setup 112.9412 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_div2 clk_div4}]

# the top's clock gates and the buffer ahead of the core trunk have matched delays, and the three
# trunks are matched, so the three clocks reach these pins together

# functional mode
# scan_mode is 0 whenever the block carries traffic
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held at 0 as well in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# the flow's repair keeps a net to 32 loads: a BUFx10 left with 110 loads over 10 x 14 um was
# estimated inside the slew limit and came out 21 ps over it once extracted. sign-off judges slew
# and capacitance by the Liberty limits, so the fanout limit is not set in its sessions
if {!([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
  set_max_fanout 32 [current_design]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# link layer, clk_core
# the top adds about 20 ps between its south pins and these
set core [at_mean_arrival clk_core]
set link_in [get_ports -filter "direction == input" link_*]
set link_out [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core -max 420 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 420 $link_out
set_output_delay {*}$core -min 0 $link_out

# fragment pool, configuration, events, resets and divided-edge enables, clk_core
# every one of these meets a register of the top at the south edge of the band
# rst_div2_n and rst_div4_n leave core registers there too, so they count from clk_core
set band_in [get_ports -filter "direction == input" {pool_* cfg_* clk_div2_next clk_div4_next rst_*}]
set band_out [get_ports -filter "direction == output" {pool_* stat_*}]
set_input_delay {*}$core -max 400 $band_in
set_input_delay {*}$core -min 0 $band_in
set_output_delay {*}$core -max 400 $band_out
set_output_delay {*}$core -min 0 $band_out

# scan ports, clk_core
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# MAC client, clk_div2
# 100 ps more than at the top pins, for the crossing of the band
set div2 [at_mean_arrival clk_div2]
set mac_in [get_ports -filter "direction == input" mac_*]
set mac_out [get_ports -filter "direction == output" mac_*]
set_input_delay {*}$div2 -max 1040 $mac_in
set_input_delay {*}$div2 -min 0 $mac_in
set_output_delay {*}$div2 -max 1040 $mac_out
set_output_delay {*}$div2 -min 0 $mac_out

# QP records, clk_div4
set div4 [at_mean_arrival clk_div4]
set qp_in [get_ports -filter "direction == input" qp_*]
set qp_out [get_ports -filter "direction == output" qp_*]
set_input_delay {*}$div4 -max 2100 $qp_in
set_input_delay {*}$div4 -min 0 $qp_in
set_output_delay {*}$div4 -max 2100 $qp_out
set_output_delay {*}$div4 -min 0 $qp_out
