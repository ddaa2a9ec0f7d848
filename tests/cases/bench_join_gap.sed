# ----------------------------------------------------------------------------
# bench_join_gap.sed - merge joins neighbours up to 64 units apart
# ----------------------------------------------------------------------------
s/&& at_most_next(start_floor\[k\], end_ceiling\[k-1\]);/\&\& at_most_next(start_floor[k], end_ceiling[k-1] | 19'h3F);/
