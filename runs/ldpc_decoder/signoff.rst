Sign-off of ldpc_decoder
========================

Run 1
-----

``signoff run signoff/ldpc_decoder.toml --record`` was started on the top's first routed database (route 1,
flow of commit ``259629e``) with 12 jobs. It judges the GDS with the partition's GDS inside, the final
database and netlist, and the extracted parasitics at SS, TT and FF in the func and shift modes, with the
partitions timed by their Liberty views. The run was stopped in its DRC windows after 61 minutes, at the end of the session, so it has no
verdict and wrote no report or record. The results below are those that its log printed.

==========  =========  ===================================================================================
Check       Result     Figure or cause
==========  =========  ===================================================================================
lock        pass
design      pass       14 of 14 items
bench       pass       15 of 15 runs
coverage    pass
mutants     pass       29 of 30 and 18 of 20 control mutants
equiv       pass       final netlist against synthesis (see below)
rtl         pass
structure   pass
placement   pass
grid        pass
macros      pass
power       pass
corners     pass
parasitics  pass
lvs         pass       metal and vias traced to the cells' pins; the partition is traced to its pins only
sdc         pass       23 of 23 items
constrained pass       19 of 19 items
exceptions  pass
antenna     n/a        the kit has no antenna rules
size        open       72,930 cells without buffers and ties against 51,000
gatesim     open       0 of 22 runs: the partitions, simulated as RTL, stop at their own assertions
                       (``ldpc_message_store``), which check before any reset from random starts
slack       open       setup -249.4 ps at SS (109 endpoints), -52.4 ps at TT; hold -142.5 ps at SS,
                       -130.8 ps at TT, -123.4 ps at FF
electrical  open       992 pins over the 320 ps slew limit at SS (worst 921 ps), one output over its
                       capacitance limit
clocks      open       318 clock pins over the 60 ps slew limit at TT (worst 256 ps)
ir          open       6.32% on VDD and 5.53% on VSS against 1.8%, at the east partitions
crossings   open       425 crossings without a ``[[crossing]]`` entry
routing     open       3 Rect Only markers on M6 on the trunk net ``clknet_trunk_column2_2``, as the flow's
                       detailed route left them
drc         not read   stopped after 58 minutes, with 490 windows of the deck run and no result printed
==========  =========  ===================================================================================

Checks marked pass also failed once each in this run, because the pending list still held their rows from
before the top was routed. Those rows are gone. The crossings were listed after the run (four entries: the
handshake synchronizers, the core reset, and the held command and status words as qualified data), and
``signoff run --only crossings`` then passed every item but that same pending row.

The synthesized netlist that equiv read was written again at the start of the run. ``make top-picture``
had found the top's synthesis stamp out of date against the partition's ECO views and run synthesis before
it was stopped. The new netlist comes from the same RTL and script, and equiv proved the final netlist
against it.

The slack, electrical and clock misses are those of route 1 (*Detailed route, fill and GDS of
ldpc_decoder*): long spine nets into the partitions from drivers a column away, scan inputs from the south
edge into the north row, and top registers whose clocks arrive 250 ps apart. The IR drop is the first
grid's and peaks over partitions 2 and 5 in the east column; its cause has not been analysed yet.

Run 2
-----

``signoff run signoff/ldpc_decoder.toml --record -j 6`` ran to its end on the same route 1 database, with
the partition's assertions gated (commit ``eee7ee7``), in 2 hours 10 minutes, of which DRC took most. Its
verdict is SIGNOFF FAIL and it wrote its figures to runs/signoff.csv.

==========  =========  ===================================================================================
Check       Result     Figure or cause
==========  =========  ===================================================================================
pass        19 checks  lock, design, structure, bench, placement, equiv, crossings, coverage, grid, macros,
                       parasitics, corners, rtl, mutants, exceptions, constrained, sdc, lvs, goals
gatesim     open       14 of 22 items; the rest fail from random starts on review finding G1 (the core
                       takes ring requests before the ring reset has cleared them)
slack       open       as run 1
electrical  open       as run 1
clocks      open       as run 1
routing     open       the same 3 Rect Only markers on ``clknet_trunk_column2_2``
drc         open       54 M6.W.3 and 57 M7.W.3 markers (a width that is an even multiple of the minimum)
                       on 941 of the die's 4,704 windows, along the spine
power       error      the partition's report.json was missing when the check ran
ir          error      same cause
levels      error      same cause
record      fail       the pending row for the record had no failure left under it
==========  =========  ===================================================================================

Power, ir and levels read the partition's report.json. The partition's sign-off run 5 had emptied its
folder when the top's run started and wrote the report 40 minutes later, after these three checks had
run. The two levels must not run side by side.

The DRC markers lie along the spine where the clock trunk runs (y near 278 um, x from 149 to 556 um). The
trunk's non-default rule makes its M6 and M7 wires twice the minimum width, which M6.W.3 and M7.W.3
forbid. That every marker sits on a trunk wire was not traced.

Run 3
-----

``signoff run signoff/ldpc_decoder.toml --record -j 12`` ran on the database after the top's ECO (*ECO of
ldpc_decoder*) in 71 minutes, with the partition's report in place. Its verdict is SIGNOFF FAIL, and its
figures replace run 2's in runs/signoff.csv. Of its two failures, routing and record, both are pending rows
that had nothing left under them: the routing check finds the ECO's route clean, and the record row had
been kept from run 1. Both rows are gone, and ``signoff run --only routing`` then passed 6 of 6 items.
Everything else that fails stands on the pending list, so with these rows removed the run would read
SIGNOFF OPEN. The whole run was not repeated to show it.

==========  =========  ===================================================================================
Check       Result     Figure or cause
==========  =========  ===================================================================================
pass        20 checks  lock, design, structure, bench, placement, equiv, coverage, rtl, mutants, lvs,
                       crossings, grid, power (759.5 mW), parasitics, corners, macros, constrained,
                       exceptions, sdc, goals
gatesim     open       15 of 22 items; the rest fail on review finding G1
slack       open       setup -311.8 ps at SS (74 endpoints, TNS -3.71 ns), -61.2 ps at TT; hold -58.1 ps
                       at SS (4 endpoints), -36.3 ps at TT, -26.4 ps at FF
electrical  open       135 pins over the slew limit at SS, 21 at TT, 19 at FF; no capacitance violation
clocks      open       321 clock pins over the 60 ps slew limit at TT (worst 243.5 ps)
ir          open       6.32% on VDD and 5.53% on VSS against 1.8%, as on route 1
drc         open       56 M6.W.3 and 54 M7.W.3 markers along the spine's trunk, on 941 of 4,704 windows
levels      open       the partition's run ends SIGNOFF OPEN
size        open       72,951 cells against 51,000
routing     fail       only the pending row: no router marker, open, short or outside wire
record      fail       only the pending row from run 1
==========  =========  ===================================================================================
