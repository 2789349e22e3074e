# =============================================================================
# dht_engine.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/dht_engine.limits.toml"
design  = "designs/dht_engine.json"

[files]
synth = "build/dht_engine/results/1_2_yosys.v"
odb   = "build/dht_engine/results/6_final.odb"
gds   = "build/dht_engine/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dht_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dht_engine.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "dht_bank"
lef  = "build/dht_bank/results/dht_bank.lef"
gds  = "build/dht_bank/results/6_final.gds"
lib  = { slow = "build/dht_bank/results/dht_bank_slow.lib", typical = "build/dht_bank/results/dht_bank_typ.lib", fast = "build/dht_bank/results/dht_bank_fast.lib" }

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the top's four chains after placement"
