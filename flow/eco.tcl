# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================
# The routed database is extracted with the platform's OpenRCX rules, setup
# and then hold are repaired at both corners, the changed cells are legalized
# while every other cell stays locked, and only the nets whose pins changed or
# moved are routed again. The trim stage (trim.tcl) repairs what that route
# leaves and writes the final database.

set build $::env(BUILD_DIR)
read_db $build/droute/mcb_routed.odb
source $::env(FLOW_DIR)/corners.tcl
# Eight threads, pinned, as in detailed routing.
set_thread_count 8

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The repair sees the scan enable free, so that its nets get slew repair and
# the scan inputs hold repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
file mkdir $build/eco

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# extract_parasitics drops the routed wires' patches from the database in its
# session, so each extraction runs in a session of its own (extract.tcl) on a
# written database. One SPEF serves both corners, and each corner reads it
# on its own, since a single read annotates the first corner alone.
proc extract_and_report {tag db} {
    global build
    set spef $build/eco/mcb_$tag.spef
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
        openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl > $build/eco/extract_$tag.log 2>@1
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts "eco: timing $tag"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# With ECO = 0 the routed database becomes the final one unchanged. That
# serves while detailed routing still leaves violations, since the ECO's
# router would take them all up again.
if {$::env(ECO) == 0} {
    write_db  $build/eco/mcb_eco.odb
    extract_and_report final $build/eco/mcb_eco.odb
    puts "eco: ECO = 0, no repair"
    report_checks -path_delay max -group_path_count 20 -format end > $build/eco/setup_endpoints.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $build/eco/hold_endpoints.rpt
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
        > $build/eco/setup_paths.rpt
    exit
}

# The repair reads the extracted parasitics alone. A new net has no wire in
# them (EST-0027), so the setup repair of run 32, which buffered and cloned,
# judged its new nets without wires: it ended at +0.0 ps and extraction read
# -82.8 ps. Placement estimates under the SPEF stopped run 35's repair with
# EST-0104 and GRT-0703, and a trial of them crashed in the buffering moves,
# so setup is repaired by sizing, threshold swaps and pin swaps alone, which
# keep every net and its extracted wires.
extract_and_report before $build/droute/mcb_routed.odb


# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Cells are recorded before the repair, so that the nets of new, resized and
# moved cells can be found after it.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list $x $y [$master getName]]
    }
    return $places
}

# A net's pins, to find the nets that a repair joined, split or reconnected.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set before [cell_places]
set pins_before [net_pins]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock branch drivers
# ------------------------------------------------------------------------------
# The branch drivers of the scheduled groups and of the balanced early leaves
# were BUFx4, and up to 30 registers on one of them saw 154 ps of clock slew at
# TT (limit 60, run 20). Each is upsized by its load.
set upsized 0
foreach inst [$block getInsts] {
    if {![string match *_drive_* [$inst getName]]} continue
    set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
    if {$loads > 16} {
        set master BUFx16f_ASAP7_75t_SL
    } elseif {$loads > 6} {
        set master BUFx12f_ASAP7_75t_SL
    } else {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr upsized
}
puts "eco: $upsized clock branch drivers upsized"

# A leaf whose registers still see more than 80 ps at the slow corner, about
# 60 ps at TT, gets the next larger driver.
set larger [dict create \
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 80.0} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
        dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set upsized 0
foreach name [dict keys $slow_leaves] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set current [[$inst getMaster] getName]
    if {[dict exists $larger $current]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $current]]
        incr upsized
    }
}
puts "eco: [dict size $slow_leaves] clock leaves over 80 ps at the slow corner, $upsized drivers upsized"

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# test_mode nets are constant to the timer, which gives them no slew, so the
# repair sees test_mode free.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Setup first, then hold with a margin for the fast corner. The branch
# buffers of the scheduled groups lie on clock nets, which the repair leaves
# alone.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_iterations 2000 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_utilization 70

