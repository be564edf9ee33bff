# Scan swap and stitching

set scan_flop sg13g2_sdfrbpq_1
set scan_lockup sg13g2_dllrq_1
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Replace every plain reset flop by its scan twin, keeping name, place and nets.
# The scan data input stays open until the chains are stitched; the enable goes to scan_en.
proc swap_scan_flops {plain_flop} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set twin [$db findMaster $::scan_flop]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain_flop} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    if {$count == 0} {
        error "no $plain_flop to swap"
    }

    # every register but the clock gates now has its scan pins
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![is_scan_flop $master] && [$master getName] ni $::clock_gates} {
            error "register [$inst getName] ([$master getName]) has no scan twin"
        }
    }
    puts "scan swap: $count flops of $plain_flop now $::scan_flop"
    return $count
}

# A scan flop of any size: a master with scan data and enable pins
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# The clock net at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getMaster] getName]
        set input ""
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set input [$driver findITerm A]
        } elseif {$master in $::clock_gates} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

# The net at the root of a data net, through buffers and inverters
proc data_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $net
        }
        set input [$driver findITerm A]
        if {[$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

# Does a net come from a tie cell, or from a register on another clock than the given one?
proc crossing_data {net clock} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]]} {
            return 1
        }
        set driver_clock [[$iterm getInst] findITerm CLK]
        if {$driver_clock ne "NULL" && [clock_root [$driver_clock getNet]] ne $clock} {
            return 1
        }
    }
    return 0
}

# The loads of a flop's output, through buffers and inverters, scan inputs left out
proc output_loads {inst} {
    set loads {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $load
            }
        }
    }
    return $loads
}

# Is this scan flop the first stage of a synchronizer: its data comes from a tie cell,
# or from a register on another clock? Repair can put buffers between a synchronizer's
# first stage and its source, so a flop whose data comes so through buffers and
# inverters counts too where it feeds exactly one flop of its own clock.
proc synchronizer_first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$data eq "NULL"} {
        return 1
    }
    if {[crossing_data $data $clock]} {
        return 1
    }
    if {![crossing_data [data_root $data] $clock]} {
        return 0
    }
    set loads [output_loads $inst]
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    set load_clock [$load findITerm CLK]
    return [expr {[is_scan_flop [$load getMaster]] && $load_clock ne "NULL" \
        && [clock_root [$load_clock getNet]] eq $clock}]
}

# Remove a net that drives nothing, and the cells that only drive such nets
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# Stitch chains by location: the flops are split into vertical strips of equal count,
# one strip a chain, and each strip is walked in bands toward the edge given by end (south
# or north), alternating direction, so that each chain ends beside its scan output. Each
# chain starts with a lockup latch on its scan input, so that a chain that comes from
# another tree enters on the low phase of this level's clock.
proc stitch_scan_chains {chains band end} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "only $total scan flops for $chains chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set band_dbu [ord::microns_to_dbu $band]
    set lockup [$db findMaster $::scan_lockup]
    set tie [$db findMaster sg13g2_tiehi]
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]

        # order the strip in bands, alternating direction
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set row [expr {$y / $band_dbu}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $key]
        }
        set toward [expr {$end eq "south" ? "-decreasing" : "-increasing"}]
        set order [lmap item [lsort -integer $toward -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

        # no chain ends on the first stage of a synchronizer
        set swap [expr {[llength $order] - 1}]
        while {$swap >= 0 && [synchronizer_first_stage [lindex $order $swap]]} {
            incr swap -1
        }
        if {$swap < 0} {
            error "chain $chain: every flop is a synchronizer's first stage"
        }
        set tail [lindex $order end]
        set order [lreplace $order end end [lindex $order $swap]]
        set order [lreplace $order $swap $swap $tail]

        # lockup latch on the scan input, clocked by the first flop's clock
        set head [lindex $order 0]
        set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
        [$latch findITerm D] connect $scan_in
        [$latch findITerm GATE_N] connect [[$head findITerm CLK] getNet]
        set high [odb::dbInst_create $block $tie "scan_lockup_tie_$chain"]
        set high_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
        [$high findITerm L_HI] connect $high_net
        [$latch findITerm RESET_B] connect $high_net
        set previous [odb::dbNet_create $block "scan_chain_${chain}_0"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$head getLocation]
        $high setLocation {*}[$head getLocation]
        $latch setPlacementStatus PLACED
        $high setPlacementStatus PLACED

        # flop to flop through the scan data inputs
        set index 0
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            incr index
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
                [$inst findITerm Q] connect $previous
            }
        }

        # last flop drives the scan output in place of the RTL's constant
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} {
            remove_unloaded $old
        }
        $port connect $previous
        lappend lengths [llength $order]
    }
    puts "scan chains: $chains chains of [join $lengths {, }] flops"
    return $lengths
}

# Hang each scan data input at most two cells below the register before it in its
# chain. Timing repair buffers a busy register output as a tree, which can put the
# next flop's scan input five levels down; the input moves up to the shallowest net
# of the same polarity, which changes neither the chain nor its data.
proc shorten_scan_links {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} {
            continue
        }
        set scan_input [$inst findITerm SCD]
        set net [$scan_input getNet]
        if {$net eq "NULL"} {
            continue
        }

        # walk up through buffers and inverters to the register's output
        set path [list [list $net 0]]
        set inverted 0
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName] -> kind]} {
                break
            }
            if {$kind eq "inv"} {
                set inverted [expr {!$inverted}]
            }
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} {
                break
            }
            lappend path [list $net $inverted]
        }
        if {[llength $path] <= 3} {
            continue
        }

        # the net nearest the register with an even count of inverters down to the scan input
        set levels [expr {[llength $path] - 1}]
        set target ""
        for {set index $levels} {$index > 0} {incr index -1} {
            lassign [lindex $path $index] candidate inversions
            if {$inversions == 0 && $levels - $index <= 2} {
                set target $candidate
                break
            }
        }
        if {$target eq ""} {
            continue
        }
        $scan_input disconnect
        $scan_input connect $target
        incr moved
    }
    puts "scan links: $moved scan inputs moved up to their register's output"
    return $moved
}
