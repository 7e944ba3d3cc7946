source flow/settings.tcl
source flow/platform.tcl
read_verilog $netlist
link_design $design
read_sdc $func_sdc

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_masters [$master getName]]} {
        set scan_master [[ord::get_db] findMaster [dict get $scan_masters [$master getName]]]
        set cell_area [expr {$cell_area + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Taps depend on the outline, so the core is sized twice.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set core_area [expr {($macro_area + $cell_area) / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set height [expr {sqrt($core_area / $aspect_ratio)}]
    set width [expr {$aspect_ratio * $height}]
    set taps [expr {($height / $row_height) * (ceil($width / $tap_distance) + 1)}]
    set core_area [expr {($macro_area + $cell_area + $taps * $tap_area) / $utilization}]
}
lassign $outline_step step_x step_y
set width [expr {round(sqrt($core_area * $aspect_ratio) / $step_x) * $step_x}]
set height [expr {round(sqrt($core_area / $aspect_ratio) / $step_y) * $step_y}]
puts [format "Outline %.3f x %.3f um: macros %.0f um2, cells with scan %.0f um2, taps %.0f um2" \
          $width $height $macro_area $cell_area [expr {$taps * $tap_area}]]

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
# inwards come the outer lane, the inner lane and the descriptors.
proc microns {value} {
    return [expr {round($value / 0.001) * 0.001}]
}
set payload [[ord::get_db] findMaster fakeram_256x64]
set descriptor [[ord::get_db] findMaster fakeram7_256x32]
set payload_width [expr {double([$payload getWidth]) / $dbu}]
set descriptor_width [expr {double([$descriptor getWidth]) / $dbu}]
set macro_height [expr {double([$payload getHeight]) / $dbu}]
set row_y [list [expr {$margin_y + $height - $macro_height}] [expr {$margin_y + $height - 2 * $macro_height - $macro_row_gap}]]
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
            regexp {u_(west|east)\W.*g_bank\W+(\d+)\W.*g_lane\W+(\d+)} $name -> end bank lane
            set lane [expr {$lane % 2}]
            set outer_lane [expr {$end eq "west" ? 0 : 1}]
            set pair [expr {2 * ($lane == $outer_lane ? 0 : 1) + $bank / 4}]
            place_in_pair $inst $end [expr {$pair * $pair_width}] $payload_width [expr {$bank % 2}] [expr {($bank / 2) % 2}]
            dict incr bank_ends $end
        }
        fakeram7_256x32 {
            regexp {u_(west|east)\W.*g_desc\W+(\d+)} $name -> end bank
            set bank [expr {$bank % 4}]
            place_in_pair $inst $end [expr {4 * $pair_width}] $descriptor_width [expr {$bank % 2}] [expr {$bank / 2}]
            dict incr bank_ends $end
        }
    }
}
if {[dict get $bank_ends west] != 20 || [dict get $bank_ends east] != 20} {
    error "expected 20 macros at each bank end, found $bank_ends"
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
