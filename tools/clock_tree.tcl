# Clock tree of nht with laypnr's tree builder
# Gates may be copied where the builder can prove the copy; the clock muxes are held by
# dont_touch. The slew aim follows sign-off's clock-pin limit at TT (the plan, Clock tree).
clock_tree_synthesis \
    -buf_list $::env(CLOCK_BUFFERS) \
    -max_skew $::env(CLOCK_MAX_SKEW) \
    -max_slew $::env(CLOCK_MAX_SLEW) \
    -clone_clock_gates
