Gavle-LDPC design review
========================

The plan was worked through against the requirements with concrete cases: normal operation, limits, errors,
mode changes and the budgets. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. High severity means wrong results, deadlock or a
requirement that cannot be met; medium means a target at risk or a unit to redesign.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The buffer manager holds ``dec_ready`` low for 300 cycles after decoding; the next codeword loads at three
       cycles a column and overwrites columns 0 to 98 before they are unloaded.
     - high
     - A load beat for an information column waits until the unload has read that column.
     - bench run ``backpressure``
   * - R2
     - With the order 0, 6, ... a phase-1 read finds its column pending, the global hold stops every partition,
       and the phase 2 that would clear the bit is stopped too.
     - high
     - The hold stops phase-1 issue only; phase 2 starts on its merged beats.
     - bench run ``hazard``
   * - R3
     - At 72 rows per cycle the slot is still bound by 18 memory accesses, so 72 gains nothing.
     - medium
     - 48 rows per cycle; 36 would give 546 cycles an iteration.
     - specification, *Units and pipelines*; trial synthesis record
   * - R4
     - Layers c, c+7, c+14 made seven separate 5,184-bit codes.
     - medium
     - Offsets 0, 6 and 13; the model checks connectivity, degrees and 4-cycles.
     - model's matrix check, seen to fail on the old offsets
   * - R5
     - One write register is overwritten because a column completes about three triples after its read.
     - medium
     - Up to three column write registers in flight; decoding ends only after the last writes.
     - partition assertion on the write queue; bench runs ``limits`` and ``clean``
   * - R6
     - A ring write changes a shift or a column between the phases of a codeword in flight.
     - high
     - Ring commands take effect only while the core is idle; a non-permutation order is refused.
     - bench run ``ring``
   * - R7
     - BIST clears the schedule tables and can start during decoding.
     - high
     - BIST starts only when idle, inputs are not ready during it, and the loader runs again after it.
     - bench run ``bist``
   * - R8
     - A core reset alone loses codeword framing or leaves an unload without ``dec_last``.
     - high
     - First flags on both tracks and on the decision port; after a reset each track seeks its first beat.
     - bench run ``core_reset``
   * - R9
     - A register behind a clock gate that is closed during reset never resets.
     - high
     - Every clock gate is open while its domain's reset is asserted.
     - gate-level runs from all ones and random starts; four-state simulation after reset
   * - R10
     - The top's IR share did not close with one source point per bump on a 70.7 um per-rail lattice.
     - high
     - Pad-area sources, an M9 strap per bump column, wide M8 and M9; split 1.8% top and 0.6% partition.
     - top IR run with the real bump positions
   * - R11
     - Top registers tapped near the west clock pin arrive 455 ps apart from partition flops.
     - high
     - Top registers are clocked only from the balanced column branches.
     - insertion and skew script over every sink
   * - R12
     - The partition clock budget had no room for clock gates.
     - medium
     - Partition 290 ps, trunk 265 ps, margin 40 ps.
     - first partition clock tree run
   * - R13
     - SRAM hold of 50 ps used up the partition skew budget.
     - medium
     - SRAM clock lead of at most 25 ps, delay cells at SRAM inputs, skew split 50/30/20 ps.
     - fast-corner hold at every SRAM input
   * - R14
     - The plan's own counts exceed the requirements' cell estimates.
     - medium
     - Sizes follow the trial synthesis.
     - synthesis record with counts by unit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset between the two tracks' first beats makes the tracks restart on different codewords, so
       every later sector joins halves of two codewords.
     - high
     - Each track's first beat carries a two-bit codeword tag; between codewords the track that is behind
       discards whole codewords until the tags match.
     - bench run ``core_reset``
   * - S2
     - With early termination on, the next iteration's first layer is already in phase 2 when the last
       syndrome arrives, and its write-back can flip a decision after the check passed.
     - high
     - Layers issued before the convergence result are speculative; their writes are cancelled when the
       iteration converged. The result reaches the partitions before their first write.
     - partition assertion on unresolved writes; bench runs ``limits`` and ``clean``
   * - S3
     - Under back-to-back traffic a waiting BIST start either never runs or starts between an unload and a
       partly loaded codeword and destroys it.
     - high
     - A codeword counts as busy from its first beat out of the FIFOs until its last word is accepted, and no
       codeword starts while a command waits.
     - bench run ``sched_during_load``
   * - S4
     - A ring schedule write during the schedule loader or BIST is overwritten by the loader afterwards.
     - high
     - The loader and BIST count as busy; ring commands wait until they finish.
     - bench run ``sched_during_load``

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With messages up to 63 and the posterior clamped at 127, the LLR plus three messages reaches 220 and the
       clamp throws the excess away. A codeword that was correct with a zero syndrome after iteration 12 ended
       iteration 16 with 31,255 bit errors; at 4.25 dB, 17 of 50 codewords collapsed this way.
     - high
     - Messages saturate at 31, so the LLR plus three messages stays within 124.
     - reference model at 4.25 dB (1 failure in 50); case ``message_cap`` in bench run ``noise``, which
       fails on a merge that saturates at 63

Gate-level findings
-------------------

These came from the top's gate-level runs from random starts, in which every register starts at an
arbitrary value. The fix is not yet in the RTL, because the top must be synthesized and laid out again for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At power-up the core leaves reset after 16 core cycles, but the ring reset acts only one to four ring
       cycles after time 0, through its synchronizer and distribution stage. Until then the ring side's request
       flops (``ldpc_handshake_request``) hold their start values, so the core takes a CTRL, ORDER or BIST
       request that nobody made, with the start value of the held command word, and carries it out once the
       first schedule load ends. STATUS then reads 50000000 or 70000000 after reset, or the iteration limit
       becomes 6 or 44. The RTL bench starts those flops at 0 and passes. Setting the six start values of the
       failing gate-level run in the RTL bench gives the same failures.
     - high
     - The core side takes a request only once the first schedule load after a core reset has ended, which
       needs the ring reset to act within the 756 cycles of that load.
     - sign-off gate-level runs ``ring``, ``clean``, ``noise``, ``workload``, ``hazard``, ``limits`` and
       ``ring_reset`` from random starts (8 of 22 fail)
