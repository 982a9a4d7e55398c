rtl/drb_sync.sv
rtl/drb_ahb_regs.sv
tests/unit/drb_ahb_regs_tb.sv
