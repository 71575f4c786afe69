# DETAILED ROUTE OF A ROUTED ECO, STEP BY STEP
#
# The router's own schedule (FlexDR's strategy, 65 passes) starts with three passes that rip up every
# net of every worker; on a database that is already routed they become incremental passes, but each
# still walks the whole die: 46.0, 38.9 and 24.4 minutes on 14 threads in the second ECO round of
# toproute10 eco2 (passes 0 to 2), for 920, 761 and 761 violations. Passes 17, 25, 33, 41, 49 and 57
# rip up everything again. Only the marker-driven passes (DRC and NEARDRC mode) skip the workers that
# hold no marker, and pass 3, the first of them, took that round from 761 to 13 violations in 24.1
# minutes.
#
# This schedule keeps one incremental pass, which routes the nets whose wires the ECO destroyed, and
# then the stock schedule's marker-driven passes with their own costs, leaving out the passes that rip
# up everything. It stops as soon as no violation is left.
#
# A pin without an access point in a worker's box (DRT-1231) stops a pass where the router builds that
# worker. In the stock schedule such a stop ended the whole route (toproute10 eco, toproute10 eco2,
# toproute10 eco2 r2, each at a miss-unit scan enable that the ECO had not touched). Running the pass
# again in the same session is no way out: on toproute11 eco the incremental pass stopped on DRT-1231
# and its repeat at another offset crashed the router (an assertion in
# FlexDR::initDR_mergeBoundaryPin). So a stop ends this session: the caller destroys the wires of the
# named pins' nets, writes the database and routes again in a fresh session (eco_route_run.tcl and
# the make recipe of the round). Every net that the ECO destroyed is checked for wires at the end.

# Passes of FlexDR's strategy (the router's defaults: route shape cost 8, marker cost 32): size,
# offset, maze iterations, DRC cost, marker cost, fixed shape cost, marker decay, rip-up mode, follow
# guides. The comments give the stock pass numbers.
set eco_route_shape 8
set eco_route_marker 32
proc eco_route_schedule {} {
  set s $::eco_route_shape
  set m $::eco_route_marker
  set steps {}
  # 0, incremental
  lappend steps [list 7 0 3 $s 0 $s 0.950 INCR true]
  # 3 to 9, 10 to 16
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend steps [list 7 $offset 8 $s $m [expr {2 * $s}] 0.950 DRC false]
  }
  foreach offset {0 -1 -2 -3 -4} {
    lappend steps [list 7 $offset 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.950 DRC false]
  }
  foreach offset {-5 -6} {
    lappend steps [list 7 $offset 8 [expr {2 * $s}] $m [expr {4 * $s}] 0.950 DRC false]
  }
  # 18 to 24 (17 rips up everything)
  foreach offset {0 -1} {
    lappend steps [list 7 $offset 8 [expr {4 * $s}] $m [expr {4 * $s}] 0.950 DRC false]
  }
  foreach offset {-2 -3 -4} {
    lappend steps [list 7 $offset 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.950 DRC false]
  }
  lappend steps [list 7 -5 8 $s $m [expr {10 * $s}] 0.950 NEARDRC false]
  lappend steps [list 7 -6 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.950 DRC false]
  # 26 to 32 (25 rips up everything)
  foreach offset {0 -1 -2 -3} {
    lappend steps [list 7 $offset 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.950 DRC false]
  }
  lappend steps [list 7 -4 8 $s $m [expr {50 * $s}] 0.950 NEARDRC false]
  foreach offset {-5 -6} {
    lappend steps [list 7 $offset 8 [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.950 DRC false]
  }
  # 34 to 40 (33 rips up everything)
  foreach offset {0 -1 -2} {
    lappend steps [list 7 $offset 8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.950 DRC false]
  }
  lappend steps [list 7 -3 8 $s $m [expr {50 * $s}] 0.950 NEARDRC false]
  foreach offset {-4 -5} {
    lappend steps [list 7 $offset 8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.950 DRC false]
  }
  lappend steps [list 7 -6 8 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.990 DRC false]
  # 42 to 48 (41 rips up everything)
  foreach offset {0 -1} {
    lappend steps [list 7 $offset 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.990 DRC false]
  }
  lappend steps [list 7 -2 16 $s $m [expr {100 * $s}] 0.990 NEARDRC false]
  foreach offset {-3 -4 -5 -6} {
    lappend steps [list 7 $offset 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.990 DRC false]
  }
  # 50 to 56 (49 rips up everything)
  lappend steps [list 7 0 32 [expr {32 * $s}] [expr {8 * $m}] [expr {100 * $s}] 0.999 DRC false]
  lappend steps [list 7 -1 32 $s $m [expr {100 * $s}] 0.999 NEARDRC false]
  foreach offset {-2 -3 -4 -5 -6} {
    lappend steps [list 7 $offset 32 [expr {32 * $s}] [expr {8 * $m}] [expr {100 * $s}] 0.999 DRC false]
  }
  # 58 to 64 (57 rips up everything)
  lappend steps [list 7 0 64 $s $m [expr {100 * $s}] 0.999 NEARDRC false]
  foreach offset {-1 -2 -3 -4 -5 -6} {
    lappend steps [list 7 $offset 64 [expr {64 * $s}] [expr {16 * $m}] [expr {100 * $s}] 0.999 DRC false]
  }
  return $steps
}

