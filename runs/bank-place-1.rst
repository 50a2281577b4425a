==============================
bank-place-1: first placement
==============================

The partition was synthesised at full size and placed at 943 ps. Synthesis
gave 23,768 cells (build/l1d_bank/synth_stat.first.txt), about 19% over the
estimate of 20,000, of which 4,930 are flip-flops and about 3,700 are
buffers from the mapper that the floorplan stage removes. The floorplan
stage read 3,305 um2 of cells and 6,026 um2 of SRAM, which at 53% gives a
core of 163.4 x 109.1 um (1.5:1), as the datasheet derived.

The first detailed placement met its timing goal with a few picoseconds to
spare against the -47 ps bound. The report gave::

    worst slack max -3.16
    tns max -45.24
    u_lines.lines[1444]_reg/D (SDFHx1_ASAP7_75t_R)  873.18  876.34   -3.16 (VIOLATED)

The worst paths run from the B2 line-state row register through the B3
update into the line-state flip-flops, and from the B5 registers to the
``ret_data`` pins, whose inside budget is 175 ps. After the bank's B2
precomputation of the tag compare and of the protection vector, the rerun
at 702e93c gave WNS -3.6 ps and TNS -20.6 ps, with one slew miss of 152.6 ps.

============ ========= ========= ==========
Run          WNS (ps)  TNS (ps)  Slew misses
============ ========= ========= ==========
first         -3.2      -45.2     not read
702e93c       -3.6      -20.6     1
============ ========= ========= ==========

Clock tree, routing and hold were not run at this stage.
