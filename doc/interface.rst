=====================================
Longbill-L1D interface specification
=====================================

Longbill-L1D is the 64 KB sectored L1 data cache of one GPU compute unit. It
serves four load-store ports, fetches from L2 over a request link and takes
fills over a credit-based fill link. This document gives every port of the two
levels, l1d_top and the l1d_bank partition, and what can be seen at them. It is
complete enough to verify the cache from. Sizes, the pipeline and the
implementation are in the Longbill-L1D plan.

1 Conventions
=============

All ports are synchronous to the rising edge of ``clk``. A cycle is numbered
by the edge that starts it, so cycle n lies between edge n and edge n+1. A
signal is "pulsed" when it is high for exactly one cycle per event. Reserved
bits are driven 0 and ignored on input. Addresses are byte addresses of 48 bits
(``A[47:0]``); ports carry only the bits that they need.

The address fields below are fixed.

============== ============ =========================================
Field          Bits         Use
============== ============ =========================================
sector         A[6:5]       sector within a 128-byte line
bank           A[8:7]       bank, 0 to 3
set            A[13:9]      set within a bank, 0 to 31
tag            A[47:14]     34 bits
line           A[47:7]      41 bits, line address
region         A[47:9]      39 bits, 512-byte region of 16 sectors
region offset  A[8:5]       sector within its region, 0 to 15
============== ============ =========================================

2 Top-level ports
=================

2.1 Port list
-------------

The table lists every port of l1d_top. {p} stands for 0 to 3.

========================= ===== ===== ==========================================
Port                      Dir   Width Description
========================= ===== ===== ==========================================
clk                       in    1     core clock, 943 ps
rst_n                     in    1     asynchronous reset, active low
lsu_req{p}_valid          in    1     request valid
lsu_req{p}_ready          out   1     request ready, registered
lsu_req{p}_op             in    2     0 LOAD, 1 STORE, 2 CONFIG, 3 reserved
lsu_req{p}_addr           in    43    sector address A[47:5]
lsu_req{p}_pc             in    32    PC of the load, or CONFIG write data
lsu_req{p}_id             in    8     returned with the response
lsu_ret{p}_valid          out   1     response valid, no back-pressure
lsu_ret{p}_status         out   2     0 DATA, 1 STORE_ACK, 2 CONFIG, 3 ERROR
lsu_ret{p}_id             out   8     id of the request answered
lsu_ret{p}_data           out   256   sector data, or register value
l2_req_valid              out   1     fetch valid, registered
l2_req_ready              in    1     fetch ready
l2_req_addr               out   41    line address A[47:7]
l2_req_sectors            out   4     sectors wanted, bit s for sector s
l2_req_prefetch           out   1     fetch made for a prefetch
l2_fill_valid             in    1     fill beat valid
l2_fill_addr              in    43    sector address A[47:5] of the beat
l2_fill_data              in    256   sector data
l2_fill_credit            out   1     pulse returns one fill-buffer credit
l2_fill_reset             out   1     L2 must zero its credits, registered
scan_en                   in    1     scan shift enable
test_mode                 in    1     test mode, bypasses the reset synchronizer
scan_in                   in    20    scan chain inputs
scan_out                  out   20    scan chain outputs
========================= ===== ===== ==========================================

Byte k of a sector (address ``{A[47:5], k}``) is carried on ``data[8k+7:8k]``
of the request, return and fill ports.

2.2 Request ports
-----------------

A request is transferred at an edge where ``lsu_req{p}_valid`` and
``lsu_req{p}_ready`` are both high. The sender holds every field stable from
the cycle in which it raises valid until the transfer. Ready is a registered
output and may fall in any cycle. Each port buffers up to two requests, and
ready is high whenever the buffer can take one more.

Requests of one port are issued to the banks in order. Their responses come
back in order for hits, but a miss is answered later by its replay, so the
responses of one port can be reordered. The id tells them apart, and the
cache does not check that ids are unique.

The operations are listed below.

=========== ============= =======================================================
op          Response      Effect
=========== ============= =======================================================
0 LOAD      DATA          returns the 32-byte sector, fetching it on a miss
1 STORE     STORE_ACK     invalidates the sector in the cache; no data is carried
2 CONFIG    CONFIG        port 0 only: register access (section 2.6)
2 CONFIG    ERROR         ports 1 to 3
3 reserved  ERROR         none
=========== ============= =======================================================

