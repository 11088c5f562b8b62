Timing, clock and power checks
==============================

The sign-off judges each level on its own. At the top it times the six partitions through their Liberty
views, so it sees no path inside a partition, no register clock pin below a partition's ``core_clk`` port and
no drop inside a partition's grid. Four checks of the project cover what that leaves out: flat timing across
both levels, the insertion and skew budgets of the clock plan, the SLVT share and the partition's
utilization, and the static drop of both levels added per rail. Each runs from make, prints its progress,
writes its reports under ``build/sta/`` and exits with a non-zero status on a miss, and also when an input
file, a corner or a report is missing.

=========================================  ==================================================  =========================
Target                                     Judges                                              Limit
=========================================  ==================================================  =========================
``make flat-timing``                       setup and hold of the whole chip in the func and    no negative slack
                                           shift modes, at the slow and the fast corner
``make clock-insertion LEVEL=partition``   insertion and skew from the partition's             290 ps, 50 ps
                                           ``core_clk`` port to every flop and SRAM clock pin
``make clock-insertion LEVEL=top``         the same from the top's ``core_clk`` port, across   595 ps, 100 ps
                                           the hierarchy
(both levels, slow corner)                 lead of each SRAM clock over its launch flops       25 ps
``make slvt-share``                        SLVT instances over all instances, at each level    32%
                                           and over the chip (top and six partitions)
(same target)                              partition utilization at the floorplan, macros      52%, fails outside 50
                                           included                                            to 54%
``make ir-combined``                       top drop plus partition drop, per rail, at the      2.4%
                                           virus load
``make ir-spread``                         the top's drop with each partition's current fed    1.8%
                                           at its own grid taps (stands in for the sign-off
                                           check's top figure)
``make scan-func-proof``                   the conditions under which the top's func mode      every condition holds
                                           drops the paths into the partitions' ``scan_in``
                                           pins (see *Scan inputs in the func mode*)
=========================================  ==================================================  =========================

The limits come from the clock and power plans of the specification. The checks read the final results of
each level: ``6_final.v``, ``6_final.spef`` and ``6_final.odb`` in the level's build folder, and the
``report.json`` of each level's sign-off run. The make variables below point them elsewhere, for example at
another build of the partition.

===========================  ===============================================  ===================================
Variable                     Default                                          Used by
===========================  ===============================================  ===================================
``CHECK_PARTITION_DIR``      ``build/ldpc_partition``                         all but ``ir-combined``
``CHECK_TOP_DIR``            ``build/ldpc_decoder``                           all but ``ir-combined``
``CHECK_PARTITION_REPORT``   ``build/signoff/ldpc_partition/report.json``     ``ir-combined``
``CHECK_TOP_REPORT``         ``build/signoff/ldpc_decoder/report.json``       ``ir-combined``
``CHECK_CORNERS``            ``slow fast``                                    ``flat-timing``, ``clock-insertion``
``CHECK_MODES``              ``func shift``                                   ``flat-timing``
``CHECK_THREADS``            2                                                ``flat-timing``, ``clock-insertion``, ``scan-func-proof``
``ESTIMATE_ODB``             unset                                            ``clock-insertion``
===========================  ===============================================  ===================================

``CHECK_PARTITION_NETLIST``, ``CHECK_PARTITION_SPEF`` and ``CHECK_PARTITION_ODB`` (and the same for the top)
name single files where they do not follow the folder.


Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta`` with one corner and one mode a session, so ``make flat-timing``
runs four sessions and fails if any of them fails. A run narrowed with ``CHECK_CORNERS`` or ``CHECK_MODES``
fails at the end as well, so that only the whole run passes. Each session reads the corner's cell Liberty and the
fakeram views, reads the partition's netlist and then the top's, and links ``ldpc_decoder``, so that the
partition's module stands in for the hardened block in ``u_partition_0`` to ``u_partition_5``. It reads the
top's SPEF once and the partition's SPEF once for each instance with ``read_spef -path``, then the top's
SDC with ``SIGNOFF_MODE`` set to the mode, and propagates the clocks.

The session stops before timing when:

* a cell Liberty file is not one of the session's corner (``_SS_`` for slow, ``_FF_`` for fast),
* a netlist names a cell that has neither a Liberty view nor a module, other than a tap, filler or decap cell,
* the top does not hold exactly the six partition instances,
* a SPEF names a net or pin that its scope lacks, or annotates no driver that an earlier SPEF left bare,
* the SDC names an object that does not exist.

It then writes, for each of setup and hold, the 20 worst paths of each path group with the clock paths
expanded and the 200 worst endpoints, the worst and total negative slack, and the register clock pins that
no clock reaches. Every file goes to ``build/sta/reports/flat_MODE_CORNER.*``, with the figures in
``flat_MODE_CORNER.txt``.

Note that the top's SDC counts its port budgets from the mean clock arrival at the registers. In a flat run
the partitions' registers count in that mean, whereas the top's sign-off run sees only the top's own.


Clock insertion and skew
------------------------

``scripts/clock_insertion.tcl`` measures the arrival of the rising edge of ``core_clk`` at every flop and SRAM
clock pin, less its arrival at the ``core_clk`` port. It reads the level's netlist and SPEF (at the top, both
levels as flat timing does), the level's SDC in the func mode, removes every derate and propagates the
clocks. Clock gates are not sinks. A register that only ``ring_clk`` reaches is counted and left out, and one
that no clock reaches fails the check, as does any clock driver whose net lacks parasitics to one of its
loads. A clock buffer whose net has no load at all needs no parasitics, and is counted instead. Like flat timing, it stops on a Liberty file of another corner, on a cell without a view and on SPEF
names that the netlist lacks, and a run narrowed with ``CHECK_CORNERS`` fails the target.

