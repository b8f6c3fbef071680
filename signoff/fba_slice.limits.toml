# Traunsee-FBA slice: limits of the specification

kind = "block"
kit = "asap7"
cells = 350000                  # ceiling: twice the planned 175,000 cells at uncross width 16

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_32x46 = 0.4

# functional clock, 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# east edge: publisher spine, across a spine channel
[[timing.port]]
name = ["fill_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# west edge: order spine, and the reset from the chip's reset controller
[[timing.port]]
name = ["ord_*", "ack_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift: every port at 40% of the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained order rate, one order every two cycles
[[goal]]
figure = "bench_sustained_orders_per_kcycle"
min = 500

# batch close to result at the east port, with no other close waiting
[[goal]]
figure = "bench_close_to_result_max_cycles"
max = 21

# outline fixed at RTL freeze: die 611.280 x 157.680 um
[[goal]]
figure = "die_area_um2"
min = 96380
max = 96390
