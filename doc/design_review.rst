.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

=======================
lme_slice design review
=======================

The plan of the slice was reviewed against the requirements before design
work started, by working concrete cases through it and recomputing its
budgets. Each fault was shown with a failing case, and the plan was fixed. A
second review of the detailed lookup and migration rules found the cases
R2-1 to R2-6, and the protocol models found MF-1 and MF-2. Directed tests at
the ports, run on the laid-out design, found PD-1 to PD-3 in the rules
themselves. No target was
relaxed. The lme_slice specification carries the fixes, and the last column
names the bench run, protocol model or flow run that covers it.

The faults and their fixes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 7 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lookup k misses and displaces page V, whose line 5 is dirty in the near
       tier. Lookup k+1, two cycles later, writes V line 5. Its CAM probe ran
       before the eviction context existed and its SRAM read still showed V,
       so the write went far and was later overwritten by the merge. The same
       window let k+1 miss a promotion opened by k.
     - high
     - Forwarding per way before the tag compare. The CAM is probed in S2,
       after a context opened by the lookup one slot older is loaded.
     - model/pipeline.m, test=hazards
   * - DR-2
     - A scheduler location write landed between two back-to-back lookups to
       one page. The older lookup's forwarded copy overwrote it. A later write
       then missed the new presence bit, or the way looked empty and was
       installed over without an eviction.
     - high
     - Scheduler updates are operations of the lookup pipeline and take part
       in the same forwarding.
     - model/pipeline.m, test=hazards
   * - DR-3
     - A promotion wrote its location entry and released its lines a cycle
       later. A write parked in between was never folded into the dirty bits,
       a request parked behind a released line waited forever, and parked
       requests took addresses from a context already reused.
     - high
     - The CAM clears, parked requests store their final addresses and parked
       writes are folded at the commit edge itself. A context is reused only
       when no parked request names it. A request behind a released line
       parks with its own redirect.
     - model/pipeline.m, test=hazards
   * - DR-4
     - A host write held in far_req by back-pressure was overtaken by a
       promotion's far read of the same line, and the near tier got old data
       marked clean. On near_req, an eviction merged old data and freed the
       block before the held write landed.
     - high
     - No AXI read of a page and no block return while a request to the page
       is held. The tier controllers complete a request-port request before a
       later AXI request to the same line.
     - model/messages.m, test=hold
   * - DR-5
     - A promotion held all 16 hot lines in flight until its last write. A
       host reading the page filled an 8-entry wait buffer in 16 cycles, and
       host_req_ready stayed low for hundreds of cycles.
     - high
     - Commit block by block, which limits a context to four lines in
       flight. The wait buffer has 16 entries, and the stall of a stream aimed
       at in-flight lines is specified.
     - test=workload (lookup interval), test=hazards
   * - DR-6
     - BIST started after traffic. Lookups in flight compared tags against
       BIST data, the allocator kept its pointers while the directory was
       cleared so pops returned block 0, and a context wrote into the swept
       directory.
     - high
     - BIST starts only with the host port disabled and all units idle, else
       ERROR. The run discards the directory and near contents and resets the
       allocator, CAM, contexts and wait buffer.
     - test=mbist
   * - DR-7
     - rst_n asserted alone in the middle of a two-beat write burst left the
       far controller waiting for the second beat. Old write responses
       completed new contexts, the configuration returned to reset values
       unseen by software, and closed clock gates kept stale state through a
       synchronous reset.
     - high
     - rst_n is shared with the host-side owner, the tier controllers and the
       AXI subordinates. host_req_ready stays low until software sets the
       slice, near_base and enable. The synchronized reset opens all clock
       gates.
     - test=resets, test=regs
   * - DR-8
     - An eviction's far write returned SLVERR, the line was released and its
       block reused, losing the only good copy. A promotion's read error was
       copied into the near tier as valid clean data.
     - high
     - A promotion that sees an error aborts without committing. An eviction
       keeps its blocks and context, answers the line with error until
       software clears the log, and then retries. Errors are logged with
       their addresses.
     - test=errors
   * - DR-9
     - The budgets left out the 3,412 collar multiplexers and the compares
       (about 6,500 cells against 3,000) and the SRAM-input hold buffers (up to
       17,000 cells and 1,300 um2). The directory pair channels came out
       8.7 um wide, under the default macro halo.
     - medium
     - Cells re-budgeted to about 48,500 at 16 contexts, hold buffers budgeted
       in the channels, the directory spread over about 224 um with channels
       of at least 14 um and halos of 2 um or less on the pin sides.
     - synthesis of commit 74a516d, run 04 congestion
   * - DR-10
     - The lookup unit gate at the clock root was enabled from host_req_valid.
       With the 500 ps input budget and the gate 270 to 395 um from the west
       edge, its enable setup failed by up to 5 ps. The plan also named two
       clock entry points.
     - medium
     - S0 sits outside the unit gate behind its own fine gate at the west
       edge. Unit gates are enabled from registered state. One clock entry at
       the middle of the south edge.
     - run 04 gating checks with ideal clocks
   * - DR-11
     - A host stream with one bank fixed and installs into way 0 used L[0][0]
       at every edge, so a promotion's location update waited for the whole
       stream with its context, in-flight lines and parked requests held.
     - medium
     - A scheduler operation waits at most 16 cycles for its macro, then one
       host accept slot is withheld.
     - model/pipeline.m, test=hazards
   * - R2-1
     - A promotion issues the first far read of a block while an older host
       write to the same line is still in the lookup pipeline. The write is
       redirected far after the read, and the near tier takes the old data as
       clean.
     - high
     - The in-flight mask of the block is set first. The reads wait until no
       request to the page remains in the pipeline, the output queues or the
       wait buffer with a final redirect not yet sent.
     - model/messages.m, test=hold, test=hazards
   * - R2-2
     - A scheduler location write that lost its macro to a host read is
       written late and overwrites dirty bits set by a younger host write to
       the same entry.
     - high
     - The late write waits in the pending-write register, which younger
       reads forward from and a younger write-back of the same entry drops.
     - model/pipeline.m, test=hazards
   * - R2-3
     - Once all near-tier blocks are in use, misses keep choosing ways with no
       present line, so no eviction opens, no block returns and migration
       stops for good.
     - high
     - While fewer than four unreserved free blocks remain and a context is
       free, a miss chooses the oldest way with present lines and no context.
     - test=evict
   * - R2-4
     - A request matches the CAM one cycle before the release of its line and
       enters the wait buffer after the release. It then waits forever.
     - high
     - Release events are compared with matched requests still in the
       pipeline and with those entering the buffer at the same edge.
     - model/pipeline.m, test=hazards
   * - R2-5
     - With the wait buffer full, a request in S4 that must park has nowhere
       to go, and the pipeline stops with the releases behind it.
     - high
     - Each request reserves a wait-buffer entry at acceptance.
     - model/pipeline.m, test=hazards
   * - R2-6
     - Released requests wait for free output cycles. Steady host traffic
       with held output ports never leaves one, and they starve.
     - medium
     - When a released entry has waited 16 cycles, host accepts are withheld
       until it has left.
     - test=hold, test=random
   * - MF-1
     - A promotion's first far read returned SLVERR, and the aborted context
       was freed at once. The R beats of its second read then arrived with
       its ID, which a new promotion could own, and would have been written
       to the near tier as that promotion's clean data.
     - high
     - An aborted promotion sends its parked requests far at the abort, but
       keeps its ID, line-buffer slots and block until every response owed
       to it has returned. A beat counts only for a context with that
       transfer outstanding on that port, and any other beat is dropped and
       logged.
     - model/messages.m, test=errors
   * - MF-2
     - A host write probed the CAM while its line was in flight, and the
       block commit took effect at the edge that ended the probe. The write
       got its near address but kept the probe's in-flight result in S3, set
       no dirty bit, and was lost when the page was evicted.
     - high
     - The in-flight result used in S3 is cleared by any release that matched
       the request after its probe, and the write sets its own dirty bit from
       the forwarded entry.
     - model/pipeline.m, test=hazards
   * - PD-1
     - A steady stream of host reads to a page under promotion, one in every
       accept slot, kept the context's page check busy. Its first far read
       came 6,016 cycles after the trigger, when the stream ended, and a read
       parked on the block waited as long.
     - medium
     - Once a context's page check has been answered busy for 16 cycles, host
       accepts are withheld until it passes.
     - test=hazards
   * - PD-2
     - A near B beat with the ID of a promotion whose AW still waited at the
       port was taken as that write's response. An SLVERR aborted the
       promotion, and a stray R beat was written to the near tier as the
       line's data.
     - high
     - A read or write is outstanding on a port from its AR or AW handshake
       at the port until its last beat or response. An earlier beat is a
       stray and is dropped and logged.
     - test=errors
   * - PD-3
     - An eviction line with a near read error stayed errored after software
       cleared ERR_STATUS, until the rest of its batch was released and the
       retry began, so requests to it were answered with error.
     - medium
     - At the clear, every errored line of the context is in flight again,
       so requests to it park until the retried write's response.
     - test=errors