For each corner the check reports the count, minimum, mean and maximum insertion and the skew (latest late
arrival less earliest early arrival) of the flops, of the SRAMs and of all sinks, with the earliest and
latest pin. The limits apply to all sinks together. For each SRAM it then finds the flops that launch its
address, data and control inputs and reports the lead, which is the latest such flop's insertion less the
SRAM's own. The lead is judged at the slow corner only. ``build/sta/reports/clock_LEVEL_CORNER.tsv`` lists
every sink.

Before the partition is routed, you can preview its tree from a placed database in ``openroad``, which
estimates the wires from placement (clock wires at M5's resistance, as the clock tree stage does):

.. code-block:: sh

   make clock-insertion LEVEL=partition ESTIMATE_ODB=build/ldpc_partition/4_cts.odb


SLVT share and utilization
--------------------------

``scripts/slvt_share.py`` runs in ``openroad -python`` on the final databases. It counts the instances whose
cell name ends in ``_ASAP7_75t_SL`` and all instances, leaving out taps, fillers and decaps, which are
physical only, and the six partition instances at the top, which count through the partition's own
database. The chip's share is the top's count plus six times the partition's. The partition's utilization
is its standard-cell area (taps, fillers and decaps left out) plus its macro area, over its core area, the
same count that sized the core at the floorplan. The target belongs to the synthesized netlist in the outline
fixed at RTL freeze, so it is judged on the partition's floorplan database (``--floorplan``), and the routed
figure is printed beside it without a judgement. ``make slvt-share LEVEL=partition`` judges the partition
alone. Given the routed database as its floorplan, the check fails (56.23% outside 50 to 54%).


Top drop with spread partition currents
---------------------------------------

The sign-off ``ir`` check at the top gives each partition its whole power as one instance power, and the
solver feeds that current into one node at the partition's centre, tied to every M6 pin box. All of a
partition's current then enters the top's grid on one line across its centre, which misstates both the size
and the place of the top's drop (runs/ir.rst). ``scripts/ir_spread.tcl`` stands in for it: on a top database
it cuts each partition's supply pins, keeps their M6 boxes as straps, and draws at every V5 tap of the
partition's own sign-off analysis that tap's current, with the top cells' power from the top's sign-off power
check and the platform's layer resistances. ``IR_SCALE=1.25`` gives the drop at 1.25 times the load. It fails
when a tap lies off every pin of its rail (seen with the VSS taps given as the VDD file) and when an input
file is missing or empty.

Combined IR drop
----------------

The sign-off's ``ir`` check gives each level's static drop per supply net at the workload's power, which is
the virus load. The top feeds each partition's pins, and the partition's own drop comes on top of that, so
``scripts/ir_combined.py`` adds the two levels' figures for each of VDD and VSS and compares the sum with
2.4%. It reads each rail's drop from the check's item ``drop/RAIL``, whose text begins with the figure in
percent, and takes a check that passed, failed or stands open on the pending list. It fails when a report
is missing, has no ``ir`` check or no item for a rail, or when an item's text does not begin with a figure
(seen on a copy of the top's report with one item's text replaced). A whole sign-off run of each level (``make signoff``) writes both
reports. While you work on one level, a run of that check alone also serves, for example:

.. code-block:: sh

   signoff run signoff/ldpc_partition.toml --only ir --out build/signoff/ldpc_partition

Note that such a run empties the folder, so it replaces a whole run's report there.


Measured figures
----------------

The figures below come from the routed partition of its ECO run 5 and the top's database after its ECO
(runs/ldpc_decoder/eco.rst), with the scripts of commit ``8209cbd``, except the partition's insertion, which
comes from the partition routed on its designed clock tree (runs/ldpc_partition/route.rst, detailed route run
6), with the scripts of commit ``c3ce3d6``. Every timing and clock figure misses its limit. On route 1, before the top's ECO, flat setup was -458.6 ps and shift-mode hold -73.9 ps at SS.

===================================  ==============================================  ===================================
Figure                               Value                                           Run
===================================  ==============================================  ===================================
flat setup, func mode                -448.6 ps at SS, -142.3 ps at FF, on the load   ``make flat-timing``
                                     bus into partitions 2 and 5
flat hold, func mode                 -204.7 ps at SS, -213.5 ps at FF, inside the    same
                                     partitions' phase-2 front end
flat setup and hold, shift mode      setup met (852.6 ps at SS); hold -19.7 ps at    same
                                     SS and -9.1 ps at FF at the top's sequencer
partition insertion, slow            249.7 to 388.9 ps (mean 318.5), skew 139.2 ps,  ``make clock-insertion
                                     limits 290 and 50 (builder's tree: 307.5 to     LEVEL=partition`` on the designed
                                     615.2 ps, skew 307.7 ps)                        tree's detailed route run 6
partition insertion, fast            169.4 to 295.9 ps, skew 126.5 ps (192.4 to      same
                                     464.6 ps, 272.3 ps)
SRAM lead over launch flops, slow    up to 53.3 ps (``u_edge_sign_1``), limit 25      same
                                     (147.9 ps)
insertion across the hierarchy       627.5 to 945.5 ps at SS (skew 318.0 ps),        ``make clock-insertion
                                     434.2 to 715.0 ps at FF, limits 595 and 100     LEVEL=top``
combined static drop                 VDD 7.10% (top 6.32%, partition 0.78%), VSS     ``make ir-combined`` on the top's
                                     6.22% (5.53% and 0.69%), limit 2.4%             ``--only power,ir,levels`` run
SLVT share                           1.42% of the chip (12,596 of 889,648            ``make slvt-share`` on the top's
                                     instances), limit 32%                           ECO database
partition utilization                52.15% at the floorplan (16,149 um2 of cells and  same, with the partition's
                                     13,883 um2 of macros in 57,584 um2), range 50    floorplan
                                     to 54%; 56.23% routed (18,496 um2 of cells)
===================================  ==============================================  ===================================

In flat timing no register clock pin was unclocked in either mode, and each session took about 10 minutes
and 11 GB on two threads. The latest sink at both levels is the same register of the partition's phase-2
rotator (``u_phase2_front.u_rotate_high.data_in[277]``), and the partition's insertion adds to the trunk's
320 ps or so, so the hierarchy's budget cannot be met until the partition's tree is.

Limits of the checks
--------------------

The checks read what the layout tools wrote, and some of what they read is taken on trust:

* Flat timing reads one SPEF for both corners, as the final stage writes it, because the kit has one set of
  extraction rules.
* The fakeram views are typical only. The SDCs derate their arcs by 10% in flat timing, but the clock check
  removes every derate, SRAMs included.
* The top's port budgets count from the mean arrival over every register of the flat design, the
  partitions' included (see *Flat timing*).
* Register clock pins that no clock reaches are counted in flat timing and do not fail it. The clock check
  fails on them.
* A data net without parasitics is counted in the annotation report and does not fail flat timing. A clock
  net without them fails both timing checks, unless its driver has no load. The routed partition holds
  three such clock buffers, left on the tree by repair (``max_length9105``, ``wire9104`` and ``wire9107``),
  so each flat run counts 18. Given the partition's netlist without its SPEF, the shared procedure
  (``scripts/clock_annotation.tcl``) found 1,550 bare clock drivers, which stop either check.
* The clock check measures the rising edge, because every flop in both levels is an ``SDFHx1``, clocked on
  it. A falling-edge flop added later would be measured on the wrong edge.
* The SRAM lead takes every flop in the fan-in of an SRAM's inputs, so BIST and schedule-access registers
  count as launch flops as well as the datapath's.
* The SLVT share counts instances, not area, and the utilization leaves taps out of the cell area.
* The combined drop adds each level's worst figure for a rail, which is the worst case, because the top's
  worst point need not lie at the partition whose cells drop most. Both reports must come from runs at the
  same workload, which the check does not compare.
* The per-rail figure names of the sign-off's report have not yet been seen in a report, since no level has
  had an ``ir`` run. If neither spelling is found, the check fails and lists the names it found.


Memory BIST on the final netlists
---------------------------------

``make gate-bist`` runs the bench's ``bist`` run (``+test=bist``) on the final netlists of both levels
together: the top's ``6_final.v``, with the partition's ``6_final.v`` in each of ``u_partition_0`` to
``u_partition_5``, the fakeram models of ``rtl/macros/`` and the kit's cell models. ``scripts/gate_bist_sim.py``
builds the simulation with Verilator 5 (``--binary --timing``) in ``build/sim/gate_bist/`` and runs it twice,
first with fault-free SRAM models and then with stuck-at faults. The bench starts two BIST runs, one from
idle and one that waits for a codeword, so each simulation covers both.

An observer sits beside the bench. It follows the register ring at the bench's ring pins, with the node-select
register, bypass bits and node widths of the interface specification, and decodes every capture of the BIST
node from ``ring_so``. The bench reads that node too but reports only whether all 72 fail bits are 0, so the
check decodes the bits on its own. Fail bit ``2 + 12p + m`` belongs to SRAM ``m`` of partition ``p``, numbered
as in the specification's *Partition interface* (posterior 0 to 4, check message 0 to 2, edge sign 0 to 2,
schedule). The observer also counts the accesses at each macro's pins between the partition's ``bist_start``
and ``bist_done`` pins. The check passes only when every line below holds.

