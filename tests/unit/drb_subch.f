rtl/drb_sync.sv
rtl/drb_reset_sync.sv
rtl/drb_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/drb_clock_mux.sv
rtl/drb_dfi_capture.sv
rtl/drb_stamp_sync.sv
rtl/drb_elastic_buffer.sv
rtl/drb_line_assembler.sv
rtl/drb_issue_queue.sv
rtl/drb_subch.sv
tests/unit/drb_subch_tb.sv
