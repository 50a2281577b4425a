# -----------------------------------------------------------------------------
# settings.tcl
# Stage settings of the l1d_top level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set top              l1d_top
set clock_period     943
set macro_masters    {fakeram7_256x32}

# The banks are hardened apart and stand here as black boxes. Their SRAMs are
# still read, because the wrapper files in the RTL list name them.
set black_boxes      {l1d_bank}
set partition_macros {fakeram_256x128 fakeregfile_32x46}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Four partitions of 167.72 um, three channels of about 8 um across and the
# clock strip (below), and a top region of about 107 um above the
# partitions' 113.4 um
set die_size      {704.8 225.0}
set core_margin   2.16
set channel_limit 12.0

# Rows are cut this far around every partition and SRAM
set macro_halo    2.16

# Strip of rows west of u_bank0, from the clock port at the southwest corner
# up to the band above the partitions, for the clock's first repeaters. With
# u_bank0 against the core's west edge they had no row there, and
# legalization stacked them on the band, leaving the port to drive 118 um of
# wire (about 50 ps more insertion in the tree experiment of top-route-3).
set clock_strip   6.0

# Strip beside each SRAM pin edge kept free for hold buffers
set hold_strip    3.0

set pin_layer      M5
set side_pin_layer M4
set route_layers   {M2 M7}

# Layers closed over the whole level in its abstract LEF (hand-off view)
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set supply_pin_layer M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The top's cells fill about a tenth of its free rows, so the target density
# is where its logic ends up packed, not an average. At 0.60 the prefetcher's
# region-table compare logic came out of the tree stage with up to 1,884
# signal pins in a 10 um bin, and detailed routing of top-route-6 stopped at
# 453 violations after 16 iterations, every one of them in that 60 by 20 um
# window. At 0.50 the densest bin holds 1,094 pins at global route and setup
# there reads -23.2 ps against -29.6 ps (top-route-7, trial p3 of its record).
set place_density  0.50
set buffer_outputs 1
set output_buffer  BUFx4f_ASAP7_75t_R
set buffer_inputs  1
set input_buffer   BUFx4f_ASAP7_75t_R
set tie_spacing    10.0
set setup_margin   0
set repair_tns     100

# Global routing puts part of the long crossbar and fill nets on M2 and M3,
# where the placement estimate is far too fast: in top-gr-7's database a
# BUFx16f drove 276 um of such wire with 684 ps of slew at SS, and 507 pins
# were over 150 ps. Repair puts a repeater at least every 100 um.
set repair_wire_length 100

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The top's gated and free branches end up to 200 ps apart, and hold repair
# of the shift paths as well (scan_en free) did not finish. Only functional
# paths are repaired, with a larger buffer allowance than the default.
set hold_repair_shift   0
set hold_buffer_percent 40
