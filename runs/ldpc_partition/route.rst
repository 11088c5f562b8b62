Routing of ldpc_partition
=========================

``make partition-global-route`` routes the clock-tree database globally, ``make partition-route`` routes
it in detail from the saved guides, ``make partition-eco`` extracts the routed wires and repairs the clock,
slew, setup and hold on them with new cells, and ``make partition-fill`` fills the rows. Timing is at both
corners with both loaded.

Global route
------------

=====  ==========================================  ==========================================
Run    Result                                      Cause and fix
=====  ==========================================  ==========================================
1      stopped by hand after 25 minutes in its     with this tree's skew a second hold pass
       hold repair (9,709 endpoints)               does not pay; the stage now repairs setup
                                                   only, and hold stays with the clock tree
2      no overflow; setup -148.0 ps, TNS           passed
       -1,024 ps; hold -288.9 ps
3      stopped by hand after 30 extra congestion   clock tree run 8's 25,300 scan pads and hold
       iterations (about 45 minutes), each slower  buffers; the tree is rebuilt with fewer
       than the last                               (clock tree run 9)
4      stopped by hand: 705 overflows after the    with overflow left, the incremental reroute
       15-iteration cap (24.5 minutes), then more  after the first 300 scan pads ran the
       than 20 minutes in the incremental reroute  congestion passes over the whole block
       after its first repair step                 again; repair on routes is now a setting,
                                                   off
5      705 overflows, as run 4; no repair; setup   saved for detailed routing; the setup misses
       -324.6 ps, TNS -68.0 ns; hold -222.8 ps,    are high-fanout selects (u_phase2_front
       TNS -68.1 ns                                x1_slot into old_message, the phase-2
                                                   segment selects into the rotator), which need
                                                   repair on routes once the overflow is gone
=====  ==========================================  ==========================================

Run 2 needed its extra congestion iterations and ended with no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              939230        348528           37.11%             0 /  0 /  0
   M3             1580389        829491           52.49%             0 /  0 /  0
   M4             1350486        435971           32.28%             0 /  0 /  0
   M5             1469609        456163           31.04%             0 /  0 /  0
   M6             1025053        193240           18.85%             0 /  0 /  0
   Total          6364767       2263393           35.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1557171 um
   [INFO GRT-0303] Global routing runtime = 00:14:40

With routed parasitics setup read -537.9 ps before repair and -148.0 ps after it. The worst path is now an
SRAM read into its BIST compare (``u_message_2.u_macro`` to ``u_message_2.bist_fail``, 11 cells), whose
launch is the SRAM's clock; the phase-2 rotator's segment selects follow at -89 ps. Hold reads -288.9 ps,
TNS -268.6 ns, unrepaired at this stage::

   5_1_before_repair: wns -537.9 ps, tns -68700.3 ps
   5_1_global_route: wns -148.0 ps, tns -1024.2 ps
   5_1_global_route: hold wns -288.9 ps, tns -268608.1 ps

