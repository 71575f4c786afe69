set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ORDER
# Every port sits on M5 on the south edge, which faces the spine. From west
# to east the order follows the top: the request and result logic is at the
# west end of the spine, the fill broadcast runs along it, and the miss
# queue is at its east end. Buses keep their bit order.
set groups {
  {scan_en scan_in* rst_n cfg_valid cfg_slot*}
  {req_valid req_data* req_pop}
  {res_valid res_data* idle}
  {fill_valid fill_key* fill_data*}
  {miss_valid miss_key* miss_credit}
  {scan_out*}
}

set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set ordered {}
foreach group $groups {
  foreach pattern $group {
    foreach name [lsearch -all -inline -glob $names $pattern] {
      if {[lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ne "clk" && [lsearch -exact $ordered $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 911 "pins: ports without a place in the plan: $missing"
}

# The clock pin goes in the middle of the edge, nearest the spine's tree
set middle [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle clk]

# SPREAD ON M5 TRACKS
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
set left [expr {[$die xMin] + $margin}]
set span [expr {[$die dx] - 2 * $margin}]
set count [llength $ordered]
set step [expr {double($span) / $count}]
if {$step < 2 * $track_pitch} {
  utl::error FLW 912 "pins: $count ports do not fit the south edge at two tracks apart"
}

set previous -1
set index 0
foreach name $ordered {
  set x [expr {$left + round(($index + 0.5) * $step)}]
  set track [expr {($x - $track_offset) / $track_pitch}]
  if {$track <= $previous} {
    set track [expr {$previous + 1}]
  }
  set previous $track
  set x [expr {$track * $track_pitch + $track_offset}]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
    -pin_size {0.024 0.288} -force_to_die_boundary
  incr index
}
utl::info FLW 913 "pins: $count ports on the south edge, [format %.3f [expr {$step / $dbu}]] um apart"
