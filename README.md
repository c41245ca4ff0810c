# Kelvin-SCE

Kelvin-SCE is the shadow-paging commit engine of a CXL hybrid DRAM and
persistent-memory expander, in ASAP7 at 900 MHz. It sits between the CXL.mem
transaction layer and four media channel controllers, translates every host
line address to a media block through a remap table, and never overwrites
persistent media in place: the first write to a line in an epoch takes a fresh
block, and a commit flips one global epoch. The design is four mirrored
instances of one hardened slice (`kelvin_slice`, 8 SRAMs each) around a spine
(`kelvin_sce`), 32 SRAMs in all.

![Routed slice, spine edge at the bottom: lookup memories in two columns, logs upright above them, FIFO beside the east column](doc/images/kelvin_slice_routed.png)

![Top after three routing passes: four slices (blue) around the spine, the channel between the slices of each row empty](doc/images/kelvin_sce_routed.png)

The pictures are the routed slice of `make slice-image` and the top's final
DEF of 62f8840 drawn by the same script (standard cells grey
without fill, memories and slices blue). The documents are in `doc/`: the plan
(`plan.rst`), the interface specification that the benches are written from
(`interface.rst`), the design review table, the budgets, the models and the
integration notes. `runs/` keeps the table of flow runs and a record of each
run that decided something.

## Status

The design is **not signed off**. The slice is rebuilt and routed clean, and
its full sign-off run (`build/signoff/slice_full`, slice layout of 39cef3f)
fails only on hold at FF: 24 checks pass, `slack` is open on its pending row,
and four checks fail only because pending rows that the run no longer needs
were still listed then (they are gone in 62f8840). The top now passes pin
access and routes, but its detailed routing does not converge (3,168 markers,
3,048 of them Rect Only on M3 where top wires meet the slices' 24 nm M3 pins),
so the top has a GDS with router markers and no full sign-off run. A run of
the timing checks alone on that layout meets setup and hold in both modes at
every corner. Every open
item stands in `signoff/pending` with its figure.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +36.5 ps func (extracted, SS) | slice sign-off run, layout of 39cef3f |
| core clock, slice, hold | no negative slack at SS and FF | +25.1 ps at SS, -10.1 ps at FF on 5 log-memory pins (open) | slice sign-off run, layout of 39cef3f |
| core clock, top | 1111 ps | +2.6 ps setup, +4.9 ps hold, both modes, every corner (top with 3,168 router markers) | `signoff run --only parasitics,slack,clocks,electrical` on the top of 62f8840 |
| flat timing, both levels | no negative slack | setup met; hold -0.8 ps (SS) and -3.7 ps (FF) at host inputs, -10.1 ps (FF) in each slice (open) | `make flat-timing`, `runs/011_flat_timing_extracted.rst` |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, sign-off bench run at d2046fd |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency` at d2046fd |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, slice sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18, top 30 and 19 | slice sign-off run; top bench run at d2046fd |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches; top 99.6% lines, 98.6% branches | slice sign-off run; top at 605a256 |
| memories | 32 | 32 (8 per slice) | synthesis |
| slice outline | depth 1.4 x width, 53% | 120.1 x 170.1 um (1.42), 52.6% | slice sign-off run |
| clock slew, skew at the slice's port registers | 60 ps at TT, 30 ps | 26.4 ps, 11.7 ps | slice sign-off run |
| static IR drop | 1.0% slice, 1.5% top | slice 0.85%; top not run | slice sign-off run |
| DRC, LVS | clean | slice clean (stock markers only), LVS passes; top not run | slice sign-off run |

The timing figures use typical-only SRAM views with a 10% derate, so they are
estimates. `.ci/run` on a clean clone of 62f8840 gave "ci: 10 passed, 0
failed" in about 25 minutes, coverage of both levels included.

The RTL is frozen at cb4741a, the last commit that changed `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

Closed: the specification, the review table, the two models, the reference
model, the RTL of both levels at full size, both benches with their figures,
mutants and coverage, the slice's layout through GDS with every check of its
sign-off run but hold at FF, the top's pin access, the register port during
its own reset (the request is now registered on `csr_clk`), and the hang of
top bench seed 26 (the bench did not allow for a merged commit).

Open, each with its figure in `signoff/pending`:

- the slice's M3 pins must be drawn 18 nm wide, and the top's east pins kept
  clear of its M6 straps, before the top can route clean; then the top's GDS,
  extraction, IR drop, DRC, LVS and full sign-off run,
- slice hold at FF (-10.1 ps on five write-data pins of the west log memory,
  whose clock buffer hangs on a leaf 81 um away),
- flat timing (run on extracted parasitics of both levels, with the top still
  holding its router markers) misses hold at the host inputs by 3.7 ps and
  inside each slice by 10.1 ps at FF, and the second slice budget set that it
  calls for is not yet written,
- 105 slew misses at the top (worst 1.0 ns at `_011_/A`), not traced,
- mutant 95 of the top's control draw survives; the top's ports cannot show
  it (the spine sends the same tag on both beats), and the slice bench kills
  it in the slice's own runs.

## Running

The project needs the sign-off command `signoff` (version 1.6), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13 and Python 3.11, with the ASAP7 platform as installed.
Only a `signoff run` that prints SIGNOFF PASS is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks: pin check, model self-test, four-state check, benches, mutants and coverage of both levels, slice flow to placement with the floorplan check, early sign-off of both levels |
| `make bench` | both benches through the sign-off command |
| `make mutants` | mutants of both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan flops, power grid and placement |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make checks` | the project's own checks that need no layout |