Run 4 routed clock tree run 9 (119,000 instances, about 15,000 fewer than run 2's). After 14 extra
iterations the router took the non-default rule off the register tree's root net and started its count
again, and at the cap the overflow stood at one track in each of 705 places on M3 and M5::

   M3             1580389        876758           55.48%             0 /  2 / 297
   M5             1469609        439974           29.94%             0 /  2 / 407
   Total          6364662       2296453           36.08%             1 /  4 / 705
   [INFO GRT-0303] Global routing runtime = 00:24:33
   5_1_before_repair: wns -324.6 ps, tns -68003.1 ps
   5_1_before_repair: hold wns -222.8 ps, tns -68092.2 ps

The congestion report places the overflows at the top edges of the four posterior SRAMs and in the
channels between them (about 12 to 83 um across, 82 to 96 um up), on the SRAMs' write data, read data and
the posterior write queue's data. Usage over the whole block is 36%, so this is local crowding at the
SRAM pin edges, which the scan order's longer shift wires (about 25 mm more) and the HB4 pads beside the
SRAM-side flops add to.

Detailed route
--------------

=====  ==========================================  ==========================================
Run    Result                                      Cause and fix
=====  ==========================================  ==========================================
1      stopped: ``DRT-0509 -bottom_routing_layer   the layers come from set_routing_layers
       is deprecated``                             alone now
2      killed by the kernel (out of memory) 12     37.4 GB at 10 threads, with other runs on
       minutes into the first pass, at 60% of it   the machine; run 3 uses 6 threads
       with 20,220 violations
3      killed by the kernel (out of memory) 6      the router's memory grows with its progress
       minutes into the first pass, at 20% of it   through the block, not with its threads: 15.5
       with 0 violations                           GB at 10% and 28.4 GB at 20%, which puts a
                                                   whole pass well above the machine's 47 GB
=====  ==========================================  ==========================================

Run 2's log before it was killed::

    Completing 50% with 10557 violations.
    elapsed time = 00:08:53, memory = 35572.41 (MB).
    Completing 60% with 20220 violations.
    elapsed time = 00:11:50, memory = 37421.66 (MB).

No violation report was written, so the kind of the 20,220 first-pass violations is not known yet. Run 3's
log::

    Completing 10% with 0 violations.
    elapsed time = 00:02:29, memory = 15471.66 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:05:14, memory = 28369.18 (MB).
    Out of memory: Killed process 6108 (openroad.bin) total-vm:34216748kB, anon-rss:32945440kB

Run 4 routed global route run 5 (about 119,000 instances, 705 global-route overflows) at 12 threads,
with a 48 GB swap file outside the project beside the machine's 47 GB. The first pass peaked at 46.2 GB
and left 53,105 violations; later passes brought them to 11,772, 9,661 and then 6 by the 49th iteration.
The router finished its 64 iterations with 6 violations, but the stage then stopped in filler placement (``DPL-0050 No fillers found for LVTN``: the filler list held RVT cells only),
and make deleted the unsaved database. The stage now saves the routed database before fill, fill is a stage
of its own (``make partition-fill``) and the filler list holds all three threshold-voltage sets::

   [INFO DRT-0199]   Number of violations = 53105.
   [INFO DRT-0267] cpu time = 04:04:21, elapsed time = 00:22:20, memory = 43424.57 (MB), peak = 46154.23 (MB)
   [INFO DRT-0199]   Number of violations = 11772.
   [INFO DRT-0199]   Number of violations = 6.
   detail_route: 6 violations left
   [ERROR DPL-0050] No fillers found for LVTN.

With swap the router fits; it needs about 48 GB at its peak, so a run on a machine of this size needs the
swap file (fallocate, mkswap and swapon on a 48 GB file), which the flow does not make for you.

Run 5 repeated run 4 from the same global route at commit ``cda42c4`` (12 threads, with other runs on the
machine and up to 13 GB in swap). It took 1 hour 46 minutes and left 6 violations, all M4 spacing between
an SRAM's ``rdata[0]`` pin wire and the neighbouring SRAM's edge, where the columns of macros stand one
halo apart::

   [INFO DRT-0199]   Number of violations = 53105.
   [INFO DRT-0199]   Number of violations = 11772.
   [INFO DRT-0199]   Number of violations = 9661.
   [INFO DRT-0199]   Number of violations = 603.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0267] cpu time = 18:03:30, elapsed time = 01:45:32, memory = 29851.03 (MB), peak = 46258.12 (MB)
   detail_route: 6 violations left

The 6 stayed from the 7th iteration to the 64th. They need the SRAMs' pin edges a track further from
their neighbours, which is a floorplan change.

ECO
---

``make partition-eco`` extracts the routed database and repairs setup by threshold-voltage swaps alone.
Each swap keeps the cell's footprint and pins, so no wire changes, and the stage fails if any cell is added
or changes size. SLVT is barred everywhere else in the flow and is allowed here only. The router's callbacks
crash OpenROAD on the resizer's master swaps unless incremental routing is open (signal 11 in
``grt::GlobalRouter::addDirtyNet``), so the repair session opens it.

=====  ==========================================  ==========================================
Run    Result                                      Cause and fix
=====  ==========================================  ==========================================
1      stopped by its own check: 57 cells resized  the repair's default moves include size-up;
       to wider masters                            the stage now runs the swap move alone
2      stopped by its own check: 4 cells resized   the swap move may take an equivalent cell of
                                                   another drive strength; such a swap now
                                                   takes the same size in the new flavour
3      370 cells swapped; the final stage read     the repair's incremental routing had removed
       +4.7 ps, but sign-off found 825 nets open   the wires of every net that a swapped cell
       and without parasitics                      touches; the repair now only writes a swap
                                                   list, and a second session applies it to the
                                                   routed database and checks each wire stays
4      370 cells swapped, every wire kept; setup   the database was saved after extraction,
       -287.0 to -161.3 ps, TNS -76.6 to -0.68     which drops the router's patches, and
       ns; sign-off found 32 M2 shapes of the      sign-off found them missing from the GDS;
       database missing from the GDS               it is now saved first
5      as run 4, saved before extraction           passed
=====  ==========================================  ==========================================

A repair with buffering was tried first and stopped in ``RSZ-0074`` (``Failed to build tree from global
routes``): with overflow left, some nets' guides do not reach every pin, and the resizer's rebuffering
builds its trees from them. Hold and slew repair need new cells, and with them incremental global and
detailed routing, which is not scripted yet.

The worst path left after run 5 is ``u_phase2_front.x1_slot[2]`` to ``old_message[3]`` of group 22,
launched 252 ps late by the clock tree (627.7 against 375.8 ps) over a 46 fF wire with a 600 ps slew at
the flop::

   eco_apply: 370 cells swapped, every wire kept
   5_2_eco: wns -161.3 ps, tns -678.0 ps
   5_2_eco: hold wns -213.5 ps, tns -28327.3 ps

Designed clock tree
-------------------

