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
     - ``make check-insertion`` on top-route-14: fails, 482.2 to 607.8 ps
       flat at SS and 125.5 ps of skew across levels (63.4 ps inside a
       partition). The partitions are clocked 28 to 32 ps after the top's
       registers after routing, where the tree stage had balanced them on
       estimated wires (top-route-4: 539.6 to 716.6 ps, 177.0 ps;
       top-route-1: 637.8 to 1,202.9 ps, 565.1 ps); the finding stays open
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
       and 8.83% on top-route-5, from hold misses and pins over 100 ps at
       SS; the finding stays open at the top. The partition's B0 ECO
       (bank-b0-1) touched 296 instances (1.03%) and moved 33 (0.11%), and
       B0 signs off there. On the closed A0 top (top-route-12b) the count is
       651 of 50,829 (1.28%); the top's B0 ECO took two rounds to 684
       instances (1.35%, 88 moved; top-b0-4) and two more rounds added
       119 cells and resized or swapped 32, 1.64% in all and 0.17% moved
       (top-b0-6), and B0 signs off at the top too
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

2 Findings after the freeze
===========================

The findings below come from the path reports and the stage reports of the
runs named, from the mutant runs of the sign-off command, and from reviews of
each change that followed them by a reviewer who had no part in the change.
Each RTL change was followed by the bench, coverage and mutants at the top.

