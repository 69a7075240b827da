# Clock tree of nht with laypnr's tree builder
# -latency_as_skew turns the latencies set on register pins into the scheduled skew, bounded by
# -max_skew, which the builder would otherwise spend on data paths. Gate copies would put a
# second clock mux beside the kit's cell at each root.
clock_tree_synthesis \
    -buf_list $::env(CLOCK_BUFFERS) \
    -max_skew $::env(CLOCK_MAX_SKEW) \
    -max_slew $::env(CLOCK_MAX_SLEW) \
    -no_gate_clones \
    -latency_as_skew
