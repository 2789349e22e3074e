# dht_engine: the top level, with four dht_bank partitions as hardened blocks

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 16,000 cells of the top's own logic
cells = 32000

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# NoC request and response channels
[[timing.port]]
name      = ["noc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.560]

# Pass-through bus from the host interface, far neighbor
[[timing.port]]
name     = ["hif_tx_in*"]
modes    = ["func"]
input_ns = [0.0, 0.690]

# Pass-through bus to the transmit block
[[timing.port]]
name      = ["hif_tx_out*"]
modes     = ["func"]
output_ns = [0.0, 0.625]

# Reset and scan ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.560]

# Every port during scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0

# The 2% static drop per rail is shared: 1.5% here, 0.5% in each dht_bank
[limits]
ir_drop_pct = 1.5

# Sustained workload: both channels offered every cycle, uniform keys, half inserts
[[goal]]
figure = "bench_ops_per_cycle"
min    = 1.8

# First-bucket operation without contention, request port to response port
[[goal]]
figure = "bench_max_first_bucket_latency"
max    = 13

# Pass-through bus: exactly four register stages
[[goal]]
figure = "bench_min_bus_latency"
min    = 4

[[goal]]
figure = "bench_max_bus_latency"
max    = 4

# Back-to-back inserts to one bucket: one per two cycles
[[goal]]
figure = "bench_max_hot_bucket_interval"
max    = 2.0
