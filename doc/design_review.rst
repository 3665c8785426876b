==========================
Brachium-FTU Design Review
==========================

The architecture was reviewed against the requirements before design work
began, by reviewers who had no part in writing it, and its fixes were reviewed
again. Findings R1 to R13 come from the first review and C1 to C5 from the
second, and D1 to D6 were found during design. The fix of D5 was specified
after the RTL freeze and reviewed in the same way before its RTL was written,
and E1 to E8 come from that review. The fix of D6, which release 1.1 brings
as a functional ECO, was reviewed in the same way before its RTL was
finished, and G1 to G9 come from that review. G10 was found by a test written for G5.
H1 to H12 come from the review of four later changes: the AXI response
valids cleared from the reset pin, the SRAM derates of each corner, the
slice's SRAMs clocked ahead of their registers, and one bump array shared by
both rails. Every fix is part of
*Brachium-FTU Specification*, which also states the findings that are still
open. Runs named ``+test=`` are runs of the top-level
testbench, ``make`` targets are the project's own checks, and checks marked as
planned do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Die too short for the south band
     - A 420 um die with two 170 um slice rows leaves 80 um for both bands and
       the channel, but the output buffer's upright SRAMs are 84 um tall plus
       their halo.
     - serious
     - The die is derived from the bottom up (south band 94 um, north band
       30 um, channels at most 12 um) and the slice takes its shape from the
       die ratio.
     - ``make slice-check`` and ``make top-check`` in CI (die ratio, channel
       widths, slice utilization)
   * - R2 Output buffer at half rate after backpressure
     - After ``lkp_ready`` is low for 10 to 64 cycles, every beat needs a
       write and a read of the single-port SRAMs, so the unit stays at four
       elements per cycle until the input pauses.
     - serious
     - Issue pauses while the SRAMs drain, and bypass resumes when they are
       empty.
     - ``+test=workload`` (``sustained_pct`` with a backpressure episode) and
       ``+test=backpressure`` (stalls at full rate)
   * - R3 Batch ends make more beats than credits
     - With 7 elements of batch A pending, a cycle with 2 more of A and 6 of B
       sends two beats against one credit, and batches of 4 to 12 elements
       under backpressure overrun the buffer without a stall.
     - serious
     - Beats are not cut at batch ends, so the packer makes at most one beat
       per merge cycle and each issued cycle takes one credit (D5).
     - ``+test=short_batches`` (batches of 4, 9 and 12 elements under long
       backpressure), with the credit and overflow assertions
   * - R4 Partial beats make latency unbounded
     - With one kept element per cycle the first element of a beat waits 7
       cycles for it to fill (31 cycles in all), a truncated tail holds a beat
       for over 100 cycles, and a batch whose indices have left sends no
       ``lkp_last``.
     - serious
     - Partial beats are flushed by age and a cycle of dropped elements adds
       nothing. Batch ends are marked on the length stream alone, so a batch
       needs no beat of its own (D5).
     - ``latency_cycles`` from ``+test=workload``, ``+test=latency`` (one
       element per cycle, truncated tails, dropped cycles) and ``+test=edges``
       (empty lists)
   * - R5 No AXI4-Lite clock phase at the boundary
     - An internal divider can start on either ``clk`` edge, and with the
       master on the other one a 740 ps input delay leaves
       740.7 - 740 - 22 < 0 ps, which timing against the internal clock does
       not show.
     - serious
     - The chip sends its divider's phase on ``axi_phase``, which enables the
       ``axi_clk`` clock gate.
     - every bench run, which starts ``axi_phase`` at random, and
       ``+test=axi``, and the func constraints, which time ``s_axi_*``
       against ``axi_clk`` (sign-off slack in every run)
   * - R6 Kit SRAM models OR writes into the old word
     - A reloaded table row reads old OR new, buffer row 0 reads beat 1 OR
       beat 257 after a wrap, and in four-state simulation the first write
       leaves every zero bit unknown.
     - serious
     - The project's own overwrite models of all three SRAMs, named in both
       sign-off configurations.
     - ``+test=tables`` (rows reloaded under traffic) and
       ``+test=backpressure`` (a stall longer than the buffer)
   * - R7 Length queue cannot take four entries per cycle
     - 64 one-element lists bring four list ends per cycle, and the two
       single-port banks take at most two while the port reads, so entries
       are lost.
     - serious
     - The entry sequencer makes at most two entries per cycle in descriptor
       order, one per bank, and writes go before reads.
     - ``+test=short_batches`` (one-element and empty lists under
       ``lkp_len_ready`` backpressure) and ``+test=backpressure``
   * - R8 ``scan_en`` switch makes clock edges on slice 2
     - With divide-by-four phases of 50% duty, phase 2 is the inverse of
       phase 0, so one of the two ``scan_en`` switches of every pattern makes
       an edge on slice 2.
     - serious
     - Pulse phases from clock gates on ``test_clk``, all low while it is low,
       and ``scan_en`` and ``test_mode`` change only with ``test_clk`` stopped
       low.
     - ``make scan-shift``: the scan shift simulation on the final netlists
       counts the edges at every slice clock pin and group clock root across
       the switches from shift to capture and back (none) and at the capture
       (one). It runs without delays, so a glitch caused by delay on the mux
       selects is not shown.
   * - R9 Commit reaches elements accepted before it
     - A beat in the input register or the distributor while the lanes are
       empty reads the new row.
     - minor
     - A commit takes effect at a list boundary once the lanes are empty.
       Lists accepted before the committing write see the old row, and lists
       accepted on or after its B response the new one.
     - ``+test=tables`` (commits in mid-traffic, checked element by element
       against the reference model)
   * - R10 Lockup latch across two phases
     - A lockup latch is safe only for a step to the next phase, and two
       phases on it is a race that timing analysis passes.
     - minor
     - Chains stay within one phase.
     - the chain report (phase of every flop of each chain, in CI) and
       ``make scan-shift``, which flushes every chain
   * - R11 Handshakes continue after reset
     - With two-flop synchronizers inside, the handshakes went on for three
       cycles after a reset pin fell.
     - minor
     - Both resets are synchronous at the pins and registered once, and the
       handshakes clear in the next cycle.
     - ``+test=resets``, with its sweep of resets around commits
   * - R12 Table size 0 gives index 0
     - Index 0 is not below a table size of 0.
     - minor
     - Elements of such a feature are dropped.
     - ``+test=tables`` and ``+test=edges``
   * - R13 IR split looser than the requirement
     - Where the workload is below peak power, 2.4% at the workload's power is
       looser than 3% at 1.25 times the peak.
     - minor
     - None to the limits. The project's own analysis at 1.25 times the peak
       is binding, and the grid is designed for it.
     - ``make ir`` at 1.25 times the peak power and in shift, on the final
       layouts; the top's grid misses its share and is open
   * - C1 Credit leak when issued cycles merge
     - Credits came back only per beat sent, so issued cycles whose elements
       merged into one beat, or were all dropped, kept theirs, and issue
       stopped for good after enough of them.
     - serious
     - The packer returns every credit that an issued cycle does not need and
       keeps one for its pending partial beat.
     - the credit assertions in every run, ``+test=latency`` (cycles of
       dropped elements) and ``+test=short_batches``
   * - C2 Long list deadlock with a feature-first engine
     - Entries were made at list end, so an engine that takes a list's entry
       before its indices waits forever on a list of more than 2,048 kept
       elements, which fills the output buffer before its entry exists.
     - serious
     - Entries are made at list start, with the length computed from the
       input length, max_length and table_size, and commits take effect only
       between lists.
     - ``+test=engines`` (feature-first and data-first engines), and
       (planned) a list of more than 2,048 kept elements against a
       feature-first engine
   * - C3 Elastic buffer holds only about 20 beats
     - Issue stopped as soon as a beat entered the SRAMs, so the buffer never
       held more than the beats in flight, and a short stall cost about 40
       cycles (its length, 20 of drain and 20 of refill).
     - serious
     - Issue continues during a stall while credits last, pauses only to
       drain, and restarts so that the refill overlaps the drain.
     - ``+test=workload`` (``sustained_pct`` with a backpressure episode) and
       ``+test=backpressure``
   * - C4 SRAMs active in scan
     - In shift the SRAM enables follow scan data, so the SRAMs write while
       ``tbl_data`` changes every cycle, which breaks the two-cycle write-data
       exception, and draw access power instead of 0.05 mW each.
     - serious
     - The wrappers hold the SRAM chip enables low while ``test_mode`` is 1.
     - ``make scan-shift``, which checks all 54 SRAM enables low at the
       capture, and the shift IR analysis (``make ir``)
   * - C5 Latency over 28 after a batch end or several short lists
     - The partial-beat wait was counted at the packer, so an element issued
       late behind a split beat or the empty cycle after a batch end waited
       the full age on top and passed 28 cycles.
     - serious
     - The wait is counted from acceptance at ``dma_*`` with a time stamp per
       beat and a flush age of 24, and ``dma_ready`` admits a beat only when it
       will be issued in the cycle after its acceptance, so no beat waits
       behind one that needs several issued cycles.
     - ``latency_cycles`` from ``+test=workload``, and ``+test=latency``
       (partial beats after a batch end and after eight one-element lists)
   * - D1 Beat with several batch ends
     - Every batch end in a beat takes an issued cycle and the empty cycle
       after it, which delays the elements behind it. A beat with two batch
       ends was measured at 29 cycles, and a beat of eight one-element
       batches, which needs eight output beats and 15 issued cycles, at 38.
     - serious
     - Issued cycles and beats carry any number of batch ends (D5).
     - the planned cases of D5; until then ``+test=latency`` measures the
       beat of eight one-element batches outside the limit, and
       ``+test=latency +seed=2`` includes a beat with two batch ends
   * - D2 Commit deadlock on an open list
     - A pending commit that held ``dma_ready`` low at once waited for the open
       list to end, while the rest of that list was in beats that could no
       longer be accepted.
     - serious
     - The open list runs to its end and takes the beats it needs. Beats
       accepted while the commit waits are marked, and no list starts in them
       until the row is written.
     - ``+test=tables`` (commits in mid-traffic with lists spanning beats)
   * - D3 Output rate under frequent short stalls
     - With ``lkp_ready`` high in a random 90% of cycles, only about 55% of
       the cycles with ``lkp_ready`` high carry a beat, because after every
       stall the arriving beats take the single SRAM port from the reads.
     - minor
     - None. Writes must keep priority, or beats in flight would be lost
       because lanes never stall. The case is open and stated as a known
       weakness.
     - the stall costs measured on the output buffer alone, and
       ``+test=engines`` (``lkp_ready`` at 90%, checked for content only)
   * - D4 AXI reset on the edge that takes a commit
     - The table loader copied the staging register one cycle after it took
       the commit, so an AXI reset on that edge cleared the staging register
       first and the row was written as all zeros in every lane.
     - minor
     - The loader copies the row on the edge at which it takes the commit.
     - the commit-reset sweep of ``+test=resets`` (an AXI reset in each
       cycle of the commit hand-off)
   * - D5 Batch ends and empty lists delay issue (fixes D1 and C5)
     - A beat of eight one-element batches took 15 issued cycles and eight
       beats with ``lkp_last``, 38 cycles (``make latency``). Every two empty
       lists took an issued cycle, elements whose descriptor came after them
       were left out of the limit, and an element issued 11 or more cycles
       after its beat's acceptance merged with its 5-bit age wrapped and could
       wait up to 24 cycles more.
     - serious
     - Beats are cut only by count and age and may hold several batches, and
       the lookup engine divides them by the length stream, which replaces
       ``lkp_last``. The tracker starts at most two lists with elements per
       issued cycle, with no limit on batch ends and no empty cycle after
       them. Empty lists go only to the entry sequencer. An issued cycle's
       stamp is at most four cycles older than its decision, and latency
       counts from the later of the element's transfer and its descriptor's
       first offer (E1). Worst case 27 cycles by count. The RTL follows with
       a 32-entry descriptor queue and a 16-entry list queue, an entry
       sequencer, a wait count for the stamp clamp in each buffered beat, a
       packer without the batch split, second beat and two-beat tail, and a
       length queue that reads two entries a cycle into a four-entry head.
     - ``+test=latency`` and the end of ``+test=workload``, with the cases of
       the latency table each at its specified figure (the beat of eight
       one-element batches at 27 cycles); ``+test=late_descriptors``;
       ``+test=short_batches`` and ``+test=engines``, whose engines divide
       beats by the length stream; the packer's assertions on a credit
       return of 0 or 1, merge and pending ages of at most 24 and beats of 1
       to 8; ``make latency``, 27 cycles at worst
   * - D6 Latency during a table commit
     - A list that would start in a beat accepted while a commit is pending
       waits until the lanes have drained and the row is written, about 25
       cycles, so its elements exceed 28 cycles. The testbench left commit
       windows out of its latency check.
     - serious
     - Release 1.1 takes a commit at a list boundary in a decision that
       issues nothing, and each slice writes the table when that empty slot
       stands at the stage that reads it. The top's copy of the limits is
       written on the edge of the configuration SRAMs. It is a functional
       ECO of the top. Release 1.0 keeps the miss.
     - ``+test=commits``, which counts the latency of every element with
       commit windows included, and the bench's check that no table write
       meets an element at the stage that reads the table
   * - E1 Latency counted from a descriptor that the unit refused
     - The descriptor queue held eight. With the 16 descriptors of a beat of
       eight one-element lists, each followed by an empty list, sent ahead,
       the unit refused L5 to L8 until the queue drained. L8 was taken in
       a+8 and presented in a+32, 32 cycles after its element, but counted
       from its transfer it read 24. Two back-to-back beats of eight
       one-element lists gave 28 to 29 cycles after the second beat.
     - serious
     - Latency counts from the later of the element's transfer and the first
       cycle in which its descriptor is offered. The descriptor queue holds 32
       and the list queue 16, which takes the descriptors of both cases ahead
       of their beats, and a known limit states what a count from the
       element's transfer alone needs.
     - ``+test=latency`` and ``+test=workload`` with both cases and their
       descriptors sent ahead, 27 cycles from the element's transfer, and
       ``make latency``, which reports that count as well. The unit takes 31
       of the second case's 32 descriptors ahead. The last, an empty list,
       waits for the first list to start, because the list queue is full
       with 16 lists.
   * - E2 Stamp clamp decided on wrapped stamps
     - A descriptor first offered 31 cycles after its element gave a stamp
       difference of 0 modulo 32, so the stamp was not clamped and the index
       was presented 28 cycles after the descriptor instead of 24. Waits of
       32 to 35 cycles gave 28 down to 25.
     - serious
     - Each buffered beat keeps a 3-bit count of the cycles since its
       acceptance that stops at 5, and the clamp is decided on that count.
     - ``+test=late_descriptors``, one element with its descriptor 0 to 40
       cycles later, each presented 24 cycles after the descriptor or 27
       after the element, whichever is later, and the packer's assertion on
       a merge age of at most 24
   * - E3 Stamp and packer counters left reset on different edges
     - Section Minimum Lengths had the pin register clear the packer, counter
       included, and a group register the stamp counter, so every age read
       one high, and the beat of eight one-element batches left as beats of
       6 and 2 indices. With the opposite skew the worst case became 28.
     - serious
     - Both counters are cleared by their group's reset register, one
       register after the pin, and an assertion checks that they agree in
       every cycle.
     - the counter assertion in every run, and ``+test=resets``
   * - E4 Length and offset queue read one entry a cycle
     - Beats that each hold a one-element and a seven-element list make two
       entries every second cycle, which write both banks together. With one
       read a cycle the queue emptied at half the rate at which it filled, so
       it filled after about 1,000 cycles and then held back the descriptors
       and the input.
     - serious
     - A cycle reads the next entry and the one after it from banks that are
       not written, into a four-entry head, so a cycle without writes reads
       two.
     - ``+test=short_batches``, beats of a one-element and a seven-element
       list at 50% input over 2,000 cycles that follow the first 1,200, and
       the queue overflow assertion
   * - E5 Beat cuts and entry timing not visible at the ports
     - One-element lists in beats accepted in a and a+3 left as one beat of
       2, and in beats accepted in a and a+4 as two beats, which a checker at
       the ports cannot tell apart. An entry made "within five cycles of its
       list's start" is not a port event either.
     - minor
     - The count of every beat is free, and checkers compare the index
       sequence and the latency of each index. The order of an entry and the
       indices that it owns is free.
     - the testbench's scoreboard, which takes beats of any count from 1 to
       8 and compares the index sequence, and its latency check on every
       index
   * - E6 Core reset in the middle of a batch
     - After the entry of a list of length 4 and a core reset, the engine
       went on with the next list of the batch. The cleared running offset
       gave it offset 0, where the interface rule gave 4.
     - minor
     - After a core reset both DMA streams begin a new list and batch, and
       the first entry has offset 0.
     - ``+test=resets``, with a core reset after the first entry of a batch,
       and the first entry after every core reset checked at offset 0
   * - E7 Deadlock figure misplaced and wrong
     - The figure of about 2,048 indices followed the rule against doing both
       kinds of wait, which deadlocks at once. A list fed so slowly that every
       beat leaves with one index fills the 256 beats of the output buffer
       with 256 indices.
     - minor
     - Each rule states its own reason, with 256 beats as the figure.
     - none, a wording fix
   * - E8 Offset wrap not stated
     - A batch of 65,538 lists of 65,535 elements passes 2^32.
     - minor
     - The offset is defined modulo 2^32.
     - none; the entry builder's 32-bit sum wraps
   * - G1 Sequencer hold delays a refused descriptor
     - With the descriptor queue full behind a one-element list and a commit
       taken in decision a, the sequencer took only earlier lists in a+1 to
       a+3, so the next descriptor was refused until a+5, decided in a+6 and
       presented in a+29.
     - serious
     - The sequencer never waits. It marks entries of earlier lists taken
       after the write and of later lists taken before it, and the builder
       gives them the replaced or the new limits.
     - ``+test=commits``, with configuration commits behind a full
       descriptor queue, and the latency figure of every run
   * - G2 Beat buffer behind a held head
     - A fresh beat accepted behind a marked head whose long list is then
       held seemed to let a third beat in, read from the rule for
       ``dma_ready``.
     - serious
     - None needed in the design, since ``dma_ready`` counts the held head.
       The rule now states it, and an assertion checks that the buffer never
       takes a third beat.
     - the distributor's assertions in every run, and ``+test=commits`` with
       open lists ending in every slot of a marked head
   * - G3 Marks not cleared
     - The specification did not say when marks end, so a list held by one
       commit could see the next commit's row.
     - moderate
     - Marks clear on the edge that takes or withdraws the commit.
     - ``+test=commits`` with back-to-back commits of one row, and
       the commit-reset sweep of ``+test=resets``
   * - G4 AXI reset and a take on the next edge
     - A registered copy of the request could take a commit after an AXI
       reset had cleared the staging register and write a row of zeros.
     - moderate
     - The loader reads the request and the staging register directly, so
       one edge either takes the commit or sees it withdrawn.
     - the commit-reset sweep of ``+test=resets``, with AXI resets placed on every edge from
       the committing write to the B response
   * - G5 Both resets after the strobe has left
     - With both resets two cycles before the slices write, a reset copied
       row would be written as zeros.
     - moderate
     - The loader's copied row, table, feature and group have no reset, and
       section Resets lists them among what both resets keep.
     - the commit-reset sweep of ``+test=resets``, with both resets placed on every edge of a
       commit
   * - G6 Read cycle of the limits copy not given
     - The cycles in which entries are marked hold only if an entry reads
       the copy two cycles after it is taken.
     - minor
     - Section Tables and Commits gives the two cycles.
     - ``+test=commits``, with configuration commits of a feature whose
       entries lag behind runs of empty lists
   * - G7 Latency argument of a held list
     - With the open list ending in slot 0, one-element lists in slots 1 to
       6 and a long list from slot 7, the long list starts five cycles after
       its beat, not four, and meets the limit only through the stamp
       clamp.
     - minor
     - Section Latency gives five cycles, the clamp and this worst case.
     - ``+test=commits`` and the latency figure
   * - G8 Input cost of a commit
     - The cost was given as one decision, where a held head and the beat
       behind it lose three input cycles.
     - minor
     - The throughput table gives at most three input cycles.
     - none, a figure of the text
   * - G9 Integration notes out of date
     - *Brachium-FTU Integration Notes* still gave the release 1.0 limit.
     - minor
     - The notes describe release 1.1 and say what release 1.0 misses.
     - none, a wording fix
   * - G10 Release 1.0 leaves the limits copy apart from its SRAMs
     - Found by the stricter reset sweep written for G5: release 1.0 writes
       the copy of max_length and ``table_size != 0`` one cycle before the
       configuration SRAMs, and both resets falling between the two writes
       leave new limits in the copy and the old row in the lanes.
     - moderate
     - Release 1.1 writes both on one edge. Release 1.0 keeps the fault; its
       bench writes such a row again before checking it.
     - the commit-reset sweep of ``+test=resets`` in the ECO's bench, which
       checks every row and fails on release 1.0
   * - H1 A committing write at the first reset edge
     - A word-7 write accepted at edge A, the first edge that samples
       ``s_axi_aresetn`` low, was taken to raise the commit request on that
       edge, so that the core could take it although the interface says that
       it has no effect.
     - high as reported, not a fault
     - None needed. The request and the staging word follow the write one
       edge after its acceptance, at A+1, where the registered reset already
       clears them.
     - the commit-reset sweep of ``+test=resets``, with AXI resets on every
       edge from the committing write to the B response
   * - H2 Readies at edge A+1
     - The readies clear only from the registered reset, so a master that
       keeps a valid high into the reset can still complete a request at
       A+1, which is then dropped.
     - medium
     - None. AXI requires a master to drive its valids low in reset
       (AMBA AXI specification, section Reset), and the interface states that
       a request accepted at A or A+1 has no effect. Listed as open.
     - the AXI reset sampler of the testbench, which checks the readies from
       A+1
   * - H3 Reset statements out of date
     - Section Resets still said that every handshake output is cleared by
       the registered reset, and the interface gave no edges for the end of
       an AXI reset.
     - low
     - Sections Resets and Minimum Lengths give the two valids' edge, and the
       interface gives the edges A, A+1, R+1 and R+2.
     - ``+test=resets`` (held responses, first access after the reset)
   * - H4 SRAM setup and hold not scaled
     - The kit's own flops' setup grows by 28 to 38% at SS, so a 50 ps SRAM
       setup at every corner is optimistic by about 20 ps.
     - medium
     - The constraints scale both checks by the corner's late derate, to 77
       ps at SS and 55 ps at FF.
     - the slice's and the top's sign-off slack (runs W12 and W16)
   * - H5 Lane pipeline sized on 240 ps
     - Section Lane Pipeline sized the SRAM read stages on a clock-to-output
       of 240 ps, where the SS derate gives 334 ps.
     - medium
     - The section names the derated figure and the SRAMs' early clock.
     - run L4, sign-off slack of run W12
   * - H6 Estimates not marked everywhere
     - The integration notes give sign-off's IR figures, which rest on the
       specified SRAM power, without saying that they are estimates.
     - low
     - The notes mark every figure with an SRAM as an estimate.
     - none, a wording fix
   * - H7 Boundary SRAMs between two paths
     - The boundary SRAMs launch the boundary read and capture the boundary
       address, so a clock lead moves slack from one to the other. With the
       figures before the change (-77 and +75 ps) no lead closes both.
     - high as reported
     - The lead is small (26 to 33 ps), and the flow's repair at the new
       derates sped up both paths: +34 ps on the read and +99 ps on the
       address at SS.
     - run L4, sign-off slack of run W12
   * - H8 SRAM clocking not stated closely
     - The paragraph did not say which net feeds the SRAM buffer, how the
       tree builder is kept from balancing it, or what lead results.
     - high as reported
     - Section Slice gives the construction (pins off the clock net during
       tree building, one BUFx12f on the net above the nearest leaf driver)
       and the lead and slacks of the present layout.
     - run L4
   * - H9 Port-register window and early SRAMs
     - ``tbl_data`` reaches the SRAM data pins unregistered, so an early SRAM
       clock could leave the window that sign-off holds port registers to.
     - medium as reported, not a fault
     - None needed. The sign-off clocks check passes on the slice.
     - the clocks check of run W12
   * - H10 Drop allowances and the wider bump spacing
     - Same-rail bumps now stand 70.7 um apart on the diagonal and each
       carries twice the current, which the one-dimensional rule of section
       Drop Allowances does not show.
     - medium
     - The bump term is taken from the own analysis on the new array, and
       the section gives it.
     - ``make eco-own-checks`` (IR at 1.25 times the peak and in shift), the
       ir check of run W16
   * - H11 Die corners far from a same-rail bump
     - With 10 x 8 sites each rail lacks bumps at two die corners, 89 um from
       the nearest bump of that rail, where the pass-through stages stand.
     - medium
     - The own analysis reports the worst node of each rail with its place.
     - ``make eco-own-checks`` (IR)
   * - H12 Feed points per pad
     - The M9 pitch of 6 um against the 50 um array leaves two or three
       straps of a rail under a pad, so the feed points per rail are not
       fixed by the plan.
     - low
     - The counts come from the layout (229 for VDD and 196 for VSS) and are
       given in the integration notes.
     - ``make bumps`` and the IR cases, which check the list against the
       layout
