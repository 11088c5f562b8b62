# Gavle-LDPC

Gavle-LDPC is the layered offset min-sum LDPC decoder of a two-reader HDD controller, in ASAP7 at 1.0 GHz.
It decodes one 4 KB sector at a time: a quasi-cyclic code of 252 block columns by 21 layers with 144-bit
circulants (36,288-bit codewords, rate 0.917), 48 rows per cycle per partition, 420 cycles an iteration.
The block is a top level, `ldpc_decoder`, with a horizontal spine and six copies of one hardened partition,
`ldpc_partition`, each holding 12 SRAMs (72 in all).

![ldpc_decoder, run t9: metal layers M1 to M7 from its GDS, the spine between two rows of three partitions](runs/ldpc_decoder/route_t9.png)

![ldpc_partition, detailed route 8: metal layers M1 to M6 from its GDS, the SRAM columns along the south edge](runs/ldpc_partition/route8.png)

The pictures are the top's GDS of run t9 (metal layers M1 to M7, routed without its ECO), with the spine
between the two rows of partitions, and the partition's GDS of sign-off run 7 (M1 to M6, detailed route 8),
with the 12 SRAMs along its south edge and its pins along its north edge. The partition's clock tree is
pictured in runs/ldpc_partition/clock_tree.png, and the drop maps of the partition's sign-off runs 6 and 7
are beside its records (`ir_run6_*.png`, `ir_run7_*.png`, `make ir-maps`).

