# Biberach-NHT

Biberach-NHT is the next-hop table that the four lookup pipes of a 32x100GbE switch share. Each
pipe offers one lookup per cycle with a 13-bit index and receives 57 bits of next-hop data and an
uncorrectable flag exactly 18 cycles later, in request order. The table holds SEC-DED protected
entries in banks of 256x128 SRAM, with per-pipe request queues at each bank, an oldest-first
arbiter that combines reads of one entry, and a reorder buffer per pipe. An AXI4-Lite port on the
half-rate configuration clock writes table rows, reads entries back and reads the ECC and
conflict counters. The block is built on ASAP7 at 1,190.4 MHz at two levels, and at 1,250 MHz in a
speed grade of the 16-bank level, each one flat layout:

| Level | Banks, entries | Cells after synthesis | Stage |
|---|---|---|---|
| `nht16_1250`, version 3.0 | 16, 8,192, at 1,250 MHz | 66,494 | revision 3; SIGNOFF PASS, release run (run 54) |
| `nht16`, version 2.2 | 16, 8,192 | 66,178 | revision 3; SIGNOFF PASS, release run (run 54) |
| `nht`, release 1.3 | 14, 7,168 (indexes from 0x1C00 up are out of range) | 56,747 | revision 3; SIGNOFF PASS, release run (run 54) |

![Final layout of release 1.3, cells coloured by unit](doc/images/nht_layout.png)

The picture is drawn from release 1.3's layout by `make doc/images/nht_layout.png` with
`flow/picture.tcl`. Cells are coloured by the unit that they serve, and the 14 SRAMs carry their
bank numbers. Requests enter at the ingress on the west edge and go to the bank channels between
the SRAM pairs. The table port and the AXI slave sit near the north edge, the return crossbar
fills the east part, and the reorder buffers' output registers line the east edge. Yellow lines
are the upper levels of the clock trees, orange squares the clusters of spare cells, and white
diamonds the twelve spares that the metal changes of releases 1.2 and 1.3 took, near the north
edge. The
derivative's layout, drawn the same way with its sixteen SRAMs numbered, is
[doc/images/nht16_layout.png](doc/images/nht16_layout.png) (`make doc/images/nht16_layout.png`),
and the grade's is [doc/images/nht16_1250_layout.png](doc/images/nht16_1250_layout.png).

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). [doc/integration.rst](doc/integration.rst) has the notes
for chip integration, [doc/skew_schedule.rst](doc/skew_schedule.rst) the skew schedule with its
achieved arrivals, [doc/design_review.rst](doc/design_review.rst) the reviews of the plan,
[doc/model_check.rst](doc/model_check.rst) the protocol models and [doc/checks.rst](doc/checks.rst)
the project's own target checks. The hand-off LEF and Liberty views of every level are in
[views/](views/), and the runs that decided the layout in [runs/](runs/runs.rst).

## Status