=====================  ==================================================================================
Item                   Pass condition
=====================  ==================================================================================
bench verdict          ``BENCH PASS`` with fault-free SRAMs
BIST runs              every partition starts and ends both runs
SRAM accesses          in each run, every word of each of the 72 SRAMs is read 5 times and written 5 times
                       (March C-), in both simulations
fault-free result      every ring capture of the BIST node with done 1 and running 0 shows all 72 fail
                       bits at 0, with at least one such capture after each run
result with faults     after run 1 all 72 fail bits are set, after run 2 exactly the 36 of the SRAMs
                       with ``p + m`` odd
bench with faults      the bench ends with a verdict and every error that it reports is a BIST result
=====================  ==================================================================================

In the fault simulation the observer forces bit 0 of an SRAM's read data to 0 from its partition's
``bist_start`` until its ``bist_done``. The fault is removed before the schedule loader and the codewords run,
so that every codeword still decodes bit-exact and only the BIST results differ. Run 1 faults all 72 SRAMs and
shows that each fail bit is driven. Run 2 faults the SRAMs with ``p + m`` odd, a checkerboard over partitions
and SRAM numbers, so a fail bit that is tied off, or swapped with a neighbouring SRAM's, shows as a miss.

Verilator reads no UDP tables, so the script writes behavioural models of the kit's scan flops, flops and
clock gates (``SDFH``, ``SDFL``, ``DFFHQN``, ``DFFLQN`` and ``ICG``) and fails on any other sequential cell.
Every combinational cell uses the kit's own model, and the L and SL flavours map onto the RVT model. Taps,
fillers and decaps have no pins and are left out of the simulation copies of the netlists. The simulation is
two-state and has no delays, so it checks function only.

