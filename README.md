# Rideau-SCHED

Rideau-SCHED is the forward packet scheduler of a satellite gateway baseband
hub. It queues packet descriptors for 64 spot beams in weighted class queues,
shapes each beam to the capacity of its feeder-link gateway, and sends them to
four gateways. A remap of beams between gateways, with the recomputed
capacities, takes effect in every partition at one superframe boundary while
the queues keep running. It is built in ASAP7 at 900 MHz as one partition,
`sched_part` (eight beams, four 256x64 descriptor banks and one 64x64
queue-state register file), placed eight times in four mirrored pairs along a
vertical spine, and a top level, `rideau_sched`.

![Top level rideau_sched as routed in signoff-full-7, drawn from its GDS: eight partitions in four mirrored pairs beside the spine, with their SRAMs outlined in yellow, cells in grey, M4 to M7 in colour, and fill cells and the M8 and M9 mesh left out](doc/images/rideau_sched.png)

**Release 1.1, commit 9e5bf90.** `make signoff SIGNOFF_RUN_FLAGS=--release`
and then `make`, one after the other in a clean clone of commit 9e5bf90 with
an empty `build/`, passed every step (run `signoff-full-7`, 2 hours 3 minutes and 1 minute):
SIGNOFF PASS for the partition and for the top, both with the release bars,
flat timing at all eight placements under one constraint set, and every own
check. `make` then built the hand-off views in `build/handoff` and read each
one back. Release 1.1 differs from release 1.0 in the gateway credit and the
first grant after a core reset (review rows R-17 and R-24, run
`reset-credit-1`): the RTL of the top changed, and the top was laid out
again by the same flow, with no ECO stage. The partition's RTL, flow and
constraints are those of release 1.0, and its layout gives the same sign-off
figures. Every figure
below comes from `signoff-full-7` unless it names another run. The run is
recorded in `runs/signoff-full-7.rst`, and `runs/README.rst` opens with the
closure by class of violation.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition timing, SS 0.63 V 100 C | 1.111 ns | setup +29.8 ps at SS, hold +13.3 ps at FF, both modes, extracted | signoff-full-7 |
| Top timing, SS | 1.111 ns | setup +73.8 ps at SS, hold +11.2 ps at FF, both modes, extracted, partitions by their views | signoff-full-7 |
| Flat setup and hold, eight placements, one constraint set | met | setup +22.3 ps inside the partitions, +290.8 ps into them, +272.5 ps out of them, +62.7 ps in the top; hold +14.4, +69.7, +38.1 and +3.1 ps | signoff-full-7 |
| Egress, four ports, every partition backlogged | at least 3,960 per 1,000 cycles | 4,000 (contiguous map and the DR-3 map) | bench `workload`, signoff-full-7 |
| Ingress, mixed beams | at least 990 per 1,000 cycles | 1,000 | bench `workload`, signoff-full-7 |
| Commit, strobe to active registers | at most 5 cycles, same cycle everywhere | 4 cycles, same cycle (RTL assertion and bench) | bench `commit` |
| Partition decision to gateway port | at most 6 cycles, fixed | 6 cycles, fixed | bench, every run |
| Partition enqueue rate from the free lists | 1 every 2 cycles | 499 per 1,000 cycles | bench `queues` |
| Cells as placed, whole design | about 226,000 | 285,202 with taps and end caps, 258,439 without: eight partitions of 30,046 and a top of 44,834, from 226,948 at synthesis | signoff-full-7 (`make cell-classes`) |
| Partition size | 26,000 cells (estimate) | 25,538 at synthesis, 7 class queues per beam | signoff-full-7 |
| Top size | 18,000 cells (estimate) | 22,644 at synthesis with 980 clock gates | signoff-full-7 |
| Partition outline | at most 13,526 um2 (goal), 1.5:1, ports on the long edge, 52% start | 13,525.8 um2 (94.878 x 142.56 um), every port on the east edge, 52% at synthesis, 56.9% routed | signoff-full-7 |
| Top outline | at most 149,355 um2 (goal) | 149,354.1 um2 (224.316 x 665.82 um) | signoff-full-7 |
| Top channels | plain, at most 12 um | 8.64 to 10.8 um, no cell in them | signoff-full-7 |
| SLVT share | at most 25% of cells | partition 6.5%, top 0.6% | signoff-full-7 |
| Static IR drop, 3 mW and 2 mW per SRAM | 0.3% partition, 2.7% top | partition 0.22%, top 2.05% at 90 bumps a rail | signoff-full-7 |
| Standard-cell idle power | at most 15% of full load | partition 2.18% (0.210 of 9.620 mW), whole design 6.42% (5.664 of 88.205 mW) | signoff-full-7 |
| Hold cells at the SRAM inputs | about 2,000 budgeted | 78 (435 in the partition in all), hold at FF +13.3 ps | final-3, signoff-full-7 |
| Coverage | 90% of lines and branches | partition 100% and 100%, whole design 100% and 99.8% | signoff-full-7 |
| Mutants | 26 of 30, 14 of 20 in control | first draw: partition 26 and 18, top 27 and 20 | signoff-full-7 |
| Bench run time | 40 s (sign-off's advice) | 22.0 s (partition run) and 25.4 s (top run), 928,443 cycles | signoff-full-7 |

Paths through the SRAMs, and their power and drop, rest on the kit's
typical-only SRAM views and the specification's assumed SRAM power, so they
are estimates.

## What is closed and what is open

Closed in release 1.1:

- both levels signed off with the release bars, in both modes at SS, TT and
  FF, with nothing on the pending list and no 'tool:' row;
- flat timing across both levels at all eight placements, after one
  rebudget of the partition's ports (the plan, section Port budgets);
- both outlines within their goals, the standard-cell idle power of
  partition 0 and of the whole design, the scan shift through every chain,
  the four-state check, the SLVT share, the floorplan figures and the corners
  of the partition's timing views;
- the hand-off views of both levels, each read back by `make`: GDS, abstract,
  Liberty at SS, TT and FF, routed netlist, SPEF and SDC, the whole design's
  netlist in one file, the port budgets before and after the rebudget and the
  idle-power reports (`doc/integration.rst`);
- the gateway credit and the first grant after a core reset (review rows
  R-17 and R-24): a port ignores `gwN_credit` until the first `GW_CREDIT[N]`
  write after the reset, and nothing is granted before the first software
  commit, so the software rule of release 1.0 is gone. Four subtests with a
  gateway that keeps freeing entries through the reset fail on the RTL of
  release 1.0 and pass on this one (`reset-credit-1`);
- the three late-link survivors and the capacity bit of `review-5`, each
  caught by a directed test (`review-6`);
- `make ci` (`.ci/run`, with an empty `HOME`) in a clean clone of commit
  9e5bf90: 6 of 6 steps in 19 minutes, while the release run's idle-power
  check and a second DRC sample of the top ran beside it.

Open in release 1.1:

- Cells as placed are 285,202, 1.26 times the requirement's 226,000. Most of
  the top's growth after synthesis is 9,551 hold cells and 4,672 repair
  buffers. Most of the hold cells sit on scan links between flops behind
  different clock gates (7,369 of 8,957 in `cells-1`, on the top's layout
  before the crosstalk fixes), and 841 repair buffers drive `scan_en` (the
  plan, section Cells as placed). Their recovery needs a rebuild of the top
  and is a later job.
- Crosstalk, as measured. Sign-off does not analyse it, and the router's own
  repair is off at the top. With every data net's coupling doubled at once,
  ten endpoints of the top still miss setup by up to 28.4 ps, and hold keeps
  +0.6 ps with the data couplings taken out. With the clock nets' couplings
  doubled and taken out too, one hold endpoint reads -0.3 ps (`crosstalk-4`,
  on the release layout, and the plan, section Crosstalk at the top). Timing
  windows, coupling to the partitions' own wires and crosstalk inside the
  partitions are not analysed.
- Sign-off's DRC draws a sample of windows at each level, the same ones on
  every run (36 of the partition's 150 and 309 of the top's 1,541), so a
  fault inside the partition can first show at the top, as M4.W.3 did in
  `signoff-top-2`. The sample was clean in `signoff-full-7`, and so was a
  second sample of the top's release layout, drawn with seed 8 beside that
  run. Three more samples were clean on the top's layout before the
  crosstalk fixes (`review-1`, `review-3`, `review-4`), and together with
  the first they covered 82 of the partition's windows and about 710 of the
  top's.
- The top is 22,644 cells at synthesis against an estimate of 18,000.
- The whole design's idle-power step of `make signoff` took 42 minutes in
  `signoff-full-7`, with `make ci` beside it, of which the check reports
  1,401 s, most of it in the two power reports.

The plan lists the design's other known weaknesses (section Known
weaknesses), among them the survivors of each draw of mutants with their
reasons.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The landing checks: the lock, design, bench, mutant and coverage checks of sign-off at both levels, the partition flow through global placement with its own checks and the equivalence check, and sign-off's early checks on both levels. It ends with a count of steps passed and failed. |
| `make` | Both levels to GDS with their abstracts and timing views at SS, TT and FF, the port budgets of both levels, and the idle-power checks if their reports are missing or older than the layouts, gathered in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, the whole design's netlist, budgets, idle-power reports) and each read back once. |
| `make signoff` | Both levels to GDS from the committed files, the sign-off command on the partition and then the top, and the project's own checks (flat timing, scan shift, four-state run, idle power, SLVT share, the partition views' corners, floorplan figures), the count of placed cells by class, and last the hand-off. It ends with a count of steps; only SIGNOFF PASS passes a level. `SIGNOFF_RUN_FLAGS=--release` applies the release bars. |
| `make bench` | The eleven testbench runs in Verilator. |
| `make sim-four-state`, `make sim-random` | The same runs in the simulator, in four states and from a random start. |
| `make model` | The two Murphi models, outside CI. |
| `make cell-classes`, `make crosstalk-top` | The routed cells of both levels by class, and the top's crosstalk exposure. |
| `make place-part`, `make place-top` | The flow of each level through placement; later stages as the Makefile lists them. |

The test command is `make ci` (also run by `.ci/run`).

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only its SIGNOFF PASS counts as signed off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator,
Yosys and rumur.

## Documents

- `doc/plan.rst`: the plan, which is the specification, with the algorithm,
  pipelines, floorplan, clocking, budgets and models.
- `doc/interface.rst`: ports and registers of both levels.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each case.
- `doc/integration.rst`: the integration notes for the chip team, with the
  hand-off files.
- `runs/`: the table of runs and a record of each run that decided something.
