# ----------------------------------------------------------------------------
# raglan_einj.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/raglan_einj.limits.toml", "signoff/raglan_einj.feed.toml"]
design  = "design.json"

# The flow's build folder; a trial run on another folder sets it with -D.
[vars]
flow = "build/flow"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Views
# ============================================================================

[files]
synth = "$flow/1_2_yosys.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# The seven-metal technology LEF that the set-up script writes. The cell
# LEFs, GDS and Liberty are the kit's.
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the test_mode gates on scan_out are added after synthesis by the flow's database scripts"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_reg_bank.response_toggle"]
reason = "request and response toggles of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_wdata", "u_ring_node.request_write",
          "u_reg_bank.response_rdata", "u_reg_bank.response_status"]
reason = "held words of the register handshake, stable while the toggle that qualifies them crosses"

[[crossing]]
scheme = "static"
from   = ["ring_node_id"]
reason = "a strap of the tester, fixed before ring_rst_n is released"
