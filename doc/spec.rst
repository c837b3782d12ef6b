.. ============================================================================
.. spec.rst  Specification of the lme_slice migration slice
.. ============================================================================

=======================
lme_slice specification
=======================

1 Design
========

The lme_slice block is one of eight slices of a line-granular migration engine
in a CXL memory expander. The slices are interleaved by 4 KB page and sit in
front of a near DRAM tier and a larger far tier. A slice tracks up to 2,048
pages in a 4-way set-associative directory and keeps the hot lines of those
pages in near-tier blocks of four 64-byte lines. Each host request is looked
up and sent on to the tier that holds the newest copy of its line. A
migration scheduler promotes the hot lines of a page into the near tier and
writes dirty lines back to the far tier when the page is evicted, using two
AXI4 manager ports.

The block is one flat level in ASAP7, clocked at 800 MHz. It contains 22 SRAM
macros and about 87,000 cells at eight migration contexts, with memory BIST on
all macros, full scan and two levels of clock gating. Its targets are those of
the Ludvika-LME block implementation specification (Targets), and what is seen
at its ports and registers is given in the lme_slice interface document.
Figures in this document are planned values unless they name the run that
measured them. The run records are kept in runs/.

1.1 Units
---------

The RTL is divided into the units in the following table. Cell counts are
planned for 16 migration contexts, before scan insertion and clock tree
synthesis.

=====================  ==================================  ==================================================  ======
Unit                   Module                              Function                                             Cells
=====================  ==================================  ==================================================  ======
host lookup            lme_lookup, lme_outq                five-stage pipeline, victim choice, output queues    9,000
directory              lme_directory                       16 SRAM wrappers, bank ports                         1,500
in-flight check        lme_inflight                        page CAM of the contexts, 16-entry wait buffer       5,000
migration scheduler    lme_scheduler                       contexts, promotion and eviction sequencing          13,000
line buffer            lme_line_buffer                     four 64x256 buffers, stream arbitration              3,500
AXI4 managers          lme_axi_manager (2)                 near and far ports with register slices              5,000
block allocator        lme_allocator                       free-block pool in two 256x64 buffers                1,500
registers              lme_ahb_if, lme_regs                AHB-Lite subordinate, crossing, register file        2,500
memory BIST            lme_mbist, lme_bist_stage,          March C- controller, 3,412 collar multiplexers,      6,500
                       lme_bist_collar (22)                compares
wrappers               lme_clock_gate, lme_sync,           SRAM, clock gate and synchronizer wrappers           1,000
                       lme_reset_sync, lme_sram_*
=====================  ==================================  ==================================================  ======

The planned total is about 48,500 cells. The number of contexts is the
parameter NUM_MIGRATIONS, allowed from 8 to 24 and set to the value whose cell
count comes nearest the planned 50,000. The plan allowed about 900 cells for
each context and its CAM entry. The trial synthesis of commit 01641ab gave
110,640 cells at 16 contexts and 85,460 at 8, which is about 3,150 cells for
each context. Every allowed value therefore lies above 50,000, and
NUM_MIGRATIONS is 8.

Synthesis of commit 74a516d with NUM_MIGRATIONS = 8 gave 87,067 cells and
10,874 um2 before scan insertion, with 13,208 flops and 300 clock gates.
Derivations in this document that name a count are given for 16, the count at
which the targets are stated, and scale as section 9.3 gives. Hold buffers on
the SRAM inputs are added after clock tree synthesis and are budgeted
separately (section 8.3).


2 Addresses and directory
=========================

2.1 Address fields
------------------

Host addresses are 64-bit byte addresses. The slice uses the fields in the
following table.

==========  ===========  ===============================================================
Field       Bits         Use
==========  ===========  ===============================================================
line        [11:6]       line within the 4 KB page
slice       [14:12]      must equal the SLICE register, else the request is refused
set         [23:15]      512 sets of four ways
bank        [15]         set[0], selects one of two SRAM banks
word        [23:16]      set[8:1], SRAM word address
tag         [63:24]      40-bit page tag
page        [63:24],     page number {tag, set}, 49 bits, compared by the CAM and the
            [23:15]      wait buffer
==========  ===========  ===============================================================

2.2 Directory entries
---------------------

The directory has two arrays, each of four ways in two banks. The tag array
T[way][bank] and the location array L[way][bank] each use eight
fakeram_256x128 macros, and one 128-bit word of each holds the entry of one
page. The tag entry has the fields in the following table.

===========  ==============  ====================================================
Bits         Field           Meaning
===========  ==============  ====================================================
[0]          valid           the way holds a page
[40:1]       tag             address bits [63:24] of the page
[104:41]     accessed[63:0]  line has been requested since the page was installed
[106:105]    age             epoch of the last hit or install
[113:107]    count           number of accessed bits set, 0 to 64
[127:114]    zero            written as 0
===========  ==============  ====================================================

Only host lookups and the sweep write the tag entry. A hit sets the accessed
bit of its line, increments count when that bit was clear and sets age to the
epoch. An install writes valid, the tag, the one accessed bit of the request,
a count of 1 and the epoch. The sweep writes the whole entry 0. The count is
kept beside the map, so the promotion trigger in S3 takes one increment
instead of summing 64 bits.

The location entry has the fields in the following table.

===========  ==============  ====================================================
Bits         Field           Meaning
===========  ==============  ====================================================
[63:0]       presence        line is held in the near tier
[74:64]      ptr0            block of slots 0 to 3
[85:75]      ptr1            block of slots 4 to 7
[96:86]      ptr2            block of slots 8 to 11
[107:97]     ptr3            block of slots 12 to 15
[123:108]    dirty[15:0]     near copy of the slot is newer than the far copy
[124]        nonempty        at least one line of the page is present
[127:125]    zero            written as 0
===========  ==============  ====================================================

A block commit sets the presence bits of its lines, its pointer, its folded
dirty bits and nonempty. A host write to a present line sets the dirty bit of
its slot. An install writes the whole entry 0, which is the only way apart
from the sweep that presence, dirty and nonempty are cleared, so nonempty
always equals the OR of the presence bits. The victim choice reads nonempty
instead of the 64 presence bits.

2.3 Slots and tier addresses
----------------------------

