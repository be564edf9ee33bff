# Hold slack and clock arrivals of one reading of a layout

source flow/lib/setup.tcl
source flow/lib/clock_access.tcl

# The reading: database (cts, route or finish), parasitics (estimate, global_route, flow, kit_cuts or
# signoff), corner (slow, fast, or both in one session as the ECO stage reads them)
set database $::env(SPREAD_DB)
set parasitics $::env(SPREAD_RC)
set corner $::env(SPREAD_CORNER)
set corners [expr {$corner eq "both" ? {slow fast} : [list $corner]}]
set out_dir [expr {[info exists ::env(SPREAD_OUT)] ? $::env(SPREAD_OUT) : "$flow_build/spread"}]
set signoff_dir [expr {[info exists ::env(SPREAD_SIGNOFF)] ? $::env(SPREAD_SIGNOFF) : "[file dirname $flow_build]/signoff"}]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set capacitance_scale {slow 1.12 fast 0.88}
file mkdir $out_dir
set reread [expr {$parasitics eq "signoff" || ([info exists ::env(SPREAD_REREAD)] && $::env(SPREAD_REREAD))}]
set tag ${database}_$parasitics[expr {$reread && $parasitics ne "signoff" ? "_reread" : ""}]
if {[info exists ::env(SPREAD_RESIZE)] && $::env(SPREAD_RESIZE) ne ""} {
    append tag _resized
}
append tag _$corner
puts "spread: $flow_level, $database database, $parasitics parasitics, $corner corner"

# Note the cut resistances that the database carries, which the flow's stages saved
proc cut_resistances {} {
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set cuts [$layer getName] [$layer getResistance]
        }
    }
    return $cuts
}
proc note_cuts {title} {
    puts "spread: cut resistances $title [join [lmap {name ohms} [cut_resistances] {format "%s %g" $name $ohms}] {, }] ohm"
}
read_db $flow_build/$database/$database.odb
set tech [ord::get_db_tech]
set saved_cuts [cut_resistances]
note_cuts "in the database"

# Load the scenes of the corners, as the stages behind the clock tree do
read_libraries
set ::clock_tree_built 1
foreach {mode sdc} $::env(FLOW_MODES) {
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}
set scenes {}
foreach {mode sdc} $::env(FLOW_MODES) {
    foreach scene_corner $corners {
        define_scene ${mode}_$scene_corner -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $scene_corner])
        lappend scenes ${mode}_$scene_corner
    }
}
set_scene [lindex $scenes 0]
source $::env(FLOW_RC)

# Time the vias as the database's own stages did
# The platform's RC file sets its own cut values. The release 1.2 flow kept them, a tenth of the
# kit's, and later flows set the kit's after it and save those, so the saved values serve both.
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -via $via -resistance [expr {[dict get $saved_cuts $via] / 1000.0}]
}
note_cuts "as timed"

# Time the wires; the parasitics files of each corner, to read again after the constraints
set spef_files {}
switch $parasitics {
    estimate {
        set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    flow - kit_cuts {
        # The kit's cut resistances, from the technology LEF
        if {$parasitics eq "kit_cuts"} {
            set_kit_cut_resistances
            note_cuts "set to the kit's"
        }
        set_extraction_rules_file $::env(FLOW_RCX)
        extract_parasitics -for_timing
        set nominal $out_dir/${database}_$parasitics.spef
        write_spef $nominal
        set file [open $out_dir/${database}_clock_nets.txt w]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                puts $file [$net getName]
            }
        }
        close $file
        set file [open $nominal]
        set text [read $file]
        close $file

        # Scale the capacitance as sign-off does at each corner
        foreach scene_corner $corners {
            set scaled_text $text
            if {![regsub -line {^\*C_UNIT 1 PF$} $scaled_text "*C_UNIT [dict get $capacitance_scale $scene_corner] PF" scaled_text]} {
                error "spread: no capacitance unit of 1 PF in $nominal"
            }
            set scaled $out_dir/${tag}_$scene_corner.spef
            set file [open $scaled w]
            puts -nonewline $file $scaled_text
            close $file
            dict set spef_files $scene_corner $scaled
        }
    }
    signoff {
        foreach scene_corner $corners {
            dict set spef_files $scene_corner $signoff_dir/$flow_level/parasitics/[dict get $corner_names $scene_corner].spef
        }
    }
    default {
        error "spread: parasitics $parasitics is none of estimate, global_route, flow, kit_cuts, signoff"
    }
}
proc read_parasitics {} {
    foreach {mode sdc} $::env(FLOW_MODES) {
        dict for {scene_corner spef} $::spef_files {
            read_spef -corner ${mode}_$scene_corner $spef
        }
    }
}
read_parasitics

