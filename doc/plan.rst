======================
Longbill-L1D datasheet
======================

Longbill-L1D is the 64 KB sectored L1 data cache of one GPU compute unit, on
ASAP7 at 1.06 GHz (943 ps) at SS, 0.63 V and 100 C. Four load-store ports
reach four line-interleaved banks through a crossbar at the top level. Each
bank is a hardened partition, l1d_bank, with its own tag and data SRAMs. A
footprint prefetcher at the top learns which 32-byte sectors of a 512-byte
region are used after a trigger load, and fetches that footprint from L2 on
the next trigger miss by the same load.

The cache is write-through with no write allocate. A STORE invalidates its
sector and is acknowledged. The store data reaches L2 on the load-store
unit's own path, so the L2 links carry fetches and fills only. The ports and
what is seen at them are given in the Longbill-L1D interface specification.

1 Organization
==============

1.1 Capacity and address map
----------------------------

The cache holds 4 banks x 32 sets x 4 ways of 128-byte lines, each of four
32-byte sectors, which is 64 KB. Lines are interleaved over the banks by
A[8:7], so the four lines of a 512-byte region lie in the four banks at the
same set. A region's footprint of 16 sectors is four 4-bit sector masks, one
for each bank. The address fields are given in section 1 of the interface
specification.

1.2 Memories
------------

All 36 SRAMs are ASAP7 fake macros, each used behind a wrapper. They have a
typical-corner Liberty view only, so every path through them is timed with a
10% derate. The table lists them.

================== ============== ===== ============== ================================
Macro              Size (um)      Count Wrapper        Use
================== ============== ===== ============== ================================
fakeram_256x128    16.72 x 84.00  16    l1d_sram_data  data, 1RW, 4 a bank
fakeregfile_32x46  6.08 x 16.80   16    l1d_sram_tag   tags, 1R1W, one a way, 4 a bank
fakeram7_256x32    8.36 x 42.00   4     l1d_sram_hist  history table, one a way, top
================== ============== ===== ============== ================================

Data SRAMs are used in pairs. SRAMs 0 and 1 hold ways 0 and 1, and SRAMs 2
and 3 hold ways 2 and 3. The even SRAM of a pair holds bits 127:0 of each
sector and the odd one bits 255:128. The row address is {way[0], set,
sector}, so one access to a pair reads or writes a whole sector. A hit reads
one pair and a fill writes one pair.

The tag word has the fields below.

======= ====== ======================================================
Bits    Field  Meaning
======= ====== ======================================================
33:0    tag    A[47:14] of the line
41:34   hset   history set that predicted the line
43:42   hway   history way that predicted the line
44      hvalid prediction record valid
45      --     reserved, written 0
======= ====== ======================================================

A history entry is 32 bits, as below.

======= ========== ====================================================
Bits    Field      Meaning
======= ========== ====================================================
3:0     confidence saturating count, 0 to 15
19:4    footprint  bit i for region offset i
30:20   tag        PC[20:10] of the trigger load
31      valid      entry valid
======= ========== ====================================================

The history set of a trigger is PC[9:2] XOR {offset, offset}, where offset is
the trigger's region offset.

1.3 Line state
--------------

Each sector of each line has four state bits in flip-flops: a two-bit state,
a touched bit and a prefetched bit. A bank has 32 sets x 4 ways x 4 sectors x
4 bits = 2,048 such flip-flops, so reset empties the cache in one cycle. The
states are listed below.

===== ======== ==============================================================
Code  State    Meaning
===== ======== ==============================================================
0     I        not present
1     V        valid data in the data SRAM
2     P        pending, a fetch is outstanding
3     D        pending, and the fill is not to be kept
===== ======== ==============================================================

A line is present in a way when any of its sectors is not I. A present line
is protected, and is never chosen as a victim, while any of its sectors is P
or D or any miss entry in state WAIT, READY, ISSUED or PREFETCH names its
way. An absent way is protected while an entry woken by its fill will read
its data SRAM without a compare. Touched is set by a LOAD or REPLAY that hits,
and by a woken REPLAY that finds its sector V. Prefetched is set for each
sector that a PREFETCH fetches. Both are cleared when a new line is allocated
in the way and by invalidate-all.

