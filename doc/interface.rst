.. ============================================================================
.. interface.rst  Ports, registers and transaction rules of lme_slice
.. ============================================================================

===================
lme_slice interface
===================


1 Ports
=======

1.1 Conventions
---------------

The request and response ports use valid and ready. A transfer takes place
at a rising edge of its clock at which both are high. host_req_valid may fall
before the request is taken. The slice keeps host_rsp, near_req and far_req
valid, with their payload unchanged, until they are taken. All outputs are
driven from registers, and no path runs from an input port to an output port.
The constant AXI fields (len, size, burst and wstrb) are driven by constants.

The budget column gives the part of the clock period taken outside the block,
as an input or output delay from the mean arrival of the clock at the block's
registers. It applies in the func and mbist modes, the minimum delay outside is
0, and in the shift mode all ports have 2,500 ps. Inputs are driven by a
BUFx4_ASAP7_75t_R and outputs see a 5 fF load. All ports on clk are
sampled by and launched from the rising edge.

1.2 Host ports
--------------

The host ports are on the west edge and are given in the following table.

================  =====  ===  ====  =====  ======  =====================================================================
Name              Width  Dir  Edge  Clock  Budget  Meaning
================  =====  ===  ====  =====  ======  =====================================================================
host_req_valid    1      in   W     clk    500     request offered
host_req_ready    1      out  W     clk    500     request accepted at this edge if valid, never high in two consecutive cycles
host_req_addr     64     in   W     clk    500     byte address
host_req_write    1      in   W     clk    500     1 write, 0 read
host_req_tag      16     in   W     clk    500     request tag, returned in the response and the redirect
host_rsp_valid    1      out  W     clk    500     response offered
host_rsp_ready    1      in   W     clk    500     response taken
host_rsp_tag      16     out  W     clk    500     tag of the answered request
host_rsp_tier     1      out  W     clk    500     0 near, 1 far (1 with error)
host_rsp_error    1      out  W     clk    500     request refused or line errored, no redirect was sent
================  =====  ===  ====  =====  ======  =====================================================================

1.3 Tier request ports
----------------------

Each redirected request is sent on one of the ports in the following table
with the host's write flag and tag.

