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

![Top level rideau_sched as routed in signoff-full-3, drawn from its GDS: eight partitions in four mirrored pairs beside the spine, with their SRAMs outlined in yellow, cells in grey, M4 to M7 in colour, and fill cells and the M8 and M9 mesh left out](doc/images/rideau_sched.png)

**Status: release 1.0 is in sign-off.** Both levels were signed off with
sign-off's release bars in a clean clone of commit 4c4476d (run
`signoff-full-3`). Since then the top's route hooks have gained two fixes
against crosstalk, which changed the top's layout (runs `crosstalk-1` to
`crosstalk-3`, the partition's layout is unchanged), the bench catches the
late-link race and the capacity bit of `review-5` on purpose (`review-6`),
`make` builds and reads back every hand-off view, and both outlines are
judged as goals. The release run, `make signoff SIGNOFF_RUN_FLAGS=--release`
and then `make` in a clean clone of the release commit, judges all of it.
Until its record is in `runs/`, the figures below are those of the runs that
they name. The RTL is frozen at commit 0b6518a.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition timing, SS 0.63 V 100 C | 1.111 ns | setup +29.8 ps at SS, hold +13.3 ps at FF, both modes, extracted | signoff-part-4 |
| Top timing, SS | 1.111 ns | setup +42.4 ps at SS, hold +15.2 ps at FF, both modes, extracted, partitions by their views | signoff-top-5 |
| Flat setup and hold, eight placements, one constraint set | met | setup +22.3 ps inside the partitions, +158.3 ps into them, +287.0 ps out of them, +34.9 ps in the top; hold +14.4, +77.5, +36.2 and +5.4 ps | checks-5 |
| Egress, four ports, every partition backlogged | at least 3,960 per 1,000 cycles | 4,000 (contiguous map and the DR-3 map) | bench `workload`, signoff-top-5 |
| Ingress, mixed beams | at least 990 per 1,000 cycles | 1,000 | bench `workload`, signoff-top-5 |
| Commit, strobe to active registers | at most 5 cycles, same cycle everywhere | 4 cycles, same cycle (RTL assertion and bench) | bench `commit` |
| Partition decision to gateway port | at most 6 cycles, fixed | 6 cycles, fixed | bench, every run |
| Partition enqueue rate from the free lists | 1 every 2 cycles | 499 per 1,000 cycles | bench `queues` |
| Partition size | 26,000 cells (estimate) | 25,538 at synthesis, 7 class queues per beam | signoff-part-4 |
| Top size | 18,000 cells (estimate) | 22,623 at synthesis with 979 clock gates (226,927 with the eight partitions) | signoff-top-5 |
| SLVT share | at most 25% of cells | partition 6.5%, top 0.4%, whole design 5.6% | checks-5 |
| Partition outline | 1.5:1, ports on the long edge, 52% start | 94.878 x 142.56 um, every port on the east edge, 52% at synthesis, 56.9% routed | checks-4 |
| Top channels | plain, at most 12 um | 8.64 to 10.8 um, no cell in them | checks-5 |
| Static IR drop, 3 mW and 2 mW per SRAM | 0.3% partition, 2.7% top | partition 0.22%; top 2.05% at 90 bumps a rail | signoff-part-4, signoff-top-5 |
| Standard-cell idle power | at most 15% of full load | partition 2.18% (0.210 of 9.620 mW); whole design 6.37% (5.587 of 87.730 mW) | checks-4, checks-5 |
| Hold cells at the SRAM inputs | about 2,000 budgeted | 78 (460 in all), hold at FF +13.3 ps | final-3, signoff-part-4 |
| Coverage | 90% of lines and branches | partition 100% and 100%; whole design 100% and 99.8% | signoff-part-4, signoff-top-5 |
| Mutants | 26 of 30, 14 of 20 in control | first draw: partition 26 and 18, top 27 and 20, in signoff-full-3 and with the bench of commit 56ff805; with that bench, fifth draw, partition 29 and 17, top 26 and 16; sixth draw, partition 27 and 19, top 26 and 17; fourth draw, partition 29 and 19, top 28 and 19; second draw, partition 29 and 15, top 27 and 19; third draw (bench of commit ee36c4f), 30 and 20 at both levels | signoff-full-3, review-4, review-5 |

Paths through the SRAMs, and their power and drop, rest on the kit's
typical-only SRAM views and the specification's assumed SRAM power, so they
are estimates.

## What is closed and what is open

Closed, as far as it was run:

- the partition, signed off in both modes at SS, TT and FF (`signoff-part-4`),
  with its abstract, its timing views for each corner and its GDS;
- the top, signed off in both modes (`signoff-top-5`), with its GDS, the
  partitions' power in its IR run and DRC clean of any rule beyond those that
  stock blocks break;
- flat timing across both levels at all eight placements, after one
  rebudget of the partition's ports (the budgets before and after are in the
  plan, section Port budgets);
- standard-cell idle power of partition 0 and of the whole design, from
  gate-level runs of the workload in the simulator;
- the scan shift through every chain of both levels, the four-state check of
  the control outputs, the SLVT share and the floorplan figures of both
  levels;
- the specification, the interface note, the review of the plan with a test
  or run for every case, and both protocol models (`make model`);
- `make signoff` from a clean checkout, in one go (`signoff-full-1`,
  `signoff-full-2`), and with the release bars (`signoff-full-3`);
- `make ci` passed in clean clones of commits 5215e47, 84bb17f, 6dc64c9,
  e2350d8, f1f3863, 118e4c9 and 1692217 (6 of 6 steps, 33 minutes for the
  first two, 19 for the third, 17 for the next three and 21 for the last).

Nothing stands on the pending list.

Known weaknesses, beside those in the plan (section Known weaknesses):

- Until the first commit after a core reset, every partition sends all its
  beams to gateway 0, while `MAP_ACTIVE` reads the reset map (review row
  R-24, found by a probe in `review-5`). The interface note now requires a
  commit before any gateway credit is loaded; the RTL fix, holding grants
  until the first commit, waits for the next change to the frozen RTL.
- The race of a dequeue with a pending late link is reached by chance only,
  and the bench's empty-pool case runs in one partition, so three of
  sign-off's mutants in the late link of other partitions survive
  (`review-5`).
- The top's second draw of mutants lost one catch with the bench of commit
  56ff805 (27 of 30 against 28): a capacity bit cut only when a commit stalls
  the multiplier right after a large result, which the commit subtest's
  frames no longer hit (`review-5`).
- The top is 22,623 cells at synthesis against an estimate of 18,000.
- The router's repair against crosstalk is off at the top, and neither the
  flow nor sign-off analyses crosstalk on the wires over the partitions.
- Sign-off's DRC draws a sample of windows at each level (36 of 150 in the
  partition, 309 of 1,541 at the top), so a fault inside the partition can
  first show at the top, as M4.W.3 did in `signoff-top-2`. Three more
  samples at each level were clean as well (`review-1`, `review-3`,
  `review-4`). Together the four covered 82 of the partition's 150 windows
  and about 710 of the top's 1,541.
- The top's hold at `scan_in[9]` keeps 5.4 ps in flat timing, the least of
  any class.
- Sign-off counts the bench's eleven runs at 40 s at the top and 49 s in the
  partition's run, over its advice of 40 s, which would keep the gate-level
  and mutant checks short (`review-5`). On an idle machine they take about
  38 s.
- CI took 21 minutes in a clean clone of commit 1692217, over its aim of 20,
  with the bench of `review-5`; it took 17 with the bench before it (commits
  e2350d8, f1f3863 and 118e4c9).
- The whole design's idle-power check takes about 55 minutes (53 in
  `signoff-full-2`, 57 in `signoff-full-3`), most of it in the two power
  reports.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The landing checks: the lock, design, bench, mutant and coverage checks of sign-off at both levels, the partition flow through global placement with its own checks and the equivalence check, and sign-off's early checks on both levels. It ends with a count of steps passed and failed. |
| `make` | Both levels to GDS with their abstracts and timing views at SS, TT and FF, the port budgets of both levels, and the idle-power checks if their reports are missing or older than the layouts, gathered in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, the whole design's netlist, budgets, idle-power reports) and each read back once. |
| `make signoff` | Both levels to GDS from the committed files, the sign-off command on the partition and then the top, and the project's own checks (flat timing, scan shift, four-state run, idle power, SLVT share, the partition views' corners, floorplan figures), the count of placed cells by class, and last the hand-off. It ends with a count of steps; only SIGNOFF PASS passes a level. `SIGNOFF_RUN_FLAGS=--release` applies the release bars. |
| `make bench` | The eleven testbench runs in Verilator. |
| `make sim-four-state`, `make sim-random` | The same runs in the simulator, in four states and from a random start. |
| `make model` | The two Murphi models, outside CI. |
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
- `runs/`: the table of runs and a record of each run that decided something.
