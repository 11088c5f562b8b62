# Gavle-LDPC

Gavle-LDPC is the layered offset min-sum LDPC decoder of a two-reader HDD controller, in ASAP7 at 1.0 GHz.
It decodes one 4 KB sector at a time: a quasi-cyclic code of 252 block columns by 21 layers with 144-bit
circulants (36,288-bit codewords, rate 0.917), 48 rows per cycle per partition, 420 cycles an iteration.
The block is a top level, `ldpc_decoder`, with a horizontal spine and six copies of one hardened partition,
`ldpc_partition`, each holding 12 SRAMs (72 in all).

![ldpc_partition routed: metal layers M1 to M6 from its GDS, the SRAM columns along the south edge](runs/ldpc_partition/route.png)

The picture is the routed partition's GDS after its ECO (metal layers M1 to M6, from `make
partition-picture`): the 12 SRAMs stand along the south edge, the pins along the north edge.

The design is described in [doc/specification.rst](doc/specification.rst) (code, algorithm, units,
partition interface, memories, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports,
register ring, resets). The review findings are in [doc/design_review.rst](doc/design_review.rst) and the
test plan in [doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. The partition has been routed, repaired by ECO, filled, extracted and
streamed to GDS, with its LEF abstract and a Liberty view for each corner, and it has had a whole sign-off
run, whose verdict is SIGNOFF OPEN: 20 checks pass and mutants, size, routing, ir, slack, clocks and
electrical stay open (runs/ldpc_partition/signoff.rst). The top has been taken through its clock tree on those
views. Its global route on them ended without overflow after 1 hour 17 minutes, but read -823.1 ps of setup
into the partitions' inputs and was stopped in repair, so the top has no routed database, GDS or sign-off
run. The RTL is frozen at commit `ca6aa7e` (*Gavle-LDPC specification*, "RTL freeze"), and `make ci` runs coverage at
both levels from then on. Figures name their run in runs/ (see
runs/runs.rst). Partition figures come from the flow of commit `a54ea6a` on the RTL of commit `2930111`,
with the top's RTL of commit `ca6aa7e` around it in simulation; the top's from the flow of commit `bbe6614`
on the RTL of commit `4920876` (commit `ca6aa7e` after it changes assertions only).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| iteration at most 420 cycles | 420 cycles (workload, 30 iterations, early termination off) | `signoff --only bench`, run `test=workload` | met |
| decisions bit-exact with the reference model | 15 of 15 bench runs pass at the top, 5 of 5 items at the partition | partition sign-off run, top `--only bench` | met |
| coverage at least 90% of lines and branches | top 99.5% lines, 99.3% branches; partition 3 of 3 items | partition sign-off run, top `--only coverage` | met |
| mutants at their bars | top 29 of 30 and 18 of 20 control; partition 26 of 30 and 17 of 20 control, with its own testbench as an extra bench (23 of 30 and 15 of 20 with the design's bench alone, which is all a release counts) | `--only mutants` at both levels after the partition testbench's rewrite | met outside a release |
| gate-level runs from random starts | partition 16 of 16 runs pass on the synthesized and final netlists inside the top's RTL (after the top's assertions wait for a reset) | partition sign-off run | met at the partition |
| setup and hold in both modes at SS, TT and FF | partition setup -161.3 ps at SS (12 endpoints), -12.2 ps at TT, met at FF; hold -204.7 to -213.5 ps on scan inputs, in both modes; top after its clock tree: setup -140.4 ps (scan inputs in the flow mode), hold -99.2 ps | partition sign-off run, top clock tree 5 | open |
| clock insertion at most 595 ps, skew within 100 ps (partition 290 ps, 50 ps) | partition flops 183 to 646 ps after routing; top trunk 417 to 419 ps to the six partition pins (265 ps budget), top registers within 9 ps of the partition flops' mean | partition final, top clock tree 5 | open |
| SLVT at most 32% of instances | clock buffers, SRAM clock pads and 370 ECO swaps | partition ECO 4 | met |
| LLR input 450 ps, decision output 550 ps, ring 8 ns | constrained; `dec_ready` into the decision register misses by 64.6 ps after the top's clock tree | top clock tree 5 | open |
| static IR at most 3% at 1.25 x virus load (1.8% top, 0.6% partition) | partition 0.78% on VDD and 0.69% on VSS against 0.6%, fed over its M6 pins; top not routed | partition sign-off run | open |
| partition utilization 52% at RTL freeze | 52.06% counting macros at the floorplan; outline 268.272 x 222.480 um | partition floorplan | met |
| die 1.5:1, channels at most 10 um | 834.624 x 556.470 um (1.4998) on the routed partition's outline | top clock tree 5 | met |
| memory BIST on all 72 SRAMs in the final netlist | passes at RTL (bench run `test=bist`) and on the partition's final netlist inside the top RTL | partition sign-off run | open at the top |
| partition size (limits: 48,000 cells, 1.5 x allowed) | 106,506 cells at synthesis (100,370 without buffers and ties) | partition sign-off run | open: over the limit |
| top size (limits: 34,000 cells, 1.5 x allowed) | about 77,900 cells at synthesis | top synthesis | open: over the limit |

Open items, each also in signoff/pending:

- Partition hold misses by about 200 ps on scan inputs of the phase-2 rotator, whose clocks arrive up to
  646 ps against a median near 390 ps, and 1,097 scan inputs break the slew limit since the chains were
  restitched by clock arrival. The ECO repairs setup by threshold-voltage swaps only; hold and slew need new
  cells and with them incremental routing, which is not scripted yet (runs/ldpc_partition/route.rst).
- Partition setup misses by 161.3 ps on one register whose clock arrives 252 ps late, over a long select
  wire (TNS -0.68 ns).
- The partition's detailed route leaves 6 M4 spacing violations where an SRAM's `rdata[0]` wire passes the
  neighbouring SRAM's edge, and its global route leaves 705 one-track overflows over the posterior SRAMs.
  Detailed routing needs about 48 GB at its peak, so it runs with a 48 GB swap file beside the machine's
  47 GB.
- The partition's mutants bar is met only with its own testbench (tests/partition) as an extra bench. A release
  counts the design's bench alone, the top testbench around partition 0, which catches 23 of 30; five of the
  mutants it misses show only at the partition's pins.
- The partition's assertions, like the top's before commit `ca6aa7e`, check before any reset has been
  seen, so a whole-RTL run from random starts stops at its layer control's assertion.
- The top has no routed database, GDS or sign-off run. Its global route on the partition's routed views
  reads -823.1 ps from the spine's registers into the partitions' inputs, whose view arcs appear not to
  carry the partition's clock latency that the top balances to (runs/ldpc_decoder/global_route.rst). Its
  trunk reaches the partition pins at 418 ps against 265 ps, its scan inputs into the partitions and `dec_ready` miss setup, and hold repair leaves
  -99.2 ps after 13,273 buffers (runs/ldpc_decoder/clock_tree.rst).
- Both levels are over their planned cell counts. The partition holds 23,609 flops of 144-row message and
  column state, and ASAP7's only scan flop has an inverted output; the top's six-way merge alone is about
  56,800 cells. Flat synthesis and area mapping were tried and missed the bar.
- The merged and stored check messages keep 6-bit magnitude fields although messages saturate at 31.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls, about 30 minutes on 8 threads): model tests, `signoff run --only lock,design,bench,coverage` at both levels with mutants at the top, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan and scan checks |
| `make partition-place` | synthesis, scan, floorplan, power grid and placement of `ldpc_partition` |
| `make partition-gds partition-views` | clock tree, routing, ECO, fill, extraction, GDS and the hand-off views (LEF, Liberty per corner) of `ldpc_partition`; detailed routing needs about 48 GB |
| `make top-place` | synthesis, floorplan and placement of `ldpc_decoder`, on the partition's provisional view |
| `make signoff` | every level to its last stage, `signoff run` at both levels and the project's own checks; it fails while any of them fails |
| `make scan-sim-partition`, `make scan-sim-top` | scan shift through every chain of a netlist (doc/verification.rst, "Own checks") |
| `make gate-bist` | memory BIST through the bench on the top's and the partition's final netlists in Verilator, fault-free and with faulty SRAM models (about 15 minutes, 9 GB) |
| `make four-state` | four-state reset simulation of both levels in Icarus |
| `make flat-timing`, `make clock-insertion LEVEL=...`, `make slvt-share`, `make ir-combined` | flat timing, insertion and skew, SLVT share and utilization, combined IR (doc/checks.rst) |
| `python3 tests/gen_cases.py` | regenerates the test cases in tests/cases/ from the reference model |

Results go to build/, which is best made a link to a folder under /var/cache.