================  =====  ===  ====  =====  ======  =====================================================================
Name              Width  Dir  Edge  Clock  Budget  Meaning
================  =====  ===  ====  =====  ======  =====================================================================
near_req_valid    1      out  N     clk    560     redirect to the near tier offered
near_req_ready    1      in   N     clk    560     redirect taken
near_req_addr     64     out  N     clk    560     near-tier line address {near_base[63:19], block, position, 6'b0}
near_req_write    1      out  N     clk    560     1 write, 0 read
near_req_tag      16     out  N     clk    560     host tag
far_req_valid     1      out  E     clk    680     redirect to the far tier offered
far_req_ready     1      in   E     clk    680     redirect taken
far_req_addr      64     out  E     clk    680     host address unchanged
far_req_write     1      out  E     clk    680     1 write, 0 read
far_req_tag       16     out  E     clk    680     host tag
================  =====  ===  ====  =====  ======  =====================================================================

1.4 AXI4 manager ports
----------------------

The near AXI4 port (near_axi_*) is on the north edge with a budget of 560 ps
and the far port (far_axi_*) on the east edge with 680 ps, both on clk. Each
carries the signals in the following table after its prefix.

==========  =====  ===  ================================================================
Signal      Width  Dir  Meaning
==========  =====  ===  ================================================================
awvalid     1      out  write address offered
awready     1      in   write address taken
awid        5      out  context number
awaddr      64     out  line address
awlen       8      out  constant 1 (two beats)
awsize      3      out  constant 5 (32 bytes)
awburst     2      out  constant 1 (INCR)
wvalid      1      out  write beat offered
wready      1      in   write beat taken
wdata       256    out  beat data
wstrb       32     out  constant all ones
wlast       1      out  high on the second beat
bvalid      1      in   write response offered
bready      1      out  write response taken
bid         5      in   context number
bresp       2      in   OKAY (0), SLVERR (2) or DECERR (3)
arvalid     1      out  read address offered
arready     1      in   read address taken
arid        5      out  context number
araddr      64     out  line address
arlen       8      out  constant 1 (two beats)
arsize      3      out  constant 5 (32 bytes)
arburst     2      out  constant 1 (INCR)
rvalid      1      in   read beat offered
rready      1      out  read beat taken
rid         5      in   context number
rdata       256    in   beat data
rresp       2      in   OKAY (0), SLVERR (2) or DECERR (3)
rlast       1      in   high on the second beat
==========  =====  ===  ================================================================

1.5 Register, test and clock ports
----------------------------------

The remaining ports are on the south edge and are given in the following
table.

================  =====  ===  ====  ========  ======  ==============================================================
Name              Width  Dir  Edge  Clock     Budget  Meaning
================  =====  ===  ====  ========  ======  ==============================================================
clk               1      in   S     clock     none    main clock, 800 MHz, at the middle of the edge
rst_n             1      in   S     clk       500     main reset, active low, asserted asynchronously, at the middle of the edge
ahb_hclk          1      in   S     clock     none    fabric clock, 200 MHz, asynchronous to clk
ahb_hresetn       1      in   S     ahb_hclk  2500    fabric reset, active low, asserted asynchronously
ahb_hsel          1      in   S     ahb_hclk  2500    subordinate selected
ahb_haddr         12     in   S     ahb_hclk  2500    byte offset, bits [1:0] must be 0
ahb_htrans        2      in   S     ahb_hclk  2500    NONSEQ and SEQ are transfers, IDLE and BUSY are not
ahb_hwrite        1      in   S     ahb_hclk  2500    1 write, 0 read
ahb_hsize         3      in   S     ahb_hclk  2500    must be 2 (word)
ahb_hwdata        32     in   S     ahb_hclk  2500    write data
ahb_hready        1      in   S     ahb_hclk  2500    previous transfer complete on the bus
ahb_hreadyout     1      out  S     ahb_hclk  2500    transfer complete
ahb_hrdata        32     out  S     ahb_hclk  2500    read data
ahb_hresp         1      out  S     ahb_hclk  2500    ERROR response
scan_in           16     in   S     clk       500     scan chain inputs, timed in shift
scan_out          16     out  S     clk       500     scan chain outputs, tied low before scan insertion
scan_en           1      in   S     clk       500     scan shift and clock gate test enable, 0 in func and mbist
test_mode         1      in   S     clk       500     bypasses the reset synchronizers, 0 in func and mbist
bist_done         1      out  S     clk       500     BIST_STATUS.done
bist_fail         1      out  S     clk       500     BIST_STATUS.fail
================  =====  ===  ====  ========  ======  ==============================================================


2 Pin order
===========

The pins of each interface are placed on the edge given in section 1, and the
clk and rst_n pins at the middle of the south edge. Along each edge the pins
are placed in bus order, in the order of the tables of section 1. Each bus
occupies one contiguous group with bit 0 at the lower coordinate, which is the
west end of the north and south edges and the south end of the west and east
edges. The exact coordinates and layers come from the layout and are carried
by the hand-off LEF, which is the reference for the memory-controller owners.
The pin order document lists every pin of each edge in order along the edge,
with its layer and position, and is generated from the final DEF by
scripts/pin_order.py.


3 Registers
===========

3.1 Register map
----------------

The registers are reached over AHB-Lite at the byte offsets in the following
table. They are 32 bits wide, bits not named read 0, and all of them are in
the main clock domain.

======  ===============  ======  ===========  ===========================================================
Offset  Name             Access  Reset        Fields
======  ===============  ======  ===========  ===========================================================
0x000   ID               RO      0x4C4D4501   block identifier
0x004   CTRL             RW      0            [0] enable, opens the host request port
0x008   SLICE            RW      0            [2:0] slice number compared with address bits [14:12]
0x00C   THRESHOLD        RW      8            [6:0] accessed lines that trigger a promotion, 0 disables
0x010   NEAR_BASE_LO     RW      0            [31:19] near_base[31:19], [18:0] read 0
0x014   NEAR_BASE_HI     RW      0            [31:0] near_base[63:32]
0x018   STATUS           RO      see below    [0] idle, [1] init sweep busy, [2] BIST busy, [3] error logged
0x01C   ERR_STATUS       RW1C    0            [0] valid, [1] port, [2] channel, [4:3] resp
0x020   ERR_ADDR_LO      RO      0            [31:0] address of the logged error
0x024   ERR_ADDR_HI      RO      0            [31:0] address of the logged error, bits [63:32]
0x028   BIST_CTRL        WO      0            [0] start when written 1, reads 0 (section 3.3)
0x02C   BIST_STATUS      RO      0            [0] done, [1] fail, [2] busy
0x030   BIST_RESULT      RO      0            [21:0] fail bit of each macro (section 3.3)
0x034   BIST_CYCLES      RO      0            [15:0] clk cycles of the last BIST run, start to done
0x040   CNT_LOOKUPS      RO      0            accepted host requests
0x044   CNT_PROMOTIONS   RO      0            promotions opened
0x048   CNT_EVICTIONS    RO      0            evictions opened
0x04C   CNT_LINES_MOVED  RO      0            lines committed by promotions or written back by evictions
                                              with OKAY, not clean lines that an eviction releases
0x050   CNT_PARKED       RO      0            requests parked in the wait buffer
0x054   FREE_BLOCKS      RO      2048         [11:0] allocator free count
======  ===============  ======  ===========  ===========================================================

Writes to RO registers and to offsets not in the table are ignored with an
OKAY response, and reads of such offsets return 0. The counters are 32 bits,
wrap to 0, and are cleared by a main reset only.

3.2 Status and error fields
---------------------------

STATUS.idle is 1 when the pipeline, wait buffer, output queues, contexts and
both AXI ports are idle. After a main reset STATUS reads 0x3 while the init
sweep runs and 0x1 when it has finished.

ERR_STATUS holds the first AXI error response or bus fault. Its fields are
valid (bit 0), the port (bit 1, 0 near and 1 far), the channel (bit 2, 0 read
and 1 write) and the response code (bits 4:3). ERR_ADDR holds the address of
the failing burst, or 0 for a bus fault. A bus fault is an R or B beat that no
context has outstanding on that port, or an R beat whose rlast does not match
its place in the burst, and it is logged with the response code of the beat.
The events and their fields are given in the lme_slice specification, section
5.6. A later event is not logged while valid is set, but still has its effect
on the context. Writing 1 to bit 0 clears the log and starts the retry of all
errored eviction lines. Bits [4:1] and ERR_ADDR are meaningful only while
valid is set. STATUS[3] is a copy of ERR_STATUS.valid.

3.3 BIST registers
------------------

A run is started by a write of 1 to BIST_CTRL[0], and section 8 gives when a
start is accepted. A write of 0 has no effect. The bits of BIST_STATUS are
given in the following table.

=====  =====  ===================================================================
Bit    Name   Behaviour
=====  =====  ===================================================================
[0]    done   set at the clk edge that ends a run, cleared by the next accepted
              start
[1]    fail   OR of BIST_RESULT[21:0], so 0 during a run and after a clean run
[2]    busy   1 from the clk edge after an accepted start until done is set. The
              same bit is read as STATUS[2]
=====  =====  ===================================================================

No register clears a result, and writes to BIST_STATUS, BIST_RESULT and
BIST_CYCLES are ignored. An accepted start clears done, fail and BIST_RESULT
and sets BIST_CYCLES to 1 one clk cycle after the main domain takes the write,
before its OKAY reaches the bus. A main reset clears all four. A fabric reset
and a refused start leave them as they are. The compare bit beside each macro
is sticky within a run and is cleared by every accepted start and by a main
reset.

BIST_CYCLES counts clk cycles from the start and stops at the edge that sets
done, so while busy is 1 it reads the running count. The bist_done and
bist_fail ports are done and fail registered once more on clk. They follow
BIST_STATUS one cycle later and are low after a main reset.

BIST_RESULT bit i is set when macro i returned a word other than the expected
one at any read of the March C- elements. The macro of each bit is given in the
following table. Instance paths are below u_directory and u_scheduler, and each
wrapper holds its macro as u_macro. The bank of a directory macro is address
bit [15], and line buffer j holds position j of every block.

===  ==========================================  ===============  ==============================
Bit  Wrapper instance                            Macro            Contents
===  ==========================================  ===============  ==============================
0    u_directory.g_way[0].g_bank[0].u_tag        fakeram_256x128  tag array, way 0, bank 0
1    u_directory.g_way[0].g_bank[1].u_tag        fakeram_256x128  tag array, way 0, bank 1
2    u_directory.g_way[1].g_bank[0].u_tag        fakeram_256x128  tag array, way 1, bank 0
3    u_directory.g_way[1].g_bank[1].u_tag        fakeram_256x128  tag array, way 1, bank 1
4    u_directory.g_way[2].g_bank[0].u_tag        fakeram_256x128  tag array, way 2, bank 0
5    u_directory.g_way[2].g_bank[1].u_tag        fakeram_256x128  tag array, way 2, bank 1
6    u_directory.g_way[3].g_bank[0].u_tag        fakeram_256x128  tag array, way 3, bank 0
7    u_directory.g_way[3].g_bank[1].u_tag        fakeram_256x128  tag array, way 3, bank 1
8    u_directory.g_way[0].g_bank[0].u_loc        fakeram_256x128  location array, way 0, bank 0
9    u_directory.g_way[0].g_bank[1].u_loc        fakeram_256x128  location array, way 0, bank 1
10   u_directory.g_way[1].g_bank[0].u_loc        fakeram_256x128  location array, way 1, bank 0
11   u_directory.g_way[1].g_bank[1].u_loc        fakeram_256x128  location array, way 1, bank 1
12   u_directory.g_way[2].g_bank[0].u_loc        fakeram_256x128  location array, way 2, bank 0
13   u_directory.g_way[2].g_bank[1].u_loc        fakeram_256x128  location array, way 2, bank 1
14   u_directory.g_way[3].g_bank[0].u_loc        fakeram_256x128  location array, way 3, bank 0
15   u_directory.g_way[3].g_bank[1].u_loc        fakeram_256x128  location array, way 3, bank 1
16   u_scheduler.u_allocator.g_fifo[0].u_ram     fakeram_256x64   block allocator pool, even words
17   u_scheduler.u_allocator.g_fifo[1].u_ram     fakeram_256x64   block allocator pool, odd words
18   u_scheduler.u_line_buffer.g_buf[0].u_ram    fakeram7_64x256  line buffer 0
19   u_scheduler.u_line_buffer.g_buf[1].u_ram    fakeram7_64x256  line buffer 1
20   u_scheduler.u_line_buffer.g_buf[2].u_ram    fakeram7_64x256  line buffer 2
21   u_scheduler.u_line_buffer.g_buf[3].u_ram    fakeram7_64x256  line buffer 3
===  ==========================================  ===============  ==============================

The bench run test=mbist holds one read bit of macro 8 stuck at 0 and reads
BIST_RESULT 0x100 (run 20, sign-off bench).

3.4 AHB-Lite transfers
----------------------

A transfer is a cycle with ahb_hsel, ahb_hready and ahb_htrans[1] high. The
outcomes are given in the following table.

==================================================================  ==================================================
Transfer                                                            Response
==================================================================  ==================================================
word transfer, main domain out of reset                              wait states, then OKAY
word write of 1 to BIST_CTRL[0] not allowed by section 8             wait states, then ERROR, nothing starts
ahb_hsize other than 2, or ahb_haddr[1:0] not 0                      ERROR, no register is read or written
any transfer while the main domain is in reset                       ERROR
IDLE or BUSY                                                         OKAY without wait states
==================================================================  ==================================================

An ERROR takes two cycles, with ahb_hreadyout low in the first and high in
the second and ahb_hresp high in both. A register transfer crosses into the
main domain by a handshake. The number of wait states depends on the clock
ratio and is not fixed. Software and testbench must not rely on it.
The end of a main reset reaches the fabric side through a two-flop
synchronizer, so a transfer taken within one clk cycle and two ahb_hclk
cycles of it can still end in ERROR.

A register write takes effect in the main domain before the OKAY response.
Two writes are applied in the order in which they complete on the bus.


4 Host requests
===============

4.1 Normal flow
---------------

host_req_ready is asserted in at most every other cycle, which limits the
slice to one request every two cycles. After a main reset it stays low until
CTRL.enable is set. Each accepted request gets exactly one response on
host_rsp. A request that is redirected also appears once on near_req or
far_req, and its response is pushed in the same cycle as its redirect. A
response with host_rsp_error set has no redirect.

Without contention the redirect and response are valid four cycles after the
accept edge, and never later than six. Under contention (a full output queue,
a parked request, withheld accept slots) the latency depends on the traffic.

4.2 Choice of tier
------------------

A request goes to the near tier when its page is in the directory, its line is
present in a near-tier block and the line is not in flight. Otherwise it goes
to the far tier. The near address is line aligned and lies in the 512 KB window
at near_base. The far address is the host address unchanged.

4.3 Order
---------

Requests to one line that leave on the same port leave in acceptance order. A
request to a line can leave on a different port from an earlier request to
that line only after a migration of the line, and the page hazard rule keeps
the migration's AXI transfers behind the earlier request. The order in which
the two tier ports take such requests is free, and each read is sent to an
address holding the newest write to its line that was accepted before it.
Requests to different lines may leave in any order. Responses follow the order
of their redirects, not of acceptance, and are matched by tag.


5 Conflicts
===========

The outcome wherever requests meet on one address or resource is given in the
following table.

=======================================================  =================================================================================
Case                                                     Outcome
=======================================================  =================================================================================
host request to a line whose promotion block is moving    parked, then sent near at the block commit. A parked write sets the slot's dirty bit
host request to a line of a later block of a promotion    sent far at once. The block's reads wait until the request has left far_req
host request to a dirty line of a page being evicted      parked, then sent far after the line's far write has completed
host request to a clean line of a page being evicted      parked until the eviction has released its clean lines, about 20 cycles
                                                          after it opened, then sent far
request to a line that already has a parked request       parked behind it, sent after it on the same port
host lookup and scheduler operation on one set and way    each sees the changes of all earlier operations. A scheduler operation kept out
                                                          of its macro for 16 cycles withholds one host accept slot
promotion trigger and a host request on the same page     sent far until the first block's in-flight mask is set (lme_slice specification,
                                                          section 5.3, step 2), parked after it
