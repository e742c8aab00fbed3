# Kelowna-RGR sign-off limits, from the statement of work

kind = "block"
kit = "asap7"

# twice the planned 48,000 instances
cells = 96000

[limits]
# 3% at 1.25 times the power-virus power; static drop is linear in the load current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# request link: inputs from the router at 500 ps, outputs to it at 560 ps
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# response link
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# register ring, 4 ns each way on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every other port in functional mode takes the router link budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, 40% of the 10 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SRAM power for IR analysis, at full access
[power]
workload = "test=virus"
# the virus test's full-load window, cycles 300 to 2,900 of its loop (2,888.6 ns at 1.111 ns), as
# the locked bench's clock and stimulus place it; the fill before and the drain after are left out
from_ns = 1059.5
to_ns = 3948.1
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# stream of 64-byte gets: one 32-byte response beat a cycle at 900 MHz
[[goal]]
figure = "bench_stream_gbps"
min = 28.8

# the power-virus load in its window: both links full, puts and gets at the banks
[[goal]]
figure = "bench_virus_req_busy_pct"
min = 99.5

[[goal]]
figure = "bench_virus_rsp_busy_pct"
min = 99.5

[[goal]]
figure = "bench_virus_bank_busy_pct"
min = 43.5

# first data beat of an uncontended get, from its header handshake
[[goal]]
figure = "bench_get_latency_cycles"
max = 12

# outline at RTL freeze: 397.44 x 99.36 um, from 53% starting utilization at 4:1
[[goal]]
figure = "die_area_um2"
min = 39450
max = 39530

# Power and area recovery of release 1.1. Release 1.0 placed 68,086 cells (68,507 after the late
# change) from 49,770 synthesized, 10,489 of them hold buffers, and its standard cells drew
# 40.96 mW in the virus window above (124.69 mW in all, 83.73 mW in the macros).
[[goal]]
figure = "placed_cells"
max = 63000

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 38.9