Global route run 6 routed the designed tree's clock-stage database (clock tree run 13, build folder build/p7,
8 threads). It ended after its 15 congestion iterations with 182 overflows (70 on M3, 112 on M5), against
705 for the builder's tree. The tree's balance on these routes was stopped (clock tree record), so the
detailed route started from the routes before it.

Detailed route run 6 routed that database at 8 threads with other runs on the machine and no swap in use.
It took 53 minutes, against 1 hour 46 minutes for run 5, and peaked at 24.0 GB, against 46.3 GB, so it fits
the machine without a swap file. It left the same 6 M4 spacing violations at the SRAMs' ``rdata[0]`` pins as
run 5::

   [INFO DRT-0199]   Number of violations = 48497.
   [INFO DRT-0199]   Number of violations = 11192.
   [INFO DRT-0199]   Number of violations = 9190.
   [INFO DRT-0199]   Number of violations = 409.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0267] cpu time = 06:30:09, elapsed time = 00:52:56, memory = 21837.36 (MB), peak = 24006.83 (MB)
   detail_route: 6 violations left

Each of the 6 lies where the upper macro of a column stack has its ``rdata[0]`` pin on its bottom edge, at
y = 48.96 um, against the lower macro's top edge (``u_posterior_3.rdata[0]`` against ``u_posterior_2``, and so
on). A gap between the stacked macros, or a routing blockage at that pin, is the fix for the next floorplan.

The ECO stage (threshold-voltage swaps) was not run on this database; fill and extraction ran on the routed
database directly. With extracted parasitics at both corners in the flow's mode (``6_final.log``)::

   6_final: wns -296.3 ps, tns -13794.4 ps
   6_final: hold wns -19.7 ps, tns -104.8 ps

These are the flow's own figures, not sign-off's; run 5's sign-off run read hold -204.7 ps and setup -161.3
ps after its ECO. Hold is far better. Setup is worse: the
worst paths run from the phase-2 control's segment selects (``u_control.p2_token_segment_select[16]``,
depth 6 to 8) into the phase-2 rotator and from ``u_bist.active`` into SRAM write data, which the flow has
not repaired on routes since its global-route repair is off. A routed ECO with new cells, like the top's,
is the next step.


Stacked SRAMs apart
-------------------

The stacked SRAMs now stand 2.16 um apart (``SRAM_STACK_GAP_UM``), which keeps every macro edge on the row,
site and track grids and is less than two halos, so no row opens between them. Detailed route run 7 routed
the new floorplan (build folder build/p8, flow of this commit, new partition grid, 7 threads) in 51 minutes
at a 23.9 GB peak and left no violation::

   [INFO DRT-0199]   Number of violations = 50797.
   [INFO DRT-0199]   Number of violations = 11333.
   [INFO DRT-0199]   Number of violations = 9670.
   [INFO DRT-0199]   Number of violations = 651.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 8.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:37:52, elapsed time = 00:51:28, memory = 21767.98 (MB), peak = 23929.88 (MB)

Its global route (run 7) ended its 15 congestion iterations with 126 overflows (38 on M3, 86 on M5), against
182 in run 6. With the extracted wires the route read setup -334.6 ps and hold -73.7 ps (run 6: -296.3 ps and
-19.7 ps), with 1,882 slew violations.

Cell ECO
--------

The ECO stage now works with new cells (flow/lib/eco_cells.tcl, shared with the top). A session of its own
extracts the routed wires first, since extraction drops the router's patches from the database in memory.
The stage then balances the tree on the extracted wires by sizing (``ECO_CLOCK_BALANCE``), repairs slew,
setup (SLVT allowed, ``ECO_ALLOW_SLVT``) and hold, legalizes the new and resized cells alone, routes the
changed nets globally and routes in detail. Its trials on detailed route run 6 (build folder build/p7e, 4
threads):

=====  ==========================================  ==========================================
Run    Result                                      Cause and fix
=====  ==========================================  ==========================================
1      stopped in legalization (DPL-0033): an      the balance resized a fixed cell; a resized
       SRAM's clock leaf, fixed beside its pin,    fixed cell is now free for legalization and
       overlapped a cell once resized              fixed again after it
2      stopped by hand after 45 minutes in the     ``global_route -end_incremental`` takes 50
       incremental global route                    congestion iterations and no overflow unless
                                                   told otherwise; it now gets the block's limits
                                                   (``GLOBAL_ROUTE_ITERATIONS``,
                                                   ``GLOBAL_ROUTE_ALLOW_CONGESTION``)
3      incremental global route in 15 minutes;     the router needs access to pins of nets that
       detailed route stopped after 4 minutes      it rips up near the changes; the partition
       with DRT-1231 on                            now routes every signal net again
       ``u_messages.new_message[393]``, a pin of   (``ECO_REROUTE_ALL``), as the top does
       an untouched net
=====  ==========================================  ==========================================

