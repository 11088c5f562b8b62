# Gavle-LDPC

Gavle-LDPC is the layered offset min-sum LDPC decoder of a two-reader HDD controller, in ASAP7 at 1.0 GHz.
It decodes one 4 KB sector at a time: a quasi-cyclic code of 252 block columns by 21 layers with 144-bit
circulants (36,288-bit codewords, rate 0.917), 48 rows per cycle per partition, 420 cycles an iteration.
The block is a top level, `ldpc_decoder`, with a horizontal spine and six copies of one hardened partition,
`ldpc_partition`, each holding 12 SRAMs (72 in all).

![ldpc_decoder, run t17: metal layers M1 to M7 from its GDS, the spine between two rows of three partitions](runs/ldpc_decoder/route_t17.png)

![ldpc_partition, run p20: metal layers M1 to M6 from its GDS, the SRAM columns along the south edge](runs/ldpc_partition/route_p20.png)

The pictures are the top's GDS of run t17 (metal layers M1 to M7, routed without an ECO and merged with run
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

**The top `ldpc_decoder` is not signed off.** Run t17 lays out the mended RTL of commit `57a1f53` on run
p20's own views with `make top-route` and `make top-gds` (commit `b0f6661`, no ECO round). It routes in
detail without a violation (84.5 minutes on 8 threads, 13.8 GB). Its full sign-off run (build/signoff/ldpc_decoder,
commit `a1bbd79`) passes bench (16 of 16), coverage, mutants, rtl, equivalence (6 of 6), gate-level runs (24
of 24), crossings (10 of 10), sdc (23 of 23), constrained (19 of 19), exceptions, size, structure, design,
placement, grid, power, parasitics, corners, routing (6 of 6), levels and goals. macros and lvs pass every item and fail only on their pending
rows, which run t17 no longer needs (the short through the partitions came from run t16's provisional
abstract). drc likewise passes its items on run t17's route (the deck on 941 of the die's 4,704 windows, the
rules that stock blocks break too not judged) and fails only on its old pending row. The run ends SIGNOFF
FAIL: 22 passed; failed macros, drc, lvs (their rows) and record; open ir, slack, clocks and electrical.
Still open:

- slack: func setup -203.2 ps at SS (1,238 of 37,730 endpoints, from a merge pair's `merged_valid` into a
  clone of the centre gate's enable), +73.1 ps at TT and +140.5 ps at FF; `scan_out[55]` misses its output
  budget by 84.4 ps at SS; func hold -66.1 ps at SS, -72.6 ps at TT and -88.3 ps at FF, on scan steps
  between top registers that the tree clocks apart. The shift mode's setup is met at every corner (worst
  +732 ps at SS, `scan_en` into the merge unit's `mg_data` copies). Its hold missed by up to 210.3 ps at SS
  on `scan_en`, from a second port budget against `ring_clk` that asked the core registers for needless
  hold; the shift mode now budgets `scan_en` against `core_clk` alone (commit `5d5e05e`), and `signoff run
  --only slack,sdc,constrained,exceptions,clocks` on that commit (build/signoff/t17-timing) meets its hold at
  every corner (worst +34.4 ps at FF) with the same setup. The crossings, now timed in the shift mode, miss
  hold by 119.5 ps at SS, 152.9 ps at TT and 174.7 ps at FF (the ring's held command words
  into the executor): the ring clock's registers are clocked 481 to 618 ps after the pin at SS against the
  core's 713 ps target, and the tree stage's hold repair left them short.
- electrical: 2,084 pins over the slew limit at SS (worst 0.68 ns), 273 at TT and 232 at FF, and one
  cell output over its capacitance limit (25.3 fF against 23.04 fF); 32 ports meet logic without a buffer
  (`scan_in[16]` and others; run t15: 81); no ECO round has buffered them.
- clocks: 2 to 3 of 2,759 port registers more than 50 ps from their mean (worst `u_unload.busy`, +94.0 ps
  at SS; run t15: 2,201), and 5 register clock pins over 60 ps of slew at TT (worst 69.2 ps).
- ir: 2.11% (VDD) and 2.16% (VSS) at partition 2's one lumped node, the check's known fault (tool);
  `make ir-spread` stands in for it.
- record: the figures moved from the old top run that the record held; runs/signoff.csv now holds run
  t17's.
- Flat timing (`make flat-timing`, build/sta_t17) agrees: func setup -206.4 ps at SS, func hold -94.2 ps at
  SS and -88.3 ps at FF, shift setup met, shift hold -119.5 ps at SS and -174.7 ps at FF on the crossings.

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
  latency, no hold check) and is named in a reset crossing. The shift modes time `scan_en` instead of holding
  it at 1: an ordinary input at the partition, and at the top an input with the shift budget of 0 to 4 ns
  against `core_clk`, whose registers' mean arrival is the later of the two clocks'. A 1 ns bound from its port (run t16) could not be met through the partition's own 3 ns tree.
  Since the tester drives both shift clocks from one edge, the top's shift mode times `core_clk` and
  `ring_clk` together (the sign-off configuration declares them related; the func mode keeps its crossing
  bounds), and the flow repairs the crossings' hold at that edge and bounds the `scan_en` trees at 5 ns. The
  integration guide gives the settling rule. `make ci` runs the two directed handshake tests, and `make
  signoff` the ring test as well.
