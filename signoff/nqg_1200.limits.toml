# nqg engine, speed grade 1200 (1.2 GHz): limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs are bounded to one core period
[timing]
max_delay_ns = 0.833

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.0 }

# core clock, functional mode: 9.6 Gb/s channel, 32 pins into 256 bits
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# APB clock, functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# both clocks during scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets stay in ps as at 1.1 GHz: the grade drops into the same floorplan, so the wires
# and cells outside the block are the same.

# weight stream, memory controller adjacent
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# activation stream, token network
[[timing.port]]
name = "a_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# result stream, token network
[[timing.port]]
name = "r_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput of a 1024 x 1024 matrix, headers included
[[goal]]
figure = "bench_matrix_cycles"
max = 32832

# Same outline as the 1.1 GHz block, so that either drops into one top-level floorplan; the area
# alone does not fix the outline, which the implementation holds against the 1.1 GHz layout.
[[goal]]
figure = "die_area_um2"
max = 20800
