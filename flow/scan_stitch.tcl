source [file dirname [info script]]/load.tcl
use_settings scan
use_settings design

open_stage
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# every scan flip-flop, spares included
set twins [lsort -unique [dict values $scan_twin]]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set total [llength $flops]
if {$total < $chain_count} { error "only $total scan flip-flops for $chain_count chains" }

# chains in strips of equal length from west to east; each runs down its strip's
# western half from scan_in and back up the eastern half to scan_out
set flops [lsort -real -index 0 $flops]
set data [dict get $scan_pins data]
set scan_data [dict get $scan_pins scan_data]
set output [dict get $scan_pins output]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -real -decreasing -index 1 [lrange $strip 0 $half-1]] \
        [lsort -real -index 1 [lrange $strip $half end]]]
    set order [lmap item $order { lindex $item 2 }]

    # the reset synchroniser's first stage must not drive scan_out
    if {[string match $reset_sync_first [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        set iterm [$inst findITerm $scan_data]
        $iterm disconnect
        $iterm connect $net
        set net [pin_net $inst $output]
    }

    # scan_out leaves its tie cell for the last register's output
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[llength [lmap other [$driver getITerms] { expr {[$other getNet] ne "NULL" ? 1 : [continue]} }]] == 0} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
    puts "chain $chain: [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

save_stage
