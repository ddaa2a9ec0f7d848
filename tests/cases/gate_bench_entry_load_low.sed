# ----------------------------------------------------------------------------
# gate_bench_entry_load_low.sed - directory entry 1 clock gate held shut
# ----------------------------------------------------------------------------
s/\.ENA(\\u_directory\/g_entry\[1\]\.load )/.ENA(1'b0)/
