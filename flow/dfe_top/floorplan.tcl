# Top floorplan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/power.tcl
source flow/lib/scan.tcl

load_netlist $flow_build/synth/synth.v

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid 1.92

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Instances of one master, found by query, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# TopMetal1 supply pins of a master as {centre net} in um from its origin, west to east, and their width
proc supply_straps {master} {
    set straps {}
    set width 0
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] $net]
                    set width [to_um [expr {[$box xMax] - [$box xMin]}]]
                }
            }
        }
    }
    set straps [lsort -real -index 0 $straps]
    if {[llength $straps] < 4} {
        error "[$master getName] has fewer than four TopMetal1 supply straps"
    }
    return [list $straps $width]
}

# Read the engine outline and its supply straps
set engine_master [[ord::get_db] findMaster dfe_engine]
if {$engine_master eq "NULL"} {
    error "floorplan: the netlist has no dfe_engine; its abstract is missing"
}
set engine_width [to_um [$engine_master getWidth]]
set engine_height [to_um [$engine_master getHeight]]
lassign [supply_straps $engine_master] engine_straps strap_width
set half_period [expr {[lindex $engine_straps 1 0] - [lindex $engine_straps 0 0]}]
set strap_period [expr {2 * $half_period}]
foreach this [lrange $engine_straps 1 end] previous [lrange $engine_straps 0 end-1] {
    if {abs([lindex $this 0] - [lindex $previous 0] - $half_period) > 1e-3 || [lindex $this 1] eq [lindex $previous 1]} {
        error "floorplan: the engine's TopMetal1 straps do not alternate at a pitch of $half_period um"
    }
}
lassign [lindex $engine_straps 0] strap_first strap_first_net
puts [format "floorplan: engine %.2f x %.2f um, TopMetal1 straps %.2f um wide, %s first at %.2f um, every %.2f um" \
    $engine_width $engine_height $strap_width $strap_first_net $strap_first $half_period]

# Step the engines on the strap pitch
# Neighbouring engines are a whole number of half strap periods apart, within the channel limits, so
# that their supply straps share one set of positions. An odd number of half periods puts the
# second engine's VDD where the first has VSS, and the top's straps then change net with the column.
set engine_step [snap_up [expr {$engine_width + $engine_channel_min}] $half_period]
set channel [expr {$engine_step - $engine_width}]
if {$channel > $engine_channel_max + 1e-6} {
    error "floorplan: engines $channel um apart at a strap pitch of $half_period um, over $engine_channel_max um"
}
set swapped [expr {round($engine_step / $half_period) % 2}]
puts [format "floorplan: engines %.2f um apart, %d half periods (%s)" $channel \
    [expr {round($engine_step / $half_period)}] [expr {$swapped ? "straps swap nets" : "straps keep nets"}]]

# Size the die from the engines and the spines
# Each half of the height holds a spine, an engine and the edge margin; half the width, which
# equals the height, holds two engines and their channel between the core edge and the notch.
# Both are on the 1.92 um grid, and the width is twice the height.
set core_x 7.68
set core_y 7.56
set pair_span [expr {$engine_step + $engine_width}]
set half [snap_up [expr {max($spine_height + $engine_height + $edge_margin, \
    ([snap_up $core_x $grid] + $pair_span + $engine_channel_min) / 2)}] $grid]
