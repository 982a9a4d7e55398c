# Partition scan ports in functional mode

# Clock the scan ports and cut their paths
# scan_en is held at 0 in this mode, so every flop takes its functional input and nothing that
# reaches a scan input is captured. The chain ends on scan_out carry no functional data.
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
