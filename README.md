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

**The slice is signed off at the current design; the top is not.** One
`make signoff` was started from an empty build folder in a fresh checkout: the
slice's stages ran at 4e4a959 and the rest at 0ef35be, with nothing that the
slice reads changed between the two. The slice on the second budget set
printed SIGNOFF PASS (`build/signoff/slice_full`, 27 checks, recorded in
`runs/signoff.csv`). The top was being rebuilt on it when this landing was
made (routed to no marker in 6 passes, its ECO stage running), so it has no sign-off run at the current design, and
the flat timing with the second budget set and the release views stand open.

The top's last SIGNOFF PASS was on the layout of b863bfb (frozen RTL, slice of
1b54901 on the first budget set; 28 checks): setup +10.2 ps at SS, hold +2.2 ps
at FF, 252 mW, IR drop 1.23% on VDD and 1.13% on VSS, routing, DRC and LVS met.
Its figures stay in the table below, marked with that commit, until the top is
signed off again. Since then the spine changed for review cases T-1, T-2 and
T-4, and the register port's window after a core reset was widened.

Open, each with its figure in `signoff/pending` or below:

- the top: reassembly on the slice of the second set, its sign-off run, flat
  timing with the second set, and the hand-off views from those databases
  (`make handoff` is written and passed its 24 checks on the databases of
  b863bfb),
- first writes run at 1,880 MB/s, one thirtieth of the line rate, through the
  serial table walker (row T-3); an architecture change,
- the top's control mutant 95 survives (the top's ports cannot show it; the
  slice bench kills it).

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +45.4 ps (extracted, SS) | slice sign-off run `slice_full` at 0ef35be |
| core clock, slice, hold | no negative slack at SS and FF | +3.8 ps at FF | slice sign-off run `slice_full` at 0ef35be |
| core clock, top | 1111 ps | setup +10.2 ps at SS, hold +2.2 ps at FF, both modes (b863bfb) | top sign-off run `top_full` at b863bfb |
| flat timing, both levels | no negative slack | met in both modes at both corners on the layouts of b863bfb and 1b54901; not run with the second set | `make flat-timing`, `runs/014_closed_abstract_and_grid.rst` |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload` at 73eac5e (Verilator build outside the sign-off command) |
| first-write rate | none stated | 1,881 MB/s (open) | top bench `+test=writes` at 73eac5e |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency` at 73eac5e |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, slice sign-off run `slice_full` at 0ef35be |
| reads with one pool short | accepted | 64 of 64 reads accepted, `host_req_ready` low 323 cycles | top bench `+test=full` at 73eac5e |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18 (0ef35be); top 30 and 19 (387dfd4) | slice sign-off run `slice_full`; top bench, mutants and coverage through the sign-off command in CI at 387dfd4 |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches (0ef35be); top 99.6% lines, 98.6% branches (387dfd4) | slice sign-off run; CI at 387dfd4 |
| memories | 32 | 32 (8 per slice) | synthesis |
| slice outline | depth 1.4 x width, 53%, at most 20,450 um2 | 120.1 x 170.1 um (1.42), 52%, 20,428 um2 | slice sign-off run at 0ef35be |
| clock slew, skew at the slice's port registers | 60 ps at TT, 55.6 ps | 31.8 ps, 11.4 ps | slice sign-off run `slice_full` at 0ef35be |
| clock at the slices' port registers in the top | balanced | means of the four instances within 4.9 ps at SS and FF (b863bfb) | `make clock-report` on `top_full` |
| SLVT share | at most 25% of cells | slice 13.7%, top 17.3%, top with its slices 14.6% (b863bfb) | `make slvt-share` |
| scan shift | every chain | 8 slice chains (6,395 registers) and 9 top chains (31,494) pass (b863bfb) | `make scan-sim` |
| static IR drop | 1.0% slice, 1.5% top, 2.5% together | slice 0.78% VDD, 0.73% VSS (0ef35be); top 1.23% VDD, 1.13% VSS (b863bfb) | slice and top sign-off runs |
| DRC, LVS | clean | slice passes both (0ef35be); top DRC and LVS met at b863bfb | sign-off runs |
| routing | no marker | slice 0 (5 passes, and 5 after the ECO); top 0 at b863bfb | sign-off runs |

The timing figures use typical-only SRAM views with a 10% derate, so they are
estimates. `.ci/run` on a clean clone of 387dfd4 gave "ci: 10 passed, 0 failed"
(top bench, mutants and coverage 5,335 s beside a flow run); later commits
change only documents, records and pictures.

The RTL was frozen at cb4741a. It changed at 7814cb8 and 9363adc for the
failing bench checks of review rows T-1, T-2 and T-4, which is the reason that
the freeze requires.

Closed: the specification, the review table with cases T-1 to T-5 (T-3 open as
an architecture change), the two models, the reference model, the RTL of both
levels at full size, both benches with their figures, the slice's layout on the
second budget set through GDS with every check of its sign-off run met, the
top's routing, LVS, IR drop and slew on the layout of b863bfb, flat timing on
that layout, the second slice budget set, and the hand-off target with its
checks.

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
| `make signoff` | both levels to GDS, the sign-off command on each with `--record`, and the own checks |
| `make handoff` | the hand-off views in `build/handoff/` and their checks; `make handoff-negative` shows each check failing on a broken copy |