**Revision 3 is delivered at every level as a metal-only change: release 1.3 of `nht`,
version 2.2 of `nht16` and version 3.0 of `nht16_1250`, all reading ID 0x4E48_5403.** It keeps
`axi_bvalid` and `axi_rvalid` low in every cycle of a cfg reset, as the AXI reset rule asks
and the ports document specifies; the earlier revisions cleared them one cfg_clk edge late.
The RTL patch [eco/release_1_3/rtl.patch](eco/release_1_3/rtl.patch) gates both valids with
the synchronized cfg reset, and each level's netlist patch takes three to six spare cells on
the layout that it was released with: release 1.2, version 2.1 (`f51576fc`) and the grade's
layout of run 52 (`9b1dae13`). Every cell, fill cell, tap, pin and supply wire stays in place,
and only M1 to M4 and V1 to V3 change (the plan, Metal changes). The locked testbench passes
on the patched RTL of each level (`make DESIGN=<level> release_sim`, 13 of 13 at seed 1) and
on the netlists (sign-off's `gatesim`).

From a clean checkout of commit `bfd1161` with empty build and home folders (run 54), the
steps of `make signoff SIGNOFF_FLAGS=--record` gave:

    SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS nht16: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS nht16_1250: 30 passed; not applicable: antenna, levels, faults, record

and `make targets` met every project target check at all three levels. The records of `nht` and
`nht16` equal those of run 53 on the working build to the last digit. Then, on the same build,
`signoff run signoff/<level>.toml --release`, each with its own output folder, gave
`SIGNOFF PASS nht16_1250: 31 passed`, `SIGNOFF PASS nht16: 31 passed` and `SIGNOFF PASS nht:
31 passed`, with the record check 20 of 20 against the recorded figures. Commits after
`bfd1161` change documents, records, the tools' notes and the make rule that assembles the skew
schedule document, and no layout, view or check. The final DEFs are `e2d2540c` (release 1.3), `905a46e7` (version 2.2) and `d309b610` (version 3.0).
The proof of release 1.3's patched netlist ends EQUIVALENT in CI; the same proof ends without a
verdict on the derivatives, whose patches rest on sign-off's `equiv` and `rtl` checks (below,
Open).

Version 3.0 is level `nht16_1250`: `nht16`'s RTL at 1,250 MHz on `nht16`'s outline, SRAM places
and pin places, with port budgets that keep their share of the period (the plan, Grade
nht16_1250; section Level nht16_1250 below; runs 50 to 52).

Since revision 3 the grade's flat SDC view and its gate through placement read the grade's
own constraints: the view carries `core_clk` at 800 ps, `cfg_clk` at 1,600 ps and its
port budgets, and both fail on clock periods that differ from the level's design file (seen
failing with `constraints/nht_func.sdc`, run 53).

