kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.5

[timing]
max_delay_ns = 1.0

# core and fabric clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# fill and result ports
[[timing.port]]
name = ["fill_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

# AHB-Lite slave
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# other ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_mac_efficiency_pct"
min = 95

# same outline as the dense level: die 159.570 x 106.380 um (16,975 um2)
[[goal]]
figure = "die_area_um2"
max = 17000

# standard-cell power at full load, typical corner: 10% under the dense level's 25.4 mW in these groups
[[goal]]
figure = "std_cell_power_mw"
value = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max = 22.9

# block power at full load as sign-off counts it, SRAM estimates included: 14% under 73.48 mW
[[goal]]
figure = "power_mw"
max = 63.0
