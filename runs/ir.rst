Static IR drop of ldpc_decoder and ldpc_partition
=================================================

The specification allows 3% per rail at 1.25 times the virus load, so 2.4% of the 0.7 V supply at the load
itself: 1.8% for the top, from the bumps to the partition pins, and 0.6% for the partition, from its pins to
its cells. The load is the virus-load instance power of the last sign-off power checks, 14.37 mW in the top's
cells and 124.20 mW in each partition (48 mW of it the SRAM estimates). The last sign-off ir checks read 6.32%
(VDD) and 5.53% (VSS) for the top and 0.78% and 0.69% for the partition.

How sign-off loads a partition
------------------------------

The top's check (``build/signoff/ldpc_decoder/ir/VDD.tcl``) sets each partition's whole power as one
instance power, ``"u_partition_2" "0.12419542233356644"``. The solver makes one node for that supply pin, at
the mean of the pin boxes, and ties it by 1 mOhm to the centre of each of the 62 M6 pin boxes. The voltage
file holds that one node per partition::

   u_partition_2,VDD,M1,695.3040,131.7330,0.655741

So all of a partition's 177.4 mA enters the top's grid on one line across its centre, and the M6 pin straps
carry it there. In the check's current file, 120.7 of the 181.8 mA in the V6 vias over ``u_partition_2``
pass through the three M7 columns within 16 um of x = 695.3 um, out of 25 columns. This is a fault of the
tool, and it misstates both the size and the place of the top's drop. ``make ir-spread`` stands in for it.

