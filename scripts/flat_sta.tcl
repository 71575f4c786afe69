set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_netlist [setting FLAT_TOP_NETLIST build/tmu/results/asap7/tmu/base/6_final.v]
set pipe_netlist [setting FLAT_PIPE_NETLIST build/tmu_pipe/results/asap7/tmu_pipe/eco/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/tmu/parasitics]
set pipe_spef [setting FLAT_PIPE_SPEF build/signoff/tmu_pipe/parasitics]
set out [file normalize [setting FLAT_OUT build/flat_sta]]
set cases [setting FLAT_CASES "func:SS func:FF shift:SS shift:FF"]
set jobs [setting FLAT_JOBS 2]
set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
file mkdir $out

# DRIVER
# Each mode and corner is timed in an sta session of its own, so that no latency or view of one corner
# leaks into another.
if {![info exists ::env(FLAT_CASE)]} {
  set queue $cases
  while {[llength $queue]} {
    set running {}
    foreach case [lrange $queue 0 [expr {$jobs - 1}]] {
      set ::env(FLAT_CASE) $case
      set log [file join $out [string map {: _} $case].log]
      file delete -force $log [file join $out [string map {: _} $case].txt]
      lappend running $case [open "|timeout 3600 sta -no_init -no_splash -threads 1 -exit [info script] >& $log" w]
    }
    set queue [lrange $queue $jobs end]
    foreach {case channel} $running {
      catch {close $channel}
    }
  }
  unset ::env(FLAT_CASE)

  set failed 0
  set figures {}
  set boundary {}
  set budgets {}
  set verdicts {}
  set gated {}
  set settling {}
  foreach case $cases {
    set result [file join $out [string map {: _} $case].txt]
    set verdict ""
    if {[file exists $result]} {
      set channel [open $result r]
      foreach line [split [read $channel] "\n"] {
        switch -- [lindex $line 0] {
          FIGURE { lappend figures [lrange $line 1 end] }
          BOUNDARY { lappend boundary [lrange $line 1 end] }
          BUDGET { lappend budgets [lrange $line 1 end] }
          GATED { lappend gated [lrange $line 1 end] }
          SCANEN { lappend settling [lrange $line 1 end] }
          VERDICT { set verdict [lrange $line 1 end] }
        }
      }
      close $channel
    }
    if {$verdict eq ""} {
      set verdict "[split $case :] FAIL the session gave no verdict (see [string map {: _} $case].log)"
    }
    lappend verdicts $verdict
    if {[lindex $verdict 2] ne "PASS"} {
      set failed 1
    }
  }

  puts [format "%-6s %-6s %-6s %10s %12s %8s  %s" mode corner check WNS(ps) TNS(ps) failing "worst path"]
  foreach row $figures {
    puts [format "%-6s %-6s %-6s %10.1f %12.1f %8d  %s -> %s" {*}$row]
  }
  puts "\nport reference: mean clock arrival at the top's registers, and at every register for comparison"
  puts [format "%-6s %-6s %10s %14s %8s %10s" mode corner mean(ps) reference(ps) top all(ps)]
  foreach row $budgets {
    puts [format "%-6s %-6s %10.1f %14.1f %8d %10.1f" {*}$row]
  }
  puts "\nacross the partition boundary and at the ports"
  puts [format "%-6s %-6s %-6s %-8s %-5s %10s" mode corner check where way slack(ps)]
  foreach row $boundary {
    puts [format "%-6s %-6s %-6s %-8s %-5s %10.1f" {*}$row]
  }
  puts "\nclock gates: the spread of clock arrival at the registers behind each, and hold at their inputs"
  puts [format "%-6s %-6s %6s %10s %16s %10s" mode corner gates registers widest(ps) hold(ps)]
  foreach row $gated {
    puts [format "%-6s %-6s %6d %10d %16.1f %10.1f" {*}$row]
  }
  puts "\nscan_en settling, with its case analysis lifted"
  puts [format "%-6s %-6s %8s %12s %16s" mode corner enables latest(ps) shift(ps)]
  foreach row $settling {
    puts [format "%-6s %-6s %8d %12.1f %16.1f" {*}$row]
  }
  puts ""
  foreach verdict $verdicts {
    puts "verdict: $verdict"
  }
  puts "flat timing: [expr {$failed ? "FAIL" : "PASS"}] (reports in $out)"
  exit $failed
}

