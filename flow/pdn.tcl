# ==============================================================================
# pdn.tcl : power grid from the rails to the M8 and M9 mesh
# ==============================================================================

set build $::env(BUILD_DIR)
read_db $build/floorplan/mcb_floorplan.odb
source $::env(FLOW_DIR)/libraries.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M7 is left to signals. The M8 straps lie in the gaps between the M6 pairs
# and are fed from M5, because pdngen joins neither the parallel M6 and M8
# straps nor a via stack that an M6 strap obstructs. The block's pins are the
# M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.000

# Cut pitches keep the stacked V5 to V7 cuts and the V8 cuts at the spacing
# that the rule deck wants, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width. M5 straps cross them
# and join the core's M6 straps, and a via stack joins each M5 strap to every
# M8 strap of its net that passes over the macro. Without the stacks a macro's
# current reached M8 only along M6 to the core's M5 straps beyond the macro
# row, and the descriptor column dropped 10 % (run 20).
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------------------
# Every supply pin on its net
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn/mcb_pdn.odb
