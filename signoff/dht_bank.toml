# =============================================================================
# dht_bank.toml : sign-off configuration of the bank partition
# =============================================================================

include = "signoff/dht_bank.limits.toml"
design  = "designs/dht_bank.json"

[files]
synth = "build/dht_bank/results/1_2_yosys.v"
odb   = "build/dht_bank/results/6_final.odb"
gds   = "build/dht_bank/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dht_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dht_bank.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and inserted logic
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Only for the engine testbench, which tests the partition where it stands
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains after placement"

# -----------------------------------------------------------------------------
# Partition budgets, from the mean clock arrival
# -----------------------------------------------------------------------------
# Inputs arrive from a register at the top or in a neighbour, clocked at its
# own level's mean arrival, with the top's wire in between. The minimum is
# the first 30 ps of that delay; the top's sign-off holds each incoming path
# to the fast view's hold constraints and repairs the rest on its side
# (constraints/dht_bank.func.sdc).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.030, 0.700]
output_ns = [0.0, 0.800]

# Scan shift: the top's 3.0 ns at its own ports plus the wire across the top
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.030, 3.500]
output_ns = [0.0, 3.500]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Partition testbench
# -----------------------------------------------------------------------------
# Reaches what the engine testbench cannot: the top answers unmapped
# configuration addresses itself.
[[extra_bench]]
top      = "dht_bank_tb"
files    = ["tests/bank/dht_bank_tb.sv"]
plusargs = ["+test=csr", "+test=table", "+test=reset"]
