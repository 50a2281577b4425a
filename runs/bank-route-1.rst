=========================================================
bank-route-1: first routed partition and full sign-off
=========================================================

The partition was taken from placement through scan stitching, clock tree,
global and detailed routing, fill and GDS, and signed off whole by
``signoff run signoff/l1d_bank.toml``. Two passes were made.

Scan stitching put the 4,934 flip-flops into four chains of 1,233 and 1,234
by placement, from each ``scan_in`` pin to its ``scan_out`` pin. The scan
shift simulation (``make scan-sim``) compared 256 or 257 bits on each chain
with none lost or flipped, and failed as it should on a netlist with the
link into chain 2's last flop cut (``make scan-sim-bad``).

The clock tree is an SLVT BUFx16f tree from the clock pin at the north-edge
centre, with each SRAM clock pin on a buffer of its own copied from the
nearest leaf. Global routing had no overflow on any layer (25.2% usage), and
detailed routing ended with no violation.

In the first pass sign-off failed the clock-slew check at TT::

    slew/func/TT  69.033 ps (at most 60), b2_row[29]_reg/CLK; 10 of 4934 pins over

The register files' 25 fF clock pins loaded shared leaf nets. Giving each
SRAM clock pin its own buffer cleared it in the second pass, which also raised
the repair margins at global route and started from a new placement. The
second pass lost setup slack, and the two causes were not separated.

====================== ============= ==============
Figure (sign-off)      First pass    Second pass
====================== ============= ==============
setup WNS, SS          -11.0 ps      -31.4 ps
endpoints missing      37            103
hold WNS, FF           +3.4 ps       +5.9 ps
slew misses, SS        4             29
clock slew, TT         69 ps         under 60 ps
clock latency (mean)   216 ps        214 ps
clock skew             54 ps         57 ps
IR drop                3.43%         3.43%
router violations      0             0
DRC, LVS               pass          pass
====================== ============= ==============

The second pass is the delivered database. Its worst setup path runs from
``rst_n`` through the reset fan-out into the line-state flip-flops, whose
inside budget is 555 ps. The drop of 3.43% against the partition's 1% share
peaks at the tag SRAMs in the centre column, where the M6-fed grid is
thinnest. Equivalence with the RTL and the synthesised netlist, gate-level
simulation from random starts, coverage (100% of lines and branches),
mutants (26 of 30, 14 of 20 in control logic), crossings, DRC and LVS passed.
The clock latency includes about 29 ps of the clock port's driving cell,
which the plan budgets apart from the partition's 180 ps.

The misses stand in signoff/pending. The next pass returns the repair
margins to their first values, adds a repair step after detailed routing,
registers ``rst_n`` at the pin, and adds M6 straps over the tag SRAMs.

``make check-shares`` on the delivered database read 5.77% SLVT cells
(1,606 of 27,850, limit 28%), 2,348 hold buffers with 4.07% of the cell area
(limit under 10%) and 58.0% utilization, and ``make check-shares-bad`` saw
each of the three fail against limits of 0.