A response with status STORE_ACK or ERROR carries zero data. A CONFIG response
carries the register value in ``data[31:0]`` and zero above. The response
fields are defined only while ``lsu_ret{p}_valid`` is high, and may change in
any other cycle.

2.3 Latency and throughput
--------------------------

The table gives the latency from the accepting edge (edge 0) to the edge that
raises ``lsu_ret{p}_valid``, where the port's buffer was empty and no other
request of any port, replay or prefetch competed for the bank.

================================ ==================
Request                          Response at edge
================================ ==================
LOAD that hits                   7
STORE                            7
CONFIG, and any ERROR            7
LOAD that misses                 14 after the edge that takes its fill beat
================================ ==================

Four ports that hit in four different banks in every cycle are each accepted
and answered once a cycle, which is 128 bytes a cycle.

2.4 L2 request link
-------------------

A fetch is transferred at an edge where ``l2_req_valid`` and ``l2_req_ready``
are both high, and the cache holds its fields until then. A fetch names one
line and the sectors wanted from it, at least one. The L2 answers each fetch
with one fill beat for every sector in the mask, in any order and interleaved
with beats of other fetches. The L2 reads its memory for a sector when it
builds that beat. The cache never has two fetches outstanding for one sector.

2.5 Fill link and credits
-------------------------

The L2 may send a beat (``l2_fill_valid`` high for one cycle) only while it
holds a credit, and each beat uses one. Each pulse of ``l2_fill_credit`` gives
one back. The cache has a fill buffer of four beats, so the L2 never holds more
than four credits.

``l2_fill_reset`` rises at the edge where the cache enters reset (section
2.8) and falls at the fourth edge after ``rst_n`` rises, the second with
``test_mode`` high. The cache sends its four credit pulses in the
first four cycles in which it is low, the first in the cycle where it falls.
While it is high the L2 sets its credit count to zero, sends no beat, and
discards every fetch that it accepted from this cache and has not answered in
full. The L2 must act on it in the cycle in which it first sees it high, and
the cache holds it high for at least three cycles, because ``rst_n`` stays low
for at least three. ``l2_req_valid`` is low while ``l2_fill_reset`` is high, so the L2
discards only fetches made before the reset. The cache ignores
``l2_fill_valid`` while ``l2_fill_reset`` is high. So after a reset of the
cache alone, no beat answers a fetch made before the reset.

A beat for a sector that is not pending in the cache is dropped. Every beat's
credit is returned whether it is written or dropped.

2.6 Configuration registers
---------------------------

A CONFIG request on port 0 reads or writes one register. ``addr[3:0]`` selects
the register and ``addr[4]`` is 1 for a write, whose data is ``pc``. The other
address bits are ignored. The
response carries the register's value after the access. A write to a
read-only register changes nothing. Any other register number is answered
with ERROR.

The registers are listed below.

===== ============= ====== ==========================================================
Index Name          Access Contents
===== ============= ====== ==========================================================
0     CTRL          rw     [0] prefetch enable (reset 1), [7:4] confidence threshold
                           (reset 2), other bits read 0
1     INVALIDATE    w      a write with data[0] = 1 starts invalidate-all; reads 0
2     HITS          r      loads answered with DATA, replays included, modulo 2^32
3     MISSES        r      loads that missed on their first pass, modulo 2^32
4     PREFETCHES    r      prefetch requests issued to the banks, modulo 2^32
5     DROPPED       r      eviction records dropped at a full queue, modulo 2^32
6     IDENT         r      0x4C314430
===== ============= ====== ==========================================================

A counter read includes every event of the requests answered at least 8
cycles before the CONFIG request was accepted, and may include later ones.

Invalidate-all removes every line from the cache. Sectors that are pending are
marked so that their fills are not kept in the cache. A load whose own lookup
found such a sector pending before the invalidate returns the fill's data,
and a later one waits for the fill and then looks the sector up again.
It also ends every active region without training and drops every history
lookup that has not yet issued its prefetches, so no trigger accepted in the
7 cycles before the CONFIG request prefetches anything. A trigger accepted in
the same cycle as the CONFIG request, or later, is predicted as usual.
Whether a trigger accepted 8 or more cycles before it prefetches is free. The
CONFIG response does not wait for invalidate-all to finish.