# ONE MODE AND CORNER
lassign [split $::env(FLAT_CASE) :] mode corner
set result [open [file join $out ${mode}_$corner.txt] w]
set problems {}

proc stop {message} {
  puts "FAIL $message"
  puts $::result "VERDICT $::mode $::corner FAIL $message"
  close $::result
  exit 1
}

proc spef_of {setting} {
  if {[file isdirectory $setting]} {
    return [file join $setting $::corner.spef]
  }
  return $setting
}

set sdc [file join constraints tmu_$mode.sdc]
foreach path [list $top_netlist $pipe_netlist [spef_of $top_spef] [spef_of $pipe_spef] $sdc] {
  if {![file isfile $path]} {
    stop "missing $path"
  }
}

# LIBRARIES
suppress_msg 1212

# The clock gate's falling arc carries a condition that OpenSTA also applies to the rising edge, so a
# gate held open by scan_en passes no clock in shift mode. A copy without that condition is read instead.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_copy [file join $out liberty_$corner]
file mkdir $liberty_copy
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set path $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    if {$group eq "SEQ"} {
      set channel [open $path r]
      set text [read $channel]
      close $channel
      set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {!$count} {
        stop "no clock gate condition found in $path"
      }
      set path [file join $liberty_copy [file tail $path]]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $path
  }
}
set srams {fakeram7_128x64 fakeram7_64x28 fakeram7_64x256}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# NETLISTS
read_verilog $pipe_netlist
read_verilog $top_netlist
if {[catch {link_design tmu} message]} {
  stop "link_design: $message"
}
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} {
    stop "$top_netlist has no $partition"
  }
}

# PARASITICS
# signoff writes a flat layout's SPEF with '|' as divider when names hold a slash, so the divider is
# taken from each file.
proc read_parasitics {path args} {
  set channel [open $path r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match *D_NET* $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
read_parasitics [spef_of $top_spef]
foreach partition $partitions {
  read_parasitics [spef_of $pipe_spef] -path $partition
}

# PORT REFERENCE
# The SDC counts port budgets from the register nearest the clock's mean arrival (at_mean_arrival),
# which it measures only once the tree is declared built. The top's own sign-off sees each partition
# and SRAM as a macro, so its mean covers the top's own registers, all of them and not only those on
# port paths. Here the partitions' flops are real, so the register list behind that measure is
# narrowed to the top's own while the SDC is read.
proc top_register {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return 0
    }
  }
  return [expr {[get_property [$pin instance] ref_name] ni $::srams}]
}

rename ::sta::all_registers ::sta::all_registers_unnarrowed
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_unnarrowed {*}$args]
  if {[uplevel 1 namespace current] ne "::clock_arrival"} {
    return $found
  }
  set own {}
  foreach pin $found {
    if {[::top_register $pin]} {
      lappend own $pin
    }
  }
  if {![llength $own]} {
    error "port reference: none of the [llength $found] registers belongs to the top"
  }
  return $own
}

# CONSTRAINTS
# The SDC files source each other from the repository root.
set ::clock_tree_built 1
set sdc_failed [catch {source $sdc} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_unnarrowed ::sta::all_registers
if {$sdc_failed} {
  stop "$sdc: $message"
}

# Before the tree, or with no clock at the chosen registers, at_mean_arrival leaves out the reference
# pin and every budget silently counts from the clock's edge.
set reference_pins [array names ::clock_arrival::chosen clk,*]
if {[llength $reference_pins] != 1} {
  stop "port reference: at_mean_arrival chose [llength $reference_pins] reference pins for clk"
}
set reference_pin $::clock_arrival::chosen([lindex $reference_pins 0])
if {![top_register $reference_pin]} {
  stop "port reference: [get_full_name $reference_pin] is not a register of the top"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts [join [lrange [split $annotation "\n"] 0 40] "\n"]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend problems "no annotation report"
}

# A driver counts only where its net has a load, as an unused scan port has none.
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found*" $name]} {
    set listing 1
    continue
  }
  if {$name eq "" || !$listing} continue
  set others 0
  set driver [get_ports -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
    set others -1
  }
  if {$net ne ""} {
    incr others [llength [get_pins -quiet -of_objects $net]]
  }
  if {$driver eq "" || $others > 0} {
    incr unannotated
  }
}
if {$unannotated} {
  lappend problems "$unannotated loaded drivers without parasitics"
}

