# COIBA-DHT

COIBA-DHT is the distributed hash-table engine of a graph-analytics NIC. It
serves remote insert and lookup operations on 2,048 buckets of four slots,
held in four hardened bank partitions, with a shared pool of 512 overflow
buckets at the top level. Two 128-bit request channels and two 96-bit
response channels face the NoC router on the west edge, and a 272-bit
pass-through bus crosses the block from north to south in exactly four
register stages. The block is built in ASAP7 for 800 MHz at the slow corner
(SS, 0.63 V, 100 C), with 18 SRAM macros.

![Placed top level](doc/images/dht_engine_placed.png)

The picture shows the placed top level of commit 7669ac2, drawn by `make
pictures`: the four partitions in a 2x2 array around the central cross, the
two pool SRAMs in the vertical arm, and the top's own cells coloured by
unit. Ingress and hash sit at the west end of the horizontal arm, the pool
logic beside the pool SRAMs, and the bus registers at the north and south
ends of the vertical arm.

## Status

The design is **not signed off**. This is the trial netlist: the full-size
RTL passes its testbench, and both levels are synthesized and placed at
1.250 ns on their designed floorplans. Clock trees, routing, GDS and the
whole sign-off come next.

The targets against the measured results are listed below. The placement
figures come from commit 7669ac2, the testbench, coverage and mutant
figures from commit 3666b69, and the four-state and scan shift figures from
commit b55058b. The RTL and the flow have not changed since 7669ac2, so every
figure holds for this README's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 1.8 | 1.976 | `signoff run signoff/dht_engine.toml --only bench` |
| First-bucket latency | at most 13 cycles | 11 | same |
| Hot-bucket interval | at most 2.0 cycles | 2.000 | same |
| Pass-through latency | exactly 4 cycles | 4 in every run | same |
| Testbench runs | all pass | 12 of 12, and 3 of 3 of the partition testbench | same |
| Line and branch coverage | 90% | lines 100%, branches 99.5% (top) and 99.1% (partition) | `--only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19, partition 29 / 20 (with its own partition testbench) | `--only mutants` |
| Partition cells (3 entries) | about 22,000 (ceiling 44,000) | 24,903 | `make bank-synth` |
| Top cells of its own | about 16,000 (ceiling 32,000) | 24,752 placed | `make engine-place` |
| Partition WNS after placement, SS | -62 ps or better | +77 ps, utilization 55.4% | `make bank-place` |
| Top WNS after placement, SS | -62 ps or better | +113 ps | `make engine-place` |
| Protocol models | no error | no error, 3 runs | `make model` |
| Four-state reset, Icarus | no unknown control output | none, top and partition | `make four-state` |
| Scan shift through every chain | each chain shifts at its length | 20 of 20 chains (4 x 1,331 to 1,332 per partition, 4 x 1,592 at the top) | `make scan-shift` |

The placed figures use an ideal clock. The partition abstract is taken from
the placed partition, so paths that leave a partition are not judged yet at
the top. The main open items are listed below, and every miss stands in
`signoff/pending` with its figure.

* The partition does not route yet: global routing of the placed partition
  overflows (16,041 after 10 rounds, `runs/bank_place.rst`), because nothing
  crosses its SRAM row horizontally on M1 to M5. A study on copies of the
  flow brought it to 2,651 at -98 ps, with the SRAMs paired by bucket half,
  which is not applied (`runs/bank_congestion.rst`).
* The first clock-tree trial of the partition left hold unrepaired (5,686
  violations, worst -188 ps).
* No H-tree, clock tree, routing, GDS, full sign-off run or flat timing yet.
* Three mutants survive (two at the top, one in the partition). Each is
  argued, by tracing and not by proof, to change nothing at the ports
  (`doc/plan.rst`, section 9.4).
* The partition is 24,903 cells against about 22,000 and the top 24,752
  against about 16,000 (`runs/bank_entries.rst`, `runs/engine_place.rst`).

So far `signoff` has run the testbench, coverage and mutants on the RTL,
and its early constraint checks on the placed partition and the synthesized
top. Gate-level simulation, equivalence, timing with extracted parasitics,
layout, DRC and LVS have not been run.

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
| `make ci` | testbench, coverage and mutants at both levels; the partition through placement with its floorplan and scan check; the top's synthesis; early sign-off of both levels; the four-state and scan shift checks with their bad cases |
| `make bench` | every testbench run, with Verilator directly |
| `make bench-entries` | hot-bucket and workload runs at 2 and 8 entries |
| `make model` | the Murphi models of the protocol |
| `make four-state`, `make scan-shift` | the project's own reset and scan checks; `-fails` targets show each failing on its bad case |
| `make bank-place`, `make bank-abstract` | the partition through placement, and its abstract |
| `make engine-place` | the top through placement, on the partition abstract |
| `make pictures` | the placement pictures in `doc/images` |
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
