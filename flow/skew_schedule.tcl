# Skew schedule of nht, in ps from the mean arrival of the unshifted registers of the clock
# The flow builds this offset with CREDIT_GROUP, CREDIT_OFFSET, CREDIT_DELAY_CELL and
# CREDIT_FANOUT of flow/flow.mk, which must agree with this table.
set skew_schedule [dict create \
    credit [dict create \
        clock core_clk \
        registers {*u_ingress.credit_*} \
        offset 30 \
        path "req_index port through the bank hash to the ingress credit registers" \
        reason "the input stage gets 380 ps of the 840 ps period outside the block (362 ps of 800 ps in the grade nht16_1250) and is the longest, while the paths that start at these registers have over 300 ps to spare"]]