1.4 Units
---------

The RTL has the units below, one module per file. The active-region table size
is the parameter ART_ENTRIES of l1d_top (8 to 32). It is set to 8, which
brings the top nearest its estimate of 19,000 cells (section 12).

================= ========= =====================================================
Unit              Level     Function
================= ========= =====================================================
l1d_top           top       instances, reset distribution, scan ports
l1d_reset_sync    top       two-flop reset synchronizer with test bypass
l1d_reset_reg     top       a region's or partition's reset register
l1d_ingress       top       port registers, two-entry buffer a port, ready from flops
l1d_xbar_alloc    top       grant of each bank to one requester a cycle
l1d_return_mux    top       bank and register responses to the four return ports
l1d_art           top       active-region table, access delay line, record handling
l1d_hist          top       history table pipeline, lookup and training
l1d_prefetch      top       prefetch slots, one a bank
l1d_l2_req        top       fetch queues and merge onto the L2 request link
l1d_fill          top       fill buffer of four beats, credits, shared fill bus
l1d_config        top       registers, counters, CONFIG and ERROR responses
l1d_bank          partition tag and data pipeline, line state, miss entries
l1d_sram_data     both      wrapper of fakeram_256x128
l1d_sram_tag      partition wrapper of fakeregfile_32x46
l1d_sram_hist     top       wrapper of fakeram7_256x32
l1d_clock_gate    both      wrapper of the ICG cell
================= ========= =====================================================

2 Pipeline
==========

2.1 Load hit
------------

A load hit takes 7 cycles from the accepting edge (edge 0) to the return
valid (after edge 7), against a limit of 8. The stages are listed with the
edge that ends each.

===== ==== ================ ===========================================================
Stage Edge Place            Work
===== ==== ================ ===========================================================
P0    0    top, north       request registered in the port buffer, bank decoded
X1    1    top, centre      bank grant with credit check, request registered for the bank
B1    2    bank             tag SRAM samples the set from the pins, B0 register takes the rest
B2    3    bank             tag words and their compare with the request registered
B3    4    bank             forwarding, line state, hit way, data SRAM samples its address
B4    5    bank             data registered at the SRAM pins
B5    6    bank, north      partition output register
R0    7    top, north band  return mux by byte lane, return register drives the port
===== ==== ================ ===========================================================

SRAM outputs are registered in the cycle that they are read. Every partition
port is registered next to its pin, except the set index, which drives the
tag SRAM read address straight from the pins. It is launched by the top's X1
register, so the hit takes 7 cycles and one is held in reserve.

2.2 Forwarding in the bank
--------------------------

The tag SRAM is read two edges before the compare completes. Its outputs
are registered at once in B2, together with their compare against the
request's tag, so B3 starts from registered match bits. A tag word that
either of the two older operations wrote to the same set is therefore
forwarded into the compare, the younger one winning. This also covers the
1R1W SRAM's read of a word in the cycle that it is written, which returns the
old word. Line state and miss entries are read in B3 after the previous
operation's update, so they need no forwarding. A FILL writes the data SRAM at
the edge that ends its B3, so a LOAD one cycle behind reads the new data.

2.3 Operations in B3
--------------------

Each kind of request does the following in B3, where "the line" is the way
whose tag matches and whose line is present.

