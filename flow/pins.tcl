# Pin placement

source $::env(PROJECT_DIR)/flow/setup.tcl

# Tracks: met2 x = 0.23 + 0.46 k, met3 y = 0.34 + 0.68 k
proc on_track {value offset pitch} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Pins in list order along one edge, from start to end at a whole number of tracks apart
proc spread_pins {pins edge start end} {
  set block [ord::get_db_block]
  set die_right [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $pins]
  if {$edge eq "south"} {
    set pitch [expr {max(floor(($end - $start) / $count / 0.46), 2) * 0.46}]
  } else {
    set pitch [expr {max(floor(($end - $start) / $count / 0.68), 2) * 0.68}]
  }
  set position [expr {($start + $end - ($count - 1) * $pitch) / 2.0}]
  foreach pin $pins {
    switch $edge {
      south {
        set location [list [on_track $position 0.23 0.46] 0]
        place_pin -pin_name $pin -layer met2 -location $location -pin_size {0.28 1.0} -force_to_die_boundary
      }
      west {
        set location [list 0 [on_track $position 0.34 0.68]]
        place_pin -pin_name $pin -layer met3 -location $location -pin_size {1.0 0.30} -force_to_die_boundary
      }
      east {
        set location [list $die_right [on_track $position 0.34 0.68]]
        place_pin -pin_name $pin -layer met3 -location $location -pin_size {1.0 0.30} -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Band span, where the streams enter and leave
set band_bottom [expr {$core_y + $strip + 2 * $halo + $small_height}]
set band_top [expr {$core_y + $core_height - $strip - 2 * $halo - $small_height}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

# West: long-range stream below clk_core, short-range stream above it
set long_range [concat lr_tvalid [bus lr_tdata 16] lr_tlast lr_tuser [bus lr_tid 4]]
set short_range [concat sr_tvalid sr_tready [bus sr_tdata 32] sr_tlast sr_tuser [bus sr_tid 4]]
spread_pins $long_range west [expr {$band_bottom + 10}] [expr {$band_middle - 12}]
spread_pins [list rst_core_n clk_core] west [expr {$band_middle - 8}] [expr {$band_middle + 8}]
spread_pins $short_range west [expr {$band_middle + 12}] [expr {$band_top - 10}]

# East: output stream
set output_stream [concat out_tvalid [bus out_tdata 32] out_tlast out_tuser]
spread_pins $output_stream east [expr {$band_bottom + 40}] [expr {$band_top - 40}]

# South: register port, scan and clk_reg over the six mouths of the south row
# A mouth is the west edge halo, one of the four channels or the east edge halo. Each
# takes a share of the pins in proportion to its width, in the order below.
set south_pins [concat [bus scan_in 8] scan_en scan_mode rst_reg_n clk_reg reg_req reg_we reg_ack reg_irq \
  [bus reg_addr 16] [bus reg_wdata 32] [bus reg_rdata 32] [bus scan_out 8]]
set mouths [list [list $core_x [expr {$core_x + $edge_halo}]]]
for {set i 1} {$i <= 4} {incr i} {
  set left [expr {$core_x + $edge_halo + $i * $small_width + ($i - 1) * $channel}]
  lappend mouths [list $left [expr {$left + $channel}]]
}
set east_halo_left [expr {$core_x + $core_width - $edge_halo}]
lappend mouths [list $east_halo_left [expr {$core_x + $core_width}]]

set total_width 0.0
foreach mouth $mouths {
  set total_width [expr {$total_width + [lindex $mouth 1] - [lindex $mouth 0]}]
}
set first 0
set placed_width 0.0
foreach mouth $mouths {
  lassign $mouth left right
  set placed_width [expr {$placed_width + $right - $left}]
  set last [expr {round([llength $south_pins] * $placed_width / $total_width) - 1}]
  spread_pins [lrange $south_pins $first $last] south [expr {$left + 1.0}] [expr {$right - 1.0}]
  set first [expr {$last + 1}]
}
