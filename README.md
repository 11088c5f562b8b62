# Gavle-LDPC

Gavle-LDPC is the layered offset min-sum LDPC decoder of a two-reader HDD controller, in ASAP7 at 1.0 GHz.
It decodes one 4 KB sector at a time: a quasi-cyclic code of 252 block columns by 21 layers with 144-bit
circulants (36,288-bit codewords, rate 0.917), 48 rows per cycle per partition, 420 cycles an iteration.
The block is a top level, `ldpc_decoder`, with a horizontal spine and six copies of one hardened partition,
`ldpc_partition`, each holding 12 SRAMs (72 in all).

![ldpc_decoder routed: metal layers M1 to M7 from its GDS, the spine between two rows of three partitions](runs/ldpc_decoder/route.png)

![ldpc_partition routed: metal layers M1 to M6 from its GDS, the SRAM columns along the south edge](runs/ldpc_partition/route.png)

The pictures are the top's GDS after its first route (metal layers M1 to M7, `make top-picture`), with the
spine between the two rows of partitions, and the routed partition's GDS after its ECO (M1 to M6, `make
partition-picture`), with the 12 SRAMs along its south edge and its pins along its north edge.

The design is described in [doc/specification.rst](doc/specification.rst) (code, algorithm, units,
partition interface, memories, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports,
register ring, resets). The review findings are in [doc/design_review.rst](doc/design_review.rst) and the
test plan in [doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. Both levels are routed and streamed to GDS, and both have had a whole
sign-off run. The partition's (runs/ldpc_partition/signoff.rst) ends SIGNOFF OPEN: 20 checks pass, and
size, routing, ir, slack, clocks and electrical stay open; its mutants bar has been met since, with its own
testbench. The top's first run, on its first routed database (runs/ldpc_decoder/route.rst), ends
without a verdict: it was stopped in DRC at the end of the session, after every other check had reported (runs/ldpc_decoder/signoff.rst), and size, gatesim, slack, electrical, clocks, ir and routing fail. The RTL is frozen at commit `ca6aa7e` (*Gavle-LDPC specification*, "RTL freeze"), and
`make ci` runs coverage at both levels from then on. Figures name their run in runs/ (see runs/runs.rst).
Partition figures come from the flow of commit `a54ea6a` on the RTL of commit `2930111`, with the top's RTL
of commit `ca6aa7e` around it in simulation. The top's come from the flow of commit `259629e` from global
route on, on a clock tree and placement from the flow of commit `bbe6614`, and the RTL of commit `ca6aa7e`.
Its synthesis, floorplan and placement predate the partition's ECO views, so `make` from a clean checkout
redoes them.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| iteration at most 420 cycles | 420 cycles (workload, 30 iterations, early termination off) | `signoff --only bench`, run `test=workload` | met |
| decisions bit-exact with the reference model | 15 of 15 bench runs pass at the top, 5 of 5 items at the partition | partition sign-off run, top `--only bench` | met |
| coverage at least 90% of lines and branches | top 99.5% lines, 99.3% branches; partition 3 of 3 items | partition sign-off run, top `--only coverage` | met |
| mutants at their bars | top 29 of 30 and 18 of 20 control; partition 26 of 30 and 17 of 20 control, with its own testbench as an extra bench (23 of 30 and 15 of 20 with the design's bench alone, which is all a release counts) | `--only mutants` at both levels after the partition testbench's rewrite | met outside a release |
| gate-level runs from random starts | partition 16 of 16 runs pass on the synthesized and final netlists inside the top's RTL (after the top's assertions wait for a reset) | partition sign-off run | met at the partition |
| setup and hold in both modes at SS, TT and FF | partition setup -161.3 ps at SS (12 endpoints), -12.2 ps at TT, met at FF; hold -204.7 to -213.5 ps on scan inputs, in both modes; top setup -249.4 ps at SS (scan inputs into the north partitions), -52.4 ps at TT, hold -142.5 ps at SS | both sign-off runs | open |
| clock insertion at most 595 ps, skew within 100 ps (partition 290 ps, 50 ps) | partition flops 183 to 646 ps after routing; top trunk about 320 ps to the six partition pins (265 ps budget); 318 top clock pins over the 60 ps slew limit at TT; the project's insertion check across the hierarchy stops on missing partition parasitics | partition final, top sign-off run | open |
| SLVT at most 32% of instances | clock buffers, SRAM clock pads and 370 ECO swaps | partition ECO 4 | met |
| LLR input 450 ps, decision output 550 ps, ring 8 ns | constrained; the top's worst setup paths are scan inputs | top sign-off run | open |
| static IR at most 3% at 1.25 x virus load (1.8% top, 0.6% partition) | partition 0.78% on VDD and 0.69% on VSS against 0.6%, fed over its M6 pins; top 6.32% on VDD and 5.53% on VSS against 1.8%, at the east partitions | both sign-off runs | open |
| partition utilization 52% at RTL freeze | 52.06% counting macros at the floorplan; outline 268.272 x 222.480 um | partition floorplan | met |
| die 1.5:1, channels at most 10 um | 834.624 x 556.470 um (1.4998) on the routed partition's outline | top clock tree 5 | met |
| memory BIST on all 72 SRAMs in the final netlist | 72 of 72 SRAMs tested and each one's fault seen on the ring, on the top's and the partition's final netlists together (`make gate-bist`) | gate-level BIST after route 1 | met |
| partition size (limits: 48,000 cells, 1.5 x allowed) | 106,506 cells at synthesis (100,370 without buffers and ties) | partition sign-off run | open: over the limit |
| top size (limits: 34,000 cells, 1.5 x allowed) | 72,930 cells at synthesis, buffers and ties aside | top sign-off run | open: over the limit |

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
- The top's first route misses setup by 249.4 ps on scan inputs from the south edge into the north
  partitions and on the load bus, whose drivers stand a partition column away from the pins and whose nets
  the router laid on M2 to M4. Hold misses by 142.5 ps on scan paths between units whose clocks arrive
  250 ps apart, since the flow repairs hold only at the clock tree. 992 pins break the slew limit, 318 clock
  pins the clock slew limit at TT, and its IR drop is 6.32% against 1.8% (runs/ldpc_decoder/route.rst,
  runs/ldpc_decoder/global_route.rst). The detailed route leaves 3 violations on one trunk net.
- The top's gate-level runs simulate the partitions as RTL, whose assertions fire before any reset from
  random starts, so none of them passes. Gating those assertions is the first RTL change after freeze.
- The project's insertion check across the hierarchy stops because 18 clock drivers inside the partitions
  have no parasitics to some load in the partition's SPEF as it reads it, and its utilization check reads
  56.23% for the routed partition against 52% (the floorplan's 52.06% is the figure fixed at freeze).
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