LOAD and REPLAY
   Sector V: hit, touched is set, DATA is returned and the request credit
   (or the replay's miss entry) is released. Sector P or D: the load waits on
   the sector in a miss entry, which notes whether it may take that fill's
   data. A sector stays P only while no STORE or invalidate-all has reached
   the bank since its fetch was made, so that fetch follows every STORE
   acknowledged before a LOAD that finds it P. A LOAD that finds D may not
   take the fill's data, because it can be younger than the STORE_ACK of the
   STORE that marked the sector. A REPLAY that waits again waits on a fetch
   made after the load's first lookup, and may. Sector I: it becomes P, a fetch of that sector
   is queued and the load waits on it. No line: a victim is chosen. If there is
   one, an eviction record is sent when the old line has a touched or
   prefetched sector, the new tag word is written, the sector becomes P, the
   others I, and the load waits on a fetch. With no victim the load waits in
   its entry, blocked on the set. A LOAD takes a free miss entry and a REPLAY
   keeps its own. A REPLAY woken by a fill whose data it may take reads the
   data SRAM at the way, set and sector it waited on, without a compare, and
   returns DATA whatever the sector's state is now: the data of its fill, or
   of a later fill of the same sector. Touched is set on the line of its tag
   if that sector is V, which may be another way where the line came back
   after the one it waited on fell absent.
STORE
   Sector V becomes I and P becomes D. STORE_ACK is returned in every case.
PREFETCH
   The sectors of its mask that are I become P and prefetched, and are fetched
   with the prefetch flag in one fetch. With no line, a victim is taken as for
   a load and the tag word is written with the prediction record. A present
   line whose tag word holds no valid prediction record gets the prefetch's
   record written into it. The prefetch
   waits in a miss entry until all its sectors are filled. It is dropped, and
   its credit returned, when no sector is left to fetch or no victim exists.
FILL
   Sector P: the data is written and the sector becomes V. Sector D: the data
   is written for the waiting loads and the sector becomes I. In both cases the loads that wait on
   the sector become ready to replay, the sector leaves the mask of a waiting
   prefetch, and loads blocked on the set become ready. A fill for a sector
   that is neither P nor D is dropped.

The victim is the lowest unprotected way with no present line. Otherwise it
is the first unprotected way at or after the bank's rotating victim pointer, which is 0
after reset and moves past a way only when it gives that way.

While a set holds a load that was blocked and has not yet taken a way, a
victim in that set goes only to such a load. Any other LOAD or REPLAY that
needs a victim there becomes BLOCKED behind it, and a PREFETCH there is
dropped. Without this rule new lines could take every way that a replay frees
before the blocked load's replay reaches B3, and that load could wait for
ever.

2.4 Miss entries and replay
---------------------------

A bank has 16 miss entries, one for each request credit. An entry holds the
port, id, tag, set and sector of its load, or the line and remaining sector
mask of its prefetch, the way that it waits on, whether it may take its
fill's data, its state and its age. The
states are listed below.

========= =====================================================================
State     Meaning
========= =====================================================================
WAIT      a load waits for the fill of its sector
BLOCKED   a load found all four ways of its set protected
READY     a load can replay, offered on replay_valid
ISSUED    its REPLAY request is in the pipeline
PREFETCH  a prefetch waits for the fills of its sectors
========= =====================================================================

READY entries are offered oldest first, and the offer may change to an older
entry that becomes ready before it is granted. A BLOCKED entry becomes READY
when a fill for its set is handled, when any entry of its set retires, or
when a load of its set is refused a free way that blocked loads hold, because
each can remove the protection of a way or show one free. Because a woken
load takes the data that its fill wrote, a STORE to the sector between the
fill and the replay does not send it round again, and a waiting load is
answered after at most two fills of its sector. A replay that
misses again re-runs the miss path in its own entry, keeps its age, and reuses
the way that holds its tag where that line is present.

Each entry that needs a fetch holds a fetch-pending bit, so at most 16
fetches wait in a bank. They are sent oldest first while the bank holds a
fetch credit.

2.5 Invalidate-all
------------------

The bank applies ``inv_all`` to the line state in one edge, after the update
of the operation then completing B3. Every V sector becomes I, every P sector
becomes D, and touched and prefetched are cleared. A fill then in B1 or B2
finds its sector D and is not kept. One completing B3 at that edge is
overwritten to I. The loads waiting on either that may take the fill's data
still return it.

3 Crossbar and allocation
=========================

3.1 Grants
----------

Each cycle l1d_xbar_alloc gives each bank at most one requester, in the
priority order fill, replay, prefetch, then the port heads in round robin. A
port is granted at most once a cycle, and a granted replay for port p blocks
port p's head in that cycle. The banks' replay offers are registered at the
top before they are arbitrated, so that every term of the grant comes from a
flip-flop of the top. Without that register an offer from a far bank had to
reach the X1 and P0 registers of every port in one cycle (setup -265.6 ps at
global route, top-route-5). A replay is granted one cycle after the bank
offers it at the earliest, and a bank replays at most once every four
cycles (16 woken entries take 64 cycles). Two replays for one port in one cycle are served in
round-robin order of the banks. A CONFIG request, and any request answered
with ERROR, takes its port's grant for the cycle with no bank. l1d_config
answers it with the same 7-cycle latency. Every response therefore lands in a
return slot that nothing else uses, and the return mux needs no queue.

The top knows each slot's source from its own grants. A LOAD, STORE or
REPLAY that the X1 register launches to a bank is answered on the bank's
pins five cycles later, so the grant's port is carried through a five-stage
pipeline of the return mux, and the return registers take their select and
their clock-gate enable from it. Only ``ret_valid`` is decoded from the
banks' return outputs, which arrive late from the far banks (setup -167.4 ps
from a bank to a return clock-gate enable at global route, top-gr-6). A
LOAD that misses and a REPLAY that its bank drops leave their slot empty:
the registers load whatever the bank drives and ``ret_valid`` stays low.

