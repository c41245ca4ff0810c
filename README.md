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

The picture is the top's final DEF of release 1.1.1 (record 029), drawn by
`flow/scripts/placed_image.py` (standard cells grey without fill, slices
blue). The documents are in `doc/`: the plan (`plan.rst`), the interface
specification that the benches are written from (`interface.rst`), the design
review table, the budgets, the models and the integration notes. `runs/` keeps
the table of flow runs and a record of each run that decided something.

## Status

**Release 1.1.1: both levels SIGNOFF PASS, but flat hold misses by 0.3 ps, so it is not signed off.** Release 1.1.1 is release 1.1
with five RTL defects mended (record 029): a slice header word could raise
the stack top over a block whose freeing record its progress had not passed
(rule D8), so that a recovery pushed the block twice; a block range ending
above `28'hFFF_FFF0` wrapped the bump word; the bump word ran a chunk ahead;
`STATUS.LOG_FULL` read 1 for a cycle as the port opened; and `LOG_COUNT_c`
showed the reopened log's old count for a cycle at the flip. The epoch log
is in the slice and the rest in the spine, so both levels were laid out
again by one `make signoff` from an empty build folder, started at 2bca140
and moved forward to 57441c1 before the top's stages began; the slice's
stages read the same inputs at both (record 029). Its sign-off runs with
`--record` gave SIGNOFF PASS with 27 checks for the slice (`slice_full`)
and 28 for the top (`top_full`, at 7770a22). Of the own checks, scan shift,
the SLVT share and the IR sums passed, the clock report was written, and
flat timing failed: hold at FF is -0.3 ps at one spine register,
`u_walker/walk_data_q[91]`, which captures `u_slice1`'s walker output, in
both modes (`signoff/pending`).
`signoff run --release` gave SIGNOFF PASS for the slice (`slice_release`,
29 checks, at 42c10b3) and for the top (`top_release`, 30 checks, at
c3a3330), each with every figure of its `--record` run. `make handoff` in
the run's folder passed its 24 checks (at f36c100). The top's own sign-off, which reads the slices
through their Liberty view, finds no hold miss (worst +4.6 ps), since that
view gives a longer clock-to-output than flat timing, and the slices' clock pins hang on the tree builder's
macro tree with the walker's clock gates (record 025, which named a tree of
the slice pins' own as the fix for the next full layout; this layout kept
release 1.1's flow).

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +12.8 ps (extracted, SS) | `slice_full`, `slice_release` |
| core clock, slice, hold | no negative slack at SS and FF | +2.8 ps at FF | `slice_full`, `slice_release` |
| core clock, top | 1111 ps | setup +7.1 ps at SS, hold +4.6 ps at FF, both modes | `top_full` |
| flat timing, both levels | no negative slack | setup met in both modes at SS and FF (design +7.1 ps at SS, slices' registers +48.6 ps); hold at FF -0.3 ps (`u_slice1`'s walker outputs), +4.3 ps at the slices' registers, +0.6 ps at the media outputs; hold at SS +23.6 ps | `make flat-timing` on `slice_full` and `top_full` |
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
| clock slew, skew at the port registers | 60 ps at TT, 55.6 ps | slice 31.6 ps, 16.3 ps; top 21.6 ps, 8.3 ps | `slice_full`, `top_full` |
| clock at the slices' port registers in the top | within record 019's spread (5.9 ps) or the cause given | means spread 18.9 ps at SS and 16.1 ps at FF (release 1.1: 18.5 and 15.0), the cause in record 025 | `make clock-report` |
| SLVT share | at most 25% of cells | slice 14.4%, top 15.2%, top with its slices 14.7% | `make slvt-share` |
| scan shift | every chain | 8 slice chains (6,395 registers), 9 top chains (33,585) pass | `make scan-sim` |
| static IR drop | 1.0% slice, 1.5% top, 2.5% together | slice 0.86% VDD, 0.79% VSS; top 1.22%, 1.12%; sums 2.08%, 1.91% | `slice_full`, `top_full`, `make ir-sum` |
| DRC, LVS | clean | both met at both levels | `slice_full`, `top_full` |
| routing | no marker | 0 at both levels | `slice_full`, `top_full` |
| power at the workload (TT) | none stated | slice 58.5 mW, top 252.0 mW | `slice_full`, `top_full` |

The timing, power and IR figures use typical-only SRAM views (with a 10%
derate in timing), so they are estimates. Record 029 sets the top's figures
beside release 1.1's.

| test of the mends | result | source |
|---|---|---|
| a test for each defect in the top bench | each fails on release 1.1's RTL (00f3082) and passes on the mended RTL; each mend undone alone is caught (`make top-bench-negative`, 8 of 8) | record 029 |
| walker unit bench | D8 broken at 5 of 120 seeds of `r4_2` before the mend, at none after; three of those seeds are cases now | `make walker-unit`, record 029 |
| the walker's registered eligibility | every registered bit and count that a grant or a load uses read against the cycle in which it acts; items 1 and 5 were the only harmful ones | record 029, "Kelvin-SCE plan", "Walker as built" |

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

