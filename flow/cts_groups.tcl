# ==============================================================================
# cts_groups.tcl : macro clock pins and scheduled group branches
# ==============================================================================

package require struct::set

set build $::env(BUILD_DIR)
read_db $build/cts/mcb_cts_tree.odb
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins left off the tree
# ------------------------------------------------------------------------------
set macro_group {clk bank_sinks rclk bank_sinks wclk desc_write}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256   { set pins {clk} }
        fakeregfile_128x64 { set pins {rclk wclk} }
        default            { continue }
    }
    foreach pin $pins {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "macro clock pin [$inst getName]/$pin is already connected"
        }
        lappend macro_clock_pins [list $inst $pin]
    }
}
if {[llength $macro_clock_pins] != 12} {
    error "expected 12 macro clock pins, found [llength $macro_clock_pins]"
}

# ------------------------------------------------------------------------------
# Register clock pins of clk_core
# ------------------------------------------------------------------------------
proc clock_pins {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern] {
            lappend found [get_full_name $pin]
        }
    }
    return [lsort -unique $found]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set group_patterns {
    bank_sinks {u_cell_store.*cell_wreg*/CLK}
    desc_write {u_desc_store.*desc_wreg*/CLK u_desc_store.*bypass*/CLK}
    accounting {u_accounting.*occupancy*/CLK u_accounting.*at_limit*/CLK}
}
set group_offset {bank_sinks 0 desc_write 120 accounting 120}

set grouped {}
dict for {group patterns} $group_patterns {
    dict set group_pins $group [clock_pins $patterns]
    if {[llength [dict get $group_pins $group]] == 0} {
        error "scheduled group $group matches no register"
    }
    set grouped [concat $grouped [dict get $group_pins $group]]
}

# Clock gates are left out, since their pins arrive a stage ahead of the
# registers that they clock.
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend core_pins [get_full_name $pin]
}
set nominal_pins [lsort [struct::set difference $core_pins $grouped]]
set nominal [mean_arrival $nominal_pins]
puts [format "nominal arrival at slow corner: %.1f ps over %d registers" \
    $nominal [llength $nominal_pins]]

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each macro pin gets a tree buffer of its own, fed from the input of the
# leaf that clocks the nearest free-running register, so that the pin's 25 fF
# loads no register leaf and arrives with the leaves.
proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only registers on the free-running clock qualify, found by following the
# tree's buffers down from the port.
set free_nets [list [[$block findBTerm clk_core] getNet]]
for {set i 0} {$i < [llength $free_nets]} {incr i} {
    foreach load [[lindex $free_nets $i] getITerms] {
        set cell [[$load getInst] getMaster]
        if {[string match BUF* [$cell getName]] && [$load isInputSignal]} {
            set output [[$load getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend free_nets [$output getNet]
            }
        }
    }
}
set free_registers {}
foreach net $free_nets {
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            lappend free_registers [$load getInst]
        }
    }
}
puts "registers on the free-running clk_core: [llength $free_registers]"

