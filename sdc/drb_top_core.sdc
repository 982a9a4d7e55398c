# Top core clock, scheduler and return ports

# Core clock
create_clock -name core_clk -period 943.4 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Budget the scheduler ports against the mean core clock arrival
# The scheduler's pick loop takes 65 percent of the period outside the block, rounded up here to
# 613.3 ps, in both directions.
set sched_inputs [get_ports {sch_acc_valid* sch_acc_tag* sch_iss_valid* sch_iss_slot*}]
set sched_outputs [get_ports {sch_acc_ready* sch_iss_ready* sch_crd_count*}]
set outside [port_reference core_clk]
set_input_delay {*}$outside -max 613.3 $sched_inputs
set_input_delay {*}$outside -min 0 $sched_inputs
set_output_delay {*}$outside -max 613.3 $sched_outputs
set_output_delay {*}$outside -min 0 $sched_outputs

# Budget the return ports
set_output_delay {*}$outside -max 425 [get_ports ret*]
set_output_delay {*}$outside -min 0 [get_ports ret*]
