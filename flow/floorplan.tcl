source flow/settings.tcl
source flow/platform.tcl
read_verilog $netlist
link_design $design
read_sdc $func_sdc

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_size width height
puts [format "Outline %.3f x %.3f um, fixed at RTL freeze" $width $height]

# The core stands back from the die edge, so that only the M7 straps of the grid reach it.
lassign $core_margin margin_x margin_y
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]" -site $site
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# BANK ENDS
# Each end holds two rows of macros in the northern band, a small gap apart. Facing macros of a
# pair share a channel for their pins, and the pairs stand back to back. From the outer edge
# inwards come the payload pairs and the descriptors. Release 1.5 has two 256 x 64 payload macros a
# bank, the outer lane's pairs outermost; the wide-payload derivative has one 256 x 128 macro a
# bank, as tall as both rows, in bank order from the outer edge. The macros are found by master and
# name, so this script places both.
proc microns {value} {
    return [expr {round($value / 0.001) * 0.001}]
}
set payload [[ord::get_db] findMaster $payload_master]
set descriptor [[ord::get_db] findMaster fakeram7_256x32]
set payload_width [expr {double([$payload getWidth]) / $dbu}]
set payload_height [expr {double([$payload getHeight]) / $dbu}]
set descriptor_width [expr {double([$descriptor getWidth]) / $dbu}]
set macro_height [expr {double([$descriptor getHeight]) / $dbu}]
set row_y [list [expr {$margin_y + $height - $macro_height}] [expr {$margin_y + $height - 2 * $macro_height - $macro_row_gap}]]
# A payload macro taller than one row fills both, flush with the top of the core.
set tall_payload [expr {$payload_height > $macro_height + $macro_row_gap}]
if {$tall_payload} {
    if {$payload_height > 2 * $macro_height + $macro_row_gap} {
        error "$payload_master is [format %.3f $payload_height] um tall, more than the two macro rows"
    }
    lappend row_y [expr {$margin_y + $height - $payload_height}]
}
set pair_width [expr {2 * $payload_width + $channel_width}]

proc place_in_pair {inst end offset macro_width row side} {
    global width row_y channel_width margin_x
    # side 0 is the outer macro of the pair, whose pins face inwards.
    set inner_x [expr {$offset + $side * ($macro_width + $channel_width)}]
    if {$end eq "west"} {
        set x [expr {$margin_x + $inner_x}]
        set orientation [expr {$side == 0 ? "MY" : "R0"}]
    } else {
        set x [expr {$margin_x + $width - $inner_x - $macro_width}]
        set orientation [expr {$side == 0 ? "R0" : "MY"}]
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns [lindex $row_y $row]]] -orientation $orientation
}

set bank_ends {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            regexp [string cat $prefix_pattern {u_(west|east)\W.*g_bank\W+(\d+)\W.*g_lane\W+(\d+)}] $name -> end bank lane
            set lane [expr {$lane % 2}]
            set outer_lane [expr {$end eq "west" ? 0 : 1}]
            set pair [expr {2 * ($lane == $outer_lane ? 0 : 1) + $bank / 4}]
            place_in_pair $inst $end [expr {$pair * $pair_width}] $payload_width [expr {$bank % 2}] [expr {($bank / 2) % 2}]
            dict incr bank_ends $end
        }
        fakeram_256x128 {
            # Both lanes of a bank in one macro: banks 0 and 1 face each other in the outer pair.
            regexp [string cat $prefix_pattern {u_(west|east)\W.*g_bank\W+(\d+)\W}] $name -> end bank
            place_in_pair $inst $end [expr {($bank / 2) * $pair_width}] $payload_width 2 [expr {$bank % 2}]
            dict incr bank_ends $end
        }
        fakeram7_256x32 {
            regexp [string cat $prefix_pattern {u_(west|east)\W.*g_desc\W+(\d+)}] $name -> end bank
            set bank [expr {$bank % 4}]
            place_in_pair $inst $end [expr {4 * $pair_width}] $descriptor_width [expr {$bank % 2}] [expr {$bank / 2}]
            dict incr bank_ends $end
        }
    }
}
set end_macros [expr {$tall_payload ? 12 : 20}]
if {[dict get $bank_ends west] != $end_macros || [dict get $bank_ends east] != $end_macros} {
    error "expected $end_macros macros at each bank end, found $bank_ends"
}