Run 3's repair, on the estimate for new nets (``5_2_eco.log``)::

   5_2_eco_before: wns -296.3 ps, tns -13784.3 ps
   5_2_eco_before: hold wns -19.7 ps, tns -113.0 ps
   5_2_eco_before: 1922 slew, 18 capacitance and 0 fanout violations
   5_2_eco_after_balance slow: 23620 flops 256.6 / 280.1 / 306.9 / 357.9 / 378.6 ps (min, 1%, median, 99%, max), 12 SRAMs 293.6 to 343.8 ps
   [INFO RSZ-0038] Inserted 324 buffers in 375 nets.
   5_2_eco_after_setup_repair: wns 0.5 ps, tns 0.0 ps
   [INFO RSZ-0032] Inserted 2223 hold buffers.
   5_2_eco_estimate: hold wns 10.0 ps, tns 0.0 ps

The balance on routed wires took the spread from 249.7 to 388.9 ps to 256.6 to 378.6 ps. The late tail sits
in the 43 um street between the first two SRAM column pairs: the 400 latest flops all lie at x = 45 to 74 um
and y = 13 to 56 um, on leaves of clock gates 32 and 36 under the two south-west taps. Their leaf nets run
through the street's crowded M3 and M5, and sizing cannot take out their wire delay.

The long setup paths have the same cause. The worst path of run 6 ends on a 52.6 fF net from an ``OA21x2`` at
(182.1, 35.1) um in a street to its flop at (181.9, 126.4) um; the router took it down to the die's edge,
east to x = 236 um and back, almost all on M2 and M3, for an 800 ps slew at the flop.

On detailed route run 7 (build folder build/p8, 7 threads) the repair reached, on its estimate::

   5_2_eco_before: wns -334.6 ps, tns -36006.7 ps
   5_2_eco_before: hold wns -73.7 ps, tns -18772.1 ps
   5_2_eco_after_balance slow: 23620 flops 255.2 / 283.8 / 313.8 / 408.1 / 416.0 ps (min, 1%, median, 99%, max), 12 SRAMs 302.7 to 398.6 ps
   [INFO RSZ-0038] Inserted 353 buffers in 363 nets.
   5_2_eco_after_setup_repair: wns 0.4 ps, tns 0.0 ps
   [INFO RSZ-0032] Inserted 9036 hold buffers.
   5_2_eco_estimate: hold wns 10.0 ps, tns 0.0 ps
   eco: 9732 cells added and 1307 resized, 113187 held in place

Its incremental global route, with every net to route again, ran 105 minutes without finishing and was
stopped, where the stage's first global route had taken 26. The stage now saves the repaired and legalized
database (``5_2_eco_placed.odb``) with every signal wire cleared, and a session of its own
(flow/lib/eco_route.tcl) routes it from a fresh global route. Its first run (build folder build/p8e, 8
threads) repeated the same repair in 10 minutes. Its fresh global route took 36 minutes, in three rounds of
15 congestion iterations, and ended with 170 overflows (126 in the first route). Its detailed route had just
started when the machine was freed, so no routed ECO figure exists yet.

ECO route 1
~~~~~~~~~~~

The same run then routed in detail in 42.5 minutes (25.6 GB peak) and left no violation. Its extraction::

   5_2_eco: wns -266.7 ps, tns -28084.5 ps
   5_2_eco: hold wns -35.2 ps, tns -1254.6 ps
   5_2_eco slow: 23620 flops 257.1 / 285.0 / 314.3 / 392.2 / 406.8 ps (min, 1%, median, 99%, max), 12 SRAMs 290.8 to 378.6 ps

The fresh global route had taken other paths than route 7, so most of the repair was lost. The worst
functional path runs from ``u_phase1_front.x1_first`` through a ``BUFx2`` that the slew repair had put on a
net that the new route made 57.5 fF long (376 ps of slew, 403 ps in the next buffer) into 30 message
registers at -238.2 ps. Sign-off's timing checks on this database, with fill and extraction
(``signoff run --only corners,parasitics,slack,clocks,electrical``, build/signoff/p8e-timing), read:

===========  ==================================================================================
Check        Result
===========  ==================================================================================
slack        setup -288.1 ps at SS (577 endpoints, TNS -28.2 ns) on ``scan_in[2]`` into its
             chain's first flop, -238.2 ps on the first functional path; -48.1 ps at TT;
             hold -35.2 ps at FF (204 endpoints) on chain steps from the phase-1 to the phase-2
             front end, the same in the shift mode
electrical   893 pins over the slew limit at SS (worst 0.74 ns at ``u_phase2_front.x2_negative[21]``),
             no capacitance violation; 5 ports without a buffer (``scan_out[4:7]``, ``ul_request``)
clocks       port registers up to 58.7 ps from their mean at SS (22 of 2,139 over 50 ps); 468 clock
             pins over 60 ps of slew at TT (worst 71.8 ps), against 166 (80.3 ps) before the ECO
===========  ==================================================================================

