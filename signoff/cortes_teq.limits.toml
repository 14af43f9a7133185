# ------------------------------------------------------------------------
# cortes_teq.limits.toml
# Specification limits of the cortes_teq block
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000

# static IR drop, 3% per rail at 1.25 times the peak-workload power
[limits]
ir_drop_pct = 2.4

# macro power counts
[power]
macro_mw = { fakeram_256x64 = 1.8, fakeram_256x128 = 1.8, fakeregfile_128x64 = 0.9, fakeregfile_32x46 = 0.9 }

# signal layers up to M7, M8 and M9 power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------

# sample stream, front-end DSP adjacent
[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# decoded bits, layer-1 buffer across the die
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# APB and interrupt
[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------

# one outer iteration over a 32QAM radio block
[[goal]]
figure = "bench_iteration_cycles"
max    = 25000

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

# 3:2 die at 52% utilization of the frozen RTL's routed area
# (269.244 x 179.496 um = 48,328 um2)
[[goal]]
figure = "die_area_um2"
max    = 48330
