# -----------------------------------------------------------------------------
# macros.tcl
# Bad case: a tag SRAM moved onto a data SRAM
# -----------------------------------------------------------------------------

source flow/l1d_bank/macros.tcl

set tag [lindex [macros_of $block fakeregfile_32x46 u_tag*] 0]
set below [[lindex [macros_of $block fakeram_256x128 u_data*] 1] getBBox]
$tag setPlacementStatus PLACED
$tag setLocation [expr {[$below xMin] + 2000}] [expr {[$below yMin] + 2000}]
$tag setPlacementStatus FIRM