install over a way with present lines                     an eviction context opens. If no context is free, that way is not chosen
wait buffer full                                          host_req_ready low while parked plus in-pipeline requests number 16.
                                                          Accepted requests never stall
released request behind steady host traffic              after 16 cycles host accepts are withheld until it has left
migration held by steady host traffic to its page         once its page hazard check has been busy for 16 cycles, host accepts are
                                                          withheld until the check passes (lme_slice specification, section 5.2)
near tier used up                                         a miss chooses the oldest way with present lines while fewer than four
                                                          unreserved free blocks remain, and its eviction returns blocks
slice field different from SLICE                          response with error and tier 1, no redirect, no directory change
request to an errored eviction line                       response with error and tier 1, no redirect
output queue or host_rsp held back                        host_req_ready low until each queue has room for the pipeline plus one
                                                          (lme_slice specification, section 4.5)
=======================================================  =================================================================================

5.1 Error responses
-------------------

An AXI error response of a promotion aborts it. Requests parked on its moving
block are sent far, and the page keeps its earlier blocks. An AXI error of an
eviction marks the line errored. Requests to that line get an error response
until software clears ERR_STATUS, after which the line is moved again and later
requests are sent far once it is released. AXI error responses are logged
as section 3.2 gives.


6 AXI transfers
===============

