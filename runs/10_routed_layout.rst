Run 10: routed layout with the repaired settings
================================================

This run carries the changes of runs 08 and 09 (adders without FAx1, flops sized before the tree
only, setup and hold repaired again on the global routes, SRAM clock buffers on the nearest
leaf) from synthesis to GDS. Detailed routing finished with no violations. After the repair on
global routes one gcell edge was left over capacity. On extracted parasitics only the
``req_index`` paths into the ingress registers miss setup::

    index_to_hold             -23.0       -273.9       58.8        168
    core_clk                   -5.4         -5.4       23.6      12751

The ``req_index`` paths lose about 40 ps to the derates on the clock. Their budget is taken from
the mean clock arrival through a reference register, and its late latency (5% over some 400 ps)
meets the capture register's early one, with no common path to credit::

                      441.0  441.0   clock network delay (propagated)
                      380.0  821.0 v input external delay
                      390.9 1230.9   clock network delay (propagated)

The logic from the pin to the register takes about 370 ps of the 400 ps that the port budget
leaves, so the path fits only with less clock latency or less logic.

A trial at a placement density of 0.40 instead of 0.45, on the same flow, left no edge over
capacity after the repair on global routes, and ``req_index`` paths 25 ps better there:

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.45
     - Density 0.40
   * - Overflow after repair on global routes (edges)
     - 1
     - 0
   * - index_to_hold on global routes (ps)
     - -31.7
     - -6.7
   * - Worst setup on global routes, other groups (ps)
     - -13.6
     - -2.4
   * - Hold buffers after the tree
     - 4.9%
     - 5.8%

Extracted timing of this run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - func, SS
     - -23.0
     - -279
     - +11.2
   * - func, FF
     - met
     - 0
     - -2.2
   * - shift, SS
     - met
     - 0
     - +11.6
   * - shift, FF
     - met
     - 0
     - -2.7

The hold misses are one scan input, ``scan_in[3]`` into ``u_cfg.counter_clear[1]``, which came
out 3 ps short of the 15 ps margin after extraction. The flow now places at 0.40 and repairs hold
20 ps past zero.

The clock tree on extracted parasitics at SS: insertion delay of the unshifted registers 375 ps
(358 to 393), mean arrival of all core_clk registers 354 ps, skew of the unshifted registers
35.6 ps, bank result registers 107 ps early on average (97 to 122), core port registers within
13 ps of the mean, cfg_clk 1 ps before core_clk. Hold buffers took 5.7% of the cell area and
SLVT cells are 7.4% of all.
