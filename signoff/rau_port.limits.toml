kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power.macro_mw]
fakeregfile_32x46 = 0.6

[[timing.clock]]
name = ["cclk"]
modes = ["high"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cclk"]
modes = ["low"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["lclk"]
modes = ["high"]
period_ns = 1.20482
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name = ["lclk"]
modes = ["low"]
period_ns = 2.40964
uncertainty_ns = [0.008, 0.0723]

[[timing.clock]]
name = ["tclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]
