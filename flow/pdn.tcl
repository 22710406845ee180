# ----------------------------------------------------------------------------
# pdn.tcl : M1 to M7 power grid fed from M7 straps
# ----------------------------------------------------------------------------

source flow/setup.tcl

# The chip feeds each rail every 25 um on M7, VSS 12.5 um from VDD. Three
# M7 straps of each rail in 25 um put a feed point on every third strap and
# VSS halfway between VDD straps.
set feed_pitch   25.0
set m7_width     0.640
set m7_pitch     [format %.3f [expr {$feed_pitch / 3.0}]]
set m7_offset    2.0
set m6_width     0.416
set m6_pitch     7.560
set m6_offset    0.88
set m5_width     0.120
set m5_spacing   0.072
set m5_pitch     5.400
set m5_offset    0.300
set rail_width   0.018
set rail_pitch   0.540
set macro_halo   2.0
set macro_pitch  1.080
set macro_offset 0.200

read_stage 2_4_tapcell

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}  -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$}  -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# Core grid, pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
# M6 takes 0.416 um straps every 7.56 um per rail (15.5% of the tracks,
# limit a sixth). The offset keeps each strap clear of the macro edges,
# where pdngen drops the M5 to M6 vias of a strap that overhangs the edge.
add_pdn_stripe -grid core -layer M6 -width $m6_width \
    -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -pitch $m6_pitch -offset $m6_offset
# M7 takes 0.64 um straps every 8.333 um per rail (19.4%, limit a quarter),
# the widest that the deck allows (M7.W.2). The macro current runs sideways
# on M6 to the fed M7 straps and then along them, which sets both widths.
add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr {floor(($m7_pitch / 2.0 - $m7_width) * 1000) / 1000.0}] \
    -pitch $m7_pitch -offset $m7_offset
# Vias up to M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M6 to M7 cuts are spread to 0.34 um across the strap, because a dense
# via array breaks the V6 spacing rule of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Macro grid
# ============================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
# M5 pairs every 1.08 um over each macro give each M4 rail eight vias,
# because a register file draws over three times the mean power density of
# the block and the core pairs every 5.4 um met each rail only twice. The
# offset keeps the last pair inside the pin ends of the 16.72 um wide banks.
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $macro_pitch -offset $macro_offset
# M6 and M7 run over the macros unchanged, since a macro grid on M6 cuts the
# core straps back from the halo and leaves them unconnected.
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_5_pdn