The design is described in [doc/specification.rst](doc/specification.rst) (code, algorithm, units,
partition interface, memories, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports,
register ring, resets). The review findings are in [doc/design_review.rst](doc/design_review.rst) and the
test plan in [doc/verification.rst](doc/verification.rst). The integration guide for the chip, with the views
that `make handoff` collects, is [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The last whole sign-off runs, recorded in runs/signoff.csv, are:

- the partition's run 7 (runs/ldpc_partition/signoff.rst), on its detailed route 8 (run p9) without an ECO,
  with the first rail beside each SRAM stack fed, the clock taps on the M5 supply pairs and `scan_en`
  repaired after the clock tree. 24 checks pass, among them routing, drc, lvs, gatesim, mutants (with the partition's own testbench as an extra bench) and, for the first time, ir (0.49% on VDD and 0.50% on VSS against 0.6%). The verdict read FAIL on ir only because its pending row had nothing left to cover, and the row is removed. Slack, clocks and electrical stay open.
- the top's run 3 (runs/ldpc_decoder/signoff.rst), on its old ECO database, which predates the G1 fix, the
  load bus copies and both new grids.

The top is laid out again with the current RTL on the partition views of sign-off run 5 (run t9, routed
without its ECO, runs/ldpc_decoder/closure.rst). Sign-off's checks on it were run with `--only`, not as a
whole run, and read the partition views of ECO route 1.

Since the partition's sign-off run 6:

- **Partition grid.** The 2.19% VSS hot spot of run 6 sat on the first rail above the edge-sign SRAM stack,
  which lay on the ends of the core's M5 straps and had no via over the stack's width, and the 0.82% VDD
  hot spot was a clock tap midway between two M5 pairs. The SRAM grid's halo is now one row less than the
  placement halo above and below, and every tap cluster is centred on its nearest supply pair (review L8).
  Sign-off run 7 reads 0.49% (VDD) and 0.50% (VSS) against 0.6% (runs/ir.rst).
- **Partition ECO.** Routed afresh (ECO route 1, on detailed route 7), the ECO came back at -266.7 ps
  against +0.4 ps on its repair's estimate, because the new global route took other paths; sign-off's
  timing checks then read -238.2 ps on the first functional path, 893 slew violations and 468 clock pins
  over 60 ps at TT. Routing only the changed nets globally and every net in detail along the kept guides
  (ECO route 2, on route 8) kept the paths but did not converge: 2,073 violations after 8 iterations in 72
  minutes, where a fresh route reached none after 7. The stage routes afresh again, and the ECO stays open
  (review L10, runs/ldpc_partition/route.rst).
- **Scan inputs in the func mode.** The scan flops' SI pins carry setup and hold arcs without a condition
  on SE, so both levels' func modes timed the scan inputs at 1 GHz (-288.1 ps in the partition, -788.2 ps
  into the partitions at the top). Both func modes now drop these paths, and `make scan-func-proof` proves on
  the netlists that no flop samples SI with `scan_en` at 0 and that every partition sees `scan_en` at 0
  (review L12, doc/checks.rst).
- **Top layout (run t9).** The clock stage builds its leaf trees without the tree builder's non-default
  rule, and global routing reached no overflow after 10 iterations in 12 minutes (run t8 with the rule had
  not converged after 22). The router left 24% of the trunk's guide length below M6, for a reason not yet
  found; the stage reports it instead of stopping. The stage's setup repair on global-route parasitics had
  not finished an iteration after 10 minutes and was stopped, so the detailed route (57 minutes, 14.0 GB,
  no violation) ran on the unrepaired global route, and no ECO followed.
- **G1 at the top.** The written netlist had tied each south output's pin buffer to itself (33 loops), which
  the flow now avoids (review L11). On run t9's netlist with those nets renamed, sign-off passes equivalence
  (every output, register and macro input proved), crossings (7 of 7) and 24 of 24 gate-level runs, so the
  G1 target is met at the top's netlist and the three pending rows are removed. `make scan-sim-top` shifts
  all 9 top chains for 1,815 cycles without a mismatch on it.
- **Top sign-off checks on run t9** (`--only`, build/signoff/t9-signoff): size, structure, placement, grid,
  parasitics, corners, sdc, constrained and exceptions pass, and power passes with each partition at 0 W. Setup reads -464.3 ps at SS on
  `mg_data` into partition 2 (2,622 endpoints), hold -234.4 ps (5,066 endpoints at FF, scan chain steps
  in the ring control), 5,280 slew violations at SS, 43 ports without a buffer, and 240 clock pins over
  60 ps at TT (worst 449.9 ps in the ring control), all without the global-route repair and the ECO.
  macros fails because the layout used the partition LEF of sign-off run 5 and the check compares that of
  ECO route 1. lvs finds one short joining VDD, VSS and two `ul_data` nets, likely from routing on one partition LEF and merging another's GDS (not checked). The ir check gave each partition 0 W in this run, so its 0.98% and 0.63% measure the top's own cells alone. drc (280 of 941 windows done) and routing were stopped unfinished to free the machine.
- **Load bus.** The copies stand between their pins and the load FIFOs (`BUS_REGISTER_REACH_UM`); the top
  times their pins against the partition's own view, so 774 of 1,782 `ld_*` pins still arrive after the
  partition's 350 ps input budget (runs/ldpc_decoder/closure.rst).
- **Hand-off.** `make handoff` collects the final views of both levels with a manifest, and
  doc/integration.rst is the integration guide.

Figures name their run in runs/ (see runs/runs.rst). The partition's figures come from sign-off run 7 on
detailed route 8 (flow of commit `2e47925`, merged as `02a551d`; fill and extraction on the routed database
in place of the ECO's); ECO route 1 and its timing checks from build/p8e on the flow of commit `f053349`;
the top's from run t9 (flow of commit `fcfc18b` to its global route, then detailed route, fill and final
with the south output nets renamed), its `--only` checks read the partition views of ECO route 1; the top's
older figures from its run 3 (flows of commits `259629e` and `92648f1`).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| iteration at most 420 cycles | 420 cycles (workload, 30 iterations, early termination off) | partition sign-off runs 6 and 7 and top run 3, run `test=workload` | met |
| decisions bit-exact with the reference model | 16 of 16 bench runs pass at the top, 7 of 7 items at the partition | top `--only bench` on commit `3f50420` and in the CI run of commit `02a551d`; partition run 7 | met |
| coverage at least 90% of lines and branches | top 3 of 3 items; partition 3 of 3 items (99.1% and 99.0% by the design's own bench) | same | met |
| mutants at their bars | top 29 of 30 and 18 of 20; partition 86.7% and 85% with its own testbench as an extra bench (76.7% by the design's bench alone, which is all a release counts) | top `--only mutants` on commit `3f50420`; partition run 7 | met outside a release |
| gate-level runs from random starts | partition 8 of 8; top 24 of 24 on run t9's netlist | partition run 7; top `--only gatesim` on run t9 | met |
| setup and hold in both modes at SS, TT and FF | partition (route 8, no ECO) setup -497.5 ps at SS, -46.0 ps at TT, met at FF; hold -45.4 ps at SS, -55.0 ps at TT, -63.6 ps at FF; top (run t9, without the global-route repair and the ECO) setup -464.3 ps at SS, hold -234.4 ps at SS | partition run 7; top run t9 `--only` | open |
| clock insertion at most 595 ps, skew within 100 ps (partition 290 ps, 50 ps) | partition: port registers within 67.9 ps of their mean at SS, clock skew 181.8 ps, 133 clock pins over 60 ps at TT (run 7); 245.3 to 444.4 ps from its pin at SS, SRAM lead up to 68.3 ps (`make clock-insertion` on route 8); top trunk to the partition pins 318.5 ps at SS, against 265 ps | partition run 7; top run t9 | open |
| SLVT at most 32% of instances | 1.42% of the chip's instances | `make slvt-share` after the top's old ECO | met |
| LLR input 450 ps, decision output 550 ps, ring 8 ns | constrained; the top's worst setup paths on run t9 are spine buses into the partitions | top run t9 `--only slack` | open |
| static IR at most 3% at 1.25 x virus load (2.4% combined at the virus load; 1.8% top, 0.6% partition) | partition 0.49% (VDD) and 0.50% (VSS) on route 8; top 1.20% and 1.69% on its floorplan by `make ir-spread`, not measured on the routed grid | partition run 7; top run t9 `--only ir`; runs/ir.rst | open |
| partition utilization 52% at RTL freeze | 52.15% counting macros at the floorplan; outline 268.272 x 222.480 um | partition floorplan, `make slvt-share` | met |
| die 1.5:1, channels at most 10 um | 834.624 x 556.470 um (1.4998) on the partition's outline | top run t9 | met |
| memory BIST on all 72 SRAMs in the final netlist | 72 of 72 SRAMs tested and each one's fault seen on the ring, on the top's old ECO netlist and the partition's netlist of run 5 | `make gate-bist` after the top's old ECO | met on those netlists |
| scan shift through every chain | 9 top chains (partitions as pin stubs), 1,815 cycles, no mismatch | `make scan-sim-top` on run t9 | met on that netlist |
| partition size (limits: 134,000 cells) | 114,825 placed cells, 106,569 at synthesis | partition run 7 | met |
| top size (limits: 98,000 cells) | 2 of 2 items pass on run t9 | top run t9 `--only size` | met |

Open items, each also in signoff/pending:

- Partition timing and repair: the ECO loses its repair when it routes afresh and does not converge along
  the kept guides. A route that keeps the unchanged nets' wires and routes the changed nets and their
  neighbours again is the next attempt. Sign-off run 7 reads setup -497.5 ps at SS, hold -63.6 ps at FF and 1,327 slew violations on route 8.
- Partition clocks: the late sinks in the 43 um street between the first two SRAM column pairs, and clock
  leaves over 60 ps of slew at TT.
- The top needs its global-route repair to finish (it spent 10 minutes in its first iteration on 1,188
  endpoints), then an ECO, on the final partition views. Its trunk keeps 24% of its guides below M6, and
  the load bus pins still arrive after the partition's 350 ps input budget.
- The top's IR figure from the sign-off ir check is a tool fault (it feeds each partition's current into
  one node); `make ir-spread` stands in for it.
- The partition's mutants bar is met only with its own testbench as an extra bench. The top-level testbench
  alone catches 23 of 30, and its seven survivors change nothing at the top's ports, so the release bar needs
  a bench at the partition's pins as the partition's design bench.
- The global-route stage's balance and repair steps (`GLOBAL_ROUTE_BALANCE`, `GLOBAL_ROUTE_REPAIR`, both off)
  still end their incremental routes without the block's iteration limit.
- The merged and stored check messages keep 6-bit magnitude fields although messages saturate at 31.
- The two levels' sign-off runs must not run side by side in one checkout: the top's power, ir and levels
  read the partition's report, which a partition run deletes at its start.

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
| `make top-gds` | clock tree, routing, ECO, fill, extraction and GDS of `ldpc_decoder` on the partition's views; its detailed routing runs twice, about an hour each on 8 threads (run t9: 57 minutes, 14.0 GB) |
| `make signoff` | every level to its last stage, `signoff run` at both levels and the project's own checks; it fails while any of them fails |
| `make scan-sim-partition`, `make scan-sim-top` | scan shift through every chain of a netlist (doc/verification.rst, "Own checks") |
| `make gate-bist` | memory BIST through the bench on the top's and the partition's final netlists in Verilator, fault-free and with faulty SRAM models (about 15 minutes, 9 GB) |
| `make four-state` | four-state reset simulation of both levels in Icarus |
| `make flat-timing`, `make clock-insertion LEVEL=...`, `make slvt-share`, `make ir-combined`, `make ir-spread`, `make scan-func-proof` | flat timing, insertion and skew, SLVT share and utilization, combined IR, the top's drop with spread partition currents, and the proof behind the func mode's scan input exception (doc/checks.rst) |
| `make ir-maps` | drop maps of both rails at each level from the sign-off runs' ir folders, into build/sta/ir |
| `make handoff` | copies the final GDS, netlists and SPEF of both levels, the partition's LEF and Liberty per corner and an SDC per mode into build/handoff with a manifest, building nothing (doc/integration.rst) |
| `python3 tests/gen_cases.py` | regenerates the test cases in tests/cases/ from the reference model |

Results go to build/, which is best made a link to a folder under /var/cache.
