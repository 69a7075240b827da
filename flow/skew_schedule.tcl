# Skew schedule of nht, in ps from the mean arrival of the unshifted registers of the clock
# The flow builds these offsets with EARLY_GROUP and EARLY_OFFSET of flow/flow.mk, which must
# agree with this table.
set skew_schedule [dict create \
    bank_result [dict create \
        clock core_clk \
        registers {*u_bank.res_*} \
        offset -120 \
        path "bank result register to reorder-buffer data slot" \
        reason "the stage crosses the die into the crossbar and needs about 940 ps, while the SRAM read stage into these registers has slack to give"]]