3.2 Credits
-----------

The allocator holds 16 request credits for each bank. It takes one for each
LOAD or PREFETCH that it grants, and a bank returns it as given in section 4.3
of the interface specification. A LOAD is granted only with a credit free,
and a PREFETCH only while 8 or more are free, so prefetches cannot starve
demand loads. A replay owns its miss entry and takes none. The loop is about 6
cycles, so a bank keeps one load a cycle with up to 10 misses outstanding.

3.3 Fills
---------

Fill beats are registered at the pins and queued in a four-beat buffer. The
oldest beat is sent to its bank as a FILL request, which no other request can
delay. Its data follows on one 256-bit fill bus that the four banks share, in
the next cycle. The beat's buffer entry is then freed and its credit returned
on ``l2_fill_credit``.

4 Footprint prefetch
====================

4.1 Active regions
------------------

The active-region table (ART) has ART_ENTRIES fully associative entries. Each
holds a region, the trigger's region offset, the history set and tag of its
trigger, and the footprint gathered so far.

Every LOAD and STORE granted to a bank is recorded in a delay line beside the
bank pipeline, with its region offset and PC. The record meets the bank's
``ret_miss`` in the cycle where the bank's response would be, and the ART
handles all four banks' records there in one cycle. Each record sets its
sector in a matching entry. A LOAD record with ``ret_miss`` and no matching
entry is a trigger. Under bank contention the trigger is the first LOAD of the
region to reach its bank's response time, which need not be the first one the
ports sent, and its region offset indexes the history table. Of the triggers in one cycle, the lowest bank's is taken.
Its entry is allocated with the sectors of every record of that cycle in its
region, so simultaneous triggers and accesses of one region merge. The other
triggers of that cycle are not recorded. Because the records are handled at
the bank's response time, a trigger is allocated before any later access of
its region is applied, and no access close behind a trigger is lost.

The lowest free entry is taken first. With none free, the entry at the
replacement pointer is replaced, its footprint is written to the history
table as if its region had been evicted, and the pointer moves to the next
entry. It is 0 after reset, and invalidate-all leaves it.

4.2 Prediction
--------------

A trigger looks up its history set. On a tag hit with confidence at or above
the threshold in CTRL, and with prefetch enabled, the footprint less the
trigger's own sector becomes one PREFETCH request for each bank whose mask is
not empty. Each carries the prediction record {valid, way, set}. l1d_prefetch
holds one request for each bank, and a new one is dropped while that slot is
full.

4.3 Training
------------

Eviction records queue at the top in one two-record FIFO for each bank. A
record that finds its FIFO full is dropped and counted in DROPPED. Records
are handled in round-robin order of the banks, each when the history pipeline
can take its operations, and wait in their FIFO until then. A record whose region
has an ART entry ends that generation: the gathered footprint is written to
the trigger's history entry and the ART entry is freed. A record with a valid
prediction record adjusts that entry's confidence, up by one when a
prefetched sector was touched, and otherwise down by one when any sector was
prefetched.

A footprint write to a set whose valid way has the trigger's tag replaces the
footprint and keeps the confidence. Otherwise the lowest invalid way, or else
the way with the lowest confidence, the lowest way on a tie, gets the new
entry with confidence 2.

4.4 History pipeline
--------------------

