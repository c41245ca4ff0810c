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

The picture is the top's final DEF of release 1.0.1 (record 019), drawn by
`flow/scripts/placed_image.py` (standard cells grey without fill, slices
blue). The documents are in `doc/`: the plan (`plan.rst`), the interface
specification that the benches are written from (`interface.rst`), the design
review table, the budgets, the models and the integration notes. `runs/` keeps
the table of flow runs and a record of each run that decided something.

## Status

**Release 1.1 is not signed off yet.** Its table walker keeps up to 16
writes and 16 reads in flight on the DRAM port ("Kelvin-SCE plan", section
"Table walker with several transactions in flight", subsection "Walker as
built"). The slice is release 1.0.1's: its final database in the 1.1 build
has the checksum of record 019's (record 023). Four release runs (one
`make signoff` each from an empty build folder) were started at ec7d939,
6d61b17, a05c47e and dd0a77a. The first two were stopped for faults that
they showed, the third was cut short after its detailed route, and the fourth had
not finished when this revision was written (records 023 and 024). What
stands at this revision:

- RTL: the walker with free buffers of three blocks and record buffers of
  one record, the plan's two fallbacks, at 43,999 synthesized cells against
  the limit of 45,000 (row R4-5 closed, record 021).
- Locked top bench on the 1.1 RTL (`signoff run signoff/kelvin_sce.toml
  --only lock,design,bench,goals`, run `goals_1` at 2a7d61b, whose RTL
  a05c47e keeps): 16 of 16 items, `first_write_loaded_mbps` 3,813 against
  the goal of 3,600,
  `first_write_mbps` 7,542, host line rate 57,606 MB/s, hit latency 8
  cycles, read wait 277 cycles. The goal's pending row and
  `first_write_rate` (review row T-3) are removed, and `signoff/pending` is
  empty.
- Mutants 29 of 30 and 19 of 20 (run `mut_1`; bars 26 and 14; release 1.0.1
  had 30 and 19).
- Walker unit bench (`make walker-unit`): 10 of 15 cases pass, and 5 are
  listed misses. `make walker-unit-negative`: 24 of 24 patched walkers caught
  in its last full run. The 25th, `marks_kept_at_commit` (review row R4-11),
  was run on its own and is caught by case `r4_11`.
- DRAM rule negatives (`make dram-rules-negative`): 46 of 47 fail with their
  rule, with `drain_wait_removed` the listed miss.
- Layout: the top's floorplan gives each walker slice group a placement
  region (row R4-6). The top is placed at a density of 0.62, and its global
  route holds back 0.15 of each layer (record 022). On the third release
  run's global-route database the sign-off command's crossings, structure,
  equivalence and size checks pass (run `top_gr_checks`), and a scan shift
  through all 9 top chains (33,581 registers) passes (record 023).

Open:

- the release of 1.1. A fourth release run started at dd0a77a on an empty
  build folder. Its slice gave SIGNOFF PASS with 27 checks and every figure
  of release 1.0.1, and its top routed in detail exactly as the third run's
  (40,243 violations after the first pass, 1 after the last, an M3 spacing
  marker at the die's west edge). The top's ECO stage, run beforehand on the
  third run's routed database, had shown two faults (record 024): the routed
  top read -34.9 ps of setup on the stage's extraction, and the partial
  reroute stopped with DRT-1231 on untouched flops. The ECO now repairs
  setup at the top (+12.8 ps after 88 resizes) and routes every signal net
  again in a child session, which also reroutes the nets around markers
  left. The fourth run was stopped as its old ECO began and resumed at
  7e5a6af from the same folder; the content stamps kept every earlier
  stage, and the slice's ECO, run again for its changed script, gave the
  same database. The top's ECO, sign-off, own checks, `make handoff` and
  the `--release` runs had not finished when this revision was written, so
  the top's figures in the table below are release 1.0.1's.
- survivor 24 of the mutant draw over all modules inverts a slice bit of
  the entry-write table's slot 7, which no top bench run reaches. The walker
  unit bench's case `d1_slots` catches it, but the sign-off command's mutant
  check runs only the locked top bench, so the top stays at 29 of 30 against
  release 1.0.1's 30. Control survivor 96 is release 1.0.1's 95 under a new
  number (the stage-2 tag register of `u_slice2`'s lookup loaded in every
  cycle), which the top's ports cannot show and the slice bench kills. The
  slice's control mutants 91 and 98 survive as in release 1.0.1 (18 of 20
  caught, limit 14), and neither changes a slice output.