- flat hold at FF misses by 0.3 ps at `u_walker/walk_data_q[91]`, which
  captures `u_slice1`'s walker output `walk_req_data[27]`
  (`signoff/pending`, row `flat_timing`). The
  four slices' port-register clock means lie 18.9 ps apart at SS (16.1 at
  FF) against record 019's 5.9 ps. Record 025 traced both to one cause: the
  walker's 45 clock gates share the tree builder's macro tree with the four
  slice pins, and the slice's Liberty view reads the clock-to-output about
  10 ps longer than flat timing, so the top's own hold repair and sign-off
  see margin that flat timing does not. The fix named there, a tree of the
  slice pins' own from the macro root, needs the top's layout again from its
  clock tree; a hold ECO on the routed top at that register would be the
  smaller step.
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
  response release 1.1.1 goes on and only sets `STATUS.AXI_ERROR` (row
  R3-11, which release 1.2 answers).
- the top's spine is crossed by the walker groups' buses between the slice
  columns: the global router needed 0.15 of each layer held back instead of
  0.25 (record 022), the routed top lost about 40 ps of setup against global
  route, and the ECO routes every net again (record 024).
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
s".

The RTL was frozen at cb4741a. It changed at 7814cb8 and 9363adc for the
failing bench checks of review rows T-1, T-2 and T-4, which is the reason that
the freeze requires. For release 1.1 the freeze was lifted for the spine's
table walker and what connects it (its port stage, the sequencer's commit
steps, the top's wiring and the clock-gated store); the slice's RTL did not
change. Release 1.1.1 changed the walker, the router and the slice's epoch
log to mend five defects that top simulation showed (record 029).

Closed: the specification, the review table with cases T-1 to T-5 (T-3
closed by the 1.1 walker's measured rates), the two models, the reference
model, the RTL of both levels at full size with the 1.1 walker, both benches
with their figures, the layout of both levels of releases 1.0.1, 1.1 and
1.1.1 through GDS with every check of their sign-off runs met, flat timing
with the second budget set (releases 1.0.1 and 1.1), the DRAM port's rules with a bench check and a negative test for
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
| `make signoff` | both levels to GDS, the sign-off command on both with `--record`, the run identity and the own checks |
| `make eco-rtl`, `make eco-tb`, `make eco-synth-count` | release 1.2's patched copies of `rtl/` and `tb/` in `build/eco/`, and the patched RTL's synthesis counted by unit against 45,000 cells |
| `make eco-patch`, `make eco-change`, `make eco-route`, `make eco-vt`, `make eco-final`, `make eco-image` | release 1.2's ECO stages on the routed top (`build/eco_top/`), and a picture of the area that it changed (outside `make signoff` and CI; last run at cd8b388 on release 1.1's top) |
| `make eco-except-check` | the frozen check's committed exceptions (`signoff/kelvin_sce_eco.frozen.toml`) against those that the ECO wrote, and a stale list that must differ |
| `make dram-rules-eco-negative` | each part of rule D11 seen to fail on a patched copy of release 1.2's RTL (outside CI, 6 patches) |
| `make top-bench-negative` | the top bench's slot-7, drain-order and push-during-flush checks, and its tests of release 1.1.1's five mends, seen to fail on patched copies (outside CI, 8 copies) |
| `make flat-timing`, `make budget-columns` | flat timing of both levels' sign-off outputs, and the budgets' column of flat slack written from it |
| `make dram-rules-traffic` | the DRAM rule checker alone, driven by a behavioural walker with up to 16 reads and 16 writes in flight and a controller that reorders its answers. The legal runs must report nothing, and each illegal variant must report its rule part first (in CI, about one minute with 2 jobs) |
| `make dram-rules-negative` | each DRAM port rule check of the top bench seen to fail on a patched copy of the RTL or the DRAM model (outside CI, about 20 minutes with 3 jobs; 47 of 47, `tests/cases/dram_rules/misses.txt` lists none) |
| `make walker-unit` | the table walker's unit bench: directed cases for review rows R4-1, R4-2 and R4-13, D1 at every slot of the entry-write table, and mixed traffic, with the listed misses of `tests/walker_unit/misses.txt` (in CI and in `make checks`, about 2 minutes) |
| `make walker-unit-negative` | each of the unit bench's checks seen to fail on a patched walker (outside CI) |
| `make top-image` | the top's placed picture and its congestion map after global placement (RUDY, from `flow/scripts/congestion_map.tcl`) |
| `make handoff` | the hand-off views in `build/handoff/` and their checks (release 1.1.1 by default; `RELEASE=1.2` would hand off the ECO'd top); `make handoff-negative` shows each check failing on a broken copy |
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

