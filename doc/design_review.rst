============================
Longbill-L1D design review
============================

The plan was reviewed against the requirements by reviewers who had no part in
it and worked concrete cases through it. Each fault below was shown with a
failing case, and the specification was corrected. A later review of the plan
found six more cases (S1 to S6), and a review of the specification that
followed found nine more (V1 to V9). The table gives each fault, its severity,
the fix, and the test or run that covers it. Bench runs are named by their
plusargs (test=NAME), and the protocol models are the message model and the
pipeline model run by ``make model``.

1 Faults and fixes
==================

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Loads to sectors of one absent line in consecutive cycles read tags and
       line state before the older load's allocation lands, so the line can
       end up in two ways. A load one cycle after a store returns old data,
       and a load one cycle behind its fill becomes a waiter after the wake-up.
     - Line state is read from flip-flops in B3, and tag words written by the
       two older operations in the same set are forwarded into the compare.
     - test=r1; pipeline model
   * - R2
     - high
     - A store to a pending sector marks its fill to be dropped, the fill wakes
       nobody and the waiting load never returns. Invalidate-all with fills
       outstanding strands waiters or installs old data.
     - A fill that is written or dropped clears pending and wakes its waiters.
       Invalidate-all turns every pending sector into D.
     - test=stores, test=invalidate; message model
   * - R3
     - high
     - Five lines of one set miss while all four ways hold pending sectors, and
       the fifth is never woken.
     - A protected line is never a victim. A miss with no victim waits
       blocked and is woken when its set loses a protection (S2).
     - test=r3; message model
   * - R4
     - high
     - The L2 keeps its credit count through a reset of the cache alone and
       ends with more credits than fill-buffer entries.
     - Output l2_fill_reset, high until the cache's first credit; the L2 zeroes
       its count while it is high.
     - test=reset; message model
   * - R5
     - medium
     - Credits held from grant to hit cut a bank below one load a cycle with
       few misses outstanding.
     - 16 miss entries a bank; prefetches only with 8 or more credits free;
       replays take none.
     - test=l2slow
   * - R6
     - medium
     - The stage table gave 8 cycles, leaving no reserve against the limit.
     - The set index drives the tag SRAM address from the partition pins; the
       hit takes 7 cycles.
     - test=workload (FIGURE hit_latency_cycles, 7); run top-place-1 (X1 to
       req_set +417 ps) and the partition's inside budget of 365 ps
   * - R7
     - medium
     - A CONFIG or ERROR response lands in a return slot of another load of the
       same port.
     - CONFIG and ERROR take their port's grant with no bank and answer with the
       same 7-cycle latency.
     - test=config
   * - R8
     - high
     - RVT trunk repeaters give about 625 ps of insertion to the far sinks.
     - Large clock inverters or SLVT repeaters on the trunk; budget 25, 280,
       180 and 105 ps.
     - ``make check-insertion`` on top-route-4: fails, 539.6 to 716.6 ps
       flat at SS and 177.0 ps of skew across levels (63.4 ps inside a
       partition; top-route-1: 637.8 to 1,202.9 ps, 565.1 ps); the finding
       stays open
   * - R9
     - medium
     - Request pins at the east end give a 950 to 1,010 ps X1 path.
     - Request pins grouped at the centre of the north edge; bank decode and
       credit check in P0.
     - run top-place-1 (worst P0 to X1 path +165 ps)
   * - R10
     - medium
     - The B0 rules may need about 560 hold buffers and several hundred
       resizes, near the 5% change limit.
     - Free sites at the SRAM pin edges; B0 violations counted on the first
       routed A0 database.
     - ``make check-b0``: 256 of 28,871 instances (0.89%) on bank-route-3
       and bank-route-4 (280 of 27,703 on bank-route-2); the top fails on
       top-route-4, 3,742 of 45,585 instances (8.21%; top-route-1: 12.57%),
       from hold misses and 12,073 pins over 100 ps at SS; the finding
       stays open at the top
   * - S1
     - high
     - A STORE invalidates its sector while its data is still on the way to
       L2. A later load misses, its fetch overtakes the data, and the old
       value is cached with nothing to invalidate it again.
     - The load-store unit sends STORE only after the L2 has acknowledged the
       write data (interface specification, section 2.7). The bench models
       the data path with a variable delay.
     - test=stores; message model
   * - S2
     - high
     - Four waiting loads protect all ways of a set after their fills; a fifth
       load, blocked, is woken only by a fill to the set, and none comes.
     - A blocked miss is woken when a fill for its set is handled or any entry
       of its set retires. A replay reuses the way holding its tag.
     - test=r3; message model
   * - S3
     - high
     - After a reset of the cache alone, a fill for a fetch made before the
       reset finds the pending sector of a new miss and installs stale data.
     - While l2_fill_reset is high the L2 also discards every fetch that it
       accepted earlier (interface specification, section 2.5).
     - test=reset; message model
   * - S4
     - high
     - The top's drop analysis counted only the history SRAMs, leaving out
       the four partitions' 120 mW of SRAM power and their logic.
     - Each l1d_bank instance is loaded with its full power from the workload
       at its M6 supply pins in the top's drop analysis (plan, section 9).
     - the top's IR-drop check (not run yet)
   * - S5
     - medium
     - ART entries are replaced long before the evictions of their regions, so
       a streaming kernel never trains the history table.
     - A replaced ART entry writes its footprint to the history table like an
       eviction.
     - test=prefetch
   * - S6
     - medium
     - Accesses close behind a trigger update the ART before the trigger has
       allocated its entry, so the learned footprint holds only the trigger.
     - The ART handles access records at the bank's response time, aligned
       with the miss report, and merges simultaneous triggers of one region.
     - test=prefetch
   * - V1
     - high
     - A blocked load is woken when a way frees, but new loads of its set that
       reach B3 before its replay take the freed way every time.
     - While a set holds a blocked load, a victim there goes only to such a
       load; other misses there block behind it and prefetches are dropped.
     - test=r3
   * - V2
     - high
     - Protection by "a waiting miss entry" read as the WAIT state alone lets a
       new line evict a filled line whose woken load has not replayed yet.
     - A way is protected by entries in WAIT, READY, ISSUED and PREFETCH.
     - test=r3; test=r1
   * - V3
     - high
     - l2_fill_reset had no falling edge, so a fetch sent after reset could be
       discarded by the L2 and its load never answered.
     - l2_fill_reset falls where the top leaves reset, credits follow in the
       next four cycles, and no fetch is sent while it is high.
     - test=reset
   * - V4
     - medium
     - One eviction record a cycle can need two read-modify-writes, and a
       trigger with a full ART a lookup and a training write, more than the
       single-port history table serves.
     - Operations in the order lookup, replacement training, records; records
       wait in their FIFO; one held replacement training.
     - test=prefetch
   * - V5
     - low
     - The miss latency was given as fill arrival plus 7, which no design with
       the stated stages can meet.
     - The interface gives about 12 cycles after the fill beat, and the bench
       bounds miss latency only.
     - none needed
   * - V6
     - low
     - A prefetch into a present line recorded no prediction, so useless
       prefetches never lowered their confidence.
     - The prefetch writes its record into a tag word that holds none.
     - test=prefetch
   * - V7
     - low
     - A queued eviction record can end a newer generation of its region.
     - Accepted as a limitation of the prefetcher (plan, section 11).
     - none
   * - V8
     - low
     - A prediction record without the history tag can adjust an entry that
       another PC has taken.
     - Accepted as a limitation of the prefetcher (plan, section 11).
     - none
   * - V9
     - low
     - The bank's fetch queue had no stated depth, so a full queue could lose
       a fetch.
     - A fetch-pending bit in each of the 16 miss entries, sent oldest first.
     - test=l2slow