# Read the constraints again on the wires, and the parasitics after them, as the ECO stage and
# sign-off do, so that the port budgets count from the mean clock arrival with wires. The flow's
# earlier stages read them before their parasitics.
if {$reread} {
    foreach {mode sdc} $::env(FLOW_MODES) {
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
    }
    read_parasitics
    puts "spread: constraints and parasitics read again on the wires"
}
if {$parasitics in {flow kit_cuts}} {
    file delete {*}[dict values $spef_files]
}

# Try other sizes of clock cells on the same wires: pairs of instance and cell
set resized [expr {[info exists ::env(SPREAD_RESIZE)] ? $::env(SPREAD_RESIZE) : {}}]
foreach {name master} $resized {
    replace_cell [get_cells $name] $master
    puts "spread: $name now $master"
}

# Write the worst hold slack of every endpoint in each scene
foreach scene $scenes {
    set file [open $out_dir/$tag.$scene.hold.tsv w]
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $file [join [list [$end check_role] [get_full_name [$end pin]] \
            [format %.6f [expr {1e9 * [$end slack]}]] [get_full_name [get_property $end startpoint]]] \t]
    }
    close $file
    puts "spread: $scene, [llength $ends] hold and removal ends"
}

# Write the worst hold path to each named endpoint in each scene, with every stage's load and slew
set path_ends [expr {[info exists ::env(SPREAD_PATHS)] ? $::env(SPREAD_PATHS) : {}}]
if {[llength $path_ends]} {
    set file [open $out_dir/$tag.paths.txt w]
    foreach scene $scenes {
        foreach name $path_ends {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "spread: no pin $name for a path report"
            }
            with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to $pin \
                -fields {capacitance slew} -digits 4]
            puts $file "== $scene $name\n$text"
        }
    }
    close $file
    puts "spread: hold paths to [llength $path_ends] endpoints"
}

# The branch of a clock pin: the clock gate that drives it through buffers and inverters, or
# the cell where the walk back stops
proc branch_of {iterm} {
    set net [$iterm getNet]
    set walked {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::branches $name]} {
            set branch [dict get $::branches $name]
            break
        }
        lappend walked $name
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            set branch ungated
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set branch [$inst getName]
            break
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set branch "behind $master"
            break
        }
        set net NULL
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                set net [$other getNet]
            }
        }
    }
    foreach name $walked {
        dict set ::branches $name $branch
    }
    return $branch
}

# The late rise arrival at a pin from the rising clock edge in the main scene, or empty
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::main -digits 6 $pin]
    if {[regexp -line {^\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} {
        return $late
    }
    return ""
}

# Routed length per layer and cuts per layer of a net's wire, in um and counts
proc wire_summary {net} {
    set lengths {}
    set cuts {}
    if {[$net getWire] ne "NULL"} {
        foreach piece [wire_pieces [$net getWire]] {
            lassign $piece type layer x1 y1 - x2 y2
            if {$type eq "segment"} {
                dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            } elseif {$type eq "via"} {
                dict incr cuts [dict get $::cut_of [lindex [via_layers $layer] 0]]
            }
        }
    }
    return [list $lengths $cuts]
}
set cut_of {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2}

# Write the clock arrival at every register, memory and block clock pin, without derate, in the main scene
unset_timing_derate
set main [lindex $scenes 0]
set block [ord::get_db_block]
set branches {}
set file [open $out_dir/$tag.clock.tsv w]
set skipped 0
set count 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        incr skipped
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
        set kind memory
    } elseif {[$master isBlock]} {
        set kind block
    } else {
        set kind register
    }
    with_output_to_variable text [list report_arrival -scene $main -digits 6 $pin]
    set found 0
    foreach {all clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text] {
        puts $file [join [list $name $clock $kind [branch_of $iterm] $early $late] \t]
        set found 1
    }
    if {$found} {
        incr count
    } else {
        incr skipped
    }
}
close $file
puts "spread: clock arrivals at $count pins, $skipped pins without a rising arrival left out"

