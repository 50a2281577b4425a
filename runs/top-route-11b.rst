==========================================================================
top-route-11b: the hold chain's step taken from the buffer's FF delay
==========================================================================

top-route-7's detailed routing again (``make gds LEVEL=l1d_top THREADS=4
ROUTE_THREADS=4 -o build/l1d_top/5_4_route.odb -o partition-views``, in a
worktree whose build folder held a copy of that database and bank-route-5's
views), then the ECO stage, fill, final views and GDS at 4 threads, with
flow/l1d_top/eco_settings.tcl changed alone against top-route-11.

Why
===

top-route-11's timing sign-off missed hold by 0.77 ps at FF in capture and
shift, on rst_n into u_reset_sync.stage1_n_reg/D. Its ECO read the pin at
-47.21 ps and gave it the longest chain that its settings allowed, four
RVT BUFx2 at 15 ps a link; four gave 46 ps at FF. One such buffer adds
about 11.5 ps at FF, so the step is now 11.5 ps and a chain may have up to
seven links (70 ps, to the window's bottom of -60 ps plus the 10 ps
margin).

Flow
====

::

    5_5_eco  before (extracted): hold -44.37 ps, setup -88.35 ps
             after setup repair (resizing in place): hold -47.21 ps,
             setup +3.53 ps on the old wires
             423 hold buffers (409 in top-route-11), five ahead of
             u_reset_sync.stage1_n_reg/D; 716 cut nets; eco_route try 2
             (DRT-1231 on u_ingress2.entry_addr[16]_reg/SE in try 1),
             0 violations
             after: hold +1.55 ps, setup +4.01 ps
    6_final  setup +3.84 ps, hold +5.45 ps (functional mode); tree 465.1
             to 537.5 ps at SS, skew 72.4 ps; 294 lines over 150 ps in the
             final report; GDS 0 errors

Sign-off
========

``signoff run signoff/l1d_top.toml --only timing -j 4`` on this database
(folder r11bbuild/signoff/l1d_top, 51 minutes)::

    slack        FAIL  54 of 55 items pass: every setup and hold item of
                       func, capture and shift at SS, TT and FF; setup
                       +3.5 ps at SS (l2_req_ready to
                       u_l2_req.count[6]_reg/D), hold +5.8 ps at FF
                       (lsu_req1_addr[5] to u_ingress1.entry_addr[5]_reg/D).
                       The one failing item is pending/*: nothing fails
                       under the pending row l1d_top:slack:*, which is
                       then removed from signoff/pending.
    electrical   OPEN  293 pins over 150 ps at SS, 142 at TT, 97 at FF (as
                       top-route-10 and -11)
    clocks       PASS  port skew 38.5 ps (limit 47.15 ps)
    parasitics, corners, constrained, exceptions, sdc  PASS

So on top-route-7's routing every timing item of the top passes and the
one open group is slew, whose repair needs a new routing (top-route-12).
Not run on this database: the full sign-off, flat timing, insertion.
