Sign-off of ldpc_partition
==========================

``signoff run signoff/ldpc_partition.toml --record`` was run on the routed partition after ECO run 5
(commit ``a54ea6a``), 8 jobs. It judges the GDS, the final database and netlist, and the extracted
parasitics at SS, TT and FF in the func and shift modes. Its verdict is SIGNOFF OPEN: every check that
fails is on the pending list with its figure.

=====  ==========================================  ==========================================
Run    Result                                      Cause and fix
=====  ==========================================  ==========================================
1      before the ECO: setup -287.0 ps; gatesim    gatesim: the top's assertions checked before
       stopped in the first cycle of every run;    any reset; they now wait for a reset of four
       mutants 20 of 30                            edges (commit ``ca6aa7e``)
2      after ECO run 3: 825 nets open and without  the ECO's incremental routing had removed
       parasitics; stopped                         their wires (ECO run 4)
3      after ECO run 4: 32 M2 shapes of the        the ECO database was saved after extraction;
       database missing from the GDS; stopped      it is now saved first (ECO run 5)
4      after ECO run 5: see below                  recorded in runs/signoff.csv
5      on the same layout, with the partition's    recorded again, with the same figures;
       assertions gated until a reset (commit      mutants now pass (see below)
       ``eee7ee7``): SIGNOFF OPEN, 21 checks pass
=====  ==========================================  ==========================================

Run 4 passes lock, design, bench, coverage, gatesim, structure, equiv, rtl, crossings, placement, grid,
macros, power, drc, lvs, corners, parasitics, sdc, constrained and exceptions. The kit has no antenna rules, so antenna is not applicable.
Open, each on the pending list:

==========  ====================================================================================
Check       Result
==========  ====================================================================================
size        100,370 cells without buffers and ties against 72,000
mutants     20 of 30 caught (66.7% against 85%); the control set passes
slack       setup -161.3 ps at SS (12 endpoints), -12.2 ps at TT; hold -204.7 ps (SS), -207.9 ps
            (TT), -213.5 ps (FF) on scan inputs in both modes
electrical  1,412 scan inputs over the 320 ps slew limit at SS, 12 flop outputs over 46 fF
ir          0.78% on VDD and 0.69% on VSS against 0.6%
clocks      port registers up to 117 ps from their mean (51 of 2,138 over 50 ps at SS); two clock
            pins at 130 ps slew at TT against 60 ps
routing     6 M4 spacing violations between an SRAM's rdata[0] wire and the neighbouring SRAM
==========  ====================================================================================