# Write each clock gate's timing and the wires of its branch: arrivals, output slew, buffers,
# capacitance, placed and routed length and cuts
set nets_of {}
dict for {name branch} $branches {
    dict lappend nets_of $branch $name
}
set file [open $out_dir/$tag.gates.tsv w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set gate [$inst getName]
    if {![string match *lgcp* $master] || ![dict exists $nets_of $gate]} {
        continue
    }
    set arrivals [lmap pin_name {CLK GCLK} {rise_arrival [get_pins $gate/$pin_name]}]
    set buffers 0
    set capacitance 0.0
    set wire_capacitance 0.0
    set hpwl 0
    set lengths {}
    set cuts {}
    foreach name [dict get $nets_of $gate] {
        set net [$block findNet $name]
        set sta_net [get_nets $name]
        set capacitance [expr {$capacitance + [get_property $sta_net capacitance]}]
        set wire_capacitance [expr {$wire_capacitance + [get_property $sta_net wire_capacitance]}]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        incr hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lassign [wire_summary $net] net_lengths net_cuts
        dict for {layer length} $net_lengths {
            dict incr lengths $layer $length
        }
        dict for {layer number} $net_cuts {
            dict incr cuts $layer $number
        }
    }
    set routed [ord::dbu_to_microns [tcl::mathop::+ 0 {*}[dict values $lengths]]]
    puts $file [join [list $gate $master [llength [dict get $nets_of $gate]] $buffers {*}$arrivals \
        [format %.6f [get_property [get_pins $gate/GCLK] slew_max_rise]] \
        [format %.2f [expr {1e3 * $capacitance}]] [format %.2f [expr {1e3 * $wire_capacitance}]] \
        [format %.1f [ord::dbu_to_microns $hpwl]] [format %.1f $routed] \
        [join [lmap {layer length} $lengths {format %s=%.1f $layer [ord::dbu_to_microns $length]}] ,] \
        [join [lmap {layer number} $cuts {format %s=%d $layer $number}] ,]] \t]
}
close $file

# Write every clock net's placed and routed length, cuts and wire capacitance
set file [open $out_dir/$tag.nets.tsv w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set driver port
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [wire_summary $net] lengths cuts
    puts $file [join [list [$net getName] $driver $loads [format %.1f [ord::dbu_to_microns $hpwl]] \
        [format %.1f [ord::dbu_to_microns [tcl::mathop::+ 0 {*}[dict values $lengths]]]] [tcl::mathop::+ 0 {*}[dict values $cuts]] \
        [format %.2f [expr {1e3 * [get_property [get_nets [$net getName]] wire_capacitance]}]]] \t]
}
close $file

# Write the clock path of each traced pin, stage by stage from the pin back to the port: driver,
# its arrival and slew, the wire delay to the next stage, the net's load, routed length and cuts
set file [open $out_dir/$tag.trace.tsv w]
foreach name [expr {[info exists ::env(SPREAD_TRACE)] ? $::env(SPREAD_TRACE) : {}}] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        error "spread: no pin $name to trace"
    }
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        set load [get_full_name [get_pins [$iterm getName]]]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        set sta_net [get_nets [$net getName]]
        lassign [wire_summary $net] lengths cuts
        set routed [ord::dbu_to_microns [tcl::mathop::+ 0 {*}[dict values $lengths]]]
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq ""} {
            set from [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
            set master port
        } else {
            set from [$driver getName]
            set master [[[$driver getInst] getMaster] getName]
        }
        set from_pin [expr {$driver eq "" ? [get_ports $from] : [get_pins $from]}]
        puts $file [join [list $name $from $master [rise_arrival $from_pin] [rise_arrival [get_pins $load]] \
            [format %.6f [get_property $from_pin slew_max_rise]] $loads \
            [format %.2f [expr {1e3 * [get_property $sta_net wire_capacitance]}]] [format %.1f $routed] \
            [join [lmap {layer number} $cuts {format %s=%d $layer $number}] ,]] \t]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
    }
}
close $file
puts "spread: wrote $out_dir/$tag.*"