The scan input paths are timed in the func mode only through the scan flops' unconditional SI arcs; the
func mode now drops them on a proof (``make scan-func-proof``). To keep the paths that the repair was timed
on, the ECO stage was changed to route only the changed nets globally and every net in detail along the
kept guides. On this database a second repair (build folder p8f) added 2,298 cells, resized 722, reached
+2.4 ps and +10.0 ps on its estimate, and routed its changed nets globally in about three minutes, leaving
all 129,941 nets to route with guides. Its detailed route was not run; ECO route 2 below tried the method.

Detailed route 8 and ECO route 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run p9 (build folder p9, flow of commit ``2e47925``, merged as ``02a551d``, 3 threads to the global route, 7 for the
detailed route and 8 for the ECO) lays out the partition again with three fixes from sign-off run 6: the
first rail beside each SRAM stack gets via stacks from the core's M5 straps, each clock tap and its gate
clones stand on the nearest M5 supply pair, and slew is repaired after the tree is built, which buffers
``scan_en`` into the clones' SE pins (45 nets, 138 buffers). The clock stage put the flops at 275.0 to 334.8
ps at SS on its estimate and met hold at +9.3 ps.

====================  ==================  ==================
Stage                 Route 7             Route 8
====================  ==================  ==================
global route          -450.1 ps, 126      -378.2 ps, 79
                      overflows           overflows
detailed route        51 min, 23.9 GB,    46.5 min, 23.3 GB,
                      0 violations        0 violations
extracted setup       -334.6 ps           -497.5 ps
extracted hold        -73.7 ps            -63.5 ps
====================  ==================  ==================

Setup is in the flow's mode. Route 8's worst path runs from ``u_control.p2_token_segment_select[16]`` into
the phase-2 high rotator's inputs.

The ECO stage repaired route 8 on its extracted wires (5,382 cells added, 1,028 resized, 4,826 of them hold
buffers) to +0.4 ps of setup and +10.0 ps of hold on its estimate, routed the changed nets globally in 14
minutes and routed every net in detail along its guides. Its detailed route did not converge along the kept guides::

   iteration   0      1      2      3      4      5      6      7      8
   route 8     51284  11514  9966   622    24     1      0
   ECO 2       62461  17996  15803  4347   3143   2731   2508   2177   2073 (at 90%)

and was stopped after 72 minutes. A likely cause, not checked, is that the 4,826 hold buffers stand where
the kept guides of unchanged nets leave no room, and those guides are not routed again. The stage routes afresh again, and the ECO stays open.
Sign-off run 7 therefore judges route 8 itself, filled and extracted without the ECO stage.

ECO route 3
~~~~~~~~~~~

The third attempt keeps the wires of every net that the ECO leaves alone, so that the detailed router,
which routes only unrouted nets in its first passes on a routed block, puts the new cells' nets around the
routes that the repair was timed on. It ran on route 8 (build folder pe3, 8 threads) with the same repair as
ECO route 2 (5,382 cells added and 1,028 resized, +0.4 ps and +10.0 ps on its estimate). Its global route of
the 11,015 changed nets ran its 15 congestion iterations in about 60 minutes, since route 8's own overflow
never clears.

=======  ===============================================  =========================  =====================
Try      Nets routed again (wires kept)                   Iterations 0, 1            Stopped
=======  ===============================================  =========================  =====================
1        the 11,015 changed nets (112,567)                41,974, 5,746 violations   iteration 2, DRT-1231
                                                                                     on the SE pin of
                                                                                     ``u_writes.entry_data[1145]``
2        also the nets of the 16,824 cells beside the     92,602, 10,018             iteration 2, DRT-1231
         changed ones (94,419)                                                       on the SI pin of
                                                                                     ``u_phase2_front.column_word[392]``
3        also every scan input and scan enable net        97,418, 10,424             iteration 2, DRT-1231
         (77,853)                                                                    on the D pin of
                                                                                     ``u_messages.g_group[2].own_index[67]``
4        also that net (77,852)                           104,447, 17,499            by hand after
                                                                                     iteration 7, at
                                                                                     7,413 violations
=======  ===============================================  =========================  =====================

The first three stops came 25 to 30 minutes in, at the third iteration, the first in which the router rips up nets
that kept their wires to repair violations, and each time on a pin whose net had kept its wires. The
router appears to compute no access point for such pins, and the stopping pin was each time a different
kind (scan enable, scan input, functional data). Tries 2 and 3 were applied to the saved database by two
one-off scripts with the stage's rules, and the stage (flow/lib/eco_cells.tcl) now applies both rules
itself. flow/lib/eco_route.tcl clears the wires of a net that stops the route and routes again, up to
``ECO_ROUTE_ATTEMPTS`` times.

The fourth try, the stage's retry in the same session, passed the third iteration, but its violations fell
only from 13,732 to 7,413 over iterations 2 to 7 (about four minutes each), where route 8 itself had none
after iteration 6, and it was stopped to free the machine. So keeping the wires missed as well, and no ECO
of the partition has been routed with its repair kept. Its database is build/pe3 (5_2_eco_placed.odb
after both one-off scripts, which are not in the repository).

