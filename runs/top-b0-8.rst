==========================================================================
top-b0-8: the top's B0 on top-route-16 in four rounds
==========================================================================

The top's B0 ECO from the A0 database of top-route-16 (SIGNOFF PASS in
A0), with the B0 partition's views and GDS (the B0 of bank-route-6 build
f):

    make LEVEL=l1d_top b0

at commit 936f276 (B0 edit and settings last changed at 14c98f8), 4
threads for the edits and 12 for routing. Wall time 4 h 55 min, nearly
all in routing.

Edit and routing
================

From 6_1_b0_edit_N.txt (every mode with the B0 rules: 10 ps of hold
uncertainty, 100 ps of transition) and the routing logs::

    round 1  before: setup +4.17 ps at SS, hold +5.01 ps at FF; 2,275 pins
             over 100 ps at SS, 132 at FF
             221 nets slow in their wires, 225 routed again on M5 and
             above; 576 drivers sized (4 beyond their family's largest
             cell), 76 of them moved; 3 cells added
             edited: setup -5.48 ps, hold +3.14 ps, 646 pins within 2 ps
             of the limit or over it at SS, 162 at FF (old wires)
             1,530 nets cut
    routing  14,897 violations after the first pass, 1,592, 1,035, 275,
             and then 14 from the 13th iteration on, 1 from the 17th to
             the last (the 55th): a short on M6 between net36110 and
             net44851 at (314.4, 130.2) um (3 h 10 min; most later
             iterations ran on one thread for 3 to 17 minutes each)
    round 2  before: setup -15.65 ps, hold +3.48 ps; 389 pins over 100 ps
             at SS, 115 at FF
             103 nets slow in their wires, 106 routed again on M5 and
             above; 70 drivers sized, 13 moved; 171 nets cut; the two
             nets of round 1's short routed anew as well
    routing  4,485 violations after the first pass, 0 after 5 iterations
             (14 minutes)
    round 3  before: setup -75.22 ps, hold +3.67 ps; 434 pins over 100 ps
             at SS, 245 at FF
             103 repeaters, 11 drivers sized, 1 partition pin buffered,
             19 threshold-voltage swaps; edited: setup +6.64 ps, 88 pins
             within 2 ps of the limit or over it at SS (old wires);
             214 nets cut
    routing  4,580 violations, 0 after 7 iterations (27 minutes)
    round 4  before: setup -46.02 ps, hold +3.31 ps; 63 pins over 100 ps
             at SS, 38 at FF
             28 repeaters, 9 drivers sized, 32 swaps; edited: setup
             +6.99 ps, 25 pins within 2 ps of the limit or over it at SS
             (old wires); 72 nets cut
    routing  979 violations, 0 after 8 iterations (25 minutes)
    6_final  setup +6.21 ps at SS, hold +3.39 ps (B0 rules, functional
             mode); 8 pins over 100 ps at SS, worst 152.2 ps; tree 453.2
             to 538.1 ps at SS, mean 500.7 ps, skew 84.9 ps; GDS 0 errors

The running make had the stage's recipe from before commit 5e1c7c4, which
went on from round 1 to round 2 with the short in place. Before round 2's
routing started, its destroy list was given the two nets of round 1's
report by hand, the same two lines ("net net36110", "net net44851") that
the rule of 5e1c7c4 writes from that report; round 2 routed them anew and
cleared the short. A build of this commit writes them itself.

Change lists (6_1_b0_changes_N.txt): 135 cells added, 655 resized, 51
swapped to another threshold voltage, 331 nets routed on the upper layers;
no clock cell among them, so the B0 configuration's [frozen] table
excepts none (commit 253137d).

Slow pins after round 4
=======================

From a session on the final database with its SPEF and the B0 SDC
(SS)::

    b0_slew_net_3_8953563  driver b0_slew_3_89 (BUFx10, round 3),
                           8 loads over 36.4 x 10.3 um: 150.8 to 152.2 ps
                           at _24358_/A, place31109/A, _25221_/C1
    b0_slew_net_3_3253506  driver b0_slew_3_32 (BUFx10, round 3),
                           10 loads over 42.1 x 9.4 um: 127.6 to 140.7 ps
                           at _24610_/A2, _24466_/B1, _24434_/B1,
                           _24550_/B1
    net31015               driver place31016 (BUFx6f), 5 loads over
                           48.6 x 7.8 um: 105.3 ps at b0_slew_3_74/A

Two are repeaters that round 3 added for slew, whose own nets came back
slow from routing. Round 4 saw all eight pins over the limit on its
extraction of round 3's routing (127.4 to 151.7 ps, 6_1_b0_slew_4_slow.txt)
and left them: it adds a repeater only on a net with 25 ps of setup slack,
and why it sized none of the three drivers was not traced. The B0 sign-off
would fail its electrical group on these pins, so it was not started.

Not run
=======

The B0 sign-off (``signoff run signoff/l1d_top_b0.toml``), make
check-flat-b0, check-insertion-b0, scan-sim-b0, reset-sim-gates-top-b0,
check-b0 on the B0 database and the B0 hand-off of the top. The next step
is a repair of the three slow nets on this routed database, then the B0
sign-off and checks.
