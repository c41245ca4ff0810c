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

The picture is the top's final DEF of release 1.1.2 (record 030), drawn by
`flow/scripts/placed_image.py` (standard cells grey without fill, slices
blue). The documents are in `doc/`: the plan (`plan.rst`), the interface
specification that the benches are written from (`interface.rst`), the design
review table, the budgets, the models and the integration notes. `runs/` keeps
the table of flow runs and a record of each run that decided something.

## Status

**Release 1.1.2: both levels SIGNOFF PASS and flat timing passes; read flat, 44 slice input pins exceed the slew limit (open).** Release
1.1.2 is release 1.1.1 (record 029) with the top's hold mended against an
early view of the slice (record 030). The slice's Liberty views hold one
table for each clock-to-output arc, written from the longest path, and the
top read that table for hold too: behind the slice outputs it read hold 4.6
to 11.8 ps higher than flat timing, which is how release 1.1.1's top passed
its own sign-off (+4.6 ps) while flat timing missed hold by 0.3 ps at
`u_walker/walk_data_q[91]`. The early view (`kelvin_slice_FF_early.lib`)
holds the slice's shortest paths at FF; it reads 0.2 to 4.7 ps below flat
timing. The top's new hold ECO stage repaired against it (379 hold cells),
routed every net again and mended setup by threshold voltage (23 cells), and
a slew ECO stage took three drivers to SLVT. The top's sign-off and the
hand-off's sessions of the top read the early view at FF. The RTL and the
slice's layout are release 1.1.1's, and so are the slice's sign-off runs
(`slice_full`, 27 checks, and `slice_release`, 29 checks, at 42c10b3). The
top's sign-off with `--record` gave SIGNOFF PASS with 29 checks
(`top_full`, at e5df38a), and `signoff run --release` gave SIGNOFF PASS
with 30 checks and every figure of that run (`top_release112`, at 0622399,
20 of 20 compared). `make handoff` passed its 24 checks (at 0847260). Of
the own checks, flat timing
passed in both modes at SS and FF (worst hold +3.9 ps, at `u_slice2`'s own
registers), scan shift, the SLVT share and the IR sums passed, and the clock
report was written. The new flat electrical check (`make flat-slew`) fails:
read flat, the walker's response bus reaches the west slices' input
buffers with up to 578 ps of slew at SS against the kit's 320 ps, which the
top's sign-off can't see through the slice's view, whose inputs carry no
slew limit (43 pins in release 1.1.1's layout, 44 now).

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +12.8 ps (extracted, SS) | `slice_full`, `slice_release` |
| core clock, slice, hold | no negative slack at SS and FF | +2.8 ps at FF | `slice_full`, `slice_release` |
| core clock, top | 1111 ps | setup +11.4 ps at SS, hold +4.3 ps at FF with the early view, both modes | `top_full` |
| flat timing, both levels | no negative slack | met in both modes at SS and FF: setup +11.4 ps at SS (slices' registers +48.6 ps); hold at FF +3.9 ps (`u_slice2`'s registers), +7.0 ps behind the slice outputs, +9.6 ps at the media outputs, +5.6 ps in shift mode; hold at SS +23.6 ps | `make flat-timing` on `slice_full` and `top_full` |
| flat slew and capacitance | the kit's Liberty limits | **not met**: 44 pins over 320 ps at SS (16 at TT, 10 at FF), the west slices' input buffers of `walk_rsp_data` (up to 578 ps) and one hold cell of `u_slice3` (320.7 ps); capacitance met | `make flat-slew` on `slice_full` and `top_full` |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, `top_full` |
| first-write rate behind a loaded DRAM controller | goal: at least 3,600 MB/s | 3,813 MB/s; 7,542 MB/s with a DRAM that answers at once | top bench `+test=writes`, `top_full` |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency`, `top_full` |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, `slice_full` |
| reads with one pool short | accepted | accepted, `host_req_ready` low 274 cycles | top bench `+test=full`, `top_full` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18, top 30 and 19 | `slice_full`, `top_full` |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches; top 99.67% lines, 98.67% branches | `slice_full`, `top_full` |
| synthesized cells of the top, slices aside | at most 45,000 (row R4-5) | 44,330 without buffers and ties (walker 21,115) | `scripts/unit_cells` on the run's synthesis |
| memories | 32 | 32 (8 per slice) | synthesis |
| slice outline | depth 1.4 x width, 53%, at most 20,450 um2 | 120.1 x 170.1 um (1.42), 52%, 20,428 um2 | `slice_full` |
| channel between the slices of a row | at most 10 um | 9.50 um | top floorplan step and `make slice-check` |
| top outline | grows at the east end only | unchanged, 250.1 x 406.6 um (101,707 um2) | `top_full` |
| clock slew, skew at the port registers | 60 ps at TT, 55.6 ps | slice 31.6 ps, 16.3 ps; top 21.1 ps, 8.2 ps | `slice_full`, `top_full` |
| clock at the slices' port registers in the top | within record 019's spread (5.9 ps) or the cause given | means spread 21.0 ps at SS and 18.2 ps at FF (release 1.1.1: 18.9 and 16.1), the cause in record 025 | `make clock-report` |
| SLVT share | at most 25% of cells | slice 14.4%, top 15.2%, top with its slices 14.6% | `make slvt-share` |
| scan shift | every chain | 8 slice chains (6,395 registers), 9 top chains (33,585) pass | `make scan-sim` |
| static IR drop | 1.0% slice, 1.5% top, 2.5% together | slice 0.86% VDD, 0.79% VSS; top 1.22%, 1.12%; sums 2.08%, 1.91% | `slice_full`, `top_full`, `make ir-sum` |
| DRC, LVS | clean | both met at both levels | `slice_full`, `top_full` |
| routing | no marker | 0 at both levels | `slice_full`, `top_full` |
| power at the workload (TT) | none stated | slice 58.5 mW, top 252 mW | `slice_full`, `top_full` |

The timing, power and IR figures use typical-only SRAM views (with a 10%
derate in timing), so they are estimates. Record 030 sets the top's figures
beside release 1.1.1's, and record 029 release 1.1.1's beside release 1.1's.

| test of the mends | result | source |
|---|---|---|
| a test for each defect in the top bench | each fails on release 1.1's RTL (00f3082) and passes on the mended RTL; each mend undone alone is caught (`make top-bench-negative`, 8 of 8) | record 029 |
| walker unit bench | D8 broken at 5 of 120 seeds of `r4_2` before the mend, at none after; three of those seeds are cases now | `make walker-unit`, record 029 |
| the walker's registered eligibility | every registered bit and count that a grant or a load uses read against the cycle in which it acts; items 1 and 5 were the only harmful ones | record 029, "Kelvin-SCE plan", "Walker as built" |

**Release 1.1.1: both levels SIGNOFF PASS, flat hold 0.3 ps short.**
Release 1.1.1 mended five RTL defects that top simulation showed (record
029): a slice header word could raise the stack top over a block whose
freeing record its progress had not passed (rule D8), so that a recovery
pushed the block twice; a block range ending above `28'hFFF_FFF0` wrapped
the bump word; the bump word ran a chunk ahead; `STATUS.LOG_FULL` read 1 for
a cycle as the port opened; and `LOG_COUNT_c` showed the reopened log's old
count for a cycle at the flip. Both levels were laid out again and passed
their `--record` and `--release` runs, but flat timing missed hold at FF by
0.3 ps at `u_walker/walk_data_q[91]`, which release 1.1.2 mends.

**Release 1.2: set aside.** Release 1.2 answers design review row R3-11
with the copy-lost mark (rule D11 of "Kelvin-SCE interface"), as a patch in
`eco/` on copies of `rtl/` and `tb/` and a functional ECO on the routed top
(records 026 to 028). Its patches carry the mends of release 1.1.1, and CI
runs its bench, mutants and coverage on the patched copies. Its layout run
did not finish (record 028), and the ECO's scripts (`flow/eco_top.mk`,
`make eco-final` and the stages before it) are outside `make signoff` and
CI. They last ran at cd8b388, on release 1.1's routed top.

