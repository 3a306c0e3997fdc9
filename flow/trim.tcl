# ==============================================================================
# trim.tcl : second timing ECO on the ECO's routed database
# ==============================================================================
# The ECO stage (eco.tcl) repairs setup by sizing on the extracted wires and
# then routes again the nets of every cell near a changed one. On run 35 that
# route took setup from +0.05 ps back to -37.6 ps, left hold misses and slew
# on 60 pins (record r16). This stage repairs what is left with moves that
# keep the routed wires:
#   - threshold swaps, whose cells have the same outline and pins as the cell
#     they replace (the kit's three threshold libraries differ in their
#     implant layers alone), so no wire changes;
#   - delay buffers ahead of the leaves of the write port's head gate whose
#     registers come about 60 ps before the mean clock arrival;
#   - hold buffers on the few endpoints left.
# Only the nets of new cells, and of cells whose outline changed, are routed
# again.

set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)
file mkdir $build/trim
set eco_db $build/eco/mcb_eco.odb

# extract_parasitics drops the routed wires' patches from the database that
# it reads (eco.tcl), so each extraction runs in a session of its own.
proc extract {tag db} {
    global build flow
    set spef $build/trim/mcb_$tag.spef
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
        openroad -no_init -exit $flow/extract.tcl > $build/trim/extract_$tag.log 2>@1
    return $spef
}
set spef [extract before $eco_db]

read_db $eco_db
source $flow/corners.tcl
set_thread_count 8
set ::clock_tree_built 1
read_sdc $flow/../constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
# One SPEF serves both corners; each corner reads it on its own.
read_spef -corner slow $spef
read_spef -corner fast $spef

set block [ord::get_db_block]
set db    [ord::get_db]

proc report_state {tag} {
    puts "trim: timing $tag"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators -corner slow \
        > $::build/trim/electrical_$tag.rpt
    set count 0
    set source [open $::build/trim/electrical_$tag.rpt]
    foreach line [split [read $source] \n] {
        if {[string match *VIOLATED* $line]} { incr count }
    }
    close $source
    puts "trim: $count slew and capacitance violations at the slow corner ($tag)"
    return $count
}
report_state before

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE BLOCK}} continue
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list $x $y [$master getWidth] [$master getHeight]]
    }
    return $places
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
proc masters {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

remove_fillers
global_route -start_incremental
set before       [cell_places]
set pins_before  [net_pins]
set master_start [masters]

# The kit's name of a cell at another threshold: _L, _R, _SL.
proc at_threshold {master vt} {
    regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master "_ASAP7_75t_$vt" name
    return $name
}

# ------------------------------------------------------------------------------
# Delay ahead of the head gate's early leaves
# ------------------------------------------------------------------------------
# The head gate stands at the corner of its registers' box nearest the clock
# pin (cts.tcl), and on run 35 the write port's head data registers came at
# 238.6 to 267.9 ps at SS on sign-off's parasitics against a mean of 298.5 ps
# over the clock's registers; the clocks check allows 5% of the period
# (47.1 ps) either way for registers on port paths. The same gate clocks the
# head owner and priority registers at about 290 ps, which launch the
# accounting's limit paths, so a delay ahead of the whole gate (tried first:
# +32.1 ps) took setup from -37.6 to -69.2 ps. A delay buffer goes instead
# ahead of each leaf driver under the gate whose earliest register comes
# more than leaf_early before the mean; of the candidates it takes the
# smallest that brings that register within leaf_early of the mean.
set leaf_early 30.0
set gate [$block findInst u_write_port.u_head_gate.u_icg]
if {$gate eq "NULL"} {
    error "trim: the head gate u_write_port.u_head_gate.u_icg is not in the database"
}

# The mean arrival over the clock's registers, as the port budgets count it.
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isSequential]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
}
if {$count == 0} {
    error "trim: no register clock pin has an arrival"
}
set clock_mean [expr {$total / $count}]
puts [format "trim: mean clock arrival %.1f ps at SS over %d registers" $clock_mean $count]

