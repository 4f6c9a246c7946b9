kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, 1.1 GHz: the 900 MHz figures scaled by 1.222; the single-port
# 128x64 A banks at the specification's 128x64 figure
[power]
macro_mw.fakeram_256x64 = 2.45
macro_mw.fakeram7_128x64 = 3.06
macro_mw.fakeregfile_128x64 = 3.06

# crossing bound: one period of the core clock
[timing]
max_delay_ns = 0.909

# core and fabric clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# fill and result ports: absolute, as at 900 MHz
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

# other ports: half a period of their clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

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

# B0's outline: 65% starting utilization with 128x64 A banks, about 15,850 um2
[[goal]]
figure = "die_area_um2"
max = 16000

# standard-cell power at full load, typical corner: the low-power level's 22.00 mW x 1.222 x 1.10
[[goal]]
figure = "std_cell_power_mw"
value = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max = 29.6

# block power at full load as sign-off counts it, SRAM estimates at 1.1 GHz included
[[goal]]
figure = "power_mw"
max = 76.0

# hold margin inside the block for flat timing at the chip, which read 4 to 6 ps worse
[[goal]]
figure = "hold_slack_ns"
min = 0.006