The history table reads a set in all four ways, modifies one way and writes it
back. Operations are taken in the priority order lookup, replacement
training, then eviction records. One replacement training waits in a holding
register, and a second one that finds it full is dropped. The single port
starts at most one read-modify-write every two cycles, and lookups use the
free read edges. Under a burst of triggers with a full ART, replacement
trainings beyond the holding register are lost without being counted, so some
footprints are not learned. A footprint that is written is always the one
gathered for its trigger. An operation reads its set at edge n, registers the four words at edge
n+1, and a training operation writes at edge n+2. Because the SRAMs are
single-port, a write has the port at its edge and a read waits. An operation
whose words are registered at the edge where an older operation writes the
same set takes the written word in place of the SRAM's, so a lookup or
training read that follows always sees the written value. This update and
forward is the top's hardest single-cycle path, and is placed next to the
history SRAMs.

5 Reset and configuration
=========================

l1d_config drives ``inv_all`` from a register loaded at the X1 edge that
grants the CONFIG, so the banks see it in the same cycle as the requests
granted with it.

rst_n is asynchronous and active low. l1d_reset_sync makes a synchronous reset,
and a reset register (l1d_reset_reg) beside each partition and beside each
region of the top logic (the four ingress ports, the allocator, the
prefetcher, the L2 request queue, the fill unit, the configuration registers
and the return registers) drives that block's reset, so that no reset path
crosses the die in one cycle. All fourteen take the synchronizer's output at
the same edge, so the top and the banks enter and leave reset together. The
registers are the kit's flop instantiated by name, since synthesis merges
inferred flops of equal input into one. In test_mode the synchronizer is
bypassed and rst_n reaches only the reset registers. The request ports raise ready only
after every partition has left reset. The history table is cleared by a
256-cycle sweep after reset. The registers and their reset values are given in
section 2.6 of the interface specification.

The L2 keeps running while the cache alone is reset, so fill credits are set
up again through ``l2_fill_reset``, as given in section 2.5 of the interface
specification. The L2 then also discards the fetches made before the reset, so
that an old fill cannot answer a new fetch of the same sector.

6 Clock gating and test
=======================

Every flip-flop is a scan flip-flop with a synchronous reset, since ASAP7 has
no scan flip-flop with an asynchronous reset. Wide registers that load on an
enable (the data registers at the SRAM outputs, the partition output register,
the fill bus, the return registers, buffer entries and ART entries) are clocked
through ICG cells behind l1d_clock_gate. The test enable of each gate is
scan_en or test_mode.

7 Floorplan
===========

7.1 Partition
-------------

A partition is about 163 x 109 um (1.5:1) at a starting utilization of 53%,
counting cells, taps and macros over the core. The four data SRAMs sit along
the south edge in two mirrored pairs, their pins facing a channel of about
30 um between the two SRAMs of a pair, where the sector's 256 output
registers are placed. The tag SRAMs stand in the centre column. The
line-state flip-flops and the B0 to B2 logic fill the north band and the
centre. All partition pins are on the north edge, facing the top, on M5, in
the order test, response, clock (at the centre), request, fill bus, control,
eviction and fetch from west to east. Free sites are kept beside the SRAM pin
edges, where hold buffers crowd: a 3 um strip beside each pin edge is held
free during global placement by a soft blockage.

7.2 Top level
-------------

The four partitions stand in a row along the die's south edge, u_bank0 at the
west, after a 6 um strip of rows for the clock's first repeaters, with
channels of about 8 um, within the 12 um limit. The top region above
them is about 100 um tall, set by the horizontal wiring of the crossbar:
about 1,200 wires cross the die's centre line. The die is therefore about
700 x 225 um.

The return registers and the request ingress sit in a band along the north
edge. The request pins of the four ports (about 350) are grouped at the
centre of the north edge, over the allocator, so that X1 has no long wire.
Return data pins are ordered by byte lane (byte k of all four ports
together), with the return mux under its lane. This halves the horizontal
return wiring against grouping by port. The allocator and the ART sit at the
centre, the history SRAMs and their pipeline just west of centre, and the
fill buffer and L2 request merge at the east. L2 pins are on the east edge
above u_bank3 and test pins on the west edge.