- five walker unit cases fail as listed misses
  (`tests/walker_unit/misses.txt`): their slice model holds valid in the two
  cycles after the walker's one-cycle ready, and the walker ignores its
  registered copy of valid for three cycles from the pulse, which covers one.
  `kelvin_slice` drops valid in the cycle after the pulse, and the plan now
  states the walker's reading.
- `drain_wait_removed` (commit step 1's wait removed) fails with D6 only when
  the commit's slice header word leaves before the last write-through of a
  running drain has its response. The commit run reaches that order at seed
  3, not at seed 1, which the case runs, so it stays a listed miss of `make
  dram-rules-negative` (`tests/cases/dram_rules/misses.txt`).
- the loaded first-write rate, 3,813 MB/s, lies 8% below the plan's
  prediction for the fallbacks (4,140 MB/s), and the aim of 7,200 MB/s needs
  a slice change, a flush sweep that skips clean sets. After an AXI error
  response the engine goes on and only sets `STATUS.AXI_ERROR` (row R3-11).
- the top's spine is crossed by the walker groups' buses between the slice
  columns, where the global router needed 0.15 of each layer held back
  instead of 0.25 (record 022).
- the bench counts only the freed blocks among those leaked at a core reset,
  and no run of the top bench pushes during a flush (row R4-11). The walker
  unit bench's case `r4_11` does, after the drain's finish and after
  `cmt_flush`, but never after the slice's commit word, where the walker
  sets a mark of count zero ("Walker as built"). The walker model did not
  complete with three blocks and a reset, nor with two resets and its
  liveness properties (the safety part passed).

Release 1.0.1 (record 019) is the layout of 0ab045f with the files of
5bf658f, both levels SIGNOFF PASS in their release runs. Its commit holds
every file that builds it (not rebuilt in this revision). Its figures:

| target | limit | measured | source |
|---|---|---|---|
| core clock, slice, setup | 1111 ps at SS, both modes | +45.4 ps (extracted, SS) | `slice_release`, 019 |
| core clock, slice, hold | no negative slack at SS and FF | +3.8 ps at FF | `slice_release`, 019 |
| core clock, top | 1111 ps | setup +9.0 ps at SS, hold +3.8 ps at FF, both modes | `top_release`, 019 |
| flat timing, both levels | no negative slack | met in both modes at SS and FF: design +9.0 / +3.8 ps, slice boundaries +78.9 / +22.1 ps, slices' registers +100.6 / +5.2 ps | `make flat-timing` on `slice_full` and `top_full`, 019 |
| host line rate | at least 57,000 MB/s | 57,606 MB/s | top bench `+test=workload`, `top_release`, 019 |
| first-write rate behind a loaded DRAM controller | goal: at least 3,600 MB/s | 228 MB/s (open, pending); 1,881 MB/s with a DRAM that answers at once | top bench `+test=writes`, `top_release`, 019 |
| host to media latency on a hit | at most 8 cycles | 8 | top bench `+test=latency`, `top_release`, 019 |
| slice latency on a hit | at most 6 cycles | 6 | slice bench `+test=hits`, `slice_release`, 019 |
| reads with one pool short | accepted | accepted, `host_req_ready` low 318 cycles | top bench `+test=full`, `top_release`, 019 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 18, top 30 and 19 | `slice_release`, `top_release`, 019 |
| coverage | 90% of lines and branches | slice 100% lines, 97.6% branches; top 99.6% lines, 98.6% branches | `slice_release`, `top_release`, 019 |
| memories | 32 | 32 (8 per slice) | synthesis |
| slice outline | depth 1.4 x width, 53%, at most 20,450 um2 | 120.1 x 170.1 um (1.42), 52%, 20,428 um2 | `slice_release`, 019 |
| clock slew, skew at the port registers | 60 ps at TT, 55.6 ps | slice 31.8 ps, 11.4 ps; top 25.1 ps, 8.9 ps | `slice_release`, `top_release`, 019 |
| clock at the slices' port registers in the top | balanced | means of the four instances within 5.9 ps at SS and FF | `make clock-report`, 019 |
| SLVT share | at most 25% of cells | slice 13.9%, top 15.1%, top with its slices 14.2% | `make slvt-share`, 019 |
| scan shift | every chain | 8 slice chains (6,395 registers), 9 top chains (31,507) pass | `make scan-sim`, 019 |
| static IR drop | 1.0% slice, 1.5% top, 2.5% together | slice 0.78% VDD, 0.73% VSS; top 1.22%, 1.11%; sums 1.99%, 1.84% | `slice_release`, `top_release`, `make ir-sum`, 019 |
| DRC, LVS | clean | both met at both levels (DRC on 47 of 234 and 214 of 1,066 windows) | `slice_release`, `top_release`, 019 |
| routing | no marker | 0 at both levels | `slice_release`, `top_release`, 019 |
| power at the workload (TT) | none stated | slice 58.4 mW, top 249.2 mW | `slice_release`, `top_release`, 019 |

![Static IR drop of VDD at the top, red at 1.5%; each slice stands as its supply point](doc/images/kelvin_sce_ir_vdd.png)

The timing, power and IR figures use typical-only SRAM views (with a 10%
derate in timing), so they are estimates. Every figure of the two release runs equals
that of the runs with `--record` (`runs/signoff.csv`, whose bench figures
were renewed with `--only lock,design,bench --record` once the DRAM rule
checks were in). `.ci/run` on a clean clone of 5bf658f gave "ci: 10 passed, 0
failed in 591 s" beside the two release runs, with the longest step, the top
bench with its mutants and coverage, at 591 s (record 018). With the checks of
record 020, a clean clone of d00455c gave "ci: 13 passed, 0 failed in 506
s", the top bench step again the longest. With the 1.1 walker, its unit
bench and the scoreboard replays of its orders, a clean clone of 7ec5d63 with
an empty HOME gave "ci: 14 passed, 0 failed in 540 s" beside a layout run.

The RTL was frozen at cb4741a. It changed at 7814cb8 and 9363adc for the
failing bench checks of review rows T-1, T-2 and T-4, which is the reason that
the freeze requires. For release 1.1 the freeze was lifted for the spine's
table walker and what connects it (its port stage, the sequencer's commit
steps, the top's wiring and the clock-gated store); the slice's RTL did not
change.

Closed: the specification, the review table with cases T-1 to T-5 (T-3
closed by the 1.1 walker's measured rates), the two models, the reference
model, the RTL of both levels at full size with the 1.1 walker, both benches
with their figures, the layout of both levels of release 1.0.1 through GDS
with every check of their sign-off runs met, flat timing with the second
budget set, the DRAM port's rules with a bench check and a negative test for
each (review rows R3-1 to R3-12, R3-11 documented as the 1.0 outcome), the
Murphi message model with the router of T-4 (with and without resets), the
hand-off views of release 1.0.1 with their checks, the 1.1 walker's cell
count (row R4-5) and its unit bench for rows R4-1, R4-2 and R4-13.

## Running

The project needs the sign-off command `signoff` (version 1.6), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13 and Python 3.11, with the ASAP7 platform as installed.
Only a `signoff run` that prints SIGNOFF PASS is a sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, side by side: pin check, model self-test, four-state check, benches, mutants and coverage of both levels, slice flow to placement with the floorplan check, early sign-off of both levels, the DRAM rule checker on its own traffic, the class-method check, the scoreboard's reorders and the walker unit bench |
| `make bench` | both benches through the sign-off command |
| `make mutants` | mutants of both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan flops, power grid and placement |
| `make model` | the Murphi models, the message model, the walker model with several DRAM transactions in flight and the pipeline model (needs the Debian package rumur; outside CI, several runs need `MODEL_TIME_LIMIT` above 300 s) |
| `make checks` | the project's own checks that need no layout |
| `make signoff` | both levels to GDS, the sign-off command on each with `--record`, and the own checks |
| `make flat-timing`, `make budget-columns` | flat timing of both levels' sign-off outputs, and the budgets' column of flat slack written from it |
| `make dram-rules-traffic` | the DRAM rule checker alone, driven by a behavioural walker with up to 16 reads and 16 writes in flight and a controller that reorders its answers. The legal runs must report nothing, and each illegal variant must report its rule part first (in CI, about one minute with 2 jobs) |
| `make dram-rules-negative` | each DRAM port rule check of the top bench seen to fail on a patched copy of the RTL or the DRAM model (outside CI, about 30 minutes with 3 jobs beside a layout run; 46 of 47, and it passes because the one uncaught patch, `drain_wait_removed`, is the listed miss in `tests/cases/dram_rules/misses.txt`) |
| `make walker-unit` | the table walker's unit bench: directed cases for review rows R4-1, R4-2 and R4-13, D1 at every slot of the entry-write table, and mixed traffic, with the listed misses of `tests/walker_unit/misses.txt` (in CI and in `make checks`, about 2 minutes) |
| `make walker-unit-negative` | each of the unit bench's checks seen to fail on a patched walker (outside CI) |
| `make top-image` | the top's placed picture and its congestion map after global placement (RUDY, from `flow/scripts/congestion_map.tcl`) |
| `make handoff` | the hand-off views in `build/handoff/` and their checks; `make handoff-negative` shows each check failing on a broken copy |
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

