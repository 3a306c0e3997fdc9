# ==============================================================================
# floorplan.tcl : outline, macros, pins and taps
# ==============================================================================

set build    $::env(BUILD_DIR)
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeregfile_128x64.lef

read_verilog $build/synth/mcb_synth.v
link_design mcb

source $::env(FLOW_DIR)/libraries.tcl

# ------------------------------------------------------------------------------
# Synthesis buffers
# ------------------------------------------------------------------------------
# The mapper buffers and sizes for the clock period without placement: on the
# netlist of run 38 that is 6,540 buffers of 500 um2, and the starting
# utilization read 54.2 %, over the band of 50 to 54 % of specification
# section 8.1. The resizer buffers every net again at placement, where the
# loads' places are known (place.tcl), so the floorplan takes the logic
# without them.
remove_buffers

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# A 2.2:1 core of 512 rows at 52 % starting utilization.
set core_width  304.128
set core_height 138.240
set margin      2.160

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0    $margin
set core_y0    $margin
set core_x1    [expr {$margin + $core_width}]
set core_y1    [expr {$margin + $core_height}]
set centre_x   [expr {$die_width / 2.0}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Each cell-store pair faces a shared pin channel of 16 um, which carries the
# 512 read and 512 write data wires of its two banks on M3, M5 and M7
# (specification section 8.5). The pairs stand against the west and east
# edges of the core, so that no logic sits behind a pair and every
# horizontal net of the logic stays off the macros, where M6 is the only
# horizontal layer. The descriptor banks stand in two columns against the
# inner banks, facing a channel that opens to the south.
set pair_offset 110.814
set channel     16.0

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set cell_banks [macros_of fakeram7_256x256]
set desc_banks [macros_of fakeregfile_128x64]
if {[llength $cell_banks] != 4 || [llength $desc_banks] != 4} {
    error "expected four cell-store and four descriptor banks,\
        found [llength $cell_banks] and [llength $desc_banks]"
}

set cell_width  33.25
set cell_height 84.0
set desc_width  8.36
set desc_height 33.6

# A band of rows runs along the north edge above all eight macros. A bank's
# write data, address and clock pins lie in the upper half of its pin edge and
# its read data pins in the lower half, so the write registers and the write
# bus sit in the north band and enter each pin channel from above, while read
# data leaves it to the south. Without the band the write bus and the bank
# write registers had no rows near the pins, and their wires crossed the
# macros on M6, the only horizontal layer over them (runs/r07).
# The band is 27 um deep, so that it and the south band below the macros
# share the horizontal tracks about equally (specification section 8.5).
set north_band 27.0
set macro_top [expr {$core_y1 - $north_band}]

set cell_y [expr {$macro_top - $cell_height}]
set west_channel [expr {$centre_x - $pair_offset}]
set east_channel [expr {$centre_x + $pair_offset}]

set cell_x [list \
    [expr {$west_channel - $channel / 2 - $cell_width}] \
    [expr {$west_channel + $channel / 2}] \
    [expr {$east_channel - $channel / 2 - $cell_width}] \
    [expr {$east_channel + $channel / 2}]]
set cell_orient {MY R0 MY R0}

foreach name $cell_banks x $cell_x orient $cell_orient {
    place_macro -macro_name $name -location [list $x $cell_y] -orientation $orient
}

# Banks 0 and 1 abut bank 1 of the cell store, banks 2 and 3 abut bank 2.
set desc_west [expr {[lindex $cell_x 1] + $cell_width}]
set desc_east [expr {[lindex $cell_x 2] - $desc_width}]
set desc_top  [expr {$macro_top - $desc_height}]
set desc_low  [expr {$desc_top - $desc_height}]

set desc_place [list \
    [list $desc_west $desc_top MY] \
    [list $desc_west $desc_low MY] \
    [list $desc_east $desc_top R0] \
    [list $desc_east $desc_low R0]]

foreach name $desc_banks place $desc_place {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# Rows stop 2 um short of every macro. The two cell-store pin channels carry
# the macros' wires alone: they lose their rows, and a solid keep-out keeps
# the global placer out. The legalizer treats even a partial keep-out as
# solid, so the descriptor channel and the channel mouths have none, and the
# descriptor write and read logic can sit at its pins.
set halo 2.0

cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach centre [list $west_channel $east_channel] {
    set x0 [expr {$centre - $channel / 2}]
    set x1 [expr {$centre + $channel / 2}]
    create_blockage -region [list $x0 $cell_y $x1 $macro_top]

    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu) &&
            [$box yMax] > round(($cell_y - $halo) * $dbu) &&
            [$box yMin] < round(($macro_top + $halo) * $dbu)} {
            odb::dbRow_destroy $row
        }
    }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/pins.tcl

write_db $build/floorplan/mcb_floorplan.odb