2.7 Store ordering
------------------

The store data travels to L2 on the load-store unit's own path. The load-store
unit sends a STORE request only after the L2 has acknowledged the store's
write data, so every fetch that the L2 accepts after the STORE request reads
the new data. Under this rule a LOAD accepted after the STORE_ACK of a store
to the same sector returns the stored data or newer data. A LOAD accepted
before that STORE_ACK may return the data from before or after the store.

2.8 Reset
---------

``rst_n`` may change at any time. It is sampled by a two-flop synchronizer
whose output is registered once more beside each bank and each region of the
top. The cache enters reset at the edge where these region reset registers
take ``rst_n`` low, the third edge after ``rst_n`` falls, and starts to leave
it at the third edge after ``rst_n`` rises. With ``test_mode`` high the
synchronizer is bypassed and both are the next edge. Ready, ``l2_req_valid``
and ``l2_fill_reset`` are gated with the region reset registers, so they take
their reset states at the edge where the cache enters reset, and no request, fetch or fill beat is
transferred at the edge that clears the logic behind them.
``lsu_ret{p}_valid`` and ``l2_fill_credit`` are cleared at the next edge. The
table gives the edge after the fall of ``rst_n`` from which each output is in
its reset state.

====================== =========== =============== ================
Output                 Reset state ``test_mode`` 0 ``test_mode`` 1
====================== =========== =============== ================
``lsu_req{p}_ready``   low         3               1
``l2_fill_reset``      high        3               1
``l2_req_valid``       low         3               1
``lsu_ret{p}_valid``   low         4               2
``l2_fill_credit``     low         4               2
====================== =========== =============== ================

``rst_n`` must stay low for at least three cycles. A request accepted before
the reset is answered in the cycle in which the cache enters reset or not at
all, and ``l2_req_valid`` may fall without a transfer. A credit pulse in that
cycle counts for nothing, since the L2 holds its count at zero while
``l2_fill_reset`` is high.
``l2_fill_valid`` is ignored while ``l2_fill_reset`` is high. Reset empties the cache, every queue and every
miss entry, and sets the configuration registers to their reset values. The
request ports raise ready at most four cycles after ``rst_n`` rises, and a
request accepted in the first cycle of ready is served normally. The history
table is cleared by a 256-cycle sweep after reset, during which no prediction
is made and no training is applied. Demand traffic is not held up by it.

2.9 Test ports
--------------

In functional mode ``scan_en`` and ``test_mode`` are 0. Chains 0 to 3 run
through the top's own flip-flops and chains 4 to 19 through the partitions,
four chains each, with bank b on bits 4b+4 to 4b+7. ASAP7 scan flip-flops have
an inverting output, so a chain inverts the data that it shifts when it holds
an odd number of flip-flops. The chains are stitched after placement: in a
partition each takes a strip of its flip-flops from west to east; at the top,
whose scan pins lie on the west edge, each takes a strip from south to north
and runs out east and back. The lengths are in each level's stitching report
(reports/5_1_scan_chains.txt of its build): 1,233 or 1,234 flip-flops in a
partition chain and 2,015 or 2,016 in a top chain in the first routed runs.

3 Ordering where requests meet
==============================

