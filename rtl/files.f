rtl/tse_pkg.sv
rtl/tse_sync2.sv
rtl/tse_clock_gate.sv
rtl/tse_sram_256x64.sv
rtl/tse_intake.sv
rtl/tse_row_kernel.sv
rtl/tse_row_lane.sv
rtl/tse_transposer.sv
rtl/tse_row_engine.sv
rtl/tse_col_kernel.sv
rtl/tse_col_lane.sv
rtl/tse_col_group.sv
rtl/tse_col_engine.sv
rtl/tse_secondary.sv
rtl/tse_quant_lane.sv
rtl/tse_cost.sv
rtl/tse_decision.sv
rtl/tse_ring.sv
rtl/tse_ring_core.sv
rtl/tse.sv