The check fails when Verilator 5 is missing, a netlist or file is missing, the top does not hold the six
partitions, a partition lacks one of its 12 SRAMs, a cell has no model, the build fails, a simulation ends
without a verdict, the build runs past 2 hours or a simulation past 30 minutes. It prints each step, a line
every 10 us of simulated time, each BIST start, end and capture, and a line a minute while it builds. Each
simulation's whole log is in ``clean.log`` and ``faults.log``, and ``srams.tsv`` gives the result of every
SRAM in each run of both simulations.

==========================  =======================================  ========================================
Variable                    Default                                  Meaning
==========================  =======================================  ========================================
``NETLIST``                 ``build/ldpc_decoder/6_final.v``         the top's netlist, or a database
``PARTITION_NETLIST``       ``build/ldpc_partition/6_final.v``       the partition's netlist, or a database
``GATE_BIST_THREADS``       4                                        compile jobs of the build
==========================  =======================================  ========================================

A database (``.odb``) is written out as a netlist with ``openroad`` first. For a quick reference on the RTL,
run ``python3 scripts/gate_bist_sim.py --rtl --work build/sim/gate_bist_rtl``, which takes about 80 s.

Results
~~~~~~~

The runs used Verilator 5.046 with 4 compile jobs and one thread for each simulation. The bench's ``bist``
run simulates 22,083 core cycles (22.1 us). The build takes about 14 minutes and 9 GB, of which Verilator
itself takes 7.5 minutes, mostly on one thread, and the C++ compiler 6 minutes. Each simulation then takes
less than 10 s.