The four history SRAMs stand in one row along the bottom of the top region,
west of centre, pins east, each with a 12 um channel in front of its pins.
They close M1 to M4, so a 2 x 2 block 88 um tall at the centre (up to the
first attempt of top-route-3) left the crossbar's horizontal wiring on M2 and
M4 only 15 um above it and 4 um below, and global routing sent short nets
round it to the north edge. In one row they stand 42 um tall.

Partitions route on M1 to M6 and the top on M1 to M7. The top crosses a
partition only vertically on M7, so all horizontal top wiring stays in the top
region.

8 Clock
=======

The clock enters at the southwest corner. A strip of rows 6 um wide west of
u_bank0 takes its first repeaters north to the band just above the
partitions, where two trunks start. Their repeaters are SLVT buffers
(BUFx16f) about every 100 um, about 37 ps each at SS, on nets with a
double-spacing rule at the minimum width. The kit allows no double width on
M4 to M7: its rule deck fails any width that is an even multiple of the
minimum, and its technology LEF lists only the minimum and five times it. The
hop from the last trunk buffer to a partition's clock pin keeps the minimum
rule. The tree's nets above its leaves, the trunks among them, route on M5
to M7 at the top (M4 to M6 in a partition); the leaves take the signal
layers.

The partition trunk is a binary tree along the band. Each node stands at the
mean position of the clock pins below it, so both halves of a node have the
same wire and the same repeaters, and each partition's clock pin (north edge,
centre) has a buffer of its own. The second trunk carries the clock along
the band and up to the spine of the top's own tree.

The top's register tree is the project's own (flow/scripts/top_clock_tree.tcl),
and every register, clock gate and SRAM clock pin of the top has the same
stages below the spine: a tap, a node buffer and a leaf driver.

- Leaves: the free registers in clusters of at most 20 and 25 um across,
  each behind a BUFx8 at its centre; the registers of each clock gate in
  clusters of the same size, each behind its own copy of the gate (ICGx4, on
  the same enable and test enable) at its centre; each SRAM clock pin behind
  a buffer of its own. Clusters are made by halving a set at the median of
  its wider extent until each part fits.
- Nodes: the leaf drivers in groups of at most 8 and 60 um across, each
  behind a BUFx12f; the node buffers in groups of at most 8 behind a tap
  (BUFx16f), level by level until no more than 16 taps are left.
- Spine: a binary trunk like the partition trunk, along the mean height of
  the top's registers, with the taps as its pins.
- Balance: delay cells (BUFx2) go in ahead of the early taps, then ahead of
  the early node buffers, to the latest subtree's mean arrival at SS, with a
  second pass that adds or takes out one cell where a subtree still misses it
  by more than half a cell.

The tree builder's tree, used up to top-route-2, hung the gated registers
behind subtrees of their ICGx1 gates and balanced them against the free
registers with delay buffers at the root: a register had 15 to 21 stages,
and arrivals spread over 162 ps at placement and 457 ps once routed.

The two trunks are balanced by delay. A partition's registers are clocked at
its pin arrival plus its own insertion (177 ps at SS in the routed
partition). Delay cells go in at the root of whichever side is earlier, one
at a time, until the next cell would overshoot.

The insertion budget at SS with 5% derate is shared as below, against the
limit of 590 ps.

=================================== ========
Part                                Budget
=================================== ========
driving cell of the clock port      25 ps
trunk, about 925 um to the far sinks 280 ps
tree inside a partition or top leaf 180 ps
reserve                             105 ps
total                               590 ps
=================================== ========

Skew is held to 80 ps within a partition and 100 ps across levels.

9 Power
=======

Each partition has a grid on M1 to M6 with its supply pins on M6. Its M5
straps stand every 2.7 um and its M6 straps every 5.4 um. Each tag register
file gets M5 straps of its own every 0.54 um, with vias down to its M4 supply
bars and up to M6, because the core straps cross a 6 um macro only once and
its read current then met the partition's drop share at the macro's edge. The top's
M7 straps stand every 2.7 um, cross the partitions and connect to those pins
by V6 where they cross them. The 3% static drop
limit is shared as 1% in a partition and 2% at the top, since their drops
add. SRAM power is taken as 6, 1.5 and 2.5 mW for each data, tag and history
SRAM. The top's drop analysis loads each l1d_bank instance with its full power
from the workload run, SRAMs and logic; sign-off draws it at one node at the
partition's centre (top-route-2), which makes the top's figure pessimistic.

