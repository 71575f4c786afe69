read_db $::env(HANDOFF_DB)/6_final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set margin 1.0

# PINS BY PORT AND EDGE
# One row per port (a bus counts once) and edge, with the layers, the span of the pin centres along
# the edge, the pitch between neighbouring bits and the pin size.
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set port [regsub {\[\d+\]$} $name ""]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set size [format "%.3f x %.3f" [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
      if {$x < $margin} {
        set edge west
        set along $y
      } elseif {$x > $width - $margin} {
        set edge east
        set along $y
      } elseif {$y > $height - $margin} {
        set edge north
        set along $x
      } elseif {$y < $margin} {
        set edge south
        set along $x
      } else {
        error "$name has a pin inside the die at ($x, $y)"
      }
      set key [list $edge $port]
      dict lappend groups $key [list $along [[$box getTechLayer] getName] $size $direction]
    }
  }
}
if {![dict size $groups]} {
  error "no signal pins in $::env(HANDOFF_DB)/6_final.odb"
}

# Each pt_out bit must sit below the pt_in bit of the same index, which the note states.
set misaligned 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_in(\[\d+\])$} [$bterm getName] -> index]} {
    continue
  }
  set partner [$block findBTerm pt_out$index]
  if {$partner eq "NULL"} {
    error "no pt_out$index"
  }
  set north [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set south [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
  if {[$north xMin] != [$south xMin] || [$north xMax] != [$south xMax]} {
    incr misaligned
  }
}
if {$misaligned} {
  error "$misaligned pt_out bits do not sit below their pt_in bits"
}

# West and east edges from north to south, north and south edges from west to east.
set rows {}
dict for {key pins} $groups {
  lassign $key edge port
  set positions [lsort -real [lmap pin $pins {lindex $pin 0}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set sizes [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set directions [lsort -unique [lmap pin $pins {lindex $pin 3}]]
  set pitch ""
  if {[llength $positions] > 1} {
    set steps {}
    foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
      lappend steps [expr {$high - $low}]
    }
    set steps [lsort -real $steps]
    set pitch [format "%.3f" [lindex $steps 0]]
    if {[lindex $steps end] - [lindex $steps 0] > 0.001} {
      append pitch [format " to %.3f" [lindex $steps end]]
    }
  }
  set order [expr {$edge in {west east} ? -[lindex $positions end] : [lindex $positions 0]}]
  set edge_rank [lsearch {west east north south} $edge]
  set span [format "%.3f" [lindex $positions 0]]
  if {[llength $positions] > 1} {
    append span [format " to %.3f" [lindex $positions end]]
  }
  lappend rows [list $edge_rank $order $port $directions [llength $positions] $edge [join $layers ", "] $span \
                  $pitch [join $sizes ", "]]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

# SUPPLY STRAPS
# Each supply net's straps on M8 and M9, where the bumps feed the grid, with its pins
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  foreach layer_name {M8 M9} {
    set centres {}
    set widths {}
    set direction ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box getDX] > [$box getDY]} {
          set direction horizontal
          lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          lappend widths [ord::dbu_to_microns [$box getDY]]
        } else {
          set direction vertical
          lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          lappend widths [ord::dbu_to_microns [$box getDX]]
        }
      }
    }
    set centres [lsort -real -unique $centres]
    if {[llength $centres] < 2} {
      error "$net_name has fewer than two straps on $layer_name"
    }
    set steps {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
      lappend steps [expr {$high - $low}]
    }
    set steps [lsort -real $steps]
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            incr pins
          }
        }
      }
    }
    lappend straps [list $net_name $layer_name $direction [llength $centres] \
                      [join [lsort -real -unique $widths] ", "] \
                      [format "%.3f to %.3f" [lindex $steps 0] [lindex $steps end]] \
                      [format "%.3f to %.3f" [lindex $centres 0] [lindex $centres end]] $pins]
  }
}

# TABLES
set lines [list \
  [format "The die is %.3f x %.3f um, and positions count from its lower-left corner." $width $height] \
  "" \
  ".. list-table:: Signal pins" \
  "   :header-rows: 1" \
  "" \
  "   * - Port" \
  "     - Dir" \
  "     - Bits" \
  "     - Edge" \
  "     - Layer" \
  "     - Span along the edge (um)" \
  "     - Pitch (um)" \
  "     - Pin (um)"]
foreach row $rows {
  lassign $row rank order port directions bits edge layers span pitch size
  lappend lines "   * - ``$port``" "     - [join $directions ,]" "     - $bits" "     - $edge" "     - $layers" \
    "     - $span" "     - $pitch" "     - $size"
}
lappend lines "" \
  ".. list-table:: Supply straps on the top layers" \
  "   :header-rows: 1" \
  "" \
  "   * - Net" \
  "     - Layer" \
  "     - Direction" \
  "     - Straps" \
  "     - Width (um)" \
  "     - Pitch (um)" \
  "     - Centres from (um)" \
  "     - Pins"
foreach row $straps {
  lassign $row net layer direction count strap_width pitch span pins
  lappend lines "   * - $net" "     - $layer" "     - $direction" "     - $count" "     - $strap_width" "     - $pitch" \
    "     - $span" "     - $pins"
}
set table [join [lmap line $lines {string trimright $line}] "\n"]
puts [format "die %.3f x %.3f um, %d ports by edge" $width $height [llength $rows]]

if {![info exists ::env(HANDOFF_DOC)]} {
  puts $table
  exit 0
}

# The table stands between two comment lines of the note, which are kept.
set begin ".. BEGIN pin table, generated by scripts/handoff_pins.tcl (make handoff-pins) from the top's final database"
set end ".. END pin table"
set channel [open $::env(HANDOFF_DOC) r]
set text [read $channel]
close $channel
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "$::env(HANDOFF_DOC) has no pin table block ($begin ... $end)"
}
set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n$table\n\n[string range $text $last end]"
set channel [open $::env(HANDOFF_DOC) w]
puts -nonewline $channel $text
close $channel
puts "pin table written into $::env(HANDOFF_DOC)"