The slack and electrical misses share a cause. The partition's tree spreads its flops from 183 to 646 ps,
and the scan chains were restitched in falling order of clock arrival to spare hold pads, which lengthened
the shift wires that the weakest flop output (SDFHx1's QN) drives. The ECO can swap threshold voltages
without touching a wire, but hold pads and slew buffers are new cells that need incremental global and
detailed routing, which the flow does not script yet.

The ``note:`` lines of the run say what was estimated: the SRAMs are black boxes with typical timing only,
their power is what their Liberty states, DRC ran on a sample of the die's windows, and LVS traced the
GDS's metal to the cells' pins, since the kit has no LVS deck.

Run 5, 4 jobs and 70 minutes, judged the routed partition of run 4 against the RTL with its assertions
gated. design, equiv and bench pass, so the netlist synthesized before the change stands for the new RTL.
gatesim passes 8 of 8, and mutants passes with the partition testbench as an extra bench (76.7% by the
design's own bench alone, which is what a release counts). The same six checks stay open, with the figures
of run 4. Its DRC ran on 125 of the die's 621 windows.

Run 6: designed tree, new grid, stacked SRAMs apart
---------------------------------------------------

``signoff run signoff/ldpc_partition.toml --record`` ran at 8 jobs (29 minutes) on detailed route run 7
(designed clock tree, the grid with an M5 pair at each SRAM halo edge, stacked SRAMs 2.16 um apart), filled
and extracted by the flow of commit ``c077164`` with the routed database standing in for the ECO stage's: that
stage's run on the same route had spent 105 minutes in its global route, with every net to route again, when
it was stopped to leave time for this run. Its verdict read SIGNOFF FAIL, on one item: the pending row for
routing, which had nothing left to cover (now removed). routing itself passes, with no marker and no open,
for the first time at this level.

23 checks pass, among them gatesim (8 of 8), equiv, crossings, power (124.3 mW), drc (125 of 621 windows,
as before) and lvs. Open, each on the pending list:

==========  ====================================================================================
Check       Result (run 5 in brackets)
==========  ====================================================================================
slack       setup -334.6 ps at SS, 500 endpoints (-161.3 ps, 12); hold -24.1 ps at SS, -52.6 ps at
            TT, -73.7 ps at FF, 874 endpoints (-204.7 to -213.5 ps)
electrical  1,879 slew violations at SS, worst 3.77 ns on the clock gate clones' SE pins; 12 outputs
            over the capacitance limit (1,412 and 12)
clocks      port registers up to 53.7 ps from their mean at SS, 5 of 2,139 over 50 ps (117 ps, 51);
            166 clock pins over 60 ps of slew at TT, worst 80.3 ps (2 pins at 130 ps)
ir          VDD 0.82% at an H-tree tap, VSS 2.19% at a clock gate clone above the edge-sign SRAM
            stack, against 0.6% (0.78% and 0.69%)
==========  ====================================================================================

Without the ECO the route keeps every miss that the routed wires add to the clock stage's repair. The setup
misses run from SRAM reads into the BIST's fail registers and through the phase-2 front end, and the hold
misses from the phase-1 to the phase-2 message registers at the fast corner. The SE pins of the clock gate
clones hang on ``scan_en`` with no buffer tree, which the ECO's slew repair buffers. The ECO's own
repair on the same route reached +0.4 ps of setup and +10.0 ps of hold on its estimate, with 353 slew
buffers and 9,036 hold buffers (routing record, *Cell ECO*), and still needs its route.

The VSS drop is new. The floorplan had read 0.46% before the stacks grew by the gap; the worst point now
lies in the rows just above the three stacked edge-sign SRAMs, between their column and the schedule
SRAM's, so those rows need a feed of their own in the grid.

Run 7: stack rails fed, taps on the supply pairs
------------------------------------------------

``signoff run signoff/ldpc_partition.toml --record``, 8 jobs, 32 minutes beside the top's own checks, judged
detailed route 8 (run p9, runs/ldpc_partition/route.rst) filled and extracted without an ECO, since ECO
route 2 did not converge. The run used the func-mode exception on the scan inputs (``make
scan-func-proof``). 24 checks pass, among them routing, drc, lvs, gatesim (8 of 8), equiv, crossings,
macros, power (124.5 mW) and mutants with the extra bench. The verdict reads FAIL on ir only because its
pending row had nothing left to cover: the drop is now within the share, and the row is removed.

===========  =====================================  =====================================
Check        Run 6 (route 7)                        Run 7 (route 8)
===========  =====================================  =====================================
ir           0.82% VDD, 2.19% VSS                   0.49% VDD, 0.50% VSS (pass)
slack        setup -334.6 ps at SS; hold -73.7 ps   setup -497.5 ps at SS (480 endpoints,
             at FF                                  TNS -35.2 ns), -46.0 ps at TT, +158.6
                                                    ps at FF; hold -45.4 ps at SS, -55.0 ps
                                                    at TT, -63.6 ps at FF (362 endpoints)
electrical   1,879 slew violations at SS, worst     1,327 at SS, worst 0.77 ns; 5 ports
             3.77 ns on the clones' SE pins         without a buffer (``scan_out[4:7]``,
                                                    ``ul_request``)
clocks       port registers within 53.7 ps of       within 67.9 ps (21 of 2,131 over
             their mean at SS; 166 pins over 60     50 ps); 133 pins over 60 ps at TT,
             ps at TT, worst 80.3 ps                worst 72.5 ps
===========  =====================================  =====================================

The worst setup path runs from ``u_control.p2_token_segment_select[16]`` into the phase-2 high rotator's
inputs, a long net that the route took round the street; the worst hold paths are chain steps from the
phase-2 to the phase-1 front end. The scan enable's slew is gone from the electrical misses. Cells: 114,825
placed, 106,569 at synthesis; utilization 54.48%. ``make clock-insertion LEVEL=partition`` on this route
reads 245.3 to 444.4 ps at SS (skew 199.1 ps, SRAM lead up to 68.3 ps) and 167.9 to 348.1 ps at FF, against
246.4 to 425.3 ps on route 7. Not run on this route: the partition views' comparison with flat timing.

Run 8: repair on global routes, no ECO
--------------------------------------

``signoff run signoff/ldpc_partition.toml --record``, 6 jobs, 46 minutes beside the top's checks and an ECO
route, judged run p13 (runs/ldpc_partition/route.rst, *Repair on global routes*): route 8's clock tree
database, two repair rounds on global routes of three congestion iterations, a global route of three
iterations, a detailed route without violations (45.8 minutes, 23.5 GB at 8 threads, no swap needed), then
fill and extraction without the ECO stage (build folder p13n, flow of commit ``abd2345``). 25 checks pass,
among them routing, drc, lvs, ir, gatesim (8 of 8), equiv, macros, power and mutants; slack, clocks and
electrical stay open, and the verdict reads SIGNOFF OPEN.

===========  =====================================  =====================================
Check        Run 7 (route 8)                        Run 8 (run p13)
===========  =====================================  =====================================
ir           0.49% VDD, 0.50% VSS (pass)            0.48% VDD, 0.50% VSS (pass)
slack        setup -497.5 ps at SS (480 endpoints,  setup -65.4 ps at SS (30 endpoints,
             TNS -35.2 ns), -46.0 ps at TT, +158.6  TNS -0.62 ns), +166.0 ps at TT, +268.3
             ps at FF; hold -45.4 ps at SS, -55.0   ps at FF; hold +5.1 ps at SS, -7.1 ps
             ps at TT, -63.6 ps at FF (362          at TT (5 endpoints), -15.8 ps at FF
             endpoints)                             (71 endpoints)
electrical   1,327 at SS, worst 0.77 ns; 5 ports    392 at SS, worst 0.53 ns; the same 5
             without a buffer (``scan_out[4:7]``,   ports without a buffer
             ``ul_request``)
clocks       within 67.9 ps (21 of 2,131 over       port registers within 47.9 ps of their
             50 ps); 133 pins over 60 ps at TT,     mean at SS (pass); 148 pins over 60 ps
             worst 72.5 ps                          at TT, worst 72.8 ps
power        124.5 mW                               124.1 mW
===========  =====================================  =====================================

The worst setup path runs from ``u_writes.g_read_select[5].select[1]`` into the write data of the fifth
posterior SRAM; the worst hold paths are scan chain steps within the write buffer
(``u_writes.entry_data[1439]`` into ``entry_data[290]``). Cells: 117,751 placed, 100,445 logic cells by the
size check. The ECO stage on the same route (2,380 cells added and 934 resized, +2.8 ps and +10.0 ps on its
estimate) routed without a violation but extracted at -1,428.8 ps of setup, since it routed clock nets again
(routing record, *ECO route 4*). ``make clock-insertion LEVEL=partition``
on this route (build/sta_p13) reads every sink 244.9 to 372.3 ps from the pin at SS (skew 127.4 ps, against
199.1 ps on route 8) and 167.6 to 276.9 ps at FF (109.3 ps), with the SRAMs leading their launch flops by up
to 72.1 ps, against 290 ps, 50 ps and 25 ps. Not run on this route: the views' comparison with flat timing.

Run 9: two ECO rounds (not recorded)
------------------------------------

``signoff run signoff/ldpc_partition.toml``, 6 jobs, 40 minutes, judged run p16: run p13's route with two
ECO rounds (ECO routes 6 and 7, runs/ldpc_partition/route.rst), filled and extracted (build folder p16). It
was started without ``--record``, so its figures are not in runs/signoff.csv and its ``record`` check fails
against run 8's recorded figures; run 10 is the recorded run. 25 checks pass (routing, drc, lvs, ir, gatesim
8 of 8, equiv, macros, power, mutants among them); slack, clocks and electrical stay open.

