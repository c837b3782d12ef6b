# ============================================================================
# 2_floorplan.tcl  Outline, macros, pins, taps and scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $out_dir/1_synth.v
link_design $design
set_dont_use $dont_use
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable on clock gates
# ----------------------------------------------------------------------------

# Synthesis ties SE of its inferred gates low. Drive every SE from scan_en,
# so that a shift clocks every flop.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

set gates_moved 0
set gates_total 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates_total
    set enable_pin [$inst findITerm SE]
    set old_net [$enable_pin getNet]
    if {$old_net eq $scan_en_net} continue
    $enable_pin disconnect
    $enable_pin connect $scan_en_net
    incr gates_moved
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
}
puts "Clock gates: $gates_total, SE moved to scan_en on $gates_moved"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same flavour. The chains are stitched
# after global placement, so SI stays open until then.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}
puts "Scan flops: $swapped swapped to SDFH"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the cell area after the scan
# swap, at 53% with the macros and 1.6:1 (824 rows), and the limits hold
# the die to it. A later RTL keeps it, and its starting utilization is
# reported. Core and die share the aspect, because the margins are in the
# same ratio (5 rows and their width times 1.6 each side).
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set rows        824
set aspect      1.6
set row_height  0.270
set margin_y    [expr {5 * $row_height}]
set margin_x    [expr {$aspect * $margin_y}]

set core_height [expr {$rows * $row_height}]
set core_width  [expr {$aspect * $core_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline: cells %.1f um2 + macros %.1f um2, %.1f%% of the core" \
    $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
    $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ABC leaves about 13,000 buffers that placement repair would otherwise
# spend its time taking out. The outline above still counts them.
remove_buffers

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------

# Directory macros by way, bank and array; buffers by index
set directory {}
set line_buffers {}
set fifo_rams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    switch $master_name {
        fakeram_256x128 {
            if {![regexp {g_way\[(\d)\]\.g_bank\[(\d)\]\.u_(tag|loc)\.} $name -> way bank array]} {
                error "directory macro $name does not name its way, bank and array"
            }
            dict set directory $array $way $bank $inst
        }
        fakeram_256x64 {
            if {![regexp {g_fifo\[(\d)\]\.} $name -> index]} { error "allocator macro $name has no index" }
            dict set fifo_rams $index $inst
        }
        fakeram7_64x256 {
            if {![regexp {g_buf\[(\d)\]\.} $name -> index]} { error "line buffer $name has no index" }
            dict set line_buffers $index $inst
        }
    }
}
if {[dict size $line_buffers] != 4 || [dict size $fifo_rams] != 2 ||
    [llength [dict keys [dict get $directory tag]]] != 4 || [llength [dict keys [dict get $directory loc]]] != 4} {
    error "expected 16 directory macros, 2 allocator macros and 4 line buffers"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# The two banks of a way face each other across one pin channel, which
# holds their collars and the bank multiplexer: bank 0 is mirrored to face
# east and bank 1 faces west. Neighbouring ways stand back to back, so no
# read data has to cross a macro to reach its multiplexer.
proc place_pair {bank0 bank1 x y channel} {
    set width [expr {[[$bank0 getMaster] getWidth] / 1000.0}]
    place_macro -macro_name [$bank0 getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$bank1 getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# Four channels of 22.68 um keep the span of the directory at 224.48 um
set dir_width     16.720
set dir_height    84.000
set channel       22.680
set pair_pitch    [expr {2 * $dir_width + $channel}]
set directory_end [expr {$core_left + 4 * $pair_pitch}]
puts [format "Directory: pair pitch %.2f um, channels %.3f um, span to x = %.2f um" \
    $pair_pitch $channel [expr {$directory_end - $core_left}]]

# place_macro puts the M4 pins on the 48 nm track grid, so rows flush with
# the north edge are rounded down to stay inside the core
set pin_grid 0.048
set tag_y [expr {floor(($core_top - $dir_height) / $pin_grid) * $pin_grid}]
for {set way 0} {$way < 4} {incr way} {
    set x [expr {$core_left + $way * $pair_pitch}]
    place_pair [dict get $directory tag $way 0] [dict get $directory tag $way 1] $x $tag_y $channel
    place_pair [dict get $directory loc $way 0] [dict get $directory loc $way 1] $x $core_bottom $channel
}

# Line buffers stand in two columns back to back. The west column faces the
# scheduler and the east column the far-side port, which splits the 2,100
# buffer pins between two channels instead of one.
set buffer_width   33.250
set buffer_height  46.800

# A strip of 60 rows above the buffers holds the near-side port registers and
# port buffers under their pins. It is wider than 14 um, so its rows get taps.
set port_strip     16.200
set east_width     [expr {$core_right - $directory_end}]
set side_channel   [expr {($east_width - 2 * $buffer_width) / 2}]

# The macros block M1 to M4, so over a solid block of four buffers only M6
# runs east to west, and the global router took nets some 300 um around it
# (run 09). A channel of 52 rows between the upper and lower buffers lets
# that traffic through on M2 and M4.
set buffer_gap     14.040
set buffer_left    [expr {$directory_end + $side_channel}]
for {set index 0} {$index < 4} {incr index} {
    set inst [dict get $line_buffers $index]
    set y [expr {floor(($core_top - $port_strip - (1 + $index % 2) * $buffer_height - ($index % 2) * $buffer_gap) / $pin_grid) * $pin_grid}]
    if {$index < 2} {
        place_macro -macro_name [$inst getName] -location [list $buffer_left $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$buffer_left + $buffer_width}] $y] -orientation MY
    }
}
puts [format "Line buffers: side channels %.3f um" $side_channel]

# The allocator pair faces inward on the south edge under the west buffer
# column, leaving the south-east corner to the registers and BIST
place_pair [dict get $fifo_rams 0] [dict get $fifo_rams 1] $buffer_left $core_bottom $channel

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------

set halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# Soft blockages at the mouths of the directory channels keep the placer from
# closing them, while repair and hold buffers can still go there
set mouth 8.0
for {set way 0} {$way < 4} {incr way} {
    set x0 [expr {$core_left + $way * $pair_pitch + $dir_width}]
    set x1 [expr {$x0 + $channel}]
    set tag_bottom [expr {$core_top - $dir_height}]
    set loc_top    [expr {$core_bottom + $dir_height}]
    create_blockage -region [list $x0 [expr {$tag_bottom}] $x1 [expr {$tag_bottom + $mouth}]] -soft
    create_blockage -region [list $x0 [expr {$loc_top - $mouth}] $x1 $loc_top] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# clk and rst_n sit at the middle of the south edge, near the clock root.
# Their pins take the M5 minimum width, because a width of an even multiple
# of it breaks rule M5.W.3.
set middle [expr {$die_width / 2}]
set m5_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getWidth]]
place_pin -pin_name clk   -layer M5 -location [list $middle 0] \
    -pin_size [list $m5_width 0.4] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 2.016}] 0] \
    -pin_size [list $m5_width 0.4] -force_to_die_boundary

