# Query tile, functional mode, with chain budgets that leave the hop too little (ps, fF)

# main clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode. Holding scan_en at 0 selects the D input of every scan flop and leaves the
# clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and drain chains, from and to the neighbor tiles
# These budgets add up to the period less the setup uncertainty and no more, so the hop has nothing left
# for its wire and the clock difference between neighbors. An output minimum of 0 leaves too little for that
# clock difference on the hold side.
set chain_inputs [get_ports {bcast_in_* drain_in_*}]
set_input_delay {*}$outside -max 300 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set chain_outputs [get_ports {bcast_out_* drain_out_*}]
set_output_delay {*}$outside -max 610 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# stall, reset and identity from the spine
set spine_inputs [get_ports {stall rst_n tile_id*}]
set_input_delay {*}$outside -max 450 $spine_inputs
# A second budget on another edge, which the budget check does not read.
set_input_delay {*}$outside -max 450 -clock_fall -add_delay [get_ports stall]
set_input_delay {*}$outside -min 0 $spine_inputs

# scan ports, which run between neighbors like the chains
set_input_delay {*}$outside -max 315 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 610 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]
