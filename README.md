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

The picture shows the routed top level of run `engine_route_F` (final
stage at commit d8c9006; G's picture was not drawn), drawn from its final database by
`scripts/layout_png.py`: the four
partitions in a 2x2 array around the central cross, the two pool SRAMs in
the vertical arm, and the top's own cells coloured by unit. Ingress and
hash sit at the west end of the horizontal arm, the pool logic beside the
pool SRAMs, and the bus registers at the north and south ends of the
vertical arm. The partition of run `bank_route_J`, as signed off, is drawn
from its final database in `doc/images/dht_bank_routed.png` by the same
script (commit 46c8041).

## Status

The design is **not signed off**, and the RTL is **not frozen**. The
partition's last signed-off build, run `bank_route_J` (commit 4861002),
gives **SIGNOFF PASS**; it was built on the earlier input budget and is
being replaced. The top does not pass yet. Every run used 14 threads.

* Top run `engine_route_H` (views of J; `runs/engine_route.rst`
  sections 17 and 18): its first detailed route ended clean, and the
  route ECO read setup -79.4 ps, then -73.3 and -54.2 ps after two rounds,
  all on the partitions' pool response inputs. The route stage was stopped
  in round 3, so H has no final database. Two causes were read from it:
  * The partition's minimum input budget of -60 ps put about 140 ps of
    hold delay at FF behind each input, about 400 ps at SS, while the top
    delivered every input at least 45 ps after the mean arrival at FF.
    The budget is now **+30 ps** (commit 7eacf6f; plan section 6, review
    row I3); the top's sign-off holds each boundary path to the fast
    view's hold constraints, and the top repairs the rest on its side.
    Views written in a scratch session from the partition's new run after
    one ECO round, read against H's first route, took the worst pool
    response input from -79.4 to +96.0 ps and the scan inputs to
    +124.0 ps, with +65.3 ps of hold at the partition pins at FF.
  * The ECO's repair has no parasitics for the nets that it makes and
    treats them as wire-free (EST-0027); a change to give it global-route
    estimates stopped the partition's run (EST-0104) and was taken back.
* Partition run `bank_route_K` (`runs/bank_eco.rst` section 11), on the
  new budget, from synthesis: 1,142 hold buffers in the tree stage, setup
  +14.5 ps after global routing. The route ECO ended at setup +14.9 ps,
  hold +5.4 ps, no slew pin, but its last route left 263 violations at one
  SRAM corner. The fix stage stopped twice on a pin without an access
  point (DRT-1231) and now clears the wires round such a cell and routes
  again (commit 3eae1c7). Its third try routed 2,194 nets again and ended
  with 86 violations, all at the lower left corner of the SRAM
  `g_subbank[1].u_subbank/u_sram_low`, on its pin edge, where 38 buffers
  stand in a 5 um square; runs H2 to I jammed at the other lower corner of
  that SRAM. K's final stage (setup +6.2 ps, hold +4.7 ps in the flow's
  report; 4,123.0 um2 of standard cells against J's 4,248.3, utilization
  52.7%) and views were written, but not signed off, and K cannot pass
  with those violations.