==============================================  =====  =====  ======  ===============================================
Netlists                                        Build  Clean  Faults  Result
==============================================  =====  =====  ======  ===============================================
top written from ``5_1_global_route.odb``,      833 s  6 s    5 s     pass, 72 of 72 SRAMs
partition ``6_final.v``
top ``6_final.v`` of route 1, partition         791 s  4 s    4 s     pass, 72 of 72 SRAMs (3 compile jobs)
``6_final.v``
the same, with the partition's fail bit 3       741 s  5 s    4 s     fail. ``BENCH PASS`` with fault-free SRAMs,
tied to 0 in a copy of its netlist                                    but fail bit 3 stays clear in all six
                                                                      partitions in run 1 and in partitions 0, 2
                                                                      and 4 in run 2, so 6 of 72 SRAMs miss
==============================================  =====  =====  ======  ===============================================

The first runs used a netlist written from the top's ``5_1_global_route.odb``, before the top's final
netlist existed. The second row shows the check failing on a bad netlist that the bench alone passes.

Note that ``/usr/bin/verilator`` (5.032) stops with an internal error on the bench, so the Verilator that
comes first on your ``PATH`` must be a later one.

Limits
~~~~~~

* The simulation has no delays and two states. Timing is the sign-off's, and an X from a flop that no reset
  reaches shows as 0.
* The behavioural flops and clock gates are written from the kit's function tables, and only their pins are
  compared with the kit's models.
