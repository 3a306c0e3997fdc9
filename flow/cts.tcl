# ==============================================================================
# cts.tcl : clock trees built by partition from the pin
# ==============================================================================

set build $::env(BUILD_DIR)
read_db $build/place/mcb_placed.odb
source $::env(FLOW_DIR)/corners.tcl

# The tree is built here, so the groups' ideal latencies are not read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The macros are hung on the register tree by the group stage.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256   { set pins {clk} }
        fakeregfile_128x64 { set pins {rclk wclk} }
        default            { continue }
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $inst $pin [$iterm getNet]]
        $iterm disconnect
    }
}
if {[llength $macro_clock_pins] != 12} {
    error "expected 12 macro clock pins, found [llength $macro_clock_pins]"
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The wrapper's ICGx1 took 113 ps at the slow corner on its 299 registers
# (run 8), so each gate is upsized first. Gates and tree buffers are SLVT,
# since with LVT the latest register came at 412.9 ps (run 18).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
detailed_placement -max_displacement {40 60}

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------
# The tree is built here rather than by the tree builder, whose leaves on the
# read buses spanned 196 um and which delayed the register tree by four
# buffers to match its gated trees (run record r14). Leaves of at most 20
# registers keep the TT clock slew under 60 ps on routed wires (run 20). A
# level splits its sinks in up to six parts. A branch longer than max_branch
# gets repeaters, as many on every branch of its level, so that the sinks of
# a tree all pass the same number of stages.
set leaf_size   20
set leaf_span   [expr {40 * $dbu}]
set fanout      6
set max_branch  [expr {130 * $dbu}]
set tree_cell   BUFx16f_ASAP7_75t_SL
set trunk_cell  BUFx24_ASAP7_75t_SL
set buffer_index 0

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
# A sink is {pin x y}, at the centre of its cell.
proc sink_of {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centre_of {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Recursive bisection into parts of at most limit sinks each. The cut is the
# one, across either side, whose larger box is smallest, so that a part does
# not span a macro or the gap between two rows of registers.
proc half_perimeter {x0 y0 x1 y1} {
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc partition {sinks parts limit} {
    set count [llength $sinks]
    if {$parts <= 1 || $count <= 1} {
        return [list $sinks]
    }
    set first [expr {($parts + 1) / 2}]
    set second [expr {$parts - $first}]
    set low [expr {max(1, $count - $second * $limit)}]
    set high [expr {min($count - 1, $first * $limit)}]

    set best_cost ""
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $sinks]
        set xs [lmap sink $sorted {lindex $sink 1}]
        set ys [lmap sink $sorted {lindex $sink 2}]

        # Boxes of every prefix and every suffix
        set prefix {}
        lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 0] [lindex $ys 0]] x0 y0 x1 y1
        foreach x $xs y $ys {
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
            lappend prefix [half_perimeter $x0 $y0 $x1 $y1]
        }
        set suffix {}
        lassign [list [lindex $xs end] [lindex $ys end] [lindex $xs end] [lindex $ys end]] x0 y0 x1 y1
        foreach x [lreverse $xs] y [lreverse $ys] {
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
            lappend suffix [half_perimeter $x0 $y0 $x1 $y1]
        }
        set suffix [lreverse $suffix]

        for {set cut $low} {$cut <= $high} {incr cut} {
            set before [lindex $prefix $cut-1]
            set after [lindex $suffix $cut]
            set cost [expr {max($before, $after) + 0.01 * ($before + $after)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $sorted $cut]
            }
        }
    }
    if {$best_cost eq ""} {
        error "$count sinks do not fit $parts parts of $limit"
    }
    lassign $best sorted cut
    return [concat [partition [lrange $sorted 0 $cut-1] $first $limit] \
                   [partition [lrange $sorted $cut end] $second $limit]]
}