# The database's names carry the timer's escapes already, so they serve as
# patterns as they are.
# Leaf drivers under the gate: buffers whose output net reaches registers.
proc leaves_under {net} {
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend registers $inst
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend leaves {*}[leaves_under $out]
            }
        }
    }
    if {[llength $registers]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst]
            }
        }
    }
    return $leaves
}
proc leaf_earliest {driver} {
    set earliest ""
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

set delayed_leaves 0
foreach leaf [leaves_under [[$gate findITerm GCLK] getNet]] {
    if {[$leaf getName] eq [$gate getName]} continue
    set earliest [leaf_earliest $leaf]
    if {$earliest eq "" || $earliest >= $clock_mean - $leaf_early} continue
    set want [expr {$clock_mean - $leaf_early - $earliest}]
    set input [$leaf findITerm A]
    set feed  [$input getNet]
    set name  trim_leaf_delay_$delayed_leaves
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] $name]
    lassign [$leaf getLocation] lx ly
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    set best ""
    foreach candidate {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
                       HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R} {
        set master [$db findMaster $candidate]
        if {$master eq "NULL"} continue
        $buffer swapMaster $master
        set shift [expr {[leaf_earliest $leaf] - $earliest}]
        set slew [get_property [get_pins "[$leaf getName]/A"] slew_max]
        if {$slew > 60.0} continue
        if {$best eq "" || ([lindex $best 1] < $want && $shift > [lindex $best 1]) ||
            ($shift >= $want && $shift < [lindex $best 1])} {
            set best [list $candidate $shift]
        }
    }
    if {$best eq ""} {
        error "trim: no delay cell keeps the clock slew of [$leaf getName] under 60 ps"
    }
    $buffer swapMaster [$db findMaster [lindex $best 0]]
    puts [format "trim: leaf %s earliest %.1f ps, %s adds %.1f ps (wanted %.1f)" \
        [$leaf getName] $earliest [lindex $best 0] [lindex $best 1] $want]
    incr delayed_leaves
}
puts "trim: $delayed_leaves leaves under the head gate delayed"
report_state head_delay

# ------------------------------------------------------------------------------
# Setup: threshold swaps alone
# ------------------------------------------------------------------------------
# A margin covers the few nets that the route below takes up again.
repair_timing -setup -sequence vt_swap -setup_margin 8 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -max_iterations 3000
report_state setup

# ------------------------------------------------------------------------------
# Slew: drivers to the fastest threshold
# ------------------------------------------------------------------------------
# The 60 pins of run 35 over 0.32 ns sit on nets whose drivers are at the
# low or regular threshold; the same cell at the super-low threshold drives
# harder with the same outline.
proc slew_drivers {} {
    set drivers [dict create]
    report_check_types -max_slew -violators -corner slow > $::build/trim/electrical_pass.rpt
    set source [open $::build/trim/electrical_pass.rpt]
    foreach line [split [read $source] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin_name [lindex $line 0]
        # Brackets in a name are a pattern's character class to the timer.
        set pattern [string map {[ \\[ ] \\]} $pin_name]
        set pin [get_pins -quiet $pattern]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pattern]
            if {$pin eq ""} {
                error "trim: slew report names $pin_name, which is neither pin nor port"
            }
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    close $source
    return [dict keys $drivers]
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set swapped 0
    set drivers [slew_drivers]
    foreach name $drivers {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set current [[$inst getMaster] getName]
        set faster [at_threshold $current SL]
        if {$faster eq $current} continue
        set master [$db findMaster $faster]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
    }
    puts "trim: slew pass $pass, [llength $drivers] drivers, $swapped swapped to the super-low threshold"
    if {$swapped == 0} break
}
set left [report_state slew_swaps]

