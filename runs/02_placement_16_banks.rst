Run 02: placement at 16 banks
=============================

The first placed database had 16 banks in two rows of eight, the pairs spread at equal gaps
across the core, and a placement density of 0.45. With ideal clocks every path group met
timing after setup repair, the worst end being an ingress credit register fed from
``req_index``::

    final |  7538 |  50120 |  4716 | 0 | 35 | -0.6% |  16.533 |  0.0 |  0 | g_ingress\[1\].u_ingress.credit_two\[7\]...
    check: core 338.26 x 211.68 um, aspect 1.598, utilization 48.1%

Global routing of that placement, with the kit's adjustment of 0.25 on M2 to M7, did not
converge. After 12 rounds 1,175 gcell edges were still over their capacity, 1,067 of them on
M6. A trial at density 0.38 left 2,409 edges, 2,205 on M6::

    M6             1148576        444369           38.69%             2 /  0 / 1067
    [INFO GRT-9011] Tightest area (220.0, 50.2) (222.3, 52.4) um: 107% of what detailed routing can fill

The cause is the SRAM rows. The SRAMs block M1 to M4, so across a row of SRAMs only M6 runs
east and west, and the placer had put the four reorder buffers, about 60% of the cells, into the
band between the rows. The bank result buses and the crossbar's own wiring then crossed the
SRAMs on M6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ideal clocks (ps)
     - +16.5
   * - Standard-cell area after repair (um2)
     - 11,576
   * - Utilization
     - 48.1%
   * - Global route overflow, density 0.45 (edges)
     - 1,175
   * - Global route overflow, density 0.38 (edges)
     - 2,409

The figures come from that run's placement and check logs and from two global routes of its
placed database, kept beside the build. Hold, the clock tree and routing were not reached.