set index 0
set nominal_heads {}
set pin_drives {}
foreach entry $macro_clock_pins {
    lassign $entry inst pin
    set iterm [$inst findITerm $pin]
    lassign [pin_location $iterm] px py

    set best ""
    set best_distance 1e30
    foreach register $free_registers {
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $px) + abs($ry - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $register
        }
    }

    # A descriptor bank's buffer stands beside that register, the nearest
    # placed point to the pin, takes the input of the register's leaf and
    # drives a short wire to the pin's 25 fF. A cell-store bank's buffer
    # stands beside its bank's first write-register gate and takes that
    # gate's clock: the bank's write data comes from the gated registers,
    # which the tree clocks earlier than the free-running leaves at the fast
    # corner, so the bank is clocked ahead of its nominal arrival here and
    # brought back to it by delay stages below, which track the gated branch
    # across corners. The buffer, not the gates' clock net, drives the long
    # wire to the pin.
    lassign [$best getLocation] lx ly
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set bank [string range [$inst getName] 0 [expr {[string first ".u_sram" [$inst getName]] - 1}]]
        set tap ""
        foreach gate [$block getInsts] {
            if {[string match ICG* [[$gate getMaster] getName]] &&
                [string first "$bank.entry" [$gate getName]] == 0} {
                set tap [[$gate findITerm CLK] getNet]
                lassign [$gate getLocation] lx ly
                break
            }
        }
        if {$tap eq "" || $tap eq "NULL"} {
            error "no write-register clock gate found for [$inst getName]"
        }
    } else {
        set leaf [[[$best findITerm CLK] getNet] getFirstOutput]
        set tap [[[$leaf getInst] findITerm A] getNet]
    }

    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    set driver [odb::dbInst_create $block $master macro_clkbuf_$index]
    set net [odb::dbNet_create $block macro_clk_$index]
    $net setSigType CLOCK
    [$driver findITerm A] connect $tap
    [$driver findITerm Y] connect $net
    $iterm connect $net
    $driver setLocation $lx $ly
    $driver setPlacementStatus PLACED

    # The timer's name of the pin, since the database escapes brackets
    foreach sta_pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name == $pin"] {
        if {[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] eq $inst} {
            dict lappend group_pins [dict get $macro_group $pin] [get_full_name $sta_pin]
            if {[dict get $macro_group $pin] eq "bank_sinks"} {
                lappend nominal_heads [list macro_clkbuf_$index [get_full_name $sta_pin]]
            }
            if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
                lappend pin_drives [list $sta_pin [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
            }
        }
    }
    incr index
}
detailed_placement -max_displacement {40 60}
estimate_parasitics -placement

# The wire from the gate to a cell-store pin is up to 60 um long, and with the
# pin's 25 fF at its end it gave 220 to 240 ps of clock slew at TT, so a
# second buffer beside the pin drives the pin.
foreach entry $pin_drives {
    lassign $entry sta_pin x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $sta_pin -location [list $x $y] \
        -buffer_name macro_pin_drive_ -net_name macro_pin_clk_
}

# ------------------------------------------------------------------------------
# Scheduled group branches
# ------------------------------------------------------------------------------
# Each leaf net that clocks members of a late group gets a buffer that drives
# those members alone, and delay stages ahead of it until the members arrive
# at their offset from the nominal arrival. The stage count of every branch
# is found from the delay of one stage, then corrected once.
set stage_cell BUFx2_ASAP7_75t_R

# A BUFx4 on 30 registers gave 154 ps of clock slew at TT (limit 60, run 20),
# so each branch driver is sized by its load.
proc drive_cell {loads} {
    if {$loads > 16} {
        return BUFx16f_ASAP7_75t_SL
    } elseif {$loads > 6} {
        return BUFx12f_ASAP7_75t_SL
    }
    return BUFx4_ASAP7_75t_SL
}

proc branch_loads {pins} {
    set loads {}
    foreach name $pins {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        dict lappend loads [get_full_name $net] $name
    }
    return $loads
}

set branch 0
set stage 0

# ------------------------------------------------------------------------------
# Early leaves outside the groups
# ------------------------------------------------------------------------------
# The tree builder clocks the registers near the root, at the middle of the
# south edge, up to 140 ps before those at the far corners. Each leaf net whose
# earliest register outside the groups arrives more than skew_window before
# the latest gets a branch of its own, brought to balance_depth below the
# latest. The nominal arrival that every branch counts from is the one that
# the registers outside the groups will have after this.
set skew_window   60.0
set balance_depth 45.0

estimate_parasitics -placement
set nominal_arrival [dict create]
foreach pin $nominal_pins {
    dict set nominal_arrival $pin [get_property [get_pins $pin] arrival_max_rise]
}
set latest  [tcl::mathfunc::max {*}[dict values $nominal_arrival]]
set desired [expr {$latest - $balance_depth}]
set predicted [tcl::mathop::+ {*}[dict values $nominal_arrival]]
set balance_heads {}
# A leaf is raised no further than keeps its own latest register 30 ps short
# of the latest overall, which covers a stage (about 25 ps) of rounding: with
# 5 ps, run 17's skew came out at 100.6 ps.
dict for {net pins} [branch_loads $nominal_pins] {
    set arrivals [lmap pin $pins {dict get $nominal_arrival $pin}]
    if {[tcl::mathfunc::min {*}$arrivals] >= $latest - $skew_window} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set shift [expr {min($desired - $mean, $latest - 30.0 - [tcl::mathfunc::max {*}$arrivals])}]
    if {$shift < 13.0} continue
    set head [get_full_name [insert_buffer -buffer_cell [drive_cell [llength $pins]] -net $net \
        -load_pins [get_pins $pins] -buffer_name balance_drive_$branch \
        -net_name balance_clk_$branch]]
    lappend balance_heads [list $head $pins [expr {$mean + $shift}]]
    set predicted [expr {$predicted + [llength $pins] * $shift}]
    incr branch
}
set nominal [expr {$predicted / [dict size $nominal_arrival]}]
foreach entry $balance_heads {
    lassign $entry head pins target
    dict set branches $head [list balance [expr {$target - $nominal}] $pins]
}
puts [format "latest register outside the groups %.1f ps; %d early leaves brought to %.1f ps; nominal arrival taken as %.1f ps" \
    $latest [llength $balance_heads] $desired $nominal]

