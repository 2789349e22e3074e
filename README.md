# COIBA-DHT

COIBA-DHT is the distributed hash-table engine of a graph-analytics NIC. It
serves remote insert and lookup operations on 2,048 buckets of four slots,
held in four hardened bank partitions, with a shared pool of 512 overflow
buckets at the top level. Two 128-bit request channels and two 96-bit
response channels face the NoC router on the west edge, and a 272-bit
pass-through bus crosses the block from north to south in exactly four
register stages. The block is built in ASAP7 for 800 MHz at the slow corner
(SS, 0.63 V, 100 C), with 18 SRAM macros.

![Routed top level](doc/images/dht_engine_routed.png)

The picture shows the routed top level of run `engine_route_E` (final
stage made from its route at commit 1c8507e), drawn from its final database
by `scripts/layout_png.py`: the four partitions in a 2x2 array around the
central cross, the two pool SRAMs in the vertical arm, and the top's own
cells coloured by unit. Ingress and hash sit at the west end of the
horizontal arm, the pool logic beside the pool SRAMs, and the bus
registers at the north and south ends of the vertical arm. The routed
partition of run `bank_route_H3` is drawn in
`doc/images/dht_bank_routed.png`.

## Status

The design is **not signed off**, and the RTL is **not frozen**. Both
levels are routed to GDS and each has a full `signoff run` on record; both
fail, each on a few pins. The figures below come from the partition's run
`bank_route_H3` and the top's run `engine_route_E`, whose records are
`runs/bank_eco.rst` sections 5 to 7 and `runs/engine_route.rst` sections
12 and 13.

* Partition (`bank_route_H3`): the route stage's ECO now extracts in a
  process of its own and runs two rounds; it took setup from -69.3 ps to
  +4.6 ps in the flow and gave the ring transmitter's clock pin a buffer
  of its own. Sign-off (SIGNOFF FAIL, 24 passed) passes routing, DRC (in
  the 40 of 196 windows that it draws), LVS, IR drop (0.212%), hold
  (+6.2 ps) and clock slew (42.5 ps). Open: setup -5.1 ps at SS on 8 input
  paths, 5 slew pins at SS and one capacitance pin. A third ECO round in a
  new session made all three worse and was taken out.
