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

The picture shows the routed top level of run `engine_route_J` (top
inputs of commit 41dbc49, on the views of partition run `bank_route_M`),
drawn from its final database by `scripts/layout_png.py`: the four
partitions in a 2x2 array around the central cross, the two pool SRAMs in
the vertical arm, and the top's own cells coloured by unit. Ingress and
hash sit at the west end of the horizontal arm, the pool logic beside the
pool SRAMs, and the bus registers at the north and south ends of the
vertical arm. The partition of run `bank_route_M` is drawn from its final
database in `doc/images/dht_bank_routed.png` by the same script.

## Status

Both levels are **signed off** on the runs below, and the project's own
checks pass on them. The **RTL is frozen** (`doc/plan.rst` section 10):
a release run of `make signoff` from a clean checkout of commit 550e483,
in an empty build folder, ended with `make signoff: 0 of 5 steps failed`
in 4 h 31 min, and repeated runs M and J in every netlist, view and
sign-off figure (`runs/release.rst` section 1). The RTL last changed in
commit e794b15; from the freeze on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit. Every flow run
used 14 threads unless said otherwise.

* Partition run `bank_route_M` (flow inputs of commit cfbd9c4): `signoff
  run signoff/dht_bank.toml -j 2 --record` at commit c0b61cf gives
  **SIGNOFF PASS** (27 passed). Its fix stage routed K's route stage
  database again as a whole, at 8 threads, and then repaired timing on
  the extracted route. This cleared the SRAM corner where K had 86
  violations (`runs/bank_eco.rst` section 15).
* Top run `engine_route_J` (top inputs of commit 41dbc49, views of M):
  `signoff run signoff/dht_engine.toml -j 14 --record` at commit 3a10b31
  gives **SIGNOFF PASS** (29 passed), including the levels check on M.
  The level balance now aims the top's clock 25 ps ahead of the
  partitions, and each ECO round splits long nets still over the slew
  limit (`runs/engine_route.rst` sections 20 and 21).
* `make own-checks` on both sign-offs: 0 of 3 failed
  (`runs/own_checks.rst` section 13). `make proofs` decides the top's two
  surviving mutants (`doc/plan.rst` section 9.4).

Both SRAM macros have a typical Liberty view only, and every SS and FF
analysis (both levels' sign-off and the flat timing) uses it with a 1.10
late and 0.90 early cell-delay derate in place of slow and fast views. The
top's sign-off also models the partitions by their abstract. Figures that
rest on either are marked as estimates in the table.

The targets against the measured results are listed below. The
testbench, coverage and mutant figures come from the sign-off of run J,
the four-state figures from commit b55058b, the scan shift figures from
the routed netlists of J and M, and the layout figures from the runs
named in the table. The release run repeated the sign-off, four-state,
scan shift and own-check figures; the protocol models and the proofs are
not part of `make signoff` and were not rerun in it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 1.8 | 1.976 | `signoff run signoff/dht_engine.toml` (J) |
| First-bucket latency | at most 13 cycles | 11 | same |
| Hot-bucket interval | at most 2.0 cycles | 2.000 | same |
| Pass-through latency | exactly 4 cycles | 4 in every run | same |
| Testbench runs | all pass | bench 15 of 15 items (top) and 15 of 15 (partition) | sign-offs of J and M |
| Line and branch coverage | 90% | lines 100%, branches 99.5% (top) and 99.1% (partition) | sign-offs of J and M |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19 (96.7% / 95.0%), partition 30 / 20 | same |
| Surviving mutants | decided | both top survivors decided in SymbiYosys: one proved equivalent, one equivalent under the partitions' credit rule, which is proved on the partition's side | `make proofs` |
| Partition cells (3 entries) | about 22,000 (ceiling 44,000) | 28,386 after routing (cell shares on M) | `make own-checks` |
| Top cells | about 16,000 of its own (ceiling 32,000) | 30,495 placed, 111,175 over all levels (sign-off of J) | `signoff run signoff/dht_engine.toml` |
| Partition utilization | 54% | 52.7% of the core (frozen outline 138.024 um square, 19,050.6 um2; 4,086.1 um2 of cells) | sign-off of M |
| Partition setup, SS / hold, FF | met | +18.8 ps / +5.2 ps, estimate | same |
| Partition routing, DRC, LVS | clean | 0 route violations, 0 DRC errors in 40 of 196 windows, LVS clean | same |
| Partition slew, capacitance, clocks | within limits | no pin over a limit; skew 69.1 ps, clock slew 39.5 ps | same |
| Partition IR drop | 0.5% share of 2% | 0.218% | same |
| Top die | | frozen outline 346.464 x 326.430 um, 113,096.2 um2; 4,693.5 um2 of the top's own cells | sign-off of J |
| Top setup, SS / hold, FF | met | +10.6 ps (`rst_n` to `u_ingress0/noc_ready`) / +9.3 ps, every corner and mode, estimate | same |
| Top DRC, LVS, routing | clean | 0 DRC errors in 231 of 1,155 windows, LVS clean, 0 route violations | same |
| Top slew, capacitance, clocks | within limits | no pin over a limit (worst slew 312.9 ps of 320); skew 59.7 ps, clock slew 47.2 ps, estimate | same |
| Top IR drop, power | 1.5% share | 1.072% (7.5 mV); 130.2 mW on the TT workload, 116.1 mW of it in the macros, estimate | same |
| Flat timing, both levels, SS and FF, both modes | met | FLAT-TIMING PASS; worst setup +2.7 ps (input `rst_n`), top to partition +52.1 ps, worst hold 5.2 ps at FF inside a partition, estimate | `make own-checks` on J and M |
| Hold buffers | under 8% of cell area | partition 3.35%, top 4.26%, whole 3.56% | same |
| SLVT cells | at most 25% | partition 0.58%, top 0.00%, whole 0.46% | same |
| Tap spread, insertion, skew (SS) | 20 ps, 595 ps, 100 ps | 5.3, 530.5, 85.2 ps | same |
| Plain channels | at most 12 um | 5.1 to 5.2 um | same |
| Protocol models | no error | no error, 3 runs | `make model` |
| Four-state reset, Icarus | no unknown control output | none, top and partition | `make four-state` |
| Scan shift through every chain | each chain shifts at its length | 20 of 20 chains on the routed netlists of J and M, and the partition's 4 of 4 | `make scan-shift CHECK_BANK_ODB=build/dht_bank/results/6_final.odb CHECK_ENGINE_ODB=build/dht_engine/results/6_final.odb CHECK_BUILD=build/checks_routed` |

`signoff/pending` is empty. Open items and known weaknesses:

* The sign-off's LVS has no device extraction for this kit: it traces the
  GDS's metal and vias to the cells' pins. DRC runs on a drawn share of
  the windows (40 of 196 in the partition, 231 of 1,155 at the top).
* The tightest path of the design is the reset input `rst_n` into
  `u_ingress0/noc_ready`: +2.7 ps in flat timing and +10.6 ps in the
  top's sign-off at SS. Hold repair put a 180 ps delay cell
  (`hold14973`, HB4xp67) on `rst_n`, and every hold path through it keeps
  at least 88.1 ps of slack at FF, more than the cell's own 75.1 ps there.
  Removing it is an ECO not made (`runs/engine_route.rst` section 22).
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
* The release run's sign-offs rated the lock check not applicable, since
  the clone had no lock folder beside it; the sign-offs of M and J, on the
  same limit files, passed it.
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