* The fault is one stuck-at-0 on one data bit per SRAM, which any March test finds. A fault in the BIST
  controller's data background or address order, or a swap of two fail bits that are faulty in the same
  runs, would not show.
* The access count checks five reads and five writes of every word, not their order or data.
* The observer follows the ring's reset from the pin and ignores ring operations for 3 cycles after it
  rises. The ``bist`` run resets the ring only at the start.
* A partition's number is taken from its instance name (``u_partition_N``), and an SRAM's from its
  wrapper's name in the partition's netlist.



Scan inputs in the func mode
----------------------------

At the top, the sign-off times each partition through its Liberty view, which is written in the flow mode
with ``scan_en`` free. Each of the partition's ``scan_in`` pins therefore carries a setup and a hold arc
against ``core_clk``, and the arcs include the hold delay cells (``HB4xp67``) in front of the partition's
first scan flops, up to about 575 ps at SS. The top's func mode holds ``scan_en`` at 0, but a view passes no
constant on to the flops inside it. The func mode would then time every path from a ``scan_in`` port to a
partition's ``scan_in`` pin at the 1 GHz period, and on earlier routes of the top these paths missed setup
by 290 to 312 ps (worst ``scan_in[29]`` into ``u_partition_3/scan_in[5]``).

In the func mode, ``flow/sdc/ldpc_decoder.sdc`` therefore declares every path through
``u_partition_*/scan_in*`` false, for setup and hold. The exception names the pins as ``-through`` points, so
that it also holds in flat timing, where they are hierarchical pins. The shift mode times these paths at the
shift period, and the flow mode keeps them for hold repair. The exception is sound only while the three
conditions below hold, and ``make scan-func-proof`` checks each of them.

===  ===========================================  ==============================================================
No.  Condition                                    How the check shows it
===  ===========================================  ==============================================================
1    With ``scan_en`` at 0, no path from a        ``sta`` reads the partition's netlist and its SDC in the func
     partition's ``scan_in`` port reaches a       mode. Every path end from each ``scan_in`` port, with or
     functional endpoint.                         without a check, must be the ``SI`` pin of a scan flop whose
                                                  ``SE`` reads 0, and that constant must disable every
                                                  conditional ``SI`` arc of the flop. With ``scan_en`` free, the
                                                  same query must find setup and hold checks from every
                                                  ``scan_in`` port, with those arcs enabled.
2    Every partition's ``scan_en`` pin reads 0    ``openroad`` reads the top's database and traces the pin back
     in the func mode.                            through buffers and inverters. The trace must end at the
                                                  ``scan_en`` port after an even number of inverters.
3    Every partition ``scan_in`` pin is driven    The same trace from each of the 48 pins must end at a
     from a ``scan_in`` port or from the top's    ``scan_in`` port, or at a scan flop whose ``SE`` is the
     own chains.                                  ``scan_en`` port upright. Any other cell is functional logic.
===  ===========================================  ==============================================================

The kit's scan flop has ``SI`` setup and hold arcs with a ``when`` of ``D*SE`` or ``!D*SE``, and one more of
each without a condition. OpenSTA keeps the unconditional arcs whatever ``SE`` is, so the partition's own func
mode also times its 8 scan inputs into the first flop of each chain (16 checks, setup and hold). Condition 1
accepts these checks only at flops where ``SE`` is 0 and disables the conditional arcs, which describe the
cell's multiplexer. Behind the partition's hold delay cells these paths missed setup by 288.1 ps at SS in the
partition's sign-off timing checks on ECO route 1, so ``flow/sdc/ldpc_partition.sdc`` drops the paths from
its ``scan_in`` ports in the func mode as well, on the same proof. The check removes that exception before its
queries, so its result does not depend on it.

The partitions' ``scan_out`` pins keep their func mode timing. In the top's database they drive the top's
``scan_out`` ports through buffers and nothing else, and inside the partition each is driven by the last flop
of a chain, a functional register that the partition's func mode times against its port budget. Their view
arcs therefore hide no scan multiplexer, and the top times them like the ``scan_out[55:48]`` ports of its own
chains. The check prints the loads of these pins without judging them.

