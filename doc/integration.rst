==================================
Longbill-L1D integration datasheet
==================================

Longbill-L1D (``l1d_top``) is the 64 KB sectored L1 data cache of one GPU
compute unit, built on ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V and 100 C.
It is delivered as one hard block. Inside it, four hardened ``l1d_bank``
partitions hold the tag and data SRAMs, and the top level holds the crossbar,
the footprint prefetcher with its four history SRAMs, the L2 links and the
configuration registers, 36 SRAMs in all. The chip sees only ``l1d_top``.

Both levels of the current RTL are signed off in revisions A0 and B0
(section 9.1).

1 Outline and layers
====================

The block is a rectangle of 704.75 x 224.91 um (158,505 um2) against a limit
of 158,510 um2 (top-route-4, with the same outline in top-route-5). The four
partitions, 167.72 x 113.40 um each, stand in a row along the south edge with
``u_bank0`` at the west, and the top's logic fills the region of about 107 um
above them.

The layers are used as listed below.

================================ =====================================
Use                              Layers
================================ =====================================
Top-level routing                M1 to M7
Routing inside a partition       M1 to M6
Signal pins, north edge          M5
Signal pins, east and west edges M4
Supply pins                      M7
Obstruction in the abstract LEF  M1 to M7, over the whole outline
================================ =====================================

Chip wiring can cross the block only above M7.

2 Ports
=======

2.1 Pin placement
-----------------

Every signal pin lies on the north, east or west edge, and the south edge has
none. The table gives each group with its position as built in top-route-5,
x measured along the north edge and y up the east and west edges from the
block's southwest corner.

.. list-table:: Pin groups (top-route-5)
   :header-rows: 1
   :widths: 24 30 8 12 26

   * - Group
     - Ports
     - Pins
     - Edge, layer
     - Position (um)
   * - Return data, lanes 0 to 15
     - ``lsu_ret{p}_data[127:0]``
     - 512
     - north, M5
     - x 2.3 to 314.5
   * - Return control, ports 0 and 1
     - ``lsu_ret{p}_valid``, ``_status``, ``_id``
     - 22
     - north, M5
     - x 314.8 to 318.9
   * - Requests, ports 0 to 3
     - ``lsu_req{p}_*``
     - 348
     - north, M5
     - x 319.1 to 385.7, port 0 at the west
   * - Return control, ports 2 and 3
     - ``lsu_ret{p}_valid``, ``_status``, ``_id``
     - 22
     - north, M5
     - x 385.9 to 389.9
   * - Return data, lanes 16 to 31
     - ``lsu_ret{p}_data[255:128]``
     - 512
     - north, M5
     - x 390.3 to 702.4
   * - L2 request link
     - ``l2_req_*``
     - 48
     - east, M4
     - y 117.7 to 131.9
   * - L2 fill link
     - ``l2_fill_*``
     - 302
     - east, M4
     - y 132.2 to 222.8
   * - Reset and test controls
     - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - west, M4
     - y 118.8 to 123.7
   * - Scan inputs
     - ``scan_in[19:0]``
     - 20
     - west, M4
     - y 126.2 to 172.7
   * - Scan outputs
     - ``scan_out[19:0]``
     - 20
     - west, M4
     - y 175.1 to 221.7
   * - Clock
     - ``clk``
     - 1
     - west, M4
     - y 2.0
   * - Supplies
     - ``VDD``, ``VSS``
     - 519
     - M7, over the die
     - section 6.1

Return data is ordered by byte lane. Lane k holds byte k of all four ports
side by side (``lsu_ret0_data[8k+7:8k]`` first, then ports 1, 2 and 3), with
the lanes in order from west to east. Within every other group, buses run
from bit 0 upward, west to east on the north edge and south to north on the
side edges. North pins are 0.024 x 0.096 um and side pins 0.096 x 0.024 um,
each on a track of its layer (0.048 um pitch). Pins of the centre group are
four tracks apart, so the group is about 75 um wide, over the allocator.

2.2 Timing budgets
------------------

Each mode has an SDC of its own, and the input and output delays of a port
are the time left outside the block. They are counted from the mean clock
arrival at the block's registers, not from the ``clk`` pin (section 4.2). The
table gives the budgets in ps as maximum and minimum delay.

