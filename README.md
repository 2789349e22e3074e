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

The picture shows the routed top level of run `engine_route_K` (top
inputs of commit 00cb358, on the views of partition run `bank_route_M`),
drawn from its final database by `scripts/layout_png.py`: the four
partitions in a 2x2 array around the central cross, the two pool SRAMs in
the vertical arm, and the top's own cells coloured by unit. Ingress and
hash sit at the west end of the horizontal arm, the pool logic beside the
pool SRAMs, and the bus registers at the north and south ends of the
vertical arm. The partition of run `bank_route_M` is drawn from its final
database in `doc/images/dht_bank_routed.png` by the same script.

## Status

Both levels are **signed off** on the runs below, and the project's own
checks pass on them. The RTL was frozen at commit 49bf1f8 (`doc/plan.rst`
section 10) and has changed once since, in commit 9c659be, for a failing
test: ACCEPTED now counts requests in acceptance order. From the freeze
on, an RTL change needs a reason from a report, a review or a failing
test, given in its commit. Every flow run used 14 threads unless said
otherwise.

`make signoff` in an empty build folder at commit 00cb358 rebuilt the
partition (run M again) and built top run K, and ended with 2 of 5 steps
failed: the top's record check, because K's figures had moved from J's
row, and the top's scan shift simulation, because of a race in the
zero-delay cell models. Both were dealt with in commit 7bb4a0b (below). A
whole `make signoff` at a commit that holds both has not been run. The
release run of commit 550e483 (`runs/release.rst` section 1) is of the
design before the ACCEPTED change.

* Partition run `bank_route_M` (flow inputs of commit cfbd9c4), rebuilt
  from committed inputs with the same router and repair lines: the
  sign-off step of that `make signoff` gives **SIGNOFF PASS** (28 passed,
  lock included). Its fix stage routes the route stage's database again
  as a whole, at 8 threads, and repairs timing on the extracted route
  (`runs/bank_eco.rst` section 15).
* Top run `engine_route_K` (top inputs of commit 00cb358, views of M):
  `signoff run signoff/dht_engine.toml -j 12 --record` at commit 00cb358
  gives **SIGNOFF PASS** (29 passed), including the levels check on M
  (`runs/engine_route.rst` section 23).
* `make own-checks` in that `make signoff`: 0 of 3 failed. `make
  scan-shift` with scan flops given a 10 ps output delay in simulation:
  4 of 4 partition chains and 20 of 20 top chains, and the bad case still
  fails (`runs/own_checks.rst` section 14). `make proofs` decides the
  top's two surviving mutants (`doc/plan.rst` section 9.4).

