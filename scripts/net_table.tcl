# Writes one line per signal net of a routed database: its routed length and every pin
# on it, for scripts/power_split.py. NET_TABLE_DB names the database, NET_TABLE_OUT the table.
read_db $::env(NET_TABLE_DB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

set out [open $::env(NET_TABLE_OUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        lappend pins "$direction:[$inst getName]:[[$inst getMaster] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]:[$bterm getIoType]"
    }
    puts $out [join [list [$net getName] [format %.2f $length] {*}$pins] \t]
}
close $out