# The bank sinks (cell-store write registers and the cell-store and
# descriptor read clocks) are no scheduled group but stand at the nominal
# arrival, so they get branches only on register leaves that arrive more
# than 15 ps early. Their macro pins are taken below.
dict for {group offset} $group_offset {
    dict for {net pins} [branch_loads [dict get $group_pins $group]] {
        if {$offset == 0 && ([string match macro_clk_* $net] ||
                             [mean_arrival $pins] >= $nominal - 15.0)} continue
        # The resolver appends a number to the names that it is given.
        set head [get_full_name [insert_buffer -buffer_cell [drive_cell [llength $pins]] -net $net \
            -load_pins [get_pins $pins] -buffer_name ${group}_drive_$branch \
            -net_name ${group}_clk_$branch]]
        dict set branches $head [list $group $offset $pins]
        incr branch
    }
}
# Each macro pin of the bank sinks is a branch of its own, brought to the
# nominal arrival.
foreach head $nominal_heads {
    lassign $head name pin
    dict set branches $name [list bank_sinks 0 [list $pin]]
}
estimate_parasitics -placement

# One stage on the first branch gives the delay of a stage.
proc branch_error {head} {
    global branches nominal
    lassign [dict get $branches $head] group offset pins
    return [expr {[mean_arrival $pins] - $nominal - $offset}]
}

set probe [lindex [dict keys $branches] 0]
set before [branch_error $probe]
insert_buffer -buffer_cell $stage_cell -load_pins [get_pins $probe/A] \
    -buffer_name stage_$stage -net_name stage_clk_$stage
incr stage
estimate_parasitics -placement
set stage_delay [expr {[branch_error $probe] - $before}]
puts [format "delay of one branch stage: %.1f ps" $stage_delay]
if {$stage_delay < 5} {
    error "a branch stage adds only $stage_delay ps"
}

foreach pass {0 1} {
    dict for {head entry} $branches {
        set error [branch_error $head]
        set count [expr {int(round(-$error / $stage_delay))}]
        for {set n 0} {$n < $count} {incr n} {
            insert_buffer -buffer_cell $stage_cell -load_pins [get_pins $head/A] \
                -buffer_name stage_$stage -net_name stage_clk_$stage
            incr stage
        }
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Achieved offsets at the slow corner
# ------------------------------------------------------------------------------
set nominal [mean_arrival $nominal_pins]
dict for {group pins} $group_pins {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "group %-10s intent %4d ps  mean %6.1f ps  range %6.1f to %6.1f ps  (%d sinks)" \
        $group [dict get $group_offset $group] [expr {[mean_arrival $pins] - $nominal}] \
        [expr {$low - $nominal}] [expr {$high - $nominal}] [llength $pins]]
}
set arrivals [lmap pin $nominal_pins {get_property [get_pins $pin] arrival_max_rise}]
puts [format "nominal registers: mean %.1f ps, %.1f to %.1f ps" $nominal \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts "branch stages: $stage, branches: $branch"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement -max_displacement {40 60}
check_placement -verbose
global_connect

# The branch buffers are kept from timing repair. global_connect skips a kept
# cell, so their supplies are joined first.
foreach inst [$block getInsts] {
    if {[string match *_drive_* [$inst getName]] || [string match stage_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

report_clock_skew
write_db $build/cts/mcb_cts.odb