Where two requests or events meet on one address or resource, the outcome is
given below. Where the order is free, any of the stated outcomes is correct.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - One sector from two ports in one cycle
     - Each bank takes one request a cycle. The ports are served in round-robin
       order and each gets its own response with current data.
   * - Back-to-back LOADs to one absent line
     - The second sees the first's allocation and joins its fetch or fetches its
       own sector of the same line. The line is never held in two ways.
   * - STORE and LOAD of one sector in consecutive cycles
     - The LOAD sees the invalidation and fetches.
   * - STORE to a pending sector
     - The pending fill is not kept in the cache. A LOAD whose own lookup
       found the sector pending and not yet marked returns that fill's data,
       or a later fill's. A LOAD that reaches the bank after the STORE waits
       for the fill and then looks the sector up again, so it returns data no
       older than the STORE's.
   * - LOAD one cycle behind the fill of its sector
     - The LOAD hits on the filled data. A LOAD accepted after the edge that
       takes its sector's fill beat, with no older beat in the fill buffer,
       hits on it. For one accepted at that edge or earlier the order is free.
   * - Fill against replay of a waiting LOAD
     - The fill wakes the LOAD, whose replay returns the data of that fill,
       or of a later fill of the same sector, also where a STORE or
       invalidate-all has removed the sector since. A LOAD whose first lookup found the fill marked to be dropped
       looks the sector up again instead. Unless it has to wait for a free way (row
       "Five or more lines of one set missing together", which also holds
       with four lines when a woken LOAD keeps its absent way), a waiting
       LOAD is answered after at most two fills of its sector.
   * - Invalidate-all against fills in flight
     - No fill pending at that moment is kept in the cache. The loads whose
       own lookup found the sector pending and not yet marked return its
       data, and later loads look the sector up again.
       A LOAD accepted after the CONFIG's response returns data that the L2
       read after the invalidate. For requests accepted earlier the order is
       free.
   * - Five or more lines of one set missing together
     - A line with a pending sector or a waiting load is never replaced. A miss
       that finds all four ways protected waits and is replayed each time a
       line of its set loses its protection, and a freed way goes to it before
       any newer miss. It is answered once loads that fetch further sectors of
       the set's present lines stop.
   * - Prefetch against a demand LOAD of the same sector
     - Whichever reaches the bank first fetches. A LOAD that comes second
       waits for that fill. A prefetch that comes second skips the sector.
   * - Prefetch to a set whose four ways are protected
     - The prefetch is dropped.
   * - CONFIG write of CTRL against triggers in flight
     - A trigger LOAD accepted after the CONFIG's response uses the new value.
       For earlier ones the order is free.
   * - Reset of the cache alone against L2 traffic
     - The L2 discards fetches made before the reset (section 2.5). No beat
       from before the reset is written.
   * - Eviction record against a full record queue
     - The record is dropped and counted in DROPPED.
   * - Trigger against a full active-region table
     - The lowest free entry is taken first. With none free, the entry at the
       replacement pointer is replaced, its footprint is written to the
       history table as if its region had been evicted, and the pointer moves
       to the next entry. It is 0 after reset, and invalidate-all leaves it.
   * - Eviction record against accesses and triggers of its region
     - The order is free.
   * - Eviction record against a later trigger of the same history entry
     - With the record queues and the history pipeline otherwise idle and
       neither bank contended, a trigger accepted two or more cycles after the
       LOAD whose record trains the entry is predicted from the trained entry.
       For one accepted earlier the order is free.

4 Partition ports
=================

4.1 Port list
-------------

The l1d_bank partition is hardened once and placed four times. It does not
know its bank number, so line addresses at its ports carry tag and set only.
Every port is registered next to its pin inside the partition, except
``req_set``, which drives the tag SRAM read address directly. The table lists
every port.

==================== ===== ===== ===========================================================
Port                 Dir   Width Description
==================== ===== ===== ===========================================================
clk                  in    1     core clock
rst_n                in    1     synchronous reset from the top, active low
scan_en              in    1     scan shift enable
test_mode            in    1     test mode
scan_in              in    4     scan chain inputs
scan_out             out   4     scan chain outputs
req_valid            in    1     request valid
req_kind             in    3     0 LOAD, 1 STORE, 2 PREFETCH, 3 REPLAY, 4 FILL
req_port             in    2     return port (LOAD, STORE)
req_id               in    8     request id (LOAD, STORE)
req_tag              in    34    A[47:14]
req_set              in    5     A[13:9], straight to the tag SRAM
req_sector           in    2     A[6:5] (LOAD, STORE, FILL)
req_sectors          in    4     sector mask (PREFETCH)
req_pred             in    11    prediction record (PREFETCH): {valid, way[1:0], set[7:0]}
req_entry            in    4     miss entry (REPLAY)
fill_data            in    256   fill data, in the cycle after its FILL request
inv_all              in    1     invalidate-all pulse
fetch_credit         in    1     pulse returns one fetch credit
ret_valid            out   1     response valid
ret_status           out   2     0 DATA, 1 STORE_ACK
ret_port             out   2     return port
ret_id               out   8     request id
ret_data             out   256   sector data for DATA, 0 for STORE_ACK
ret_miss             out   1     a LOAD missed on its first pass
credit               out   1     pulse returns one request credit
fetch_valid          out   1     fetch pulse
fetch_tag            out   34    line tag
fetch_set            out   5     line set
fetch_sectors        out   4     sectors wanted
fetch_prefetch       out   1     fetch made for a prefetch
replay_valid         out   1     a miss entry is ready to replay
replay_port          out   2     its return port
replay_entry         out   4     its miss entry
replay_set           out   5     its set
evict_valid          out   1     eviction record pulse
evict_tag            out   34    tag of the replaced line
evict_set            out   5     its set
evict_touched        out   4     sectors read by demand loads
evict_prefetched     out   4     sectors fetched by a prefetch
evict_pred           out   11    prediction record of the line: {valid, way[1:0], set[7:0]}
==================== ===== ===== ===========================================================

