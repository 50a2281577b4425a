==========================================================================
bank-pinbuf-1: the partition with a buffer at each port (trial, not adopted)
==========================================================================

Aim: find whether buffers at the partition's ports make its timing model
agree with flat timing (issue 11: ``make check-flat`` reads setup -32.3 ps
on top-route-12b and bank-route-5, where sign-off of the top with the
partition's model passes).

Run: the partition from synthesis to GDS with ``make LEVEL=l1d_bank
THREADS=4 ROUTE_THREADS=4 gds`` in a worktree of commit dd66c37 with its
own build folder, the partition's settings given four more lines (not
committed)::

    set buffer_outputs 1
    set output_buffer  BUFx4f_ASAP7_75t_R
    set buffer_inputs  1
    set input_buffer   BUFx4f_ASAP7_75t_R

Then ``signoff run signoff/l1d_bank.toml --only timing -j 4`` on it,
``make check-flat`` with this partition and top-route-12b's signed-off
top (unchanged: the partition's pins and outline are the same), and a
session that times top-route-12b's routed database with this partition's
new SS and FF models (``make abstract``), as the top's stages and sign-off
do.

Partition
=========

From 4_place_timing.txt, 6_final_timing.txt and the timing sign-off::

    placement   setup -3.01 ps (bank-route-5: -0.97 ps)
    6_final     setup +8.32 ps, hold +7.46 ps (bank-route-5: +3.21, +9.16);
                tree 194.3 to 241.0 ps, mean 216.1 ps, skew 46.7 ps
                (bank-route-5: 194.5 to 255.9, 212.8, 61.4)
    sign-off    slack 54 of 54 items met; electrical fails: one placement
                repeater (place9784, BUFx3) drives 16 loads at 252.8 ps
                at SS (limit 150 ps)

Flat timing against the model
=============================

On the same top (top-route-12b), at SS in func mode::

    top timed with this partition's model   setup -28.3 ps
                                            (lsu_ret0_data[44]_reg/D);
                                            hold -6.9 ps at FF
                                            (u_bank3/fill_data[14])
    make check-flat with this partition     setup -63.4 ps (73
                                            endpoints, 53 inside
                                            u_bank0); hold -11.2 ps at FF
                                            (22 endpoints inside u_bank3)

The gap between the model and flat timing grew from about 32 ps to 35 ps,
so buffers at the ports alone do not close it. The flat path to
u_bank0/fill_buffer[47]_reg shows why: hold repair put three BUFx2 between
the port and its input buffer, and the first of them, at the port, takes
86.7 ps with the top's edge on its input. The model times that cell at the
0 ps edge that its SDC gives the port. Two fixes follow, for a later
build of the partition: views written with the top's edges at the
partition's inputs (set_input_transition in the views' SDC), and hold
buffers behind the input buffer rather than ahead of it. The top must then
be repaired again on the new views, and B0 of both levels made again from
the new A0.

Not adopted: the partition's settings are as they were, and bank-route-5
stays the signed-off partition.

Second probe: bank-route-5's views at the top's edge
====================================================

The signed-off partition (bank-route-5) was given SS and FF timing models
written by flow/scripts/abstract.tcl, each in a session of its own, from
its routed database and an SDC that adds to the views' usual SDC (the
functional SDC without set_driving_cell)::

    set_input_transition 100 [all_inputs]
    set_input_transition 0 [get_ports clk]

and top-route-12b's routed database was timed with them in functional mode,
as the top's stages do (files outside the repository; not adopted)::

    views as built (sign-off)     setup +10.0 ps at SS
    views at a 100 ps input edge  setup -18.9 ps at SS (u_bank0/
                                  fill_data[43]; fill_data[158] -18.0,
                                  fill_data[196] -16.1); hold +8.9 ps at FF
    make check-flat               setup -32.3 ps at SS

A 100 ps edge at the partition's inputs brings the model 29 ps of the 42
ps towards flat timing, on the fill data into u_bank0, where flat timing
fails. Views written at the top's edges would let the top's own ECO see
and repair those paths; the rest of the gap lies on the return outputs.
