# PINS
# Shader ports on the west edge and L1 ports on the east edge, both on M4 across the spine. The
# pass-through bus sits on M7 at twice the track pitch on the north (pt_in) and south (pt_out)
# edges, centred on the channel, skipping the M7 supply straps. pt_in[i] and pt_out[i] share an x,
# so every bit runs straight down the channel.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set spine_centre [expr {$die_height / 2}]

# The channel lies between the east edge of the west column and the west edge of the east column.
set west_edge 0
set east_edge [$die dx]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmu_pipe"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [$die dx] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set channel_centre [ord::dbu_to_microns [expr {($west_edge + $east_edge) / 2}]]

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Tracks of a layer in microns, from the block's track grid
proc layer_tracks {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  foreach coordinate $coordinates {
    lappend tracks [ord::dbu_to_microns $coordinate]
  }
  return $tracks
}

# Every other track of the layer, nearest the centre first, clear of supply wires
proc free_tracks {layer_name centre count} {
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend blocked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
      }
    }
  }
  set tracks [layer_tracks $layer_name]
  set nearest [lsort -real -index 1 [lmap track $tracks {list $track [expr {abs($track - $centre)}]}]]
  set start [lindex $nearest 0 0]
  set index [lsearch -real $tracks $start]
  set chosen [list $start]
  set clearance 0.1
  for {set step 2} {[llength $chosen] < $count && $step < [llength $tracks]} {incr step 2} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $tracks] || [llength $chosen] >= $count} {
        continue
      }
      set x [lindex $tracks $candidate]
      set free 1
      foreach span $blocked {
        if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
          set free 0
        }
      }
      if {$free} {
        lappend chosen $x
      }
    }
  }
  return [lsort -real $chosen]
}

# Pins on consecutive alternate tracks of a horizontal layer, centred on the spine
proc place_side {names layer_name x centre} {
  set tracks [layer_tracks $layer_name]
  set nearest [lsort -real -index 1 [lmap track $tracks {list $track [expr {abs($track - $centre)}]}]]
  set first [expr {[lsearch -real $tracks [lindex $nearest 0 0]] + [llength $names]}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer_name -location [list $x [lindex $tracks $first]] \
      -pin_size {0.4 0.024} -force_to_die_boundary
    incr first -2
  }
}

# WEST EDGE
set west [port_bits {req_ready req_valid req_data[*] clk rst_n scan_en scan_in[*] scan_out[*] res_valid res_ready res_data[*]}]
place_side $west M4 0.2 $spine_centre

# EAST EDGE
set east [port_bits {l1_req_valid l1_req_ready l1_req_data[*] fill_valid fill_id[*] fill_data[*]}]
place_side $east M4 [expr {$die_width - 0.2}] $spine_centre

# NORTH AND SOUTH EDGES
set pt_in [port_bits {pt_in[*]}]
set pt_out [port_bits {pt_out[*]}]
set columns [free_tracks M7 $channel_centre [llength $pt_in]]
foreach north $pt_in south $pt_out x $columns {
  place_pin -pin_name $north -layer M7 -location [list $x [expr {$die_height - 0.2}]] -pin_size {0.032 0.4} \
    -force_to_die_boundary
  place_pin -pin_name $south -layer M7 -location [list $x 0.2] -pin_size {0.032 0.4} -force_to_die_boundary
}
utl::info FLW 930 [format "pass-through pins over %.2f um of the north and south edges" \
  [expr {[lindex $columns end] - [lindex $columns 0]}]]