# Cells that the repair left as they were are locked around the legalizer,
# so that only new and resized cells move.
set repaired [cell_places]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict exists $repaired $name] &&
        [dict get $before $name] eq [dict get $repaired $name] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# One free site on each side of every cell, as in the route stage: without
# it the ECO's router of run 35 stopped on a register pin left without an
# access point (DRT-1231, u_accounting.occupancy[23][11]/D) beside a moved cell.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {20 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
# A net whose pins changed or moved loses its wires. New nets have none.
set after [cell_places]
set dirty [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $after $name]} {
        continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
dict for {name names} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
        dict set dirty $name [$block findNet $name]
    }
}
# The router of run 35's ECO stopped twice in its third pass on a register
# pin that it found without an access point (DRT-1231,
# u_accounting.occupancy[23][11]/D), on a net that the repair did not touch.
# The nets of every cell within 1 um of a changed cell lose their wires too,
# so that the router sets their pin access afresh, as in the trim stage.
# Nets of more than eight pins keep theirs: run 40 took up 20,710 nets within
# 2 um, its route stopped twice on scan enable pins far from any change, and
# the rerouted wires took setup from +0.06 ps back to -22.5 ps.
set neighbour_reach [expr {1 * [$block getDbUnitsPerMicron]}]
set neighbour_pins 8
set bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
        dict lappend buckets "$bx,[expr {[$box yMin] / $bucket_size}]" $inst
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $after $name]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $neighbour_reach}]
    set x1 [expr {[$box xMax] + $neighbour_reach}]
    set y0 [expr {[$box yMin] - $neighbour_reach}]
    set y1 [expr {[$box yMax] + $neighbour_reach}]
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
            if {![dict exists $buckets "$bx,$by"]} continue
            foreach other [dict get $buckets "$bx,$by"] {
                set obox [$other getBBox]
                if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} &&
                        [llength [$net getITerms]] <= $neighbour_pins &&
                        ![dict exists $dirty [$net getName]]} {
                        dict set dirty [$net getName] $net
                        incr neighbours
                    }
                }
            }
        }
    }
}
puts "eco: $neighbours nets of neighbouring cells added"

set destroyed 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed_cells cells new, resized or moved; wires of $destroyed nets removed"

# The block's global route ended with overflow left (run 20: 249), so the
# incremental route may not clear it either. With the default 50 passes it
# ran for over half an hour, so it takes five and leaves the rest to the
# detailed router.
global_route -end_incremental -congestion_iterations 5 -allow_congestion

filler_placement {DECAP* FILLER*}
global_connect

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------
# Each attempt runs in a fresh session (eco_route.tcl). On run 40 the retries
# after a stop on a pin without access point ran in the stopped route's
# session, began from its violation count and ended at 21,854 violations that
# 16 passes did not lower. An attempt that stops on DRT-1231 takes up the
# wires around the pin, writes the database back and ends with status 3.
write_db $build/eco/mcb_eco_unrouted.odb
file delete $build/eco/mcb_eco.odb
for {set attempt 1} {1} {incr attempt} {
    set status 0
    if {[catch {exec env BUILD_DIR=$build openroad -no_init -exit \
                    -log $build/eco/route_$attempt.log \
                    $::env(FLOW_DIR)/eco_route.tcl > $build/eco/route_$attempt.out 2>@1} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            error "eco: route attempt $attempt: $message"
        }
        set status [lindex $code 2]
    }
    if {$status == 0 && [file exists $build/eco/mcb_eco.odb]} {
        puts "eco: route attempt $attempt ended"
        break
    }
    if {$status != 3 || $attempt >= 4} {
        error "eco: route attempt $attempt ended with status $status (log $build/eco/route_$attempt.log)"
    }
    puts "eco: route attempt $attempt stopped on a pin without access point"
}

extract_and_report after $build/eco/mcb_eco.odb
report_checks -path_delay max -group_path_count 20 -format end > $build/eco/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/eco/hold_endpoints.rpt
report_design_area