===========  =====================================  =====================================
Check        Run 8 (run p13, no ECO)                Run 9 (run p16, two ECO rounds)
===========  =====================================  =====================================
slack        setup -65.4 ps at SS (30 endpoints);   setup -135.4 ps at SS (14 of 49,909
             hold -7.1 ps at TT, -15.8 ps at FF     endpoints, TNS -0.92 ns); hold met at
                                                    every corner (+7.0 ps)
electrical   392 at SS, worst 0.53 ns; 5 ports      42 at SS (worst 0.87 ns at
             without a buffer                       ``place5669/A``), 27 at TT and FF; the
                                                    same 5 ports
clocks       148 pins over 60 ps at TT              148 pins over 60 ps at TT (the tree is
                                                    held through the ECO)
power        124.1 mW                               124.2 mW
===========  =====================================  =====================================

Run 10: three ECO rounds
------------------------

``signoff run signoff/ldpc_partition.toml --record``, 10 jobs, 26 minutes beside a CI rehearsal, judged run
p17: run p13's route with three ECO rounds (ECO routes 6 to 8), filled and extracted (build folder p17, flow
of commit ``a9cb698``). 25 checks pass, among them routing, drc, lvs, ir, gatesim (8 of 8), equiv, macros,
power (124.2 mW) and mutants (76.7% by the design's own bench alone, which binds at a release); slack, clocks
and electrical stay open, and the verdict reads SIGNOFF OPEN.

===========  =====================================  =====================================
Check        Run 8 (run p13, no ECO)                Run 10 (run p17, three ECO rounds)
===========  =====================================  =====================================
slack        setup -65.4 ps at SS (30 endpoints);   setup -1.7 ps at SS (1 of 49,909
             hold -7.1 ps at TT, -15.8 ps at FF     endpoints); hold met at every corner
                                                    (+9.7 ps)
electrical   392 at SS, worst 0.53 ns; 5 ports      39 at SS (worst 0.47 ns at
             without a buffer                       ``_135297_/A2``), 24 at TT and FF; the
                                                    same 5 ports
clocks       148 pins over 60 ps at TT, worst       148 pins over 60 ps at TT, worst
             72.8 ps; port registers pass           72.5 ps; port registers pass
power        124.1 mW                               124.2 mW
===========  =====================================  =====================================

The worst setup path runs from ``u_control.p2_token_segment_select[16]`` into
``u_phase2_front.u_rotate_high.data_in[357]``. ``make clock-insertion LEVEL=partition`` on this route
(build/sta_p17) reads every sink 245.0 to 374.2 ps from the pin at SS (skew 129.2 ps) and 167.7 to 279.3
ps at FF (111.6 ps), SRAM lead up to 71.9 ps, as on run p13, since the ECO holds the clock tree. The run's
output folder was emptied afterwards by an ``--only ir`` run started into the same folder by mistake, so
its reports are gone; the verdicts and figures above come from its console log and runs/signoff.csv, and
the ir check's own drop figures were not kept. Not run on this route: the views' comparison with flat
timing.

Run 11: five ECO rounds, names the netlist could not carry
-----------------------------------------------------------

``signoff run signoff/ldpc_partition.toml --record``, 8 jobs, 40 minutes, judged run p19: run p13's route
with five ECO rounds (ECO routes 6 to 10, runs/ldpc_partition/route.rst), filled and extracted (build
folder p19, flow of commit ``4d2ac04`` with ``ECO_ROUNDS = 5``). Its verdict is SIGNOFF FAIL. The fourth
round had named its port buffers and their nets ``5_2_eco4_port_K``; the written netlist does not escape a
name that starts with a digit, so Yosys stopped on line 117,744 of the final netlist and rtl, structure,
crossings, equiv, power, ir and gatesim's gate-level build could not run. Every check that reads the layout
and the parasitics ran: slack, clocks and electrical found nothing under their pending rows (setup +6.4 ps
and hold +9.6 ps in runs/signoff.csv), and routing, drc, lvs, macros, corners, parasitics, sdc, constrained,
mutants and the rest passed. Those three pending rows are removed.

The ECO stage now names the buffers ``port_5_2_ecoN_K`` (commit below), and ``scripts/eco_port_rename.tcl``
gave run p19's ECO database the same names (12 cells and 12 nets) before fill, final, GDS and views were
made again from it (build folder p19r). Run p19r is run p19 with those names; a rebuild names them at the
ECO stage, and whether the placer and routers then take exactly the same steps, which do not read names as
far as the flow knows, has not been checked by a second build.

Run 12: SIGNOFF PASS
--------------------

``signoff run signoff/ldpc_partition.toml --record``, 10 jobs, 37 minutes, judged run p19r: run p13's
route with five ECO rounds (ECO routes 6 to 10), the port buffers renamed, filled, extracted and streamed
(build folder p19r, flow of commit ``2b3d35b``). Its verdict is **SIGNOFF PASS**: 28 checks pass and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge. Excerpts of its report
(build/signoff/ldpc_partition/report.json):

===========  ==========================================================================================
Check        Result
===========  ==========================================================================================
slack        setup +6.4 ps at SS (``u_writes.g_read_select[2].select[0]`` into ``u_posterior_1``'s
             write data), +198.7 ps at TT; hold +25.1 ps at SS and +16.3 ps at TT; outputs +212.5 ps
             (setup) and +58.6 ps (hold) at SS
electrical   no pin over the slew or capacitance limits at any corner (worst 0.3198 ns at SS against
             0.32 ns); every port has a buffer
clocks       register clock pins at most 52.5 ps of slew at TT (0 of 23,608 over 60 ps); port registers
             within 48.2 ps (SS), 41.3 ps (TT) and 38.4 ps (FF) of their mean, 0 of 2,131 over 50 ps
ir           0.476% on VDD (at ``clktap_tree_1011``) and 0.498% on VSS against 0.6%
power        124.2 mW at TT on the workload run (83.4 mW of it in the SRAMs, as their Liberty states)
drc          passes on 125 of the die's 621 windows (the check's own sample)
mutants      76.7% by the design's own bench alone, which binds at a release; passes with the
             partition's own testbench as an extra bench
