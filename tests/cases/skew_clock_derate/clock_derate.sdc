# Clock paths derated by 20% each way, four times the specification's variation
set_timing_derate -early 0.80 -clock -cell_delay
set_timing_derate -late 1.20 -clock -cell_delay
set_timing_derate -early 0.80 -clock -net_delay
set_timing_derate -late 1.20 -clock -net_delay
