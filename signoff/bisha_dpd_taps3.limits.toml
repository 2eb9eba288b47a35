kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk_dpd"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "obs_phase"
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.815]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 1.790]
output_ns = [0.0, 1.790]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_actuator_latency"
max = 20

[[goal]]
figure = "bench_lms_cycles"
min = 768
max = 768
