# ----------------------------------------------------------------------------
# synth.tcl - Yosys synthesis with inferred clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Registers whose outputs the RTL marks keep are copies placed apart, so
# they must survive the merging of equal registers.
yosys proc
setattr -set keep 1 a:keep %ci1 t:\$*dff* %i

# Marked registers one bit a cell
# wreduce ignores keep and folds the bits of one register that share a D
# input, which left one flip-flop of four copies loaded from one source. A
# one-bit cell has nothing to fold. simplemap would split them too, but
# keep_hierarchy cannot cost the fine flip-flops it makes.
set split_map $::env(OBJECTS_DIR)/split_kept_dff.v
set map_file [open $split_map w]
puts $map_file {
(* techmap_celltype = "$dff" *)
module split_kept_dff #(parameter WIDTH = 1, parameter CLK_POLARITY = 1'b1)
  (input CLK, input [WIDTH-1:0] D, output [WIDTH-1:0] Q);
  wire _TECHMAP_FAIL_ = WIDTH == 1;
  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    $dff #(.WIDTH(1), .CLK_POLARITY(CLK_POLARITY)) ff (.CLK(CLK), .D(D[i]), .Q(Q[i]));
  end
endmodule
}
close $map_file
techmap -map $split_map t:\$dff a:keep %i

# The mapped cells do not inherit keep, so it is set again from the wires.
setattr -set keep 1 a:keep %ci1 t:\$*dff* %i

# Coarse synthesis, keeping the large modules
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Clock gates
# The test enable is tied low here and joined to scan_en after floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Registers named after their outputs
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Flip-flops from the primary Vt only
set flop_lib [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_lib {*}$lib_dont_use_args
opt
setundef -zero

# Logic
# ABC maps without its own buffering, which strings high-fanout nets into
# chains of small buffers. Fan-out is left to the placement stage's repair.
set abc_script_index [expr {[lsearch -exact $abc_args -script] + 1}]
set abc_args [lreplace $abc_args $abc_script_index $abc_script_index $::env(PROJECT)/flow/abc_map.script]

# ABC sees only the logic Vt's libraries. Given RVT and LVT together it took
# RVT for four cells in five, which left the slice's logic on the slower
# flavour (run slice-synth-7).
set logic_args {}
for {set index 0} {$index < [llength $abc_args]} {incr index} {
  set arg [lindex $abc_args $index]
  if {$arg eq "-liberty"} {
    incr index
    set lib [lindex $abc_args $index]
    if {[string match "*_$::env(SYNTH_LOGIC_VT)_*" $lib]} {
      lappend logic_args -liberty $lib
    }
  } else {
    lappend logic_args $arg
  }
}
abc {*}$logic_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
