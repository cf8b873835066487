# Alfalfa-KNN top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The tester holds scan_en high for the whole shift, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# tile outputs
# The tile ties drain_out_kind[0] low, since no drain command kind sets bit 0, and its timing view gives
# that pin no arc. The constant keeps the neighbor's drain input from standing unconstrained.
set_case_analysis 0 [get_pins {u_tile_*/drain_out_kind[0]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# tester on clk
set main [at_mean_arrival clk]
set main_inputs [get_ports {rst_n cand_valid cand_data[*] query_valid query_data[*] list_ready \
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$main -max 3000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set main_outputs [get_ports {cand_ready query_ready list_valid list_data[*] list_last \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$main -max 3000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# tester on hclk
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[16]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[16]}]
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# clock crossings
# No scan chain crosses between clk and hclk, so the only paths between them are the functional
# handshake and status crossings. They keep the same bound as in functional operation.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 938
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 938
# The two tester clocks share a period but not a tree, and the crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