Repair on global routes (runs p10 to p13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route 8's repair after the clock tree read +3.4 ps of setup on the placement estimate, and its global
routes -378.2 ps on the same netlist. On the extracted route, the worst path's net from an ``AO21x1`` reads
35.3 fF against 12.9 fF on the estimate: the longest nets detour up to three times their Steiner length.
Over a sample of 5,746 signal nets, extracted wire capacitance is 1.20 times the estimate (1.26 times on
nets over 5 fF), so no scale of the estimate's wire RC would have shown these detours.

The detours come from the global router's congestion iterations. Routed with three of them, route 8's clock
tree database reads -37.3 ps; with route 8's fifteen, -378.2 ps. Each run below starts from route 8's
clock tree database (4_cts.odb), on the flow of this commit and 4 threads; a round (flow/lib/route_repair.tcl)
routes globally, writes the routes' parasitics to a SPEF, repairs on it, legalizes and saves.

=======  =================================================  =============  =============  ========
Run      Stages                                             Setup (ps)     Hold (ps)      Overflow
=======  =================================================  =============  =============  ========
route 8  global route, 15 iterations, no repair             -378.2         -49.1          79
p11      the same, with ``-critical_nets_percentage 10``    -378.2         -49.1          79
         (no route changed)
p10      round 1 (3 iterations): before / after repair      -30.2 / +3.1   -44.9 / -44.9
p10      round 2 (3 iterations), with hold: before / after  -65.4 / +3.1   -36.2 / +10.0
p10      global route of round 2, 15 iterations             -235.8         -54.6          55
p12      round 1 at 15 iterations on p10's round 1:         -490.9 / +0.6  -68.1 / +10.0
         before / after (stopped before its global route)
p13      global route of round 2, 3 iterations              -24.9          -19.7          1,587
=======  =================================================  =============  =============  ========

Figures before and after a round are read on the round's SPEF, with nets that the repair changed estimated
from their placement. Repair on the routes themselves (incremental global routing) did not finish its first
iteration in 35 minutes and was stopped. The partition's global route stage now stops after three congestion
iterations (``GLOBAL_ROUTE_ITERATIONS``), after two repair rounds (``ROUTE_REPAIR_ROUNDS``), and leaves the
overflow to the detailed router; run p13 is that flow.

ECO route 4 (run p13)
~~~~~~~~~~~~~~~~~~~~~

The ECO stage on run p13's route (build folder p13, 6 threads, flow of commit ``abd2345``) repaired on the
extracted wires with 2,380 cells added and 934 resized (+2.8 ps and +10.0 ps on its estimate). It cleared the
wires of 36,406 nets (the changed nets, the nets of the 10,283 cells beside the changed ones and every scan
net) and kept those of 84,716. Its global route of the changed nets took about 6 minutes at three congestion
iterations (an hour at fifteen on route 8). The detailed route converged in one attempt: 73,719, 6,803, then
down to 0 violations in 52.3 minutes at 21.5 GB, with no DRT-1231 stop. Extracted, it reads setup -1,428.8
ps and hold -754.7 ps in the flow's final report, against -65.4 ps and -15.8 ps for the same route without
the ECO.

The cause is in the clock tree's nets, which the stage routed again among the neighbours' nets: the clock
nets' extracted capacitance rose from 11.74 pF to 13.39 pF, 55 clock nets grew over 1.5 times, and the clock
gates' output nets most (``clknet_gate_gate36_t3_0`` 14.3 fF to 116.0 fF, the SRAM clock net
``clknet_gate_sram_u_posterior_2_u_macro_t2_0`` 22.7 fF to 116.1 fF). The launch clock of the worst path
arrives at 808.3 ps where it stays near 400 ps without the ECO. The partition's sign-off therefore stays on
the route without the ECO (sign-off run 8). This is the fourth ECO route that has missed.

