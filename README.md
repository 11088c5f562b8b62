# Gavle-LDPC

Gavle-LDPC is the layered offset min-sum LDPC decoder of a two-reader HDD controller, in ASAP7 at 1.0 GHz.
It decodes one 4 KB sector at a time: a quasi-cyclic code of 252 block columns by 21 layers with 144-bit
circulants (36,288-bit codewords, rate 0.917), 48 rows per cycle per partition, 420 cycles an iteration.
The block is a top level, `ldpc_decoder`, with a horizontal spine and six copies of one hardened partition,
`ldpc_partition`, each holding 12 SRAMs (72 in all).

![ldpc_decoder after its ECO: metal layers M1 to M7 from its GDS, the spine between two rows of three partitions](runs/ldpc_decoder/eco.png)

![ldpc_partition routed on its designed clock tree: metal layers M1 to M6 from its GDS, the SRAM columns along the south edge](runs/ldpc_partition/route6.png)

The pictures are the top's GDS after its ECO (metal layers M1 to M7), with the spine between the two rows
of partitions, and the partition's GDS routed on its designed clock tree (M1 to M6, detailed route run 6),
with the 12 SRAMs along its south edge and its pins along its north edge. The partition's clock tree is
pictured in runs/ldpc_partition/clock_tree.png. The IR drop maps of both levels' first
grids are in runs/ (`ir_vdd.png` and `ir_vss.png` beside each level's records, `make ir-maps`).

The design is described in [doc/specification.rst](doc/specification.rst) (code, algorithm, units,
partition interface, memories, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports,
register ring, resets). The review findings are in [doc/design_review.rst](doc/design_review.rst) and the
test plan in [doc/verification.rst](doc/verification.rst). The integration guide for the chip, with the views
that `make handoff` collects, is [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The last whole sign-off runs, recorded in runs/signoff.csv, are the
partition's run 5 (SIGNOFF OPEN, 21 checks pass; runs/ldpc_partition/signoff.rst) and the top's run 3 on its
ECO database (SIGNOFF FAIL only on two stale pending rows, since removed; 20 checks pass;
runs/ldpc_decoder/signoff.rst). Both ran on databases that predate the work below, which changes the RTL at
the top, both grids and the partition's clock, so both levels must be laid out again before the next whole
run. Until then the top's equivalence, crossing and gate-level checks fail on its old netlist, and the
pending list says so.

Since those runs:

- **Partition clock.** The partition's clock is now a designed tree (flow/ldpc_partition/clock_tree.tcl):
  a trunk and a four-level H-tree of SLVT buffers to 16 taps, a clone of each clock gate at each tap
  (a matching buffer for the ungated flops and each SRAM), one leaf level, sizing in steps toward the
  median, and scan chains restitched leaf by leaf. On the current netlist (build folder build/p7, flow of
  commit `c3ce3d6`, the partition's first grid) the clock stage gives flops and SRAMs at 276.9 to 335.7 ps
  at SS on placement parasitics, against 309.7 to 499.2 ps under the tree builder, with 671 scan pads
  instead of 8,822 and hold met at the stage. On global routes the tree spreads to 286.3 to 408.2 ps.
  The detailed route took 53 minutes and peaked at 24.0 GB (1 hour 46 minutes and 46.3 GB before), so it no
  longer needs a swap file, and left the same 6 M4 spacing violations. Routed and extracted, the sinks arrive at 249.7 to 388.9 ps (skew 139.2 ps) against 307.5 to
  615.2 ps before, and the flow reads hold -19.7 ps and setup -296.3 ps without an ECO
  (runs/ldpc_partition/clock_tree.rst and route.rst; the layout picture is runs/ldpc_partition/route6.png).
- **G1.** The RTL fix of review finding G1 is in (commit `a8eecc5`): either reset clears both sides of
  every ring-core handshake, the core side leaves reset only after the ring side, and STATUS bit 31
  reports a core reset. An independent review of the rule from the documents alone raised 13 cases; each
  has a directed test, three needed RTL fixes, and the rest were fixed in the interface specification
  (*Resets*). At RTL the bench (12 runs), coverage, mutants and the four-state check pass. The top has not
  been synthesized and laid out with it.
- **IR.** The top's sign-off ir check feeds each partition's current into one node at its centre, which
  misstates the top's drop. That is listed as a tool fault, and `make ir-spread` stands in for it
  (doc/checks.rst). New grids (two M8 and M9 straps per rail under each pad, M7 at 2.7 um pitch, and in the
  partition an M5 pair at each SRAM halo edge) take the drop on the floorplans to 1.20% (VDD) and 1.69% (VSS)
  at the top and 0.49% and 0.46% in the partition, 1.69% and 2.15% combined against 2.4% (runs/ir.rst). No
  routed database carries them yet.
- **Top trunk and scan pins.** The trunk has 160 nm M6 and M7 wires, legal in the deck, and reaches the
  partition pins at 236 ps at SS on placement against 265 ps; the scan pins enter beside their partitions
  (runs/ldpc_decoder/closure.rst). Not routed.
- **Size and utilization.** The size limits now follow the measured size (134,000 and 98,000 cells), and
  `signoff run --only size` passes at both levels. The utilization target is judged on the partition's
  floorplan (52.15%), and `make slvt-share` passes.

Figures name their run in runs/ (see runs/runs.rst). The partition's run 5 and the top's run 3 figures come
from the flows and netlists named in those records (partition netlist of the RTL of commit `2930111`; top
flow of commits `259629e` and `92648f1`). The designed tree's figures come from the partition flow of commit
`c3ce3d6` through placement on the partition's first grid, its clock and global-route stages of the same
commit, and fill and extraction on the detailed route without the ECO stage; the new grids and the top's
trunk come from the floorplan and placement runs named in runs/ir.rst and runs/ldpc_decoder/closure.rst.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| iteration at most 420 cycles | 420 cycles (workload, 30 iterations, early termination off) | top sign-off run 3, run `test=workload` | met |
| decisions bit-exact with the reference model | 15 of 15 bench runs pass at the top, 7 of 7 items at the partition | sign-off runs 3 (top) and 5 (partition) | met |
| coverage at least 90% of lines and branches | top 99.5% lines, 99.3% branches; partition 3 of 3 items (99.1% and 99.0% by the design's own bench) | same | met |
| mutants at their bars | both levels pass; the partition's with its own testbench as an extra bench (76.7% by the design's bench alone, which is all a release counts) | same | met outside a release |
| gate-level runs from random starts | partition 8 of 8; top 15 of 22 on its routed netlist, which predates the fix of review finding G1; the fix is in the RTL, where the bench and the reset-handshake tests pass | partition run 5, top run 3 | open at the top until it is laid out again |
| setup and hold in both modes at SS, TT and FF | partition setup -161.3 ps at SS, hold -204.7 to -213.5 ps (run 5); on the designed tree's route without an ECO the flow reads setup -296.3 ps and hold -19.7 ps; top after its ECO setup -311.8 ps at SS and -61.2 ps at TT, hold -58.1 ps at SS and -26.4 ps at FF | partition run 5 and detailed route run 6, top run 3 | open |
| clock insertion at most 595 ps, skew within 100 ps (partition 290 ps, 50 ps) | partition, designed tree routed and extracted: 249.7 to 388.9 ps from its pin at SS, skew 139.2 ps, SRAM lead up to 53.3 ps (builder's tree 307.5 to 615.2 ps, 307.7 ps, 147.9 ps); top trunk to the partition pins 236 ps at SS on placement against 265 ps; across the hierarchy 627.5 to 945.5 ps after the top's ECO, on the old trees | `make clock-insertion` on the partition's detailed route run 6; runs/ldpc_decoder/closure.rst; top run 3 | open |
| SLVT at most 32% of instances | 1.42% of the chip's instances | `make slvt-share` after the top's ECO | met |
| LLR input 450 ps, decision output 550 ps, ring 8 ns | constrained; the top's worst setup paths are scan inputs | top run 3 | open |
| static IR at most 3% at 1.25 x virus load (2.4% at the virus load combined; 1.8% top, 0.6% partition) | on the floorplans with the new grids, top 1.20% (VDD) and 1.69% (VSS) by `make ir-spread`, partition 0.49% and 0.46%, combined 1.69% and 2.15%, and 2.12% and 2.69% at 1.25 times the load; the routed databases carry the first grids (sign-off: top 6.32% and 5.53%, a tool fault, partition 0.78% and 0.69%) | runs/ir.rst; top run 3, partition run 5 | open until routed and signed off |
| partition utilization 52% at RTL freeze | 52.15% counting macros at the floorplan (56.23% on the routed partition); outline 268.272 x 222.480 um | partition floorplan, `make slvt-share` | met |
| die 1.5:1, channels at most 10 um | 834.624 x 556.470 um (1.4998) on the routed partition's outline | top clock tree 5 | met |
| memory BIST on all 72 SRAMs in the final netlist | 72 of 72 SRAMs tested and each one's fault seen on the ring, on the top's ECO netlist and the partition's final netlist together | `make gate-bist` after the top's ECO | met |
| scan shift through every chain | 9 top chains (partitions as pin stubs), 1,740 cycles, no mismatch | `make scan-sim-top` after the top's ECO | met |
| partition size (limits: 134,000 cells) | 106,494 cells at synthesis | `signoff run --only size` on the partition's synthesized netlist | met |
| top size (limits: 98,000 cells) | 77,998 cells at synthesis | `signoff run --only size` on the top's synthesized netlist | met |

Open items, each also in signoff/pending:

- Neither level has been laid out with all of the changes above. The top needs synthesis and layout with the
  G1 fix, the new trunk, scan pins and grid; until then its equivalence, crossing and gate-level checks fail on
  its old netlist. The partition's designed tree is routed (build folder build/p7) but on its first grid,
  without the routed ECO, and not through sign-off; its netlist is the current RTL's, so `make` rebuilds it
  with the new grid.
- Partition clock: 249.7 to 388.9 ps and 139.2 ps of skew routed, against 290 ps and 50 ps; SRAMs lead their
  launch flops by up to 53.3 ps against 25 ps. The tree stays within 59 ps on placement parasitics, and grows
  a late tail on routes whose cause is not yet found (runs/ldpc_partition/clock_tree.rst, run 15). Each stage
  costs 25 to 40 ps at the slow corner, so the 290 ps insertion also needs fewer or faster stages.
- Partition setup misses by 296.3 ps on the designed tree's route, from the phase-2 control's segment selects
  into the phase-2 rotator and from the BIST into SRAM write data; no routed ECO with new cells has run there.
- The top's IR figure from the sign-off ir check is a tool fault (it feeds each partition's current into
  one node); `make ir-spread` stands in for it. The new grids meet the split on the floorplans, but no routed
  database carries them, and M7 at 2.7 um pitch takes about half of M7's tracks.
- Top setup: the scan inputs of the bottom-row chains still miss by about 72 ps on placement with the new
  pins, and the load bus needs a copy of its registers per column in the RTL to meet the partition's port
  budget (flat setup -448.6 ps on the routed top); placing the existing registers by column cost the unload
  331 ps. The ring registers' clock spread grew to 188 ps with the new leaf trees and was not looked into.
- The partition's 6 M4 spacing violations need a gap between its stacked SRAMs or a blockage at their
  `rdata[0]` pins.
- The top's DRC markers came from the trunk's double-width rule; the new 160 nm rule is legal in the deck but
  has not been routed or checked.
- The partition's mutants bar is met only with its own testbench (tests/partition) as an extra bench. A release
  counts the design's bench alone, which catches 76.7% of the partition's mutants.
- The merged and stored check messages keep 6-bit magnitude fields although messages saturate at 31.
- The two levels' sign-off runs must not run side by side: the top's power, ir and levels read the
  partition's report, which a partition run deletes at its start.
- The top's ECO stage routes the whole block again (1 hour 48 minutes), because the detailed router took
  up every net even when only the changed nets' wires were cleared.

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
