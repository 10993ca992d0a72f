rtl/nsb_sram_256x32.sv
rtl/nsb_sram_256x64.sv
rtl/nsb_clock_gate.sv
rtl/nsb_sync.sv
rtl/nsb_reset_sync.sv
rtl/nsb_pilot_store.sv
rtl/nsb_fit.sv
rtl/nsb_coef_bank.sv
rtl/nsb_interp.sv
rtl/nsb_phase.sv
rtl/nsb_lane.sv
rtl/nsb_combine.sv
rtl/nsb_beam.sv
rtl/nsb_cordic.sv
rtl/nsb_divider.sv
rtl/nsb_solver.sv
rtl/nsb_ingress.sv
rtl/nsb_config.sv
rtl/nsb_capture.sv
rtl/nsb_egress.sv
rtl/nsb_top.sv