The stage now keeps the wires of a neighbour's clock net unless the net's own pins changed. Run again on the
same route and repair up to its global route (build folder p13b, stopped there), it kept 491 such clock nets,
but still cleared 1,042 clock nets of the 1,957, those of cells that the ECO itself resized or moved (the
partition's ECO balances the clock tree, ``ECO_CLOCK_BALANCE = 1``). That version has not been routed. The
next attempt also keeps the tree's cells as they are (no balance in the ECO, no resized flops), so that no
clock net is routed again.

ECO route 5 (run p14)
~~~~~~~~~~~~~~~~~~~~~

The ECO stage without the clock balance (``ECO_CLOCK_BALANCE = 0``, commit ``b977c99``) holds every cell
that drives a clock net through repair (1,957 buffers and clock gates) and leaves the sinks free, since a
held cell takes no buffer at its inputs (an SRAM's write data needs hold buffers; holding the SRAMs too
stopped the repair with RSZ-3006). On run p13's route (build folder p14, 6 threads) it added 787 cells and
resized 20, read +4.1 ps and +10.0 ps on its estimate, and routed no clock net again (409 clock nets of
neighbours kept their wires). The detailed route converged in one attempt in 33.6 minutes at 23.3 GB
peak, with 0 violations.

The flow's final report on the extracted route reads hold +7.3 ps (met) and 86 slew violations (392
without the ECO), but setup -466.5 ps (TNS -9,046 ps). The worst paths run through the ECO's own repair
buffers: ``wire18157`` and ``wire18156`` (BUFx2) drive 76.8 fF of new wire at 471.7 ps of slew, and the
next stage takes 683.2 ps. The stage had read the extracted SPEF without a placement estimate first, so
repair timed every net that it added or changed with no wire at all (EST-0027, "no estimated parasitics.
Using wire load models"), and sized its buffers for wires that the route then made. Every earlier ECO
route had the same fault. The stage now estimates the nets from their placement before it reads the
SPEF (commit ``36db05c``), as the route repair rounds do; on the same route and repair settings the
estimate reads +2.5 ps and +10.0 ps with 737 cells added and 11 resized (run p15).

ECO route 6 (run p15)
~~~~~~~~~~~~~~~~~~~~~

The same stage with the placement estimate (build folder p15, 6 threads, commit ``36db05c``) on run p13's
route added 737 cells and resized 11 (+2.5 ps and +10.0 ps on its estimate, 31 slew violations left
there), cleared the wires of 26,897 nets, kept those of 94,263 and routed no clock net again. The detailed route converged in one attempt in 36.4 minutes at 23.3 GB peak, with 0
violations. The flow's final report reads:

=================================  ============  ============  ===========
Extracted (flow's final report)    Setup (ps)    Hold (ps)     Slew pins
=================================  ============  ============  ===========
run p13, no ECO (sign-off run 8)   -65.4         -15.8         392
ECO route 5 (run p14)              -466.5        +7.3          86
ECO route 6 (run p15)              -214.6        +7.6          43
=================================  ============  ============  ===========

Eight endpoints of the 50 reported miss by more than 100 ps (-179.1 to -214.6 ps), all behind the same
changed net: the ECO's buffer ``wire18158`` (BUFx4f) drives 77.8 fF of routed wire, and the wire takes about
400 ps into ``place5669``; the next worst endpoint reads -23.3 ps. Hold is met and slew is down to 43 pins.
The one long net is a net that the ECO changed and the router then took a long way round, which the estimate
could not see. The next step is a second ECO round on this route, on its own extraction (run p16).

ECO route 7 (run p16, the second ECO round)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round (build folder p16, 6 threads) repairs ECO route 6's database on that route's extraction.
It ran with the stage scripts of commit ``36db05c`` on a SPEF written by a session of its own, which
matches the SPEF that ECO route 6 wrote byte for byte after the header; the flow now names the rounds'
databases itself (``ECO_ROUNDS = 2``, flow/lib/eco_names.tcl, commit ``e4770c1``). The round added 50 cells
and resized 5 (threshold-voltage swaps), read +0.2 ps and +10.0 ps on its estimate, routed no clock net
again and cleared 24,779 nets, nearly all of them scan nets, which the stage always routes again. The
detailed route converged in one attempt in 25.7 minutes at 23.4 GB peak, with 0 violations.

=================================  ============  ============  ===========
Extracted (flow's final report)    Setup (ps)    Hold (ps)     Slew pins
=================================  ============  ============  ===========
ECO route 6 (run p15, round 1)     -214.6        +7.6          43
ECO route 7 (run p16, round 2)     -135.4        +7.0          42
=================================  ============  ============  ===========

Eight endpoints miss by 65.9 to 135.4 ps and the rest by at most 17.2 ps. The worst run through
``place5669``, whose input net ``net18151`` from the ECO's buffer ``wire18158`` joins two cells 61 um apart
(Manhattan) with 125 um of wire, most of it on M5 and M6, and takes about 400 ps with the slew it leaves
(0.87 ns at ``place5669/A`` in sign-off on ECO route 6). Repair does not buffer it, since its placement is short, and the
router takes the same way round each time the net is routed again. That net, and a second one into
``place5640``, carry the partition's setup and slew misses after the ECO.

ECO route 8 (run p17, the third ECO round)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair buffers a net by its placement, so it left the two slow nets of ECO route 7 as they were. From the
third round on (``ECO_SPLIT_FROM_ROUND = 3``) the stage first puts a BUFx4f half way between the pins of
each one-load net whose load misses the slew limit on the extracted wires, then repairs as before (commits
``d105833`` and ``a9cb698``; build folder p17, 6 threads, on ECO route 7's database and SPEF). The first try
stopped with a crash in the buffer command's name uniquifier, and the stage now names the buffer and its
net. The round split 3 nets, added 91 cells and resized 1, read +0.1 ps and +10.0 ps on its estimate (39
slew violations there) and routed no clock net again. The detailed route converged in one attempt in 28.2
minutes at 21.4 GB peak, with 0 violations.

=================================  ============  ============  ===========
Extracted (flow's final report)    Setup (ps)    Hold (ps)     Slew pins
=================================  ============  ============  ===========
ECO route 7 (run p16, round 2)     -135.4        +7.0          42
ECO route 8 (run p17, round 3)     -1.7          +9.7          39
=================================  ============  ============  ===========

One endpoint misses setup, by 1.7 ps; the next reads +3.3 ps. The slew misses are left on 39 pins. The
partition's sign-off run 10 is on this route (runs/ldpc_partition/signoff.rst).

ECO route 9 (run p18, the fourth ECO round)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run 10 left three classes open on ECO route 8: 39 slew pins on eight-load nets whose BUFx16f
drivers stood about 100 um from their loads (0.47 ns at SS), five ports without a buffer (``scan_out[4:7]``
driven by their last flops, ``ul_request`` into an AND gate) and 148 register clock pins over 60 ps at TT
behind six BUFx2 leaves with 22 registers each (72.5 ps; 101.5 ps at SS). The fourth round (commit
``11bef2f``; build folder p18, 6 threads, on ECO route 8's database and SPEF) first steps up each clock
leaf whose registers miss 75 ps of slew at SS (10 leaves, BUFx2 to BUFx3; the leaves keep their places, so
their input nets keep their wires), buffers each port that meets logic or whose driver misses the slew
limit beside its pin (12 ports: the five above and seven outputs driven over about 83 um by unsized
inverters), and splits slow nets with several loads half way between driver and loads (4 nets). These
edits of the database left the parasitics estimate out of step, and the first try stopped on EST-0104 in
the next buffer command; the stage now estimates again and reads the extraction over the estimate after
them. The round added 27 cells and resized 11, read +6.4 ps and +10.0 ps on its estimate with no slew
miss, and routed 10 clock nets again (the stepped-up leaves' own nets). The detailed route converged in one
attempt in 30.9 minutes at 24.0 GB peak, with 0 violations.

=================================  ============  ============  ===========
Extracted (flow's final report)    Setup (ps)    Hold (ps)     Slew pins
=================================  ============  ============  ===========
ECO route 8 (run p17, round 3)     -1.7          +9.7          39
ECO route 9 (run p18, round 4)     +6.8          +10.0         10
=================================  ============  ============  ===========

Setup and hold are met in the flow's final report (SS and FF). Ten slew pins remain at SS: the new input
nets of two port buffers (``ul_data[98]`` and ``ul_data[119]``, up to 0.41 ns, where the inverters now drive
the long wire to the buffer) and one eight-load net at 0.36 ns.

ECO route 10 (run p19, the fifth ECO round)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth round (``ECO_ROUNDS = 5``; build folder p19, 6 threads, on ECO route 9's database and SPEF, with
the stage of commit ``11bef2f`` and the net lookup of commit ``4d2ac04``, which finds the same nets) found
no port or clock leaf to change and split the three nets that ECO route 9 left slow. It added 3 cells, read
+6.8 ps and +10.0 ps on its estimate with no slew miss, and routed no clock net again. The detailed route
converged in one attempt in 30.1 minutes at 23.8 GB peak, with 0 violations.

=================================  ============  ============  ===========
Extracted (flow's final report)    Setup (ps)    Hold (ps)     Slew pins
=================================  ============  ============  ===========
ECO route 9 (run p18, round 4)     +6.8          +10.0         10
ECO route 10 (run p19, round 5)    +6.4          +9.6          0
=================================  ============  ============  ===========

The partition's sign-off run 11 is on this route (runs/ldpc_partition/signoff.rst).


Run p20, the partition rebuilt from the committed flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run p20 is the partition built again from synthesis by ``make partition-gds partition-views`` with the flow
of commit ``87e2eca`` (8 threads through the first ECO round, 10 from the second), on a machine without
earlier builds. Synthesis, floorplan and placement took 20 minutes, the tree and the two repair rounds 25,
and the detailed route converged in 52.8 minutes at 23.5 GB peak with 0 violations. The route and the first
ECO round repeat run p13 and ECO route 6 to the picosecond, so the flow is deterministic at a fixed thread
count::

   5_2_eco_before: wns -65.4 ps, tns -622.1 ps
   5_2_eco_before: hold wns -15.8 ps, tns -288.6 ps
   5_2_eco: wns -214.6 ps, tns -1704.0 ps
   5_2_eco: hold wns 7.6 ps, tns 0.0 ps

The first ECO route converged in one attempt in 24.8 minutes (23.8 GB peak), and rounds 2 to 5 (10 and 13
threads) end at -135.4, -1.7, +6.8 and +6.4 ps of setup and +7.0, +9.7, +10.0 and +9.6 ps of hold, as ECO
routes 7 to 10 did. The shift mode's SDC change
of the same commit (``scan_en`` no longer held at 1) does not touch the flow's mode, so the layout is that
of the earlier runs; the ECO stage of this flow names the port buffers with a letter first, which run p19r
had needed a rename script for.
