# Partition environment

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive every input from a BUFx2
# Set drb_views before reading this file to leave the drivers out. The timing views of the
# hardened partition are written that way, because a view counts the clock driver into every arc.
if {![info exists ::drb_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load every output with a buffer input and 30 um of top wire
set_load 6 [all_outputs]
