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
#   - delay buffers ahead of the clock leaves whose port registers come more
#     than leaf_early before the mean clock arrival;
#   - a repeater for the far loads of a long routed clock wire on the way to
#     the latest registers;
#   - hold buffers on the few endpoints left.
# Only the nets of new cells, and of cells whose outline changed, are routed
# again. This session times the slow corner alone and hold is repaired in a
# fast-corner session of its own (trim_hold.tcl), as sign-off times them
# (corner_one.tcl gives the reason).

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
set corner_name slow
source $flow/corner_one.tcl
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7
# The SDC picks the register that its port budgets count from when it is
# read, so the extracted wires go in first.
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow/../constraints/func.sdc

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
# Delay ahead of early port leaves
# ------------------------------------------------------------------------------
# The clocks check holds every register on a port path within 5% of the
# period (47.1 ps) of the mean clock arrival, at every corner. On run 35 the
# write port's head data registers came 31 to 60 ps early behind their clock
# gate, and after the first trim four crossbar read registers 47.7 ps early.
# A delay ahead of a whole gate also delays the registers that launch the
# accounting's limit paths (tried first: setup -37.6 to -69.2 ps), so a
# delay buffer goes ahead of each leaf driver whose earliest port register
# comes more than leaf_early before the mean. Of the candidates it takes the
# smallest that brings that register within leaf_early of the mean, keeps
# the latest port register of the leaf within leaf_early after it and the
# clock slew under 60 ps.
set leaf_early 30.0

# Latencies and mean as the SDC's port budgets count them (midway between
# early and late), in ps.
lassign [::clock_arrival::measure clk_core] clock_name latencies means
if {[dict size $means] != 1} {
    error "trim: no propagated mean arrival for clk_core"
}
set clock_mean [expr {[lindex $means 1] * 1e12}]
# The timer's names carry no escapes; the database's (and so the keys here)
# escape the brackets of bus bits.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set arrival   [dict create]
set clock_pin [dict create]
dict for {pin corners} $latencies {
    set full [db_name [sta::get_full_name $pin]]
    dict set arrival   [file dirname $full] [expr {[lindex $corners 1] * 1e12}]
    dict set clock_pin [file dirname $full] [file tail $full]
}
puts [format "trim: mean clock arrival %.1f ps at SS over %d registers" $clock_mean [dict size $arrival]]

# Registers on port paths: ends of paths from the inputs, starts of paths to
# the outputs.
set port_registers [dict create]
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [db_name [get_full_name [get_property $path endpoint]]]
    if {[string first / $name] < 0} continue
    dict set port_registers [file dirname $name] 1
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [db_name [get_full_name [get_property $path startpoint]]]
    if {[string first / $name] < 0} continue
    dict set port_registers [file dirname $name] 1
}
puts "trim: [dict size $port_registers] registers on port paths"

# The leaf driver of each early port register of the clock.
set leaf_registers [dict create]
set early 0
dict for {name time} $arrival {
    if {![dict exists $port_registers $name] || $time >= $clock_mean - $leaf_early} continue
    incr early
    set inst [$block findInst $name]
    set driver ""
    foreach iterm [[[$inst findITerm [dict get $clock_pin $name]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        puts "trim: $name is early at [format %.1f $time] ps, with no leaf buffer to delay"
        continue
    }
    dict lappend leaf_registers [$driver getName] $name
}
puts "trim: $early early port registers under [dict size $leaf_registers] leaves"

# The leaf gets a delay buffer ahead of it, the candidate that adds the
# least that brings its earliest sink the wanted amount later while its
# latest moves no more than room and its clock slew stays under 60 ps. The
# sinks are clock pin names, earliest first.
proc delay_leaf {leaf_name first want room tag} {
    global block db delayed_leaves
    set leaf  [$block findInst $leaf_name]
    set start [get_property [get_pins $first] arrival_max_rise]

    # The tree's cells and nets are dont_touch for the resizer, not for this.
    set input [$leaf findITerm A]
    set feed  [$input getNet]
    set leaf_kept [$leaf isDoNotTouch]
    set feed_kept [$feed isDoNotTouch]
    $leaf setDoNotTouch 0
    $feed setDoNotTouch 0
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
        set shift [expr {[get_property [get_pins $first] arrival_max_rise] - $start}]
        set slew [get_property [get_pins "$leaf_name/A"] slew_max]
        if {$slew > 60.0 || $shift > $room} continue
        if {$best eq "" || ([lindex $best 1] < $want && $shift > [lindex $best 1]) ||
            ($shift >= $want && $shift < [lindex $best 1])} {
            set best [list $candidate $shift]
        }
    }
    if {$best eq ""} {
        $input disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        $input connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $leaf setDoNotTouch $leaf_kept
        $feed setDoNotTouch $feed_kept
        puts [format "trim: leaf %s left as it is, no delay cell keeps its clock slew under 60 ps and its latest %s within %.1f ps" \
            $leaf_name $tag $room]
        return
    }
    $buffer swapMaster [$db findMaster [lindex $best 0]]
    foreach object [list $leaf $buffer] { $object setDoNotTouch $leaf_kept }
    foreach object [list $feed $net] { $object setDoNotTouch $feed_kept }
    puts [format "trim: leaf %s, earliest %s %.1f ps, %s adds %.1f ps (wanted %.1f, room %.1f)" \
        $leaf_name $tag $start [lindex $best 0] [lindex $best 1] $want $room]
    incr delayed_leaves
}

set delayed_leaves 0
dict for {leaf_name early_registers} $leaf_registers {
    set leaf [$block findInst $leaf_name]
    set registers {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $port_registers $name] && [dict exists $arrival $name]} {
            lappend registers $name
        }
    }
    set first [lindex $registers 0]
    set last  [lindex $registers 0]
    foreach name $registers {
        if {[dict get $arrival $name] < [dict get $arrival $first]} { set first $name }
        if {[dict get $arrival $name] > [dict get $arrival $last]}  { set last $name }
    }
    set want [expr {$clock_mean - $leaf_early - [dict get $arrival $first]}]
    set room [expr {$clock_mean + $leaf_early - [dict get $arrival $last]}]
    delay_leaf $leaf_name "$first/[dict get $clock_pin $first]" $want $room "port register"
}
puts "trim: $delayed_leaves leaves delayed"
report_state leaf_delay

