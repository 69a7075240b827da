# Biberach-NHT

Biberach-NHT is the next-hop table that the four lookup pipes of a 32x100GbE switch share. Each
pipe offers one lookup per cycle with a 13-bit index and receives 57 bits of next-hop data and an
uncorrectable flag exactly 18 cycles later, in request order. The table holds 7,168 SEC-DED
protected entries in 14 banks of 256x128 SRAM, with per-pipe request queues at each bank, an
oldest-first arbiter that combines reads of one entry, and a reorder buffer per pipe. An AXI4-Lite
port on the half-rate configuration clock writes table rows, reads entries back and reads the ECC
and conflict counters. The block is one flat level, `nht`, on ASAP7 at 1,190.4 MHz, about 56,000
cells after synthesis.

![Routed layout](doc/images/nht_layout.png)

The picture (SRAMs in grey, M4 and M5 wiring) is generated from the final layout by
`make doc/images/nht_layout.png`: the SRAM pairs stand west, the return crossbar fills the east.

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst); [doc/integration.rst](doc/integration.rst) has the notes
for chip integration, [doc/design_review.rst](doc/design_review.rst) the plan review,
[doc/model_check.rst](doc/model_check.rst) the protocol models and [doc/checks.rst](doc/checks.rst)
the project's own target checks. The runs that decided the layout are in [runs/](runs/runs.rst).

## Status

The figures below come from the layout of run 19, built by `make gds` at commit `5dea4e0`, and
from the whole sign-off run on it (figures in [runs/signoff.csv](runs/signoff.csv)) and
`make targets`. Run 20 rebuilt the same layout with `make signoff` from a fresh clone of commit
`c2d6ac4`, with the same figures.

**RTL freeze.** The RTL is frozen at 14 banks. The outline that 46% utilization and the 1.6:1
ratio give from the frozen netlist (56,504 cells) is a die of 321.462 x 201.960 um
(64,922 um2) with a core of 317.466 x 198.180 um. Later RTL changes need a reason from a report,
a review finding or a failing test.

**Not signed off.** The sign-off command passes every one of its checks on this layout: the
whole run passed all but DRC and LVS, which had read a GDS older than the database, and both
passed when rerun on the rebuilt GDS (DRC with 81,633 markers in the 14 rules that stock
blocks break too, which the command does not judge; LVS traced metal to the cells' pins, as the
kit has no LVS deck, with the SRAMs as black boxes). In run 20, `make signoff` took
37 minutes and the command printed `SIGNOFF PASS nht: 29 passed`. The design is still not
signed off, because one target that the project's own scripts measure is missed. Two items
stand open in [signoff/pending](signoff/pending):

- the core_clk insertion delay, 438 ps at the latest sink against 350 ps, because the bank
  result registers' 120 ps early offset pushes the other registers to about 400 ps (runs 16 to
  18 in [runs/](runs/runs.rst));
- the equivalence proof of the netlist after global placement against the RTL in CI, which
  ends undecided since the core reset synchronizer moved to cfg_clk. Sign-off's own `equiv` and
  `rtl` checks pass on the routed netlist.

Also open: global routing leaves 3 overflow edges after repair (detailed routing is clean),
and the flow's own extracted timing shows -0.9 ps of hold in shift mode at FF where sign-off
measures +6.9 ps. Capture mode is not signed off, as the specification allows.

## Targets

| Target (SS, 0.63 V, 100 C unless noted) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 | +14.8 / +136.6 / +198.4 ps | sign-off slack | yes |
| Setup, shift, SS | >= 0 | +735.5 ps | sign-off slack | yes |
| Hold, func, SS / FF | >= 0 | +16.9 / +8.0 ps | sign-off slack | yes |
| Hold, shift, SS / FF | >= 0 | +15.6 / +6.9 ps | sign-off slack | yes |
| core_clk insertion delay | <= 350 ps | 400 ps mean, 438 ps latest | `make targets` | **no** |
| cfg_clk against core_clk | within 80 ps | -6.1 ps | `make targets` | yes |
| Skew among flops without offset | <= 80 ps | 53.3 ps | `make targets` | yes |
| Bank result offset (skew schedule) | -120 ps +/- 20, <= 150 | -114.4 ps (-129.6 to -105.9) | `make targets` | yes |
| Port registers from the clock mean | 5% of the period | 26.6 ps | sign-off clocks | yes |
| Clock-pin slew at TT | <= 60 ps | 39.4 ps | sign-off clocks | yes |
| Hold buffers | < 10% of cell area | 7.95% | `make targets` | yes |
| SLVT cells | <= 25% | 8.60% | `make targets` | yes |
| Static IR drop | <= 3% per rail | 1.61% (10.1 mV) | sign-off ir | yes |
| Latency | exactly 18 cycles | 18 | testbench, every result | yes |
| Uncontended path | <= 10 cycles | 3 | `make targets` | yes |
| Throughput, random indexes | >= 3.98 lookups/cycle | 3.998 | testbench workload | yes |
| Utilization at the floorplan | 46% | 46.3% (49.8% routed) | `make targets` | yes |
| Cells | <= 100,000 | 56,490 synthesized, 82,686 placed | sign-off size | yes |
| Router violations, antennas | none | 0, kit has no antenna rules | sign-off routing | yes |
| Mutants, coverage | 85% / 70%, 90% | 26 of 30 / 20 of 20, 100% lines and branches | sign-off | yes |
| Power (workload, TT) | | 124.3 mW, of it 103.0 mW the SRAMs | sign-off power | |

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
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode for integration |

`build/` holds every result and is never committed; each stage reruns when the content of its
inputs changes.
