rtl/drb_sync.sv
rtl/drb_sched_if.sv
tests/unit/drb_sched_if_tb.sv
