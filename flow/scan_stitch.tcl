source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/global_place/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop's domain is the tree root that its clock comes from, through clock gates, buffers and inverters.
proc clock_domain {inst} {
    global clock_roots
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set name [string map {\\ {}} [$source getName]]
        dict for {root domain} $clock_roots {
            if {[string match "$root.*" $name]} { return $domain }
        }
        set master [[$source getMaster] getName]
        switch -glob $master {
            ICG* { set net [[$source findITerm CLK] getNet] }
            BUF* - INV* - CKINV* - HB* { set net [[$source findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Follows a net through buffers and inverters to the flops whose D pin it reaches.
proc flops_fed_by {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 10 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

set flops [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    dict lappend flops $domain $inst
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops reach no clock root, such as [lrange $unclocked 0 2]"
}

# CHAIN COUNTS
# Each domain needs enough chains to stay within the length limit, and the chains left over go one at a time
# to the domain with the longest chains. Where the flops need more chains than there are scan ports, every
# domain still gets one chain and the rest are shared by flop count; the chains then run over the limit, which
# chains.rpt states and the floorplan check fails.
set chains [dict create]
set total 0
dict for {domain members} $flops {
    dict set chains $domain [expr {int(ceil([llength $members] / double($scan_chain_limit)))}]
    incr total [dict get $chains $domain]
}
set over_limit [expr {$total > $scan_chain_count}]
if {$over_limit} {
    puts "the flops need $total chains of at most $scan_chain_limit, more than $scan_chain_count"
    set chains [dict map {domain members} $flops { expr 1 }]
    set total [dict size $chains]
}
for {} {$total < $scan_chain_count} {incr total} {
    set longest ""
    set longest_length 0
    dict for {domain count} $chains {
        set length [expr {[llength [dict get $flops $domain]] / double($count)}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains $longest
}

# ORDER BY LOCATION
# Flops are taken in horizontal bands of 5 um, alternately west to east and east to west, and each domain's
# sequence is cut into chains of equal length. A synchronizer's first stage is always followed by its second,
# so that it feeds nothing else and never ends a chain.
set band [expr {5.0 * [$block getDbUnitsPerMicron]}]
proc serpentine_key {inst} {
    global band
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set chain_list {}
dict for {domain members} $flops {
    set keyed [lmap inst $members { list {*}[serpentine_key $inst] $inst }]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

    set second_stage [dict create]
    foreach inst $ordered {
        if {[string match *sync_stage1* [$inst getName]]} {
            set fed [flops_fed_by [[$inst findITerm QN] getNet]]
            if {[llength $fed] != 1 || ![string match *sync_stage2* [[lindex $fed 0] getName]]} {
                error "synchronizer stage [$inst getName] does not feed exactly one second stage"
            }
            dict set second_stage $inst [lindex $fed 0]
        }
    }
    set taken [dict create]
    dict for {first second} $second_stage { dict set taken $second 1 }
    set sequence {}
    foreach inst $ordered {
        if {[dict exists $taken $inst]} continue
        lappend sequence $inst
        if {[dict exists $second_stage $inst]} { lappend sequence [dict get $second_stage $inst] }
    }

    set count [dict get $chains $domain]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {int(round(double([llength $sequence]) * ($chain + 1) / $count)) - 1}]
        if {$end >= $start && [dict exists $second_stage [lindex $sequence $end]]} { incr end -1 }
        lappend chain_list [list $domain [lrange $sequence $start $end]]
        set start [expr {$end + 1}]
    }
}

# STITCH
# ASAP7 scan flops have QN only, so the value inverts at every flop. A chain of odd length gets an inverter
# before scan_out, so that every chain shifts its input out unchanged.
# The RTL ties scan_out low through a buffer. That driver goes, and its tie cell too once nothing else uses it.
proc free_port_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            set loads 0
            foreach load [$input getITerms] {
                if {[$load isInputSignal]} { incr loads }
            }
            if {$loads == 0 && ![llength [$input getBTerms]]} {
                foreach load [$input getITerms] { odb::dbInst_destroy [$load getInst] }
                odb::dbNet_destroy $input
            }
        }
    }
    return $net
}

# Nets between synchronizer stages are held against buffering, so a scan load joins them with the hold
# lifted for the moment.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
file mkdir $build_dir/scan_stitch
set chain_file [open $build_dir/scan_stitch/chains.tsv w]
puts $chain_file "# chain\tdomain\tposition\tinstance\tstored"
set summary [open $build_dir/scan_stitch/chains.rpt w]
set index 0
foreach entry $chain_list {
    lassign $entry domain members
    set scan_in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out_net [free_port_net "scan_out\[$index\]"]
    set previous $scan_in_net
    set position 0
    foreach inst $members {
        join_net [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_${index}_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_file "$index\t$domain\t$position\t[$inst getName]\t[expr {$position % 2 ? "inverted" : "true"}]"
        incr position
    }
    set last [lindex $members end]
    if {[llength $members] % 2} {
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_inv_$index"]
        join_net [$inverter findITerm A] $previous
        [$inverter findITerm Y] connect $scan_out_net
        $inverter setLocation {*}[$last getLocation]
        $inverter setPlacementStatus PLACED
        set ending "an inverter"
    } else {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buf_$index"]
        join_net [$buffer findITerm A] $previous
        [$buffer findITerm Y] connect $scan_out_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        set ending "a buffer"
    }
    puts $summary [format "chain %2d  %-5s %5d flops  scan_in\[%d\] to scan_out\[%d\] through %s%s" \
        $index $domain [llength $members] $index $index $ending \
        [expr {[llength $members] > $scan_chain_limit ? ", over the limit of $scan_chain_limit" : ""}]]
    incr index
}
close $chain_file
close $summary
global_connect
puts [read [open $build_dir/scan_stitch/chains.rpt]]

write_db $build_dir/scan_stitch/scan_stitch.odb