proc levels_for {count} {
    global leaf_size fanout
    set levels 1
    set reach $leaf_size
    while {$reach < $count} {
        incr levels
        set reach [expr {$reach * $fanout}]
    }
    return $levels
}

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------
proc new_buffer {net pins cell x y} {
    global buffer_index dbu
    # The resolver appends a number to the names that it is given.
    set name [get_full_name [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_tree_$buffer_index -net_name clock_tree_$buffer_index]]
    incr buffer_index
    set inst [[ord::get_db_block] findInst $name]
    set output [[$inst findITerm Y] getNet]
    $output setSigType CLOCK
    return [list $name [$output getName]]
}

proc driver_location {net} {
    set db_net [[ord::get_db_block] findNet $net]
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts depth levels of buffers between the driver of net and its sinks. The
# last level is the leaves, each within leaf_span.
proc build_tree {net below depth {toward_driver 0}} {
    global fanout leaf_size leaf_span max_branch tree_cell trunk_cell
    if {$depth == 0} {
        return
    }
    set count [llength $below]
    if {$depth == 1} {
        set limit $leaf_size
        set span [half_perimeter {*}[box_of $below]]
        set parts [expr {max(int(ceil($count / double($limit))), int(ceil($span / double($leaf_span))))}]
    } else {
        set limit [expr {$leaf_size * int(pow($fanout, $depth - 2))}]
        set spread [expr {int(ceil(pow($count / double($leaf_size), 1.0 / $depth) - 1e-9))}]
        set parts [expr {min($fanout, max($spread, int(ceil($count / double($limit)))))}]
    }
    set groups [partition $below $parts $limit]

    lassign [driver_location $net] driver_x driver_y
    set places {}
    set longest 0
    foreach group $groups {
        lassign [centre_of $group] x y
        set longest [expr {max($longest, abs($x - $driver_x) + abs($y - $driver_y))}]
        if {$toward_driver && $depth > 1} {
            # The point of the group's box nearest the driver, so that a
            # scattered tree does not run out to a centre and back. Where the
            # driver stands inside the box, as a clock gate does, the buffer
            # stands beside it and spares the gate a long wire.
            lassign [box_of $group] x0 y0 x1 y1
            set x [expr {min(max($driver_x, $x0), $x1)}]
            set y [expr {min(max($driver_y, $y0), $y1)}]
        }
        lappend places [list $x $y]
    }
    set repeaters [expr {max(0, int(ceil($longest / double($max_branch))) - 1)}]

    foreach group $groups place $places {
        lassign $place x y
        set cell [expr {$depth > 2 ? $trunk_cell : $tree_cell}]
        lassign [new_buffer $net [lmap sink $group {lindex $sink 0}] $cell $x $y] head head_net
        for {set step $repeaters} {$step >= 1} {incr step -1} {
            set fraction [expr {double($step) / ($repeaters + 1)}]
            set rx [expr {round($driver_x + ($x - $driver_x) * $fraction)}]
            set ry [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
            lassign [new_buffer $net [get_pins $head/A] $trunk_cell $rx $ry] head
        }
        build_tree $head_net $group [expr {$depth - 1}] $toward_driver
    }
}

# A root buffer stands at the clock pin, so that the port drives one short
# wire.
proc root_buffer {port} {
    global trunk_cell dbu
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    return [lindex [new_buffer $port $loads $trunk_cell $x $y] 1]
}

# ------------------------------------------------------------------------------
# Gated trees
# ------------------------------------------------------------------------------
# Each gate stands where the way from its clock pin through it to its
# farthest register is shortest, counted in x plus y. Three places are
# weighed: where placement put it, beside the logic of its enable; the mean
# of its registers; and the point nearest where placement put it on a
# shortest way from the pin to the registers' box, from which every register
# is as far from the pin, through the gate, as it is directly. The first of
# them within gate_slack of the shortest is taken. On run 34 the write
# port's head gate stood at the north edge while its 345 registers lay round
# (45, 41) um, and its latest register came at 385.6 ps, 120 ps after the
# free-running tree's latest; the balance then brought every branch up to
# it. Moved onto the way from the pin, its enable from wr_valid missed setup
# by 153 ps, so the mean comes before that point when both are as short.
# The cell-store write registers of banks 0 and 1 came 60 ps after the mean
# arrival with their gates at the north edge.
set row_width  [expr {30 * $dbu}]
set gate_slack [expr {10 * $dbu}]
proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}
proc way_length {pin_x pin_y x y sinks} {
    set farthest 0
    foreach sink $sinks {
        set farthest [expr {max($farthest, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
    }
    return [expr {abs($x - $pin_x) + abs($y - $pin_y) + $farthest}]
}
set gate_sinks [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach load [get_pins -of_objects [get_nets [$gated getName]] -filter "direction == input"] {
        if {[string match ICG* [get_property [get_cells -of_objects $load] ref_name]]} {
            error "clock gate [$inst getName] drives another clock gate"
        }
        lappend sinks [sink_of $load]
    }
    dict set gate_sinks [$inst getName] $sinks

    # A gate whose registers lie in a row, such as a read bus along the pins,
    # is moved to their centre. Placement left two of them 75 um from it.
    lassign [box_of $sinks] x0 y0 x1 y1
    set master [$inst getMaster]
    set clock_terms [[[$inst findITerm CLK] getNet] getBTerms]
    if {min($x1 - $x0, $y1 - $y0) <= $row_width} {
        lassign [centre_of $sinks] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    } elseif {[llength $clock_terms] == 1} {
        set pin_box [[lindex [[lindex $clock_terms 0] getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set box [$inst getBBox]
        set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near_x [clamp $pin_x $x0 $x1]
        set near_y [clamp $pin_y $y0 $y1]
        set way_x [clamp $gate_x [expr {min($pin_x, $near_x)}] [expr {max($pin_x, $near_x)}]]
        set way_y [clamp $gate_y [expr {min($pin_y, $near_y)}] [expr {max($pin_y, $near_y)}]]
        set places [list [list $gate_x $gate_y] [centre_of $sinks] [list $way_x $way_y]]
        set lengths [lmap place $places {way_length $pin_x $pin_y {*}$place $sinks}]
        set shortest [tcl::mathfunc::min {*}$lengths]
        foreach place $places length $lengths {
            if {$length <= $shortest + $gate_slack} {
                lassign $place x y
                break
            }
        }
        puts [format "gate %s: way %.1f um where placed, %.1f at the mean, %.1f on the way; moved %.1f um" \
            [$inst getName] {*}[lmap length $lengths {expr {$length / double($dbu)}}] \
            [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
}
detailed_placement -max_displacement {40 60}

dict for {name sinks} $gate_sinks {
    set gated [[[$block findInst $name] findITerm GCLK] getNet]
    set depth [levels_for [llength $sinks]]
    build_tree [$gated getName] $sinks $depth 1
    puts [format "gate %-48s %4d registers, %d levels at %s" $name [llength $sinks] $depth \
        [lmap value [[$block findInst $name] getLocation] {format %.1f [expr {$value / double($dbu)}]}]]
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# The free-running registers of each clock get a tree under a root buffer at
# the clock pin. The clock gates stay on the root net for now.
set root_nets {}
foreach port {clk_core clk_pfc clk_reg} {
    set root_net [root_buffer $port]
    dict set root_nets $port $root_net
    set sinks {}
    foreach load [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
        if {![string match ICG* [get_property [get_cells -of_objects $load] ref_name]]} {
            lappend sinks [sink_of $load]
        }
    }
    set depth [levels_for [llength $sinks]]
    build_tree $root_net $sinks $depth
    puts [format "clock %-8s %5d registers, %d levels below the root" $port [llength $sinks] $depth]
}

# ------------------------------------------------------------------------------
# Gate feeds
# ------------------------------------------------------------------------------
# Gates within feed_reach of each other share a feed buffer beside them. Each
# feed has a driver of its own beside the root, so that no driver carries more
# than one long wire, and repeaters as above. A cell-store bank's gates share
# a feed with bank gates alone, so that the branch balance below can bring
# their registers to the mean arrival on their own: on run 34 the gates of
# banks 0 and 1 shared one with the head gate, whose balance stage put their
# registers 32 ps after the mean.
set feed_reach [expr {25 * $dbu}]
set root_net [dict get $root_nets clk_core]
set feeds {}
proc is_bank_gate {load} {
    return [string match {u_cell_store.bank*.u_gate.u_icg} [get_full_name [get_cells -of_objects $load]]]
}
foreach load [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
    if {![string match ICG* [get_property [get_cells -of_objects $load] ref_name]]} continue
    set sink [sink_of $load]
    set placed 0
    for {set i 0} {$i < [llength $feeds]} {incr i} {
        set first [lindex $feeds $i 0]
        if {[is_bank_gate [lindex $first 0]] != [is_bank_gate $load]} continue
        if {abs([lindex $sink 1] - [lindex $first 1]) + abs([lindex $sink 2] - [lindex $first 2]) <= $feed_reach} {
            lset feeds $i [concat [lindex $feeds $i] [list $sink]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend feeds [list $sink]
    }
}

lassign [driver_location $root_net] root_x root_y
foreach group $feeds {
    lassign [centre_of $group] x y
    lassign [new_buffer $root_net [lmap sink $group {lindex $sink 0}] $trunk_cell $x $y] head
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set repeaters [expr {max(0, int(ceil($distance / double($max_branch))) - 1)}]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set rx [expr {round($root_x + ($x - $root_x) * $fraction)}]
        set ry [expr {round($root_y + ($y - $root_y) * $fraction)}]
        lassign [new_buffer $root_net [get_pins $head/A] $trunk_cell $rx $ry] head
    }
    new_buffer $root_net [get_pins $head/A] $trunk_cell $root_x [expr {$root_y + 2 * $dbu}]
}
puts "gate feeds: [llength $feeds]"
detailed_placement -max_displacement {40 60}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------
# Each branch from the root of clk_core is brought, by stages at its head, to
# end with its latest register outside the groups within branch_margin of the
# latest of all. A branch that clocks cell-store write registers alone is
# brought to the mean arrival of the registers outside the groups instead,
# since those registers stand at the nominal arrival with no group of their
# own. The group stage then balances single leaves.
set branch_margin 20.0
set balance_cell  BUFx16f_ASAP7_75t_SL
set stage_guess   16.0
# Register names of the scheduled groups, and the cell-store write registers,
# which are balanced apart
set group_patterns {u_cell_store.*cell_wreg* u_desc_store.*desc_wreg* u_desc_store.*bypass*
                    u_accounting.*occupancy* u_accounting.*at_limit*}

proc branch_registers {head} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[[$block findInst $head] findITerm Y] getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach load [[lindex $nets $i] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend found [sta::find_pin "[$inst getName]/[[$load getMTerm] getName]"]
            }
        }
    }
    return $found
}

proc arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc nominal_mean {} {
    global nominal_pins
    set everything {}
    dict for {head pins} $nominal_pins {
        lappend everything {*}[arrivals $pins]
    }
    return [mean $everything]
}

# Registers of each branch, outside the groups and cell-store write registers
set nominal_pins [dict create]
set bank_pins    [dict create]
foreach load [[$block findNet $root_net] getITerms] {
    if {![$load isInputSignal]} continue
    set head [[$load getInst] getName]
    dict set nominal_pins $head {}
    dict set bank_pins $head {}
    foreach pin [branch_registers $head] {
        set name [get_full_name $pin]
        set grouped 0
        foreach pattern $group_patterns {
            if {[string match $pattern $name]} {
                set grouped 1
            }
        }
        if {!$grouped} {
            dict lappend nominal_pins $head $pin
        } elseif {[string match u_cell_store.*cell_wreg* $name]} {
            dict lappend bank_pins $head $pin
        }
    }
}

proc add_stages {head count} {
    global balance_cell balance_index
    for {set n 0} {$n < $count} {incr n} {
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $head/A] \
            -buffer_name clock_balance_$balance_index -net_name clock_balance_$balance_index
        incr balance_index
    }
}

set balance_index 0
estimate_parasitics -placement
dict for {head pins} $nominal_pins {
    if {[llength $pins] > 0} {
        puts [format "branch %-22s %5d registers, latest %.1f ps before balance" $head \
            [llength $pins] [tcl::mathfunc::max {*}[arrivals $pins]]]
    }
}

# The first pass takes a stage as stage_guess and rounds down, the second
# corrects with the delay that the first pass gave.
set stage_delay $stage_guess
foreach pass {0 1} {
    set latest [dict create]
    dict for {head pins} $nominal_pins {
        if {[llength $pins] > 0} {
            dict set latest $head [tcl::mathfunc::max {*}[arrivals $pins]]
        }
    }
    set target [expr {[tcl::mathfunc::max {*}[dict values $latest]] - $branch_margin}]
    if {$pass == 1} {
        set moved [expr {[dict get $latest $probe] - [dict get $first_latest $probe]}]
        if {[dict get $first_count $probe] > 0} {
            set stage_delay [expr {$moved / [dict get $first_count $probe]}]
        }
        puts [format "balance stage: %.1f ps" $stage_delay]
    }
    set counts [dict create]
    dict for {head time} $latest {
        set count [expr {max(0, int(floor(($target - $time) / $stage_delay)))}]
        dict set counts $head $count
        add_stages $head $count
    }
    if {$pass == 0} {
        set first_latest $latest
        set first_count $counts
        set probe [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
    estimate_parasitics -placement
}

# The cell-store write registers hang on gates round the macros, and their
# mean can come later than the registers outside the groups. All branches
# outside the groups are then delayed alike until that mean is at most
# bank_lead after theirs.
set bank_lead 10.0
set bank_only [dict create]
dict for {head pins} $bank_pins {
    if {[llength $pins] > 0 && [llength [dict get $nominal_pins $head]] == 0} {
        dict set bank_only $head $pins
    }
}
set bank_arrivals {}
dict for {head pins} $bank_only {
    lappend bank_arrivals {*}[arrivals $pins]
}
set lag [expr {[mean $bank_arrivals] - $bank_lead - [nominal_mean]}]
if {$lag > $stage_delay / 2} {
    set count [expr {int(round($lag / $stage_delay))}]
    dict for {head pins} $nominal_pins {
        if {[llength $pins] > 0} {
            add_stages $head $count
        }
    }
    estimate_parasitics -placement
}
set nominal [nominal_mean]
dict for {head pins} $bank_only {
    set count [expr {max(0, int(round(($nominal - [mean [arrivals $pins]]) / $stage_delay)))}]
    add_stages $head $count
}
estimate_parasitics -placement

dict for {head pins} $nominal_pins {
    if {[llength $pins] > 0} {
        puts [format "branch %-22s %5d registers, latest %.1f ps" $head [llength $pins] \
            [tcl::mathfunc::max {*}[arrivals $pins]]]
    }
}
dict for {head pins} $bank_pins {
    if {[llength $pins] > 0} {
        puts [format "branch %-22s %5d cell-store write registers, mean %.1f ps" $head \
            [llength $pins] [mean [arrivals $pins]]]
    }
}
puts [format "mean arrival outside the groups %.1f ps" [nominal_mean]]
puts "tree buffers: $buffer_index, balance stages: $balance_index"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement -max_displacement {40 60}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
write_db $build/cts/mcb_cts_tree.odb