* The top on the new budget (run `engine_route_I`) was started by the
  run script on K's views and stopped in placement at landing; it has no
  result.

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
| Partition utilization | 54% | 53.6% (bank_route_I sign-off; J has the same placement) | `signoff run signoff/dht_bank.toml` |
| Top instances | about 16,000 cells of its own (ceiling 32,000) | 32,176 instances with taps after routing (engine_route_D) | `make engine-final` |
| Partition setup, SS | met | +5.8 ps (bank_route_J sign-off, SIGNOFF PASS) | `signoff run signoff/dht_bank.toml` |
| Partition hold, FF | met | +5.5 ps (same) | same |
| Partition routing, DRC and LVS | clean | 0 route violations, 0 DRC errors in 40 of 196 windows, LVS clean (same) | same |
| Partition slew, capacitance, clock slew | within limits | no pin over a limit; clock slew 42.6 ps, within 60 ps (same) | same |
| Partition IR drop | 0.5% share of 2% | 0.212% (same) | same |
| Partition gate-level simulation, equivalence | pass | pass (same) | same |
| Top setup and hold, sign-off | met | fails: setup -80.7 ps on 5 endpoints, hold +9.8 ps (engine_route_G, partial sign-off; F met with +13.3 / +5.9 ps on views without input slew limits) | `signoff run signoff/dht_engine.toml` |
| Top DRC, LVS, IR drop | clean, 1.5% share | LVS clean (engine_route_G, partial); DRC 0 errors in 231 of 1,155 windows, VSS 1.040%, VDD 0.985% (engine_route_E; not run on F) | same |
| Top slew and clock slew | within limits | 2 pins over at SS (worst 427.3 ps); clocks pass (engine_route_G, partial) | same |
| Flat timing, both levels, SS and FF, both modes | met | fails: two pool response paths -61.3 and -43.1 ps at SS; every other class meets, inside each partition +20.5 ps (engine_route_G with bank_route_I) | `make own-checks` |
| Hold buffers | under 8% of cell area | partition 7.30%, top 3.76%, whole 6.55% (same) | `make own-checks` |
| SLVT cells | at most 25% | partition 0.60%, top 0.00%, whole 0.48% (same) | `make own-checks` |
| Tap spread, insertion, skew (SS) | 20 ps, 595 ps, 100 ps | 8.8, 544.4, 91.9 ps on the routed top (same) | `make own-checks` |
| Plain channels | at most 12 um | 5.1 to 5.2 um (same) | `make own-checks` |
| Protocol models | no error | no error, 3 runs | `make model` |
| Four-state reset, Icarus | no unknown control output | none, top and partition | `make four-state` |
| Scan shift through every chain | each chain shifts at its length | 20 of 20 chains on placed netlists; the partition's 4 of 4 on its routed netlist (bank_route_G5) | `make scan-shift`, and `make scan-shift-bank CHECK_BANK_ODB=build/dht_bank/results/6_final.odb` |

Open items, each in `signoff/pending` with its figure where sign-off
judges it:

* Partition run K: 86 route violations at one SRAM corner, and its
  sign-off. Its hold-buffer share on the new budget is not read yet.
* Top run I on K's views: route, sign-off (with drc, ir, power, antenna
  and the function checks) and the own checks. The pending rows of the
  top (slack, electrical, flat timing) still hold run G's figures; they
  were not judged again, since no top run has ended since G.
* The route ECO gives the nets that its repair makes no parasitics
  (EST-0027, wire load models with no wire in ASAP7), so its buffers on
  long wires are judged by their pins alone. A global-route estimate read
  into each round stopped on the round's clock-pin buffer (EST-0104); no
  working order has been found.
* Global-route parasitics read 51 to 65 ps more optimistic than the
  extraction after routing on the failing paths at both levels (H's pool
  response input: +9.7 against -41.7 ps; J's first route: -4.3 against
  -69.3 ps), so repair before routing aims at the wrong figure. This was
  read, not mended.
* The partition's ECO rounds jam at SRAM corners (runs H2 to I, and K at
  x = 83 to 85 um, y = 50 to 53 um); K's fix stage left 86 violations
  there. The cells at the SRAMs' lower corners need room before the
  route; this is the next change.
* A release run from a clean checkout takes about 3 to 4 hours of flow
  at 14 threads plus sign-off, from J's, K's and H's stage times. It has not
  been run; a clean `make signoff` was started early in this session and
  stopped when the partition's inputs changed.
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
| `make bank-place`, `make bank-grt`, `make bank-route`, `make bank-fix`, `make bank-final`, `make bank-abstract` | the partition by stage (the fix stage routes again the nets that the route stage left in violation), and its abstract (one corner a session) |
| `make engine-place`, `make engine-grt`, `make engine-route`, `make engine-fix`, `make engine-final` | the top by stage, on the partition abstract |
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