Each context uses its number as the AXI ID on both ports and moves at most
four lines at a time, each with one read burst and one write burst. An ID is
not used by a new context until every transfer of the previous one has
returned, aborted promotions included. A promotion reads the far port and
writes the near port, and an eviction reads the near port and writes the far
port. All bursts are two beats of 32 bytes with INCR and all strobes set, and
W beats follow the order of their write addresses. Each port has at most five
write addresses ahead of their data, where an address counts from its AW
transfer until the first W beat of its burst is taken. The subordinate must
be able to accept five write addresses before it takes a W beat. rready on
the far port may be held low. rready on the near port and bready on both
ports are high except during main reset and the one cycle at the end of a BIST
run in which the scheduler and the AXI managers are reset, because their
slices have one entry and their consumers are always ready.

An R or B beat is taken by the context that its ID names only when that
context has a read or write outstanding on the port, counted from the AR or AW
handshake. Any other beat, and an R beat with rlast on the wrong beat, is
taken from the bus and logged as a bus fault (section 3.2). A stray beat is dropped, and a misframed burst completes
by its beat count with its data used. A stray beat that arrives while no
migration is open, the lookup is idle and neither the init sweep nor a BIST
run is active is dropped without a log entry, because the scheduler clock is
stopped then. An aborted promotion keeps its ID until every response owed to
it has returned, so its late beats are not bus faults. They are dropped, and
an error among them is logged as usual.

