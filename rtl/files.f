rtl/nsb_sram_256x32.sv
rtl/nsb_sram_256x64.sv
rtl/nsb_clock_gate.sv
rtl/nsb_sync.sv
rtl/nsb_reset_sync.sv
rtl/nsb_ingress.sv
rtl/nsb_config.sv
rtl/nsb_capture.sv
rtl/nsb_egress.sv
rtl/nsb_top.sv