- **No top ECO for now.** `ECO_ROUNDS = 0` makes the fill stage read the detailed route, so `make top-gds`
  itself gives run t17's layout; run t15's first ECO round had not converged.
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
- **Top ECO.** The top's ECO stage runs rounds like the partition's, with SLVT allowed, its split buffers
  kept outside the partitions and setup repair keeping buffers, since removing one stopped on GRT-0703 while
  the stage's new nets had no global route yet. One round was tried (run t15); it is off now
  (`ECO_ROUNDS = 0`).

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

Figures name their run in runs/ (see runs/runs.rst). The partition's figures come from run p20 (`make
partition-gds partition-views` at commit `87e2eca`, build/ldpc_partition), judged by sign-off run 15 at
commit `fb82b14` (build/signoff/ldpc_partition), and its clock insertion figures from `make clock-insertion
LEVEL=partition` on run p20 (build/sta/reports), which equal those of run p19r. The top's figures come from
run t17 (`make top-route` and then `make top-gds` at commit `b0f6661`, build folder t17 linked as
build/ldpc_decoder; its synthesis is the one that run t16's folder held, made with the same RTL on run p20's
views, whose stamp matched), judged by the full sign-off run at commit `a1bbd79` (build/signoff/ldpc_decoder),
by `signoff run --only slack,sdc,constrained,exceptions,clocks` at commit `5d5e05e` (build/signoff/t17-timing)
and by `make flat-timing` (build/sta_t17). Run t17 ran at `THREADS=8`; the flow repeats a run exactly only at
the same thread count. The SDC's shift-mode branch and comments changed after the run (commit `5d5e05e` and
later), which the flow's own mode does not read, but the stages' stamps hash the whole file, so `make top-gds
THREADS=8` at the current commit lays run t17 out again from its floorplan. The RTL figures come from commit `57a1f53` and from those full
runs. Older figures keep their runs: run t16 (build t16) and t15 (builds t15 and t15n) in
runs/ldpc_decoder/closure.rst; the top's clock insertion of run t10 (build/signoff/t10m-timing); the top's
G1, scan and drop figures from run t9 (flow of commit `fcfc18b`); the partition's earlier sign-off run 12 on
run p19r, whose ECO rounds ran with the stages of commits `36db05c`, `d105833`, `11bef2f` and `2b3d35b` and
whose port buffer names `scripts/eco_port_rename.tcl` changed at commit `2b3d35b` (no longer needed by the
build).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| iteration at most 420 cycles | 420 cycles (workload, 30 iterations, early termination off) | partition sign-off runs 6 and 7 and top run 3, run `test=workload` | met |
| decisions bit-exact with the reference model | 16 of 16 bench items pass at the top (the reset-status sweep and the speculation cases included), 7 of 7 items at the partition | top full sign-off run on run t17; partition sign-off run 15 | met |
| coverage at least 90% of lines and branches | top 3 of 3 items; partition 3 of 3 items (99.1% and 99.0% by the design's own bench) | same | met |
| mutants at their bars | top 29 of 30 and 18 of 20; partition passes with its own testbench as an extra bench (76.7% by the design's bench alone, which is all a release counts) | top full sign-off run on run t17; partition run 15 | met outside a release |
| gate-level runs from random starts | partition 8 of 8; top 24 of 24 on run t17's netlists (equivalence 6 of 6, crossings 10 of 10) | partition run 15; top full sign-off run on run t17 | met |
| setup and hold in both modes at SS, TT and FF | partition (run p20, five ECO rounds) setup +6.4 ps at SS, hold +9.6 ps, met at every corner; top (run t17, no ECO, run p20's views): func setup -203.2 ps at SS, +73.1 ps at TT, +140.5 ps at FF; func hold -66.1 ps at SS, -72.6 ps at TT, -88.3 ps at FF; shift setup met (+732 ps at SS); shift hold up to -210.3 ps at SS on `scan_en` and -174.7 ps at FF on the ring-to-core crossings (at commit `5d5e05e`, with `scan_en` budgeted against `core_clk` alone: `scan_en` met, the crossings -119.5 ps at SS, -152.9 ps at TT and -174.7 ps at FF) | partition run 15; top full sign-off run and build/signoff/t17-timing | met at the partition; open at the top |
| clock insertion at most 595 ps, skew within 100 ps (partition 290 ps, 50 ps) | partition (run p20): sign-off's clocks check passes (port registers within 48.2 ps of their mean at SS, clock pins at most 52.5 ps of slew at TT); every sink 245.0 to 374.5 ps from its pin at SS (skew 129.5 ps) and 167.7 to 279.4 ps at FF (111.7 ps), SRAM lead up to 71.5 ps, against the specification's 290 ps, 50 ps and 25 ps (`make clock-insertion LEVEL=partition`); top (run t17): 2 to 3 of 2,759 port registers over 50 ps from their mean (worst 94.0 ps at SS) and 5 clock pins over 60 ps at TT (worst 69.2 ps); partition pins at 408.0 to 449.6 ps on the global routes against 265 ps for the trunk; every sink 659.3 to 1040.7 ps from the block pin at SS on run t10 (`make clock-insertion LEVEL=top`) | partition run 15 and `make clock-insertion` on run p20; top runs t17 and t10 | open |
| SLVT at most 32% of instances | 1.42% of the chip's instances | `make slvt-share` after the top's old ECO | met |
| LLR input 450 ps, decision output 550 ps, ring 8 ns | constrained; on run t17 (no ECO) `scan_out[55]` misses its output budget by 84.4 ps at SS | top full sign-off run on run t17 | open |
| static IR at most 3% at 1.25 x virus load (2.4% combined at the virus load; 1.8% top, 0.6% partition) | partition 0.476% (VDD) and 0.498% (VSS) on run p20 (sign-off run 15); top 1.18% and 1.66% on run t9's routed grid by `make ir-spread`; sums 1.67% and 2.16%, and 2.09% and 2.70% at 1.25 times the load; sign-off's own top figure on run t17 reads 2.11% and 2.16% at partition 2's lumped node | partition run 15; top run t9, runs/ir.rst; top full sign-off run on run t17 | met by the own check; sign-off's top figure open (tool) |
| partition utilization 52% at RTL freeze | 52.15% counting macros at the floorplan; outline 268.272 x 222.480 um | partition floorplan, `make slvt-share` | met |
| die 1.5:1, channels at most 10 um | 834.624 x 556.470 um (1.4998) on the partition's outline | top run t9 | met |
| memory BIST on all 72 SRAMs in the final netlist | 72 of 72 SRAMs tested and each one's fault seen on the ring, on the top's old ECO netlist and the partition's netlist of run 5 | `make gate-bist` after the top's old ECO | met on those netlists |
| scan shift through every chain | 9 top chains (partitions as pin stubs), 1,815 cycles, no mismatch | `make scan-sim-top` on run t9 | met on that netlist |
| partition size (limits: 134,000 cells) | 117,751 placed cells, 100,445 logic cells by the size check, 106,569 at synthesis | partition run 8 | met |
| top size (limits: 98,000 cells) | 2 of 2 items pass on run t17 | top full sign-off run on run t17 | met |

Open items, each also in signoff/pending:

- The partition's clock budget of the specification: every sink 245.0 to 374.5 ps from the pin at SS (skew
  129.5 ps) against 290 ps and 50 ps, SRAMs up to 71.5 ps ahead of their launch flops against 25 ps. The
  tree is route 8's, which the ECO holds; sign-off's own clocks check passes.
- The top is routed in detail but not repaired (run t17, no ECO round): func setup -203.2 ps at SS, hold
  down to -88.3 ps at FF, and in the shift mode the crossings' hold down to -174.7 ps at FF, because the ring
  clock's registers are clocked about 100 to 230 ps before the core's target; 2,084 pins over the slew limit
  at SS. The next run should balance the ring clock's tree to the core's latency, and the ECO rounds must be
  made to converge (run t15's first round cleared 35,111 nets and its detailed route did not converge).
- The `scan_en` trees meet the shift mode's setup (+732 ps at SS on run t17), but the flow's own 5 ns bound
  is missed by 363.7 ps: the paths to the merge unit's `mg_data` copies pass 38 cells.
- The hand-off views and the release run are not made: the top has no final database that passes.
- The top's trunk reaches the partition pins 143 to 185 ps after the 265 ps budget on run t17's global
  routes (408.0 to 449.6 ps), and every sink of the block lies 659.3 to 1040.7 ps from its clock pin at SS on
  run t10 with route 8 (spread 381.4 ps).
- The top's IR figure from the sign-off ir check is a tool fault (it feeds each partition's current into
  one node), tried again with signoff 1.6d on run t17 (2.11% and 2.16% at partition 2's node); `make
  ir-spread` stands in for it.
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
| `make top-place` | synthesis, floorplan and placement of `ldpc_decoder`, on the partition's views (a provisional abstract and pin view until the partition's views exist) |
| `make top-gds` | clock tree, routing, fill, extraction and GDS of `ldpc_decoder` on the partition's views, with no ECO round (`ECO_ROUNDS = 0`); detailed routing took 84.5 minutes on 8 threads at 13.8 GB (run t17), and the whole run about 3 hours 20 minutes from floorplan |
| `make signoff` | the directed handshake and ring tests, every level to its last stage, `signoff run` at both levels and the project's own checks; it fails while any of them fails |
| `make scan-sim-partition`, `make scan-sim-top` | scan shift through every chain of a netlist (doc/verification.rst, "Own checks") |
| `make gate-bist` | memory BIST through the bench on the top's and the partition's final netlists in Verilator, fault-free and with faulty SRAM models (about 15 minutes, 9 GB) |
| `make four-state` | four-state reset simulation of both levels in Icarus |
| `make flat-timing`, `make clock-insertion LEVEL=...`, `make slvt-share`, `make ir-combined`, `make ir-spread`, `make scan-func-proof` | flat timing, insertion and skew, SLVT share and utilization, combined IR, the top's drop with spread partition currents, and the proof behind the func mode's scan input exception (doc/checks.rst) |
| `make ir-maps` | drop maps of both rails at each level from the sign-off runs' ir folders, into build/sta/ir |
| `make handoff` | copies the final GDS, netlists and SPEF of both levels, the partition's LEF and Liberty per corner and an SDC per mode into build/handoff with a manifest, building nothing (doc/integration.rst) |
| `python3 tests/gen_cases.py` | regenerates the test cases in tests/cases/ from the reference model |

Results go to build/, which is best made a link to a folder under /var/cache.
