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

The picture is the routed slice of `make slice-image` (standard cells grey
without fill, memories blue). The documents are in `doc/`: the plan
(`plan.rst`), the interface specification that the benches are written from
(`interface.rst`), the design review table, the budgets, the models and the
integration notes. `runs/` keeps the table of flow runs and a record of each
run that decided something.

## Status

The design is **not signed off**. The slice is routed and its full sign-off
run ends SIGNOFF OPEN, with five items open. The top is placed, its clock tree
is built and it is globally routed, but detailed routing stops at pin access on
two slice pins, so the top has no GDS and its sign-off run ends SIGNOFF FAIL.
Every open item stands in `signoff/pending` with its figure.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +21.7 ps func, +22.5 ps shift (extracted) | slice sign-off run at 1240ba5 |
| core clock, slice, hold | no negative slack at SS and FF | +16.8 ps at SS, -12.3 ps at FF on 5 endpoints (open) | slice sign-off run at 1240ba5 |
| core clock, top | 1111 ps | +2.1 ps setup after repair, -25.5 ps at global route (open) | `make top-route` at 1240ba5 |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, sign-off bench run at 298cc21 |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency` at 298cc21 |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, slice sign-off run at 1240ba5 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18, top 30 and 19 | `.ci/run` on a clean clone at 09d5624 |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches; top 99.6% lines, 98.6% branches | `signoff run --only coverage` at 605a256 |
| memories | 32 | 32 (8 per slice) | synthesis |
| cells | about 99,000 | 145,743 synthesized (slice 26,651, spine 39,135) | sign-off and flow runs at 1240ba5 |
| SLVT share | at most 25% | slice 13.5%, spine 18.8% | `scripts/slvt_share` at 1240ba5 |
| slice outline | depth 1.4 x width, 53% | 119.2 x 169.0 um (1.42), 53.8% with fill-free cells and memories | slice sign-off run at 1240ba5 |
| static IR drop | 1.0% slice, 1.5% top | slice VSS 19.2% (open, not yet traced); top not run | slice sign-off run at 1240ba5 |
| DRC, LVS | clean | slice clean; slice router check has 3 M4 markers (open); top not run | slice sign-off run at 1240ba5 |

The timing figures use typical-only SRAM views with a 10% derate, so they are
estimates. The routed slice was built from the RTL of 1240ba5. Commit 09d5624
also gates `media_req_valid` with the slice's `rst_n` (a media beat leaked after
a core reset shorter than a period), so the slice must be rebuilt before its
next sign-off run.

Closed: the specification, the review table, the two models, the reference
model, the RTL of both levels at full size, both benches with their figures,
mutants and coverage of the slice, the slice's layout through GDS with its
sign-off run, and the scan shift simulation of both levels.

Open, each with its figure in `signoff/pending`:

- top detailed routing (no access point for `cmt_done` of `u_slice0` and
  `u_slice2`), so the top has no GDS, no extracted timing, IR drop, DRC or LVS,
- slice hold at FF (-12.3 ps on five log-memory data pins), scan-enable slew,
  three M4 router markers, and a VSS drop of 19.2% that is not yet traced,
- the flat timing across both levels with extracted parasitics, the rebudget
  and the second slice budget set, and the RTL freeze,
- a top bench seed outside the listed runs that hangs after a recovery, and a
  register write taken by the core while the register port is in reset.

## Running

The project needs the sign-off command `signoff` (version 1.6), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13 and Python 3.11, with the ASAP7 platform as installed.
Only a `signoff run` that prints SIGNOFF PASS is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks: pin check, model self-test, four-state check, benches and mutants of both levels, slice flow to placement with the floorplan check, early sign-off of both levels |
| `make bench` | both benches through the sign-off command |
| `make mutants` | mutants of both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan flops, power grid and placement |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make checks` | the project's own checks that need no layout |
