# Gavle-LDPC

Gavle-LDPC is the layered offset min-sum LDPC decoder of a two-reader HDD controller, in ASAP7 at 1.0 GHz.
It decodes one 4 KB sector at a time: a quasi-cyclic code of 252 block columns by 21 layers with 144-bit
circulants (36,288-bit codewords, rate 0.917), 48 rows per cycle per partition, 420 cycles an iteration.
The block is a top level, `ldpc_decoder`, with a horizontal spine and six copies of one hardened partition,
`ldpc_partition`, each holding 12 SRAMs (72 in all).

![ldpc_decoder, run t16: metal layers M1 to M7 from its GDS, the spine between two rows of three partitions](runs/ldpc_decoder/route_t16.png)

![ldpc_partition, run p20: metal layers M1 to M6 from its GDS, the SRAM columns along the south edge](runs/ldpc_partition/route_p20.png)

The pictures are the top's GDS of run t16 (metal layers M1 to M7, routed without an ECO and merged with run
p20's partition GDS, drawn by `scripts/gds_picture.py` as `make top-picture` does), with the spine between the
two rows of partitions, and the partition's GDS of run p20 (M1 to M6, `make partition-picture`), with the 12 SRAMs along its south edge and its pins along its north edge. The partition's clock tree is
pictured in runs/ldpc_partition/clock_tree.png, and the drop maps of the partition's sign-off runs 6 and 7
are beside its records (`ir_run6_*.png`, `ir_run7_*.png`, `make ir-maps`).

The design is described in [doc/specification.rst](doc/specification.rst) (code, algorithm, units,
partition interface, memories, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports,
register ring, resets). The review findings are in [doc/design_review.rst](doc/design_review.rst) and the
test plan in [doc/verification.rst](doc/verification.rst). The integration guide for the chip, with the views
that `make handoff` collects, is [doc/integration.rst](doc/integration.rst).

## Status

**The partition `ldpc_partition` is signed off by its sign-off run 15 (SIGNOFF PASS, run p20).** Run p20
rebuilds it from synthesis with the flow of commit `87e2eca`, which also times `scan_en` in the shift mode.
Its route and all five ECO rounds repeat runs p13 to p19 figure for figure (setup +6.4 ps and hold +9.6 ps),
and sign-off run 15 passes all 29 checks that apply, record included (slack 36 of 36, drc, lvs, equivalence,
rtl, crossings, electrical, clocks, ir at 0.476% and 0.498%, power 124.17 mW and the rest;
runs/ldpc_partition/signoff.rst). The specification's own clock budget for the partition (290 ps of
insertion, 50 ps of skew, SRAMs within 25 ps of their launch flops) is still missed (`make clock-insertion`,
below).