.. list-table:: Port budgets by mode (ps, maximum / minimum)
   :header-rows: 1
   :widths: 34 8 22 18 18

   * - Ports
     - Dir
     - func
     - capture
     - shift
   * - ``lsu_req{p}_valid``, ``_op``, ``_addr``, ``_pc``, ``_id``
     - in
     - 380 / 0
     - 380 / 0
     - 3,000 / 0
   * - ``lsu_req{p}_ready``, ``lsu_ret{p}_*``
     - out
     - 430 / 0
     - 430 / 0
     - 3,000 / 0
   * - ``l2_req_ready``, ``l2_fill_valid``, ``l2_fill_addr``, ``l2_fill_data``
     - in
     - 500 / 0
     - 500 / 0
     - 3,000 / 0
   * - ``l2_req_valid``, ``_addr``, ``_sectors``, ``_prefetch``,
       ``l2_fill_credit``, ``l2_fill_reset``
     - out
     - 500 / 0
     - 500 / 0
     - 3,000 / 0
   * - ``scan_in[19:0]``
     - in
     - 380 / 0, hold only
     - 380 / 0, hold only
     - 3,000 / 0
   * - ``scan_out[19:0]``
     - out
     - 430 / 0, hold only
     - 430 / 0, hold only
     - 3,000 / 0
   * - ``rst_n``
     - in
     - at most 943 to the synchronizer, no hold check
     - 200 / 0
     - 3,000 / 0
   * - ``scan_en``, ``test_mode``
     - in
     - held 0 and 0
     - held 0 and 1
     - held 1 and 1

At 943 ps this leaves 563 ps inside the block for load-store inputs, 513 ps
for load-store outputs and 443 ps for the L2 links. The shift clock is 10 ns,
so every port has 7.0 ns inside in shift mode.

Setup to and from the scan ports is a false path in func and capture. The RTL
reads no ``scan_in`` and drives ``scan_out`` low, and in the layout their
paths run through scan inputs that ``scan_en`` deselects. Their hold checks
stay, and a partition's chain end lies up to 700 um from the west-edge pins.

``rst_n`` is asynchronous in func mode and only reaches the first flop of the
two-flop synchronizer, whose wire from the pin is held to one period. In
capture mode the synchronizer is bypassed, and the tester's ``rst_n`` is an
ordinary timed input that the reset registers take at the next edge.

2.3 Electrical
--------------

The electrical conditions at the pins are the same in every mode and are
listed below.

========================== ================================================
Item                       Value
========================== ================================================
Drive assumed on inputs    BUFx4_ASAP7_75t_R, ``clk`` and ``rst_n`` included
Load on outputs            4 fF on ``lsu_*`` and ``scan_out``, 8 fF on
                           ``l2_*``
Maximum transition         150 ps in A0, 100 ps in B0
Port buffers               BUFx4f_ASAP7_75t_R beside each used pin
========================== ================================================

Every used input and output is buffered next to its pin at placement
(554 input and 1,137 output buffers in top-route-5).
``lsu_req{p}_pc[1:0]`` and ``lsu_req{p}_pc[31:21]`` are not read, because the
history set and tag use PC[20:2] only.

3 Load-store unit
=================

3.1 Requests and responses
--------------------------

A request is transferred at an edge where ``lsu_req{p}_valid`` and
``lsu_req{p}_ready`` are both high, and the sender holds every field stable
until then. Ready is driven from flip-flops and may fall in any cycle. Responses have no
back-pressure and are told apart by ``lsu_ret{p}_id``, because a miss is
answered later by its replay, so the responses of one port can come back out
of order. CONFIG is served on port 0 only, and ports 1 to 3 answer it with
ERROR. The full protocol is in the interface specification, section 2.

A LOAD that hits is answered in 7 cycles, with ``lsu_ret{p}_valid`` raised at
edge 7 when the request was accepted at edge 0 into an empty port buffer and
met no other request for its bank. STORE, CONFIG and ERROR responses take as
many cycles as a hit, so that each response lands in a return slot of its
own. Four ports that hit in four different banks are each answered once a
cycle, which is 128 bytes a cycle (ci, test=workload).