set die_height [expr {2 * $half}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
make_level_tracks
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set core_right [to_um [[$block getCoreArea] xMax]]
puts [format "floorplan: die %.2f x %.2f um, notch from x = %.2f, y = %.2f" \
    $die_width $die_height [expr {$die_width / 2}] $half]

# Engine rows
# North engines sit above their spine, the east engines (MX) below theirs.
set north_y [snap_up [expr {$half + $spine_height}] $grid]
set south_y [expr {floor(($half - $spine_height - $engine_height) / $grid + 1e-9) * $grid}]

# Engine columns
# Engine 0 takes the origin nearest the edge margin that leaves engine 1 clear of the notch's line,
# and engine 2 the first origin clear of that line that keeps engine 3 in the core.
set west_min [snap_up $core_x $grid]
set west_max [expr {$die_width / 2 - $engine_channel_min - $pair_span}]
set east_x [snap_up [expr {$die_width / 2 + $engine_channel_min}] $grid]
if {$west_max < $west_min - 1e-6 || $east_x + $pair_span > $core_right + 1e-6} {
    error "floorplan: the engine pairs do not fit beside the notch"
}
set west_x [expr {min($west_max, max($west_min, [snap_up $edge_margin $grid]))}]
set west_x [expr {floor($west_x / $grid + 1e-9) * $grid}]
set engine_sites [dict create \
    u_engine0 [list $west_x $north_y R0] \
    u_engine1 [list [expr {$west_x + $engine_step}] $north_y R0] \
    u_engine2 [list $east_x $south_y MX] \
    u_engine3 [list [expr {$east_x + $engine_step}] $south_y MX]]

# Lay out the TopMetal1 straps by engine column
# Each engine owns a column from the middle of the gap on its west to the middle of the gap on its
# east (the core edges at the ends), and the top's straps in it continue the engine's own straps at
# the half period, with the engine's nets. A strap keeps clear of its column's edges.
set columns {}
set sites [lsort -real -index 1 [lmap {name site} $engine_sites {list $name [lindex $site 0]}]]
foreach item $sites index [lsearch -all $sites *] {
    lassign $item name x
    set low [expr {$index == 0 ? $core_x : ([lindex $sites $index-1 1] + $engine_width + $x) / 2}]
    set high [expr {$index == [llength $sites] - 1 ? $core_right : ($x + $engine_width + [lindex $sites $index+1 1]) / 2}]
    set first [expr {$x + $strap_first + ceil(($low + $column_clearance - $x - $strap_first) / $half_period) * $half_period}]
    set index_first [expr {round(($first - $x - $strap_first) / $half_period)}]
    set net [expr {$index_first % 2 ? [lindex $engine_straps 1 1] : $strap_first_net}]
    set count [expr {int(floor(($high - $column_clearance - $first) / $half_period + 1e-9)) + 1}]
    set straps {}
    for {set i 0} {$i < $count} {incr i} {
        lappend straps [list [expr {$first + $i * $half_period}] \
            [expr {$i % 2 ? ($net eq "VDD" ? "VSS" : "VDD") : $net}]]
    }
    lappend columns [list $name $low $high $first $net $count $straps]
    puts [format "floorplan: column of %s from x = %.2f to %.2f, %d straps, %s first at %.2f" \
        $name $low $high $count $net $first]
}
set top_straps [concat {*}[lmap column $columns {lindex $column 6}]]

# Cut every row piece that lies inside a box
proc cut_rows_in {x1 y1 x2 y2} {
    set box_x1 [to_dbu $x1]
    set box_y1 [to_dbu $y1]
    set box_x2 [to_dbu $x2]
    set box_y2 [to_dbu $y2]
    foreach row [$::block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $box_y1 || [$bbox yMin] >= $box_y2} continue
        if {[$bbox xMax] <= $box_x1 || [$bbox xMin] >= $box_x2} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$bbox xMin]
        set row_y [$bbox yMin]
        set row_end [$bbox xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($box_x1 - $row_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$row_x + (($box_x2 - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_end - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

# Block a box for cells, and for wires on the given layers
proc block_box {name x1 y1 x2 y2 layers} {
    odb::dbBlockage_create $::block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    foreach layer $layers {
        odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
            [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    }
    cut_rows_in $x1 $y1 $x2 $y2
    puts [format "floorplan: %s blocked from (%.2f, %.2f) to (%.2f, %.2f) on %s" $name $x1 $y1 $x2 $y2 \
        [expr {[llength $layers] ? [join $layers ,] : "no layer"}]]
}

# Block the notch for the FEC decoder
# The tools see a rectangular die, so the notch is a hard blockage for cells and for every layer that the
# top routes on. TopMetal2 belongs to the chip and stays open. Metal3 is blocked with the symbol pins.
block_box notch [expr {$die_width / 2}] $half $die_width $die_height \
    {Metal1 Metal2 Metal4 Metal5 TopMetal1}

# Place a macro, fixed, with a halo that keeps cells off its edges
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set halo [to_dbu $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# Place the engines
set engines [instances_of dfe_engine]
if {[llength $engines] != 4} {
    error "floorplan: expected 4 engines, found [llength $engines]"
}
foreach inst $engines {
    place_fixed $inst {*}[dict get $engine_sites [$inst getName]]
}

# Place the burst buffers in facing pairs
# Every buffer memory has its pins on its south edge. In a pair the lower one is mirrored (MX) and the
# upper one upright, so both pin edges face the logic channel between them, where the wrappers and the
# staging FIFOs sit. Two columns of two pairs leave each channel open from the ingest strip at the west
# edge to the sequencer in the east of the hub. The ingest strip and the gap between the columns carry
# the wires between the two channels, which the memories close to vertical routing. Buffers 0 to 3 feed
# the north engines and take the upper pairs.
set buffers [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $buffers] != 8} {
    error "floorplan: expected 8 burst buffer memories, found [llength $buffers]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [to_um [$buffer_master getWidth]]
set buffer_height [to_um [$buffer_master getHeight]]
set row_height 3.78
set column_a [snap_up [expr {$core_x + $ingest_strip + $macro_halo}] $grid]
set column_b [snap_up [expr {$column_a + $buffer_width + 2 * $macro_halo + $column_gap}] $grid]
set lower_y [expr {$core_y + [snap_up $south_strip $row_height]}]
set upper_y [expr {$core_y + [snap_up [expr {$lower_y + $buffer_height + $logic_channel - $core_y}] $row_height]}]
set pair_step [snap_up [expr {$upper_y + $buffer_height + $pair_gap - $lower_y}] $row_height]
foreach inst $buffers index {0 1 2 3 4 5 6 7} {
    set pair_y [expr {$index < 4 ? $pair_step : 0}]
    set x [expr {($index / 2) % 2 ? $column_b : $column_a}]
    if {$index % 2} {
        place_fixed $inst $x [expr {$upper_y + $pair_y}] R0
    } else {
        place_fixed $inst $x [expr {$lower_y + $pair_y}] MX
    }
}
set buffers_right [expr {$column_b + $buffer_width}]
set hub_top [expr {$upper_y + $pair_step + $buffer_height + $macro_halo}]
if {$hub_top > $half - $spine_height} {
    error [format "floorplan: the buffer pairs reach y = %.2f, into the spine's height" $hub_top]
}

# Place the estimator memory
# It stands on top of the buffer columns, flush with their east side and mirrored, so that its pins
# face up into the estimator below the north spine, and no cell can sit on its far side. The seeds
# leave from there for the north engines above and the east engines through the inner corner.
set estimator [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $estimator] != 1} {
    error "floorplan: expected 1 estimator memory, found [llength $estimator]"
}
set estimator_master [[lindex $estimator 0] getMaster]
set estimator_x [expr {floor(($buffers_right - [to_um [$estimator_master getWidth]]) / $grid) * $grid}]
set estimator_y [expr {$core_y + [snap_up [expr {$upper_y + $pair_step + $buffer_height + 2 * $macro_halo - $core_y}] $row_height]}]
set estimator_top [expr {$estimator_y + [to_um [$estimator_master getHeight]]}]
if {$estimator_top + $macro_halo > $half - $logic_channel} {
    error [format "floorplan: the estimator memory reaches y = %.2f, too near the north spine" $estimator_top]
}
place_fixed [lindex $estimator 0] $estimator_x $estimator_y MX

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove row pieces that miss a strap
# A row piece between macros that no power or no ground TopMetal1 strap crosses would leave its rails
# floating, so it takes no cells.
proc crosses_strap {x1 x2 net} {
    foreach strap $::top_straps {
        lassign $strap centre strap_net
        if {$strap_net eq $net && $centre - $::strap_width / 2 >= $x1 && $centre + $::strap_width / 2 <= $x2} {
            return 1
        }
    }
    return 0
}
set removed 0
foreach row [$block getRows] {
    set bbox [$row getBBox]
    set x1 [to_um [$bbox xMin]]
    set x2 [to_um [$bbox xMax]]
    if {![crosses_strap $x1 $x2 VDD] || ![crosses_strap $x1 $x2 VSS]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed row pieces that miss a strap removed"

# Place the clock and reset pins
# clk_core enters just west of the notch's line, below the inner corner where the two spines meet.
# clk_fe enters at the west end, next to the ingest, and clk_reg by the register port.
set pin_size {0.2 1.0}
set clock_x [expr {floor(($die_width / 2 - $engine_channel_min) / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer Metal2 -location [list $clock_x 0.5] -pin_size $pin_size
place_pin -pin_name rst_core_n -layer Metal2 -location [list [expr {$clock_x - 3.84}] 0.5] -pin_size $pin_size
place_pin -pin_name clk_fe -layer Metal2 -location {40.32 0.5} -pin_size $pin_size
place_pin -pin_name rst_fe_n -layer Metal2 -location {44.16 0.5} -pin_size $pin_size
set reg_clock_x [expr {floor(($buffers_right + 20) / 0.48) * 0.48}]
place_pin -pin_name clk_reg -layer Metal2 -location [list $reg_clock_x 0.5] -pin_size $pin_size
place_pin -pin_name rst_reg_n -layer Metal2 -location [list [expr {$reg_clock_x + 3.84}] 0.5] -pin_size $pin_size

# Place the soft symbol pins on the notch's west-facing edge
# The tools see no edge there, so each pin is placed on Metal3 with its east edge on the notch's line,
# where the notch's blockage begins, spread over the lower part of the north spine, where symbol_merge
# sits at the inner corner.
set symbol_pins [concat sym_valid [lsort -dictionary [lmap port [get_ports sym_data*] {get_full_name $port}]] sym_ready]
set pin_y [expr {$half + 20.16}]
set pin_rows {}
foreach name $symbol_pins {
    place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width / 2 - 0.5}] $pin_y] -pin_size {1.0 0.2}
    lappend pin_rows $pin_y
    set pin_y [expr {$pin_y + 3.36}]
}

# Block the notch on Metal3
# The router takes a pin that touches a blockage for a short, so the blockage keeps one Metal3 spacing
# from each pin's end and closes the notch's line between the pins. No Metal3 wire fits in that gap.
set spacing 0.21
set notch_x [expr {$die_width / 2}]
set metal3 [[ord::get_db_tech] findLayer Metal3]
odb::dbObstruction_create $block $metal3 [to_dbu [expr {$notch_x + $spacing}]] [to_dbu $half] \
    [to_dbu $die_width] [to_dbu $die_height]
set strip_y $half
foreach row_y [concat $pin_rows [expr {$die_height + 0.1 + $spacing}]] {
    odb::dbObstruction_create $block $metal3 [to_dbu $notch_x] [to_dbu $strip_y] \
        [to_dbu [expr {$notch_x + $spacing}]] [to_dbu [expr {$row_y - 0.1 - $spacing}]]
    set strip_y [expr {$row_y + 0.1 + $spacing}]
}
puts [format "floorplan: notch blocked on Metal3 %.2f um east of the line beside %d symbol pins" \
    $spacing [llength $pin_rows]]

# Place the interface pins by edge
# Samples enter on the west edge, spread over the height of the buffer channels. The register port,
# scan and descriptors enter on the south edge east of the buffer columns, west to east in the order of
# their logic: register bank, scan, sequencer intake. scan_out leaves under engine 2, nearest the end
# of the chains. The pins keep the places that the pin placer gave them in these regions at release
# 1.2, so that a chip routed to that abstract stays connected. The table is written from that build.
set channel_low [expr {round($lower_y + $buffer_height)}]
set channel_high [expr {round($upper_y + $pair_step)}]
set south_free [expr {int($buffers_right) + 40}]
set pin_regions [list \
    {smp_valid smp_data*} left $channel_low $channel_high \
    {reg_*} bottom $south_free [expr {$south_free + 400}] \
    {test_mode scan_en scan_in*} bottom [expr {$south_free + 420}] [expr {$south_free + 500}] \
    {dsc_*} bottom [expr {$south_free + 520}] [expr {$south_free + 1020}] \
    {scan_out*} bottom [expr {int($east_x) + 20}] [expr {int($east_x) + 120}]]
source flow/dfe_top/pins.tcl

# Check each pin against its region
foreach {patterns edge low high} $pin_regions {
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set along [expr {$edge eq "left" ? $y : $x}]
        set across [expr {$edge eq "left" ? $x : $y}]
        if {$across > 1.0 || $along < $low || $along > $high} {
            error [format "floorplan: pin %s at (%.2f, %.2f) lies outside its region, %s %d to %d" \
                [$bterm getName] $x $y $edge $low $high]
        }
    }
}

# Keep one site free beside every cell with six or more pins
pad_large_cells

# Swap the flops before the grid is built
swap_scan_flops sg13g2_dfrbpq_1

source flow/dfe_top/grid.tcl

# Reserve the free Metal4 tracks once the grid stands
# The engines' abstracts leave their reserved tracks open, so the top blocks them over the engines too.
reserve_metal4_tracks
foreach inst $engines {
    set bbox [$inst getBBox]
    set layer [[ord::get_db_tech] findLayer Metal4]
    set half_width [expr {[$layer getWidth] / 2}]
    set step [to_dbu [expr {4 * 0.48}]]
    for {set x [expr {(([$bbox xMin] + $step - 1) / $step) * $step}]} {$x <= [$bbox xMax]} {incr x $step} {
        odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$bbox yMin] [expr {$x + $half_width}] [$bbox yMax]
    }
}

report_design_area
save_stage -def
