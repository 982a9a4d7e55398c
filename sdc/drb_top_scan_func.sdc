# Top scan ports in functional mode

# Hold the scan inputs, which are static outside scan
set_case_analysis 0 [get_ports scan_in*]

# Clock the chain ends and cut their paths
# scan_en is held at 0 in this mode, so every flop takes its functional input and the chain ends
# on scan_out carry no functional data. The 100 ps delays only give the ports a clock.
set_output_delay -clock core_clk -max 100 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
