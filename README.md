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

![Top after its ECO routing run: four slices (blue) around the spine, the channel between the slices of each row empty](doc/images/kelvin_sce_routed.png)

The pictures are the routed slice and the top's final DEF of 1b54901, drawn
by `flow/scripts/placed_image.py` (standard cells grey without fill,
memories and slices blue). The documents are in `doc/`: the plan
(`plan.rst`), the interface specification that the benches are written from
(`interface.rst`), the design review table, the budgets, the models and the
integration notes. `runs/` keeps the table of flow runs and a record of each
run that decided something.

## Status

The slice is **signed off**: `signoff run` on the slice built from a clean
checkout by the flow of 1b54901 printed SIGNOFF PASS
(`build/signoff/slice_full`, 29 checks), with the same figures as the run
recorded in `runs/signoff.csv`. The top is **not signed off**. Its router
now runs up to 16 passes and ends with 4 M3 shorts at the slices' spine
edges (16,860 markers after the first pass). Its full sign-off run
(`build/signoff/top_full`, same layouts) meets slack, clocks, constraints,
the port entries of the scan ports, parasitics, corners, power,
equivalence, crossings, benches, gate-level simulation, coverage and
mutants, DRC (on the 214 windows the command draws) and the levels check,
which counts the slice's pass. It prints SIGNOFF OPEN once its stale pending
rows are gone (setup +5.6 ps at SS, hold +6.3 ps at FF, 252 mW). Routing
(4 markers, 2 shorts), LVS (the same 2 shorts), IR drop and slew are open. Every open item stands in `signoff/pending`
with its figure.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +37.0 ps (extracted, SS) | slice sign-off run `slice_full`, flow of 1b54901 |
| core clock, slice, hold | no negative slack at SS and FF | +6.6 ps at FF (11 ECO buffers; -10.2 ps before) | slice sign-off run `slice_full` |
| core clock, top | 1111 ps | setup +5.6 ps at SS, hold +6.3 ps at FF, both modes | top sign-off run `top_full`, flow of 1b54901 |
| flat timing, both levels | no negative slack | setup met (+8.1 ps at SS); hold met inside every slice (+6.7 ps at FF); hold missed at host inputs (-8.5 ps SS, -8.1 ps FF), DRAM inputs (-3.0 ps FF) and scan inputs (-0.3 ps FF) | `make flat-timing` on `top_full` and `slice_full`, `runs/013_top_routing_passes_and_mesh.rst` |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, sign-off bench run at d2046fd |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency` at d2046fd |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, slice sign-off run `slice_full` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18, top 30 and 19 | slice sign-off run `slice_full`; top sign-off run `top_full` |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches; top coverage check met | slice and top sign-off runs |
| memories | 32 | 32 (8 per slice) | synthesis |
| slice outline | depth 1.4 x width, 53% | 120.1 x 170.1 um (1.42), 52.6% | slice sign-off run |
| clock slew, skew at the slice's port registers | 60 ps at TT, 30 ps | 24.7 ps, 12.2 ps | slice sign-off run `slice_full` |
| clock at the slices' port registers in the top | balanced | means of the four instances within 9.8 ps at SS, 9.3 ps at FF | `make clock-report` on `top_full` |
| SLVT share | at most 25% of cells | slice 13.7%, top 17.3%, top with its slices 14.6% | `make slvt-share` on `top_full` and `slice_full` |
| scan shift | every chain | 8 slice chains (6,395 registers), 9 top chains (31,494) pass | `make scan-sim` on `top_full` and `slice_full` |
| static IR drop | 1.0% slice, 1.5% top | slice 0.86%; top 2.08% VDD (slice instances only), 6.87% VSS (one spine row) (open) | slice sign-off run `slice_full`; top `top_full` |
| DRC, LVS | clean | slice passes both; top DRC met, LVS 2 shorts (open) | slice sign-off run `slice_full`, top `top_full` |

The timing figures use typical-only SRAM views with a 10% derate, so they are
estimates. `.ci/run` on a clean clone of 1b54901 gave "ci: 10 passed, 0
failed" (top bench step 2,123 s, run beside the top's routing).

The RTL is frozen at cb4741a, the last commit that changed `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

Closed: the specification, the review table, the two models, the reference
model, the RTL of both levels at full size, both benches with their figures,
mutants and coverage, the slice's layout through GDS with every check of its
sign-off run met, hold at FF included (by the ECO stage), the top's pin
access, the Rect Only markers at the slices' M3 pins (pins now at wire
width), the top's east-edge spacing markers at its M6 straps, the scan
ports' budgets in the top's configuration, the register port during its own
reset, and the hang of top bench seed 26.

Open, each with its figure in `signoff/pending`:

- the top's last router markers, 4 M3 short markers (2 shorts) where a top wire runs 0.09 um
  into a slice's spine edge between two of its pins; LVS finds the same
  2 shorts,
- top IR drop: 2.08% on VDD, only at the four slice instances' supply
  points, and 6.87% on VSS in the spine's top row under the north slices,
  whose rail is fed from far off; the new M8 and M9 mesh brought the rest of
  the spine under 1.5%,
- 13 pins over the slew limit at SS in the top (worst
  `u_walker/_10715_/Y`, 346.5 ps against 320), left after the ECO's slew
  repair, which judged them met on its own extraction,
- flat timing misses hold at the host inputs by up to 8.5 ps, at the DRAM
  inputs by 3.0 ps and at the scan inputs by 0.3 ps. Their minimum delay
  counts from the mean clock arrival of all registers, which read flat
  takes in the slices' registers; the top alone meets them. The second
  budget set is not yet written,
- mutant 95 of the top's control draw survives; the top's ports cannot show
  it (the spine sends the same tag on both beats), and the slice bench kills
  it in the slice's own runs,
- the top's row in `runs/signoff.csv`, written by a run with `--record`
  once the top passes.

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
