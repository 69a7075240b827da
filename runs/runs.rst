Runs
====

Figures are at SS unless a note says otherwise. WNS, TNS and hold come from the last timing of
the stage reached: placement with ideal clocks, the clock tree stage with estimated wires, or
extracted parasitics after routing. Overflow is in gcell edges at global route, cell area the
standard cells without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Identifier
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Note
   * - 01
     - trial_synthesis
     - synthesis
     - -174.7
     - -27,954
     - -
     - -
     - -
     - 9,731
     - 16 banks, 66,042 cells; 14 banks gives 56,166
   * - 02
     - placement_16_banks
     - placement, global route
     - +16.5
     - 0
     - -
     - 1,175
     - -
     - 11,576
     - crossbar between the SRAM rows, overflow on M6
   * - 03
     - crossbar
     - global route
     - +26.0
     - 0
     - -
     - 37
     - -
     - 10,262
     - 14 banks packed west; fenced bands overflowed 54,322 edges
   * - 04
     - clock_tree_first
     - clock tree
     - -59.8
     - -1,028
     - -147
     - -
     - -
     - 11,711
     - SRAM clocks on a shared leaf; hold buffers 11.4%
   * - 05
     - clock_mux_and_sram_clocks
     - clock tree
     - -99.1
     - -1,925
     - failing
     - -
     - -
     - 11,082
     - clock mux sized to RVT; SDC read before wires
   * - 06
     - global_route_mouth
     - detailed route
     - -42.5
     - -1,506
     - +14.3
     - 183
     - 0
     - 11,419
     - overflow at the gap between the lone banks
   * - 07
     - final_layout
     - GDS
     - -68.9
     - -4,984
     - -13.7
     - 22
     - 0
     - 10,949
     - extracted; insertion delay 407 ps against 350
   * - 08
     - repair_settings
     - detailed route
     - -102.0
     - -10,041
     - +7.0
     - 11
     - 0
     - 11,837
     - flops resized after the tree; skew 144 ps, hold buffers 11.4%
   * - 09
     - sram_clock_buffers
     - detailed route
     - -31.8
     - -524
     - +15.0
     - 1
     - 0
     - 11,057
     - SRAM clocks on the nearest leaf; adders without FAx1
   * - 10
     - routed_layout
     - GDS
     - -23.0
     - -279
     - -2.2
     - 1
     - 0
     - 11,188
     - extracted; only req_index paths miss; density trial at 0.40
   * - 11
     - final_layout
     - GDS
     - -1.6
     - -4
     - +1.0
     - 1
     - 0
     - 11,665
     - extracted; density 0.40, hold margin 20 ps; insertion delay 386 ps
   * - 12
     - port_buffers
     - GDS
     - -13.2
     - -113
     - -0.9
     - 1
     - 0
     - 11,668
     - port buffers kept; one SRAM clocked 240 ps early
   * - 13
     - port_buffers_sram_fix
     - GDS
     - -9.6
     - -68
     - +2.0
     - 4
     - 0
     - 11,652
     - extracted; SRAM clocks on register-driving buffers
   * - 14
     - sram_clock_domain
     - GDS
     - -11.6
     - -99
     - +6.2
     - 0 / 6
     - 0
     - 11,595
     - every SRAM on core_clk; overflow first route / after repair
   * - 15
     - one_hot_credit_select
     - GDS
     - -8.5
     - -8
     - +7.8
     - 1 / 6
     - 0
     - 11,856
     - extracted; one req_index path misses; hold buffers 10.0%
   * - 16
     - credit_registers_unshifted
     - GDS
     - +10.1
     - 0
     - +4.9
     - 1 / 1
     - 0
     - 11,418
     - extracted; credit registers without port offset; latest clock pin 438 ps
   * - 17
     - smaller_early_offset
     - GDS
     - -5.1
     - -39
     - +3.5
     - 0 / 5
     - 0
     - 11,339
     - extracted; trial at a 70 ps offset; latest clock pin 429 ps
   * - 18
     - bank_result_branch
     - clock tree
     - -17.1
     - -178
     - -138.5
     - -
     - -
     - 11,887
     - trial, stopped; insertion delay 491 ps
   * - 19
     - sram_clocks_ungated
     - GDS, sign-off
     - +12.8
     - 0
     - -0.9
     - 3
     - 0
     - 11,659
     - extracted; SRAM clocks off gated branches; the layout signed off
   * - 20
     - make_signoff
     - whole sign-off
     - +14.8
     - 0
     - +6.9
     - 3
     - 0
     - 11,450
     - clean checkout; SIGNOFF PASS; insertion delay target missed
   * - 21
     - designed_clock_top
     - clock tree
     - -31.1
     - -840
     - -37.4
     - -
     - -
     - 11,959
     - trial, stopped; own taps and leaves, taps balanced; insertion delay 586 ps mean
   * - 22
     - quarter_trunk
     - GDS
     - -76.0
     - -5,729
     - +0.1
     - 5
     - 0
     - 11,749
     - extracted; trunk to four quarters, gated branches 200 ps late
   * - 23
     - balanced_tree_late_credits
     - GDS
     - +8.1
     - 0
     - +4.8
     - 0
     - 0
     - 11,043
     - extracted; no early offsets, credit registers late; latest clock pin 349.6 ps
   * - 24
     - make_signoff
     - whole sign-off
     - +11.5
     - 0
     - +10.0
     - 0
     - 0
     - 11,043
     - clean checkout of run 23's flow; SIGNOFF FAIL on four slew pins and the record
   * - 25
     - slew_margin
     - whole sign-off
     - +11.7
     - 0
     - +13.7
     - 0
     - 0
     - 11,043
     - clean checkout; SIGNOFF PASS; every target check passes
   * - 26
     - release
     - whole sign-off, release
     - +11.7
     - 0
     - +13.7
     - 0
     - 0
     - 11,043
     - version 1.0, commit a85b850; make signoff and --release both SIGNOFF PASS
   * - 27
     - spares_and_eco
     - final, after the ECO stage
     - +23.0
     - 0
     - +20.1
     - 1
     - 0
     - 11,236
     - 780 spare cells; ECO added 197 hold buffers and set 110 credit delay flavours
   * - 28
     - hold_at_ss_traced
     - sign-off timing of run 25's layout
     - +11.7
     - 0
     - +13.7
     - 0
     - 0
     - 11,043
     - hold at SS 5.5 ps apart from the flow: the extraction moves the core_clk mean
   * - 29
     - release_1_1
     - whole sign-off, release
     - +28.3
     - 0
     - +17.8
     - 1
     - 0
     - 11,239
     - version 1.1, commit 1fe5611; make signoff and --release both SIGNOFF PASS, frozen judged
   * - 30
     - metal_eco
     - metal-only ECO on the final layout of release 1.1
     - +103.7
     - 0
     - +37.9
     - 59
     - 0
     - 11,239
     - 9 spares and 1 tie, 19 nets rerouted on M2 to M4; WNS and hold of the 75 changed endpoints (flow); overflow of the ECO's own global routes, detailed routing clean
   * - 31
     - release_1_2
     - whole sign-off, release
     - +28.3
     - 0
     - +17.7
     - 1
     - 0
     - 11,239
     - version 1.2, commit 10631ba; make signoff and --release, frozen against release 1.1 (17 of 17)
   * - 32
     - nht16_synthesis_placement
     - synthesis, placement (nht16)
     - +27.6
     - 0
     - -
     - -
     - -
     - 11,824
     - derivative, 66,344 cells (run 01: 66,042); +3.9 ps without the credit offset, which stays at 30 ps
   * - 33
     - nht16_first_pass
     - whole sign-off and targets (nht16)
     - +8.2
     - 0
     - +15.7
     - 0
     - 0
     - 13,118
     - first full pass; overflow 72 at the first route, 0 after four fixes; 28 passed, record missing; insertion 376.0 ps against 350
   * - 34
     - nht16_outline_frozen
     - floorplan (nht16)
     - -
     - -
     - -
     - -
     - -
     - -
     - outline fixed at RTL freeze: die 342.360 x 215.460 um (73,765 um2), 46% at the floorplan; same final DEF
   * - 35
     - shift_hold_traced
     - sign-off timing of runs 33 and 31
     - -
     - -
     - +25.2
     - -
     - -
     - -
     - shift-mode hold at SS: the extraction again; the flow now reads 3.6 ps (nht16) and 1.8 ps (release 1.2) more than sign-off
   * - 36
     - nht16_clock_gate_copies
     - trial to fill, scratch (nht16)
     - +19.5
     - 0
     - +20.0
     - 7
     - 0
     - -
     - clock gates free while the tree is built: 720 gates from 200, insertion 308.4 ps mean and 344.9 ps latest on the router's extraction; not signed off
   * - 37
     - release_1_2_again
     - whole sign-off (release 1.2)
     - +28.3
     - 0
     - +17.7
     - 1
     - 0
     - 11,239
     - commit 20f628a, fresh clone, --record: SIGNOFF PASS nht, 30 passed, all targets met; figures equal run 31
   * - 38
     - nht16_record
     - whole sign-off with --record (nht16)
     - +8.2
     - 0
     - +15.7
     - 0
     - 0
     - 13,118
     - layout of run 33 again: 18 figures recorded; failed only on the stale pending row of the record, since removed
   * - 39
     - nht16_second_pass
     - whole sign-off with --record (nht16)
     - +31.4
     - 0
     - +17.9
     - 4
     - 0
     - 13,351
     - copied clock gates, rows cut under bank 15, nothing kept back on M6, test-enable buffers resized: SIGNOFF PASS nht16, 28 passed, all targets met (insertion 314.5 ps latest); first layout of the pass failed electrical on the scan_en tree
   * - 40
     - release_1_2_third
     - whole sign-off (release 1.2)
     - +28.3
     - 0
     - +17.7
     - 1
     - 0
     - 11,239
     - commit 1034ae3, fresh clone in CI's environment, --record: SIGNOFF PASS nht, 29 passed (lock not applicable on the clone, passes in the tree), all targets met; figures equal run 31
   * - 41
     - counter_clear_seeds
     - testbench (RTL), both levels
     - -
     - -
     - -
     - -
     - -
     - -
     - counter_clear busy pipes given entries of their own: seeds 1 to 1,000 fail 56 (14 banks) and 49 (16 banks) before, 0 after; sign-off bench passes at both levels, mutants 26 of 30 and 20 of 20, coverage 100% at both
   * - 42
     - nht16_global_route_demand
     - final layout (nht16, pass 12), sign-off timing
     - +26.4
     - 0
     - +16.9
     - 0
     - 0
     - -
     - rows cut under the last pair of the south row: 0 edges at global route, but setup +3.2 ps after repair against +21.8 ps and +26.4 ps at sign-off against +31.4 ps, so not taken; under the last two pairs 4 edges, under the whole row -144.9 ps
   * - 43
     - ci_time
     - CI on fresh clones (both levels)
     - -
     - -
     - -
     - -
     - -
     - -
     - each CI step timed; steps start when their inputs pass, 6 at a time; early sign-off after placement: 1,574 s -> 929 s (mean load 19 -> 26), builds identical file for file; derivative sources check added and seen failing
   * - 44
     - release_2_0
     - whole sign-off and release runs (both levels)
     - +31.4
     - 0
     - +17.9
     - 4
     - 0
     - 13,351
     - commit e42eb5d, fresh clone beside the lock, CI's environment: make signoff --record gave SIGNOFF PASS nht 30 and nht16 29, all targets met; --release gave SIGNOFF PASS nht16 30 and nht 31 with the record judged; both layouts bit for bit (f46f6036, base 46b73ee9), figures of the first columns for nht16, release 1.2 as run 31
   * - 45
     - power_by_group
     - power of the final layouts (both levels)
     - -
     - -
     - -
     - -
     - -
     - -
     - make power on sign-off's activity and SS parasitics: release 2.0 144.413 mW at SS (sign-off 144.414), logic and clock 26.72 mW (clock network 9.84, repair buffers 7.96, logic 5.31, registers 3.29), leakage 3.658 / 2.302 / 2.215 mW at SS / TT / FF; release 1.2 123.009 mW (sign-off 123.010)
   * - 46
     - power_recovery
     - recovery stage on the routed database; tree-stage trials
     - +20.0
     - 0
     - +15.7
     - -
     - -
     - -
     - flow's extraction: flavours alone 27.14 -> 24.66 mW of logic and clock (sign-off 141.94 mW, goal 141.7); fewer gate copies and smaller tree buffers miss 350 ps at the tree stage; smaller repair buffers gain nothing; taken: tree leaves LVT, then the flavours, 24.37 mW, setup +20.0 ps, hold +15.7 ps (flow)
   * - 47
     - nht16_recovered_signoff
     - whole sign-off of nht16 with all clock leaves LVT (DEF 33aa52b8)
     - +15.2
     - 0
     - +15.0
     - 4
     - 0
     - 13,351
     - SIGNOFF FAIL: clock-pin slew at TT 64.1 ps against 60 on 3 registers behind one LVT leaf; power_mw 141.644 and leakage 2.468 mW met their goals; the stage now keeps leaves SLVT whose sinks exceed the 80 ps aim at SS
   * - 48
     - nht16_2_1_signoff
     - whole sign-off and targets of nht16 version 2.1 (DEF f51576fc)
     - +12.8
     - 0
     - +15.0
     - 4
     - 0
     - 13,351
     - SIGNOFF PASS nht16: 29 passed, all targets met, on the working build with --record; power_mw 141.637 (goal 141.7, 2.0 144.414), leakage 2.467 mW, SLVT 1.16%, insertion 324.6 ps latest, clock slew at TT 57.8 ps; not the release run
   * - 49
     - release_2_1
     - release run of nht16 version 2.1 and release 1.2 from a clean checkout of 8439b07
     - +12.8
     - 0
     - +15.0
     - 4
     - 0
     - 13,351
     - make signoff --record: SIGNOFF PASS nht 30 passed and nht16 29 passed, all targets met; --release side by side: SIGNOFF PASS nht16 30 passed (power_mw 141.64 <= 141.7 judged) and nht 31 passed (base 46b73ee9, frozen 17 of 17); DEF f51576fc; figures of runs 48 and 31 unchanged; release 2.0 rebuilt to f46f6036
   * - 50
     - grade_1250_gap
     - released layouts of nht16 timed at 800 ps; nht16's RTL placed at 800 ps
     - -28.2
     - -9,456
     - +29.9
     - -
     - -
     - -
     - SS, sign-off's parasitics, grade's SDC: version 2.1 -28.2 ps on 1,440 endpoints (result bus, release to output, half select), version 2.0 +4.5 ps, RTL placed +22.1 ps; no class calls for an RTL change
   * - 51
     - extraction_correlation
     - router's extraction against sign-off's on version 2.1 (DEF f51576fc)
     - +11.8
     - 0
     - -
     - -
     - -
     - -
     - 840 ps: +20.0 ps on the router's extraction, +11.8 ps on sign-off's; scatter of 5.9 ps, up to 14.4 ps optimistic at single endpoints; ROUTED_EXTRACTION=rcx gives sign-off's SPEF line for line
   * - 52
     - grade_1250_first_pass
     - nht16_1250 to GDS twice (automatic pins, then nht16's), whole sign-off and targets (DEF 9b1dae13)
     - +13.7
     - 0
     - +19.3
     - 0
     - 0
     - 13,152
     - pins from nht16's LEF view (297 of 431 had moved); ECO on sign-off's extraction +14.3 ps (sign-off +13.7 ps); all checks passed, first run failed record only (no row yet), then with --record SIGNOFF PASS nht16_1250: 29 passed, 18 figures recorded; all targets met; power 147.12 mW SS, leakage 3.731 mW, SLVT 16.23%; recovery at 10 ps margin tried: 144.48 mW, not taken
   * - 53
     - revision_3
     - metal-only change of revision 3 on release 1.2, version 2.1 and the grade's layout; whole sign-off and targets of all three levels
     - +25.7 / +12.8
     - 0
     - +17.8 / +15.0
     - -
     - 0
     - -
     - locked testbench's cfg_reset and both_resets failed on release 1.2's register block; valids gated with the synchronized cfg reset, ID 0x4E48_5403; 3, 5 and 6 spares, 11 to 13 nets on M1 to M4; first patch of 1.3 stopped at the splice (net19065 on M5); SIGNOFF PASS nht: 30, nht16: 30 with --record, all targets met; the grade's sign-off cut off by a machine shutdown; 1.3's setup -2.6 ps from sign-off's moved budget reference; the equivalence checker without a verdict on the derivatives' patched netlists; the grade's gate and SDC view now on its own constraints
   * - 54
     - release_revision_3
     - release run from a clean checkout of bfd1161: build, whole sign-off with --record and targets of all three levels, then --release
     - +25.7 / +12.8 / +13.7
     - 0
     - +17.8 / +15.0 / +19.3
     - -
     - 0
     - -
     - base digests 46b73ee9, f51576fc, 9b1dae13 rebuilt; final DEFs e2d2540c, 905a46e7, d309b610; --record: SIGNOFF PASS nht: 30, nht16: 30, nht16_1250: 30, all targets met, nht and nht16 records unchanged, grade's synth_cells 66,494; --release: SIGNOFF PASS 31 at each level, record 20 of 20; grade's patch proof without a verdict at 240 s (710 registers without partner)