Run the check with:

.. code-block:: sh

   make scan-func-proof

It reads ``CHECK_PARTITION_NETLIST`` (by default ``build/ldpc_partition/6_final.v``) and ``CHECK_TOP_ODB`` (by
default ``build/ldpc_decoder/6_final.odb``), with the slow corner's cell Liberty. A placed database serves as
well, for example ``CHECK_TOP_ODB=build/t9/3_2_detail_place.odb``. The two sessions run one after the other,
each prints every condition as it is judged, and the logs are ``build/sta/logs/scan_func_partition.log`` and
``build/sta/logs/scan_func_top.log``. The target fails when a condition fails, when a file is missing, when
the partition names a cell without a view or its SDC an object that does not exist, and when the query with
``scan_en`` free finds no setup and hold checks, because the func mode result would then prove nothing.

Results
~~~~~~~

Both sessions take about 30 s together on two threads. The partition's netlist was its final netlist after
its ECO route (SHA-256 beginning ``8ed8aed0``).

==================  ========================================  ==================================================
Case                Inputs                                    Result
==================  ========================================  ==================================================
routed top          partition ``6_final.v``, top              pass. 16 checks on the unconditional ``SI`` arcs
                    ``build/ldpc_decoder/6_final.odb``        at 8 flops, each with ``SE`` at 0, and 16 setup
                                                              and hold checks with ``scan_en`` free. Each
                                                              partition's ``scan_en`` comes from the port
                                                              through 11 to 16 buffers, none inverting, and all
                                                              48 ``scan_in`` pins come from ``scan_in[8p+k]``.
                                                              The ``scan_out`` pins drive 48 ``scan_out`` ports.
placed top          partition ``6_final.v``, top              pass, with 8 to 19 buffers on ``scan_en`` and the
                    ``build/t9/3_2_detail_place.odb``         same figures otherwise
routed t9           partition ``6_final.v`` of detailed       pass, with the same figures for condition 1 and
                    route 8, routed top of run t9             all 48 ``scan_in`` pins from their ports
bad partition       copy of the partition's netlist with      fail, condition 1: ``scan_in[3] reaches
                    ``scan_in[3]`` also on the ``D`` pin of   bist_start_q$_SDFF_PP0_/D (setup), which is not a
                    ``bist_start_q``                          scan flop's SI pin``, and the same for hold
tied enable         copy of the placed top with               fail, condition 2: ``u_partition_2/scan_en comes
                    ``u_partition_2/scan_en`` on a            from scan_proof_tie/H (TIEHIx1_ASAP7_75t_R) after 0
                    ``TIEHIx1``                               buffers and inverters (0 inverting), not from the
                                                              scan_en port``
functional input    copy of the placed top with               fail, condition 3: ``u_partition_4/scan_in[2]
                    ``u_partition_4/scan_in[2]`` on a         comes from _067943_/Y (NAND2x2_ASAP7_75t_L) after
                    ``NAND2x2`` output                        0 buffers and inverters (0 inverting), not from a
                                                              scan_in port or a scan flop``
==================  ========================================  ==================================================

The partition's copy differs from its netlist in that one connection, and the top's copies were written with
``openroad`` from the placed database. None of the copies is kept.

Limits
~~~~~~

* The proof rests on the ``when`` conditions of the kit's scan flop. A flow that times the func mode with
  the unconditional arcs, as OpenSTA does by default, still reports the 16 checks inside the partition.
* The check reads the partition's netlist, not its view. It does not compare the two, so a view written from
  another netlist goes unnoticed.
* Condition 2 takes the top's func mode value of ``scan_en`` from its SDC (``set_case_analysis 0``), which the
  check does not read.
* The trace passes only buffers and inverters. A ``scan_en`` gated by other logic fails the check even where
  it is 0 in the func mode.
* The check judges connectivity only. The shift mode's timing of the same paths is the sign-off's.