gatesim      8 of 8
===========  ==========================================================================================

``make clock-insertion LEVEL=partition`` on the same route (build/sta_p19r) still fails the plan's own
budget: every sink 245.0 to 374.5 ps from the pin at SS (skew 129.5 ps) and 167.7 to 279.4 ps at FF (111.7
ps) against 290 ps and 50 ps, and SRAMs leading their launch flops by up to 71.5 ps against 25 ps. Sign-off
holds the partition to its port registers' skew, which passes; the budget of the specification stays open
in signoff/pending. Not run on this route: the views' comparison with flat timing (``make handoff``).


Sign-off run 13 (run p20)
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run 13 judges run p20, the partition rebuilt from the flow of commit ``87e2eca``, whose SDC times
``scan_en`` as an ordinary input in the shift mode (``signoff run signoff/ldpc_partition.toml -j 5``, build
folder build/signoff/ldpc_partition, beside the top's checks). When this record was written, after 47
minutes, every check that had ended passed: lock, size, placement, structure, design, grid, crossings (4 of
4), equiv (6 of 6), bench (7 of 7), lvs (7 of 7), coverage, parasitics, electrical (13 of 13), corners,
slack (36 of 36, the shift mode with ``scan_en`` free included), rtl (6 of 6), macros (15 of 15), power,
gatesim (8 of 8), ir (2 of 2), exceptions, clocks (10 of 10), sdc (20 of 20), constrained (19 of 19) and
routing (6 of 6). drc passed 3 of 3 items after 56 minutes and mutants passed, and the run ended SIGNOFF
FAIL on the record check alone::

   FAIL  record       18 of 20 items passed, 0 s
           fail exceptions: 2, recorded as 3 (within 0.02)
           fail timed_endpoints: 1.2575e+05, recorded as 1.0181e+05 (within 2.04e+03)
   SIGNOFF FAIL ldpc_partition (not signed off): 28 passed; failed: record

Both figures moved with the shift mode's new constraints: the case analysis on ``scan_en`` is gone, and the
scan and clock-gate test enables that it held are now timed. runs/signoff.csv now holds run 13's figures
(setup +6.4 ps and hold +9.6 ps in the figures line, as in the flow's report). No sign-off run has been made
on the updated record, so sign-off run 12 on run p19r stays the partition's last SIGNOFF PASS.

Sign-off runs 14 and 15 (run p20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run 14 judges run p20 again with runs/signoff.csv holding run 13's figures (commit ``e954657``,
``signoff run signoff/ldpc_partition.toml -j 6``, 54 minutes, build/signoff/ldpc_partition). Every check
passes as in run 13, drc (3 of 3), slack (36 of 36), lvs (7 of 7), ir (2 of 2) and mutants included, and
record passes 20 of its 21 items. The one that fails is the pending row itself::

   FAIL  record       20 of 21 items passed, 0 s
           fail pending/*: nothing fails under the pending row ldpc_partition:record: remove the row
   SIGNOFF FAIL ldpc_partition (not signed off): 28 passed; failed: record

The row was removed (commit ``fb82b14``), and sign-off run 15 judges the same layout on that commit.

Sign-off run 15 (``signoff run signoff/ldpc_partition.toml -j 6`` at commit ``fb82b14``, 51 minutes,
build/signoff/ldpc_partition) passes every check on run p20, record (20 of 20) included::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ldpc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 13's: setup +6.4 ps and hold +9.6 ps, 125,750 timed endpoints, 2 exceptions, power
124.17 mW. Run p20 is the partition's signed-off layout, in place of run p19r (sign-off run 12).
