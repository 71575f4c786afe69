set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set out [file normalize $::env(HANDOFF_OUT)]
set top $out/tmu
set views [file normalize $::env(HANDOFF_CHECK_VIEWS)]
set signoff [file normalize $::env(HANDOFF_SIGNOFF)]
set tolerance_ps 1.0

proc stop {message} {
  puts "handoff check: FAIL $message"
  exit 1
}

foreach name {HANDOFF_SS_LIBS HANDOFF_FF_LIBS} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    stop "no Liberty files in $name"
  }
}
foreach path [list $top/tmu.v $top/tmu_slow.spef $top/tmu_fast.spef $top/tmu_func.sdc $top/manifest.json \
                $views/tmu_pipe_slow.lib $views/tmu_pipe_fast.lib $signoff/report.json] {
  if {![file isfile $path]} {
    stop "missing $path"
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# SIGN-OFF FIGURES
# The items of the last full sign-off, and the files it read, from its report
set report [read_text $signoff/report.json]
set items {setup/func/SS output_setup/func/SS hold/func/SS output_hold/func/SS hold/func/FF output_hold/func/FF}
set signed {}
foreach item $items {
  if {![regexp "\"name\": \"[string map {/ \\/} $item]\",\\s*\"status\": \"(\\w+)\",\\s*\"text\": \"(-?\[0-9.e+-\]+) ns\[^,;\"\]*,? ?(\[^;\"\]*)" \
          $report -> status slack where]} {
    stop "no item $item in $signoff/report.json"
  }
  dict set signed $item [list [expr {1000.0 * $slack}] $where]
}

# SIGN-OFF INPUTS
# The top's database must be the one that sign-off judged. The partition's views are only reported,
# because make pipe-views can write them again after the top's sign-off.
proc file_digest {path} {
  lindex [exec sha256sum $path] 0
}
set manifest [read_text $top/manifest.json]
if {![regexp {"database_files": \{[^\}]*"([^"]+/6_final.odb)": "([0-9a-f]+)"} $manifest -> database database_digest]} {
  stop "no database in $top/manifest.json"
}
set inputs {}
foreach {match path digest} [regexp -all -inline {"([^"]+)": "([0-9a-f]{64})"} \
                         [lindex [regexp -inline {"inputs": \{[^\}]*\}} $report] 0]] {
  dict set inputs [file tail [file dirname $path]]/[file tail $path] $digest
}
set same_inputs {}
set other_inputs {}
foreach {label digest} [list "top database" $database_digest \
                          "partition slow view" [file_digest $views/tmu_pipe_slow.lib] \
                          "partition fast view" [file_digest $views/tmu_pipe_fast.lib]] \
        name [list [file tail [file dirname $database]]/6_final.odb eco/tmu_pipe_slow.lib eco/tmu_pipe_fast.lib] {
  if {[dict exists $inputs $name] && [dict get $inputs $name] eq $digest} {
    lappend same_inputs $label
  } else {
    lappend other_inputs $label
  }
}
puts "same files as sign-off: [join $same_inputs {, }]"
puts "other files than sign-off: [expr {[llength $other_inputs] ? [join $other_inputs {, }] : {none}}]"
if {"top database" ni $same_inputs} {
  stop "$signoff/report.json judged another top database than $database"
}

# LIBRARIES
# The kit's fast and slow views of a few cells differ in their arcs (1111), and the SRAM's one view is
# read at both corners (1140).
suppress_msg 1212 1111 1140
define_corners SS FF
foreach {corner view} {SS slow FF fast} {
  foreach path $::env(HANDOFF_${corner}_LIBS) {
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $views/tmu_pipe_$view.lib
}

# NETLIST, PARASITICS AND CONSTRAINTS
# As in sign-off, the SPEF is read again after the SDC, whose loads a reduced net would not see.
read_verilog $top/tmu.v
if {[catch {link_design tmu} message]} {
  stop "link_design: $message"
}
foreach {corner view} {SS slow FF fast} {
  read_spef -corner $corner $top/tmu_$view.spef
}
if {[catch {read_sdc $top/tmu_func.sdc} message]} {
  stop "$top/tmu_func.sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach {corner view} {SS slow FF fast} {
  read_spef -corner $corner $top/tmu_$view.spef
}

# A driver counts only where its net has a load, as an unused output or scan port has none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found*" $name]} {
    puts $name
    set listing 1
    continue
  }
  if {$name eq "" || !$listing} {
    continue
  }
  set loads 0
  set driver [get_ports -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {$net eq "" ? -1 : [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net]]
  }
  if {$driver eq "" || $loads > 0} {
    incr unannotated
  }
}
if {$unannotated} {
  stop "$unannotated loaded drivers without parasitics"
}
puts "every loaded driver has parasitics"

