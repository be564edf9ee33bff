# Top scan chains

# Name of the clock port that a clock net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Order flops in a strip in bands from south to north, alternating direction
proc serpentine {flops band_dbu} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band_dbu}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# Add a lockup latch between two chain pieces
# The latch is open while its clock is low, so it passes the data of a rising edge half a period
# later, and the next piece may clock up to half a period late.
proc add_lockup {name data clock_net x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup] $name]
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock_net
    set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high_net [odb::dbNet_create $block ${name}_high]
    [$high findITerm L_HI] connect $high_net
    [$latch findITerm RESET_B] connect $high_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    foreach inst [list $latch $high] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $out
}

# Connect a pin to a new net, dropping its old net if nothing else reads it
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        remove_unloaded $old
    }
    $iterm connect $net
}

# Is this flop the first stage of a synchronizer: its data crosses from another clock or a tie,
# and it feeds exactly one flop of its own clock? A register that takes data across a handshake
# also has data from another clock, but it feeds more than one load, and it may end a piece.
proc synchronizer_stage {inst} {
    if {![synchronizer_first_stage $inst]} {
        return 0
    }
    set loads [output_loads $inst]
    if {[llength $loads] != 1} {
        return 0
    }
    set load_clock [[lindex $loads 0] findITerm CLK]
    return [expr {[is_scan_flop [[lindex $loads 0] getMaster]] && $load_clock ne "NULL" \
        && [clock_root [$load_clock getNet]] eq [clock_root [[$inst findITerm CLK] getNet]]}]
}

# Stitch the top's chains
# Chain i runs through the top's own flops, clock domain by domain in the order of domains, then
# through chain i of each engine in turn, and ends on scan_out[i]. Each domain's flops are split into
# vertical strips of equal count, one strip a chain, walked in bands. A lockup latch, clocked by the
# clock that launches into it, stands at every change of domain.
proc stitch_top_chains {chains band domains engines} {
    set block [ord::get_db_block]
    set band_dbu [ord::microns_to_dbu $band]

    # flops of each domain
    set by_domain [dict create]
    foreach domain $domains {
        dict set by_domain $domain {}
    }
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $by_domain $domain]} {
            error "scan: [$inst getName] is clocked from '$domain', none of $domains"
        }
        lassign [$inst getLocation] x y
        dict lappend by_domain $domain [list $inst $x $y]
    }

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set data [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clock ""
        set count 0
        set latches 0
        foreach domain $domains {
            set flops [lsort -integer -index 1 [dict get $by_domain $domain]]
            set total [llength $flops]
            if {$total < $chains} {
                error "scan: only $total flops on $domain for $chains chains"
            }
            set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
            set order [serpentine $strip $band_dbu]

            # End no piece on a synchronizer's first stage, which would then feed a lockup latch or
            # an engine's scan input: swap it with the last flop before it that is none
            set last [expr {[llength $order] - 1}]
            set swap $last
            while {$swap >= 0 && [synchronizer_stage [lindex $order $swap]]} {
                incr swap -1
            }
            if {$swap < 0} {
                error "scan: chain $chain on $domain holds only synchronizer first stages"
            }
            set tail [lindex $order $last]
            set order [lreplace $order $last $last [lindex $order $swap]]
            set order [lreplace $order $swap $swap $tail]
            set head [lindex $order 0]

            # change of domain
            if {$clock ne ""} {
                set data [add_lockup scan_lockup_${chain}_$latches $data $clock {*}[$head getLocation]]
                incr latches
            }
            foreach inst $order {
                reconnect [$inst findITerm SCD] $data
                set data [[$inst findITerm Q] getNet]
                if {$data eq "NULL"} {
                    set data [odb::dbNet_create $block "scan_chain_${chain}_$count"]
                    [$inst findITerm Q] connect $data
                }
                incr count
            }
            set clock [[$head findITerm CLK] getNet]
        }

        # engines in turn
        # Each engine's chain starts on a lockup latch of its own, on the engine's clock, so the top
        # adds none at the entry: one here would pass the data half a period after the falling edge,
        # which the core clock's half period cannot carry to the engine's latch in func.
        foreach engine $engines {
            set inst [$block findInst $engine]
            reconnect [$inst findITerm "scan_in\[$chain\]"] $data
            set data [[$inst findITerm "scan_out\[$chain\]"] getNet]
            if {$data eq "NULL"} {
                set data [odb::dbNet_create $block "scan_${engine}_out_$chain"]
                [$inst findITerm "scan_out\[$chain\]"] connect $data
            }
        }

        # last engine drives the scan output in place of the RTL's constant
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} {
            remove_unloaded $old
        }
        $port connect $data
        lappend lengths "$count+$latches"
    }
    puts "scan chains: $chains chains of top flops plus lockup latches: [join $lengths {, }]"
    return $lengths
}
