# ----------------------------------------------------------------------------
# biggar_cbt.toml - sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = ["signoff/biggar_cbt.limits.toml", "signoff/biggar_cbt.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/biggar_cbt/1_synth.v"
odb   = "build/biggar_cbt/11_final.odb"
gds   = "build/biggar_cbt/11_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[macro]]
name = "cbt_slice"
lef  = "build/cbt_slice/views/cbt_slice.lef"
gds  = "build/cbt_slice/11_final.gds"
lib  = { slow = "build/cbt_slice/views/cbt_slice_slow.lib", fast = "build/cbt_slice/views/cbt_slice_fast.lib", typical = "build/cbt_slice/views/cbt_slice_typical.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/biggar_cbt.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/biggar_cbt.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties scan_out low, and a slice's scan inputs, which the chains rewire, are read only in shift"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_slave.request", "u_control.acknowledge"]
reason = "four-phase handshake between pclk and clk, each level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.drain_q"]
reason = "drain busy flags, one a session, read by APB as independent status bits"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset_sync.stage_1", "u_clk_reset_sync.stage_2", "u_clk_up_sync.stage_1", "u_clk_up_sync.stage_2",
          "u_cmd_reset_sync.stage_1", "u_cmd_reset_sync.stage_2", "u_ack_reset_sync.stage_1", "u_ack_reset_sync.stage_2",
          "u_rpt_reset_sync.stage_1", "u_rpt_reset_sync.stage_2"]
reason = "clk reset, asserted at once and released through two stages"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage_1", "u_apb_reset_sync.stage_2", "u_cfg_reset_sync.stage_1", "u_cfg_reset_sync.stage_2"]
reason = "APB reset, asserted at once and released through two stages in each clock"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb_slave.access_wdata", "u_control.u_apb_slave.access_addr", "u_control.u_apb_slave.access_write"]
reason = "the access is held in pclk for the whole handshake and read in clk only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.response_rdata", "u_control.response_error"]
reason = "the response is held in clk while the acknowledge is high and read in pclk only after the acknowledge synchronizer"

# ----------------------------------------------------------------------------
# Inputs that no logic reads
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "the APB registers are word-aligned, so the byte address bits are not decoded"

# Scan ports in functional mode, where no receiver samples them: timed with
# a tenth of the period outside, so that every endpoint stays constrained
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.1067]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1067]
