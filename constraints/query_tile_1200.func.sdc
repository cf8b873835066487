# Query tile, functional mode, speed grade 1200 (ps, fF)

# main clock
create_clock -name clk -period 833 [get_ports clk]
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
# A hop's sender and receiver budgets add up to at least the period less the setup uncertainty, plus 15 ps
# for the channel wire and the clock difference between neighbors, plus 5 ps spare: 825 ps at 833 ps. The
# broadcast input keeps the 400 ps that the spine's broadcast head needs to reach the chains' first tiles.
# The drain input passes the window logic before its register, so the 100 ps that the shorter cycle takes
# from each hop comes mostly off the outputs, which are a register and a buffer: 580 ps out and 250 ps in
# leave every drain hop and the loop-back 10 ps over the sum.
set chain_outputs [get_ports {bcast_out_* drain_out_*}]
set_output_delay {*}$outside -max 580 $chain_outputs
set_output_delay {*}$outside -min -10 $chain_outputs
set bcast_inputs [get_ports {bcast_in_*}]
set_input_delay {*}$outside -max 400 $bcast_inputs
set_input_delay {*}$outside -min 0 $bcast_inputs
set drain_inputs [get_ports {drain_in_*}]
set_input_delay {*}$outside -max 250 $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs

# stall, reset and identity from the spine
# The stall crosses up to 360 um from its register in the spine and reaches only clock-gate enables here,
# so it gets the larger share.
set_input_delay {*}$outside -max 490 [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]
set spine_inputs [get_ports {rst_n tile_id*}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# scan ports, which run between the spine and the tile like the broadcast chain
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 580 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]
