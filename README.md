# Kelvin-SCE

Kelvin-SCE is the shadow-paging commit engine of a CXL hybrid DRAM and
persistent-memory expander, in ASAP7 at 900 MHz. It sits between the CXL.mem
transaction layer and four media channel controllers, translates every host
line address to a media block through a remap table, and never overwrites
persistent media in place: the first write to a line in an epoch takes a fresh
block, and a commit flips one global epoch. The design is four mirrored
instances of one hardened slice (`kelvin_slice`, 8 SRAMs each) around a spine
(`kelvin_sce`), 32 SRAMs in all.

![Placed slice: lookup memories in two columns from the spine edge (bottom), logs turned in the outer corners, FIFO beside the east column](doc/images/kelvin_slice_placed.png)

The picture is the placed slice of `make slice-image` (cells grey, memories
blue). The documents are in `doc/`: the plan (`plan.rst`), the interface
specification that the benches are written from (`interface.rst`), the design
review table, the budgets, the models and the integration notes.

## Status

The design is **not signed off**. Both levels are placed at full size, the
benches pass, and the models pass. Clock trees, routing, GDS and the full
sign-off run are open.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS | slice WNS +16.1 ps, top WNS +0.1 ps, placed, ideal clocks (estimate) | `make slice-place`, `make top-place` at 94fa6bc |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, sign-off bench run at 298cc21 |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency` at 298cc21 |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits` at 3840c2d |
| memories | 32 | 32 (8 per slice) | synthesis at 94fa6bc |
| cells | about 99,000 | 145,727 (slice 26,671, spine 39,043) | synthesis at 94fa6bc, see `runs/001_trial_synthesis.rst` |
| SLVT share | at most 25% | slice 18.3%, spine 23.4% of synthesized cells | synthesis at 94fa6bc |
| slice outline | depth 1.4 x width, 53% | 118.4 x 165.8 um, 50.0% placed | `make slice-place` at 94fa6bc |
| setup, hold, both modes and corners, extracted | no negative slack | not yet run | |
| static IR drop | 1.0% slice, 1.5% top | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

The timing figures use typical-only SRAM views with a 10% derate, so they are
estimates. Open items stand in `signoff/pending`.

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
