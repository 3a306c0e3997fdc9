# ==============================================================================
# clock_report.tcl : clk_core insertion delay, skew and scheduled offsets
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner     [setting CLOCK_CORNER slow]
set database   [setting CLOCK_DB     $root/build/mcb/final/mcb_final.odb]
set spef       [setting CLOCK_SPEF   ""]
set constraint [setting CLOCK_SDC    $root/constraints/func.sdc]
set overrides  [setting CLOCK_INTENT ""]

# ------------------------------------------------------------------------------
# Limits at the slow corner (ps)
# ------------------------------------------------------------------------------
set clock           clk_core
set insertion_limit 350
set skew_limit      80
set intent_margin   20
set offset_limit    150

set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc finish {} {
    global corner failures
    foreach message $failures {
        puts "FAIL  $message"
    }
    if {[llength $failures] == 0} {
        puts "clock_report $corner: PASS"
        exit 0
    }
    puts "clock_report $corner: FAIL ([llength $failures] failed)"
    exit 1
}

proc stop {message} {
    fail $message
    finish
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
switch $corner {
    slow    { set suffix SS }
    fast    { set suffix FF }
    default { stop "corner '$corner' is neither slow nor fast" }
}

foreach {what path} [list database $database SDC $constraint] {
    if {![file readable $path]} {
        stop "no $what $path"
    }
}
if {$spef ne "placement" && ($spef eq "" || ![file readable $spef])} {
    stop "no SPEF '$spef'"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
suppress_message STA 1212
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set libraries {}
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
}
# The macros have a typical view alone, which serves both corners.
lappend libraries $lib_dir/fakeram7_256x256.lib $lib_dir/fakeregfile_128x64.lib

foreach library $libraries {
    if {![file readable $library]} {
        stop "no Liberty view $library"
    }
    if {[catch {read_liberty $library} message]} {
        stop "Liberty $library not read: $message"
    }
}

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------
read_db $database

# Parasitics go in ahead of the SDC, because its port budgets are taken from
# the clock arrival that they give.
if {$spef eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set parasitics "placement estimate"
} else {
    # Names in the SPEF are split at its own divider, which the timer must
    # share while reading.
    set divider /
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $file
    sta::set_path_divider $divider
    if {[catch {read_spef $spef} message]} {
        stop "SPEF $spef not read: $message"
    }
    sta::set_path_divider /
    set parasitics $spef
}

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
if {[catch {read_sdc $constraint} message]} {
    stop "SDC $constraint not read: $message"
}
if {$spef eq "placement"} {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Scheduled groups from the SDC
# ------------------------------------------------------------------------------
# The pre-tree branch of the SDC defines each group and its ideal latency.
# Both are taken from that text, so this report follows the constraints.
proc commands {text} {
    set found {}
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
        append command $line \n
        if {[info complete $command]} {
            lappend found [string trim $command]
            set command ""
        }
    }
    return $found
}

proc bracketed {text} {
    set terms {}
    set depth 0
    foreach character [split $text ""] {
        if {$character eq "\[" && [incr depth] == 1} {
            set term ""
        }
        if {$depth > 0} {
            append term $character
        }
        if {$character eq "\]" && [incr depth -1] == 0} {
            lappend terms $term
        }
    }
    return $terms
}

set file [open $constraint]
set text [read $file]
close $file

set branch ""
foreach command [commands $text] {
    if {[regexp {^if\s} $command] && [string is list $command]
        && [string match *clock_tree_built* [lindex $command 1]]
        && [lindex $command 3] eq "else"} {
        set branch [lindex $command 4]
    }
}
if {$branch eq ""} {
    stop "no pre-tree branch on clock_tree_built in $constraint"
}

set definitions [dict create]
set intents     [dict create]
foreach command [commands $branch] {
    if {[regexp {^set\s+(\w+)\s+\[concat\s+(.*)\]$} $command -> group body]} {
        dict set definitions $group [bracketed $body]
    } elseif {[regexp {^set_clock_latency\s+(-?[0-9.]+)\s+\$(\w+)$} $command -> latency group]} {
        dict set intents $group $latency
    } else {
        stop "pre-tree command not understood: [lindex [split $command \n] 0]"
    }
}
if {[dict size $definitions] == 0} {
    stop "no scheduled group in $constraint"
}
foreach group [dict keys $intents] {
    if {![dict exists $definitions $group]} {
        stop "latency on $group, which is not defined"
    }
}
foreach group [dict keys $definitions] {
    if {![dict exists $intents $group]} {
        stop "group $group has no latency"
    }
}

# An override (CLOCK_INTENT="group=ps ...") replaces a group's intent.
foreach entry $overrides {
    if {![regexp {^(\w+)=(-?[0-9.]+)$} $entry -> group latency]
        || ![dict exists $intents $group]} {
        stop "intent override '$entry' names no group"
    }
    dict set intents $group $latency
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------
if {[llength [get_clocks -quiet $clock]] != 1} {
    stop "no clock $clock in $constraint"
}

set grouped [dict create]
set members [dict create]
dict for {group terms} $definitions {
    set pins {}
    foreach term $terms {
        set found [uplevel #0 [string range $term 1 end-1]]
        if {[llength $found] == 0} {
            fail "group $group: $term matches nothing"
        }
        foreach pin $found {
            set name [get_full_name $pin]
            if {[dict exists $grouped $name] && [dict get $grouped $name] ne $group} {
                fail "$name is in [dict get $grouped $name] and $group"
            }
            dict set grouped $name $group
            lappend pins $name
        }
    }
    dict set members $group [lsort -unique $pins]
}

set nominal {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $grouped $name]} {
        lappend nominal $name
    }
}
if {[llength $nominal] == 0} {
    stop "no register of $clock outside the groups"
}

# ------------------------------------------------------------------------------
# Extracted clock nets
# ------------------------------------------------------------------------------
# Every net of the tree must carry the SPEF's parasitics. A net left without
# them is timed as a bare pin load and would read early.
if {$spef ne "placement"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq "" && [get_ports -quiet $name] ne ""} {
            set driver [sta::get_port_pin [get_ports $name]]
        }
        if {$driver eq "" || [sta::is_clock $driver]} {
            incr missing
        }
    }
    if {$missing > 0} {
        fail "clock network drivers without parasitics in $spef: $missing"
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
proc arrivals {pins} {
    set times {}
    foreach name $pins {
        set pin [get_pins $name]
        if {$::clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
            fail "$name is not reached by $::clock"
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            fail "$name has no arrival of $::clock"
            continue
        }
        lappend times $time
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set times [arrivals $nominal]
if {[llength $times] == 0} {
    finish
}
set base     [mean $times]
set latest   [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set skew     [expr {$latest - $earliest}]

set every $times
dict for {group pins} $members {
    dict set group_times $group [arrivals $pins]
    lappend every {*}[dict get $group_times $group]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The targets are set at the slow corner. The fast corner is printed alone.
set judged [expr {$corner eq "slow"}]

proc verdict {ok} {
    if {!$::judged} {
        return "-"
    }
    return [expr {$ok ? "pass" : "FAIL"}]
}

puts ""
puts "$clock at the $corner corner ($suffix), parasitics from $parasitics"
puts "database $database"
puts ""
puts [format "%-22s %7s %8s %8s %8s  %s" "sinks (ps)" count mean min max check]
puts [format "%-22s %7d %8.1f %8.1f %8.1f  %s" "outside the groups" [llength $times] \
    $base $earliest $latest [verdict [expr {$latest <= $insertion_limit}]]]
puts [format "%-22s %7s %8s %8s %8.1f  %s" "skew" "" "" "" $skew \
    [verdict [expr {$skew <= $skew_limit}]]]
puts [format "%-22s %7d %8.1f %8.1f %8.1f  %s" "every sink" [llength $every] \
    [mean $every] [tcl::mathfunc::min {*}$every] [tcl::mathfunc::max {*}$every] -]
if {$judged && $latest > $insertion_limit} {
    fail [format "insertion delay %.1f ps is over %d ps" $latest $insertion_limit]
}
if {$judged && $skew > $skew_limit} {
    fail [format "skew %.1f ps is over %d ps" $skew $skew_limit]
}

puts ""
puts [format "%-22s %7s %8s %8s %8s %7s  %s" "group (ps from mean)" intent mean min max sinks check]
dict for {group arrived} $group_times {
    set intent [dict get $intents $group]
    set offsets [lmap time $arrived {expr {$time - $base}}]
    if {[llength $offsets] == 0} {
        fail "group $group has no sink with an arrival"
        continue
    }
    set achieved [mean $offsets]
    set ok [expr {abs($achieved - $intent) <= $intent_margin && abs($achieved) <= $offset_limit}]
    puts [format "%-22s %7s %8.1f %8.1f %8.1f %7d  %s" $group $intent $achieved \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets] \
        [verdict $ok]]
    if {$judged && abs($achieved - $intent) > $intent_margin} {
        fail [format "group %s is at %.1f ps, more than %d ps from its intent of %s ps" \
            $group $achieved $intent_margin $intent]
    }
    if {$judged && abs($achieved) > $offset_limit} {
        fail [format "group %s is %.1f ps from nominal arrival, over %d ps" \
            $group $achieved $offset_limit]
    }
}
puts ""
finish
