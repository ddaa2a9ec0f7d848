# ----------------------------------------------------------------------------
# cbt_slice.mk - synthesis settings for the tracker slice
# ----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = cbt_slice
export DESIGN_NICKNAME  = cbt_slice

# Sources
export VERILOG_FILES    = $(RTL_FILES)
export SDC_FILE         = $(PROJECT)/constraints/cbt_slice.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT
export SYNTH_LOGIC_VT          = LVT
export SYNTH_SCRIPT            = $(PROJECT)/flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 1066.7
export CLOCK_GATE_MIN_FLOPS    = 8
