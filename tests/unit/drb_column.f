rtl/drb_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/drb_sram_256x128.sv
rtl/drb_sram_256x32.sv
rtl/drb_slot_ctrl.sv
rtl/drb_line_store.sv
rtl/drb_return_port.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tests/unit/drb_column_tb.sv