10 Budgets
==========

10.1 Port budgets of the top
----------------------------

The port budgets are input and output delays in the SDC, counted from the
mean clock arrival at the registers.

======== =============== =========== ============ ========================
Ports    Modes           Input delay Output delay Inside the block
======== =============== =========== ============ ========================
lsu_*    func, capture   380 ps      430 ps       563 ps in, 513 ps out
l2_*     func, capture   500 ps      500 ps       443 ps in and out
all      shift           3.0 ns      3.0 ns       7.0 ns
======== =============== =========== ============ ========================

10.2 Partition port budgets
---------------------------

A path between the top and an l1d_bank partition crosses one partition pin
in one cycle. Its 915 ps (the 943 ps period less 28 ps of setup uncertainty)
are split at the pin. The outside part is the port delay in the partition's
SDC, counted from the mean clock arrival at the partition's registers, and
the inside part is what is left to the partition. The top's tree delivers the
clock to each partition pin early by the partition's own insertion of 180 ps,
so that registers of both levels are clocked together to within a skew
allowance.

The floorplan fixes the distances. The die is about 700 x 225 um with the
four partitions (about 163 x 109 um each) in a row along its south edge,
12 um apart, bank 0 to the west. Every partition pin is on the partition's
north edge, about 111 um above the die's south edge, in the order that the
partition's pin placement gives: test and response pins west of the central
clock pin, then request, fill bus, control, eviction and fetch pins to the
east. At the top, the X1 registers, the CONFIG registers, the fill bus
register, the allocator and the prefetcher's record queues sit at the centre
of the top's logic band (350, 167 um). The L2 request queues sit at the east
edge and the return registers along the north band (y about 215 um), each
byte lane above its port's data pins. The worst distance of a group is taken
over the four partitions, as Manhattan length.

The figures below are at SS with the late derate of 5%. A repeated wire on
the flow's estimated wire RC, with RVT BUFx12f repeaters every 100 um, costs
0.8 ps/um (LVT repeaters on M6 give 0.45 ps/um). An SDFHx1 has a
clock-to-output delay of 90 ps and a setup time of 40 ps. Each crossing
carries a skew allowance of 40 ps between the levels. Top logic on a
partition output (the return mux by byte lane, a credit or record queue
input) is taken as 60 ps.

The inside needs are as follows. A registered input takes a port buffer, up
to 25 um of wire and a setup time, 100 ps in all. A registered output takes a
clock-to-output delay, a short wire and a port buffer, 140 ps. The tag-address
exception (``req_set`` and ``req_valid``, which drive the read address and
enable of the four tag SRAMs directly) takes a port buffer, about 100 um of
wire down the centre column, a fan-out to four macros and the register file's
setup time of 50 ps with its 10% derate, 200 ps in all. ``rst_n`` is a
synchronous reset that fans out to every register of the partition, while its
outside part is short because the top's reset register for each partition
sits beside its pin.

The surplus of each group (915 ps less both needs) is shared evenly, and the
delay is rounded to 10 ps in favour of the partition for inputs and of the
top for outputs. ``rst_n`` is the exception. Its outside part is one register
beside the pin, so the outside keeps its need and the skew allowance (200 ps)
and the inside gets the rest, because the reset fan-out measured 615 ps in
the first routed partition against the estimate of 345 ps. The table gives
each group's budget.

=========================== ===== ======== ======= ====== ======= ======== ======
Ports                       Dir   Far end  Length  Need   Need    Delay    Inside
                                  at top   (um)    out    in      (ps)     (ps)
=========================== ===== ======== ======= ====== ======= ======== ======
``req_set``, ``req_valid``  in    centre   333     396    200     550      365
other ``req_*``,            in    centre   333     396    100     600      315
``inv_all``
``fill_data``               in    centre   378     432    100     620      295
``fetch_credit``            in    east     576     591    100     700      215
``rst_n``                   in    beside   30      154    615     200      715
``ret_*``                   out   north    700     700    140     740      175
``credit``, ``replay_*``,   out   centre   391     453    140     610      305
``evict_*``
``fetch_*``                 out   east     576     601    140     690      225
``scan_in``, ``scan_out``   both  west     --      --     --      600      315
=========================== ===== ======== ======= ====== ======= ======== ======