Both SRAM macros have a typical Liberty view only, and every SS and FF
analysis (both levels' sign-off and the flat timing) uses it with a 1.10
late and 0.90 early cell-delay derate in place of slow and fast views. The
top's sign-off also models the partitions by their abstract. Figures that
rest on either are marked as estimates in the table.

The targets against the measured results are listed below. The
testbench, coverage, mutant, four-state and own-check figures come from
the `make signoff` run of commit 00cb358 and the sign-off of run K, the
scan shift figures from the routed netlists of K and M, and the layout
figures from the runs named in the table. The protocol models were not
rerun after the ACCEPTED change, and the proofs ran in CI only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 1.8 | 1.976 | `signoff run signoff/dht_engine.toml` (K) |
| First-bucket latency | at most 13 cycles | 11 | same |
| Hot-bucket interval | at most 2.0 cycles | 2.000 | same |
| Pass-through latency | exactly 4 cycles | 4 in every run | same |
| Testbench runs | all pass | bench 15 of 15 items (top) and 15 of 15 (partition) | sign-offs of K and M |
| Line and branch coverage | 90% | lines 100%, branches 99.5% (top) and 99.5% (partition) | sign-offs of K and M |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19 (96.7% / 95.0%), partition 30 / 20 | same |
| Surviving mutants | decided | both top survivors decided in SymbiYosys: one proved equivalent, one equivalent under the partitions' credit rule, which is proved on the partition's side | `make proofs` |
| Partition cells (3 entries) | about 22,000 (ceiling 44,000) | 28,386 after routing (cell shares on M) | `make own-checks` |
| Top cells | about 16,000 of its own (ceiling 32,000) | 31,028 placed, 111,135 over all levels (sign-off of K) | `signoff run signoff/dht_engine.toml` |
| Partition utilization | 54% | 52.7% of the core (frozen outline 138.024 um square, 19,050.6 um2; 4,086.1 um2 of cells) | sign-off of M |
| Partition setup, SS / hold, FF | met | +18.8 ps / +5.2 ps, estimate | same |
| Partition routing, DRC, LVS | clean | 0 route violations, 0 DRC errors in 40 of 196 windows, LVS clean | same |
| Partition slew, capacitance, clocks | within limits | no pin over a limit; skew 69.1 ps, clock slew 39.5 ps | same |
| Partition IR drop | 0.5% share of 2% | 0.218% | same |
| Top die | | frozen outline 346.464 x 326.430 um, 113,096.2 um2; 4,788.5 um2 of the top's own cells | sign-off of K |
| Top setup, SS / hold, FF | met | +8.9 ps (pool response into `u_bank1`) / +9.7 ps, every corner and mode, estimate | same |
| Top DRC, LVS, routing | clean | 0 DRC errors in 231 of 1,155 windows, LVS clean, 0 route violations | same |
| Top slew, capacitance, clocks | within limits | no pin over a limit; skew 69.3 ps, clock slew 59.5 ps, estimate | same |
| Top IR drop, power | 1.5% share | 1.037% (7.3 mV); 130.5 mW on the TT workload, 116.1 mW of it in the macros, estimate | same |
| Flat timing, both levels, SS and FF, both modes | met | FLAT-TIMING PASS; worst setup +10.4 ps (inside the top), inputs +26.9 ps, top to partition +68.8 ps, worst hold 4.2 ps at FF (`u_bank3` to the top), estimate | `make own-checks` on K and M |
| Hold buffers | under 8% of cell area | partition 3.35%, top 4.40%, whole 3.59% | same |
| SLVT cells | at most 25% | partition 0.58%, top 0.00%, whole 0.46% | same |
| Tap spread, insertion, skew (SS) | 20 ps, 595 ps, 100 ps | 2.2, 558.6, 86.2 ps | same |
| Plain channels | at most 12 um | 5.1 to 5.2 um | same |
| Protocol models | no error | no error, 3 runs | `make model` |
| Four-state reset, Icarus | no unknown control output | none, top and partition | `make four-state` |
| Scan shift through every chain | each chain shifts at its length | 20 of 20 chains on the routed netlists of K and M, and the partition's 4 of 4 | `make scan-shift CHECK_BANK_ODB=build/dht_bank/results/6_final.odb CHECK_ENGINE_ODB=build/dht_engine/results/6_final.odb CHECK_BUILD=build/checks_routed` |

`signoff/pending` is empty. Open items and known weaknesses:

* The sign-off's LVS has no device extraction for this kit: it traces the
  GDS's metal and vias to the cells' pins. DRC runs on a drawn share of
  the windows (40 of 196 in the partition, 231 of 1,155 at the top).
* The top's worst setup path at sign-off is a pool response bit, from
  `u_pool/g_sram[1].read_data[27]` through an inverter and seven buffers
  of the long wire into `u_bank1/pool_rsp_data[283]` (+8.9 ps at SS). The
  flat timing's worst path (+10.4 ps) was not read. The hold cell on
  `rst_n` that run J's probe found (`runs/engine_route.rst` section 22)
  was not looked for in K.
* `make signoff` has not been run whole at a commit that holds the
  scan shift mend and K's record row. Its two failed steps were each
  run again on the same build (`runs/own_checks.rst` section 14,
  `runs/engine_route.rst` section 23).
* The scan shift simulation gives scan flops a 10 ps output delay to
  avoid races in the kit's zero-delay models. It checks the chains'
  order and function, not their hold timing, which the sign-off checks.
  Which link of top chain 17 raced without the delay was not found.
* A request in the same pair as an ENABLE write, behind it on channel 1,
  is counted under the old ENABLE value. The interface specification
  (section 6.2) leaves that free, and the testbench does not check it.
* The partition's hold buffers stay 0.35 points above their 3% budget,
  well inside the 8% limit (review row R8).
* In the partition's fix stage, the 75 nets that repair touched had no
  wire left to remove (K's route ECO round 2 likewise: 39 nets, wires of
  0 removed). A probe showed that the global router's incremental update
  removes the wires of every net it has marked as changed, so the flow's
  own removal is a second one. What removed them before the flow's count
  in those rounds was not found. Sign-off found no open or short
  (`runs/bank_eco.rst` sections 15 and 17).
* The route ECO gives the nets that its repair makes no parasitics
  (EST-0027), so it judges its new buffers on long wires by their pins
  alone. The top's slew split covers the cases that came out over the
  limit in runs I and J. Global-route parasitics also read 51 to 110 ps
  more optimistic than the extraction on the failing paths of earlier
  runs. Both were read, not mended.
* The rule that puts a partition's two SRAM clock buffers on separate
  feeds (run L) is not on main. M's clock slew and skew pass without it.
* No script checks the freeze rule (a reason in each later commit that
  changes `rtl/` or `models/`); it is kept by the commits.
* The synthesis stage's sum holds the absolute path of
  `flow/lib/setup.tcl`, so a build used from a checkout at another path
  reruns synthesis even where nothing changed. A release run starts from
  an empty build folder and is not affected.
* The fix stage's extraction and timing procedures repeat those of the
  route ECO. Moving them into the shared library would change the route
  stage's inputs and rerun the partition's route, so it waits for the
  next change to that stage.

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
| SymbiYosys with Yices 2 | the mutant and credit-rule proofs |
| rumur (Debian's package) | the Murphi protocol models, outside CI |

The main targets are listed below. `make ci` is the test command, and CI
runs it through `.ci/run`.

| Target | What it does |
|---|---|
| `make ci` | testbench, coverage and mutants at both levels; the partition through placement with its floorplan and scan check; the top's synthesis on the placed partition's views; early sign-off of both levels; the mutant proofs; the four-state and scan shift checks with their bad cases |
| `make bench` | every testbench run, with Verilator directly |
| `make bench-entries` | hot-bucket and workload runs at 2 and 8 entries |
| `make model` | the Murphi models of the protocol |
| `make four-state`, `make scan-shift` | the project's own reset and scan checks; `-fails` targets show each failing on its bad case |
| `make bank-place`, `make bank-grt`, `make bank-route`, `make bank-fix`, `make bank-final`, `make bank-abstract` | the partition by stage (its fix stage routes the whole partition again and repairs timing on the extracted route), and its abstract (one corner a session) |
| `make engine-place`, `make engine-grt`, `make engine-route`, `make engine-fix`, `make engine-final` | the top by stage, on the partition abstract |
| `make own-checks`, `make own-checks-fail` | flat timing, clock targets and cell shares, and their bad cases |
| `make proofs` | the SymbiYosys proofs of the top's surviving mutants and of the partitions' credit rule, with their bad cases |
| `make pictures` | the layout pictures of the routed levels in `doc/images` |
| `make signoff` | builds both levels to GDS with the partition's views where they are not built yet, then runs the four-state and scan shift checks on the routed netlists, the sign-off of both levels and the own checks; each step runs after a failure too, and the last line counts the failed steps |

`build/` holds every result and is never committed. Each flow stage reruns
when the content of its inputs changes.

## Documents

* `doc/interface.rst`: ports, packets, registers and ordering
* `doc/plan.rst`: the implementation plan, with floorplan and clocking
* `doc/protocol_models.rst`: the Murphi models and what they found
* `doc/design_review.rst`: the review table
* `doc/integration.rst`: notes for chip integration
* `runs/`: the run table and the records of runs that decided something