A present line occupies slot s = popcount(presence[line-1:0]), from 0 to 15.
Its block is ptr[s/4] and its position in the block is s mod 4. The near-tier
address of the line is {near_base[63:19], ptr, s[1:0], 6'b0}. The near tier of
a slice holds 2,048 blocks of 256 bytes, and near_base is aligned to 512 KB to
keep an adder out of the address. The far-tier address of a host request is the
host address unchanged. A migration addresses the far tier with the line
address {tag, set, SLICE, line, 6'b0}.

2.4 Memories
------------

The 22 macros carry the index in the following table, which is also their bit
in BIST_RESULT. Instance paths are below u_directory and u_scheduler, and each
wrapper holds its macro as u_macro.

==========  ==========================================  ================  ==============================
Index       Instance                                    Macro             Use
==========  ==========================================  ================  ==============================
2w+b        u_directory.g_way[w].g_bank[b].u_tag        fakeram_256x128   tag array T[w][b]
8+2w+b      u_directory.g_way[w].g_bank[b].u_loc        fakeram_256x128   location array L[w][b]
16+i        u_scheduler.u_allocator.g_fifo[i].u_ram     fakeram_256x64    free-block pool, i = 0, 1
18+i        u_scheduler.u_line_buffer.g_buf[i].u_ram    fakeram7_64x256   line buffer i, i = 0 to 3
==========  ==========================================  ================  ==============================


3 Host lookup pipeline
======================

3.1 Stages and phases
---------------------

A one-bit phase counter, cleared by reset, alternates between even and odd
cycles. Host requests are accepted only at even edges and scheduler
operations enter only at odd edges. Host and scheduler operations pass
through the stages in the following table, one cycle each. E0 is the edge at
which the operation enters.

=======  ============  ==================================================================
Stage    Cycle         Work
=======  ============  ==================================================================
S0       E0            request register loaded from the host port or the scheduler
S1       E0 to E1      slice check, bank and word, address through the collars. A host
                       request reads the eight macros of its bank, a scheduler
                       operation reads its one location macro L[w][b]
S2       E1 to E2      read data captured at E1, forwarding, four tag compares, way
                       select, CAM and wait-buffer probe
S3       E2 to E3      forwarding, rank popcount, pointer select, tier decision, victim
                       choice, promotion trigger, new entries
S4       loaded at E3  redirect and response pushed into the output queues at E3,
                       changed macros written at E4
=======  ============  ==================================================================

The redirect is valid at the port from E4, four cycles after acceptance. With
the parities above, host reads fall on odd edges and host write-backs on even
edges, while scheduler reads fall on even edges and scheduler writes on odd
edges.

3.2 Macro conflicts
-------------------

Two accesses to one macro at one edge are resolved as follows.

* A scheduler write at its E4 (odd) that meets a host read of the same bank
  loses. The write moves into the single pending-write register (PW) and is
  written at the first later edge at which its macro is free. Reads of the
  same macro and word forward from PW. A younger write-back of the same
  macro and word drops PW, because that entry already contains PW by
  forwarding. No new scheduler operation enters while PW is occupied.
* A scheduler read at its E1 (even) that would meet a host write-back to the
  same location macro is not started. The check is made against the S4
  register when the operation is offered, and the operation tries again at
  the next odd edge.
* When a scheduler operation or PW has waited 16 cycles, host_req_ready is
  held low for one accept slot.

3.3 Forwarding
--------------

Each operation sees the entries of all older operations on its set and way.
Forwarding is done per way on the whole 128-bit entry, before the tag compare.
In S2 an operation takes the new entry of the operation in S4 (two older) when
set, way and array match, and the entry in PW when macro and word match. In S3
it takes the new entry of the operation in S4 (one older) in the same way. A
host operation forwards both arrays, a scheduler operation its location entry
only. The tag compares in S2 are exact because scheduler operations never
change a tag entry. An operation three older has written its macro at E1 or has moved
into PW, and four older ones are in the SRAM.

3.4 Hit
-------

A request whose slice matches and whose tag equals a valid tag in way w hits.
In S3 the new entries are formed as follows.

* accessed[line] is set, count is incremented if the bit was clear, and age
  is set to the current epoch.
* A write to a present line sets dirty[s] of its slot.
* The tier is near when presence[line] is set and the line is not in flight,
  and far otherwise.

A lookup that changes no bit writes nothing. The tag macro of way w is written
when its entry changed, and the location macro likewise.

3.5 Miss and victim choice
--------------------------

A request that misses installs its page in a victim way and is sent to the far
tier. The installed tag entry holds the tag, valid, accessed set for the line,
a count of 1 and age set to the epoch, and the location entry is zero. The victim is the
first of the following that exists.

1. An invalid way.
2. While the allocator holds fewer than four unreserved free blocks and a
   context is free, the oldest way with present lines and no context. Its
   eviction returns blocks, which keeps migration going once the near tier is
   full.
3. The oldest way with no present line and no context.
4. The oldest way without a context, when a context is free for its eviction.

A way has a context when a context holds the page that the way holds now, so a
way whose earlier page is still being evicted counts as without a context.

When none exists the page is not installed and the request goes to the far
tier. The oldest way is the one with the greatest (epoch - age) mod 4, ties
going to the lowest way. The epoch is bits [17:16] of a free-running cycle
counter. A victim with present lines opens an eviction context at E3 (section
5.4).

3.6 Promotion trigger
---------------------

A hit opens a promotion context at E3 when all of the following hold, after
the lookup's own update of the accessed map.

* count (popcount(accessed)) is at least THRESHOLD, and THRESHOLD is not
  zero.
* presence is zero and no context holds the page.
* A context is free.
* The unreserved free blocks number at least ceil(n/4), with
  n = min(16, popcount(accessed)).

The hot set is the first n accessed lines in line order, and ceil(n/4) blocks
are reserved. A context opened at E3 is seen by the CAM probe of the lookup
two cycles younger. Its lines are not in flight until the first block's mask
is set (section 5.3, step 2), at least 13 cycles after E3, and a request to
one of them before that goes to the far tier.

3.7 Refused requests
--------------------

A request whose slice field differs from SLICE changes nothing in the
directory and is not redirected. Its response carries error and the far tier.


4 In-flight lines and the wait buffer
=====================================

4.1 Probe
---------

In S2 each host request probes the CAM of the contexts and the wait buffer
with its page and line. Three results are possible.

* In flight: a context holds the page and its in-flight mask has the line.
* Behind: a wait-buffer entry holds the same page and line.
* Errored: the eviction context of the page has marked the line errored.

A request that is in flight or behind is parked in the wait buffer instead of
being redirected. An errored request is answered with error and no redirect.
Both still make their directory update, except that a write to a line in flight
sets no dirty bit (the block commit folds it, section 4.4).

4.2 Release events
------------------

A parked request waits for one of the release events in the following table.
On a match it stores its final redirect.

================================  ==========================================  ===============================
Event                             Takes effect                                Stored redirect
================================  ==========================================  ===============================
block commit of a promotion       at the edge that loads the commit into S4   near, block p, position j
line release of an eviction       after the write response OKAY, or after     far, host address
                                  the walk for clean lines
promotion abort                   after the error response                    far, host address
eviction line error               after the error response                    error answer, no redirect
================================  ==========================================  ===============================

A request is compared with the release events from the edge after its probe
up to and including the edge at which it enters the wait buffer, and with
later ones while it waits. A request parked only as behind stores its
redirect from its lookup and waits for order alone.

4.3 Wait buffer
---------------

The wait buffer has 16 entries. An entry holds the page, line, write flag,
host tag, host address, redirect port and address, a ready flag and the index
of the entry it waits behind. Each host request reserves an entry when it is
accepted, and the reservation is returned when the request leaves S4 without
parking. A full buffer therefore cannot stop the pipeline.

An entry is ready when it has its final redirect and no older entry on the
same line. Ready entries leave the buffer into the output queues strictly
oldest first. The oldest ready entry leaves in a cycle in which the pipeline
pushes nothing, and only when its tier queue and the response queue have room
for it, for every host operation in the pipeline and for a request accepted in
the same cycle. A younger ready entry bound for another queue does not
overtake it. A release must not take the place that an accepted request will
need, because the pipeline cannot stall. When the oldest ready entry has
waited 16 cycles, host accepts are withheld until it has left. A context is
freed only when no entry names it, to avoid a parked request taking its address
from a reused context.

4.4 Dirty fold
--------------

A block commit sets dirty[s] for each line of its block that has a parked
write, or a write in S4 that parks, which matched the block's in-flight lines.
A host write younger than the commit sees the commit by forwarding and sets
its dirty bit in the normal way.

A write released while it is still between its probe and S3 is handled like a
younger write. In S3 the in-flight result of its probe is cleared by any
release event that matched it after the probe, and the write sets its dirty
bit from the forwarded entry. Without this the write would go near with its
dirty bit clear and be lost at the next eviction.

4.5 Output queues and host_req_ready
------------------------------------

The near_req, far_req and host_rsp outputs each have a queue of five entries.
The first is a head register that drives the port, and the other four form a
ring behind it that never shifts, so the port's ready reaches only load
enables. A response is pushed in the cycle in which its redirect is pushed.
host_req_ready is a register, computed for the next cycle, and is asserted
only when all of the following hold.

* CTRL.enable is set, and neither the init sweep nor a BIST run is active.
* The next edge is even.
* A wait-buffer entry can be reserved (parked plus in pipeline below 16).
* Each output queue has room for its entries, the host operations in the
  pipeline, a wait-buffer release in the same cycle and the new request, which
  must add up to at most five.
* No anti-starvation rule withholds the slot (sections 3.2, 4.3 and 5.2).
* The main domain is out of reset.

The depth of five follows from the phases. Host pushes fall in every other
cycle, so releases use the cycles between them, which are the cycles that
decide the next accept. An entry waiting at a port, two host operations in the
pipeline, a release and the new request add up to five. With four entries
every release in a busy stream cost an accept slot, and test=workload
measured a lookup interval of 2.010 cycles before commit 535fcc5 and 2.000
after it.


5 Migrations
============

5.1 Contexts
------------

There are NUM_MIGRATIONS contexts, each idle, a promotion or an eviction. A
context holds its page, set, way and bank, the in-flight mask, the hot-set or
dirty-line list, up to four block pointers and its counters. Its AXI ID on both
ports is the context number. Context c uses line-buffer slots 4c to 4c+3, and
position j of a block goes to buffer j.

5.2 Page hazard rule
--------------------

A context issues no AXI read of its page, and an eviction returns no blocks,
while any request to that page is in the lookup pipeline, in an output queue,
or in the wait buffer with a final redirect not yet sent. The pipeline answers
one such page query from the scheduler each cycle. The in-flight mask of a
block is set before the query, and the query is made at least one cycle later,
so a younger request either parks or is counted as busy. Once the query of a
context has been answered busy for 16 cycles, host accepts are withheld until
it passes, which bounds the wait under a steady stream of requests to the page.
The count is kept for one context at a time.

Together with the ordering rule on the tier controllers (lme_slice interface,
section 6), this keeps migration reads behind older host writes to the same
line.

5.3 Promotion
-------------

A promotion moves its hot set one block at a time. For block k, from 0 to
ceil(n/4) - 1, the steps are as follows.

1. Pop a block pointer p from the allocator (reserved at open).
2. Set the in-flight mask to the lines of block k (at most four). The CAM sees
   them from the next edge.
3. Wait until the page is not busy.
4. Issue one far AXI read per line. The two beats of line j are written to
   slot 4c+j.
5. When both beats of a line are in, issue its near AXI write to
   {near_base, p, j, 6'b0}.
6. When all write responses of the block have returned OKAY, offer a commit
   operation to the pipeline. It sets presence for the block's lines,
   ptr[k] = p and the folded dirty bits in the location entry of (set, way).
   When it loads S4, the CAM clears the lines and their parked requests store
   near addresses.

Because the hot set is taken in line order, a later block never changes the
slot of a line in an earlier block. The context is free when its last block
has committed, or its abort has drained (section 5.5), and no wait-buffer
entry names it. It becomes free one clock edge after the last of these holds,
and a lookup whose S2 starts at that edge or later can choose it.

5.4 Eviction
------------

An eviction opens when an install displaces a page with present lines. It
copies the victim's location entry, and from the open edge its in-flight mask
is the victim's presence mask. Within about 20 cycles the context walks the
slots, finds the clean lines and releases them to the far tier in one release
event, which leaves the dirty lines in flight. The walk avoids a rank
computation over 64 lines at the open. The dirty lines move at most four at a
time. For each line the context waits until the page is not busy, issues a
near AXI read and then a far AXI write, and releases the line at its write
response OKAY. When all
dirty lines have been released, the context waits until the page is not busy,
returns its ceil(popcount(presence)/4) block pointers to the allocator and is
freed in the same way as a promotion context (section 5.3).

5.5 AXI responses and errors
----------------------------

An R or B beat counts only for a context that has a transfer of that kind
outstanding on that port. Its ID must be below NUM_MIGRATIONS, and the context
it names must have a read (for R) or a write (for B) open on the port, which
it has from the AR or AW handshake at the port until the last beat or response.
Responses of one ID return in issue order and a context issues its lines in
slot order, so a beat belongs to the lowest slot of the context that is still
reading, and a write response to the lowest slot still writing. The rlast of
each counted beat is compared with the beat count of its burst.

A beat that no context counts is a stray. It is taken off the bus and dropped,
so that it cannot move the slots of another context. A burst with rlast on the
wrong beat still completes by its beat count, and its data and RRESP are used
as if it were framed correctly. Both are logged as bus faults (section 5.6).
While the scheduler clock is stopped (no context open, no operation from the
lookup, and neither the init sweep nor a BIST run active, section 7.3) the
slices still take a stray beat and drop it, but nothing is logged.

An error response (SLVERR or DECERR) of a counted beat is logged in the same
way. A read or write error of a promotion aborts it. The open block is not
committed, and the requests parked on its lines go to the far tier at the
abort. The context then keeps its number, its line-buffer slots and its block
until every AXI read and write it issued has returned, to avoid late beats or
responses reaching a new context with the same ID. Responses in this drain are
dropped, and an error among them is logged like any other. After the drain the
block and the unused reservations return to the allocator and the context is
freed. Blocks committed before the error stay with the page.

A write error of an eviction marks the line errored once the error has gone to
the log. Requests to the line are answered with error, and the context keeps
its blocks. Until the error is cleared the context finishes the lines already
moving and starts no other dirty line, so requests parked on those lines wait
for the clear. When software clears ERR_STATUS, the errored lines are in
flight again from the clear, so requests to them park, and they are tried
again with a new near read and far write. A read error of an eviction is
handled in the same way, because the near copy is the only good one.

5.6 Error log
-------------

One event is logged at a time, and only while ERR_STATUS.valid is clear. A
later event is dropped from the log but still has its effect on the context.
The fields of each event are given in the following table. A bus fault names
no burst, so it is logged with address 0 and the response code seen on the bus,
which can be OKAY.

=============================  ======  =========  =============  ===================================
Event                          Port    Channel    Response       ERR_ADDR
=============================  ======  =========  =============  ===================================
promotion read error           far     0 (read)   RRESP          far line address of the burst
promotion write error          near    1 (write)  BRESP          near address of the burst
eviction read error            near    0 (read)   RRESP          near address of the burst
eviction write error           far     1 (write)  BRESP          far line address of the burst
stray R beat or wrong rlast    either  0 (read)   RRESP of beat  0
stray B beat                   either  1 (write)  BRESP of beat  0
=============================  ======  =========  =============  ===================================

5.7 Block allocator
-------------------

Freed block pointers are kept in a pool in two fakeram_256x64 macros, four
16-bit entries to a word, 2,048 entries in all. Blocks never used since reset
come from a fresh counter from 0 to 2,047, which spares the pool a clearing
sweep. A pop takes a freed pointer when the pool holds one, in no fixed
order, and a fresh pointer otherwise. The free count is (2048 - fresh) plus
the pool count, and a reserve counter holds the blocks promised to open
promotions. Reset and each BIST run set the fresh counter to 0 and empty the
pool.

5.8 Line buffers
----------------

The four fakeram7_64x256 buffers are single-ported. Four streams use them
(near read data in, far read data in, near write data out, far write data
out), with one access per buffer per cycle. Read data is written ahead of any
drain and the near port ahead of the far port, so near read data is always
taken, far read data waits only for a near beat to the same buffer, and the two
drains share the remaining cycles in turn. Beat b of slot 4c+j is word {c, b}
of buffer j, and the 64-word buffers have room for 32 contexts. Far read data
that loses arbitration holds rready low.

5.9 AXI use
-----------

The transfers of a context are given in the following table. All bursts are
two beats of 32 bytes (len 1, size 5, INCR) with all write strobes set.

==========  ======  =======  ========================================  ==========
Kind        Port    Channel  Address                                   ID
==========  ======  =======  ========================================  ==========
promotion   far     read     {tag, set, SLICE, line, 6'b0}             context
promotion   near    write    {near_base, p, j, 6'b0}                   context
eviction    near    read     {near_base, ptr[s/4], s[1:0], 6'b0}       context
eviction    far     write    {tag, set, SLICE, line, 6'b0}             context
==========  ======  =======  ========================================  ==========

Every channel passes a register slice at the port, with the depths in the
following table. Valid, data and ready on both sides come from the slice
registers. Valid and ready at the port are held low during main reset and in
the cycle at the end of a BIST run in which the scheduler and the AXI managers
are reset (section 6.3).

=======  ==========  ==========  ===================================================
Channel  Near port   Far port    Consumer
=======  ==========  ==========  ===================================================
AW       2           2           tier
W        3           3           tier, fed one beat a cycle from the line buffer
AR       2           2           tier
B        1           1           scheduler, always ready
R        1           2           line buffer, always ready on the near port and
                                 arbitrated on the far port
=======  ==========  ==========  ===================================================

A slice whose consumer is always ready has one entry. A second entry would
never load, and synthesis gives such a register group a clock gate with a
constant enable, which leaves its flops unclocked in the timer (run record
03).


6 Memory BIST
=============

6.1 Algorithm
-------------

The BIST controller runs March C- on all 22 macros in parallel from one
address sequence of 256 words. The elements are up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), with all-zero and all-one
words. A 64-word macro takes addresses 0 to 63 of each element, and its chip
enable is held low above them.

6.2 Collars and compares
------------------------

Every SRAM input passes a collar, a 2:1 multiplexer on address, write data,
write enable and chip enable, which gives 3,412 multiplexers over the 22
macros. The collar select is the register bist_sel_q in u_mbist, kept through
synthesis. The command broadcast passes one register stage (lme_bist_stage)
near each macro group: tag row, location row, allocator and line buffers. Each
stage holds a kept copy also named bist_sel_q. Beside each macro a compare
register takes the expected data and compare enable, delayed to match the read,
and sets a sticky fail bit on a mismatch.

6.3 Result and sweep
--------------------

At the end of a run the 22 fail bits are captured into BIST_RESULT with the
bit numbering of section 2.4, and done is set. bist_done and bist_fail are
registered copies of done and of the OR of the result bits. A run discards the
directory and the near-tier contents. After the March elements the controller
sweeps zero into all 256 words of the 16 directory macros and then resets the
allocator, the contexts, the CAM and the wait buffer. The same sweep runs
after each main reset. The start rules are given in the lme_slice interface document,
section 8.


7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The block has the clocks in the following table.

==========  ========  ===============  ==============================================
Clock       Port      func, mbist      shift
==========  ========  ===============  ==============================================
clk         clk       1.25 ns          10 ns
ahb_hclk    ahb_hclk  5.0 ns, async    10 ns, from the same tester source as clk
==========  ========  ===============  ==============================================

Only lme_ahb_if and the fabric half of the register crossing run on ahb_hclk.
The crossing is a four-phase request and acknowledge handshake with two-flop
synchronizers on both, while address, write data and read data are held
stable.

7.2 Resets
----------

rst_n and ahb_hresetn are active low and are asserted asynchronously at the
pin. Each passes an lme_reset_sync in its own domain (two flops with
asynchronous clear, synchronous deassertion). These are the only flops with an
asynchronous clear, because no ASAP7 scan flop has one. All other flops have a
synchronous reset or none (pure data registers). The synchronized main reset
forces all clock gate enables high to let the synchronous resets take effect
behind the gates. In scan test, test_mode bypasses both synchronizers.

A main reset alone clears the whole main domain. The register file returns to
its reset values, the directory is swept, and the allocator, contexts, CAM,
wait buffer, output queues and AXI managers are emptied. The AHB interface
stays up and answers transfers to the registers with ERROR until the main
domain is out of reset. A fabric reset alone clears only lme_ahb_if and leaves
the configuration, the counters and a running BIST untouched. The outcome of
each reset at the ports is given in the lme_slice interface document,
section 7.

7.3 Clock gating
----------------

Clock gating has two levels. The first is a unit gate for each of the units
in the following table, placed near the clock root in the middle of the die.
The scheduler gate also clocks the line buffer, both AXI managers and the
allocator. Every enable is an OR of registered activity terms of its unit and
bist_active_q. That register is set by the synchronized main reset and held
through the sweep after reset or BIST, which every unit reset falls inside, so
the synchronous resets take effect behind the gates while no enable depends on
the reset tree itself.

=================  ==============  ==================================================================
Unit               Gate            Enabled while
=================  ==============  ==================================================================
lookup             u_cg_lookup     an operation is in S0 to S4 or PW, a scheduler operation is
                                   offered, or the scheduler's 16-cycle wait count runs
directory          u_cg_directory  the lookup is active, or a BIST run, the sweep or its drain is active
in-flight check    u_cg_inflight   the lookup is active, or a wait-buffer entry is reserved
scheduler          u_cg_scheduler  the lookup is active, a context, AXI transfer or line-buffer access
                                   is open, or a BIST run, the sweep or its drain is active
BIST controller    u_cg_mbist      a start is pending, or a BIST run, the sweep or its drain is active
=================  ==============  ==================================================================

The collar select is kept out of every gate enable. The mbist mode holds the
select at 1 by case analysis, and a gate enable held at 1 by case analysis
passes no clock edge in the timer, which left 2,292 endpoints behind the
directory gate unconstrained in the mbist report of run 04. The registered BIST
activity terms cover every cycle in which the select is high, and one of them
is held for a cycle after the run so that the group stages see the select fall.

lme_regs runs on the free clock, because its crossing synchronizer must see a
register request while every unit is idle. The S0 request register and the
output queues are also on the free clock. The second level of gating is
inferred by synthesis on register groups with a load enable, on the free clock
and behind the unit gates alike. Where a register's synchronous reset takes
priority over its load enable, the reset is ORed into the gate enable, so the
register is gated and still sees every reset cycle. The S0 register thus sits behind its own fine
gate at the west edge, enabled by the accept. This keeps a unit gate enable off
the host input path, because the 500 ps outside budget leaves too little time
to reach a gate in the middle of the die. The fine gates are ICGx1_ASAP7_75t_R
cells. The five unit gates are sized to ICGx4_ASAP7_75t_R before the tree is
built, because each drives its unit's trunk across the die. Every gate has its
test enable on scan_en.

At least 90% of the flops are behind a gate. When the host is quiet and no
migration runs, only the clock trunk and the fine gates on the free clock
toggle. The idle power target is 15% of the full-load standard-cell power.

7.4 Modes
---------

The block is timed in the three modes in the following table. The collar
select is set by case analysis on the bist_sel_q registers of section 6.2.

=======  =======  =========  ==============  ==============================================
Mode     scan_en  test_mode  collar select   Timed paths
=======  =======  =========  ==============  ==============================================
func     0        0          0 (functional)  all functional paths with the collars in place   
mbist    0        0          1 (BIST)        the March C- and sweep paths at 800 MHz
shift    1        1          free            the 16 scan chains at 100 MHz, both clocks
=======  =======  =========  ==============  ==============================================

7.5 Clock trees
---------------

The tree of clk is built by the tree builder from the root at the middle of
the south edge, with the unit gates as its first branch points. The SRAM clock
pins are taken out of the tree builder, which would put them on a macro tree
of their own that arrives well ahead of the flops. Each SRAM instead gets a
buffer of its own at its pin edge, fed from the node of its gated tree whose
latency, with 0.35 ps a micron of wire, comes nearest 30 ps ahead of the median
flop. The read path is the longer side of the SRAMs, so they are clocked early
rather than late.

The root buffer is a BUFx12, the branch and latency-balancing delay buffers
are BUFx4, BUFx8 and BUFx12, the leaf buffers are BUFx8, and the tree has no
dummy loads. The delay buffers on the free clock and the trunk above the unit
gates switch in idle, so their size counts against the idle power target.
With a BUFx4 root and BUFx4 leaf buffers, the mean arrival at the flops of clk
was 817 ps at SS on run 14's placement and the latest 1,064 ps, and 747 clock
pins had more than 60 ps of slew at SS. The stronger root and leaves took
these to 713 ps, 862 ps and 362 pins on the same placement.

The insertion delay is budgeted from the outline and the two gating levels
as the following table gives, at SS on placement estimates. The farthest
flop from the unit gates in the middle of the die is about 290 um away along
the tree, which BUFx12 stages on M5 cover at about 40 ps per 80 um.

====================================================  ==========
Part of the path                                      ps at SS
====================================================  ==========
clk pin on the south edge to the root buffer output   130
root to the unit gates, two branch levels             80
unit gate, ICGx4                                      55
unit trunk to the farthest fine gate, 290 um          145
fine gate, ICGx1                                      45
fine tree and leaf buffer, two levels near the flops  75
total, the longest unbalanced branch                  530
====================================================  ==========

The target is a mean insertion delay of at most 600 ps at SS, which leaves
70 ps for balancing, and a spread of the flops of clk within 100 ps either
side of the mean. The port registers must stand within the 62.5 ps limit at
every corner. On run 14's placement the tree reaches a mean of 713 ps with
the flops from 78 ps early to 149 ps late, so the target is not met. The
tree builder balances the gated trees with 6.5 delay buffers on the average
path, about 170 ps, up to its longest branch, and that branch is a fine gate
whose tree spans 60 um of registers with three buffer levels below the gate.
The latest flops are the 59 BIST result and collar registers of the
directory, on a register tree that the builder splits off below the
directory gate and delays by another two buffers.

Port budgets count from the mean clock arrival at the registers, so the
registers on port paths must stand within 62.5 ps (5% of the period) of that
mean. The tree builder balances each gated tree by a chain of delay buffers
ahead of its gate, which leaves whole groups of port registers early or late.
After the tree is built, the tree stage finds the port registers by tracing
the logic from every ``host_``, ``near_``, ``far_`` and ``bist_`` port, and takes delay
buffers out above a late group as far as the earliest port register below
each buffer allows. A group of early port registers on one leaf net gets a
chain of BUFx4 of its own, one for about 25 ps. Two rounds are made on
placement estimates. On run 13's placement they took the port registers
from 100 ps early and 188 ps late (1,095 beyond the limit) to 49 ps early
and 65 ps late (21 beyond), and the setup slack after the tree stage from
-76.9 to -36.6 ps.

ahb_hclk is asynchronous to clk in the functional modes, but in the shift mode
both come from one tester source. Its own tree is only a few buffers deep
(175 ps at SS against a median of 757 ps on clk), so a chain of BUFx4 at its
root brings the fabric flops to about 40 ps behind the median of clk. The
ahb_* budgets count from the tree's mean arrival, so the functional modes do
not see the chain.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 landscape rectangle, sized from the synthesized cell
area at a starting utilization of 53%. The macro area is given in the
following table.

================  =====  ===============  ===============
Macro             Count  Size (um)        Area (um2)
================  =====  ===============  ===============
fakeram_256x128   16     16.72 x 84.00    22,471.68
fakeram_256x64    2      16.72 x 42.00    1,404.48
fakeram7_64x256   4      33.25 x 46.80    6,224.40
total             22                      30,100.56
================  =====  ===============  ===============

The outline was fixed at RTL freeze, at commit ed78b81, whose synthesis gives
10,883 um2 of standard cells. Swapping all its flops but the four of the reset
synchronizers for scan flops (13,204) raises this to 11,846 um2. The core is
therefore (30,101 + 11,846) / 0.53 = 79,144 um2. At 1.6:1 its height is
sqrt(79,144 / 1.6) = 222.4 um, which is rounded up to 824 rows of 0.27 um. The
floorplan gives the outline in the following table. The margins keep the
1.6:1 ratio (1.35 um above and below, 2.16 um each side).

=====  ======================  ==========
Item   Size (um)               Area (um2)
=====  ======================  ==========
core   355.968 x 222.480       79,196
die    360.288 x 225.180       81,130
=====  ======================  ==========

Later RTL keeps this outline. The RTL of the port mends gives 11,920 um2 of
cells after the scan swap, which fill 53.1% of the core with the macros.

Macros take 38% of the core. Outside them the standard cells sit at about 24%
density, which leaves room for the SRAM buses and the hold buffers. The
plan's figure of 7,500 um2 of cells, which gave a core of 337 x 211 um, is
replaced by the synthesized area.

8.2 Regions
-----------

The regions follow the data flow from the host pins on the west edge through
the directory to the migration units in the east, as the following table
gives.

===============================  ================================================================
Region                           Contents
===============================  ================================================================
west, core x 0 to 224 um, north  tag array, four facing pairs flush with the north edge
same span, south                 location array, the same pairs under their tag ways, flush
                                 with the south edge
same span, middle band           lookup pipeline, wait buffer and output queues, host pins on
                                 the west edge
directory channels               collars, compares, bank multiplexers and SRAM-input hold
                                 buffers
north-east                       line buffers in two columns back to back, near AXI register
                                 slices, near_req output register
east edge                        far AXI register slices, far_req output register
centre-east                      scheduler contexts, CAM, AXI managers
south-east                       allocator pair under the west buffer column, AHB interface,
                                 registers, BIST controller
middle of the die                clock root and unit gates
===============================  ================================================================

Way w of each array is a pair whose two banks face each other across one pin
channel. Bank 0 is placed MY with its pins to the east, and bank 1 is placed
R0 with its pins to the west. Neighbouring ways stand back to back, so no read
data crosses a macro to reach its bank multiplexer. In run 03 the pairs stood
back to back with their pins outward, and bank 1 read data crossed its own
pair on M6. That place and the line buffers, whose pins all faced one channel,
held 15,040 of the 16,382 tracks of global-route overflow (run record 03).
With facing banks, run 04 left about 150 tracks of overflow over the
directory, all around way 2 (run record 04). The allocator pair faces inward in the
same way. The line buffers stand back to back, the west column R0 facing the
scheduler and the east column MY facing the far port. They stand 16.2 um
below the north edge, so that the near-port registers and port buffers sit in
a strip of 60 rows under their pins (run 04 had placed the port buffers on the
buffers, which are flush with that edge in the plan). A channel of 14.04 um
(52 rows) separates the upper and lower buffers of each column, because the
macros block M1 to M4 and a solid block left only M6 for the east-west nets
around it (run record 09). Halos are 2 um, and the
mouths of the directory channels carry soft placement blockages 8 um deep.
Macros are placed by script from queries on their master and instance names.

8.3 Directory rows and channels
-------------------------------

The directory keeps the span of 224.48 um from the west edge of the core
that run 03 used. Each way holds 2 x 16.72 = 33.44 um of macros and one
channel, so the channels are 224.48 / 4 - 33.44 = 22.68 um wide. The two rows
are 84 um tall and leave a middle band of 222.48 - 2 x 84 = 54.5 um, of which
54.4 um remain once the tag row is aligned to the 0.048 um pin grid. East of
the directory, 355.968 - 224.48 = 131.49 um hold the two line-buffer columns
of 33.25 um, which leaves two side channels of (131.49 - 2 x 33.25) / 2 =
32.49 um.

The minimum channel width of 14 um follows from the cells that sit in a
shared channel. Two macros bring 2 x 138 inputs and 2 x 128 outputs. Their
collars and compares take about 90 um2, and the hold buffers on the inputs
(about 50 ps each at every corner, up to 17,000 cells and 1,300 um2 for the
block) about 105 um2. At a local density of 25%, which leaves the rows open for
pin access, these 195 um2 need about 9.3 um of the 84 um column. Two halos of
2 um bring this to 13.3 um, rounded up to 14 um. The 22.68 um channels leave
about 8.7 um beyond this minimum for the bank multiplexer of the way and for
repair buffers. The vertical routing runs on M5 and M7, which pass over the
macros because the macros block only M1 to M4.

Each line buffer has 264 inputs and 256 outputs on its pin edge. Each side
channel takes the pin edges of one column, two buffers from one side. Run 04
found 1,906 of its 2,069 tracks of overflow at the top of the east column and
its side channel, where the near AXI pins above the buffers reach their
registers (run record 04).

8.4 Pins
--------

Pins are placed by edge and interface as the following table gives. Each bus
is placed in bit order along its edge, and the exact coordinates are carried
by the hand-off LEF.

=======  =================================================================  =====
Edge     Interfaces                                                          Pins
=======  =================================================================  =====
west     host_req_*, host_rsp_*                                              103
north    near_req_*, near_axi_*                                              817
east     far_req_*, far_axi_*                                                817
south    clk, rst_n (middle), ahb_*, scan_in, scan_out, scan_en,             126
         test_mode, bist_done, bist_fail
=======  =================================================================  =====

The host and far interfaces take the whole west and east edges. The north
interfaces keep to the part of the north edge east of the directory, die x
228.64 to 360.29 um, where the line buffers and AXI managers sit, and the
south interfaces other than clk and rst_n keep to die x 190.14 um and east.
The north edge thus carries 817 pins on 131.65 um, a pitch of 0.161 um or
3.4 tracks of M5, and the east edge 817 pins on 225.18 um, a pitch of 0.276
um on M4. The middle of the south edge lies over L[3][0]. The clk and rst_n
pins enter on M5 there and reach the clock root in the middle band over the
macro.

8.5 Power grid and IR
---------------------

The grid has M1 and M2 followpin rails, straps on M5, M6 and M7, and a mesh on M8
and M9, which carry only power. The SRAM supply pins are horizontal M4
stripes, reached by M5 straps over each macro. Static IR drop is limited to
3% on each rail, which is 21 mV at the 0.7 V typical supply.

The straps of each rail are given in the following table.

=====  ==========  ==========  ==========
Layer  Direction   Width (um)  Pitch (um)
=====  ==========  ==========  ==========
M5     vertical    0.120       5.40
M6     horizontal  0.288       5.40
M7     vertical    0.544       21.60
M8     horizontal  1.760       6.00
M9     vertical    1.760       6.00
=====  ==========  ==========  ==========

The M8 and M9 straps stay just under 1.805 um, the width at which the deck
asks for two cuts, and keep the 1.0 um spacing of wide metal. At 0.401 ohm
per square, the straps of one rail on one of these layers form a sheet of
1.37 ohm per square. The earlier straps of 1.6 um at 21.6 um gave 5.4 ohm per
square, and the current of each feed point ran along one strap to the next
crossing.

The analysis does not feed the grid over all its M9 straps, which would stand
for an ideal supply above the block and show almost no drop. The expander die
is taken as flip-chip, with the power bumps of each rail on a 100 um square
pitch and the two rails offset by half a pitch, and each bump lands on the M9
strap of its rail nearest the bump centre. The grid is fed at three points on
that strap, 6 um apart along it, under the 16 um bump pad. The feed points are
given in the following table.

====  ============================  ==============================
Rail  Bump centres (x, y in um)     Feed points on M9 (x in um)
====  ============================  ==============================
VDD   x 30, 130, 230, 330; y 40,    x 31.16, 127.16, 229.16, 331.16
      140
VSS   x 80, 180, 280; y 90, 190     x 82.16, 178.16, 280.16
====  ============================  ==============================

The macro loads for the analysis are given in the following table, with all
macros taken as active. These powers are estimates.

================  =====  ==========  ==========
Macro             Count  Each (mW)   Total (mW)
================  =====  ==========  ==========
fakeram_256x128   16     2.0         32.0
fakeram_256x64    2      1.1         2.2
fakeram7_64x256   4      2.2         8.8
total                                43.0
================  =====  ==========  ==========

The directory rows carry 32 mW in the west 224 um of the core, the densest
load of the block. The standard-cell load comes from the activity of the full-load workload
run. In normal operation a lookup reads only the eight macros of one bank, so
the all-active case bounds the drop from above.


9 Budgets
=========

9.1 Lookup path at the slow corner
----------------------------------

The longest lookup stage is S2, from the SRAM clock through the tag compare
and way select. Its planned budget at SS, 0.63 V, 100 C is given in the
following table. The SRAM figure rests on a typical-only model and is an
estimate.

===================================================  =====
Item                                                 ps
===================================================  =====
SRAM clock to read data, 218 with 10% derate         240
wire from the macro into the channel                 20
forwarding multiplexer before the compare            30
40-bit tag compare                                   200
way select fan-out and multiplexer                   120
wire across the four ways                            100
setup, uncertainty and 5% derate on the rest         80
total                                                790
===================================================  =====

The slack is 460 ps of the 1,250 ps period. The forwarding selects depend
only on registered addresses and settle before the read data arrives. Only the
final multiplexer lies on this path. The CAM and wait-buffer probe
start from the S1 register and run beside the SRAM read.

S1 carries the address from the S0 register through the collar multiplexer
and the hold buffers to the eight macros of a bank. Its items are the register
(50 ps), the collar (30 ps), about 150 um of buffered wire (100 ps), the hold
buffers (50 ps), the SRAM setup of 50 ps with derate (55 ps) and uncertainty
(25 ps), about 310 ps in all.

9.2 Lookup throughput and latency
---------------------------------

Host requests are accepted at even edges only, which gives an interval of 2.0
cycles whenever nothing withholds an accept slot. The scheduler uses the odd slots
and the wait buffer uses output cycles that the pipeline leaves free. The
uncontended latency from the accept edge to a valid redirect is four cycles,
two inside the bound of six.

9.3 Move rate
-------------

A context keeps one block, at most four lines, in flight. At 16 contexts 64
lines are in flight, and one line every four cycles is sustained while a block
takes up to 64 x 4 = 256 cycles. A block takes the far read latency plus the
near write latency plus 46 cycles, 16 of them between its first read address
and its last write response and 30 from there to the first read address of
the next block. The rate scaled to the count therefore holds for tier
latencies up to (256 - 46) / 2 = 105 cycles each. A line moves two beats on
each of its two data channels, and at the target rate each migration data
channel is busy at most half the time. The four line buffers give four
accesses per cycle, of which the target rate needs one.

The move rate scales with NUM_MIGRATIONS. At the chosen 8 contexts, 32 lines
are in flight, and the same block time of up to 256 cycles gives one line
every eight cycles. This is the target scaled to the count, as the
specification allows.

The overhead and the latency limit were measured in a by-hand run of the
testbench on commit 3128cdc, at 8 contexts and in a build with
NUM_MIGRATIONS set to 24. Every
context was kept busy with one-block promotions of four lines, both tiers
answered after a fixed latency, and cycles per moved line were counted as in
test=workload, over 2,400 lines after the first 400. The results are given in
the following table, with the target 4 x 16 / NUM_MIGRATIONS.

========  =====================  ===============  ======  ===================
Contexts  Tier latency (cycles)  Cycles per line  Target  Block time (cycles)
========  =====================  ===============  ======  ===================
8         100                    7.69             8.00    246
8         105                    8.00             8.00    256
8         120                    8.94             8.00    286
24        100                    2.56             2.67    246
24        105                    2.67             2.67    256
24        120                    2.98             2.67    286
========  =====================  ===============  ======  ===================

9.4 MBIST cycle count
---------------------

March C- makes 10 operations per address, 2,560 cycles over 256 words. The
clearing sweep adds 256 cycles and the drain of the group stages 4 more. A run
therefore takes 2,820 cycles from the start edge to the done edge, the count
that BIST_CYCLES reads and that test=mbist measures. The limit is 20,000.

9.5 Scan chains
---------------

The flops are stitched by location after global placement into 16 chains of
ceil(F/16) flops, where F is the flop count. Stitching by count keeps the
chains within one flop of each other, inside the 5% limit. The plan counted
about 9,000 flops. Run 04 stitched 13,204 scan flops into chains of 825 and 826
flops, which take 8.3 us per load at 100 MHz. A lockup latch is placed where a chain passes between ahb_hclk and
clk flops, and no chain ends on the first stage of a synchronizer.

The scan ports are timed in every mode from the mean clock arrival, so the
first and last flop of each chain are port registers and must stand within
62.5 ps of the mean. The stitch orders the chains before the clock tree
exists, and in run 18 chain 7 ended on the compare register of location
macro L[0][0], 159 ps after the mean. The ECO stage therefore moves a chain end that
stands more than 40 ps from the mean on the extracted arrivals, and every
chain end in an SRAM wrapper, whose registers sit at the macro pin edges
on long leaves of the directory register tree: the flop nearest the mean
among the twelve next to the end in the chain takes its place, which
changes no chain length. The clock report counts the chain ends among the
port registers, and the tree stage's balancing leaves them out (run
record 19, section 6).


10 Verification
===============

10.1 Protocol models
--------------------

The migration protocol is checked by two Murphi models before the RTL
settles. make model runs them outside CI with rumur. Both are held at the
smallest size at which requests collide, as the following table gives.

=================  ===========================================================  =====================================
Model              Contents                                                     Size
=================  ===========================================================  =====================================
model/messages.m   host requests, contexts, directory, near_req and far_req     one set of two ways, three pages of
                   FIFOs under any back-pressure, AXI ports, both tiers with    two lines, two contexts, two blocks
                   the ordering rule of the tier controllers, data as           of two lines, three host requests,
                   versions per line. The lookup is one atomic step             one AXI error
model/pipeline.m   stages S0 to S4 cycle by cycle with both phases, PW,         one bank of two ways, three pages of
                   forwarding, CAM probe, commits, releases, wait buffer        two lines, two contexts, wait buffer
                   with reservation and queue room                              of two, queues of three, three host
                                                                                requests, one abort
=================  ===========================================================  =====================================

Both check ownership (the newest data of a line is in the tier that the
directory or a context names), data (a read reaches the newest write), order
(requests to one line leave in order) and freedom from deadlock, which here
includes a request parked forever. For the last, an idle rule is enabled only
when everything is quiescent and every other rule uses up a budget, which
lets rumur's deadlock search cover it. Its liveness check was too slow at this
size. Both models pass, each within five minutes on four threads. The message
model was cut from 32 start states to 12 to stay inside that limit.

The models fix the following sizes and choices, which differ from the block.

* In the message model a block holds two lines, so a promotion has one commit.
  Victim rule 2 is scaled to fewer than one unreserved block, because the limit
  of four would always hold with two blocks. The oldest way is left free.
* In the pipeline model the anti-starvation wait is two cycles instead of 16,
  and a commit or PW that waits seven cycles is an error. Scheduler steps that
  need no outside event are taken at the earliest edge. The lowest way stands
  for the oldest, and victim rule 2 is left out. One start state has a later
  block of a promotion, whose commit meets host writes to the same entry.

The models found the cases in the following table. Each has a rule in this
specification and a bench case.

=====  ==================================================================  =======  =============
Case   Failing sequence                                                     Rule     Bench run
=====  ==================================================================  =======  =============
MF-1   an aborted promotion was freed while a read was outstanding, and     5.5      test=errors
       its late beats reached the next context with that ID
MF-2   a write released between its probe and S3 went near with its         4.4      test=hazards
       dirty bit clear and was lost at the next eviction
MF-3   wait-buffer releases took the queue room kept for the pipeline,      4.3      test=hazards
       and a queue overflowed (found by analysis, the model's wait
       buffer is too small to reach it)
MF-4   an eviction read error had no specified outcome                      5.5      test=errors
=====  ==================================================================  =======  =============

Both models leave out resets, BIST, the init sweep, AHB and the registers,
slice mismatch, more than one set or bank, epochs and ages, hot sets of more
than two lines, the order of the allocator pool, line-buffer arbitration, AXI
beats and register slices, and the error log beyond one flag. The message
model also leaves out the pipeline timing and the anti-starvation rules. The
pipeline model leaves out data values, AXI and the tiers, victim rule 2, and a
bound on wait-buffer release (R2-6), because the environment chooses when the
queues drain.

10.2 Testbench runs
-------------------

The self-checking testbench has the runs in the following table. Its
scoreboard gives each host write a version token and checks that each read is
sent to an address that holds the newest token of its line.

=================  ==========================================================================
Run                Purpose
=================  ==========================================================================
test=workload      sustained traffic with promotions and evictions, lookup and move intervals
test=latency       uncontended hits and misses on both tiers, lookup latency, clean-line
                   release of back-to-back evictions within 32 cycles of the install
test=hazards       back-to-back lookups, victim access, commits, full wait buffer, one bank,
                   commit starvation (an accept slot withheld after 16 waiting cycles)
test=evict         dirty write-back, near tier used up
test=hold          request ports and host response held back during migrations, then wready
                   held low on each port until the most write addresses wait for their data
test=errors        AXI read and write errors on both ports in every context and slot, responses
                   held and released by ID, stray beats while idle and while busy, error log,
                   a stray beat right behind an error report, eviction errors by context
test=mbist         BIST run with a stuck read bit in location macro 8 (result 0x100), refused
                   starts, traffic after BIST
test=resets        each reset alone in mid-traffic, access right after each reset, STATUS
                   read across a fabric reset with clk at 2.0 to 8.0 ns
test=regs          register map
test=victims       victim order, hot-set cut at 16 lines, threshold 0
test=random        random mix with random back-pressure
=================  ==========================================================================
