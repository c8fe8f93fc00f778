# ODU consequential-action engine, metal revision 2 of the wide derivative, sign-off limits of the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.140
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["intake*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["cmd*"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["bwd_*"]
modes = ["func"]
input_ns = [0.0, 0.741]
output_ns = [0.0, 0.741]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_max_sweep_cycles"
max = 1024

[[goal]]
figure = "bench_max_backward_latency_cycles"
max = 5

# Power budget at TT on the testbench's workload, in all and outside the SRAM macros
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 9.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 0.49
max = 0.51

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"
