# dht_bank: the bank partition, hardened once and placed four times

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 22,000 cells of one partition
cells = 44000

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

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0

# The 2% static drop per rail is shared: 0.5% here, 1.5% at dht_engine
[limits]
ir_drop_pct = 0.5
