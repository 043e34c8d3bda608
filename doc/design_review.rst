..
   ============================================================
   design_review.rst
   Faults found in the plan and the RTL, and their fixes
   ============================================================

=====================================
Merge Engine Cluster: Design Review
=====================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it and worked concrete cases through it. A second reading of the plan added
the cases S1 to S4. The cases P1 to P3 are faults of the RTL at the ports of
both levels, which are fixed in it. The table below gives each fault that
was shown, its severity, the fix, and the test or run that covers it. Test names are
testbench runs (``engine`` for the partition's testbench, ``top`` for the
top's) or records in runs/.

==== ======================================= ===== ======================================== ===========================
ID   Failing case                            Sev.  Fix                                      Covered by
==== ======================================= ===== ======================================== ===========================
R1   Descriptors named no lane, so a job of  high  A descriptor names one whole run and     engine ``edge``,
     long runs filled the 32-entry queue           its lane. The queue is addressed by      ``multijob``
     with early lanes and deadlocked.              lane, and an unused lane gets an empty
                                                   descriptor.
R2   A run over 2,048 blocks started its     high  The last block carries a flag, runs      engine ``edge``,
     second descriptor at a byte that is           start on 64 bytes and are padded, and    ``sustained``
     not a 64-byte unit.                           the engine reports length and count.
R3   The decoder's window also carried the   high  The next block's header is read ahead    engine ``one_lane``
     next header, so a lane that wins every        into registers of its own.
     comparison lost two cycles a block.
R4   An 8-beat response for one lane took    high  Beats are taken every cycle into         engine ``stalls``,
     29 cycles to write and held its               staging of 32 beats, and each engine     top ``contention``
     channel.                                      has a queue at each channel.
R5   Two units of one lane on different      med.  The tag names lane and slot, each slot   engine ``edge``,
     channels arrive in either order and a         has an arrival bit, and the decoder      ``random``
     FIFO decodes misplaced data.                  reads only arrived slots.
R6   The register clock had no phase at the  high  ``clk_reg`` is forwarded on              top ``rst_core``,
     boundary and doubled during ``rst_n``.        ``clk_reg_out`` and ``rst_n`` stops      ``order``
                                                   the divider.
R7   Outstanding reads arrive after          high  The channel controllers are reset with   engine ``resets``,
     ``rst_n`` for lanes that requested            ``rst_n``, as the interface specifies.   top ``rst_core``
     nothing.
R8   A self-test start during a job          med.  A start is taken only when the engine    top ``bist``
     corrupted refill data.                        is idle and the dispatcher holds no job
                                                   for it, and a refused start is reported.
R9   A completion during ``axi_aresetn``     med.  Jobs, results, self-test results and     top ``rst_reg``
     was lost with the register block.             interrupt flags are core-domain state
                                                   that only ``rst_n`` resets.
R10  The clock-cell IR limit was not         high  Shares of 0.6% and 1.8% for every cell   runs R005 to R007, top open
     shared between levels, and the top's          and 0.3% and 1.3% at clock cells, each
     share was too small.                          judged at its own level.
R11  The root beside the encoder made a      high  The root sits mid-lane with each node    not measured, no guide
     loop hop of 79 to 136 um.                     between its children.
R12  The flop term held only for SLVT,       med.  Budget per threshold voltage, loops in   runs R003, R005
     clock-gate setup was not budgeted and         SLVT or LVT, gate enables from flops,
     a leaf's pop reached 350 flops.               and a decoder output buffer with a
                                                   registered ready.
R13  The refill margin ignored the           med.  64-byte requests, and a read latency     engine ``sustained``,
     partition's own stages.                       of 140 cycles at the ports.              ``one_lane``
S1   At power-up the core could take a       high  The core ignores register requests from  top ``rst_both``,
     random job from the unreset register          the cycle in which it sees               ``rst_core``
     block.                                        ``axi_aresetn`` low until it sees it
                                                   high, and at power-up ``axi_aresetn``
                                                   is still low when ``rst_n`` ends.
S2   A second completion overwrote an        high  Each engine has ``JOB_DEPTH`` result     top ``busy``, ``basic``
     unread result.                                entries freed by software, and the
                                                   dispatcher sends no job beyond them.
S3   A job could reach an engine during its  high  A taken start reserves the engine in     top ``bist``
     self-test.                                    the dispatcher until its result; a job
                                                   and a start in one cycle go to the job.
S4   Bunched responses overflowed an         high  32 beats in flight per engine and 32     engine ``stalls``
     8-beat staging buffer and held the            beats of staging, so ``rd_rsp_ready``
     channel.                                      never falls.
P1   A descriptor beat taken in the cycle    high  The descriptor path waits until the      engine ``bist_desc``
     after a ``bist_start`` pulse waited out       macro wrappers have left the self-test
     the self-test and was then written to         bus, two cycles after ``bist_busy``
     the descriptor queue while the macro          falls, so ``desc_ready`` is low until
     wrappers still took the self-test bus,        three cycles after ``bist_done``.
     which dropped it.
P2   A ``bist_start`` pulse in the last      med.  A pulse is judged on ``ctl_busy`` and    engine ``bist_busy_start``
     cycle of ``ctl_busy`` or ``bist_busy``        ``bist_busy`` as the port shows them in
     started a self-test, since it was             the cycle of the pulse.
     judged on the busy outputs of the next
     cycle.
P3   After ``rst_n`` alone the core ignored  high  The core masks requests on the           top ``rst_core``
     every register request until                  registered ``axi_aresetn`` alone from
     ``axi_aresetn`` was asserted, since it        the first ``clk_reg`` edge after
     waited to see the register block in           ``rst_n``, and its edge detector
     reset after the release.                      follows the toggles through the core
                                                   reset, so a toggle left at 1 does not
                                                   look new.
==== ======================================= ===== ======================================== ===========================

2 Checked and held
==================

The macro area (3,306 um2) and the 266 x 53 um first outline at 62%, the
macro heights in the strip with pins on their west edges, the west-edge
pin count against the M4 and M6 tracks, the bandwidth figures, 20.3 mW of
macro power per engine, the 1.25 scaling of the IR limit, the macro
clock-to-output of 218 ps (240 ps derated), the crossbar segments and port
paths behind port registers, and both levels under the sign-off command's
capacity were worked through and held.