3.2 Store ordering
------------------

The cache is write-through with no write allocate. A STORE only invalidates
its sector and is acknowledged with STORE_ACK, and the store data travels to
L2 on the load-store unit's own path. The load-store unit must send a STORE
request only after the L2 has acknowledged the store's write data, so that
every fetch that the L2 accepts after the STORE reads the new data.

Under this rule a LOAD accepted after the STORE_ACK of a store to the same
sector returns the stored data or newer data. A LOAD accepted before that
STORE_ACK can return the data from before or after the store. Without the
rule a later miss could fetch the old value ahead of the store data and keep
it in the cache with nothing left to invalidate it (the design review,
finding S1).

4 Clock
=======

4.1 Clock entry
---------------

``clk`` enters on M4 at the west edge, 2.0 um above the southwest corner
(top-route-5). The period is 943 ps in func and capture mode and 10 ns in
shift mode, with 28 ps of setup uncertainty and 5 ps of hold uncertainty
(10 ps in B0). The pin is timed with a BUFx4_ASAP7_75t_R driving it and
4 fF on it.

A strip of rows 6 um wide west of ``u_bank0`` takes the first repeaters north
to a band just above the partitions. There the clock splits into two trunks.
The partition trunk is a binary tree along the band that gives each
partition's clock pin (north edge, centre, M5) a buffer of its own. The
second trunk runs up to the spine of the top's register tree. Trunk repeaters
are SLVT BUFx16f about every 100 um, on nets with double spacing at the
minimum width, and the tree's nets above its leaves route on M5 to M7. The
partition trunk delivers the clock to each partition early by the partition's
own insertion, so that registers of both levels are clocked together.

4.2 Insertion and skew
----------------------

The insertion limit is 590 ps from the ``clk`` pin to every register and SRAM
clock pin at SS with derate, with at most 80 ps of skew inside a partition
and 100 ps across levels. The table gives the figures as built, at SS unless
it names another corner.

.. list-table:: Clock insertion and skew
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Run
   * - Top registers after routing (flow)
     - 450.1 to 535.0 ps, mean 497.4 ps, skew 85.0 ps
     - top-route-17
   * - Every sink after routing, flat with derate
     - 481.1 to 580.2 ps (limit 590 ps)
     - top-route-17
   * - Mean arrival after routing, flat
     - top registers 533.2 ps, partitions 553.2 to 556.7 ps
     - top-route-17
   * - Skew across levels, flat
     - 99.1 ps
     - top-route-17
   * - Skew inside the top's own registers, flat
     - 92.8 ps
     - top-route-17
   * - Skew inside each partition, flat
     - 42.7 ps
     - top-route-17
   * - Port registers, sign-off
     - port skew 44.7 ps (limit 47.15 ps), clock slew 45.1 ps at TT
     - top-route-17
   * - Partition's own insertion from its pin
     - 179.5 to 195.5 ps for 0 to 150 ps of slew at the pin (mean over
       its register clock pins, SS)
     - bank-route-6, build f
   * - Partition alone, from its port
     - mean 209.8 ps, skew 36.0 ps (flow, SS); port skew 19.5 ps, clock
       slew 40.7 ps (sign-off)
     - bank-route-6, build f
   * - Partition B0, sign-off
     - skew 35.6 ps (flow), port skew 19.1 ps, clock slew 40.8 ps
     - bank-route-6, build f

The port delays of section 2.2 refer to the clock pin of a block register
near the mean arrival, so the chip's registers at the other end of each port
are taken to be clocked together with the block's registers, not with the
``clk`` pin. At SS the top registers' mean arrival in the flow is 497.4 ps
after ``clk`` (top-route-17). The tree stage balances the partition trunk
against the top's tree on placement-estimated wires (top 565.0 ps,
partitions 559.6 ps in top-route-16, whose tree top-route-17 keeps). After
routing the partitions are clocked 20 to 24 ps after the top's registers
(flat: top 533.2 ps, partitions 553.2 to 556.7 ps), which moves the
reference of the port budgets 15.3 ps later in a flat analysis of both
levels. The top's ECO therefore delays seven of the L2 request queue's
count registers by one clock buffer each (about 28 ps at SS), which
captures l2_req_ready 500 ps after that reference: flat timing reads
+5.7 ps on that port now, where it read -13.6 ps without the buffers.