# BUDGET REFERENCE
# Every port budget counts from one register's clock arrival (-reference_pin). The hand-off SDC names
# one register, nearest the mean arrival at both corners; sign-off names one at each corner in a session
# of its own. Two registers whose mean of early and late arrival agree can still differ in the late
# arrival that a setup path takes, or the early one of a hold path, so a port item's slack moves by the
# difference of the two registers' arrivals. It is measured here in the same session and taken out; what
# stays is the views' own difference.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] clock_name sinks means
if {![dict size $means]} {
  stop "no propagated arrival of clk at any register"
}
proc reference_pins {path} {
  set found [regexp -inline -all {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read_text $path]]
  return [lsort -unique [lmap {match pin} $found {set pin}]]
}
# Ports whose delay counts from a reference register, by direction
set referenced {input {} output {}}
foreach {match direction port} [regexp -all -inline \
    {set_(input|output)_delay [^\n]*-reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]} \
    [read_text $top/tmu_func.sdc]] {
  dict set referenced $direction $port 1
}
set references [list hand-off [reference_pins $top/tmu_func.sdc]]
foreach corner {SS FF} {
  set effective $signoff/timing/func/$corner/effective.sdc
  if {![file isfile $effective]} {
    stop "missing $effective"
  }
  lappend references "sign-off $corner" [reference_pins $effective]
}
# Early (min) and late (max) rising arrival of each reference register, in ps, by corner
set arrivals {}
foreach {label pins} $references {
  if {[llength $pins] != 1} {
    stop "$label names [llength $pins] reference registers"
  }
  set pin [get_pins -quiet [lindex $pins 0]]
  if {$pin eq ""} {
    stop "$label reference register [lindex $pins 0] is not in the netlist"
  }
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set edges [::clock_arrival::edges $vertex rise $side]
    foreach corner {SS FF} {
      if {![dict exists $edges [list $clock_name $corner rise]]} {
        stop "no $side arrival of $clock_name at $label reference [lindex $pins 0] at $corner"
      }
      dict set arrivals $label $side $corner [expr {1e12 * [dict get $edges [list $clock_name $corner rise]]}]
    }
  }
}
puts ""
puts [format "%-14s %-60s %9s %9s %9s %9s" reference register SS-early SS-late FF-early FF-late]
puts [format "%-14s %-60s %19s %19s" "mean" "[dict size $sinks] clock pins, mid of early and late" \
        [format %.1f [expr {1e12 * [dict get $means SS]}]] [format %.1f [expr {1e12 * [dict get $means FF]}]]]
foreach {label pins} $references {
  puts [format "%-14s %-60s %9.1f %9.1f %9.1f %9.1f" $label [lindex $pins 0] \
          [dict get $arrivals $label min SS] [dict get $arrivals $label max SS] \
          [dict get $arrivals $label min FF] [dict get $arrivals $label max FF]]
}

# SLACK
# Output ports apart from the other endpoints, as sign-off lists them. Each worst path comes with the
# ports at its ends.
proc worst {side corner outputs} {
  set options [expr {$outputs ? [list -to [all_outputs]] : {}}]
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100 -sort_by_slack {*}$options]
  foreach end $ends {
    if {[[$end pin] is_top_level_port] == $outputs} {
      set start [[[$end path] start_path] pin]
      set in_port [expr {[$start is_top_level_port] ? [get_full_name $start] : ""}]
      set out_port [expr {$outputs ? [get_full_name [$end pin]] : ""}]
      return [list [sta::time_sta_ui [$end slack]] "[get_full_name $start] to [get_full_name [$end pin]]" \
                $in_port $out_port]
    }
  }
  return {}
}

# The slack that the hand-off's reference register moves against sign-off's: an input's arrival and an
# output's required time follow the reference, a setup path at its late arrival, a hold path at its early.
proc reference_shift {side corner in_port out_port} {
  global arrivals referenced
  set moved [expr {[dict get $arrivals hand-off $side $corner] - [dict get $arrivals "sign-off $corner" $side $corner]}]
  set shift 0.0
  foreach {direction port sign} [list input $in_port -1 output $out_port 1] {
    if {$port eq ""} {
      continue
    }
    if {![dict exists $referenced $direction $port]} {
      stop "$port has no delay from a reference register in the hand-off SDC"
    }
    set shift [expr {$shift + ($side eq "max" ? $sign : -$sign) * $moved}]
  }
  return $shift
}

set rows {}
set failed 0
foreach item $items {
  lassign [split $item /] check mode corner
  set side [expr {[string match *setup $check] ? "max" : "min"}]
  set found [worst $side $corner [string match output_* $check]]
  if {![llength $found]} {
    stop "no path for $item"
  }
  lassign $found slack where in_port out_port
  lassign [dict get $signed $item] signed_slack signed_where
  set difference [expr {$slack - $signed_slack}]
  set shift [reference_shift $side $corner $in_port $out_port]
  set residual [expr {$difference - $shift}]
  set verdict [expr {abs($residual) <= $tolerance_ps ? "agrees" : "differs"}]
  if {$verdict eq "differs"} {
    incr failed
  }
  lappend rows [list $item $slack $signed_slack $difference $shift $residual $verdict $where $signed_where]
}

puts ""
puts [format "%-22s %12s %12s %10s %10s %10s  %s" item hand-off(ps) sign-off(ps) diff(ps) ref(ps) rest(ps) verdict]
foreach row $rows {
  lassign $row item slack signed_slack difference shift residual verdict
  puts [format "%-22s %12.1f %12.1f %10.1f %10.1f %10.1f  %s" $item $slack $signed_slack $difference $shift $residual $verdict]
}
puts "ref: the slack that the hand-off's reference register moves against sign-off's; rest = diff - ref"
puts ""
foreach row $rows {
  lassign $row item slack signed_slack difference shift residual verdict where signed_where
  puts "$item hand-off: $where"
  if {$where ne $signed_where} {
    puts "$item sign-off: $signed_where"
  }
}
puts ""

foreach {side corner} {max SS min SS min FF} {
  report_checks -path_delay $side -scenes $corner -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

if {$failed} {
  puts "\nhandoff check: FAIL, $failed of [llength $items] items differ from sign-off by more than $tolerance_ps ps once the reference registers' difference is taken out"
  exit 1
}
puts "\nhandoff check: PASS, every item within $tolerance_ps ps of sign-off once the reference registers' difference is taken out"
