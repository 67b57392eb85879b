kind = "block"
kit = "asap7"
cells = 250000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "west_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "east_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst"
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[goal]]
figure = "bench_block_cycles"
max = 400

[[goal]]
figure = "bench_direct_cycles"
max = 64

[[goal]]
figure = "bench_result_cycles"
max = 464

[[goal]]
figure = "bench_pass_cycles"
min = 1
max = 1

[[goal]]
figure = "die_area_um2"
max = 49386
