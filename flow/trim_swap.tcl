# ==============================================================================
# trim_swap.tcl : threshold swaps applied to the routed database
# ==============================================================================

# No timer or global router runs in this session, so a swap keeps the wires
# of its nets.
read_db $::env(TRIM_DB)

proc trim_master {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set new  [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
        error "trim_swap: no cell $name or master $master"
    }
    if {[$new getWidth] != [[$inst getMaster] getWidth]} {
        error "trim_swap: $master does not have the outline of $name"
    }
    $inst swapMaster $new
}
source $::env(TRIM_SWAPS)

write_db  $::env(TRIM_OUT).odb
write_def $::env(TRIM_OUT).def
