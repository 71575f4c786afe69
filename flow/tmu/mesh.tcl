# M7 TO M9 AT HALF PITCH
# pdngen repeats each net's M7, M8 and M9 straps every 10.8 um, which left the top's static drop at
# 5.12% on VDD against its 2.0% share (toproute7). Each strap gets a copy of the same width half way
# to the next pair, so that the new crossings take the grid's own via arrays:
# - M7 straps (0.544 um, pairs 0.32 um apart) move 5.4 um east;
# - M8 and M9 straps (1.6 um, pairs 0.8 um apart) move 5.2 um (VSS) and 5.6 um (VDD), which leaves
#   1.2 um on either side of the copies. The deck allows no M8 or M9 shape wider than 2 um, so the
#   straps could not simply be widened.
# No M7 copy is made within 1 um of an M7 pin, so the pass-through bits keep their straight M7 tracks
# from the north and south edges down the channel.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc grid_via {net bottom_layer} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq $bottom_layer} {
          return $via
        }
      }
    }
  }
  utl::error FLW 980 "power mesh: no $bottom_layer via array on [$net getName]"
}

# M7 PINS
set ::pin_spans {}
set clearance [expr {round(1.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend ::pin_spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

proc near_pin {x0 x1} {
  foreach span $::pin_spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# NEW STRAPS
# M7 and M9 run north-south and M8 east-west. A strap is copied east or north where the copy stays on
# the die.
set added 0
foreach {net_name layer_name offset} {VDD M7 5.4 VSS M7 5.4 VDD M8 5.6 VSS M8 5.2 VDD M9 5.6 VSS M9 5.2} {
  set net [$block findNet $net_name]
  set layer [$tech findLayer $layer_name]
  set shift [expr {round($offset * $dbu)}]
  foreach box [strap_boxes $net $layer_name] {
    lassign $box swire x0 y0 x1 y1
    if {$layer_name eq "M8"} {
      if {$y1 + $shift <= [$die yMax]} {
        odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] STRIPE
        incr added
      }
    } elseif {$x1 + $shift <= [$die xMax]
              && !($layer_name eq "M7" && [near_pin [expr {$x0 + $shift}] [expr {$x1 + $shift}]])} {
      odb::dbSBox_create $swire $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 STRIPE
      incr added
    }
  }
}
utl::info FLW 981 "power mesh: $added M7, M8 and M9 straps added"

# SPACING BETWEEN THE NETS
# The offsets above hold only for the grid of pdn.tcl, so every strap is measured against the other
# net's straps on its layer.
foreach {layer_name floor} {M7 0.32 M8 0.8 M9 0.8} {
  set vdd [strap_boxes [$block findNet VDD] $layer_name]
  foreach vss [strap_boxes [$block findNet VSS] $layer_name] {
    lassign $vss - sx0 sy0 sx1 sy1
    foreach box $vdd {
      lassign $box - x0 y0 x1 y1
      set gap [expr {$layer_name eq "M8" ? max($y0 - $sy1, $sy0 - $y1) : max($x0 - $sx1, $sx0 - $x1)}]
      if {$gap < round($floor * $dbu)} {
        utl::error FLW 983 "power mesh: $layer_name straps of VDD and VSS [expr {$gap / double($dbu)}] um apart"
      }
    }
  }
}

# VIAS AT EVERY CROSSING
# A crossing of two straps of one net without a via array of its pair of layers gets one. M6 and M8
# run east-west.
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach {lower upper} {M6 M7 M7 M8 M8 M9} {
    set via [grid_via $net $lower]
    set existing {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $via} {
          dict set existing "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" 1
        }
      }
    }
    if {$lower eq "M8"} {
      set vertical [strap_boxes $net M9]
      set horizontal [strap_boxes $net M8]
    } else {
      set vertical [strap_boxes $net M7]
      set horizontal [strap_boxes $net [expr {$lower eq "M6" ? "M6" : "M8"}]]
    }
    foreach v $vertical {
      lassign $v swire vx0 vy0 vx1 vy1
      foreach h $horizontal {
        lassign $h - hx0 hy0 hx1 hy1
        if {$vx0 < $hx0 || $vx1 > $hx1 || $hy0 < $vy0 || $hy1 > $vy1} {
          continue
        }
        set x [expr {($vx0 + $vx1) / 2}]
        set y [expr {($hy0 + $hy1) / 2}]
        if {[dict exists $existing "$x $y"]} {
          continue
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
        dict set existing "$x $y" 1
        incr vias
      }
    }
  }
}
utl::info FLW 982 "power mesh: $vias via arrays added"
