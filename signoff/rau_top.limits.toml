kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["cclk_a"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cclk_b"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["lclk*"]
modes = ["high"]
period_ns = 1.20482
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name = ["lclk*"]
modes = ["low"]
period_ns = 2.40964
uncertainty_ns = [0.008, 0.0723]

[[timing.clock]]
name = ["lclk*"]
modes = ["shift"]
optional = true
period_ns = 1.20482
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name = ["rclk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["tclk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["fab*"]
modes = ["high", "low"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["hp_data", "hp_sop", "hp_valid"]
modes = ["high", "low"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["hp_ready"]
modes = ["high", "low"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["eg_data", "eg_sop", "eg_valid"]
modes = ["high", "low"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["eg_ready"]
modes = ["high", "low"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["reg_*"]
modes = ["high", "low", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fab*", "hp_*", "eg_*"]
modes = ["shift"]
optional = true
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_egress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_cell_latency_cycles"
max = 32