.. list-table:: Findings after the freeze
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Finding
     - Fix
     - Test or run
   * - F1
     - high
     - The flow's stages after placement read the kit's and the SRAMs'
       Liberty but not the partitions' timing models, so every partition was
       a black box to the tree, routing and ECO stages: no path into or out of
       a partition was timed or repaired, and the flow read setup -262.3 ps
       and hold -26.6 ps where sign-off read -526.8 ps and -80.8 ps
       (top-route-4).
     - Each back-end session reads the partitions' SS and FF models.
     - top-route-5: the tree stage repairs the partition paths (-400.3 ps
       before repair, -107.9 ps after)
   * - F2
     - high
     - The top's logic took its reset combinationally from the synchronizer,
       and in capture mode from the rst_n pin through the test bypass, so
       one cycle's reset path spanned the die (-555.0 ps to
       u_fill.beat_valid_reg/D in capture, top-route-4).
     - A reset register (l1d_reset_reg, a kit flop so that synthesis keeps
       each one) beside each bank and each of ten regions of the top; the
       cache enters reset one edge later (interface, section 2.8).
     - test=reset, reset-sim; top-route-5
   * - F3
     - medium
     - The top's scan ports carried the load-store budgets in func and
       capture, which the limits do not ask for; u_bank3's chain end missed
       them by 361.1 ps at the west-edge pins (top-route-4).
     - Scan ports are timed in shift mode only; in func and capture they get
       no outside delay and keep their hold checks.
     - top-route-5 placement: setup -8.3 ps (top-route-4: -194.7 ps on
       scan_out[19])
   * - F4
     - high
     - A bank's replay offer reached every X1 and P0 register of the top in
       the cycle in which it was offered, through the whole grant logic:
       setup -265.6 ps from u_bank3/replay_valid to req_entry[3]_reg at
       global route (top-route-5).
     - The offers are registered at the top before arbitration, and the
       granted offer is masked for three cycles instead of two (interface,
       section 4.4). Review: no functional fault; a missing mask only wastes
       bank cycles, which the bench could not see.
     - test=conflicts (replays among hits, added; fails with any of the
       three masks removed); top-gr-6: -167.4 ps at global route
   * - F5
     - high
     - The return registers took their select and clock-gate enable from
       the banks' return outputs, decoded in the same cycle and fanned out to
       several hundred gate copies: -167.4 ps from a bank to a return gate
       enable at global route (top-gr-6).
     - The select and the enable come from the top's own grants, delayed
       five cycles; ret_valid stays decoded from the banks (plan, section
       3.1). Review: no functional fault; the bank holds no request, so its
       answer is exactly five cycles after X1, and a REPLAY that the top
       launches always names the entry on offer. The response fields now
       change while ret_valid is low, which the interface allows
       (section 2.2).
     - every bench test fails with a delay of four or six, or with REPLAY
       left out of the slots or PREFETCH or FILL added; top-gr-7
   * - F6
     - medium
     - The partition trunk's binary tree runs back along the band above the
       partitions, where M6 is 60 to 90% used, and global routing took its
       nets up to 58 um north and back: the partitions' clock pins arrived
       80 ps later than the tree stage had balanced them, the top's
       registers 13 ps later (top-route-5). Raising the band by 22 um left
       the detours (top-gr-6 trial, not adopted). The worst was the centre
       buffer's net, which drives both halves back along the row that the
       forward run and the root wire already fill: 394 um of guides for a
       176 um span, 116 ps instead of 47 ps.
     - Global routing weighs each layer's resistance (-resistance_aware, top
       route settings), which keeps the trunk on M6 and M7 without the
       detour. Without the trunk's spacing rule every trunk net got worse.
     - top-route-6 at global route: partition clock pins 348.1 to 350.0 ps
       (457 to 464 ps in top-gr-7), partition registers 534.4 to 536.3 ps
       against the top's mean of 532.0 ps
   * - F7
     - low
     - Surviving mutants: a bank's touched bit stuck, invalidate-all not
       clearing or cancelling history lookups, and the prefetcher's reset
       register stuck. The specification did not say that invalidate-all
       drops lookups in flight.
     - Bench tests for each; the interface states the rule (section 2.6).
     - mutants 30 of 30, control 19 of 20 (run s_mut2)
   * - F8
     - low
     - Mutant 109 (u_bank0.u_lines.rst_n stuck at 1 into the PREFETCH branch
       that loads wait_way) survives.
     - Equivalent at the ports: the write can happen only at the first reset
       edge and is cleared at the second, rst_n is low for at least three
       cycles, entry 0 is FREE after reset, and the first LOAD or PREFETCH
       that takes entry 0 rewrites wait_way[0] before any set can fill.
     - no longer a survivor from commit d25ad52 (run fn_top2)
   * - F9
     - low
     - With F5, the mutant of rtl/l1d_bank.sv with ``b4_respond || b4_miss``
       stuck at 1, so that a bank's ret_status register loads in every
       cycle, survives (98 in run s_ret_cov, 100 in fn_top2); before F5 the
       command proved it equivalent.
     - Equivalent at the top's ports: the return registers take a bank's
       status only in a slot that the top reserved for that bank, where the
       bank's B4 stage holds the reserved request; a dropped REPLAY or a
       cycle with no request leaves lsu_ret_valid low, and the interface
       gives the status no meaning then. The partition's own bench sees the
       register directly.
     - none at the top
   * - F11
     - low
     - The mutant of rtl/l1d_bank_miss.sv with ``set_prefetch`` stuck at 1
       in the condition that loads ``wait_sectors`` of entry 8, so the mask
       also loads when the entry is claimed by a hit or a dropped PREFETCH,
       or replayed to a hit or to BLOCKED, survives (100 in run bmut-final,
       106 in fn_bank2).
     - Equivalent at the partition's ports: those outcomes leave the entry
       FREE or BLOCKED, and the mask is read only in state PREFETCH or while
       the entry's fetch-pending bit is set. Both are reached only through a
       WAIT or PREFETCH outcome, which loads the mask in the RTL as well.
       A claimed or replayed entry is FREE or ISSUED and never has the bit
       set, because an entry with a queued fetch stays in WAIT or PREFETCH
       until a fill of a sector that it fetches, and the L2 sends that fill
       only after the fetch has left the bank (interface, section 2.4). The
       command's proof gives the FILL request free inputs, so it cannot use
       this rule.
     - none possible
   * - F12
     - high
     - Flat timing of both levels missed setup by 32.3 ps (top-route-12b)
       where sign-off, timing the top with the partition's model, passed
       at +10.0 ps. The model was optimistic three ways: write_timing_model
       computes each input's check margins with the derates set aside (12
       to 35 ps of setup and 13 to 21 ps of hold over the 337 inputs of
       bank-b0-1), it times the inputs at a 0 ps edge (the first hold
       buffer inside u_bank0 took 71.6 ps behind the top's 75 ps edge,
       about 36 ps at 0 ps), and its output arcs leave out the partition's
       own wire to the pin under the top's load (132.7 ps flat against 59
       ps on the model, from u_bank3/ret_data[43]).
     - The views carry derated check margins (flow/scripts/view_checks.tcl);
       the top's ECO stage buffers each partition pin that flat timing would
       read worse than the model (a sharp edge into an input, one small load
       on an output; plan, section 10.2), and repairs setup on the buffers'
       extracted wires in two more passes. The B0 edit does the same in its
       rounds 3 to 5.
     - runs/top-pin-1.rst (the three causes, traced); ``make check-flat``
       on top-route-13 and top-route-14: -2.7 and -4.4 ps on one top input
       port path, from its budget's reference (R8), and met inside the
       partitions; the B0 check was not run on a B0 of these
   * - F13
     - high
     - A request held valid across the fall of ``rst_n`` is transferred at
       the edge that clears its port buffer (test_mode low: rst_n falls in
       cycle 14, the region reset register at edge 17, the transfer at edge
       18; test_mode high: edges 13 and 14) and is never answered. A fill
       beat sent in the third cycle is taken at the edge that clears the fill
       unit, and its credit is not returned.
     - Each port's registered ready is gated with its region reset register,
       and ``l2_fill_reset`` is the fill unit's flag OR the inverted reset
       register, so both are in their reset state from the edge at which the
       cache enters reset (interface, section 2.8).
     - test=reset,reset_entry (four cases, both test_mode settings; it
       failed before the mend with 20 faults)
   * - F14
     - high
     - A LOAD waiting on a pending sector is not answered while another port
       stores to that sector at a steady rate: each STORE marks the fill D,
       the fill writes nothing and wakes the load, and its REPLAY finds I and
       fetches again (a STORE every 64 cycles at 100 cycles of L2 latency,
       every 16 at 2 cycles, or an invalidate-all every 16 cycles).
     - A fill writes the data SRAM for P and D alike. A waiting entry notes
       whether it may take its fill's data, and a woken entry that may reads
       the way, set and sector that it waited on without a compare (plan,
       sections 2.3 and 2.4). A way that such an entry will read is
       protected while its line is absent. A review of the change found the
       protection first given to every waiting entry, which blocked a
       four-line set, and three statements of the outcome that did not hold;
       all were mended before layout.
     - test=stores,store_starve (three cases; each failed before the mend);
       message model
   * - F15
     - medium
     - No check measured the transition of a net that crosses the partition
       boundary with both its sides present: the partition loads each output
       with 4 fF, and the top sees the output through the partition's model.
     - Flat timing reports and fails on every slew, capacitance and fanout
       violator at each corner in A0 and B0. The top's ECO can buffer each
       partition output whose net takes more than the partition's
       signed-off load, and each input with a slow edge.
     - ``make check-flat`` and ``check-flat-b0``; ``check-flat-bad``
       (tight_transition)
