# Kelvin-SCE

Kelvin-SCE is the shadow-paging commit engine of a CXL hybrid DRAM and
persistent-memory expander, in ASAP7 at 900 MHz. It sits between the CXL.mem
transaction layer and four media channel controllers, translates every host
line address to a media block through a remap table, and never overwrites
persistent media in place: the first write to a line in an epoch takes a fresh
block, and a commit flips one global epoch. The design is four mirrored
instances of one hardened slice (`kelvin_slice`, 8 SRAMs each) around a spine
(`kelvin_sce`), 32 SRAMs in all.

![Top after its ECO routing run: four slices (blue) around the spine, the channel between the slices of each row empty](doc/images/kelvin_sce_routed.png)

The picture is the top's final DEF of b863bfb, drawn by
`flow/scripts/placed_image.py` (standard cells grey without fill, slices
blue). The documents are in `doc/`: the plan (`plan.rst`), the interface
specification that the benches are written from (`interface.rst`), the design
review table, the budgets, the models and the integration notes. `runs/` keeps
the table of flow runs and a record of each run that decided something.

## Status

**Neither level is signed off at the current commit.** The layouts below are
of the RTL frozen at cb4741a. Since then two review cases failed on that RTL
and were fixed in the spine (rows T-1 and T-2 of the design review), and the
slice's constraints hold the second budget set, so both levels must be built
again before a sign-off run at the current commit can pass.

On the layouts of the frozen RTL, the slice of 1b54901 has SIGNOFF PASS at the
first budget set (`build/signoff/slice_full`, recorded in
`runs/signoff.csv`), and the top, assembled on it with the flow of b863bfb,
printed SIGNOFF PASS (`build/signoff/top_full`, run at b863bfb, 28 checks, recorded in `runs/signoff.csv`): setup +10.2 ps at SS, hold +2.2 ps at FF, 252 mW, static IR drop 1.23% on VDD and 1.13% on VSS, routing, DRC and LVS met, mutants 30 of 30 and 19 of 20. Flat timing of both levels passes in both modes at both corners.
The static IR drop of the top is drawn in `doc/images/kelvin_sce_ir_vdd.png`.

Open, each with its figure in `signoff/pending`:

- reads wait on write resources: with one channel's pool at one block the
  host port accepts no read (review row T-4), so run `test=full` of the top
  bench fails and the top's mutants cannot be judged; letting reads pass is an
  architecture change,
- first writes run at 1,880 MB/s, one thirtieth of the line rate, through the
  serial table walker (row T-3); an architecture change,
- the top's control mutant 95 survives (the top's ports cannot show it; the
  slice bench kills it),
- the register port's settle window after a core reset (row T-1) assumes a
  faster request crossing than the SDC bounds,
- both levels to be rebuilt at the current commit, the slice against the
  second budget set (a trial rebuild of it routed clean, met 26 checks of its sign-off run with setup +32.4 ps and hold +6.2 ps, and missed the slice's IR share, 1.22% on VDD and 1.08% on VSS against 1.0%), the top
  reassembled on it, and one `make signoff` from a clean checkout.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +37.0 ps (extracted, SS) | slice sign-off run `slice_full`, flow of 1b54901 |
| core clock, slice, hold | no negative slack at SS and FF | +6.6 ps at FF | slice sign-off run `slice_full` |
| core clock, top | 1111 ps | setup +10.2 ps at SS, hold +2.2 ps at FF, both modes | top sign-off run `top_full`, flow of b863bfb |
| flat timing, both levels | no negative slack | met in both modes at both corners: setup +10.2 ps (SS), hold +2.2 ps (FF, host inputs), slices' registers +6.7 ps (FF) | `make flat-timing` on `top_full` and `slice_full`, `runs/014_closed_abstract_and_grid.rst` |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, sign-off bench run at 7814cb8 |
| first-write rate | none stated | 1,880 MB/s (open) | top bench `+test=writes` at 7814cb8 |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency` at 7814cb8 |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, slice sign-off run `slice_full` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18; top 30 and 19 at b863bfb, not judged since 7814cb8 (run `test=full` fails) | slice sign-off run `slice_full`; top sign-off run `top_full` |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches; top 99.6% lines, 98.6% branches at b863bfb, not judged since 7814cb8 | slice and top sign-off runs |
| memories | 32 | 32 (8 per slice) | synthesis |
| slice outline | depth 1.4 x width, 53%, at most 20,450 um2 | 120.1 x 170.1 um (1.42), 52.6%, 20,428 um2 | slice sign-off run |
| clock slew, skew at the slice's port registers | 60 ps at TT, 30 ps | 24.7 ps, 12.2 ps | slice sign-off run `slice_full` |
| clock at the slices' port registers in the top | balanced | means of the four instances within 4.9 ps at SS and FF | `make clock-report` on `top_full` |
| SLVT share | at most 25% of cells | slice 13.7%, top 17.3%, top with its slices 14.6% | `make slvt-share` on `top_full` and `slice_full` |
| scan shift | every chain | 8 slice chains (6,395 registers) and 9 top chains (31,494) pass | `make scan-sim` on `top_full` and `slice_full` |
| static IR drop | 1.0% slice, 1.5% top, 2.5% together | slice 0.86% VDD, 0.68% VSS; top 1.23% VDD, 1.13% VSS; sums 2.10% and 1.80% | slice and top sign-off runs, `make ir-sum` |
| DRC, LVS | clean | slice passes both; top DRC met (258 rules of the deck), LVS met | slice sign-off run `slice_full`, top `top_full` |
| routing | no marker | slice 0, top 0 (8 passes, and 9 after the ECO) | both sign-off runs |

The timing figures use typical-only SRAM views with a 10% derate, so they are
estimates. `.ci/run` on a clean clone of 59c7e72 gave "ci: 10 passed, 0 failed" (top bench step 4,089 s; the larger bench takes about 35 minutes to compile). Later commits change only documents, records and pending rows.

The RTL was frozen at cb4741a. It changed at 7814cb8 for the failing bench
checks of review rows T-1 and T-2, which is the reason that the freeze
requires.

Closed: the specification, the review table, the two models, the reference
model, the RTL of both levels at full size, both benches with their figures,
the slice's layout through GDS with every check of its sign-off run met, the
top's routing and LVS (the slice abstract now closes every routing layer, so
the top reaches the slices' pins only from outside), the top's IR drop (M7
pairs every 2.7 um over the slices, and a grid halo that reaches the spine's
edge row), slew at the top (the ECO repairs with a 15% margin), flat timing
(the top's budgets count from the spine's registers in both runs), the second
slice budget set, and review cases T-1, T-2 and T-5.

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
