# ----------------------------------------------------------------------------
# cbt_slice.toml - sign-off configuration of the tracker slice
# ----------------------------------------------------------------------------

include  = "signoff/cbt_slice.limits.toml"
design   = "designs/cbt_slice.json"
patience = 4

[files]
synth = "build/cbt_slice/1_synth.v"
odb   = "build/cbt_slice/11_final.odb"
gds   = "build/cbt_slice/11_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/cbt_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/cbt_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Inputs that no logic reads
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ctl_wdata[8]", "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]",
          "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]",
          "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]",
          "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"]
reason = "the slice's control registers hold at most 8 bits, and the control bus keeps the APB data width"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice's clock gates take scan_en as their test enable and its resets arrive synchronized from the top, so the port is kept only for the common scan port list"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Share of the clk period spent outside the slice, set from flat timing of
# both routed levels (Biggar-CBT Integration Notes, section 2)

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name      = ["bc_*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name      = ["ctl_valid", "ctl_write", "ctl_addr*", "ctl_wdata*"]
input_pct = [0.0, 55.0]

[[timing.port]]
name      = ["rst_n", "cfg_rst_n"]
input_pct = [0.0, 35.0]

[[timing.port]]
name      = ["fti_valid", "fti_last", "fti_data*"]
input_pct = [0.0, 37.0]

[[timing.port]]
name      = ["drn_ready"]
input_pct = [0.0, 32.0]

[[timing.port]]
name      = ["fto_ready"]
input_pct = [0.0, 30.0]

[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["st_*"]
output_pct = [0.0, 72.0]

[[timing.port]]
name       = ["ctl_rdata*", "drn_valid", "drn_last", "drn_data*"]
output_pct = [0.0, 65.0]

[[timing.port]]
name       = ["fti_ready"]
output_pct = [0.0, 70.0]

[[timing.port]]
name       = ["fto_valid", "fto_last", "fto_data*", "scan_out*"]
output_pct = [0.0, 60.0]