5 Reset
=======

5.1 Reset sequence
------------------

``rst_n`` is asynchronous and active low, and it must stay low for at least
three cycles. It is sampled by a two-flop synchronizer, and the
synchronizer's output is registered once more beside each partition and each
region of the top. The table counts edges from the first edge after
``rst_n`` changes.

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - ``test_mode`` low
     - ``test_mode`` high
   * - Reset registers take ``rst_n`` low, the block enters reset, ready
       and ``l2_req_valid`` low and ``l2_fill_reset`` high
     - edge 3
     - edge 1
   * - Registers first cleared, the other outputs in their reset state
     - edge 4
     - edge 2
   * - Block starts to leave reset after ``rst_n`` rises
     - edge 3
     - edge 1
   * - ``l2_fill_reset`` falls after ``rst_n`` rises
     - edge 4
     - edge 2

With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` reaches
only the reset registers. The request ports raise ready at most four cycles
after ``rst_n`` rises. A request accepted before the reset is answered in
the cycle in which the block enters reset or not at all, and a request
accepted in the first cycle of ready is served normally. After reset the history table is cleared by a 256-cycle sweep,
during which no prefetch is predicted, and demand traffic is not held up by
it.

The outputs take the states below while the block is in reset, each from
the edge given after the fall of ``rst_n``. Ready, ``l2_req_valid`` and
``l2_fill_reset`` are gated with the reset registers of their regions, so
they change at the edge where the block enters reset, and no request, fetch
or fill beat is transferred at the edge that clears the logic behind them.
``lsu_ret{p}_valid`` and ``l2_fill_credit`` change at the next edge.

========================== =============== =============== ===============
Port                       State in reset  ``test_mode`` 0 ``test_mode`` 1
========================== =============== =============== ===============
``lsu_req{p}_ready``       low             edge 3          edge 1
``l2_fill_reset``          high            edge 3          edge 1
``l2_req_valid``           low             edge 3          edge 1
``lsu_ret{p}_valid``       low             edge 4          edge 2
``l2_fill_credit``         low             edge 4          edge 2
``l2_fill_valid`` (input)  ignored         edge 3          edge 1
========================== =============== =============== ===============

5.2 Reset registers
-------------------

Each region takes its synchronous reset from a register of its own, placed
beside it, so that no reset path crosses the die in one cycle. All fourteen
take the synchronizer's output at the same edge, so the top and the
partitions enter and leave reset together. The table lists them.

================================ ================== =====
Region                           Module             Count
================================ ================== =====
Load-store port, one each        ``l1d_ingress``    4
Allocator                        ``l1d_xbar_alloc`` 1
Prefetcher                       ``l1d_prefetch``   1
L2 request queue                 ``l1d_l2_req``     1
Fill unit                        ``l1d_fill``       1
Configuration registers          ``l1d_config``     1
Return registers                 ``l1d_return_mux`` 1
Partition, beside its ``rst_n``  ``l1d_bank``       4
================================ ================== =====

Each reset register is the kit's DFFHQNx1_ASAP7_75t_R, instantiated by name,
because synthesis would merge inferred flops of the same input into one flop
driving the whole die. The scan swap makes each reset register a scan
flip-flop like every other, so it lies in a chain. The two synchronizer
flops (``u_reset_sync``) are scan flops at both ends of
chain 0 (top-route-5).

5.3 Fill link reset
-------------------

``l2_fill_reset`` is driven by two flip-flops, the fill unit's reset register
and a flag that it clears, and is high from the edge where the block enters
reset until the fourth edge after ``rst_n`` rises, the second with
``test_mode`` high. While it is high
the L2 must set its credit count to zero, send no fill beat, and discard every
fetch from this cache that it has not answered in full, acting in the first
cycle in which it sees the signal high. It stays high for at least three
cycles, and ``l2_req_valid`` is low throughout, so the L2 discards only
fetches made before the reset. The block then returns its four fill credits
on ``l2_fill_credit``, one in each of the first four cycles in which
``l2_fill_reset`` is low. Without this handshake an L2 that keeps running
through a reset of the cache alone would hold more credits than the fill
buffer has entries, and an old fill could answer a new fetch of the same
sector.

6 Power
=======

6.1 Supply pins
---------------

The supply pins are the top's M7 straps, which run north to south over the
whole block, partitions included, and reach each partition's M6 supply pins
by V6 where they cross them. The table gives them as built.

======= ===== ====== ==================================================
Net     Layer Straps Shape (top-route-5)
======= ===== ====== ==================================================
``VDD`` M7    259    0.544 um wide, y 2.15 to 222.76 um, one every
                     2.7 um
``VSS`` M7    260    the same, alternating with ``VDD``
======= ===== ====== ==================================================

6.2 Power at the workload
-------------------------

Power is measured by the sign-off run with the bench's workload test
(test=workload), at TT as recorded for the partition. SRAM power is taken as
6, 1.5 and 2.5 mW for each data, tag and history SRAM. The table gives the
figures.

.. list-table:: Power with the workload test
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Power
     - Run
   * - ``l1d_top`` with its four partitions
     - 371.0 mW
     - top-route-4
   * - Top level alone (371.0 mW less four partitions of 80.9 mW)
     - 47.6 mW
     - top-route-4
   * - ``l1d_bank``, A0
     - 80.8 mW
     - bank-route-6, build f
   * - ``l1d_bank``, B0
     - 80.8 mW
     - bank-route-6, build f
   * - ``l1d_top`` as built now (A0)
     - 374.1 mW
     - top-route-17

6.3 Static drop
---------------

The static drop limit of the block is 3% of the supply, shared as 1% in a
partition and 2% at the top because the two add. The partition's share is
measured from its M6 supply pins and the top's from the block's M7 pins. The
drop of the chip's own grid up to the M7 pins comes on top of both, and the
block sets no share for it. The table gives the measured shares.

============== ===== ======================== ============
Share          Limit Measured                 Run
============== ===== ======================== ============
Partition      1%    0.52%                    bank-route-6 f
Top            2%    1.11% (7.8 mV)           top-route-4
Top, as built  2%    1.11% (7.8 mV)           top-route-17
============== ===== ======================== ============

The two measured shares add to 1.63%. The top's analysis draws each
partition's whole power at one node at the partition's centre rather than
over its supply pins (top-route-2), which makes the top's figure pessimistic.

7 Scan and test
===============

7.1 Modes
---------

The flip-flops, the fourteen reset registers included, are scan flip-flops
with a synchronous reset, and every clock gate has ``scan_en`` or
``test_mode`` as its test enable. The two controls select the mode as below.

======= ============= =========== ============================================
Mode    ``test_mode`` ``scan_en`` Effect
======= ============= =========== ============================================
func    0             0           clock gates follow their enables, reset
                                  through the synchronizer
capture 1             0           clock gates held open, synchronizer
                                  bypassed, at-speed capture at 943 ps
shift   1             1           scan inputs selected, 10 ns shift clock
======= ============= =========== ============================================

Both controls are held constant by case analysis in every mode, so no path
from them is timed. The change of ``scan_en`` between the last shift edge and
the capture edge has no figure, and the test program must leave it time to
settle.

7.2 Chains
----------

There are 20 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
3 run through the top's own flip-flops and are stitched after placement, each
through a strip of the top from south to north and back to the west edge.
Chains 4 to 19 are the partitions' chains, four to a partition, with
``u_bank`` b on bits 4b+4 to 4b+7, each through a strip of its partition from
west to east. The serial order of the flip-flops is the stitching order of
the layout and is given by the final netlist. The table gives the lengths.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 24 26 16 16 18

   * - Bits
     - Through
     - Flip-flops
     - Wire (um)
     - Run
   * - 0
     - top
     - 2,051
     - 4,529
     - top-route-16
   * - 1
     - top
     - 2,052
     - 3,363
     - top-route-16
   * - 2
     - top
     - 2,051
     - 4,115
     - top-route-16
   * - 3
     - top
     - 2,052
     - 4,303
     - top-route-16
   * - 4b+4, 4b+6
     - ``u_bank`` b, chains 0 and 2
     - 1,244
     - 1,811 and 1,833 inside the partition
     - bank-route-6, build f
   * - 4b+5, 4b+7
     - ``u_bank`` b, chains 1 and 3
     - 1,245
     - 2,116 and 1,819 inside the partition
     - bank-route-6, build f

ASAP7 scan flip-flops have an inverting output, so a chain with an odd number
of flip-flops inverts the data that it shifts. That holds for top chains 0
and 2 and for partition chains 1 and 3 in the runs above. The longest chain
takes 2,052 shift cycles to load, which is 20.5 us at the 10 ns shift clock.
The top's chains are those of its scan stage on the current RTL
(top-route-16, whose stages up to detailed routing top-route-17 keeps).

7.3 Shift timing
----------------

Setup and hold in shift mode are met in A0, at sign-off on the top with the
partition's model (setup +5,915.9 ps at SS, hold +9.1 ps at FF) and flat
over both levels (setup +5,899.3 ps at SS, hold +21.8 ps at SS and +5.5 ps
at FF; top-route-17). All 20 chains shift their patterns through the A0
netlists with no bit lost or flipped (top-route-17, ``make scan-sim``:
18,042 bits compared), and through the B0 netlists of both levels
(top-b0-9 and bank-route-6 build f, ``make scan-sim-b0``). In B0, flat
shift setup is +5,899.7 ps at SS and hold +3.6 ps at FF with 10 ps of
uncertainty (top-b0-9).

8 Revisions A0 and B0
=====================

B0 is re-closed from A0's routed database by a timing ECO, with no logic
change. Pins, outline, macros and clock structure are frozen, and the ECO may
add or resize at most 5% of a level's instances and move at most 1%. The
differences are listed below.

.. list-table:: A0 and B0
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum transition
     - 150 ps
     - 100 ps
   * - Setup uncertainty, period, port budgets
     - as in section 2.2
     - the same
   * - Logic, pins, outline, macros
     - as built
     - unchanged
   * - Clock structure
     - as built
     - unchanged, cells resized in place only
   * - Partition
     - SIGNOFF PASS, setup +7.3 ps, hold +5.5 ps at FF (bank-route-6,
       build f)
     - SIGNOFF PASS, setup +13.1 ps, hold +4.9 ps at FF with 10 ps of
       uncertainty (B0 of bank-route-6, build f)
   * - Partition changes
     - none
     - 290 of 27,923 instances added, resized or swapped (1.04%), 23
       moved (0.08%), no clock cell among them (B0 of bank-route-6,
       build f)
   * - Top
     - SIGNOFF PASS, setup +15.1 ps at SS, hold +9.1 ps at FF, no pin
       over 150 ps; flat timing of both levels met (top-route-17)
     - SIGNOFF PASS, setup +8.3 ps at SS, hold +3.6 ps at FF
       with 10 ps of uncertainty, no pin over 100 ps; flat timing of both
       levels met (top-b0-9)
   * - Top changes
     - none
     - before B0: 650 of 53,576 instances (1.21%) flagged by the B0 rules
       (``make check-b0`` on top-route-17); top-b0-9: 131 cells added,
       661 resized and 57 swapped, no clock cell among them

The B0 rules are an SDC of their own read after each mode's SDC
(``l1d_bank_b0.sdc``, ``l1d_top_b0.sdc``). Both levels keep A0's die area
and the partition's B0 passes sign-off's equivalence and frozen-design
checks (bank-route-6 build f).

9 Known limitations
===================

9.1 Sign-off state
------------------

The RTL changed at commit f8ae53e (sections 5.1 and 5.3, and the miss
handling of the interface specification), and at commit a588b35 in the
top's L2 request queue alone (section 5.1). The partition of the current RTL
is signed off in both revisions (bank-route-6, build f): SIGNOFF PASS in
A0 (28 groups passed) and in B0 (29 groups passed), and its own scan
shift, four-state reset, shares and B0 counts pass on both netlists.

The top of the current RTL is signed off in A0 (top-route-17: SIGNOFF
PASS, 29 groups passed; setup +15.1 ps at SS, hold +9.1 ps at FF, no pin
over 150 ps, port skew 44.7 ps against 47.15 ps, DRC and LVS clean,
374.1 mW on the workload, 1.11% drop). Flat timing of both levels meets
setup and hold in every mode (setup +5.6 ps at SS, hold +5.5 ps at FF)
and finds no slew, capacitance or fanout violator on any net at SS or FF;
its four-state reset on the gate netlist, shares, B0 counts and clock
insertion pass. Its B0 (top-b0-9, six rounds of the B0 edit) reads
SIGNOFF PASS (30 passed; setup +8.3 ps at SS, hold +3.6 ps at FF
with 10 ps of uncertainty, no pin over 100 ps, the frozen check clean),
and flat timing of both B0 levels meets setup (+5.8 ps) and hold (+3.6 ps
at FF) in every mode with no net over 100 ps; its insertion (96.1 ps
across levels), scan shift, four-state reset and shares pass. The top's
B0 hand-off is not written (section 10).

9.2 Other open items
--------------------

The items below are open as well.

- Slow nets are repaired at global route (top-route-12), in sessions that
  start again from a saved database when the router stops with GRT-0183;
  the ECO on the routed database sizes the drivers of the few nets left
  and cuts one net's slow loads with a repeater (top-route-12b). Two
  earlier ECOs that routed many slow nets again made them longer
  (top-route-8 and top-route-9).
- The repair at global route leaves ``scan_en`` under case analysis, so
  the ECO mends that tree's slow loads (top-route-12b).
- The B0 edit of the top adds repeaters and repairs setup in its rounds 3
  to 5 and routes the long nets of its last setup misses on the upper
  layers in round 6; the B0 count script does not model the B0 transition
  limit in repair.
- Release 1.0 is not done: ``make signoff`` has not run here as one
  command. From an empty build folder, the partition's A0 and B0 with
  both their sign-offs and the top's A0 to GDS were made with the figures
  of the signed-off runs (run clean-1); the top's B0 and the top's
  sign-offs were not made there. The top's B0 hand-off is not written.
- Partition mutant 106 and top mutant 100 survive, each argued equivalent
  in the design review (findings F11 and F9; runs fn_bank2 and fn_top2).
- The prefetcher has the limitations given in the plan, section 11, and a
  burst of triggers with a full active-region table loses footprints. Neither
  affects the data returned.

9.3 Not checked
---------------

The items below have no figure yet.

- Hold at the ports with the chip's real drivers and loads, and any timing of
  the ``scan_en`` change between shift and capture.

10 Hand-off files
=================

``make handoff LEVEL=l1d_top`` writes the hand-off views of the routed block
to build/handoff/l1d_top. The table lists them.

======================== =================================================
File                     Contents
======================== =================================================
``l1d_top.gds``          layout, with the four partitions merged
``l1d_top.lef``          abstract, pins on M4 and M5, supplies on M7, M1
                         to M7 obstructed
``l1d_top_ss.lib``       timing model at SS
``l1d_top_tt.lib``       timing model at TT
``l1d_top_ff.lib``       timing model at FF
``l1d_top.v``            final netlist
``l1d_top.spef``         parasitics of the final layout
``l1d_top_func.sdc``     constraints of func mode
``l1d_top_capture.sdc``  constraints of capture mode
``l1d_top_shift.sdc``    constraints of shift mode
``signoff_summary.txt``  verdict and figures of the revision's sign-off
``MANIFEST``             SHA-256 of every file above
======================== =================================================

Each timing model is written in a session of its own with only its corner
loaded. Each SDC sources the sign-off command's helper (``sdc.tcl``) to pick
the register clock pin that the port delays refer to, so a timer without the
helper needs that reference pin named in its place. ``make handoff`` also
writes ``signoff_summary.txt``, the verdict and figures of the revision's
sign-off run, and fails without that run's report. ``make handoff
REVISION=B0`` writes the B0 views to build/handoff/l1d_top_b0, with the B0
rules appended to each mode's SDC.

The state of each revision is given below.

======== ===================================================================
Revision Hand-off state
======== ===================================================================
A0       Written for the partition from bank-route-6 build f and for the
         top from top-route-17 (summary PASS for both).
B0       Written for the partition from the B0 of bank-route-6 build f
         (summary PASS). None is written yet for the top, whose B0
         (top-b0-9) is signed off.
======== ===================================================================
