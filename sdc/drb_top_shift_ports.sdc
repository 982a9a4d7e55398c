# Top functional ports in shift

# Budget the functional ports against the mean scan clock arrival
# In shift every flop takes its scan input, so these ports are timed alike with the scan ports,
# with the tester's timing.
set functional_inputs [get_ports {sch_acc_valid* sch_acc_tag* sch_iss_valid* sch_iss_slot* core_rst_n rd_rst*_n dfi* fab_rst_n
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set functional_outputs [get_ports {sch_acc_ready* sch_iss_ready* sch_crd_count* ret* ahb_hrdata* ahb_hreadyout ahb_hresp}]
set outside [port_reference scan_clk]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 1000 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