Every minimum delay is 0. Inputs are driven by BUFx4_ASAP7_75t_R and outputs
carry 4 fF, the input of the repeater that the top places at the pin.
``scan_en`` and ``test_mode`` are held by case analysis in every mode and
carry no delay. The scan ports have the request budget outside shift mode. In
shift mode every port has 3.0 ns outside at the 10 ns shift clock, as at the
top. At the top, setup to and from the scan ports is checked in shift mode
only: the RTL reads no ``scan_in`` and drives ``scan_out`` low, and in the
layout their paths run through scan inputs that ``scan_en`` deselects, so in
functional and capture mode they keep the request budgets and their hold
checks, and their setup is a false path. A chain end in the east partition
lies 700 um from the west-edge pins, which the load-store budget could not
meet. A zero outside delay instead fails the sign-off command's SDC check,
which wants every budget above zero (top-route-5).

The top keeps its side of each pin as the partition's models assume it. The
models are written at a 0 ps input edge, with the partition's own wire to an
output pin counted as pin capacitance only, and with the check margins of
each input derated as the partition's paths are (flow/scripts/view_checks.tcl;
write_timing_model alone computes them underated). The top therefore drives
each input on a path within 60 ps of its setup check through a buffer at the
pin once its edge there is over 40 ps, and loads each such output with one
buffer at the pin, the repeater that the 4 fF above stands for. The top's ECO
stage places those buffers (top-route-13); flat timing across both levels
(``make check-flat``) checks the result.

The tightest split is ``ret_*``, whose long lanes leave the partition 175 ps
from its output registers. The top meets its 740 ps with RVT repeaters, and
LVT repeaters on M6 give it 270 ps of margin. The tag-address exception
leaves the top 550 ps, 50 ps less than the other request pins, against an
outside need of 396 ps, and gives the partition 365 ps to reach the tag
SRAMs.

10.3 Timing limits
------------------

Setup uncertainty is 28 ps and hold uncertainty 5 ps. Cells and nets carry a
5% derate, early and late, and the typical-only SRAM views 10%. The maximum
transition is 150 ps. SLVT cells are at most 28% of the cells at each level,
and hold buffers take under 10% of the cell area in a partition and 8% at the
top.

10.4 ECO room
-------------

The B0 revision is a timing ECO on the routed A0 database with hold
uncertainty 10 ps and maximum transition 100 ps, adding or resizing at most 5%
of a level's instances and moving at most 1%. A partition has about 22,000
instances, so about 1,100 changes are allowed. A0 leaves room for it by the
free sites beside the SRAM pin edges and by the ordinary margins of its own
repair. The B0 violations are counted on the first routed A0 database of each
level, and A0's margins are raised before A0 closes if they exceed 5%.
On the closed A0 databases the counts were 0.89% (partition) and 1.28%
(top), and B0 was made within them: the partition's ECO changed 1.03% of
its instances (bank-b0-1), and the top's, in four rounds, 1.64% (top-b0-6),
and both sign off; the top needed repeaters for the 100 ps
transition limit, which A0's 150 ps limit had not asked for.

11 Known limitations
====================

The prefetcher trades accuracy for size in two places, and neither affects
the data returned.

- An eviction record that waits in its FIFO while a new generation of its
  region starts ends that new generation, so the footprint written holds only
  the accesses of the new generation so far.
- A prediction record names a history set and way but not the history tag. If
  the way is given to another PC before the record returns, the confidence of
  the new entry is adjusted instead.

12 RTL freeze
=============

The RTL is frozen at commit ff9d317, the last commit that changes rtl/. The
first routed runs of both levels (bank-route-2 and top-route-1 in the runs
table) met their problems in constraints, clock tree and layout, and none
called for an RTL change. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit, and
CI runs coverage (at least 90% of lines and of branches) with the bench and
the mutants at both levels.