* Top (`engine_route_E`, on the views of H2's final stage): a uniform grid
  (M6 at 5.4 um, M7 and M8 at 7.2 um, M9 at 5.4 um) and registers taken
  off trunk nets of the clock tree. Sign-off: setup and hold met, IR drop
  within its share, clock slew within its limit, LVS and routing clean.
  Open: 54 slew pins at SS, because the route stage's ECO stopped on a
  pin name (fixed in commit 1c8507e, not yet run), and levels (the
  partition's own run fails).
* Own checks on E with H3: the skew across both levels is 96.4 ps against
  100 ps (137.0 ps in run D), and cell shares pass. Flat timing still
  fails: the pool response paths from the top's read data registers into
  each partition miss setup by 339.5 to 405.9 ps at SS, and `scan_in[4]`
  by 40.3 ps. The worst of these paths runs from an INVx6 over a long wire
  with a slew that the top's repair has not yet mended, through three hold
  buffers at the partition's input (`runs/own_checks.rst`).

The targets against the measured results are listed below. The testbench,
coverage and mutant figures come from commit 3666b69 (the partition's
mutant figure from commit d835a87), the four-state and scan shift figures
from commit b55058b, and the layout figures from the runs named in the
table. The RTL has not changed since commit 3666b69.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 1.8 | 1.976 | `signoff run signoff/dht_engine.toml --only bench` |
| First-bucket latency | at most 13 cycles | 11 | same |
| Hot-bucket interval | at most 2.0 cycles | 2.000 | same |
| Pass-through latency | exactly 4 cycles | 4 in every run | same |
| Testbench runs | all pass | 12 of 12, and 3 of 3 of the partition testbench | same |
| Line and branch coverage | 90% | lines 100%, branches 99.5% (top) and 99.1% (partition) | `--only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19, partition 30 / 20 (with its own partition testbench) | `--only mutants` |
| Partition cells (3 entries) | about 22,000 (ceiling 44,000) | 31,471 instances with taps, after routing (bank_route_H2; H3's ECO adds about 100 cells, not counted) | `make bank-final` |
| Partition utilization | 54% | 53.6% (bank_route_H2) | `make own-checks` |
| Top instances | about 16,000 cells of its own (ceiling 32,000) | 32,176 instances with taps after routing (engine_route_D) | `make engine-final` |
| Partition setup, SS | met | -5.1 ps, 8 input endpoints (bank_route_H3 sign-off) | `signoff run signoff/dht_bank.toml` |
| Partition hold, FF | met | +6.2 ps (same) | same |
| Partition routing, DRC and LVS | clean | 0 route violations, 0 DRC errors in 40 of 196 windows, LVS clean (same) | same |
| Partition slew, capacitance, clock slew | within limits | 5 slew pins over at SS, 1 capacitance pin; clock slew 42.5 ps, within 60 ps (same) | same |
| Partition IR drop | 0.5% share of 2% | 0.212% (same) | same |
| Partition gate-level simulation, equivalence | pass | pass (same) | same |
| Top setup and hold, sign-off | met | setup +16.0 ps, hold +3.0 ps (engine_route_E sign-off) | `signoff run signoff/dht_engine.toml` |
| Top DRC, LVS, IR drop | clean, 1.5% share | DRC 0 errors in 231 of 1,155 windows; LVS clean; VSS 1.040%, VDD 0.985% (same) | same |
| Top slew and clock slew | within limits | 54 pins over at SS; clock slew 29.6 ps, within 60 ps (same) | same |
| Flat timing, both levels, SS and FF, both modes | met | fails: pool response paths -339.5 to -405.9 ps, scan input -40.3 ps; inside each partition +5.0 ps; hold met (engine_route_E with bank_route_H3) | `make own-checks` |
| Hold buffers | under 8% of cell area | partition 7.30%, top 4.37%, whole 6.70% (same) | `make own-checks` |
| SLVT cells | at most 25% | partition 0.54%, top 0.00%, whole 0.44% (same) | `make own-checks` |
| Tap spread, insertion, skew (SS) | 20 ps, 595 ps, 100 ps | 2.5, 548.9, 96.4 ps on the routed top (same) | `make own-checks` |
| Plain channels | at most 12 um | 5.1 to 5.2 um (same) | `make own-checks` |
| Protocol models | no error | no error, 3 runs | `make model` |
| Four-state reset, Icarus | no unknown control output | none, top and partition | `make four-state` |
| Scan shift through every chain | each chain shifts at its length | 20 of 20 chains on placed netlists; the partition's 4 of 4 on its routed netlist (bank_route_G5) | `make scan-shift`, and `make scan-shift-bank CHECK_BANK_ODB=build/dht_bank/results/6_final.odb` |

Open items, each in `signoff/pending` with its figure:

* The top's route stage ECO has to run (commit 1c8507e fixes the pin name
  that stopped it); it should repair the 54 slew pins. Its content change
  also reruns both levels' route stages.
* The partition: setup -5.1 ps on 8 input paths that the flow's own timing
  reads as met, 5 slew pins and one capacitance pin left by the ECO's own
  buffers.
* Flat timing: the pool response paths (-339.5 to -405.9 ps) need the
  top's long read data nets split and a partition minimum input budget
  that does not buy three hold buffers at those pins; `scan_in` misses by
  40.3 ps.
* Skew across the levels passes at 96.4 ps with little margin; the
  partition's own registers spread over about 85 ps.
* The top's tree script moved two leaves that carry a pool SRAM clock pin
  as if they were trunk nets (`runs/engine_route.rst` section 13).
* Both final stages of the top since run C were made by hand from the
  route before the ECO, and a release run from a clean checkout takes
  longer than one session (about 2 hours for the partition's route stage
  and about 2 hours for the top's).
* RTL freeze with the outline, and a full `make signoff` from a clean
  checkout.
* Two mutants survive at the top. Each is argued, by tracing and by
  enumerating states but not by proof, to change nothing at the ports
  (`doc/plan.rst`, section 9.4).

## Using the repository

The tools below must be installed. The machine's `signoff` command is the
project's sign-off, and only its SIGNOFF PASS counts as signed off.

| Tool | Used for |
|---|---|
| `signoff` | sign-off of both levels, testbench, coverage and mutants |
| OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`) | synthesis, floorplan, placement, abstract |
| Verilator 5 | testbench and lint |
| Icarus Verilog | four-state simulation |
| KLayout | GDS and layout views |
| rumur (Debian's package) | the Murphi protocol models, outside CI |

The main targets are listed below. `make ci` is the test command, and CI
runs it through `.ci/run`.

| Target | What it does |
|---|---|
| `make ci` | testbench, coverage and mutants at both levels; the partition through placement with its floorplan and scan check; the top's synthesis on the placed partition's views; early sign-off of both levels; the four-state and scan shift checks with their bad cases |
| `make bench` | every testbench run, with Verilator directly |
| `make bench-entries` | hot-bucket and workload runs at 2 and 8 entries |
| `make model` | the Murphi models of the protocol |
| `make four-state`, `make scan-shift` | the project's own reset and scan checks; `-fails` targets show each failing on its bad case |
| `make bank-place`, `make bank-grt`, `make bank-route`, `make bank-final`, `make bank-abstract` | the partition by stage, and its abstract (one corner a session) |
| `make engine-place`, `make engine-grt`, `make engine-final` | the top by stage, on the partition abstract |
| `make own-checks`, `make own-checks-fail` | flat timing, clock targets and cell shares, and their bad cases |
| `make pictures` | the layout pictures of the routed levels in `doc/images` |
| `make signoff` | the whole sign-off of both levels; it fails until both are routed |

`build/` holds every result and is never committed. Each flow stage reruns
when the content of its inputs changes.

## Documents

* `doc/interface.rst`: ports, packets, registers and ordering
* `doc/plan.rst`: the implementation plan, with floorplan and clocking
* `doc/protocol_models.rst`: the Murphi models and what they found
* `doc/design_review.rst`: the review table
* `doc/integration.rst`: notes for chip integration
* `runs/`: the run table and the records of runs that decided something