# ------------------------------------------------------------------------------
# Late branches: a repeater on long routed clock wires
# ------------------------------------------------------------------------------
# The project's clock report holds the sinks of clk_core outside the
# scheduled groups, the cell-store and descriptor read clocks among them, to
# an insertion delay of 350 ps and a skew of 80 ps at SS.
# On run 36 its 30 latest registers (343 to 357 ps) sat behind one net of
# the cell store's stage gate, a BUFx24 whose four loads stand up to 85 um
# from it. The router took its west branch 36 um north over the macros and
# back, 160 um of wire, so its far loads saw 54 to 58 ps of wire and 165 to
# 176 ps of slew at SS where placement had estimated 14 ps (record r18). The
# tree stage sees only placement estimates; here the routed wires are known.
# Every clock net on the way to a register later than late_limit, whose
# routed wire to a load takes more than wire_limit, gets a repeater for
# those far loads alone, halfway from its driver to their centre, unless
# every load of the net is far (a repeater would then only add a stage).
# wire_limit is about a stage and a half of the tree (a BUFx24 at SS takes
# about 25 ps); late_limit leaves 15 ps under the report's 350.
set late_limit 335.0
set wire_limit 40.0
set late_cell  BUFx24_ASAP7_75t_SL
# Register names of the scheduled groups, as the SDC defines them
set group_patterns {u_desc_store.*desc_wreg* u_desc_store.*bypass*
                    u_accounting.*occupancy* u_accounting.*at_limit*}

proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# The macro clock pins at nominal arrival are sinks too, though the port
# budgets' arrival leaves macros out.
proc nominal_sinks {} {
    global arrival clock_pin group_patterns block
    set sinks {}
    dict for {name time} $arrival {
        set grouped 0
        foreach pattern $group_patterns {
            if {[string match $pattern $name]} { set grouped 1 }
        }
        if {!$grouped} {
            lappend sinks [[$block findInst $name] findITerm [dict get $clock_pin $name]]
        }
    }
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeram7_256x256   { lappend sinks [$inst findITerm clk] }
            fakeregfile_128x64 { lappend sinks [$inst findITerm rclk] }
        }
    }
    return $sinks
}

