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
partition `dht_bank` gives **SIGNOFF PASS**; the top does not yet. The
machine was replaced between sessions, so both levels were built again
from the committed files, now at 14 threads a run.

* Partition, run `bank_route_J` (commit 4861002; `runs/bank_eco.rst`
  section 10): the route ECO now keeps the HB delay cells for hold repair
  (`flow/eco/eco_lib.tcl`). From I's global route, two ECO rounds took the
  flow's setup from -69.3 ps to +8.7 ps and its slew violators from 21 to
  0; the routes after both rounds ended without a violation, so the fix
  stage had nothing to do, and the route stage took 58 minutes (I: 1 h
  30 min and 37 min of fix stage). `signoff run signoff/dht_bank.toml -j 3
  --record` gave SIGNOFF PASS (27 passed): setup +5.8 ps at SS, hold
  +5.5 ps at FF, routing, DRC (in the 40 of 196 windows that it draws),
  LVS, IR drop 0.212%, clock slew 42.6 ps, skew 75.4 ps, 25.46 mW, no slew
  or capacitance pin over its limit. Run I before it had also passed
  (setup +6.9 ps, hold +5.0 ps; sections 8 and 9).
* Top, run `engine_route_G` (commit a08134f; `runs/engine_route.rst`
  sections 15 and 16). A trace of F's worst flat path found 1,640 ps edges
  at the partitions' pool pins: the partition's timing views had no slew
  limit on their inputs and single-valued constraints written with a
  15 ps edge. The views now carry the kit's 320 ps limit on every input,
  and the slow and typical views are written at it. G, built from
  synthesis under make on those views, placed 2,794 buffers on the
  partitions' inputs, routed without overflow (global route 1 h 56 min),
  and ended its route stage's ECO at setup -80.7 ps with 2 slew pins.
  Its worst paths run through `HB1xp67` delay cells that the ECO's
  `repair_design` placed as wire repeaters (the stages from the clock
  tree on free the delay cells for hold repair); F's 10 slew pins had
  the same cause.
* A partial sign-off of G (drc, ir, power, antenna and the function
  checks left out for time): SIGNOFF FAIL, 16 passed. Slack fails (setup
  -80.7 ps at SS on 5 endpoints, hold +9.8 ps at FF), 2 slew pins at SS
  (worst 427.3 ps); clocks, LVS, routing and levels pass. The last full
  top sign-off on record is run `engine_route_E`'s (SIGNOFF FAIL, 24
  passed; section 13).
* Own checks on G with I (`runs/own_checks.rst` section 11): flat timing
  fails on two pool response paths only (-61.3 and -43.1 ps at SS, both
  through the same delay-cell repeater); scan inputs (+9.9 ps) and hold
  at FF into the top (+7.4 ps) now meet. Clock targets (skew 91.9 ps)
  and cell shares pass.
* Top run `engine_route_H` (commit 6928340; `runs/engine_route.rst`
  section 17), from synthesis on J's views, with the delay cells kept for
  hold repair in the global route stage and the ECO, and with no rule
  from the tree builder on the gated-clock roots (G's global router spent
  143 extra rounds and dropped that rule on four of them). Synthesis to
  global route took 29 minutes; the global route stage 18 min 44 s (G:
  1 h 56 min), with 17 extra rounds and no overflow. The flow's setup
  after it: -4.66 ps on one pool response input, hold +8.0 ps, 59 slew
  pins worst by 1.3 ps; the scan inputs meet (+2.1 ps, G: -31.3 ps).
  Its route stage was stopped with the session and has no result.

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

* The top's setup miss (-80.7 ps, run G) and its slew pins (G: 2) lie on
  HB delay cells that the route ECO used as wire repeaters. The ECO and
  the top's global route stage now keep those cells for hold repair
  (commit 4861002); the partition's run J shows the effect, and the top's
  run H has to be routed to show it there.
* The top's scan inputs: in the slow view a partition's `scan_in` needs
  233.9 ps of setup, and G's path from the port (500 ps after the
  mean arrival in the functional mode) missed by 31.3 to 53.3 ps; H meets
  them at global route with +2.1 ps, which leaves little for detailed
  routing. In the
  functional mode these ports reach only scan inputs of flip-flops whose
  scan enable is held at 0; a functional-mode false path with a proof,
  or a register stage, is still to be chosen.
* The top's global route took 1 h 56 min on G and 18 min 44 s on H;
  H's placement differs from G's, so the gain is not proven to come from
  the tree builder's rules alone.
* The top's next full sign-off must also run drc, ir, power, antenna and
  the function checks.
* Flat timing on G with I fails on two pool response paths (-61.3 and
  -43.1 ps), on the ECO's delay-cell repeater named above.
* A release run from a clean checkout takes about 1 hour 20 minutes for
  the partition (J: 18 minutes to global route, 58 minutes of route
  stage) and, from H's figures and G's route stage, about 2 h 20 min for
  the top, plus sign-off, at 14 threads. That fits a session but has
  not been run.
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