**Release 1.1: both levels SIGNOFF PASS**, with the sign-off command's
`--release` runs on the layout of release run 4 (record 023), the layout of
7e5a6af with the files of 2282c47. Its figures are in record 023 and beside
release 1.1.1's in record 029. Its RTL has the five defects that release
1.1.1 mends.

Open:

- the four slices' port-register clock means lie 18.9 ps apart at SS (16.1
  at FF, release 1.1.1's run) against record 019's 5.9 ps: the walker's 45
  clock gates share the tree builder's macro tree with the four slice pins
  (record 025). A tree of the slice pins' own, named there, needs the top's
  layout again from its clock tree. The hold that this cost behind the
  slice outputs is now mended by the hold ECO against the early view.
- the top's stages up to the VT ECO still time FF through the view as
  written (the early view enters at the hold ECO), so their hold repair
  sees the slice outputs up to 11.8 ps too high and leaves it to the hold
  ECO (379 cells in this layout). Reading the early view in every top stage
  from the tree on is the next full layout's step.
- flat slew (`make flat-slew`, failing): the walker's response bus
  `walk_rsp_data` is driven by one `INVx3` a bit from the east end of the
  spine to all four slices, and reaches the west slices' input buffers with
  up to 578 ps at SS (44 pins over the kit's 320 ps at SS, 16 at TT, 10 at
  FF; one more is a hold cell of `u_slice3` at 320.7 ps). The slice's views
  give its inputs no slew limit, so neither the top's repair nor its
  sign-off sees it; release 1.1.1's layout has 43 such pins at SS. The mend
  is a limit on the slice pins for the top (in the views or the top's
  constraints), so that the top's repair buffers the bus, which means the
  top's layout again from its repair stages, or a buffer ECO with a reroute.
  Flat timing met setup and hold on these paths.