Drop per layer along the worst paths of the first grid, in mV, rebuilt from the current files with the
sign-off resistances (within 2 mV of the files' own voltages):

=====  ========================  ========================  ==================================
Layer  Sign-off, VDD to the      Sign-off, VSS to the      Own check, VDD to the worst top
       ``u_partition_2`` node    ``u_partition_5`` node    cell ``FILLER_7_5108``
=====  ========================  ========================  ==================================
M9     4.2                       1.8                       3.5
V8     0.9                       0.4                       0.3
M8     10.4                      14.8                      7.1
V7     0.4                       0.3                       0.2
M7     13.2                      7.0                       9.0
V6     0.3                       0.3                       0.1
M6     12.9                      12.4                      0.6
Below  none                      none                      1.1
Sum    42.2 (file 44.3)          37.0 (file 38.7)          22.0 (file 23.9)
=====  ========================  ========================  ==================================

The M6 share is the lumped current running along the partition's own pins. The rest lies in M7 to M9, which
sign-off gives 0.401 ohm per square each. Sign-off's worst top cell, ``FILLER_833_2663`` (2.40%), sits above
partition 0's centre line on the same overloaded M7 straps. Its path below M5 could not be rebuilt, because
the files do not give the cuts behind each V1 node.

The own check
-------------

``make ir-spread`` (``scripts/ir_spread.tcl``) reads a top database and the top cells' power of the top's
sign-off power check. It cuts each partition's supply pins, keeps their M6 boxes as straps of the net, and
puts a sink on them at every V5 tap of the partition's own analysis, drawing that tap's current. The grid is
fed at the bump pins that ``pdn.tcl`` writes, and ``IR_SCALE`` scales the load. Given the VSS taps as the
VDD file, it stops::

   Error: ir_spread.tcl, 263 ir_spread: build/ir7/badinput/VDD.current.csv has a V5 tap at (2.46, 99.873)
   off every VDD pin of ldpc_partition
   make: *** [flow/sta_checks.mk:103: ir-spread] Error 1

It also failed, as it should, on two runs whose disk filled up and left the VSS voltage file empty or cut
short. Those runs were repeated.

On the final database it reads 4.42% (VDD) and 5.83% (VSS). The worst spots move to the SRAM fields at the
partitions' outer edges, and for VSS to the east corners, whose bumps are all VDD.

Grid changes
------------

Each grid was judged on a floorplan built in ``build/ir7`` from the unchanged netlist, with every cell put
where the final database has it and the load above. On the first grids these runs repeat the partition's
sign-off figures and the own check's top figures. Drops in percent:

=====  ======================================  ==========  ==========  ==========  ============
Grid   Change                                  Top         Partition   Sum         Sum at 1.25
=====  ======================================  ==========  ==========  ==========  ============
0      first grids                             4.42, 5.83  0.78, 0.69  5.20, 6.52  6.50, 8.15
1      top: M8 1.6 to 1.92 um, pitch 12.5 to   1.64, 2.92  0.78, 0.69  2.41, 3.61  3.02, 4.52
       6.25 um. M9 1.6 to 1.92 um, pitch 50
       to 6.25 um, two straps a rail under
       every pad
2      partition: an M5 pair at each SRAM      1.64, 2.92  0.49, 0.46  2.13, 3.38  2.66, 4.23
       halo edge that has rows beside it
3      top: M7 pitch 10.8 to 2.7 um            1.20, 1.69  0.49, 0.46  1.69, 2.15  2.12, 2.69
=====  ======================================  ==========  ==========  ==========  ============

Each pair is VDD, VSS. On grid 0 the top was worst at partition 0's south pins on VDD (244.7, 8.2) and at
partition 2's south-east corner on VSS (824.9, 13.2), with half of the drop in M8 and M9 and each bump
feeding one 1.6 um strap. Since the kit's rules cap M8 and M9 at 2 um, grid 1 adds straps instead. It left
VSS worst at the same corner, held by M8 (10.6 mV) and by the M6 pins between M7 crossings 10.8 um apart
(6.2 mV), so grid 3 puts an M7 pair every 2.7 um. The partition was worst at the phase-2 front end's clock
gate (189.9, 63.5), at the end of a row that stops at ``u_message_2``'s halo 4.2 um past the last M5 pair.
Grid 2's pair at x = 190.118 um takes that gate from 5.43 to 1.40 mV, and the partition's worst cells are
now ``scan_hold_608515214`` (161.8, 101.3) and an SRAM clock buffer (253.6, 54.0).

Track share: grid 1 takes M8 from 25.6% to 61.4% and M9 from 6.4% to 61.4% of the area, both power only.
Grid 2 takes M5 from 4.44% to 4.99% of the partition's width and keeps the M2 to M4 straps, but its via
stacks add 2,424 M3 and M4 landings per net (17%), 1,362 of them over the rotators, or about 12 of the
7,333 M3 tracks there. Grid 3 takes M7 from 10.1% to 40.3% of the area, about half of its tracks. The
routed top used 6,289 um of M7.

The drop is linear. ``make ir-spread IR_SCALE=1.25`` on grid 3 gives 1.50% and 2.11%, and the partition at
1.25 times gives 4.33 and 4.04 mV against 3.46 and 3.23 mV, each 1.25 times its figure at the load. Cutting
the load instead would need the same ratio: on grid 0 the load would have to fall to 37% to bring VSS to
2.4%, and to 77% for the partition alone to reach 0.6%.

Runs
----

=========================  ==================================================================================
Figures                    Folder and command
=========================  ==================================================================================
sign-off                   ``build/signoff/ldpc_decoder/ir``, ``build/signoff/ldpc_partition/ir``
own check, final database  ``make ir-spread IR_OUT=build/ir7/spread_final``
top, grids 0 to 3          ``make ir-spread IR_ODB=build/ir7/DIR/ir_placed.odb IR_OUT=build/ir7/DIR/spread``
                           with DIR ``base`` (``top_placed.odb``, ``top_spread``), ``top1``, ``top1`` with
                           ``IR_PARTITION_IR=build/ir7/part1/ir`` (``spread_part1``) and ``top2`` with the
                           same (``spread_final``, and ``IR_SCALE=1.25`` into ``spread_125``). Add
                           ``IR_CURRENTS=1`` for the current files behind the per-layer table
floorplans                 ``make TOP_BUILD=build/ir7/top1 top-floorplan`` (and ``top2``), ``make
                           PARTITION_BUILD=build/ir7/part1 partition-floorplan``, each with ``-o`` on the
                           copied netlist and the partition's views, so no other folder was rebuilt
placed copies, partition   ``build/ir7/judge/place_copy.tcl`` and ``part_ir.tcl`` (working scripts, not in the
                           repository) into ``build/ir7/base/part_ir``, ``build/ir7/part1/ir`` and ``ir_125``
maps                       ``scripts/ir_map.py`` on each run's voltage files, 2 um bins, red at 1.8% or 0.6%:
                           ``ir_grid0_vdd.png`` to ``ir_grid3_vss.png`` in ``runs/ldpc_decoder``, grids 0 and 2
                           in ``runs/ldpc_partition``
=========================  ==================================================================================

Sign-off has not run on the new grids. Loaded as sign-off loads it, with each partition at one node, grid 3
reads 2.06% on VDD and 1.90% on VSS (a one-off variant of the own check, ``build/ir7/diag/ir_lumped.tcl``
into ``build/ir7/top2/lumped``), so the top's sign-off check will stay over 1.8% while the tool lumps a
partition's current. The new straps were not checked for DRC, and the top was not routed with M7 at 40%.
Where an M7 strap grazes the west pin ends of partitions 1 and 4 by 4 nm, pdngen warns 124 times that no V6
fits. The SRAM power is the specification's estimate, so every figure here is an estimate too.

Sign-off on the routed grids
----------------------------

Sign-off then ran on routed databases with the new grids. The partition's run 6 (detailed route 7) read
0.82% on VDD and 2.19% on VSS. The VSS spot was a row above the edge-sign SRAM stack: the stack's top halo
ends at y = 73.44 um, where the row's first rail lay on the ends of the core's M5 straps, so pdngen put no
via on that rail over the stack's width (x = 228 to 249 um). The rail fed a clock tap, its gate clones and
the schedule SRAM's clock buffer over M1 and M2 from x = 250 um, and the voltage file falls along it from
0.2 to 15.3 mV. The VDD spot was a clock tap midway between two M5 pairs 5.4 um apart, whose current ran
2.7 um along the 0.018 um rails either way.

The partition grid now stops the core's straps one row short of the placement halo above and below each
stack (``flow/ldpc_partition/pdn.tcl``), which puts via stacks on that rail every 5.4 um, and the clock
stage centres each tap and its clones on the nearest M5 pair. The top grid is unchanged since grid 3.

============================================  ============  ============  =====================================
Run                                           VDD           VSS           Worst place
============================================  ============  ============  =====================================
partition sign-off run 6 (route 7)            0.82%         2.19%         VSS (231.9, 73.4), above the stack
partition sign-off run 7 (route 8)            0.49%         0.50%         VDD (233.6, 84.0), VSS (101.4, 138.2),
                                                                          both clock taps
partition sign-off run 8 (run p13)            0.48%         0.50%         VDD (233.6, 84.0), VSS (101.4, 138.2),
                                                                          the same clock taps
top, run t9, ``signoff run --only ir``,       0.98%         0.63%         (566.7, 278.1); not valid, see below
partitions at 0 W
top, run t9, ``signoff run --only power,ir``  2.11%         2.15%         the lumped node of ``u_partition_2``
(build/signoff/t9-ir)                                                     (695.3, 131.7) on both rails
top, run t9, ``make ir-spread``               1.18%         1.66%         VDD partition 0's pins (266.4, 13.6),
(build/sta/ir_spread_t9)                                                  VSS partition 2's (824.9, 13.2)
top, run t9, ``make ir-spread``, 1.25 times   1.48%         2.07%         the same places
the load (build/sta/ir_spread_t9_125)
top, run t10 (no ECO), sign-off's ir check    2.12%         2.16%         the lumped node of ``u_partition_2``
top, run t10, sign-off's ir check, signoff    2.12%         2.16%         the same node
1.6d (build/signoff/t10n-ir)
top, run t10 (no ECO), ``make ir-spread``     1.18%         1.66%         as on run t9
============================================  ============  ============  =====================================

The partition is now within its 0.6% share on sign-off's own check. The first top run above gave each
partition a power of 0 W (``"u_partition_2" "0.0"`` in its ``VDD.tcl``), and its power check noted that a
partition's power is only what its Liberty states. The cause was not traced. Repeated with the partition's
run 7 report in ``build/signoff/ldpc_partition``, the power check counts each partition at its own run's 124.5 mW (765.8 mW for the block), and sign-off's ir
check reads 2.11% and 2.15%, both at the one node that it makes for partition 2. That is the lumping
described above, so the top's 'tool:' row stays, and the own check stands in for it.

On the routed grid of run t9, with each partition's 177.9 mA spread over its 3,743 VDD and 3,737 VSS pin
taps, the own check reads 1.18% (VDD) and 1.66% (VSS) against the top's 1.8%, and 23.4 mW in the top's own
cells. With the partition's run 7, the sums are 1.67% and 2.16% against 2.4%. At 1.25 times the load it
reads 1.48% and 2.07%, which is 1.25 times each figure at the load to within 0.001 points, so the drop is
linear on the routed grid too. With the partition's figures scaled alike (0.61% and 0.63%), the sums at
1.25 times the load are 2.09% and 2.70% against 3%. Run t9 was laid out on the partition views of sign-off
run 5 and without its ECO. Run t10, on the same grid with route 8's partition views, reads 1.184% and 1.659%
by the own check (build/sta/ir_spread_t10n) and 2.12% and 2.16% by sign-off's (``signoff run --only
power,ir`` into build/signoff/t10n-rest). The own check's maps of run
t9 are ``ir_t9_spread_vdd.png`` and ``ir_t9_spread_vss.png`` in ``runs/ldpc_decoder``, red at 1.8%. Maps: ``ir_run6_vdd.png``,
``ir_run6_vss.png``, ``ir_run7_vdd.png`` and ``ir_run7_vss.png`` in ``runs/ldpc_partition``, by
``scripts/ir_map.py`` with red at the partition's share.