# LANES
# Lanes 0 and 1 lie west of the middle and lanes 2 and 3 east of it, with lnk_clk between them.
# The credit return takes the south-east corner.
set credit_width [expr {20 * $credit_pin_pitch}]
set lane_slot [expr {($width / 2 - $credit_width) / 2}]
set lane_centres {}
foreach lane {0 1 2 3} {
    lappend lane_centres [expr {$margin_x + $width / 2 + ($lane - 1.5) * $lane_slot}]
}
set fifo [[ord::get_db] findMaster fakeregfile_32x46]
set fifo_width [expr {double([$fifo getWidth]) / $dbu}]
set fifos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    regexp {g_lane\W+(\d+)} [$inst getName] -> lane
    dict lappend fifos $lane [$inst getName]
}
foreach lane {0 1 2 3} {
    # The two macros of a lane stand back to back over the lane's pins, pins facing out.
    lassign [lsort [dict get $fifos $lane]] west_half east_half
    set centre [lindex $lane_centres $lane]
    place_macro -macro_name $west_half -location [list [microns [expr {$centre - $fifo_width}]] [expr {$margin_y + $fifo_lift}]] -orientation R0
    place_macro -macro_name $east_half -location [list [microns $centre] [expr {$margin_y + $fifo_lift}]] -orientation MY
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Narrow rows, as in the channels between facing macros, can come out of the tap step with no
# tap. Every such row gets one at each end and others between them.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set tap_step [expr {round($tap_distance * $dbu)}]
set channel_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [expr {[$box xMax] - $tap_width}]
    set y [$box yMin]
    set covered 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $low && $x <= $high} { set covered 1 }
        }
    }
    if {$covered} continue
    set site_width [[$row getSite] getWidth]
    set places [list $low $high]
    for {set x [expr {$low + $tap_step}]} {$x < $high - $tap_step / 2} {incr x $tap_step} {
        lappend places [expr {$low + (($x - $low) / $site_width) * $site_width}]
    }
    foreach x [lsort -integer -unique $places] {
        set inst [odb::dbInst_create $block $tap "CHANNEL_TAP_$channel_taps"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr channel_taps
    }
}
puts "Channel taps: $channel_taps"

# PINS
# Ingress and completion sit over the centre, west half of the data first, then header and
# handshakes, the completion, and the east half of the data.
proc place_row {ports edge from to layers} {
    global die_height
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set centre_from [expr {$margin_x + 4 * $pair_width + 2 * $descriptor_width + $channel_width}]
set centre_to [expr {2 * $margin_x + $width - $centre_from}]
set north [concat [bus in_data 0 127] [bus in_hdr 0 31] in_valid in_ready cpl_ready cpl_valid \
               [bus cpl_data 0 63] [bus in_data 128 255]]
place_row $north north [expr {$centre_from + 1}] [expr {$centre_to - 1}] [dict get $pin_layers north]

# Each lane's clock stands in the middle of its 68 data and control pins.
foreach lane {0 1 2 3} {
    set data [bus ftx_data$lane 0 63]
    set pins [concat [lrange $data 0 33] ftx_clk$lane [lrange $data 34 end] [bus ftx_ctl$lane 0 3]]
    set centre [lindex $lane_centres $lane]
    set half [expr {[llength $pins] * $lane_pin_pitch / 2}]
    place_row $pins south [expr {$centre - $half}] [expr {$centre + $half}] [dict get $pin_layers south]
}
set middle [expr {$margin_x + $width / 2}]
place_row {lnk_rst_n lnk_clk} south [expr {$middle - 1.5 * $lane_pin_pitch}] [expr {$middle + 0.5 * $lane_pin_pitch}] [dict get $pin_layers south]
set credit [concat crx_rst_n crx_clk [bus crx_credit 0 15] crx_ack]
set credit_from [expr {[lindex $lane_centres 3] + $lane_slot / 2 + 2}]
place_row $credit south $credit_from [expr {$credit_from + [llength $credit] * $credit_pin_pitch}] [dict get $pin_layers south]

# core_clk stands in the middle of the west pins, under the west bank end.
set west [concat [bus scan_in 0 15] scan_mode scan_en core_rst_n core_clk [bus scan_out 0 15]]
set west_span [expr {[llength $west] * $west_pin_pitch}]
set west_top [expr {[lindex $row_y 1] - 2}]
place_row $west west [expr {$west_top - $west_span}] $west_top [dict get $pin_layers west]

write_db $results/floorplan.odb
