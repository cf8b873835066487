# Alfalfa-KNN top, functional mode, speed grade 1200 (ps, fF)

# clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan is off in functional operation, which also holds scan_out at 0.
set_case_analysis 0 [get_ports scan_en]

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

# point buffer streams and main reset, west and south edges
# The 1,066 MHz grade's shares of the cycle, rounded towards the block.
set main [at_mean_arrival clk]
set stream_inputs [get_ports {rst_n cand_valid cand_data[*] query_valid query_data[*]}]
set_input_delay {*}$main -max 375 $stream_inputs
set_input_delay {*}$main -min 0 $stream_inputs
set stream_outputs [get_ports {cand_ready query_ready}]
set_output_delay {*}$main -max 420 $stream_outputs
set_output_delay {*}$main -min 0 $stream_outputs

# neighbor lists, north edge
set_input_delay {*}$main -max 420 [get_ports list_ready]
set_input_delay {*}$main -min 0 [get_ports list_ready]
set list_outputs [get_ports {list_valid list_data[*] list_last}]
set_output_delay {*}$main -max 420 $list_outputs
set_output_delay {*}$main -min 0 $list_outputs

# AHB-Lite and fabric reset, east edge
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan inputs
# The scan inputs reach only the first scan-flop data pin of each chain. They get the budget of the
# reset of their chain's clock so that no chain head is left an open endpoint while scan is off.
set main_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$main -max 375 $main_chains
set_input_delay {*}$main -min 0 $main_chains
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]

# clock crossings
# Every path between clk and hclk goes through the configuration handshake or a status synchronizer,
# whose data is held for at least two cycles of the capturing clock. The bound of one clk period keeps
# that data settled before the synchronized request is seen, and hold does not apply across the crossing.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 833
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 833
# Asynchronous clocks have no hold relation, and the bound above covers the late side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
