# Chipinge-SSCA block: the specification's limits.
# Times in ns. Modes: func and shift. SS 0.63 V 100 C is the slow corner.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop analysis
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2, fakeregfile_128x64 = 1.2 }

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Lanes: SDR, center-aligned, valid 0.400 ns before and 0.350 ns after the
# rising edge of the lane's own rx_clk, judged at the pins
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func", "shift"]
input_ns = [0.350, 1.266]
against = "pin"

# TIE stream, on core_clk
[[timing.port]]
name = ["tie_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# AHB-Lite, on hclk
[[timing.port]]
name = ["h*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

# Scan ports in shift mode, on the chain's clock
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: TIE values per ns. Sustained at full lane load (the
# workload run), and the core's capacity with the lanes never the limit:
# 3 slots at 900 MHz give 2.7, less the run's start and drain.
[[goal]]
figure = "bench_sustained_gps"
min = 2.4

[[goal]]
figure = "bench_capacity_gps"
min = 2.65

# Outline fixed at RTL freeze: die 284.526 x 180.36 um, from the frozen
# netlist at the 52% starting utilization and 1.6:1
[[goal]]
figure = "die_area_um2"
min = 51310
max = 51325