**Earlier versions stay buildable but are superseded.** Release 1.2 and versions 2.0 and 2.1
were signed off in runs 31, 44 and 49, and the grade's layout before revision 3 in run 52.
`make release_1_2` rebuilds release 1.2's layout, on which release 1.3 goes, `make
DESIGN=nht16 release_2_1` and `make DESIGN=nht16_1250 grade_base` compare the layouts under
versions 2.2 and 3.0 with their signed-off digests, and `make DESIGN=nht16 release_2_0` and
`make release_1_1` rebuild the older ones. Their register blocks keep the late valids, so the
locked testbench fails `cfg_reset` and `both_resets` on them: on release 1.1's RTL in `rtl/` (`make sim`), which the
tree keeps as the base, and on version 2.1's in `nht16/rtl/` (`make DESIGN=nht16 sim`).

### Power

Power on the workload, from `make power` (`flow/report_power.tcl`, `flow/power_groups.py`) on
each sign-off run's activity and parasitics; the totals agree with sign-off's `power_mw` within
0.001%. SS is sign-off's corner for power. The groups were measured on the layouts before
revision 3, whose spare gates switch only around resets: sign-off's `power_mw` of release 1.3,
version 2.2 and version 3.0 is 123.010, 141.637 and 147.118 mW, and their leakage 2.643, 2.467
and 3.731 mW (run 54). In mW:

| Group | 1.2 SS (run 45) | 2.0 SS (run 45) | 2.1 SS (run 48) | 2.0 TT | 2.1 TT | grade SS (run 52) | grade TT |
|---|---|---|---|---|---|---|---|
| SRAMs, with 4 mW each by the specification | 102.998 | 117.692 | 117.691 | 117.695 | 117.695 | 120.280 | 120.284 |
| Clock network: tree buffers, clock gates, register clock pins | 7.021 | 9.840 | 9.386 | 11.893 | 11.576 | 10.171 | 12.303 |
| Registers | 2.864 | 3.290 | 3.073 | 3.871 | 3.763 | 3.521 | 4.106 |
| Combinational logic | 3.948 | 5.305 | 4.177 | 5.334 | 4.937 | 5.261 | 5.373 |
| Hold buffers | 0.293 | 0.324 | 0.324 | 0.401 | 0.401 | 0.374 | 0.463 |
| Repair and port buffers | 5.882 | 7.960 | 6.981 | 9.214 | 8.709 | 7.508 | 8.549 |
| Spares and tie cells | 0.003 | 0.003 | 0.003 | 0.000 | 0.000 | 0.003 | 0.000 |
| **Total** (sign-off `power_mw` at SS) | **123.009** (123.010) | **144.413** (144.414) | **141.637** (141.637) | 148.410 | 147.081 | **147.118** (147.118) | 151.079 |
| Logic and clock | 20.011 | 26.722 | 23.945 (-10.4%) | 30.714 | 29.385 | 26.838 | 30.796 |

Leakage, in each total above, by corner (mW):

| Level | SS | TT | FF | SLVT cells |
|---|---|---|---|---|
| Release 1.2 (run 45) | 2.643 | 1.924 | 1.880 | 8.60% |
| Version 2.0 (run 45) | 3.658 | 2.302 | 2.215 | 15.57% |
| Version 2.1 (run 48) | 2.467 | 2.107 | 2.090 | 1.16% |
| Grade `nht16_1250` before revision 3 (run 52) | 3.731 | 2.319 | 2.227 | 16.23% |

The SRAMs' 2.062 mW (1.805 mW at 14 banks) is the same at every corner, since the SRAM has one
typical Liberty view. The grade's SRAMs draw 2.6 mW more than version 2.1's because the same
workload runs 5% faster. Its logic and clock cost 2.9 mW more than version 2.1's at SS, since it
has no power recovery: the recovery at a 10 ps margin would save 2.6 mW and 1.2 mW of leakage,
and was not taken, to keep the input stage's 13.7 ps (run 52). Three other changes to the
clock tree were tried and missed the insertion delay (run 46).

### Level nht16_1250

`nht16_1250` is `nht16` at 1,250 MHz, a speed grade for the same place on the chip (the plan,
Grade nht16_1250). Its design file [nht16_1250/design.json](nht16_1250/design.json) lists
`nht16`'s RTL files, which CI holds it to (`make grade_sources`), and its settings
[nht16_1250/flow.mk](nht16_1250/flow.mk) are `nht16`'s with the grade's functional constraints
([constraints/nht16_1250_func.sdc](constraints/nht16_1250_func.sdc)), the pins from `nht16`'s LEF
view, sign-off's extraction in the ECO stage and no power recovery (`make DESIGN=nht16_1250
<stage>`, build folder `build/nht16_1250`). Version 3.0 is that layout with the metal change of
[eco/version_3_0/](eco/version_3_0/), built in `build/nht16_1250_3_0` (`make DESIGN=nht16_1250
gds`). Its sign-off configuration is [signoff/nht16_1250.toml](signoff/nht16_1250.toml) over
the locked limits.

* Outline and pins: die 342.360 x 215.460 um, the SRAMs and all 431 signal pins at `nht16`'s
  places; the target check `pin_places` compares the grade's LEF view with `views/nht16.lef`
  and was seen failing on a copy with one pin moved.
* Views: `nht16_1250.lef` and `nht16_1250_{ss,tt,ff}.lib` in [views/](views/), built by `make
  DESIGN=nht16_1250 views` and held by sign-off's rebuilt check, with estimate marks and
  leakage as `nht16`'s. The flat SDC views carry the grade's clocks and budgets.
* Simulation: `make DESIGN=nht16_1250 release_sim` runs the locked testbench on version 3.0's
  RTL at 0.800 ns: 13 of 13 tests at seed 1.
* Integration: [doc/integration.rst](doc/integration.rst), section Grade nht16_1250, gives its
  clock latencies, port budgets, power and IR drop, and what differs from `nht16`; the skew
  schedule has a part for it.

### Level nht16

`nht16` is the specification's planned size: sixteen banks and the whole table of 8,192
entries, so that every 13-bit index has an entry, with the function of `nht` on an outline of
its own (the plan, Derivative nht16). Software tells it from `nht` by PARAMS, 0x2000_0010
against 0x1C00_000E; ID reads 0x4E48_5403 on both. Its design file
[nht16/design.json](nht16/design.json) lists the shared units of `rtl/` and two files of its own
in [nht16/rtl/](nht16/rtl/): release 1.2's register block and the top with 16 banks, which CI
holds to release 1.2's copies (`make derivative_sources`). The stage scripts are shared, with
the derivative's settings in [nht16/flow.mk](nht16/flow.mk) (`make DESIGN=nht16 <stage>`,
build folder `build/nht16`), which build version 2.1's layout. Version 2.2 is that layout with
the metal change of [eco/version_2_2/](eco/version_2_2/) and release 1.3's RTL patch, built in
`build/nht16_2_2`.

* Outline: die 342.360 x 215.460 um (73,764.9 um2), fixed at the RTL freeze (run 34) and judged
  by sign-off's goals check against the specification's limits.
* Clock tree: the tree builder copies the clock gates of this level (`CLOCK_GATE_COPIES`, 770
  gates out of 200), and a tree hook resizes the buffers that the copies' test enables get (run
  39). Since version 2.1 the leaf buffers are LVT where their sinks stay within the slew aim.
  The skew schedule with its achieved arrivals, credit registers included, is in
  [doc/skew_schedule.rst](doc/skew_schedule.rst).
* Power recovery: `flow/recover.tcl` runs between the ECO and the fill when `POWER_RECOVERY` is
  1, which only `nht16` sets (`make DESIGN=nht16 recover`).
* Views: LEF and Liberty at SS, TT and FF in [views/](views/) (`nht16.lef`, `nht16_*.lib`), built
  by `make DESIGN=nht16 views` and held by sign-off's rebuilt check. The models mark the
  minimum period of `core_clk` as an estimate, since it runs through the SRAM's typical-only
  view, and carry the block's leakage at their corner (2.400, 2.100 and 2.086 mW at SS, TT and
  FF, with every input high half the time). Netlist, SPEF per corner and SDC per mode stay in
  `build/nht16_2_2/views`.
* Simulation: `make DESIGN=nht16 release_sim` runs the locked testbench on version 2.2's RTL;
  `make DESIGN=nht16 sim` (`sim_seeds` too) runs it on version 2.1's RTL in the tree.
* Integration: [doc/integration.rst](doc/integration.rst) covers both levels: pins and sides,
  clock latencies for the chip's tree, port budgets, power pins and IR drop, views, the 935
  spare cells by region and the metal-only changes on this layout.

**Open:**

* The equivalence checker of the flow ends without a verdict on the patched final netlists of
  `nht16` and `nht16_1250` (`make DESIGN=nht16 release_equiv`): it finds no partner for 688 and
  710 registers, most of them clock gates that the tree builder copied (770 and 791 from the
  200 of the RTL). Their metal changes rest on sign-off's `equiv` check against the synthesis
  of the patched RTL, its `rtl` check and `gatesim` (runs 53 and 54). Release 1.3's proof ends
  EQUIVALENT and runs in CI.
* The router's model writer gives version 2.2's `cfg_clk` a minimum period 0.44 ps above the
  worst path between its registers at SS (0.29 at TT, 0.21 at FF), which no path explains; the
  models keep the writer's figure with a note (run 53). The derivatives' models mark
  `axi_rvalid` with the writer's attribute `behind_joint_inputs`.
* Release 1.3's setup at SS reads +25.7 ps at sign-off against +28.3 ps for release 1.2, on the
  input stage from `req_index` to the credit registers, which the metal change does not touch.
  Sign-off's constraints count the input budget from the clock pin that its `at_mean_arrival`
  picks, and that pick moved from `g_bank[2].u_bank.res_codeword[29]` to
  `g_bank[9].u_bank.res_select[28]`, which the clock reaches 2.6 ps later; the data path is the
  same, and release 1.2 again gave +28.3 ps under today's sign-off (run 53). Why the pick moved
  was not traced.
* The grade's input stage ends at +13.7 ps at SS, under the flow's 20 ps repair margin; its
  worst endpoints are the ready and hold registers, which no clock offset serves (the plan,
  Grade nht16_1250).
* The ECO stage's report reads the grade's setup 0.5 ps better than sign-off on the same
  extraction: in its session with both corners, the mean clock arrival that the port budgets
  count from comes out 0.53 ps earlier, so paths from and to ports read that much better (run
  52). A session with the SS libraries alone agrees with sign-off.
* `nht16`'s and the base's flows keep the router's own extraction, so their ECO reports
  stay up to 7 ps more optimistic than sign-off (run 51); their layouts must not change.
* Global routing of `nht16` ends with 4 gcell edges one track over their adjusted capacity
  after repair, in the strip under bank 15, with 0 router violations
  ([signoff/pending](signoff/pending)). This misses the specification's "no overflow". Most of
  the 68 nets through those edges are repair-buffer chains that carry the results of banks 8 to
  13 east under the south row. Cutting the rows under the last pair removed them and the
  overflow, but the new placement lost 5 ps of setup at sign-off and 19 ps after repair on
  global routes, so it was not taken (run 42).
* Global routing of the base layout leaves one M2 gcell edge one track over, in the strip
  between the core and the north die edge; detailed routing is clean there (run 27).
* Capture mode is not signed off, as the specification allows.
* Four mutants survive at each level (26 of 30 killed). Working them through the RTL shows no
  port difference under the specified resets (Target checks, section Surviving mutants), which
  is reasoning, not a proof.
* Sign-off's `rtl` check rests 314 of 30,604 compare points of release 1.3, and 316 and 315 of
  32,769 of versions 2.2 and 3.0, all behind the SEC-DED encoders and decoders, on random cycles
  rather than a proof (runs 27 to 54).
* Setup at SS of `nht16` 2.1 is thinner after the recovery: +12.8 ps at sign-off against +31.4
  ps in 2.0, though the stage kept 20 ps on the flow's extraction. The router's extraction reads
  single endpoints up to 14 ps better than sign-off's, and the recovery brought hundreds of
  paths to its margin (run 51); at 800 ps version 2.1 misses by 28.2 ps (run 50).
* Fewer clock-gate copies or smaller tree buffers, which run 45 points to as the largest
  remaining lever, each missed the 350 ps insertion delay at the tree stage (run 46).
* The Liberty of `nht` does not mark its SRAM-bound minimum period as an estimate, as
  `nht16`'s does.
* The spare cells of the released databases, which are read back from their DEF, carry no
  do-not-touch flag; the metal-change stage reroutes only the changed nets, so none was needed.
* The `req_index` input stage could be made shorter by a credit select formed ahead for each
  bank, which would remove the credit offset (the plan, Skew schedule); that RTL change is not
  made.

### Releases 1.2 and 1.3

Release 1.3 is release 1.2's final layout with revision 3 (above), which takes two NOR2 and
one inverter and moves the ID decode back onto bit 0's read-data OR, where release 1.1 had it
([eco/release_1_3/](eco/release_1_3/)). Its RTL and testbench are the tree's with the patches
of both releases, in `build/nht_1_3/src`, and sign-off's frozen check holds it to release
1.2's layout.

Release 1.2 is the final layout of release 1.1 with a metal-only change: error injection is
one-shot and ID[7:0] holds the revision, 0x02 (design review E1 and E2). Every cell, fill and
tap cell of release 1.1 stays in place, and only the masks M1 to M4 and V1 to V3 change. The
tree keeps the RTL, testbench and scripts of release 1.1, and the change lives in
[eco/release_1_2/](eco/release_1_2/): an RTL patch and a testbench patch that make applies to a
copy, and a netlist patch that takes nine spare cells and one tie (the plan, Metal changes).
The same netlist patch is proved in CI against the RTL of release 1.2 and applied to the final
database by `make release_1_2`, which routes the 19 changed nets alone on M2 to M4 (run 30).

Changes since 1.1 (commit `1fe5611`):

* INJECT is one-shot: the row write that used it clears enable A, enable B and both entry
  selects as its OKAY response is raised; an entry read or a command that ends in SLVERR leaves
  them (Biberach-NHT ports and registers, section Table commands).
* ID reads 0x4E48_5402; ID[7:0] is the revision and steps with every metal change.
* The testbench gains `inject_once` (also run at the end of `ecc`) and a revision check; both
  fail on the RTL of release 1.1 and pass on release 1.2. The command handshake model checks the
  INJECT flag.

Every figure that was met at 1.1 is still met, and the sign-off figures are those of run 29
within 0.01 ps of hold and 0.02% of wire length. The changed paths keep over 100 ps of setup at
SS and 37 ps of hold at FF (run 30). The views of release 1.2 list the supply pins first, since
its database is read from its DEF. The shift-mode gap of hold at SS between the flow and
sign-off is the extraction, as in functional mode (run 35): on release 1.2's layout the flow
reads 1.8 ps more than sign-off, and hold there does not bind (+37.2 ps). Why release 1.0 read
6.1 ps the other way was not traced again.

## Targets

| Target (SS, 0.63 V, 100 C unless noted) | Limit | Release 1.3 | nht16, version 2.2 | nht16_1250, version 3.0 (at 800 ps) | Source | Met, 1.3 / 2.2 / 3.0 |
|---|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 | +25.7 / +138.5 / +197.2 ps | +12.8 / +136.5 / +202.2 ps | +13.7 / +126.2 / +182.5 ps | sign-off slack | yes / yes / yes |
| Setup, shift, SS | >= 0 | +762.7 ps | +726.2 ps | +721.6 ps | sign-off slack | yes / yes / yes |
| Hold, func, SS / FF | >= 0 | +37.2 / +17.8 ps | +29.8 / +15.0 ps | +27.4 / +19.3 ps | sign-off slack | yes / yes / yes |
| Hold, shift, SS / FF | >= 0 | +37.2 / +17.8 ps | +29.8 / +15.0 ps | +27.4 / +19.3 ps | sign-off slack | yes / yes / yes |
| core_clk insertion delay | <= 350 ps | 290.9 ps mean, 325.6 ps latest | 283.9 ps mean, 324.6 ps latest | 285.7 ps mean, 322.1 ps latest | `make targets`, sign-off SS parasitics | yes / yes / yes |
| cfg_clk against core_clk | within 80 ps | -21.1 ps | -20.9 ps | -28.8 ps | `make targets` | yes / yes / yes |
| Skew among flops without offset | <= 80 ps | 54.7 ps | 41.3 ps | 49.4 ps | `make targets` | yes / yes / yes |
| Credit registers (skew schedule) | +30 ps +/- 20, <= 150 | +31.4 ps (+28.0 to +35.1) | +36.7 ps (+31.0 to +41.3) | +29.5 ps (+20.3 to +36.8) | `make targets` | yes / yes / yes |
| Port registers from the clock mean, core_clk at SS | 5% of the period (42 ps, 40 ps at 800 ps) | 23.8 ps | 11.2 ps | 27.9 ps | sign-off clocks | yes / yes / yes |
| Clock-pin slew at TT | <= 60 ps | 54.1 ps | 57.8 ps | 53.1 ps | sign-off clocks | yes / yes / yes |
| Hold buffers | < 10% of cell area | 5.18% | 4.62% | 5.09% | `make targets` | yes / yes / yes |
| SLVT cells | <= 25% | 8.60% | 1.16% | 16.23% | `make targets` | yes / yes / yes |
| Static IR drop | <= 3% per rail | 1.56% (9.8 mV) | 1.41% (8.9 mV) | 1.52% (9.6 mV) | sign-off ir | yes / yes / yes |
| Latency | exactly 18 cycles | 18 | 18 | 18 | testbench, every result | yes / yes / yes |
| Uncontended path | <= 10 cycles | 3 | 3 | 3 | `make targets` | yes / yes / yes |
| Throughput, random indexes | >= 3.98 lookups/cycle | 3.998 | 3.998 | 3.998 | testbench workload | yes / yes / yes |
| Utilization at the floorplan | 46% | 46.4% (49.4% routed) | 46.4% (50.4% routed) | 46.4% (50.1% routed) | `make targets` | yes / yes / yes |
| Outline | die 64,922 to 64,923 um2; nht16 and nht16_1250 73,764 to 73,765 um2 | 64,922.5 um2 | 73,764.9 um2, fixed at RTL freeze (run 34) | 73,764.9 um2, nht16's outline; 431 pins at nht16's places | sign-off goals | yes / yes / yes |
| Global route overflow | none | 1 edge, 1 track on M2 at the north die edge (base layout, run 27) | 4 edges, 1 track each, under bank 15 (runs 39 and 42) | 0 edges after repair (131 at the first route, under bank 15, run 52) | flow, route stage | no / no / yes |
| Cells | <= 100,000 | 56,747 synthesized (revision 3's RTL), 79,631 placed | 66,178 synthesized, 98,365 placed | 66,494 synthesized, 97,012 placed | sign-off size | yes / yes / yes |
| Router violations, antennas | none | 0, kit has no antenna rules | 0, kit has no antenna rules | 0, kit has no antenna rules | sign-off routing | yes / yes / yes |
| Mutants, coverage | 85% / 70%, 90% | 26 of 30 / 20 of 20, 100% lines and branches | 26 of 30 / 20 of 20, 100% lines and branches | 26 of 30 / 20 of 20, 100% lines and branches | sign-off | yes / yes / yes |
| Metal-only change | base layers and V4 to M9 unchanged | 0 cells added, moved, removed or resized; 11 nets rerouted on release 1.2 | 0 cells added, moved, removed or resized; 12 nets rerouted on version 2.1 | 0 cells added, moved, removed or resized; 13 nets rerouted on the layout of run 52 | sign-off frozen | yes / yes / yes |
| Power (workload, SS) | nht16: <= 141.7 mW (logic and clock 10% under 2.0) | 123.0 mW, of it 103.0 mW the SRAMs | 141.6 mW, of it 117.7 mW the SRAMs (2.0: 144.4) | 147.1 mW, of it 120.3 mW the SRAMs (no goal) | sign-off power, goals | - / yes / - |

All figures are those of run 54, the release run from a clean checkout of commit `bfd1161`, in
which each level's whole sign-off and `make targets` ran; the layouts before revision 3 give
the floorplan figures and the global route overflow.

The block is one flat level, so no flat timing across a hierarchy applies. The SRAM has only a
typical timing view, so sign-off derates it by 10%, and figures of paths through it are
estimates. The constraints set no clock-path slew limit, so no own clock-slew check exists.

## Building

The project needs the installed ASAP7 kit with its fakeram macro, OpenROAD, KLayout, Verilator and
Python 3, the sign-off command `signoff` (the project's sign-off, configured in `signoff/`), and
the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command, for the three levels: sign-off's lock, design, bench, mutant and coverage checks on each release's RTL, the flow through placement with its constraint gates, the equivalence proof, the floorplan and scan check and sign-off's early run on the placed design; for `nht` also the base check and the proof of the base's netlist with the patches of releases 1.2 and 1.3; the check of the derivative's own RTL against release 1.2's (`make derivative_sources`) and of the grade's file list against the derivative's (`make grade_sources`); for the grade the flow, the proof and the early run, since its RTL is the derivative's. Each step prints its seconds and the load |
| `make sim`, `make sim TEST=name SEED=n` | testbench runs on the RTL of release 1.1 in the tree, which fail `cfg_reset` and `both_resets` |
| `make sim_seeds TEST=name SEEDS="1 2 ..."` | one testbench run over many seeds |
| `make model` | the two protocol models (outside CI) |
| `make synth` ... `make final` | the flow of release 1.1 stage by stage: `synth floorplan pdn global_place place cts route eco final` |
| `make release_1_1` | the final layout and GDS of release 1.1 |
| `make base_check`, `make release_1_2`, `make gds` | the check that the rebuilt release 1.1 equals the signed-off one, release 1.2's layout on it, and release 1.3's layout and GDS |
| `make release_equiv`, `make eco_paths` | the proof of the patched netlist against the release's RTL, and the slack of the changed paths before and after (`DESIGN=` for the other levels) |
| `make release_sim`, `make release_sim TEST=name SEED=n` | testbench runs on the patched copy of the release's RTL (`DESIGN=` for the other levels) |
| `make signoff` | every level (release 1.3, version 2.2, version 3.0) from a clean checkout to GDS, the whole sign-off of each, then its target checks; `make signoff_level DESIGN=nht16` runs one level |
| `make DESIGN=nht16 synth` ... `final`, `make DESIGN=nht16 targets` | the derivative's flow stage by stage, with the power recovery (`recover`) between `eco` and `final`, and its target checks |
| `make DESIGN=nht16 release_2_1`, `make DESIGN=nht16 gds` | the check of `nht16`'s final DEF against version 2.1's (`f51576fc`), and version 2.2's layout and GDS on it |
| `make DESIGN=nht16_1250 grade_base`, `make DESIGN=nht16_1250 gds` | the check of the grade's final DEF against run 52's (`9b1dae13`), and version 3.0's layout and GDS on it |
| `make DESIGN=nht16 release_2_0` | release 2.0's final layout and GDS beside version 2.1, with the check of its DEF against release 2.0's (`f46f6036`) |
| `make DESIGN=nht16_1250 synth` ... `final`, `make DESIGN=nht16_1250 targets` | the 1,250 MHz grade's flow stage by stage and its target checks, with the pin check against `nht16`'s LEF view (`pin_places`) |
| `make DESIGN=nht16_1250 sim`, `views`, `power` | the locked testbench on the grade's RTL of run 52 at its clock (fails `cfg_reset` and `both_resets`), its hand-off views, its power |
| `make grade_sources` | the check of the grade's RTL file list and functional constraints against `nht16`'s (in CI) |
| `make classes DESIGN=... CLASS_DB=... CLASS_SPEF=...` | setup endpoints of a layout grouped by the units that their paths start and end in (run 50) |
| `make DESIGN=nht16 sim`, `sim_seeds` | the locked testbench on version 2.1's 16-bank RTL in the tree (fails `cfg_reset` and `both_resets`) |
| `make power`, `make DESIGN=nht16 power` | power by group, unit and corner on a sign-off run's activity and parasitics (`POWER_SIGNOFF`), checked against its `power_mw` |
| `make targets` | the targets of the specification that sign-off does not measure |
| `make views`, `make views_commit`; `make DESIGN=nht16 views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of a level for integration, with their checks; copy the checked LEF and Liberty into `views/` |
| `make DESIGN=nht16 integration_figures` | the clock latencies, spare cells and pin spans of a level that the integration notes give (`insertion`, `spares`, `pins`) |
| `make doc/skew_schedule.rst doc/images/nht_layout.png doc/images/nht16_layout.png doc/images/nht16_1250_layout.png` | the skew schedule of every level and the pictures, from the released layouts |

`build/` holds every result and is never committed; each stage reruns when the content of its
inputs changes.
