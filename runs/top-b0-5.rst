==========================================================================
top-b0-5: a third B0 round on top-b0-4 (trial, not adopted)
==========================================================================

One more round of the B0 edit and routing, started from top-b0-4's final
database and parasitics, in a build folder of its own whose A0 and
partition folders link to top-route-12b's and the main build's::

    make b0 LEVEL=l1d_top BUILD=r12b3build THREADS=6 ROUTE_THREADS=6 \
      B0_ROUNDS=3 B0_START=r12b3build/l1d_top_b0/start_round3.odb \
      B0_START_SPEF=r12b3build/l1d_top_b0/start_round3.spef

(start_round3.* are copies of top-b0-4's 6_final.odb and 6_final.spef).
The flow's own rounds chain from each round's routed, unfilled database,
so ``make b0`` with B0_ROUNDS = 1 2 3 would start the third round from
another file than this trial did; the trial is not adopted and the flow is
unchanged.

Flow
====

From 6_1_b0_edit_3.txt and the final report::

    before   setup -4.40 ps at SS, hold +3.76 ps at FF; 275 pins over 100
             ps at SS, 74 at FF
    edits    35 nets slow in their wires, 39 routed again on M5 and above;
             22 drivers sized, 2 moved; 0 cells added; 49 nets cut
    routing  9,620 violations after the first pass, then 529, 179, 12, 5,
             5 and 0
    6_final  setup +0.53 ps at SS, hold +3.79 ps (B0 rules); 214 lines over
             100 ps at SS; GDS 0 errors

Sign-off
========

``signoff run signoff/l1d_top_b0.toml -D build=r12b3build --only timing
-j 4`` (SIGNOFF PARTIAL)::

    slack       every setup and hold item met: setup +0.5 ps at SS in
                capture and func (u_prefetch.u_art.evict_record_region[30]
                _reg to u_prefetch.u_hist.u_train.g_stage[0].word[24]_reg),
                hold +3.8 ps at FF with 10 ps of uncertainty; the group
                failed only on its pending row, which then matched no miss
    electrical  slew over 100 ps: 214 pins at SS, 88 at TT, 75 at FF,
                worst 182.1 ps at _33492_/C

A third round takes setup from -4.4 to +0.5 ps and the slow pins at SS from
275 to 214; the slow pins fall by about a fifth a round after the second,
so the B0 transition limit needs repeaters, which the edit does not add,
not more rounds. The full sign-off of this database was not run.
