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

The picture shows the routed top level of run `engine_route_C` (final
stage at commit 191890b), drawn from its final database by
`scripts/layout_png.py`: the four partitions in a 2x2 array around the
central cross, the two pool SRAMs in the vertical arm, and the top's own
cells coloured by unit. Ingress and hash sit at the west end of the
horizontal arm, the pool logic beside the pool SRAMs, and the bus
registers at the north and south ends of the vertical arm. The routed
partition of run `bank_route_H` is drawn in
`doc/images/dht_bank_routed.png`.

## Status

The design is **not signed off**, and the RTL is **not frozen**. Both
levels are routed to GDS and each has a full `signoff run` on record; both
fail. The project's own checks have run on the routed levels: flat timing
fails, the clock targets and cell shares pass.

What the last runs showed (records in `runs/bank_pins.rst`,
`runs/engine_route.rst` sections 8 and 9, and `runs/own_checks.rst`):

* Partition pins (run `bank_route_H`, commit d317a84): the east pins now
  take every second M4 track. The detailed route fell to 54 violations in
  15 rounds (run G had stalled near 1,200), all beside the first pool
  response pins, where placement had packed cells at 96 to 104% of the
  rows. Commit 420d624 holds global placement there to 60% of the sites
  (run `bank_route_H2`, seen at placement and global route only).
* Partition sign-off (`bank_route_H`, final stage made by hand without the
  ECO stage): SIGNOFF FAIL, 20 passed. Placement (clock row taps) and IR
  drop (rail vias under the SRAMs) now pass; open are routing (54), DRC (2
  errors in the 40 windows checked), LVS (9 shorts), setup -84.7 ps at SS,
  hold -8.9 ps at FF and 23 slew pins.
* Partition ECO stage (commit 5c7f634): on the extracted route it repaired
  setup from -84.7 to +5.3 ps; its full second route (about 100 minutes)
  was stopped for time, and a trial of an incremental route failed.
* Top (run `engine_route_C` on H's global route views): global route 20
  minutes (85 in run A), detailed route 116 minutes to 3 violations at the
  clock pin, cleared by the final stage's pin shape. Its sign-off fails:
  setup is met and hold misses by -1.2 ps at FF; open are 433 slew pins,
  LVS (852 untapped wells, the first listed inside a partition's area,
  and shorts and opens at the partitions' pool request pins), the VSS drop (1.524% against 1.5%) and
  the partition LEF, which differs from the global route views that the
  top was built on. DRC found 12 errors in the 231 of 1,155 windows
  checked: M4 spacing by the partition pins, and M6 and M7 width on the
  H-tree, whose double-width rule is an even multiple of the minimum
  width, which the deck bars.
* Flat timing across both levels: pool response paths from the top into
  each partition miss setup by -272.9 to -303.6 ps at SS, on unbuffered
  nets with slews far over the limit; the partition's own -84.7 ps
  repeats; hold misses by -0.8 ps inside each partition. Clock targets:
  tap spread 1.4 ps, insertion 568.7 ps, skew 93.6 ps.

The targets against the measured results are listed below. The testbench,
coverage and mutant figures come from commit 3666b69, the four-state and
scan shift figures from commit b55058b, and the layout figures from the
runs named in the table. The RTL has not changed since commit 3666b69.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 1.8 | 1.976 | `signoff run signoff/dht_engine.toml --only bench` |
| First-bucket latency | at most 13 cycles | 11 | same |
| Hot-bucket interval | at most 2.0 cycles | 2.000 | same |
| Pass-through latency | exactly 4 cycles | 4 in every run | same |
| Testbench runs | all pass | 12 of 12, and 3 of 3 of the partition testbench | same |
| Line and branch coverage | 90% | lines 100%, branches 99.5% (top) and 99.1% (partition) | `--only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19, partition 29 / 20 (with its own partition testbench) | `--only mutants` |
| Partition cells (3 entries) | about 22,000 (ceiling 44,000) | 30,034 cells, 31,523 instances with taps, after routing (bank_route_H) | `make bank-route` |
| Partition utilization | 54% | 53.6% (bank_route_H) | `make own-checks` |
| Top cells of its own | about 16,000 (ceiling 32,000) | 28,071 after routing (engine_route_C) | `make own-checks` |
| Partition setup, SS | met | -84.7 ps, 255 endpoints (bank_route_H sign-off, without the ECO stage) | `signoff run signoff/dht_bank.toml` |
| Partition hold, FF | met | -8.9 ps, 9 endpoints (same) | same |
| Partition DRC and LVS | clean | 2 DRC errors in 40 of 196 windows, 9 shorts, 54 route violations (same) | same |
| Partition IR drop | 0.5% share of 2% | passes (same) | same |
| Partition gate-level simulation, equivalence | pass | pass (same) | same |
| Top setup and hold, sign-off | met | setup met, hold -1.2 ps at FF, 3 endpoints (engine_route_C sign-off) | `signoff run signoff/dht_engine.toml` |
| Top DRC, LVS, IR drop | clean, 1.5% share | 12 DRC errors in 231 of 1,155 windows; LVS 852 untapped wells, 9 shorts, 845 opens; VSS drop 1.524% (engine_route_C sign-off) | same |
| Flat timing, both levels, SS and FF, both modes | met | fails: pool response paths -303.6 ps, inside each partition -84.7 ps, scan input -32.8 ps, hold -0.8 ps inside each partition (engine_route_C with bank_route_H) | `make own-checks` |
| Hold buffers | under 8% of cell area | partition 7.55%, top 4.64%, whole 6.95% (same) | `make own-checks` |
| SLVT cells | at most 25% | partition 0.46%, top 0.00%, whole 0.37% (same) | `make own-checks` |
| Tap spread, insertion, skew (SS) | 20 ps, 595 ps, 100 ps | 1.4, 568.7, 93.6 ps on the routed top (same) | `make own-checks` |
| Plain channels | at most 12 um | 5.1 to 5.2 um (same) | `make own-checks` |
| Protocol models | no error | no error, 3 runs | `make model` |
| Four-state reset, Icarus | no unknown control output | none, top and partition | `make four-state` |
| Scan shift through every chain | each chain shifts at its length | 20 of 20 chains on placed netlists; the partition's 4 of 4 on its routed netlist (bank_route_G5) | `make scan-shift`, and `make scan-shift-bank CHECK_BANK_ODB=build/dht_bank/results/6_final.odb` |

Open items, each in `signoff/pending` with its figure:

* Partition: the 54 route violations beside the pool response pins (the
  pin strip of commit 420d624 has not been routed); setup, hold and slew,
  which the ECO stage repairs before a second full route of about 100
  minutes that has not finished in a run yet.
* Top: the pool response nets need repair on extracted wires (433 slew
  pins at SS, and the flat setup miss), which needs an ECO stage at the
  top; the 852 untapped wells (not traced yet); the VSS drop; the hold miss
  at `hif_tx_in`; the H-tree's non-default rule, which must not take an even
  multiple of the minimum width on M6 and M7 (commit 9ccc061 sets three
  times; not run).
* The top was built on H's global route views and finished on H's final
  GDS, so its tree was balanced to views whose clock path differs from
  the routed partition's; the top has to be rebuilt on the final views.
* RTL freeze with the outline, and a full `make signoff` from a clean
  checkout.
* Three mutants survive (two at the top, one in the partition). Each is
  argued, by tracing and not by proof, to change nothing at the ports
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