The tier controllers must complete a request accepted on near_req or far_req
before any later AXI request to the same line on the same tier. A read must
return data that includes all writes accepted before it, and a write must be
visible to all later AXI reads. The slice relies on this rule to keep
migration reads behind older host writes.


7 Resets
========

Each reset is asserted asynchronously and released synchronously in its
domain, with its clock running. rst_n must stay low for at least four clk
cycles and ahb_hresetn for at least four ahb_hclk cycles. No port accepts a
transfer while the logic behind it is in reset. The outcome of each reset alone
is given in the following table.

==============================  ================================================================  ================================================================
Item                            rst_n alone                                                       ahb_hresetn alone
==============================  ================================================================  ================================================================
cleared                         registers, directory (swept), allocator, contexts, CAM, wait      lme_ahb_if only
                                buffer, output queues, AXI managers, BIST result and status
kept                            the AHB interface state                                           configuration, counters, error log, a running BIST and all
                                                                                                  host and AXI traffic
ports during reset              all valid and ready outputs low from the first clk edge. AHB      ahb_hreadyout high and ahb_hresp low from the first ahb_hclk
                                transfers end in ERROR                                            edge, no transfer is taken
after reset                     host_req_ready low until the init sweep is over and CTRL.enable   a transfer in the first cycle is taken and waits until the
                                is set again. Registers read their reset values                   crossing is free
