rtl/nsb_sram_256x32.sv
rtl/nsb_sram_256x64.sv
rtl/nsb_clock_gate.sv
rtl/nsb_sync.sv
rtl/nsb_reset_sync.sv
