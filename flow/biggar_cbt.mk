# ----------------------------------------------------------------------------
# biggar_cbt.mk - synthesis settings for the top level
# ----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = biggar_cbt
export DESIGN_NICKNAME  = biggar_cbt

# Sources, with the slice as a hardened macro
export VERILOG_FILES    = $(RTL_FILES)
export SDC_FILE         = $(PROJECT)/constraints/biggar_cbt.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cbt_slice
export ADDITIONAL_LEFS  = $(SLICE_VIEWS)/cbt_slice.lef
export ADDITIONAL_LIBS  = $(SLICE_VIEWS)/cbt_slice_slow.lib

# The SRAM view only lets the frontend resolve the slice's unused sources
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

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