# What is left sits at the far loads of long nets with many loads: on run
# 35, net11507's driver (BUFx10) switched in 96 ps and its far loads saw
# 363 ps through the wire. The resizer found 3 of the 37 pins. Each such
# net gets one buffer at the centre of its loads over slew_share of the
# limit, driving those loads alone.
set slew_share 0.9
proc far_loads {share} {
    set nets [dict create]
    report_check_types -max_slew -violators -corner slow > $::build/trim/electrical_far.rpt
    set source [open $::build/trim/electrical_far.rpt]
    foreach line [split [read $source] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set nets [get_full_name $net] $net
    }
    close $source
    # Every load of those nets whose slew is over slew_share of the limit.
    set far {}
    dict for {name net} $nets {
        set pins {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $pin slew_max] >= $share * 320.0} {
                lappend pins $pin
            }
        }
        lappend far [list $name $net $pins]
    }
    return $far
}
set far [far_loads $slew_share]
set inserted 0
foreach entry $far {
    lassign $entry net_name net pins
    set violating 0
    set x 0.0
    set y 0.0
    foreach pin $pins {
        if {[get_property $pin slew_max] > 320.0} { incr violating }
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$violating == 0} continue
    set unit [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $pins] / $unit}]
    set y [expr {$y / [llength $pins] / $unit}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net -load_pins $pins \
        -location [list $x $y] -buffer_name trim_slew_$inserted -net_name trim_slew_${inserted}_net
    puts [format "trim: net %s, %d far loads (%d over), buffer at (%.1f, %.1f) um" \
        $net_name [llength $pins] $violating $x $y]
    incr inserted
}
puts "trim: $inserted far-load buffers"
set left [report_state far_loads]

# What is still left is repaired by the resizer, whose new buffers and
# resized cells are routed again below.
if {$left > 0} {
    unset_case_analysis [get_ports test_mode]
    repair_design -max_utilization 70
    set_case_analysis 0 [get_ports test_mode]
    report_state repair_design
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
repair_timing -hold -hold_margin 6 -max_buffer_percent 1 -max_utilization 70
report_state hold

# ------------------------------------------------------------------------------
# Footprints
# ------------------------------------------------------------------------------
# A swapped cell whose outline is the same keeps its place and its wires.
set outline_changed 0
set vt_swaps 0
set master_end [masters]
dict for {name master} $master_end {
    if {![dict exists $master_start $name] || [dict get $master_start $name] eq $master} continue
    set old [$db findMaster [dict get $master_start $name]]
    set new [$db findMaster $master]
    if {[$old getWidth] == [$new getWidth] &&
        [at_threshold [$old getName] R] eq [at_threshold [$new getName] R]} {
        incr vt_swaps
    } else {
        incr outline_changed
    }
}
puts "trim: $vt_swaps threshold swaps in place, $outline_changed cells resized"

# ------------------------------------------------------------------------------
# Legalize the new and resized cells alone
# ------------------------------------------------------------------------------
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
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {20 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
set after [cell_places]
set dirty [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $after $name]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    lappend changed $inst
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
# The ECO's route of run 35 stopped on a pin left without an access point
# beside a moved cell (DRT-1231), so the nets of the cells that touch a
# changed one, within one micron, are routed again too.
set reach [expr {1 * [$block getDbUnitsPerMicron]}]
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE"} continue
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} &&
                ![dict exists $dirty [$net getName]]} {
                dict set dirty [$net getName] $net
                incr neighbours
            }
        }
    }
}
set destroyed 0
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "trim: [llength $changed] cells new or moved, $neighbours nets of neighbours; wires of $destroyed nets removed"

global_route -end_incremental -congestion_iterations 5 -allow_congestion
filler_placement {DECAP* FILLER*}
global_connect

set_thread_count 12
detailed_route \
    -droute_end_iter 30 \
    -output_drc $build/trim/route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1

file mkdir $build/final
write_db  $build/final/mcb_final.odb
write_def $build/final/mcb_final.def

# The stage's own reading of the result, on a fresh extraction.
set spef [extract after $build/final/mcb_final.odb]
read_spef -corner slow $spef
read_spef -corner fast $spef
report_state after
report_checks -path_delay max -group_path_count 20 -format end > $build/trim/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/trim/hold_endpoints.rpt
report_design_area
