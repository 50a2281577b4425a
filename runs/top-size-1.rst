=================================
top-size-1: top size and ART size
=================================

The top was first synthesised with ART_ENTRIES at its planned 16 and gave
31,151 cells, four partition black boxes and four history SRAMs included
(build/l1d_top/synth_stat.first.txt), against the estimate of 19,000. The
prefetch subsystem alone took about 16,000 cells, of which each ART entry
costs about 570 (five 39-bit region compares), and its access delay line
about 1,250 flip-flops.

One synthesis at each size gave the counts below.

=========== ======
ART_ENTRIES Cells
=========== ======
8           26,726
16          31,640
32          40,612
=========== ======

ART_ENTRIES was set to 8, the size nearest 19,000, and the top stays about
7,700 cells over its estimate. The locked limit of 38,000 planned cells, with
1.5 times that allowed in the synthesised netlist, holds. The bench's
prefetch run still trains and predicts footprints through replacement of
entries at this size.
