Run 11: final layout at density 0.40
====================================

The flow of run 10 with a placement density of 0.40 and hold repaired 20 ps past zero, from
synthesis to GDS, on the RTL of the time (cfg_clk now has 685 timed ends against 547). On
extracted parasitics setup misses by 1.6 ps at SS on three ends, hold is met in both modes at
both corners, and detailed routing finished with no violations::

    index_to_hold              -1.6         -3.0       86.2        168
    core_clk                   -1.0         -1.0       23.4      12625

The first global route after the clock tree left one gcell edge one track over capacity, below
the pin edge of the south lone bank, where wires turn under the SRAM row at the die's edge::

    comment: capacity:27 usage:28 congestion:1
    bbox = (194.3700, 1.1400) - (194.9400, 1.7100) on Layer -

The repair on global routes then rerouted that area, and the second global route left no edge
over capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - WNS func SS (ps)
     - -23.0
     - -1.6
   * - TNS func SS (ps)
     - -279
     - -4.1
   * - Worst hold, func and shift, SS and FF (ps)
     - -2.7
     - +1.0
   * - Overflow, first global route after the tree (edges)
     - 1
     - 1
   * - Overflow after the repair on global routes (edges)
     - 1
     - 0
   * - Insertion delay, unshifted, SS (ps)
     - 375
     - 386
   * - Mean arrival of all core_clk registers, SS (ps)
     - 354
     - 364
   * - Skew, unshifted, SS (ps)
     - 35.6
     - 31.2
   * - Bank result registers against the unshifted mean, SS (ps)
     - -107 (-122 to -97)
     - -113 (-128 to -106)
   * - Core port registers against the unshifted mean, SS (ps)
     - not reported
     - -26.4
   * - cfg_clk against core_clk, SS (ps)
     - -0.9
     - -1.4
   * - Hold buffers, share of cell area
     - 5.7%
     - 8.8%
   * - SLVT share of cells
     - 7.4%
     - 8.7%
   * - Standard-cell area (um2)
     - 11,188
     - 11,665

Sign-off's own timing (``--only slack,electrical,clocks`` on the final DEF) passed slack in both
modes at SS, TT and FF, with +1.9 ps of setup and +8.4 ps of hold at worst, and passed every
clock item (clock slew 36 ps, port skew 19.8 ps). It failed one electrical item::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: req_index[10], req_index[11], req_index[12], req_index[14], req_index[1] and 2 more

The repair on global routes had taken those input buffers out again. The next run keeps every
port buffer.

The clock figures are from the final databases with the slow corner's extraction. Open: the
insertion delay of 386 ps misses the 350 ps target, which the 120 ps offset of the bank result
registers costs (run 07), and setup misses by 1.6 ps. Not checked in this run: IR drop, DRC,
LVS and equivalence of the routed netlist.