**The top `ldpc_decoder` is not signed off.** Run t16 lays out the mended RTL of commit `57a1f53`. Because
the partition was being rebuilt at the same time, it was laid out on the partition's provisional abstract
and pin view (from run p20's floorplan, with 400 ps of partition latency folded in) and judged with run p20's
own views. It is routed in detail without a violation and closed without an ECO; the flow's final report
reads setup -213.1 ps and hold -149.2 ps on the provisional view. The router kept the trunk on M6 and M7
far better than in run t15 (68 trunk guides off the clock layers against 153), and the partition pins
arrive 375.6 to 412.6 ps on the global routes (run t15: 438.9 to 510.8 ps). `signoff run --only` on it
(build/signoff/t16-checks) passes equivalence (6 of 6), crossings (11 of 11, the ring reset and the shift
mode's `scan_en` included), gate-level runs (24 of 24), size, structure, placement, grid, parasitics and
corners, and fails macros and lvs: the provisional abstract's obstructions differ from the partition's final
LEF in 12 places, and lvs finds one short from VDD to VSS through the insides of partitions 0 and 1.
Its timing (build/signoff/t16-checks/timing) reads func setup -267.1 ps at SS, -58.5 ps at TT and
+45.8 ps at FF, and hold -108.0 ps at SS, -134.9 ps at TT and -149.2 ps at FF. In the shift mode the new
1 ns bound on `scan_en` is missed by up to 3.99 ns at SS, because the flow never timed that tree (it is
false-pathed for setup in the flow's mode) and repair built it as chains of buffers: it reaches the
partitions' pins after 2.0 ns and the ring's scan flops after 4.8 ns. The slack, clocks and electrical
checks and the drc had not given their verdicts when these figures were taken.

Recent changes and what they gave:

- **Decision status at a core reset.** `dec_status` now clears in the same cycle as `dec_valid` when the
  core is reset with a last word waiting; it stayed at the status word for one more edge. The bench's
  monitor holds `dec_status` to 0 whenever `dec_valid` is 0, and the `core_reset` run sweeps the reset 1 to
  20 cycles after a held last word (also alone as `+test=reset_status`); both failed before the mend.
- **Merged beats after a cancel.** The merge unit now judges a speculative layer's beats against the cancel
  delayed by the five cycles from a partition's phase-2 start to its first merged beat, so that the top and
  the partitions agree on which speculative layers get merged beats (specification, *Partition interface*).
  The `limits` run ends with two layer orders that hold the first speculative layer for a hazard (also alone
  as `+test=cancel_hold`); before the mend the message store's assertion stopped the simulation. The top's
  bench passes 16 of 16 items, coverage 3 of 3 and mutants 29 of 30 and 18 of 20 on commit `57a1f53`
  (`signoff run --only lock,design,bench,coverage,mutants`), and four-state passes.
- **Constraints.** `ring_rst_n` is an asynchronous input like `core_rst_n` (bounded by 1 ns without clock
  latency, no hold check) and is named in a reset crossing; the shift modes time `scan_en` instead of holding
  it at 1 (an ordinary input at the partition, a 1 ns bound from its port at the top, where it is listed as a
  static crossing). The integration guide gives its settling time. `make ci` runs the two directed handshake
  tests, and `make signoff` the ring test as well.
- **Partition rebuilt.** Run p20 rebuilt the partition from the committed flow on a machine without earlier
  builds, and repeats runs p13 to p19 to the picosecond at the same thread counts, so the rename script that
  made run p19r (`scripts/eco_port_rename.tcl`, run at commit `2b3d35b`) is no longer needed by the build.

- **Registered LLR FIFO heads (review L22).** Each LLR FIFO's head is a register that takes the entry at
  the next read position, so the load bus copies take a register's output and the FIFOs stay beside their
  pins. The bench's cycle figures are unchanged (16 of 16 runs), and an assertion holds the head equal to
  the entry at the read pointer. Setup at detailed placement went from -145.4 ps (run t13) to -3.1 ps (run
  t15), and the load bus left the worst paths. Fixing the FIFOs in the middle of the spine instead (run
  t14) met the load bus but broke the LLR handshake at the west edge (-133.9 ps).
- **Clock gate clones at the top (review L21).** The tree stage clones each clock gate whose registers lie
  in more than one partition column. On run t15 the registers lie -47.4 to +80.0 ps from their target
  after the tree (run t13: -97.0 to +144.8 ps), the ring clock's spread fell from 204.0 to 77.1 ps, hold
  after the tree from -107.6 to -21.6 ps with 6,034 hold buffers instead of 8,790, and hold after the route
  from -463.3 to -138.6 ps. Global routing needs a quarter less wire (3.09 against 4.09 million um) and
  detailed routing took 65.8 minutes on 8 threads at 14.8 GB.
- **Bench.** The `core_reset` and `bist` runs now reset the core in the middle of a decode and of a BIST
  and check every default afterwards. They catch none of the partition's seven surviving mutants, which
  change nothing at the top's ports (doc/verification.rst), so the partition's release bar for mutants
  stays open.
- **Partition ECO rounds 4 and 5 (review L20).** The fourth round steps up each clock leaf whose registers
  miss 75 ps of slew at SS (10 BUFx2 leaves; their input nets keep their wires), buffers each port that
  meets logic or whose driver misses the slew limit beside its pin (12 ports), and splits slow nets with
  several loads half way between driver and loads; the fifth splits the three nets that the fourth left
  slow. On run p13's route the flow's extracted setup goes -1.7, +6.8 and +6.4 ps after rounds 3 to 5, and
  the slew misses 39, 10 and 0 (ECO routes 8 to 10, each routed clean in one attempt in about 30 minutes at
  24 GB). Sign-off run 11 on round 5 could not read the netlist, since the fourth round had named its port
  buffers with a leading digit; the stage now names them with a letter first, and run p19r is run p19 with
  its names changed by `scripts/eco_port_rename.tcl` (not rebuilt; a rebuild names them at the ECO stage).
- **Top ECO.** The top now runs ECO rounds like the partition (`ECO_ROUNDS = 2` set, one round tried), with
  SLVT allowed, its split buffers kept outside the partitions and setup repair keeping buffers, since
  removing one stopped on GRT-0703 while the stage's new nets had no global route yet.

Earlier changes, each in its run record and in doc/design_review.rst:


- **Partition ECO (review L10).** The ECO stage had never estimated the nets that it adds or changes, so
  repair timed them with no wire; it now estimates them from their placement. Without the clock balance it
  holds every cell that drives a clock net, so that no clock net is routed again (ECO route 4 had routed
  1,042 and extracted at -1,428.8 ps). It now runs in rounds, each on the last round's route and
  extraction, and from the third round it first splits each one-load net whose load misses the slew limit
  with a buffer half way between its pins, since repair buffers by placement and left two nets that the
  router took a long way round. On run p13's route the flow's extracted setup goes from -65.4 ps without
  the ECO to -214.6, -135.4 and -1.7 ps after rounds 1 to 3, hold from -15.8 ps to +9.7 ps and the slew
  misses from 392 to 39 pins; each ECO route converged in one attempt in 26 to 37 minutes at 21 to 23 GB.
- **Spine congestion (review L19).** Run t11's 3,348 global-route overflows in the spine's middle came from
  the `mg_data` copies, which the flow had pulled from their pins toward the merge unit, so that their
  outputs ran back across the middle of the spine: about 3,800 nets crossed the cut at x = 420 um against
  about 4,100 horizontal tracks there. Routability-driven placement made it worse (5,733 overflows, run
  t12). With the copies beside their pins, run t13's global route ends without overflow in 23.1 minutes;
  its setup on the global routes reads -334.8 ps (unload and load paths). The top's repair at global route
  now times on the routes' SPEF and no longer stalls.

- **Partition repair on global routes (review L18).** Route 8's repair after the clock tree timed each net
  on its Steiner estimate, and the global router's congestion iterations then detoured the longest nets up
  to three times that length (+3.4 ps after the tree, -378.2 ps on its global routes, -497.5 ps extracted).
  Two repair rounds now each route the block globally with three congestion iterations, repair on those
  routes' parasitics and legalize, and the global route stage stops after three iterations, leaving its
  overflow to the detailed router. Run p13 routed in detail without a violation in 45.8 minutes at 23.5 GB
  (no swap needed), and sign-off run 8 reads setup -65.4 ps and hold -15.8 ps where run 7 read -497.5 ps and
  -63.6 ps; the port registers' skew passes (47.9 ps at SS). Its ECO (2,380 cells added, 934 resized, +2.8
  ps and +10.0 ps on the estimate) routed without a violation in 52.3 minutes but extracted at -1,428.8 ps
  and -754.7 ps: it had routed clock nets again, and the clock gates' nets grew up to eight times (ECO
  route 4, the fourth ECO route that missed, review L10); the ECO rounds above replace it.
- **Top GDS merge (review L17).** The stock merge joined the top's via cells with the partition's via cells
  of the same name, so that the partition was not drawn as in its own GDS and sign-off's LVS traced nothing
  on run t10. `scripts/top_gds.py` renames the top's via cells first; LVS now passes every item on run t10's
  route (0 shorts, 0 of 121,988 nets open), also with the partition of run p13. Two probes ruled out the
  abstract (review L13) and the doubled standard cells, and the pending row for lvs is removed.
- **Spine copies (review L16).** Synthesis had merged the merge unit's three column copies of `mg_data`
  into one register per bit, and the six partition reset registers into one, so one register drove all six
  partitions from up to 518 um. Each column's copy now has its own clock gate, each reset register is kept,
  and both are fixed beside their pins before placement. Run t11 reads -28.8 ps of setup after its clock
  tree (run t10: -159.5 ps) with every `mg_data` register within 202 um of its pins, but its global route
  left 3,348 overflows in the spine after 15 iterations (run t10: none after 11), and repair on those routes
  stalled, so run t11 was stopped and the top's route is still run t10's.
- **IR check.** Tried again with signoff 1.6d on run t10's route, sign-off's ir reads 2.12% and 2.16% at the
  one node into which it feeds partition 2's current, as before, so the 'tool:' row stays; `make ir-spread`
  reads 1.18% and 1.66% on the same grid (runs/ir.rst).



- **Top clock leaves (review L14).** The clock stage splits every leaf net whose registers span more than
  60 um into groups behind their own buffers (run t10: 110 nets into 332 groups); sign-off finds 22
  register clock pins over 60 ps at TT, against 240 on run t9.
- **Top timing (review L15).** Run t10 routed with no violation without setup repair on global-route
  estimates; its setup -268.0 ps at SS was on `mg_data` into partition 5 (the merged copies of L16).
- **Abstract (review L13).** The partition's abstract blocks every occupied layer over the whole die, so a
  top laid out on one route's abstract matches the views of later routes: run p13's abstract is identical
  to route 8's, and run t10's layout takes its views unchanged.
- **Partition ECO (review L10).** Three different ECO routes of route 8's repair missed (a fresh route, a
  route along the kept guides, and kept wires that stopped on pins without access points).
