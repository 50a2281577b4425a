# -----------------------------------------------------------------------------
# b0_settings.tcl
# B0 ECO settings of the l1d_bank level, read by the B0 edit only
# -----------------------------------------------------------------------------

# Rounds 1 and 2 route the nets that are slow in their wires again on M5 and
# above and size drivers, as the defaults give them. On bank-route-6 build e
# they left two pins over 100 ps at SS once routed (_24814_/C2 at 102.67 ps,
# _25951_/B1 at 100.05 ps): the second round's edit had read every pin
# within its 6 ps margin on the old wires, and nets cut around its resized
# cells came back longer. Round 3 is a late round: it sizes drivers by
# threshold voltage alone, which keeps every wire, and gives a net that no
# swap mends one repeater ahead of its slow loads, so that only that net is
# routed again. It repairs no setup (build e: +12.94 ps after round 2).
set b0_upper_rounds {1 2}
set b0_split_rounds {3}
set b0_setup_rounds {}