partner resets                  must be asserted with the host-side owner, both tier              none
                                controllers and both AXI subordinates
==============================  ================================================================  ================================================================

At power-up, when the interface state is arbitrary, and in a reset asserted
within three ahb_hclk cycles of the previous release, ahb_hreadyout can be low
after the first ahb_hclk edge of the reset and is high from the second.

A main reset cuts AXI bursts short and is only valid together with the
resets of all agents on the request and AXI ports. A register transfer in
progress when either reset is asserted may take effect or not, and the order is
free. A main reset loses the directory, so lines whose newest copy is in the
near tier are lost.


8 Memory BIST
=============

8.1 Start
---------

A write of 1 to BIST_CTRL[0] starts a run only when all of the following hold,
and is otherwise answered with ERROR and starts nothing.

* CTRL.enable is 0.
* STATUS.idle is 1.
* Neither BIST nor the init sweep is busy.

During the run BIST_STATUS reads busy, done is 0 and host_req_ready stays low
even if CTRL.enable is set. STATUS[1] also reads 1 while the clearing sweep at
the end of the run is active. At the end BIST_RESULT, BIST_CYCLES and done are
valid, bist_done and bist_fail follow them, and the directory has been swept
to zero. The allocator, contexts, CAM and wait buffer are empty, and the near
tier is treated as empty. The configuration registers, the counters and the
error log are kept. A run takes 2,820 cycles of clk from the start to done,
which is the value BIST_CYCLES then reads (bench test=mbist, run 20).

8.2 Procedure
-------------

Software runs BIST with the accesses in the following table.

====  ===================================  ===============================================================
Step  Access                               Result
====  ===================================  ===============================================================
1     read STATUS until bit 1 is 0         the init sweep after a main reset has finished
2     write CTRL = 0, then read STATUS     the host port is closed and the slice is idle
      until bit 0 is 1
3     write BIST_CTRL = 1                  OKAY when the run has started. ERROR when the start was
                                           refused, and the previous result stands
4     read BIST_STATUS until bit 0 is 1,   busy reads 1 until then, 2,820 clk cycles after the start
      or wait for bist_done
5     read BIST_RESULT and BIST_CYCLES     0 is a pass. A set bit names the failing macro (section 3.3)
6     write SLICE, NEAR_BASE_HI,           the host port opens on an empty directory and near tier
      NEAR_BASE_LO, THRESHOLD, then
      CTRL = 1
====  ===================================  ===============================================================

8.3 Resets during a run
-----------------------

The outcome of each reset alone during a run is given in the following table.

===========  =======================================================  =======================================================
Reset        During the run                                           Afterwards
===========  =======================================================  =======================================================
rst_n        the run stops at the first clk edge of the reset.        the init sweep runs (STATUS 0x3, then 0x1) and
             done, fail, BIST_RESULT, BIST_CYCLES and the compare     BIST_STATUS, BIST_RESULT and BIST_CYCLES read 0. A new
             bits are cleared, bist_done and bist_fail fall, and      start is needed
             AHB transfers end in ERROR
ahb_hresetn  the run goes on unchanged on clk, and bist_done and      BIST_STATUS reads busy until the run ends, then done
             bist_fail follow it as usual                             with the result of the whole run
===========  =======================================================  =======================================================

A start write in progress when either reset is asserted may take effect or
not (section 7). After a fabric reset BIST_STATUS tells whether a run is busy,
and after a main reset no run is active. The bench covers a fabric reset during
a run (test=resets). A main reset during a run has no bench case, and its row
follows from the RTL.