4.2 Timing at the pins
----------------------

The table gives, for a request on the pins in cycle c, the cycle in which each
related signal is on the pins. The top launches requests from its X1 register
at edge c.

============================================ =========
Signal                                       Cycle
============================================ =========
fill_data of a FILL                          c+1
credit for a LOAD that hits or a dropped
PREFETCH, or for a miss entry that retires   c+3
ret_valid, ret_miss and the response fields  c+5
evict_valid of a line that it replaced       c+3
fetch_valid of its fetch                     c+3 or later
============================================ =========

The bank holds no request in its pipeline, so the response cycle c+5 is
exact. The top's return mux and its active-region table take only
``ret_valid`` and ``ret_port`` from the bank and rely on it.

``inv_all`` on the pins in cycle c is applied to the line state at edge c+2,
after the update of the operation then completing its compare. Requests on
the pins in cycle c or later find the cache empty. The request of cycle c-1
reads the old state, and its update is then overwritten.

4.3 Requests
------------

The top sends at most one request a cycle to a bank. The bank never refuses
one, because the top holds a request credit for each LOAD and PREFETCH. A
bank has 16 credits, the number of its miss entries. A credit is taken by the
top for each LOAD and PREFETCH request and returned by a ``credit`` pulse when
the request hits, when a PREFETCH is dropped, or when the miss entry that it
took retires. STORE, REPLAY and FILL requests take no credit.

A LOAD or REPLAY that hits is answered with DATA. A STORE is always answered
with STORE_ACK. A LOAD that misses takes a miss entry and is answered later by
its replay, and ``ret_miss`` is high in the cycle where its response would
have been. A REPLAY woken by the fill of its sector is answered with DATA read
from the way, set and sector that it waited on, whatever the line state is
now, and its entry retires with a ``credit`` pulse. The exception is a LOAD
whose first lookup found the sector marked to be dropped (D) and that has not
waited again since: its REPLAY looks the sector up like a new LOAD. PREFETCH and FILL requests are never answered.

4.4 Replays
-----------

A miss entry whose load can make progress raises ``replay_valid`` with its
port, entry and set. The offer stays up until the top sends a REPLAY for an
offered entry, and may change to an older entry meanwhile. The top registers
the offer at every edge and arbitrates its copy, so a REPLAY launched at an
edge names the offer that was on the pins two cycles before that edge. The
top ignores its copy of a bank's offer in the three cycles after the edge at
which it launched that bank's REPLAY, because the bank's replay outputs
change at the second edge after the launching edge and the copy one edge
later. A REPLAY whose ``req_entry`` differs from ``replay_entry`` one cycle
after it is on the pins, or that arrives while ``replay_valid`` is low, gives
no response, ``ret_miss`` or credit and changes no entry. Ready entries are
offered oldest first. A bank therefore replays at most once every four
cycles.

4.5 Fetches
-----------

The bank holds two fetch credits after reset. It pulses ``fetch_valid`` only
while it holds one, and each pulse uses one. The top queues up to two fetches
for each bank and pulses ``fetch_credit`` when one of them leaves for the L2.

4.6 Eviction records
--------------------

A record is pulsed when a line with any touched or prefetched sector is
replaced by a new line. It carries the old line's tag, set, touched and
prefetched masks and prediction record.

4.7 Reset
---------

With ``rst_n`` low at an edge, the bank clears its line state, miss entries
and fetch credits (to two), and drives every valid and pulse output low. The
top sends no request while a bank is in reset, and a request on the pins in
the first cycle after reset is served normally.