- **Partition grid.** The SRAM grid's halo and the tap clusters centred on their supply pairs brought the
  partition's drop to 0.49% and 0.50% against 0.6% (review L8, runs/ir.rst).
- **Scan inputs in the func mode.** Both func modes drop the scan input paths, with `make scan-func-proof`
  proving on the netlists that no flop samples SI with `scan_en` at 0 (review L12, doc/checks.rst).
- **G1 at the top.** On run t9's netlist sign-off passes equivalence, crossings (7 of 7) and 24 of 24
  gate-level runs, and `make scan-sim-top` shifts all 9 top chains for 1,815 cycles without a mismatch
  (review L11). Runs t10 and t11's netlists have not been through these checks.
- **Hand-off.** `make handoff` collects the final views of both levels with a manifest, and
  doc/integration.rst is the integration guide.

Figures name their run in runs/ (see runs/runs.rst). This session's figures come from commit `57a1f53`
(RTL and bench) and from runs p20 and t16: run p20 is `make partition-gds partition-views` at commit
`87e2eca` (build/ldpc_partition), judged by sign-off run 13 (build/signoff/ldpc_partition); run t16 is `make
top-route` and then `top-final` and `top-gds` with the ECO output taken from the route, at commit `87e2eca`
with the RTL of commit `57a1f53` and `MACRO_LEFS`, `MACRO_LIBS` and `MACRO_FAST_LIBS` set to the partition's
provisional view on make's command line (build/t16), judged by `signoff run --only` in
build/signoff/t16-checks and build/signoff/t16-drc. The earlier partition figures come from sign-off run 12 on
run p19r (flow of commit `abd2345` through run p13's detailed route, built in build folders p10 and p13; ECO
rounds 1 and 2 with the stage of commit `36db05c`, round 3 with that of commit `d105833`, round 4 with that
of commit `11bef2f` and round 5 with that of commit `2b3d35b`, in build folders p15 to p19; the port buffer
names of rounds 4 and 5 changed by `scripts/eco_port_rename.tcl` in build folder p19r, which was filled,
extracted and streamed by the flow of commit `2b3d35b`), its clock insertion figures from `make
clock-insertion` on run p19r (build/sta_p19r). The top's current figures come from run t15 (flow of commit
`dc10c25` from synthesis through detailed routing in build folder t15, then fill, final and GDS on that
route without an ECO in build folder t15n, with the partition views and GDS of run p19r), read by `signoff
run --only` in build/signoff/t15n-checks and by `make flat-timing` in build/sta_t15n; run t13's figures
(build t13n) are in its record; the top's clock figures of run t10 come from build/signoff/t10m-timing;
the top's G1, scan and drop figures from run t9 (flow of commit `fcfc18b`); its older figures from its run 3
(flows of commits `259629e` and `92648f1`).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| iteration at most 420 cycles | 420 cycles (workload, 30 iterations, early termination off) | partition sign-off runs 6 and 7 and top run 3, run `test=workload` | met |
| decisions bit-exact with the reference model | 16 of 16 bench items pass at the top (the reset-status sweep and the speculation cases included), 7 of 7 items at the partition | top `--only bench` on commit `57a1f53`; partition sign-off run 13 | met |
| coverage at least 90% of lines and branches | top 3 of 3 items; partition 3 of 3 items (99.1% and 99.0% by the design's own bench) | same | met |
| mutants at their bars | top 29 of 30 and 18 of 20; partition passes with its own testbench as an extra bench (76.7% by the design's bench alone, which is all a release counts) | top `--only mutants` on commit `57a1f53`; partition run 12 | met outside a release |
| gate-level runs from random starts | partition 8 of 8; top 24 of 24 on run t16's netlists (equivalence 6 of 6, crossings 11 of 11) | partition run 12; top `--only` on build t16 (build/signoff/t16-checks) | met |
| setup and hold in both modes at SS, TT and FF | partition (run p19r, five ECO rounds) setup +6.4 ps at SS, hold +25.1 ps at SS and +16.3 ps at TT, met at every corner; top (run t15 without an ECO, with run p19r's views) setup -313.0 ps at SS, met at TT and FF; hold -115.6 ps at SS, -131.8 ps at TT, -138.6 ps at FF | partition run 12; top `--only` in build/signoff/t15n-checks | met at the partition; open at the top |
| clock insertion at most 595 ps, skew within 100 ps (partition 290 ps, 50 ps) | partition (run p19r): sign-off's clocks check passes (port registers within 48.2 ps of their mean at SS, clock pins at most 52.5 ps of slew at TT); every sink 245.0 to 374.5 ps from its pin at SS (skew 129.5 ps) and 167.7 to 279.4 ps at FF (111.7 ps), SRAM lead up to 71.5 ps, against the specification's 290 ps, 50 ps and 25 ps (`make clock-insertion` on run p19r, build/sta_p19r); top: port registers up to 80.7 ps from their mean at SS and 98 clock pins over 60 ps at TT (run t15 without an ECO, build/signoff/t15n-checks), every sink 659.3 to 1040.7 ps from the block pin at SS (`make clock-insertion LEVEL=top`, run t10 with route 8); trunk to the partition pins 438.9 to 511.7 ps at SS on run t15's global routes (311.6 to 314.3 ps on the tree stage's estimate), against 265 ps | partition run 12 and build/sta_p19r; top runs t15 and t10 | open |
| SLVT at most 32% of instances | 1.42% of the chip's instances | `make slvt-share` after the top's old ECO | met |
| LLR input 450 ps, decision output 550 ps, ring 8 ns | constrained; on run t15 (no ECO) `scan_out[55]` misses its output budget by 36.1 ps at SS (run t13: 267.7 ps) | top `--only slack` in build/signoff/t15n-checks | open |
| static IR at most 3% at 1.25 x virus load (2.4% combined at the virus load; 1.8% top, 0.6% partition) | partition 0.476% (VDD) and 0.498% (VSS) on run p19r (sign-off run 12; 0.48% and 0.50% on run p13); top 1.18% and 1.66% on run t9's routed grid by `make ir-spread`; sums 1.67% and 2.16%, and 2.09% and 2.70% at 1.25 times the load | partition run 12; top run t9, runs/ir.rst | met by the own check; sign-off's top figure open (tool) |
| partition utilization 52% at RTL freeze | 52.15% counting macros at the floorplan; outline 268.272 x 222.480 um | partition floorplan, `make slvt-share` | met |
| die 1.5:1, channels at most 10 um | 834.624 x 556.470 um (1.4998) on the partition's outline | top run t9 | met |
| memory BIST on all 72 SRAMs in the final netlist | 72 of 72 SRAMs tested and each one's fault seen on the ring, on the top's old ECO netlist and the partition's netlist of run 5 | `make gate-bist` after the top's old ECO | met on those netlists |
| scan shift through every chain | 9 top chains (partitions as pin stubs), 1,815 cycles, no mismatch | `make scan-sim-top` on run t9 | met on that netlist |
| partition size (limits: 134,000 cells) | 117,751 placed cells, 100,445 logic cells by the size check, 106,569 at synthesis | partition run 8 | met |
| top size (limits: 98,000 cells) | 2 of 2 items pass on run t9 | top run t9 `--only size` | met |

Open items, each also in signoff/pending:

- The partition's clock budget of the specification: every sink 245.0 to 374.5 ps from the pin at SS (skew
  129.5 ps) against 290 ps and 50 ps, SRAMs up to 71.5 ps ahead of their launch flops against 25 ps. The
  tree is route 8's, which the ECO holds; sign-off's own clocks check passes.
- The top is routed in detail but not repaired. On run t16 (no ECO) sign-off's timing reads func setup
  -267.1 ps at SS and hold -149.2 ps at FF, and the shift mode misses the 1 ns bound on `scan_en` by up to
  3.99 ns, since the flow never timed that tree. The trunk now keeps mostly to M6 and M7 (68 guides off them,
  run t15: 153; review L23), and the partition pins arrive 375.6 to 412.6 ps on the global routes. The ECO
  rounds must still be made to converge: run t15's first round cleared 35,111 nets and its detailed route
  did not converge.
- Run t16, the top of the mended RTL, was laid out on the partition's provisional abstract, so its layout
  fails macros (12 obstruction differences from the final LEF) and lvs (one short from VDD to VSS through
  partitions 0 and 1). The next top run must be made on run p20's own views, which now exist, by `make
  top-gds` without overrides.
- The hand-off views and the release run are not made: the top has no final database that passes.
- The top's trunk reaches the partition pins about 100 ps after the 265 ps budget, and every sink of the
  block lies 659.3 to 1040.7 ps from its clock pin at SS on run t10 with route 8 (spread 381.4 ps).
- The top's IR figure from the sign-off ir check is a tool fault (it feeds each partition's current into
  one node), tried again with signoff 1.6d; `make ir-spread` stands in for it.
- The partition's mutants bar is met only with its own testbench as an extra bench. The top-level testbench
  alone catches 23 of 30 (bar 26) and 15 of 20 (bar 14). Its seven survivors change nothing at the top's
  ports that the specification defines, and the new reset checks in a decode and in a BIST catch none of
  them, so the release bar needs a bench at the partition's pins as the partition's design bench
  (pending row `partition_mutants_release`).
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
| `make ci` | the test command (what `.ci/run` calls, about 30 minutes on 8 threads): model tests, the two directed handshake tests (`make handshake-tests`), `signoff run --only lock,design,bench,coverage` at both levels with mutants at the top, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan and scan checks |
| `make partition-place` | synthesis, scan, floorplan, power grid and placement of `ldpc_partition` |
| `make partition-gds partition-views` | clock tree, two repair rounds on global routes, routing, ECO, fill, extraction, GDS and the hand-off views (LEF, Liberty per corner) of `ldpc_partition`; detailed routing peaked at 23.5 GB (run p13) |
| `make top-place` | synthesis, floorplan and placement of `ldpc_decoder`, on the partition's provisional view |
| `make top-gds` | clock tree, routing, ECO, fill, extraction and GDS of `ldpc_decoder` on the partition's views; its detailed routing runs twice, about an hour each on 8 threads (run t15: 65.8 minutes, 14.8 GB) |
| `make signoff` | the directed handshake and ring tests, every level to its last stage, `signoff run` at both levels and the project's own checks; it fails while any of them fails |
| `make scan-sim-partition`, `make scan-sim-top` | scan shift through every chain of a netlist (doc/verification.rst, "Own checks") |
| `make gate-bist` | memory BIST through the bench on the top's and the partition's final netlists in Verilator, fault-free and with faulty SRAM models (about 15 minutes, 9 GB) |
| `make four-state` | four-state reset simulation of both levels in Icarus |
| `make flat-timing`, `make clock-insertion LEVEL=...`, `make slvt-share`, `make ir-combined`, `make ir-spread`, `make scan-func-proof` | flat timing, insertion and skew, SLVT share and utilization, combined IR, the top's drop with spread partition currents, and the proof behind the func mode's scan input exception (doc/checks.rst) |
| `make ir-maps` | drop maps of both rails at each level from the sign-off runs' ir folders, into build/sta/ir |
| `make handoff` | copies the final GDS, netlists and SPEF of both levels, the partition's LEF and Liberty per corner and an SDC per mode into build/handoff with a manifest, building nothing (doc/integration.rst) |
| `python3 tests/gen_cases.py` | regenerates the test cases in tests/cases/ from the reference model |

Results go to build/, which is best made a link to a folder under /var/cache.
