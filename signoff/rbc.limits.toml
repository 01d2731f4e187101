kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 0.8

[timing]
max_delay_ns = 0.94

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["cpl_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["req_*", "ret_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_beat_rate_pct"
min = 100.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 20104.0