set late_registers 0
set far_loads [dict create]
foreach load [nominal_sinks] {
    if {[pin_arrival $load] <= $late_limit} continue
    incr late_registers
    while {1} {
        set net [$load getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set wire [expr {[pin_arrival $load] - [pin_arrival $driver]}]
        if {$wire > $wire_limit} {
            set key [$net getName]
            if {![dict exists $far_loads $key] || [lsearch -exact [dict get $far_loads $key] $load] < 0} {
                dict lappend far_loads $key $load
            }
        }
        set next [[$driver getInst] findITerm A]
        if {$next eq "NULL"} { set next [[$driver getInst] findITerm CLK] }
        if {$next eq "NULL"} break
        set load $next
    }
}
puts [format "trim: %d sinks of clk_core outside the groups after %.1f ps at SS" $late_registers $late_limit]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set late_repeaters 0
dict for {net_name loads} $far_loads {
    set net    [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    set wires [lmap load $loads {format %.1f [expr {[pin_arrival $load] - [pin_arrival $driver]}]}]
    if {[llength $loads] >= $inputs} {
        puts "trim: net $net_name, all $inputs loads far ($wires ps), left as it is"
        continue
    }
    lassign [centre [$driver getInst]] dx dy
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        lassign [centre [$load getInst]] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
    }
    set x [expr {round(($dx + $sx / [llength $loads]) / 2.0)}]
    set y [expr {round(($dy + $sy / [llength $loads]) / 2.0)}]

    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set name   trim_late_branch_$late_repeaters
    set master [$db findMaster $late_cell]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    foreach load $loads {
        set inst [$load getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $load disconnect
        $load connect $out
        $inst setDoNotTouch $inst_kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach object [list $net $out] { $object setDoNotTouch $kept }
    $buffer setDoNotTouch [[$driver getInst] isDoNotTouch]
    puts [format "trim: net %s, %d of %d loads far (%s ps); %s at (%.1f, %.1f) um drives them" \
        $net_name [llength $loads] $inputs [join $wires {, }] $late_cell \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr late_repeaters
}
puts "trim: $late_repeaters late branches repeated"
report_state late_branch

# ------------------------------------------------------------------------------
# Late stages and early leaves of the nominal sinks
# ------------------------------------------------------------------------------
# The group stage brings each branch to its offset with BUFx2 stages ahead
# of its head, on placement estimates. On the routed wires a nominal sink
# can still come after late_limit, or so early that the skew passes 80 ps.
# A late sink behind such a stage loses the stage nearest to it, when every
# sink behind that stage then stays at or after early_limit. A leaf whose
# sinks start before early_limit gets a delay buffer, as a port leaf above,
# that keeps its latest sink within late_limit. early_limit stands 70 ps
# before the latest nominal sink, or before late_limit if that is later,
# which leaves 10 ps of the report's 80. On run 44's routed database the
# latest sink came at 344.9 ps and eight leaves of configuration registers
# at 267.7 to 272 ps.
set latest_sink [tcl::mathfunc::max {*}[lmap sink [nominal_sinks] {pin_arrival $sink}]]
set early_limit [expr {max($latest_sink, $late_limit) - 70.0}]
puts [format "trim: latest nominal sink %.1f ps, early limit %.1f ps" $latest_sink $early_limit]

proc upstream {iterm} {
    set found {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend found $inst
        set next [$inst findITerm A]
        if {$next eq "NULL"} { set next [$inst findITerm CLK] }
        if {$next eq "NULL"} break
        set iterm $next
    }
    return $found
}

proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

set behind     [dict create]
set late_stage [dict create]
foreach sink [nominal_sinks] {
    set time [pin_arrival $sink]
    set nearest ""
    foreach inst [upstream $sink] {
        if {![string match stage_* [$inst getName]]} continue
        dict lappend behind [$inst getName] $time
        if {$nearest eq ""} { set nearest $inst }
    }
    if {$time > $late_limit && $nearest ne ""} {
        dict set late_stage [$nearest getName] $nearest
    }
}

set removed_stages 0
dict for {name inst} $late_stage {
    set in   [[$inst findITerm A] getNet]
    set out  [[$inst findITerm Y] getNet]
    set gain [expr {[pin_arrival [first_load $out]] - [pin_arrival [$inst findITerm A]]}]
    set earliest [tcl::mathfunc::min {*}[dict get $behind $name]]
    if {$earliest - $gain < $early_limit} {
        puts [format "trim: stage %s kept, its earliest sink %.1f ps less %.1f ps comes before %.1f ps" \
            $name $earliest $gain $early_limit]
        continue
    }
    set in_kept [$in isDoNotTouch]
    $in setDoNotTouch 0
    foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in
        $load setDoNotTouch $load_kept
    }
    $in setDoNotTouch $in_kept
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    puts [format "trim: stage %s removed, %.1f ps earlier for %d sinks from %.1f ps" \
        $name $gain [llength [dict get $behind $name]] $earliest]
    incr removed_stages
}
puts "trim: $removed_stages late stages removed"

set early_leaves [dict create]
foreach sink [nominal_sinks] {
    if {[pin_arrival $sink] >= $early_limit} continue
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    dict set early_leaves [[$driver getInst] getName] [$sink getNet]
}
dict for {leaf_name net} $early_leaves {
    set times {}
    set first ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set time [pin_arrival $iterm]
        lappend times $time
        if {$first eq "" || $time < [pin_arrival $first]} { set first $iterm }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set room [expr {$late_limit - [tcl::mathfunc::max {*}$times]}]
    if {$room <= 0} {
        puts [format "trim: leaf %s left as it is, its latest sink is after %.1f ps" $leaf_name $late_limit]
        continue
    }
    delay_leaf $leaf_name "[[$first getInst] getName]/[[$first getMTerm] getName]" \
        [expr {$early_limit - $earliest}] $room "sink"
}
puts "trim: $delayed_leaves leaves delayed in all"
report_state nominal_balance

# ------------------------------------------------------------------------------
# Setup: threshold swaps alone
# ------------------------------------------------------------------------------
# A margin covers the few nets that the route below takes up again.
repair_timing -setup -sequence vt_swap -setup_margin 12 \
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
#
# A net is taken when a load is over slew_trigger of the limit at this
# corner, not at the limit itself: run 38's two nets read 309 ps here and
# failed sign-off at the fast corner with 329 ps, since the fast corner's
# input pins load the wire more (6.5 % on those nets).
set slew_share 0.9
set slew_trigger 0.95
proc far_loads {share trigger} {
    set nets [dict create]
    set_max_transition [expr {$trigger * 320.0}] [current_design]
    report_check_types -max_slew -violators -corner slow > $::build/trim/electrical_far.rpt
    set_max_transition 320.0 [current_design]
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
set far [far_loads $slew_share $slew_trigger]
set inserted 0
foreach entry $far {
    lassign $entry net_name net pins
    set violating 0
    set x 0.0
    set y 0.0
    foreach pin $pins {
        if {[get_property $pin slew_max] > $slew_trigger * 320.0} { incr violating }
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
# Hold at the fast corner
# ------------------------------------------------------------------------------
# The repair runs on a copy of this database in a fast-corner session, and
# its new buffers and connections are replayed here.
set mid_db $build/trim/mcb_trim_setup.odb
write_db $mid_db
set mid_spef [extract setup $mid_db]
set replay $build/trim/hold_replay.tcl
file delete $replay
exec env TRIM_DB=$mid_db TRIM_SPEF=$mid_spef TRIM_REPLAY=$replay \
    openroad -no_init -exit $flow/trim_hold.tcl > $build/trim/hold.log 2>@1
if {![file exists $replay]} {
    error "trim: the hold session wrote no changes (trim/hold.log)"
}

proc trim_net {name type} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
}
proc trim_inst {name master x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc trim_master {name master} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
proc trim_connect {name pin net} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [[ord::get_db_block] findNet $net]
}
proc trim_disconnect {name pin} {
    [[[ord::get_db_block] findInst $name] findITerm $pin] disconnect
}
proc trim_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect [[ord::get_db_block] findNet $net]
}
proc trim_remove_inst {name} {
    odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}
proc trim_remove_net {name} {
    odb::dbNet_destroy [[ord::get_db_block] findNet $name]
}
source $replay
report_state hold

# Hold buffers can lengthen slow paths that the fast session does not time.
repair_timing -setup -sequence vt_swap -setup_margin 12 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -max_iterations 3000
report_state setup_after_hold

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
# The stage's own reading of the result, on a fresh extraction, in a
# session for each corner.
set spef [extract after $build/final/mcb_final.odb]
report_design_area

# The route takes a few ps back from the paths near its changes (run 36:
# +12.0 ps before it, -0.4 ps after), so the slow corner gets one more round
# of threshold swaps on the extracted wires.
file rename -force $build/final/mcb_final.odb $build/trim/mcb_routed.odb
file rename -force $build/final/mcb_final.def $build/trim/mcb_routed.def
set swaps $build/trim/swaps.tcl
file delete $swaps
exec env TRIM_DB=$build/trim/mcb_routed.odb TRIM_SPEF=$spef TRIM_CORNER=slow \
    TRIM_SWAP_OUT=$swaps \
    openroad -no_init -exit $flow/trim_hold.tcl > $build/trim/swap.log 2>@1
puts [exec grep -A2 "after threshold swaps" $build/trim/swap.log]
exec env TRIM_DB=$build/trim/mcb_routed.odb TRIM_SWAPS=$swaps TRIM_OUT=$build/final/mcb_final \
    openroad -no_init -exit $flow/trim_swap.tcl > $build/trim/swap_apply.log 2>@1
foreach corner {slow fast} {
    exec env TRIM_DB=$build/final/mcb_final.odb TRIM_SPEF=$spef TRIM_CORNER=$corner \
        openroad -no_init -exit $flow/trim_hold.tcl > $build/trim/after_$corner.log 2>@1
    puts "trim: $corner corner after the route"
    puts [exec grep -A5 "timing before" $build/trim/after_$corner.log]
}
