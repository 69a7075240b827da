# Biberach-NHT

Biberach-NHT is the next-hop table that the four lookup pipes of a 32x100GbE switch share. Each
pipe offers one lookup per cycle with a 13-bit index and receives 57 bits of next-hop data and an
uncorrectable flag exactly 18 cycles later, in request order. The table holds 7,168 SEC-DED
protected entries in 14 banks of 256x128 SRAM, with per-pipe request queues at each bank, an
oldest-first arbiter that combines reads of one entry, and a reorder buffer per pipe. An AXI4-Lite
port on the half-rate configuration clock writes table rows, reads entries back and reads the ECC
and conflict counters. The block is one flat level, `nht`, on ASAP7 at 1,190.4 MHz, about 56,000
cells after synthesis.

![Final layout, cells coloured by unit](doc/images/nht_layout.png)

The picture is drawn from the final layout by `make doc/images/nht_layout.png` with
`flow/picture.tcl`. Cells are coloured by the unit that they serve, and the 14 SRAMs carry their
bank numbers. Requests enter at the ingress on the west edge and go to the bank channels between
the SRAM pairs. The table port and the AXI slave sit near the north edge, the return crossbar
fills the east part, and the reorder buffers' output registers line the east edge. Yellow lines
are the upper levels of the clock trees.

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). [doc/integration.rst](doc/integration.rst) has the notes
for chip integration, [doc/skew_schedule.rst](doc/skew_schedule.rst) the skew schedule with its
achieved arrivals, [doc/design_review.rst](doc/design_review.rst) the reviews of the plan,
[doc/model_check.rst](doc/model_check.rst) the protocol models and [doc/checks.rst](doc/checks.rst)
the project's own target checks. The hand-off LEF and Liberty views are in [views/](views/), and
the runs that decided the layout in [runs/](runs/runs.rst).

## Status

**Version 1.0 is commit `a85b850`, and it is signed off.** On a fresh clone of it,
`make signoff` gave `SIGNOFF PASS nht: 30 passed` and passed every project target check, and
`signoff run signoff/nht.toml --release` gave `SIGNOFF PASS nht: 30 passed` (run 26,
[runs/26_release.rst](runs/26_release.rst)). Both modes pass at SS and FF, and
[signoff/pending](signoff/pending) is empty. The figures below come from run 25, the whole
sign-off on a fresh clone of commit `801ca92`, whose final DEF and sign-off figures the release
run reproduced exactly ([runs/25_slew_margin.rst](runs/25_slew_margin.rst),
[runs/signoff.csv](runs/signoff.csv)). The design builds from commit `a85b850` with `make signoff`.

**RTL freeze.** The RTL is frozen at 14 banks. The outline is a die of 321.462 x 201.960 um
(64,922 um2) with a core of 317.466 x 198.180 um, fixed in the floorplan stage; the plan derives it
from 46% utilization of the frozen netlist at a 1.6:1 ratio. Later RTL changes need a reason from
a report, a review finding or a failing test.

**Close to a limit.** The core_clk insertion delay reaches 349.6 ps at its latest sink, a credit
register clocked 30 ps late by the skew schedule, against 350 ps. The flow's own extraction of the
database puts it at 343 ps. The credit registers are also port registers, and their latest lies
39.5 ps from the clock mean, where sign-off allows 42 ps.

**Not covered.** Capture mode is not signed off, as the specification allows. Four mutants survive
(26 of 30 killed); working them through the RTL shows no port difference under the specified
resets (Target checks, section Surviving mutants), which is reasoning, not a proof. Sign-off's `rtl` check rests
313 of 30,610 compare points on 20,000 random cycles rather than a proof. At 14 banks the table
port reads two result arrays past their ends for bank numbers 14 and 15, which the CI equivalence
proof treats as don't-care.

## Targets

| Target (SS, 0.63 V, 100 C unless noted) | Limit | Measured (run 25) | Source | Met |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 | +11.7 / +127.2 / +187.1 ps | sign-off slack | yes |
| Setup, shift, SS | >= 0 | +739.7 ps | sign-off slack | yes |
| Hold, func, SS / FF | >= 0 | +33.3 / +13.7 ps | sign-off slack | yes |
| Hold, shift, SS / FF | >= 0 | +28.8 / +13.7 ps | sign-off slack | yes |
| core_clk insertion delay | <= 350 ps | 310.5 ps mean, 349.6 ps latest | `make targets` | yes |
| cfg_clk against core_clk | within 80 ps | -15.7 ps | `make targets` | yes |
| Skew among flops without offset | <= 80 ps | 45.8 ps | `make targets` | yes |
| Credit registers (skew schedule) | +30 ps +/- 20, <= 150 | +26.2 ps (+16.5 to +39.5) | `make targets` | yes |
| Port registers from the clock mean | 5% of the period | 21.1 ps | sign-off clocks | yes |
| Clock-pin slew at TT | <= 60 ps | 49.4 ps | sign-off clocks | yes |
| Hold buffers | < 10% of cell area | 4.99% | `make targets` | yes |
| SLVT cells | <= 25% | 8.17% | `make targets` | yes |
| Static IR drop | <= 3% per rail | 1.48% (9.3 mV) | sign-off ir | yes |
| Latency | exactly 18 cycles | 18 | testbench, every result | yes |
| Uncontended path | <= 10 cycles | 3 | `make targets` | yes |
| Throughput, random indexes | >= 3.98 lookups/cycle | 3.998 | testbench workload | yes |
| Utilization at the floorplan | 46% | 46.3% (49.1% routed) | `make targets` | yes |
| Outline | die 64,922 to 64,923 um2 | 64,922.5 um2 | sign-off goals | yes |
| Global route overflow | none | 0 edges | flow, route stage | yes |
| Cells | <= 100,000 | 56,490 synthesized, 78,176 placed | sign-off size | yes |
| Router violations, antennas | none | 0, kit has no antenna rules | sign-off routing | yes |
| Mutants, coverage | 85% / 70%, 90% | 26 of 30 / 20 of 20, 100% lines and branches | sign-off | yes |
| Power (workload, TT) | | 123.2 mW, of it 103.0 mW the SRAMs | sign-off power | |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement with its constraint gates, the equivalence proof and the floorplan and scan check, and sign-off's early run on the placed design |
| `make sim`, `make sim TEST=name SEED=n` | testbench runs on the RTL |
| `make model` | the two protocol models (outside CI) |
| `make synth` ... `make gds` | the flow stage by stage: `synth floorplan pdn global_place place cts route final gds` |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off, then `make targets` |
| `make targets` | the targets of the specification that sign-off does not measure |
| `make views`, `make views_commit` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode for integration, with their checks; copy the checked LEF and Liberty into `views/` |
| `make doc/skew_schedule.rst doc/images/nht_layout.png` | the skew schedule and the picture, from the final layout |

`build/` holds every result and is never committed; each stage reruns when the content of its
inputs changes.