- the early view takes the slice's clock with no slew and keeps the view's
  transition tables (the longest paths'); it reads hold 0.2 to 4.7 ps below
  flat timing, so the top's hold repair adds some cells it would not need.
- the walker's D8 test in the top bench (`drains_behind_late_answers`)
  reaches the race by timing, so a later change of the bench's timing can
  stop it finding it; the walker unit cases at three seeds stand beside it.
  The LOG_FULL test lands its read on the port's opening after an
  initialise only.
- release 1.2's bench counts the writes after an error response at the port
  and can't tell a mark that replaces another write from one made due by an
  error, so a mark made due followed by up to three writes in its window
  would pass (record 029).
- control survivor 96 is release 1.0.1's 95 under a new
  number (the stage-2 tag register of `u_slice2`'s lookup loaded in every
  cycle), which the top's ports cannot show and the slice bench kills. The
  slice's control mutants 91 and 98 survive as in release 1.0.1 (18 of 20
  caught, limit 14), and neither changes a slice output.
- five walker unit cases fail as listed misses
  (`tests/walker_unit/misses.txt`): their slice model holds valid in the two
  cycles after the walker's one-cycle ready, and the walker ignores its
  registered copy of valid for three cycles from the pulse, which covers one.
  `kelvin_slice` drops valid in the cycle after the pulse, and the plan now
  states the walker's reading. `make walker-unit`: 13 of 18 pass.
- the loaded first-write rate, 3,813 MB/s, lies 8% below the plan's
  prediction for the fallbacks (4,140 MB/s), and the aim of 7,200 MB/s needs
  a slice change, a flush sweep that skips clean sets. After an AXI error
  response release 1.1.2 goes on and only sets `STATUS.AXI_ERROR` (row
  R3-11, which release 1.2 answers).
- the top's spine is crossed by the walker groups' buses between the slice
  columns: the global router needed 0.15 of each layer held back instead of
  0.25 (record 022), the routed top lost about 40 ps of setup against global
  route, and the ECO and the hold ECO route every net again (records 024 and
  030), since routing only the touched nets stopped with DRT-1231 on
  untouched flops in both.
- the bench counts only the freed blocks among those leaked at a core reset.
  The walker model did not
  complete with three blocks and a reset, nor with two resets and its
  liveness properties (the safety part passed).

Release 1.0.1 (record 019) is the layout of 0ab045f with the files of
5bf658f, both levels SIGNOFF PASS in their release runs; record 023 gives
its figures beside release 1.1's.

