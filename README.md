# Gavle-LDPC

Gavle-LDPC is the layered offset min-sum LDPC decoder of a two-reader HDD controller, in ASAP7 at 1.0 GHz.
It decodes one 4 KB sector at a time: a quasi-cyclic code of 252 block columns by 21 layers with 144-bit
circulants (36,288-bit codewords, rate 0.917), 48 rows per cycle per partition, 420 cycles an iteration.
The block is a top level, `ldpc_decoder`, with a horizontal spine and six copies of one hardened partition,
`ldpc_partition`, each holding 12 SRAMs (72 in all).

![ldpc_decoder after its ECO: metal layers M1 to M7 from its GDS, the spine between two rows of three partitions](runs/ldpc_decoder/eco.png)

![ldpc_partition routed on its designed clock tree and new grid: metal layers M1 to M6 from its GDS, the SRAM columns along the south edge](runs/ldpc_partition/route7.png)

The pictures are the top's GDS after its ECO (metal layers M1 to M7), with the spine between the two rows
of partitions, and the partition's GDS of sign-off run 6 (M1 to M6, detailed route run 7, designed clock
tree and new grid), with the 12 SRAMs along its south edge and its pins along its north edge. The partition's clock tree is
pictured in runs/ldpc_partition/clock_tree.png. The IR drop maps of both levels' first
grids are in runs/ (`ir_vdd.png` and `ir_vss.png` beside each level's records, `make ir-maps`).

The design is described in [doc/specification.rst](doc/specification.rst) (code, algorithm, units,
partition interface, memories, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports,
register ring, resets). The review findings are in [doc/design_review.rst](doc/design_review.rst) and the
test plan in [doc/verification.rst](doc/verification.rst). The integration guide for the chip, with the views
that `make handoff` collects, is [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The last whole sign-off runs, recorded in runs/signoff.csv, are:

- the partition's run 6 (runs/ldpc_partition/signoff.rst), on its detailed route run 7 with the designed
  clock tree, the new grid and the stacked SRAMs apart, without the ECO stage. 23 checks pass, routing among
  them for the first time. Slack, electrical, clocks and ir stay open. The verdict read FAIL on one item only,
  a pending row for routing with nothing left to cover, which is now removed.
- the top's run 3 (runs/ldpc_decoder/signoff.rst), on its old ECO database. It predates the G1 fix, the load
  bus copies and both new grids, so the top's equivalence, crossing and gate-level checks stand failed on
  its old netlist, and the pending list says so.

Since the top's run 3:

- **Partition layout.** The partition is laid out again from the current RTL (build folder
  build/ldpc_partition, flow of commit `c077164`) with the designed clock tree, the grid with an M5 pair at
  each SRAM halo edge, and the stacked SRAMs 2.16 um apart. The detailed route took 51 minutes at a 23.9 GB
  peak and left no violation (6 M4 spacing violations before). Sign-off run 6 on it reads setup -334.6 ps
  at SS, hold -73.7 ps at FF, 1,879 slew violations, port registers within 53.7 ps of their mean against
  50 ps, 166 clock pins over 60 ps of slew at TT, and a drop of 0.82% (VDD) and 2.19% (VSS) against 0.6%.
- **Cell ECO.** The ECO stage now repairs the routed database with new cells (flow/lib/eco_cells.tcl, shared
  with the top): extraction in a session of its own, a balance of the clock tree on the extracted wires,
  slew, setup and hold repair, legalization of the changed cells alone, and a new route. On route 7 its
  repair reached +0.4 ps of setup and +10.0 ps of hold on its estimate, with 9,036 hold buffers, but its
  global route of every net had run 105 minutes when it was stopped to leave time for the sign-off run.
  Keeping the unchanged nets' wires had stopped the detailed router on a pin without access (DRT-1231), so
  the stage now clears every signal wire and a session of its own (flow/lib/eco_route.tcl) routes the
  block afresh. On route 7 that global route took 36 minutes (170 overflows); its detailed route has not
  run to its end (runs/ldpc_partition/route.rst, *Cell ECO*).
- **G1.** The RTL fix of review finding G1 is in (commit `a8eecc5`): either reset clears both sides of every
  ring-core handshake, the core side leaves reset only after the ring side, and STATUS bit 31 reports a
  core reset. At RTL the bench, coverage, mutants and the four-state check pass. The top is synthesized with
  it (its crossing entries name registers of that netlist) but not yet routed.
- **Load bus copies.** The load unit drives one copy of the load bus per partition column (commit
  `3f50420`); the top's bench (16 of 16), coverage and mutants pass. Placed at their pins, the copies left
  the paths from the load FIFOs at -231.8 ps after detail placement. The flow now pulls each register toward
  its fan-in, up to 200 um from its farthest pin (`BUS_REGISTER_REACH_UM`), which gives -44.7 ps (TNS
  -117.8 ps) at detail placement, but 774 of the 1,782 load bus pins still arrive after the partition's
  350 ps input budget (runs/ldpc_decoder/closure.rst, *Load bus registers toward their fan-in*).
- **Top trunk.** The 160 nm trunk rule stopped the top's global route with GRT-0228, so the trunk is at
  minimum width (`TRUNK_WIDE = 0`) and reaches the partition pins at 318.3 ps at SS on placement against
  265 ps. The top's global route on that setting had not converged after 22 congestion iterations when it
  was stopped; the top is not routed.
- **IR.** The top's sign-off ir check feeds each partition's current into one node at its centre (a tool
  fault on the pending list); `make ir-spread` stands in for it. The new grids met the split on the
  floorplans (1.69% and 2.15% combined against 2.4%, runs/ir.rst), but the routed partition reads 2.19% on
  VSS, above the edge-sign SRAM stack that the gap made taller.
- **Hand-off.** `make handoff` collects the final views of both levels with a manifest, and
  doc/integration.rst is the integration guide. The partition's mutants bar is met only with its own
  testbench as an extra bench; the top-level testbench alone catches 23 of 30 and 15 of 20, and the seven
  survivors of the first draw change nothing at the top's ports (doc/verification.rst).
- **Size and utilization.** `signoff run --only size` passes at both levels (partition 106,569 cells in
  sign-off run 6), and `make slvt-share` passes on the partition's floorplan (52.15%).

Figures name their run in runs/ (see runs/runs.rst). The partition's figures come from sign-off run 6 on the
flow of commit `c077164` (synthesis to detailed route, then fill and extraction with the routed database in
place of the ECO's); the ECO's figures from its log on the same route; the top's from its run 3 (flows of
commits `259629e` and `92648f1`) and, for the clock stage with the load bus copies, build folder build/t8 of
commit `82f9fc6`; the placement of the load bus copies toward their fan-in from run tb of commit `68c8a32`.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| iteration at most 420 cycles | 420 cycles (workload, 30 iterations, early termination off) | partition sign-off run 6 and top run 3, run `test=workload` | met |
| decisions bit-exact with the reference model | 16 of 16 bench runs pass at the top (RTL with the load bus copies), 7 of 7 items at the partition | `signoff run --only bench` at the top on commit `3f50420`; partition sign-off run 6 | met |
| coverage at least 90% of lines and branches | top 3 of 3 items; partition 3 of 3 items (99.1% and 99.0% by the design's own bench) | same | met |
| mutants at their bars | top 29 of 30 and 18 of 20; partition with its own testbench as an extra bench (76.7% by the design's bench alone, which is all a release counts) | top `--only mutants` on commit `3f50420`; partition run 6 | met outside a release |
| gate-level runs from random starts | partition 8 of 8; top 15 of 22 on its old routed netlist, which predates the fix of review finding G1 | partition run 6, top run 3 | open at the top until it is laid out again |
| setup and hold in both modes at SS, TT and FF | partition setup -334.6 ps at SS, -141.8 ps at TT, -50.3 ps at FF; hold -24.1 ps at SS, -52.6 ps at TT, -73.7 ps at FF, without the ECO; top after its old ECO setup -311.8 ps at SS, hold -58.1 ps at SS | partition run 6, top run 3 | open |
| clock insertion at most 595 ps, skew within 100 ps (partition 290 ps, 50 ps) | partition: 246.4 to 425.3 ps from its pin at SS, skew 178.9 ps, SRAM lead up to 65.3 ps, port registers within 53.7 ps of their mean (sign-off); top trunk to the partition pins 318.3 ps at SS on placement at minimum width, against 265 ps | partition run 6 and `make clock-insertion LEVEL=partition`; top build/t8 | open |
| SLVT at most 32% of instances | 1.42% of the chip's instances | `make slvt-share` after the top's old ECO | met |
| LLR input 450 ps, decision output 550 ps, ring 8 ns | constrained; the top's worst setup paths are scan inputs | top run 3 | open |
| static IR at most 3% at 1.25 x virus load (2.4% combined at the virus load; 1.8% top, 0.6% partition) | partition routed with the new grid: 0.82% (VDD) and 2.19% (VSS); top: new grid 1.20% and 1.69% on its floorplan by `make ir-spread`, not routed | partition run 6; runs/ir.rst | open |
| partition utilization 52% at RTL freeze | 52.15% counting macros at the floorplan; outline 268.272 x 222.480 um | partition floorplan, `make slvt-share` | met |
| die 1.5:1, channels at most 10 um | 834.624 x 556.470 um (1.4998) on the partition's outline | top clock tree 5 | met |
| memory BIST on all 72 SRAMs in the final netlist | 72 of 72 SRAMs tested and each one's fault seen on the ring, on the top's old ECO netlist and the partition's netlist of run 5 | `make gate-bist` after the top's old ECO | met on those netlists |
| scan shift through every chain | 9 top chains (partitions as pin stubs), 1,740 cycles, no mismatch | `make scan-sim-top` after the top's old ECO | met on that netlist |
| partition size (limits: 134,000 cells) | 106,569 cells | partition run 6 | met |
| top size (limits: 98,000 cells) | 77,998 cells at synthesis, before the load bus copies | `signoff run --only size` | met |

Open items, each also in signoff/pending:

- The partition's ECO must run to its end on route 7. Its incremental global route of every net ran over
  105 minutes; the stage now routes afresh in a session of its own, whose global route took 36 minutes and
  whose detailed route has not yet run to its end. Its repair estimate meets setup and hold, and its slew repair
  buffers `scan_en` into the clock gate clones' SE pins (3.77 ns slew now).
- Partition clocks: 166 clock pins over 60 ps of slew at TT and port registers 3.7 ps over their 50 ps
  window. The sinks in the 43 um street between the first two SRAM column pairs arrive late because their
  leaf nets run through the street's crowded M3 and M5; the ECO's balance by sizing took the routed spread
  only from 249.7-388.9 to 256.6-378.6 ps on route 6.
- Partition IR: 2.19% on VSS at the rows above the edge-sign SRAM stack, which need a feed of their own.
- The top needs layout with the G1 fix, the load bus copies and the new grid. Its global route with the tree
  builder's own rules on the clock nets did not converge in 22 iterations; with no rule it converged in 6.
  The load bus copies now stand between their pins and the load FIFOs, but the top times their pins against
  the partition's own view, so repair does not hold them to the partition's 350 ps input budget; a
  top-level constraint on those pins is still needed.
- The top's IR figure from the sign-off ir check is a tool fault (it feeds each partition's current into
  one node); `make ir-spread` stands in for it.
- The partition's mutants bar is met only with its own testbench as an extra bench. The top-level testbench
  alone catches 23 of 30, and its seven survivors change nothing at the top's ports, so the release bar needs
  a bench at the partition's pins as the partition's design bench.
- The global-route stage's balance and repair steps (`GLOBAL_ROUTE_BALANCE`, `GLOBAL_ROUTE_REPAIR`, both off)
  still end their incremental routes without the block's iteration limit, which is why they ran so long; the
  ECO stage has the fix.
- The merged and stored check messages keep 6-bit magnitude fields although messages saturate at 31.
- The two levels' sign-off runs must not run side by side: the top's power, ir and levels read the
  partition's report, which a partition run deletes at its start.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls, about 30 minutes on 8 threads): model tests, `signoff run --only lock,design,bench,coverage` at both levels with mutants at the top, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan and scan checks |
| `make partition-place` | synthesis, scan, floorplan, power grid and placement of `ldpc_partition` |
| `make partition-gds partition-views` | clock tree, routing, ECO, fill, extraction, GDS and the hand-off views (LEF, Liberty per corner) of `ldpc_partition`; detailed routing peaked at 24 GB on the designed tree |
| `make top-place` | synthesis, floorplan and placement of `ldpc_decoder`, on the partition's provisional view |
| `make top-gds` | clock tree, routing, ECO, fill, extraction and GDS of `ldpc_decoder` on the partition's views; its detailed routing runs twice, about 2 hours each on 8 threads |
| `make signoff` | every level to its last stage, `signoff run` at both levels and the project's own checks; it fails while any of them fails |
| `make scan-sim-partition`, `make scan-sim-top` | scan shift through every chain of a netlist (doc/verification.rst, "Own checks") |
| `make gate-bist` | memory BIST through the bench on the top's and the partition's final netlists in Verilator, fault-free and with faulty SRAM models (about 15 minutes, 9 GB) |
| `make four-state` | four-state reset simulation of both levels in Icarus |
| `make flat-timing`, `make clock-insertion LEVEL=...`, `make slvt-share`, `make ir-combined`, `make ir-spread` | flat timing, insertion and skew, SLVT share and utilization, combined IR, the top's drop with spread partition currents (doc/checks.rst) |
| `make ir-maps` | drop maps of both rails at each level from the sign-off runs' ir folders, into build/sta/ir |
| `make handoff` | copies the final GDS, netlists and SPEF of both levels, the partition's LEF and Liberty per corner and an SDC per mode into build/handoff with a manifest, building nothing (doc/integration.rst) |
| `python3 tests/gen_cases.py` | regenerates the test cases in tests/cases/ from the reference model |

Results go to build/, which is best made a link to a folder under /var/cache.
