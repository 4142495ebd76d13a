# Copy of a database with every scan input back on its flop's D input, for sign-off's rtl check

foreach name {CHECK_ODB CHECK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
    error "no net on the port scan_en"
}
set scan_en_net [$scan_en_term getNet]

# SE nets
# An SE pin must reach scan_en through non-inverting buffers alone. Then, with scan_en held low, no flop reads
# its SI pin, and moving SI changes no function.
set known_good [dict create [$scan_en_net getId] 1]
proc from_scan_en {net} {
    global known_good scan_en_net
    set path {}
    while {![dict exists $known_good [$net getId]]} {
        lappend path [$net getId]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength $path] > 64} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUFx* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    foreach id $path {
        dict set known_good $id 1
    }
    return 1
}

set moved 0
set bad {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
        continue
    }
    set enable [[$inst findITerm SE] getNet]
    set data [[$inst findITerm D] getNet]
    if {$enable eq "NULL" || $data eq "NULL" || ![from_scan_en $enable]} {
        lappend bad [$inst getName]
        continue
    }
    $scan_input disconnect
    $scan_input connect $data
    incr moved
}
if {[llength $bad]} {
    error "[llength $bad] scan flops have an SE pin that scan_en does not drive through buffers alone, first [lindex $bad 0]"
}
if {$moved == 0} {
    error "no scan flop found"
}
file mkdir [file dirname $::env(CHECK_OUTPUT)]
write_db $::env(CHECK_OUTPUT)
puts "scan_unstitch: $moved scan inputs moved to D, every SE pin driven from scan_en through buffers"
