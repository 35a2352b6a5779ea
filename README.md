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

![Top level rideau_sched at placement: eight partitions in four mirrored pairs along the spine, placement density shown](doc/images/rideau_sched.png)

**Status: not signed off.** Both levels are at full size. The partition is
routed with no router violation; the top has been taken through its clock
tree and global route. No level has had a whole sign-off run. Each figure
below names the run that made it. The layout runs are recorded in `runs/`,
where `runs.csv` gives the commit of each run's RTL; the bench figures are
from commit 94b17fd, and the mutant figures from commit ffab0c4.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition timing, SS 0.63 V 100 C | 1.111 ns | setup +30.4 ps, hold +6.5 ps at FF, routed and extracted | route-2 |
| Top timing, SS | 1.111 ns | setup +105.2 ps, hold +10.6 ps at FF, global routes (estimate) | grt-top-1 |
| Flat setup and hold, eight placements | met | not run | |
| Egress, four ports, every partition backlogged | at least 3,960 per 1,000 cycles | 4,000 (contiguous map and the DR-3 map) | bench `workload` |
| Ingress, mixed beams | at least 990 per 1,000 cycles | 1,000 | bench `workload` |
| Commit, strobe to active registers | at most 5 cycles, same cycle everywhere | 4 cycles, same cycle (RTL assertion and bench) | bench `commit` |
| Partition decision to gateway port | at most 6 cycles, fixed | 6 cycles, fixed | bench, every run |
| Partition enqueue rate from the free lists | 1 every 2 cycles | 499 per 1,000 cycles | bench `queues` |
| Partition size | 26,000 cells (estimate) | 25,543 at 7 class queues per beam | classes-7 |
| Top size | 18,000 cells (estimate) | 36,894 | top-place-7 |
| SLVT share | at most 25% of cells | partition 4.8%, top 4.6% | cts-1, grt-top-1 |
| Partition outline | 1.5:1, ports on the long edge, 52% start | 94.878 x 142.56 um, every port on the east edge, 52% | ci-2 |
| Top channels | at most 12 um | 10.26 um | top-place-7 |
| Hold cells at the SRAM inputs | about 2,000 budgeted | 147 (435 in all) | route-2 |
| Static IR drop | 0.3% partition, 2.7% top | not run | |
| Standard-cell idle power | at most 15% of full load | not run | |

## What is closed and what is open

Closed, as far as it was run: the mutant checks of both levels (partition
26 of 30 over all modules and 18 of 20 in control logic, top 27 of 30 and 19
of 20), the specification and the interface note
(`doc/`), both protocol models (`make model`), the RTL of both levels, the
top-level testbench with its reference model (nine runs, every review case
that a bench can show), the constraints of both levels in both modes
(`signoff run --early` passes them), placement of both levels, and the
partition's clock tree, hold repair and routing with no router violation.

Open, listed in `signoff/pending` where sign-off judges it:

- coverage, gate-level simulation, equivalence of the routed netlist,
  crossings, DRC, LVS, IR drop, power and a whole sign-off run of either
  level, none of which has run yet;
- the top's detailed routing and GDS, flat timing across both levels and the
  rebudget, the idle-power figures, the scan shift simulation and a floorplan
  check of the top;
- the top's size, twice its estimate.

RTL freeze has not been declared.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The landing checks: the lock, design, bench and mutant checks of sign-off at both levels, the partition flow through global placement with its own checks and the equivalence check, and sign-off's early checks on both levels. It ends with a count of steps passed and failed. |
| `make bench` | The nine testbench runs in Verilator. |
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
