Run 16: ingress credit registers on the unshifted clock
=======================================================

Run 15 left one ``req_index`` path 8.5 ps short. Its logic cannot be made much faster where it
stands (15 SLVT gates, no wire over 3.3 ps), but 50 ps of its budget went to the clock. The
port budget is taken at a reference register with its late latency, while the credit register
captures with its early one, and the skew schedule had also put the credit register 20 ps ahead
of the unshifted registers, as it does every core port register.

The credit registers (``*u_ingress.credit_*``, 112 registers in the four ingress units) now keep
no port offset and are clocked with the unshifted registers, about 20 ps after the clock's mean
arrival. The ``req_index`` hash gains those 20 ps. The paths that start at the credit registers
had 415 ps of slack, so they can give them. Hold on the ``req_index`` paths had 26 ps at FF
before the change. Sign-off allows a port register up to 42 ps from the mean arrival. The other
port registers, and the offsets in ``flow/skew_schedule.tcl``, are unchanged.

The worst ``req_index`` path now has slack::

    Endpoint: g_ingress[1].u_ingress.credit_two[7]$_SDFFE_PP1P_
                          409.5  789.5 ^ input external delay
                          370.2 1210.2   clock network delay (propagated)
                                 10.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure (func, SS, extracted unless noted)
     - Run 15
     - Run 16
   * - index_to_hold (ps)
     - -8.5
     - +10.1
   * - bank_to_slot (ps)
     - +26.6
     - +61.5
   * - bank_loop (ps)
     - +2.4
     - +29.0
   * - release_to_output (ps)
     - +59.8
     - +55.9
   * - core_clk, other paths (ps)
     - +6.6
     - +12.1
   * - WNS / TNS (ps)
     - -8.5 / -8.5
     - +10.1 / 0
   * - Worst hold: func SS / func FF / shift FF (ps)
     - +14.4 / +8.0 / +7.8
     - +15.6 / +6.2 / +4.9
   * - Insertion delay, unshifted mean (flow report, ps)
     - 392.1 (377.5 to 407.2)
     - 404.8 (391.2 to 418.8)
   * - Core port registers from the mean (ps)
     - -8.4 to +16.3
     - -13.8 to +24.6
   * - Bank result registers from the unshifted mean (ps)
     - -108.7
     - -111.8
   * - Hold buffers, share of the cell area
     - 14,354, 10.0%
     - 10,688, 7.7%
   * - SLVT share of the cells
     - 7.95%
     - 8.42%
   * - Overflow, first global route / after repair (edges)
     - 1 / 6
     - 1 / 1
   * - Router violations
     - 0
     - 0

The project's clock check on run 16 misses the insertion delay target as before. The latest
clock pin is an SRAM at 437.9 ps against 350 ps, and the mean of all core_clk pins is 399.0 ps.
The skew among unshifted flops is 50.1 ps against 80 ps. The bank result registers land at
-114.7 ps against the planned -120 ps. Hold buffers (7.72%), SLVT share (8.42%) and utilization
(49.7%) pass the cell check.

Sign-off's timing (``--only slack,electrical,clocks`` on the final DEF) passed all three items:
36 of 36 slack items, 13 of 13 electrical and 13 of 13 clock items::

    setup/func/SS 0.014272 ns (at least 0), req_index[14] to g_ingress[1].u_ingress.credit_two[7]$_SDFFE_PP1P_/D
    hold/func/FF 0.008764 ns (at least 0), u_table_port.tp_wdata[97]$_DFFE_PP_/QN to g_bank[3].u_bank.u_sram.u_macro/wd_in[97]
    port_skew/func/SS/core_clk 0.026194 ns (at most 0.042), g_ingress[0].u_ingress.credit_one[5]$_SDFFE_PP1P_/CLK at 0.4163, mean 0.3901

The worst port register is now a credit register, 26.2 ps after the mean, against 15.3 ps
before. Clock slew was 39.3 ps at most. Sign-off's mean core_clk arrival at SS was 390 ps, and
its clock latency figure, taken in shift mode, 417 ps.

Not checked in this run: equivalence, IR drop, DRC and LVS.