# Each edge holds its interfaces in the order of the port tables, every bus
# contiguous with bit 0 at the lower coordinate. The pin placer lays an
# ordered group out from the lower coordinate on every edge, and the groups
# are kept in the database for the placement stage.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
                lappend matches $name
            }
        }
        if {![llength $matches]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matches]
    }
    return $names
}

set axi_signals {
    awvalid awready awid awaddr awlen awsize awburst
    wvalid wready wdata wstrb wlast
    bvalid bready bid bresp
    arvalid arready arid araddr arlen arsize arburst
    rvalid rready rid rdata rresp rlast
}
set near_axi [lmap signal $axi_signals {string cat near_axi_ $signal}]
set far_axi  [lmap signal $axi_signals {string cat far_axi_ $signal}]

set host_ports [ports_in_order {
    host_req_valid host_req_ready host_req_addr host_req_write host_req_tag
    host_rsp_valid host_rsp_ready host_rsp_tag host_rsp_tier host_rsp_error
}]
set near_ports [ports_in_order [concat {near_req_valid near_req_ready near_req_addr near_req_write near_req_tag} $near_axi]]
set far_ports  [ports_in_order [concat {far_req_valid far_req_ready far_req_addr far_req_write far_req_tag} $far_axi]]
set south_ports [ports_in_order {
    ahb_hclk ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
    ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp
    scan_in scan_out scan_en test_mode bist_done bist_fail
}]

# The north and south edges keep to the east half, where the line buffers,
# AXI managers and registers sit
set east_start [expr {$directory_end + 2.0}]

#          ports         region
foreach {ports region} [list \
           $host_ports   left:* \
           $near_ports   [format "top:%.3f-%.3f" $east_start $die_width] \
           $far_ports    right:* \
           $south_ports  [format "bottom:%.3f-%.3f" [expr {$middle + 10}] $die_width]] {
    set_io_pin_constraint -pin_names $ports -region $region
    set_io_pin_constraint -group -order -pin_names $ports
}

place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_checkpoint 2_floorplan
write_verilog $out_dir/2_floorplan.v
