# clocks
# in shift the bypass muxes put clk_core on the divided and APB trees, so it is the only clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan shift
# scan_mode puts clk_core on every tree through the bypass muxes
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the scan input of every flip-flop for the whole shift
set_case_analysis 1 [get_ports scan_en]
# so no scan flip-flop samples its D input while shifting. The library gives D's setup and hold
# checks once under the condition !SE and once with no condition, and OpenSTA times the
# unconditioned pair whatever SE holds; those D checks are taken off the scan cells in this mode,
# and the checks on SI stay. The scan shift simulation shifts every chain with scan_en at 1.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the pool SRAMs have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# scan chains
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# every other port, held still by the tester during shift
set other_in [get_ports -filter "direction == input" {link_* mac_* qp_* apb_* div_align}]
set other_out [get_ports -filter "direction == output" {link_* mac_* qp_* apb_*}]
set_input_delay {*}$core -max 2000 $other_in
set_input_delay {*}$core -min 0 $other_in
set_output_delay {*}$core -max 2000 $other_out
set_output_delay {*}$core -min 0 $other_out

# asynchronous resets, held inactive by the tester for the whole shift: each reaches only the D
# input of its synchronizer's first stage, which takes no check while scan_en is 1, so they are
# budgeted as every other input (the bounds that stood here matched no path once the D checks
# were off)
set_input_delay {*}$core -max 2000 [get_ports {rst_core_n presetn}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_n presetn}]
