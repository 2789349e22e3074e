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
# Structure
# -----------------------------------------------------------------------------
# Bits 63:32 of a request are reserved and ignored (interface specification,
# section 3.1, Request), so synthesis leaves both channels' reserved inputs
# unread.
[[allow]]
what   = "unread_input"
names  = [
  "noc_req0_data[32]", "noc_req0_data[33]", "noc_req0_data[34]", "noc_req0_data[35]",
  "noc_req0_data[36]", "noc_req0_data[37]", "noc_req0_data[38]", "noc_req0_data[39]",
  "noc_req0_data[40]", "noc_req0_data[41]", "noc_req0_data[42]", "noc_req0_data[43]",
  "noc_req0_data[44]", "noc_req0_data[45]", "noc_req0_data[46]", "noc_req0_data[47]",
  "noc_req0_data[48]", "noc_req0_data[49]", "noc_req0_data[50]", "noc_req0_data[51]",
  "noc_req0_data[52]", "noc_req0_data[53]", "noc_req0_data[54]", "noc_req0_data[55]",
  "noc_req0_data[56]", "noc_req0_data[57]", "noc_req0_data[58]", "noc_req0_data[59]",
  "noc_req0_data[60]", "noc_req0_data[61]", "noc_req0_data[62]", "noc_req0_data[63]",
  "noc_req1_data[32]", "noc_req1_data[33]", "noc_req1_data[34]", "noc_req1_data[35]",
  "noc_req1_data[36]", "noc_req1_data[37]", "noc_req1_data[38]", "noc_req1_data[39]",
  "noc_req1_data[40]", "noc_req1_data[41]", "noc_req1_data[42]", "noc_req1_data[43]",
  "noc_req1_data[44]", "noc_req1_data[45]", "noc_req1_data[46]", "noc_req1_data[47]",
  "noc_req1_data[48]", "noc_req1_data[49]", "noc_req1_data[50]", "noc_req1_data[51]",
  "noc_req1_data[52]", "noc_req1_data[53]", "noc_req1_data[54]", "noc_req1_data[55]",
  "noc_req1_data[56]", "noc_req1_data[57]", "noc_req1_data[58]", "noc_req1_data[59]",
  "noc_req1_data[60]", "noc_req1_data[61]", "noc_req1_data[62]", "noc_req1_data[63]"
]
reason = "the reserved field of the request format is ignored"

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the top's four chains after placement"