![Static IR drop of VDD at the top of release 1.1, red at 1.5%; each slice stands as its supply point](doc/images/kelvin_sce_ir_vdd.png)

`.ci/run` on a clean clone of 5bf658f gave "ci: 10 passed, 0
failed in 591 s" beside the two release runs, with the longest step, the top
bench with its mutants and coverage, at 591 s (record 018). With the checks of
record 020, a clean clone of d00455c gave "ci: 13 passed, 0 failed in 506
s", the top bench step again the longest. With the 1.1 walker, its unit
bench and the scoreboard replays of its orders, a clean clone of 7ec5d63 with
an empty HOME gave "ci: 14 passed, 0 failed in 540 s" beside a layout run,
a clean clone of b518f35 "ci: 14 passed, 0 failed in 715 s" beside
release run 4, and a clean clone of c9a1504, the release commit's
documents, "ci: 14 passed, 0 failed in 393 s". With release 1.2's patched
copies, bench and mutants added, a clean clone of 97ba54b with an empty HOME
gave "ci: 16 passed, 0 failed in 788 s" beside release 1.2's layout run and
the ECO's route, the release 1.2 bench step the longest, and a clean clone of
94ff8b0 "ci: 16 passed, 0 failed in 499 s" beside release 1.2's run. With
coverage added to release 1.2's bench step and the channel check, a clean
clone of 88a0914 with an empty HOME gave "ci: 16 passed, 0 failed in 1497
s", run at low priority beside release 1.1.1's detailed route and the
slice's `--release` run, the release 1.2 bench step the longest, and a clean
clone of d469b37, release 1.1.1's files, "ci: 16 passed, 0 failed in 819
s". With release 1.1.2's flow files, a clean clone of 0847260 with an empty
HOME gave "ci: 16 passed, 0 failed in 1403 s", at low priority beside the
top's `--release` run and the hand-off, release 1.2's bench step the
longest, and a clean clone of d97c7a6, release 1.1.2's documents, "ci: 16
passed, 0 failed in 878 s" on an otherwise idle machine.