# BUDGET REFERENCE
# The mean over every register, the partitions' included, is shown beside it for comparison.
lassign [::clock_arrival::measure clk] clock_name sinks means
set all_times {}
set top_times {}
dict for {pin times} $sinks {
  set time [expr {1e12 * [lindex [dict values $times] 0]}]
  lappend all_times $time
  if {[top_register $pin]} {
    lappend top_times $time
  }
}
if {![llength $top_times] || ![dict exists $sinks $reference_pin]} {
  stop "port reference: no propagated clock at the top's registers"
}
set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
set pin_time [expr {1e12 * [lindex [dict values [dict get $sinks $reference_pin]] 0]}]
puts [format "port reference %s %s: mean clock arrival %.1f ps over the top's %d registers, pin %s at %.1f ps" \
        $mode $corner $top_mean [llength $top_times] [get_full_name $reference_pin] $pin_time]
puts [format "mean clock arrival over all %d registers, partitions included: %.1f ps" [llength $all_times] $all_mean]
puts $result [format "BUDGET %s %s %.1f %.1f %d %.1f" $mode $corner $top_mean $pin_time [llength $top_times] $all_mean]

# CLOCK ARRIVAL
# The late arrival of the rising edge at each register and SRAM clock pin, by level.
proc late_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner top
  regexp {^(u_pipe\d)/} $name -> owner
  set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "SRAMs" : "registers"}]
  set time [late_arrival $pin]
  if {$time ne ""} {
    dict lappend groups "$owner $kind" [expr {$time * 1e12}]
  }
}
puts "\nclock arrival (late, rising edge)"
puts [format "%-20s %8s %10s %10s %10s" sinks count min(ps) mean(ps) max(ps)]
foreach key [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $key]]
  puts [format "%-20s %8d %10.1f %10.1f %10.1f" $key [llength $times] [lindex $times 0] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
foreach partition $partitions {
  if {![dict exists $groups "$partition registers"]} {
    lappend problems "no clocked register in $partition"
  }
}

# SUMMARY
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set verdict PASS
set reasons {}
foreach side $checks {
  set label [dict get {max setup min hold} $side]
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst]} {
    lappend problems "no $label slack"
    continue
  }
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  set finish [get_full_name [$end pin]]
  puts $result [list FIGURE $mode $corner $label $worst $tns $failing $start $finish]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst %s -> %s" $mode $corner $label \
          $worst $tns $failing $start $finish]
  if {$worst < 0} {
    set verdict FAIL
    lappend reasons [format "%s WNS %.1f ps" $label $worst]
  }
}

