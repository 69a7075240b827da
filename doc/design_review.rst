=============
Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. Every finding below was
fixed in the plan, and each has a test or a run that covers it. R1 to R11
come from that review. S1 comes from the second review, of the index mapping
for bank counts other than 16. C1 to C7 come from a third review, of the
clock plan as closure changed it (one balanced tree, no early offsets, the
credit registers late); where a finding needed no change, the row says why. D1 to D4 come
from a review of release 1.0 as built, and E1 and E2 from a review of the register map of
release 1.1, which release 1.2 fixes by a metal-only change (the plan, Metal changes). N1 to
N13 come from a review of the plan of the derivative nht16 (the plan, Derivative nht16), made
by a reviewer who had only the requirements and the changed plan. G1 to G13 come from a review of the
section Grade nht16_1250 of the plan, made in the same way by a reviewer who had only the
requirements, the plan with that section, the ports and registers and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pipe 0 sends one index every cycle and the other pipes idle. With the
       credit returned after queue write, pop and a registered return, the
       third request was held while the queue held one entry. The pipe got
       0.75 lookups per cycle, four pipes on one next hop 3.0, and random
       traffic 3.93 to 3.95.
     - high
     - Grant on arrival at an empty queue, the pop register read
       combinationally by the ingress, and lookups in the reserved slot when
       no command is pending. The credit loop is two cycles.
     - ``repeat_one`` (ready stays high with no command pending),
       ``workload`` (``FIGURE lookups_per_cycle``), the RTL assertion that a
       hold needs two entries in the addressed queue, the credit timing in
       the pipeline model
   * - R2
     - The pop register of the east-most channel drives the credit check at
       the west edge about 300 um away, and a held request must reach its
       queue in the same cycle. A register on that wire makes the loop three
       cycles and random traffic falls below 3.98.
     - medium
     - The path is a one-cycle budget at SS, with credits and hold registers
       placed for it.
     - placed STA at SS, path groups pop register to credit check and to
       hold release, and ``workload`` on the placed netlist
   * - R3
     - After one command both toggles are 1. A cfg reset alone cleared the
       cfg toggle and the core ran a command nobody issued, a zero row write
       to bank 0 row 0, so indexes 0x000 and 0x011 returned zero without an
       error flag. A core reset alone after an odd number of commands reran
       the last one on half-loaded staging registers, and the slave kept
       accepting commands during the core reset.
     - high
     - Each synchronized reset is read by the other domain, both toggles are
       loaded from the cfg side while either reset is asserted, the AXI
       readies stay low during either reset, a command cut off by a core
       reset ends with SLVERR, and the core copies the payload when it sees
       the toggle.
     - the command handshake model with each reset alone in every state,
       ``core_reset``, ``cfg_reset`` and ``both_resets`` with read-back of
       the affected entries and an AXI command during and right after the
       core reset
   * - R4
     - Clock mux, trunk, split, branch, region buffer and clock gate in RVT
       add up to 368 ps for 1,024 flops and about 420 ps for 8,650 flops at a
       60 ps clock slew, over the 350 ps insertion delay limit.
     - high
     - Clock muxes, buffers and gates of both trees in SLVT, planned at
       290 ps and counted in the SLVT share.
     - the project's insertion delay check on the first clock-tree database
       at SS
   * - R5
     - The SRAM clock pins were the planned offset, yet the SRAM read stage
       needs only about 356 ps. The stage from the bank result register into
       the reorder-buffer slots (420 um of wire, decode, 16-to-1 select,
       enable fan-out) needs about 940 ps and the release about 890 ps.
       Offsetting the SRAM clocks gains nothing and costs about 450 um2 of
       hold buffers on 2,208 SRAM inputs.
     - medium
     - The bank result registers are clocked about 120 ps early, the slot
       selects are one-hot from the bank result register, and the release
       has its own register at A16 and an LVT correction with a shorter
       syndrome tree. Closure removed the offset, because the routed stage
       takes 674 ps and has 85 ps to spare without it (run 23).
     - placed STA at SS, path groups bank result register to data slot,
       data slot to release register, and release register to output
       register
   * - R6
     - With about 260 ingress flops among 8,650, an ingress branch 50 ps
       early moves the mean by 1.5 ps and leaves the port registers 48.5 ps
       off, more than the 42 ps (5% of the period) that the port skew check
       allows, although within the 80 ps skew.
     - medium
     - Ingress and output registers within 35 ps of the core_clk mean and
       AXI registers within 70 ps of the cfg_clk mean, at every corner.
     - sign-off timing on the clock-tree database, port skew items in func
       mode at SS and FF
   * - R7
     - From ``req_index`` to the hold and ready registers 402 ps are left
       after the input delay, uncertainty and setup. Hash and 16-to-1 credit
       select take 487 ps in RVT.
     - medium
     - Hash and credit select cones in SLVT, about 291 ps and 60 cells a
       pipe.
     - STA at SS from ``req_index`` to the hold and ready registers on the
       synthesized and on the placed netlist
   * - R8
     - Accept c and accept c+14 share a data slot. A wait of 11 or 12 writes
       the slot of accept c at c+14 or c+15, after accept c+14 has taken the
       slot, so a bank number stored at accept picks the wrong bus.
     - medium
     - A data slot captures the bus whose slot select names it.
     - ``conflict`` with a check of all results, the RTL assertions that at
       most one bank writes a slot in a cycle and that no slot is written
       twice before its release. The finer count in the plan (Latency) shows
       that waits of 11 and 12 cannot occur, so the late write of this case
       is not reachable. ``conflict`` reaches waits of 10 and fails on any
       wait above 12.
   * - R9
     - All 267 signal pins of the SRAM are on its 84 um side on M4, so
       north-south pairs cannot share a channel.
     - low
     - East-west mirrored pairs face a shared channel.
     - the floorplan check in CI (macro orientation and pin facing)
   * - R10
     - Readies stayed high for two or three edges after a reset pin fell,
       because the synchronizers sample the pin. A counter can gain up to 4
       in one cycle (up to NUM_BANKS for WAIT), so a counter at 0xFFFE that
       saturates on single steps wraps to 0x0002.
       The data slots have no reset, so ``rsp_data`` could be unknown between
       results.
     - low
     - Resets count from the synchronizer output, saturation clamps the sum,
       and results are zero outside a valid cycle.
     - ``core_reset``, ``cfg_reset``, ``both_resets`` timed from the
       synchronizer output, ``saturate``, the four-state reset simulation
   * - R11
     - About 8,650 scan flops and 3,584 sixteen-to-one bit selects give
       about 70,000 cells and 8,600 um2 at 16 banks, and the rule to come
       nearest 50,000 cells points to 14 banks (about 64,000 cells, 7,168
       entries).
     - medium
     - The plan states the mapping and the out-of-range result for 14 banks,
       and the trial synthesis decides.
     - the cell count of the first synthesis at 16 banks in the run table,
       then the count at the chosen setting
   * - S1
     - At 14 banks the plan used ``index mod 14`` and ``index / 14``. The
       remainder would sit in front of the credit select in the 402 ps left
       after the input delay, where only an XOR hash fits (about 291 ps in
       SLVT).
     - high
     - The division-free mapping ``bank = 2 * ((i[12:10] + i[3:1]) mod 7) +
       i[0]``, offset ``i[9:1]``, one to one below 7,168.
     - the testbench at 14 banks, which checks every result against the
       reference model's mapping, out-of-range indexes included, and the
       routed timing of the path group from ``req_index`` to the hold and
       credit registers (run 19: +12.8 ps at SS in the flow's extraction,
       sign-off setup +14.8 ps). The first form, a 3-bit addition and a
       reduction modulo 7, missed this path by 8.5 ps, and the bank select
       now rotates one-hots instead (the plan, Index mapping)
   * - S2
     - Found by the ``core_reset`` and ``cfg_reset`` runs. The AXI ready
       outputs were registers loaded before the edge at which a reset
       asserts, so a read offered in that cycle was accepted during the
       reset and its response dropped. Gating the readies with a core reset
       synchronized on core_clk leaves 80 ps, because that reset can change
       at a core edge between two cfg edges and the outputs carry 760 ps of
       output delay on cfg_clk.
     - medium
     - Both reset synchronizers run on cfg_clk, so both resets change only
       at shared edges, and the readies are gated by both synchronized
       resets.
     - ``core_reset``, ``cfg_reset``, ``both_resets``, and STA in func mode
       on the paths from the synchronized resets to ``axi_*ready``
   * - C1
     - The slew aim of 80 ps at SS lies 20 ps over a 60 ps limit if that
       limit applies at SS.
     - high
     - None to the tree. Sign-off's 60 ps limit holds the clock pins at TT,
       and the constraints set no clock-path slew limit. The plan now says
       so, and that 80 ps keeps about 5% below the 84 ps at SS that 60 ps at
       TT means on this tree.
     - sign-off's clocks check, clock-pin slew at TT; run 23 measured
       68.7 ps at SS and 49.1 ps at TT at the worst register clock pin
   * - C2
     - A 30 ps late offset, derated by 5%, recovers 28.5 ps of the 50 ps
       miss of the input stage that it was added for.
     - high
     - None. The 50 ps miss was at the clock tree stage of a trial, before
       repair on the global and detailed routes.
     - the routed timing of ``index_to_hold`` (run 23: +8.1 ps at SS in the
       flow's extraction) and sign-off setup in func mode at SS
   * - C3
     - The schedule accepts +10 to +50 ps, but the insertion delay limit
       and the 42 ps port-register window leave only about +10 to +39 ps.
     - high
     - The plan states the usable window. Both limits stay checked on every
       layout.
     - ``make targets`` (insertion delay at every sink, run 23: 349.6 ps at
       a credit register) and sign-off's clocks check (port registers
       within 5% of the period of the mean)
   * - C4
     - At 14 banks the SRAMs have 1,932 inputs, not 2,208, so the hold
       buffer estimate for delayed SRAM clocks is about 394 um2.
     - low
     - Figures corrected in the plan.
     - the hold buffer share of ``make targets``
   * - C5
     - Paths that end at the credit registers lose hold margin by the
       offset, and the schedule named only setup on paths that start there.
     - medium
     - The plan names hold into the credit registers as a path that pays.
     - the hold slack at FF of paths into the group in the skew schedule,
       and sign-off hold in both modes at FF
   * - C6
     - If each SRAM clock pin hangs below a leaf of the register tree, it
       arrives one buffer late, an offset that the schedule does not list.
     - low
     - None. The SRAM's buffer is fed from the same net as the nearest
       ungated leaf, beside it rather than below it.
     - the SRAM clock pin arrivals of the skew schedule (run 23: -9.6 to
       +12.7 ps from the unshifted mean at SS)
   * - C7
     - If cfg_clk is aimed 40 ps after core_clk, the gap is skew between
       the trees in shift mode and hold exposure on same-edge crossings.
     - low
     - The plan now says that 40 ps is the most that the flow lets cfg_clk
       lag, not an aim.
     - ``make targets`` (run 23: cfg_clk -14.7 ps from core_clk), sign-off
       hold in both modes at FF
   * - D1
     - At 14 banks the table port indexed ``res_table`` and
       ``res_codeword`` with a 4-bit bank number, past their ends for bank
       numbers 14 and 15. The AXI slave rejects those banks, so no port
       showed it, but the CI equivalence proof had to let the netlist give
       any value there, which would also pass a new x difference.
     - medium
     - The table port extends both arrays with zeros to all 16 bank numbers,
       and the proof runs with every unknown value free.
     - the CI equivalence proof (EQUIVALENT, and NOT-EQUIVALENT on a copy
       with one gate changed), the function checks of release 1.1 (bench 17
       of 17, mutants 26 of 30, 100% lines and branches), and sign-off's
       ``rtl`` points before and after (run 27: 313 and 307, all behind the
       SEC-DED trees; run 29: 314 on the release 1.1 layout)
   * - D2
     - The latest core_clk sink was 0.4 ps inside 350 ps. One delay buffer
       served up to four credit registers, which spread their offsets from
       +16.5 to +39.5 ps around a +30 ps plan.
     - high
     - Each credit register has a delay buffer of its own, whose flavour
       the ECO stage sets on the routed layout. The plan of +30 ps is
       derived from what the worst credit register needs for the 20 ps
       setup margin (+27.2 ps in run 27).
     - the ECO stage's report (run 27: offsets +27.0 to +34.2 ps on the
       flow's extraction) and ``make targets`` on sign-off's parasitics
       (run 29)
   * - D3
     - The clock check extracted the DEF with its own rules and read
       349.6 ps where the flow's extraction read 343 ps, so the clock
       figures depended on which extraction was used.
     - medium
     - The clock check reads sign-off's own SS parasitics of the final
       layout and fails when the file is missing, stale or incomplete.
     - the clock check on the release 1.0 layout (347.8 ps on sign-off's
       parasitics) and its three failing runs in the Target checks document
   * - D4
     - Hold at SS differed by 5.5 to 6.1 ps between the flow and sign-off
       on a cfg_clk path, and the cause was not known.
     - low
     - None. The difference comes from the extraction, which moves the
       core_clk mean and with it the input delay's reference pin. The flow
       was the pessimistic side there. In shift mode the same cause makes
       the flow 1.8 ps (release 1.2) and 3.6 ps (nht16) optimistic at SS,
       where hold does not bind.
     - run 28: both parasitics files timed in both timers; run 35 for
       shift mode
   * - E1
     - INJECT stayed in force for every later row write until it was
       rewritten. A driver that stops between an injection test and normal
       writes corrupts every later row write: single-bit masks are corrected
       and counted without notice, and double-bit masks make those entries
       read back uncorrectable.
     - high
     - Injection is one-shot. The row write that used INJECT clears enable
       A, enable B and both entry selects as its OKAY response is raised.
       An entry read and a command that ends in SLVERR leave them.
     - the testbench's ``inject_once`` (also run at the end of ``ecc``):
       on the RTL of release 1.1 it fails with ``INJECT read at cycle 109,
       after the row write ended at cycle 109, gave 0003724c, expected
       0000320c``, and it passes on release 1.2; the command handshake
       model's four INJECT invariants; run 30
   * - E2
     - ID was one constant, so software could not tell the silicon of a
       metal change from that of release 1.1.
     - medium
     - ID[7:0] is the revision: 0x01 for release 1.1, 0x02 for release 1.2,
       stepped by every later metal change.
     - the testbench's ID check in every run: on the RTL of release 1.1 it
       fails with ``ID reads 4e485401 (block 4e4854, revision 01), expected
       4e485402 (block 4e4854, revision 02)``; sign-off's ``equiv`` and
       ``rtl`` of the patched layout against the RTL of release 1.2; run 30
   * - N1
     - The plan keeps the 30 ps credit offset on a die 6.5% longer in each
       direction. Scaling the base's tree by that much puts the mean near
       310 ps and the credit registers, the latest sinks, near 347 ps, 3 ps
       inside the 350 ps limit, and the plan's check of the latest
       unshifted sink would pass a tree whose credit registers fail.
     - medium
     - The clock check reports the credit group apart from the unshifted
       registers and fails on the latest sink of either. The tree of the
       first full pass was taken apart: its latest branches are the
       reorder-buffer slot gates, with five or six buffer levels above the
       gate and two or three below it, because each slot's 64 data registers
       spread over the crossbar. Sink-cluster settings of the tree builder
       were tried and not kept (run 33). The second pass lets the tree
       builder copy the clock gates (``CLOCK_GATE_COPIES``, set for the
       derivative alone), so that each copy clocks a local group of a
       slot's registers (runs 36 and 39).
     - the clock check of run 33 on sign-off's SS parasitics
       (376.0 ps at the latest sink, a credit register, and 342.0 ps mean);
       the clock check of run 39 on sign-off's SS parasitics
   * - N2
     - Every result bus of a row crosses the row's last SRAM on M6, 960
       wires over 84 um against 720 at most in the base, about 73% of the
       raw M6 tracks there.
     - medium
     - The floorplan keeps cells off the band over the last pair and one
       channel beyond it, and off strips along the pin and east faces of
       each row's last SRAM; the south row stands 4 um above the core edge,
       and half of the base's 10% of M5 to M7 is kept back. With the copied
       clock gates of the second pass, the rows under the south row's last
       SRAM are cut out and nothing is kept back on M6.
     - global routing of run 33: 72 overflowed edges at the first route,
       none after the fixes, 0 router violations; run 39: four edges one
       track over after repair, 0 router violations (pending list); run
       42: cutting the rows under the last pair too gave none, at 5 ps
       less setup at sign-off, and was not taken
   * - N3
     - The repository now holds two designs, while the requirements ask for
       one design in one repository.
     - medium
     - None. Release 1.2 stays the signed-off product while the derivative
       is built, and both are levels of the one block with one
       specification. Each level has its own design file, settings,
       sign-off configuration and build folder.
     - CI and ``make signoff`` run both levels from one checkout
   * - N4
     - Shared files of the frozen base were changed for the derivative
       (``nht_top`` and the floorplan stage).
     - medium
     - ``rtl/`` is back to the sources of release 1.1 byte for byte; the
       derivative has its own top with 16 banks. Shared stage scripts may
       change only where the base rebuilds bit for bit.
     - ``make base_check`` in CI (digest 46b73ee9), the derivative's design
       file
   * - N5
     - Built without the define that set its bank count, the derivative's
       file list gave 14 banks, and a testbench that reads PARAMS would
       pass the wrong design.
     - medium
     - The derivative's top sets 16 as its default, and no define is used.
     - sign-off's design, bench and equiv checks of nht16 on its design file
       (PARAMS reads 0x2000_0010 in every run)
   * - N6
     - The request path from the ingress to the far bank channel (about
       320 um) and the arbiter behind it have no row in the stage budgets.
     - medium
     - None beyond measurement: the path is timed in every run.
     - sign-off setup at SS of run 33, +8.2 ps over all paths; the flow's
       bank_loop group on the routed layout
   * - N7
     - The skew schedule counts 112 credit registers and the scan plan 1,080
       flops per chain, the 14-bank figures.
     - low
     - The plan gives 128 credit registers and about 1,260 flops per chain
       at 16 banks.
     - the plan, Skew schedule and Modes and scan; the scan chain check of
       run 33
   * - N8
     - The plan's estimate of 110 ps of slack for the 16-bank hash
       contradicts the +3.9 ps placed without the credit offset.
     - low
     - The plan states that the estimate counted hash and select alone, and
       gives the placed figure.
     - run 32
   * - N9
     - The spare count assumes 1.41 placed cells per synthesized one, where
       run 25 gives 1.384 and 918 spares.
     - low
     - None. The ratio is that of release 1.2 (79,631 placed against 56,497
       synthesized), and the count is one percent within 2%.
     - the spare report of run 33
   * - N10
     - The crossbar stage gains about 40 ps on the larger die, not 25 to 30.
     - low
     - None. It still closes.
     - the flow's bank_to_slot group and sign-off setup of run 33
   * - N11
     - The die is 1.589 times wider than tall, where 1.600 exists on the row
       and site grid.
     - low
     - None. The core is drawn at 1.6 (1.598 after snapping), as for the
       base, and the die adds the 2 um margin on each side.
     - the floorplan check of run 33
   * - N12
     - Most of the north pin window lies over the north row of SRAMs.
     - low
     - None. Pins sit on the die edge above the SRAMs, and the clock muxes
       and the AXI slave are placed in the channel below the window.
     - the layout picture of run 33 and sign-off's port checks
   * - N13
     - The throughput goal of 3.98 lookups per cycle is below the four per
       cycle of the specification.
     - low
     - None. 3.98 is the specification's locked goal; the testbench
       measures 3.998.
     - the workload run, 3.998 lookups per cycle at 16 banks
   * - G1
     - The ports and registers give only the budgets at 840 ps. An integrator
       who applies 380 ps to ``req_*`` at 800 ps takes 18 ps from an input
       stage that closed with +13.7 ps. The grade also reads nht16's ID and
       PARAMS.
     - high
     - The ports and registers give the grade's clocks and budgets in a
       table of their own, and say that both grades read the same ID and
       PARAMS because their logic is the same.
     - sign-off's port budgets of ``nht16_1250`` from its locked limits (run 52)
   * - G2
     - The plan's rule for the credit offset (achieved offset less slack
       plus the 20 ps margin) asks for about +36 ps when the input stage
       ends at +13.7 ps, and the grade keeps +30 ps below its margin.
     - medium
     - None to the offset. The worst input endpoints are the ready and hold
       registers, which have no offset; the credit registers have +16.3 ps.
       The grade section states the margin miss and why it stands: the ECO
       now reads sign-off's extraction, which the margin partly covered.
     - the class report of the grade's final layout and sign-off setup (run 52)
   * - G3
     - The window for port registers is 5% of the period, 40 ps at 800 ps
       rather than 42 ps, and the credit registers stand 30 ps late.
     - medium
     - The grade section gives the 40 ps and 80 ps windows. The credit
       offsets landed at +19.9 to +35.0 ps.
     - sign-off's port skew check and the target checks of run 52
   * - G4
     - The section names no sign-off level, configuration, build folder or
       views of the grade.
     - medium
     - The section and the section Sign-off name ``signoff/nht16_1250.toml``,
       ``build/nht16_1250`` and the views ``nht16_1250.lef`` and
       ``nht16_1250_*.lib``.
     - sign-off's rebuilt check of ``nht16_1250`` (run 52)
   * - G5
     - Only setup at SS is given; insertion delay, skew, offsets, hold at FF,
       hold buffers, SLVT share, IR drop and the scan shift are not.
     - medium
     - The section gives every target's figure on the grade.
     - ``make targets DESIGN=nht16_1250`` and sign-off (run 52)
   * - G6
     - The fixed outline gives 46% only for nht16's netlist.
     - medium
     - The grade's synthesis has 66,673 cells and 31,779 um2 against
       66,328 and 31,753 um2, and its floorplan reads 46.0%; the floorplan
       check holds it to 45.5 to 46.5% as for nht16.
     - the floorplan target check of run 52
   * - G7
     - The reason given for leaving out the power recovery is wrong: the
       stage keeps slower cells on stages with slack and fails only because
       the layout already starts under its margin.
     - low
     - The section gives that reason.
     - the ECO report of run 52
   * - G8
     - The stage table says that the SRAM read has the most room although
       the table port's write data has more, names a known risk that the
       plan does not name, gives 775 ps to stages of ``cfg_clk`` and at the
       credit registers, and names the wrong cause for the input stage.
     - low
     - Corrected: 775 ps holds for ``core_clk`` stages without an offset, and
       the input stage loses 22 ps inside the block. The result-bus figure is
       measured, not estimated: synthesis and repair at 800 ps made the
       stage about 40 ps shorter than at 840 ps, where nht16's global routes
       left it +86.3 ps.
     - the stage figures of run 52
   * - G9
     - The input stage has +13.7 ps on sign-off's extraction, but the design
       is said to have +14.3 ps on the flow's figures with the same
       extraction.
     - low
     - The section gives sign-off's figure and says why the flow's differs.
     - sign-off setup of run 52
   * - G10
     - The reset bound, the SRAM derate, the scan ports' budgets in func and
       the shift budgets of the functional ports are called nht16's without
       a place in the plan.
     - low
     - The section names the constraints of nht16 as their source.
     - the constraints, read by sign-off in run 52
   * - G11
     - Only release 1.1's layout has a digest check, yet shared scripts
       change.
     - low
     - ``make DESIGN=nht16 release_2_1`` and ``release_2_0`` compare
       nht16's DEFs with those of versions 2.1 and 2.0, and the section
       names them.
     - ``release_2_1``, ``release_2_0`` and ``base_check`` after the changes
       (run 52)
   * - G12
     - The source-list check seems to forbid the copies that the section
       allows, and the ECO stage is called nht16's although its extraction
       changes.
     - low
     - The section says that the check allows a file of the same name in
       ``nht16_1250/rtl/`` and that only the extraction of the ECO differs.
     - ``make grade_sources``, seen failing on another list
   * - G13
     - 1/0.840 ns is 1,190.48 MHz, so 1,190.4 MHz is truncated.
     - low
     - None. The grade's 800 ps is exact.
     - -
