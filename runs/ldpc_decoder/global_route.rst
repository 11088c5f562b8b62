Global route of ldpc_decoder
============================

``make top-global-route`` routes the clock tree stage's database (run 4 of *Clock tree of ldpc_decoder*)
on M2 to M7, with the non-leaf clock nets held to M6 and M7 and the partition's layer adjustments (0.35 on
M2, 0.25 on M3, 0.15 above). It checks that the trunk runs on the clock layers, repairs setup with routed
parasitics, and routes the changes. It has its own script because the flow library's global route stage now
rebalances the partition's own tree and reads settings that only the partition has. The stage took 21.4
minutes with 4 threads, 13.4 of them in the first global route. A repeat from a fresh clock tree stage,
after the balance report moved into the block's setup, gave the same figures.

Routing
-------

The router needed 30 of its extra iterations and ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2674232        956711           35.78%             0 /  0 /  0
   M3             3970411       1397772           35.20%             0 /  0 /  0
   M4             3363001       1258537           37.42%             0 /  0 /  0
   M5             3253648        531847           16.35%             0 /  0 /  0
   M6             2231388        703654           31.53%             0 /  0 /  0
   M7             2160556         16275            0.75%             0 /  0 /  0
   Total         17653236       4864796           27.56%             0 /  0 /  0

Every trunk net runs on M6 and M7 and reaches lower layers only in the via stacks at its buffers, for
example::

   global_route: clknet_trunk_root_3 guides M1 1.7, M2 1.7, M3 1.7, M4 1.7, M5 1.7, M6 279.3, M7 1.1 um
   global_route: clknet_trunk_column0_2 guides M1 2.3, M2 2.3, M3 2.3, M4 2.3, M5 2.3, M6 6.8, M7 96.3 um

The nets from the six pin buffers to the partitions' clock pins (M3) are leaf nets and route on M1 to M4,
within 5 um.

Clock with routed parasitics
----------------------------

The routed trunk is faster than the M5 estimate that the tree was built on, because it runs on M6 and M7.
The leaf trees did not gain as much, so the registers now arrive later than the target:

==================================  ===============  ===============
Figure                              Clock tree       Global route
==================================  ===============  ===============
partition pins, slow                408.8-411.8 ps   312.1-318.2 ps
partition pins, fast                302.8-305.9 ps   208.1-213.1 ps
registers, 1st percentile, slow     -30.2 ps         -13.1 ps
registers, median, slow             -2.2 ps          +14.1 ps
registers, 99th percentile, slow    +40.4 ps         +67.7 ps
registers, median, fast             -2.1 ps          +8.1 ps
latest group mean, slow             +19.4 ps         +51.2 ps
==================================  ===============  ===============

The latest groups are the first pair merge (+51.2 ps) and the executor's gates in column 2 (+26.4 to
+40.0 ps). The trunk still misses the specification's 265 ps by about 50 ps on this estimate, which takes
minimum-width wires.

Timing
------

Flow mode, slow corner for setup and both corners for hold::

   5_1_before_repair: wns -234.3 ps, tns -9518.9 ps
   5_1_global_route: wns -233.7 ps, tns -451.9 ps
   5_1_global_route: hold wns -327.2 ps, tns -33098.5 ps
      -233.7     6  dec_ready -> u_unload.u_output_gate.u_icg/ENA
       -83.9    13  core_clk -> u_merge.g_pair[0].u_pair.u_data_gate.u_icg/ENA
       -55.2     9  u_unload.columns_taken[5]$_SDFFE_PP0P_ -> u_unload.u_stage_gate.u_icg/ENA

The setup misses are clock gate enables, as at the clock tree stage. The worst hold path is in the ring
clock (``ctrl_held`` at 263.8 ps to ``mirror`` at 681.7 ps); the core clock's worst is -100.4 ps at the slow
corner and -80.0 ps at the fast one, scan paths into ``u_ring_control.snapshot``. Hold is not repaired
again at this stage.

Not checked
-----------

The detailed route, extraction and the partition's real views. The taps were not moved again on routed
parasitics, and the trunk's double width is not in the estimate.

Run 2
-----

Run 2 routed clock tree run 5 on the partition's routed views. With 13,273 more hold buffers than run 1
had, the router needed three rounds of extra congestion iterations and 1 hour 17 minutes to end without
overflow. Before repair, setup read -823.1 ps and hold -138.4 ps; the setup repair was stopped with the
session's runs, so no database was saved::

   Total         16620239       4207368           25.31%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 01:16:44
   5_1_before_repair: wns -823.1 ps, tns -30761.1 ps
   5_1_before_repair: hold wns -138.4 ps, tns -23677.4 ps

The six partition pins are at 318.7 to 320.1 ps (slow) by routed estimate. The worst paths run from the
merge's broadcast registers (``u_merge.mg_data``, clocked at 812.3 ps) into a partition, whose input is
checked against the partition's clock pin at 301.0 ps. The top's registers are balanced to the pin plus the
partition's 400 ps, so a partition view whose input setup arcs do not carry that latency makes every
spine-to-partition path lose it. The partition's views, as written from its extracted database, must be
read for that before the top's balance target is changed. Run 3 showed that they need not be.

Run 3
-----

Run 3 (flow of commit ``259629e``) routed the same clock tree database, repaired slew and capacitance on
the routed parasitics before setup, and went on to the detailed route. The router repeated run 2 exactly
(1 hour 18 minutes, no overflow).

The partition views' input setup arcs (208 to 227 ps at the clock pin) were not the cause. The slack was
lost in the spine's wires into the partitions, which the router laid largely on M2 to M4 although M7 stood
almost empty (0.7% used)::

   net into u_partition_0/3 mg_data[532]: driver at x 445.5 um, pins at x 212.2 um
      guides M2 22.8, M3 2.9, M4 152.8, M5 103.2, M6 66.1 um; 123 fF, 4,044 ps slew, 1,352 ps
   net into u_partition_2/5 ld_data[247]: driver at x 317.4 um, pins at x 595.2 um
      guides M2 307.8, M3 165.3, M4 69.5, M5 73.0, M6 15.4 um; 85 fF, 1,922 ps slew, 638 ps

Both drivers stand a whole partition column away from the pins that they feed, because the load and merge
registers are placed toward the spine's centre. Slew repair found 376 nets and buffered them, but each
new net is judged on its placement estimate, so the worst paths kept their routed delay until setup
repair reached them:

==========================  ===============  ===============
Figure                      Before repair    After repair
==========================  ===============  ===============
setup WNS (slow)            -823.1 ps        -303.2 ps
setup TNS                   -30,761 ps       -4,952 ps
violating endpoints         457              181
hold WNS (slow, fast)       -138.4 ps        -138.4 ps
==========================  ===============  ===============

The repair took 45 minutes. What is left are the load bus into partitions 2 and 5 (-303.2 ps), scan
inputs into the partitions (-111.7 ps), the partition resets (-90.6 ps) and ``dec_ready`` into the
decision status register (-74.4 ps).

Not yet tried
~~~~~~~~~~~~~

Three changes follow from this run and wait for the next one from the placement. Repeaters on every net
longer than about 150 um (``repair_design -max_wire_length``) would stop the long nets from being judged on
their estimate. Timing-critical nets given priority in the router's layer assignment
(``global_route -critical_nets_percentage``) would lift the spine-to-partition nets to M6 and M7. The load
and broadcast registers of each column belong under that column, which a placement region or per-column
register copies would give.
