# Vicosa-VMU sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned cells for the size check: twice the estimate of about 50,000
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.6

[timing]
max_slew_ns = 0.150
max_delay_ns = 1.25

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Register file, west edge
[[timing.port]]
name = "vrf_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# L1 data cache, east edge
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sequencer, north edge
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Page-table walker, south edge
[[timing.port]]
name = "ptw_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AHB-Lite slave on the fabric clock, south edge
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 1.200]
output_ns = [0.0, 1.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports carry no functional data: half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every port in shift: a quarter of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks and resets in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained throughput on the workload run
[[goal]]
figure = "bench_unit_stride_lines_per_100_cycles"
min = 90

[[goal]]
figure = "bench_strided_elements_per_100_cycles"
min = 180

[[goal]]
figure = "bench_indexed_elements_per_100_cycles"
min = 180

# Die outline from the 48% starting utilization, frozen with the RTL:
# core 168.588 x 252.990 um, 1.08 um margin, die 170.748 x 255.150 um
[[goal]]
figure = "die_area_um2"
max = 43567
