rtl/odu_cae_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/secded_64_57_encode.sv
rtl/secded_64_57_decode.sv
rtl/secded_32_26_encode.sv
rtl/secded_32_26_decode.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/sram_128x64.sv
rtl/sram_64x64_1r1w.sv
rtl/intake_fifo.sv
rtl/event_merge.sv
rtl/event_queue.sv
rtl/cmd_port.sv
rtl/apb_bridge.sv
rtl/apb_slave.sv
rtl/bank_port.sv
rtl/bank_scheduler.sv
rtl/sweep_lane.sv
rtl/sweep_sequencer.sv
rtl/ho_state.sv
rtl/backward_port.sv
rtl/indirect_access.sv
rtl/init_engine.sv
rtl/counter_bank.sv
rtl/odu_cae.sv
