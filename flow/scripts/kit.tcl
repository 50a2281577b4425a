# -----------------------------------------------------------------------------
# kit.tcl
# ASAP7 cell choices shared by every stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# -----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the mapper takes it for every flop unless
# barred. SDFH and ICG cells enter only by instance or by the scan swap, and
# repair may resize them afterwards.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDFL* ICGx*DC*}

# -----------------------------------------------------------------------------
# Synthesis cells
# -----------------------------------------------------------------------------

set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}
set buffer_cell {BUFx2_ASAP7_75t_R A Y}
set abc_driver  BUFx2_ASAP7_75t_R
set abc_load    3.898

# -----------------------------------------------------------------------------
# Scan swap
# -----------------------------------------------------------------------------

set scan_swap {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# -----------------------------------------------------------------------------
# Rows, taps and tracks
# -----------------------------------------------------------------------------

set site           asap7sc7p5t
set row_height     0.270
set site_width     0.054
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25
