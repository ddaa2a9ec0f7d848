# ----------------------------------------------------------------------------
# icarus_indexing.sed - Icarus form of the drain engine's slot reads
# ----------------------------------------------------------------------------
# Icarus 13 rejects a variable index into a packed array when a further index
# or part-select follows it. The same bits are read by a shift of the whole
# slot_data vector, which gives X for an X index just as the indexed read does.
s/slot_data\[first_half\]\[k\]/EXTENT_W'(slot_data >> ((ROW_SLOTS * first_half + k) * EXTENT_W))/
s/slot_data\[k\/ROW_SLOTS\]\[k%ROW_SLOTS\]\[EX_START_HI:REGION_W\]/(EX_START_HI - REGION_W + 1)'(slot_data >> (k * EXTENT_W + REGION_W))/
s/slot_data\[k\/ROW_SLOTS\]\[k%ROW_SLOTS\]\[EX_LEN_HI:EX_LEN_LO\]/(EX_LEN_HI - EX_LEN_LO + 1)'(slot_data >> (k * EXTENT_W + EX_LEN_LO))/
