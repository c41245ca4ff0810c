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

The pictures are the routed slice and the top's final DEF of deac191, drawn
by `flow/scripts/placed_image.py` (standard cells grey without fill,
memories and slices blue). The documents are in `doc/`: the plan
(`plan.rst`), the interface specification that the benches are written from
(`interface.rst`), the design review table, the budgets, the models and the
integration notes. `runs/` keeps the table of flow runs and a record of each
run that decided something.

## Status

The slice is **signed off**: `signoff run` on the slice built by the flow
of deac191, with a hold ECO on its extracted routing, printed SIGNOFF PASS
(`build/signoff/slice_full4`, 28 checks, figures in `runs/signoff.csv`). The
top is **not signed off**. It routes with 95 router markers after three
passes (3,168 before the slices' M3 pins were drawn at wire width). Its full
sign-off run (`build/signoff/top_full2`, on the same layouts) meets slack,
clocks, parasitics, corners, power, equivalence, benches, coverage and
mutants, and misses IR drop (4.43% VDD, 7.19% VSS against 1.5%), routing and
LVS (the router's markers and 16 shorts), 14 slew pins and the scan ports'
entries in its configuration; its DRC result was not read at this landing.
Every open item stands in `signoff/pending` with its figure.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +37.0 ps (extracted, SS) | slice sign-off run `slice_full3`, flow of deac191 |
| core clock, slice, hold | no negative slack at SS and FF | +6.6 ps at FF (11 ECO buffers; -10.2 ps before) | slice sign-off run `slice_full3` |
| core clock, top | 1111 ps | slack check passes in both modes at every corner; +1.4 ps setup at SS, +7.5 ps hold at FF in the flow's own extraction (top with 95 router markers) | top sign-off run `top_full2`; top flow of deac191 |
| flat timing, both levels | no negative slack | setup met; hold -0.8 ps (SS) and -3.7 ps (FF) at host inputs, -10.1 ps (FF) in each slice (layouts before this rebuild; open) | `make flat-timing`, `runs/011_flat_timing_extracted.rst` |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, sign-off bench run at d2046fd |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency` at d2046fd |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, slice sign-off run `slice_full3` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18, top 30 and 19 | slice sign-off run `slice_full3`; top bench run at d2046fd |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches; top 99.6% lines, 98.6% branches | slice sign-off run; top at 605a256 |
| memories | 32 | 32 (8 per slice) | synthesis |
| slice outline | depth 1.4 x width, 53% | 120.1 x 170.1 um (1.42), 52.6% | slice sign-off run |
| clock slew, skew at the slice's port registers | 60 ps at TT, 30 ps | 24.7 ps, 11.4 ps (SS) | slice sign-off run `slice_full3` |
| static IR drop | 1.0% slice, 1.5% top | slice 0.86%; top 4.43% VDD, 7.19% VSS (open) | slice sign-off run `slice_full3` |
| DRC, LVS | clean | slice passes both; top LVS 16 shorts (open), DRC not read | slice sign-off run `slice_full3`, top `top_full2` |

The timing figures use typical-only SRAM views with a 10% derate, so they are
estimates. `.ci/run` on a clean clone of 33fc2b5 gave "ci: 10 passed, 0
failed" (top bench step 1,167 s), coverage of both levels included.

The RTL is frozen at cb4741a, the last commit that changed `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

Closed: the specification, the review table, the two models, the reference
model, the RTL of both levels at full size, both benches with their figures,
mutants and coverage, the slice's layout through GDS with every check of its
sign-off run met, hold at FF included (by the ECO stage), the top's pin
access, the Rect Only markers at the slices' M3 pins (pins now at wire
width), the top's east-edge spacing markers at its M6 straps, the register
port during its own reset, and the hang of top bench seed 26.

Open, each with its figure in `signoff/pending`:

- the top's 95 router markers after three passes (39 EOL keep-out on M2, 23
  shorts); whether more passes clear them has not been run; LVS then (16
  shorts) and DRC,
- top IR drop: 4.43% on VDD and 7.19% on VSS against 1.5%, not traced,
- 14 slew pins at the top (worst 373.5 ps against 320); the 105 misses of
  1.0 ns before were one tie cell driving 96 constant media address bits,
  and each now has its own tie cell,
- the scan ports have no `[[timing.port]]` entry in the top's configuration,
- flat timing has not been rerun on the rebuilt layouts; on the layouts
  before, host inputs missed hold by 3.7 ps at FF, since their minimum delay
  counts from the mean arrival of all registers, slice registers included,
  and the second slice budget set is not yet written,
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