# PARTITION BOUNDARY
proc boundary_pins {partition direction} {
  set pins {}
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq $direction && [get_property $pin name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

set crossing {}
puts "\nworst paths across the partition boundary"
puts [format "%-8s %-5s %-6s %10s  %s" partition way check slack(ps) path]
foreach partition $partitions {
  foreach {way direction} {into input out output} {
    set pins [boundary_pins $partition $direction]
    if {![llength $pins]} {
      lappend problems "$partition has no $direction pins"
      continue
    }
    set crossing [concat $crossing $pins]
    foreach side $checks {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
      set label [dict get {max setup min hold} $side]
      if {![llength $ends]} {
        lappend problems "no $label path $way $partition"
        continue
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      set start [[[$end path] start_path] pin]
      puts $result "BOUNDARY $mode $corner $label $partition $way $slack"
      puts [format "%-8s %-5s %-6s %10.1f  %s -> %s" $partition $way $label $slack \
              [get_full_name $start] [get_full_name [$end pin]]]
    }
  }
}
# PORTS
# Port paths are shown apart, since their budgets move with the reference above.
foreach {way ports option} [list into [all_inputs -no_clocks] -from out [all_outputs] -to] {
  foreach side $checks {
    set label [dict get {max setup min hold} $side]
    set ends [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend problems "no $label path $way the ports"
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set start [[[$end path] start_path] pin]
    puts $result "BOUNDARY $mode $corner $label ports $way $slack"
    puts [format "%-8s %-5s %-6s %10.1f  %s -> %s" ports $way $label $slack \
            [get_full_name $start] [get_full_name [$end pin]]]
  }
}

foreach side $checks {
  puts "\n[string toupper [dict get {max setup min hold} $side]] ACROSS THE BOUNDARY"
  report_checks -path_delay $side -through $crossing -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

# GATED CLOCKS
# Each clock gate's output is followed through the tree's buffers to its registers. The spread of their
# late clock arrival and the worst hold at their inputs show the gated nets' balance (design review, C6).
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
proc gated_registers {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::register_clocks [get_full_name $pin]]} {
      lappend found $cell
    } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[gated_registers [get_nets -of_objects $out]]
      }
    }
  }
  return $found
}
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set gated_count 0
set gated_cells {}
set widest_spread 0.0
set widest_gate ""
foreach gate $gates {
  set registers [gated_registers [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
  if {![llength $registers]} continue
  incr gated_count
  set times {}
  foreach cell $registers {
    lappend gated_cells $cell
    foreach pin [get_pins -of_objects $cell] {
      if {[dict exists $register_clocks [get_full_name $pin]]} {
        set time [late_arrival $pin]
        if {$time ne ""} {
          lappend times [expr {$time * 1e12}]
        }
      }
    }
  }
  if {[llength $times] != [llength $registers]} {
    lappend problems "registers behind [get_full_name $gate] without a clock arrival"
    continue
  }
  set times [lsort -real $times]
  set spread [expr {[lindex $times end] - [lindex $times 0]}]
  if {$spread > $widest_spread} {
    set widest_spread $spread
    set widest_gate [get_full_name $gate]
  }
}
if {!$gated_count} {
  lappend problems "no clock gate with registers found"
} else {
  set gated_inputs {}
  foreach cell $gated_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![dict exists $register_clocks [get_full_name $pin]]} {
        lappend gated_inputs $pin
      }
    }
  }
  set ends [find_timing_paths -path_delay min -to $gated_inputs -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    lappend problems "no hold path into the gated registers"
  } else {
    set end [lindex $ends 0]
    set gated_hold [sta::time_sta_ui [$end slack]]
    puts $result [format "GATED %s %s %d %d %.1f %.1f" $mode $corner $gated_count [llength $gated_cells] \
                    $widest_spread $gated_hold]
    puts [format "\ngated clocks: %d gates, %d registers, widest spread %.1f ps (%s), worst hold %.1f ps at %s" \
            $gated_count [llength $gated_cells] $widest_spread $widest_gate $gated_hold [get_full_name [$end pin]]]
  }
}

# SCAN ENABLE SETTLING
# Both modes hold scan_en by case analysis, so its tree is timed here on its own, with the case lifted:
# the latest arrival at the scan enable of every scan flop and clock gate, against the shift period that
# the tester lets it settle for (specification, Test and clock gating; design review, C5).
proc latest_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}
if {$mode eq "shift"} {
  set shift_period [get_property [get_clocks clk] period]
  unset_case_analysis [get_ports scan_en]
  # A path search brings the arrivals up to date after the case is lifted.
  find_timing_paths -path_delay max -from [get_ports scan_en] -group_path_count 1
  set enables [get_pins -hierarchical -quiet */SE]
  set latest ""
  set unreached 0
  foreach pin $enables {
    set time [latest_arrival $pin]
    if {$time eq ""} {
      incr unreached
    } elseif {$latest eq "" || $time > $latest} {
      set latest $time
      set latest_pin [get_full_name $pin]
    }
  }
  if {$latest eq "" || $unreached} {
    lappend problems "scan_en reaches [expr {[llength $enables] - $unreached}] of [llength $enables] scan enables"
  } else {
    set latest [expr {$latest * 1e12}]
    puts $result [format "SCANEN %s %s %d %.1f %.1f" $mode $corner [llength $enables] $latest $shift_period]
    puts [format "scan_en settles at %d scan enables %.1f ps after the clock edge (latest %s), against a shift period of %.1f ps" \
            [llength $enables] $latest $latest_pin $shift_period]
    if {$latest >= $shift_period} {
      lappend problems [format "scan_en settles after a shift period (%.1f ps)" $latest]
    }
  }
}

# VERDICT
foreach problem $problems {
  lappend reasons $problem
  set verdict FAIL
}
puts $result "VERDICT $mode $corner $verdict [join $reasons {, }]"
close $result
puts "verdict: $mode $corner $verdict [join $reasons {, }]"
exit [expr {$verdict ne "PASS"}]
