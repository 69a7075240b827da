Run 08: repair settings and the ingress hash
============================================

The RTL changed between runs 06 and 07, and with it ``index_to_hold`` fell from +16 ps to -86 ps
at placement. Its worst path, from ``req_index`` to an ingress credit register, ran through two
full-adder cells (FAx1) of the bank hash, which are slow at SS; the release stage has more of
them::

    1    1.2   52.3   32.5  862.6 ^ _088053_/CON (FAx1_ASAP7_75t_SL)
    1    1.2   51.6   29.6  928.0 ^ _088056_/CON (FAx1_ASAP7_75t_SL)

Three changes were tried together: FAx1 joins the cells that synthesis and repair leave alone,
so adders are built from plain gates; the scan flops may change size and threshold voltage in
repair; setup is repaired 20 ps past zero and hold 15 ps past zero, and both are repaired again
on the global routes.

Resizing the flops after the clock tree undid the tree. The clock pins' loads changed under the
leaf buffers, the skew of the unshifted registers grew to 144 ps and hold repair took 11.4% of
the cell area. Flops now change size only before the tree. Without FAx1 the netlist grew by
about 500 cells and the hash closed at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Flops sized after the tree
     - Without FAx1
   * - Cells after synthesis
     - 55,944
     - 55,944
     - 56,439
   * - index_to_hold at placement (ps)
     - -86.3
     - -91.8
     - -9.5
   * - Skew, unshifted, after the tree (ps)
     - 35.7
     - 144.2
     - see run 09
   * - Hold buffers, share of cell area
     - 4.7%
     - 11.4%
     - see run 09

The skew of the last column is taken up by run 09, whose SRAM clock buffers were at fault.