The RTL was frozen at cb4741a. It changed at 7814cb8 and 9363adc for the
failing bench checks of review rows T-1, T-2 and T-4, which is the reason that
the freeze requires. For release 1.1 the freeze was lifted for the spine's
table walker and what connects it (its port stage, the sequencer's commit
steps, the top's wiring and the clock-gated store); the slice's RTL did not
change. Release 1.1.1 changed the walker, the router and the slice's epoch
log to mend five defects that top simulation showed (record 029). Release
1.1.2 changed no RTL.

Closed: the specification, the review table with cases T-1 to T-5 (T-3
closed by the 1.1 walker's measured rates), the two models, the reference
model, the RTL of both levels at full size with the 1.1 walker, both benches
with their figures, the layout of both levels of releases 1.0.1, 1.1,
1.1.1 and 1.1.2 through GDS with every check of their sign-off runs met, flat timing
with the second budget set (releases 1.0.1, 1.1 and 1.1.2), the slice's early
view and the top's hold ECO against it (record 030), the DRAM port's rules with a bench check and a negative test for
each (review rows R3-1 to R3-12, R3-11 documented as the 1.0 outcome), the
Murphi message model with the router of T-4 (with and without resets), the
hand-off views of releases 1.0.1, 1.1 and 1.1.1 with their checks, the 1.1
walker's cell count (row R4-5), its unit bench for rows R4-1, R4-2, R4-11
and R4-13, and the top's floorplan with a region for each walker group (row
R4-6).

## Running

The project needs the sign-off command `signoff` (version 1.6), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13 and Python 3.11, with the ASAP7 platform as installed.
Only a `signoff run` that prints SIGNOFF PASS is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, side by side: pin check, model self-test, four-state check, benches, mutants and coverage of both levels, slice flow to placement with the floorplan check, early sign-off of both levels, the DRAM rule checker on its own traffic, the class-method check, the scoreboard's reorders, the walker unit bench, and release 1.2's bench, mutants and coverage on the patched copies |
| `make bench` | both benches through the sign-off command |
| `make mutants` | mutants of both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan flops, power grid and placement |
| `make model` | the Murphi models, the message model, the walker model with several DRAM transactions in flight and the pipeline model (needs the Debian package rumur; outside CI, several runs need `MODEL_TIME_LIMIT` above 300 s) |
| `make checks` | the project's own checks that need no layout |
| `make signoff` | both levels to GDS (the top with its hold ECO against the slice's early view and its slew ECO), the sign-off command on both with `--record`, the run identity and the own checks |
| `make eco-rtl`, `make eco-tb`, `make eco-synth-count` | release 1.2's patched copies of `rtl/` and `tb/` in `build/eco/`, and the patched RTL's synthesis counted by unit against 45,000 cells |
| `make eco-patch`, `make eco-change`, `make eco-route`, `make eco-vt`, `make eco-final`, `make eco-image` | release 1.2's ECO stages on the routed top (`build/eco_top/`), and a picture of the area that it changed (outside `make signoff` and CI; last run at cd8b388 on release 1.1's top) |
| `make eco-except-check` | the frozen check's committed exceptions (`signoff/kelvin_sce_eco.frozen.toml`) against those that the ECO wrote, and a stale list that must differ |
| `make dram-rules-eco-negative` | each part of rule D11 seen to fail on a patched copy of release 1.2's RTL (outside CI, 6 patches) |
| `make top-bench-negative` | the top bench's slot-7, drain-order and push-during-flush checks, and its tests of release 1.1.1's five mends, seen to fail on patched copies (outside CI, 8 copies) |
| `make flat-timing`, `make flat-slew`, `make budget-columns` | flat timing, and flat slew and capacitance, of both levels' sign-off outputs, and the budgets' column of flat slack written from flat timing |
| `make dram-rules-traffic` | the DRAM rule checker alone, driven by a behavioural walker with up to 16 reads and 16 writes in flight and a controller that reorders its answers. The legal runs must report nothing, and each illegal variant must report its rule part first (in CI, about one minute with 2 jobs) |
| `make dram-rules-negative` | each DRAM port rule check of the top bench seen to fail on a patched copy of the RTL or the DRAM model (outside CI, about 20 minutes with 3 jobs; 47 of 47, `tests/cases/dram_rules/misses.txt` lists none) |
| `make walker-unit` | the table walker's unit bench: directed cases for review rows R4-1, R4-2 and R4-13, D1 at every slot of the entry-write table, and mixed traffic, with the listed misses of `tests/walker_unit/misses.txt` (in CI and in `make checks`, about 2 minutes) |
| `make walker-unit-negative` | each of the unit bench's checks seen to fail on a patched walker (outside CI) |
| `make top-image` | the top's placed picture and its congestion map after global placement (RUDY, from `flow/scripts/congestion_map.tcl`) |
| `make handoff` | the hand-off views in `build/handoff/` and their checks (release 1.1.2 by default; `RELEASE=1.2` would hand off the ECO'd top); `make handoff-negative` shows each check failing on a broken copy |
| `make run-identity` | the checksum of every stage's inputs and outputs of both levels, with the CPU model and the OpenROAD thread count, in `build/run_identity.txt` (`make signoff` writes it after the flow) |
| `make bench-methods` | the check that no class method of the top bench writes a pin of the design or a peer's input, and its two failing copies |
| `make scoreboard-orders` | the top bench's scoreboard fed the DRAM port's writes in other orders that the rules allow, and in broken ones (in CI, about three minutes with 3 jobs) |

## Rebuilding on another machine

The flow repeats exactly on one machine at a fixed thread count, but a
rebuild on another CPU model may route the top differently (record 019 found
one detailed-route pass more). `make signoff` therefore writes
`build/run_identity.txt`: the checksum of each stage's input stamp and
output database of both levels, with the CPU model, the core count and the
OpenROAD thread count. `make handoff` checks the databases and views that it
hands over against it and quotes it in its manifest. To find where two builds
part, compare their files:

    python3 scripts/run_identity compare A/run_identity.txt B/run_identity.txt

It names, for each level, the first stage whose output differs on equal
inputs (the stage itself parted) or whose inputs differ (a file, a setting or
an earlier output changed).