# The rip-up mode as drt::step_dr takes it
proc eco_route_mode {name} {
  return [dict get {DRC 0 ALL 1 NEARDRC 2 INCR 3} $name]
}

# Runs the schedule. drc_report: the router's violation report. nets: the nets whose wires the ECO
# destroyed, each of which must have wires at the end. Returns a dict of the figures for the record;
# its key pins names the pins of a DRT-1231 stop, after which the router's results are not written.
proc eco_detailed_route {drc_report nets} {
  set block [ord::get_db_block]
  set start [clock seconds]
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  utl::info FLW 960 "ECO route: pin access and track assignment in [expr {[clock seconds] - $start}] s"

  set step_count 0
  set violations -1
  foreach step [eco_route_schedule] {
    lassign $step size offset maze drc_cost marker_cost fixed_cost decay mode guides
    set begin [clock seconds]
    utl::teeStringBegin
    set failed [catch {
      drt::step_dr $size $offset $maze $drc_cost $marker_cost $fixed_cost $decay [eco_route_mode $mode] $guides
    } message]
    set text [utl::teeStringEnd]
    incr step_count
    if {$failed} {
      set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
        "$text $message"] {set pin}]
      if {![llength $pins]} {
        utl::error FLW 961 "ECO route: step $step_count ($mode, offset $offset) failed: $message"
      }
      utl::warn FLW 962 "ECO route: step $step_count ($mode, offset $offset) stopped on DRT-1231 at $pins,\
        [expr {[clock seconds] - $start}] s in"
      return [dict create steps $step_count violations -1 pins [lsort -unique $pins] \
        seconds [expr {[clock seconds] - $start}]]
    }
    set violations [drt::detailed_route_num_drvs]
    utl::info FLW 965 "ECO route: step $step_count ($mode, size $size, offset $offset): $violations violations,\
      [expr {[clock seconds] - $begin}] s"
    if {$violations == 0} {
      break
    }
  }
  drt::step_end

  # Each net that the ECO routes again must come out with wires.
  set unrouted {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 966 "ECO route: [llength $unrouted] nets routed again came out without wires: [lrange $unrouted 0 19]"
  }
  utl::info FLW 967 "ECO route: $step_count steps, $violations violations left, [expr {[clock seconds] - $start}] s"
  return [dict create steps $step_count violations $violations pins {} seconds [expr {[clock seconds] - $start}]]
}

# The net of a pin as the router names it (instance names escaped)
proc eco_pin_net {block pin} {
  set at [string last / $pin]
  set inst_name [string range $pin 0 [expr {$at - 1}]]
  set term_name [string range $pin [expr {$at + 1}] end]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set term [$inst findITerm $term_name]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        return [$term getNet]
      }
    }
  }
  utl::error FLW 957 "ECO: no net found for the router's pin $pin"
}
