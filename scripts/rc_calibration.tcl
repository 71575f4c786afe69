set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  puts "rc calibration: FAIL"
  exit 1
}

set database [setting RC_DB build/tmu/results/asap7/tmu/eco/6_final.odb]
set spef [setting RC_SPEF build/signoff/tmu/parasitics/SS.spef]
set sdc [setting RC_SDC [file join [file dirname $database] 6_final.sdc]]
set pipe_views [setting RC_PIPE_VIEWS build/tmu_pipe/results/asap7/tmu_pipe/eco]
set out [file normalize [setting RC_OUT build/rc_calibration]]
set signal_count [setting RC_SIGNAL_NETS 200]
set clock_count [setting RC_CLOCK_NETS 30]
set slowest_count [setting RC_SLOWEST_NETS 20]
set trial [setting RC_TRIAL_TCL ""]
set_thread_count [setting RC_THREADS 2]
file mkdir $out

# INPUTS
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib $pipe_views/tmu_pipe_slow.lib
foreach path [concat $database $spef $sdc $libraries $platform/setRC.tcl flow/tmu/layer_rc.tcl $trial] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# DESIGN AND RC AS THE FLOW SETS THEM
# The platform's layer and wire values, the top's M8 and M9 resistance, and the clock wires at M5 as
# the tree stage sets them. Clocks are propagated, since the estimator leaves ideal clock nets out.
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/tmu/layer_rc.tcl
set_wire_rc -clock -layer M5

# A trial file of set_wire_rc and set_layer_rc lines is read after the flow's values, to measure a
# proposed correction against the same extraction.
if {$trial ne ""} {
  source $trial
}
set corner [sta::cmd_scene]
set signal_rc [list [expr {[est::wire_signal_resistance $corner] * 1e-6}] \
  [expr {[est::wire_signal_capacitance $corner] * 1e9}]]
set clock_rc [list [expr {[est::wire_clk_resistance $corner] * 1e-6}] [expr {[est::wire_clk_capacitance $corner] * 1e9}]]
set layers {M1 M2 M3 M4 M5 M6 M7}
set layer_rc {}
foreach layer $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  dict set layer_rc $layer [list [expr {[est::layer_resistance $tech_layer $corner] * 1e-6}] \
    [expr {[est::layer_capacitance $tech_layer $corner] * 1e9}]]
}

proc unescape {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# ROUTED AND GLOBAL-ROUTE LENGTHS
# The global routes come back from the guides that the database keeps.
set have_guides [grt::have_routes]
if {$have_guides} {
  set length_flags {-global_route -detailed_route}
} else {
  set length_flags {-detailed_route}
  puts "NOTE the database holds no global-route guides, so the global-route estimate is not made"
}
suppress_message GRT 237
suppress_message GRT 240
suppress_message GRT 239
suppress_message GRT 241
set length_file [file join $out wire_length.csv]
utl::redirectFileBegin [file join $out wire_length.log]
report_wire_length -net * {*}$length_flags -verbose -file $length_file
utl::redirectFileEnd
set lengths {}
set channel [open $length_file r]
gets $channel header
if {[lrange $header 5 11] ne [lmap layer $layers {format %s_wl $layer}]} {
  fail "unexpected wire length columns: $header"
}
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 15 || [lindex $fields 0] ni {grt: drt:}} {
    fail "unparsed wire length line: $line"
  }
  set tool [string trimright [lindex $fields 0] :]
  dict set lengths [unescape [lindex $fields 1]] $tool [list [lindex $fields 2] [lindex $fields 4] [lrange $fields 5 11]]
}
close $channel

# NET SAMPLE
proc routed_length {net_name} {
  if {[dict exists $::lengths $net_name drt]} {
    return [lindex [dict get $::lengths $net_name drt] 0]
  }
  return 0.0
}

set drivers {}
set loads {}
proc connect_net {net} {
  set name [get_full_name $net]
  if {[dict exists $::drivers $name]} {
    return 1
  }
  set driver {}
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::pin_direction $pin] eq "output"} {
      lappend driver $pin
    } elseif {[sta::pin_direction $pin] eq "input"} {
      lappend sinks $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set pin [sta::get_port_pin_error port $port]
    if {[sta::pin_direction $pin] eq "input"} {
      lappend driver $pin
    } else {
      lappend sinks $pin
    }
  }
  if {[llength $driver] != 1 || [llength $sinks] == 0} {
    return 0
  }
  dict set ::drivers $name [lindex $driver 0]
  dict set ::loads $name $sinks
  return 1
}

set groups {}
set signal_candidates {}
set clock_candidates {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  set length [routed_length $name]
  if {$length <= 0.0 || ![connect_net $net]} {
    continue
  }
  if {[sta::is_clock [dict get $drivers $name]]} {
    lappend clock_candidates [list $name $length]
  } else {
    lappend signal_candidates [list $name $length]
  }
}
foreach {group candidates count} [list signal $signal_candidates $signal_count clock $clock_candidates $clock_count] {
  foreach entry [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$count - 1}]] {
    dict lappend groups $group [lindex $entry 0]
  }
}

# The fill broadcast is every net on the partitions' fill pins and the buffers and inverters in
# front of them, back to the drain's registers.
set left_out {}
set fill_nets {}
set frontier {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tmu_pipe" *] -filter "direction == input"] {
  if {[string match fill_* [get_property $pin lib_pin_name]]} {
    lappend frontier [get_nets -of_objects $pin]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set name [get_full_name $net]
    if {[dict exists $fill_nets $name]} {
      continue
    }
    if {![connect_net $net]} {
      lappend left_out $name
      continue
    }
    dict set fill_nets $name 1
    set driver [dict get $drivers $name]
    if {[$driver is_top_level_port]} {
      continue
    }
    set cell [$driver instance]
    if {[regexp {^(BUF|INV)x} [get_property $cell ref_name]]} {
      lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set frontier [concat {*}$next]
}
dict set groups fill [dict keys $fill_nets]

# The pass-through bus is every net on its ports and on the data pins and outputs of its two stages.
set pass_nets {}
foreach port [get_ports {pt_in* pt_out*}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  dict set pass_nets [[$bterm getNet] getName] 1
}
foreach pin [get_pins -of_objects [get_cells u_passthrough.*]] {
  if {[get_property $pin lib_pin_name] in {D Q QN}} {
    dict set pass_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set pass_through {}
foreach name [dict keys $pass_nets] {
  if {[connect_net [get_nets $name]]} {
    lappend pass_through $name
  } else {
    lappend left_out $name
  }
}
dict set groups pass_through $pass_through

set sample {}
dict for {group names} $groups {
  if {[llength $names] == 0} {
    fail "no nets in group $group"
  }
  foreach name $names {
    dict lappend sample $name $group
  }
}
puts "sample: [dict size $sample] nets\
  ([join [lmap {group names} $groups {format "%s %d" $group [llength $names]}] ", "])"
if {[llength $left_out]} {
  puts "NOTE [llength [lsort -unique $left_out]] fill or pass-through nets without one driver and a load are\
    left out: [lrange [lsort -unique $left_out] 0 9]"
}

# LOAD PIN CAPACITANCE
# Top-level output ports count as no load here, so the Elmore delay is the wire's own up to the pin.
set pin_caps {}
dict for {name sinks} $loads {
  if {![dict exists $sample $name]} {
    continue
  }
  foreach pin $sinks {
    set cap 0.0
    if {![$pin is_top_level_port]} {
      set cap [get_property [$pin liberty_port] capacitance]
    }
    dict set pin_caps [get_full_name $pin] $cap
  }
}

# STA WIRE DELAYS
# The largest wire arc delay from the driver to any load, rise or fall, in the flow's delay calculator.
proc wire_delays {} {
  sta::delays_invalid
  sta::find_delays
  set result {}
  foreach name [dict keys $::sample] {
    set worst 0.0
    foreach vertex [[dict get $::drivers $name] vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          foreach delay [$edge arc_delays $arc] {
            set worst [expr {max($worst, $delay)}]
          }
        }
      }
      $edges finish
    }
    dict set result $name [expr {$worst * 1e12}]
  }
  return $result
}

# SPEF READER
# Only the sampled nets are kept. Coupling capacitance is grounded at this net's node. The Elmore delay
# is taken on a spanning tree from the driver, which includes the load pin capacitance, and a
# resistor that closes a loop is counted and left out.
proc pin_name {token} {
  if {[string index $token 0] eq "*" && [dict size $::name_map]} {
    set index [lindex [split $token :] 0]
    if {![dict exists $::name_map $index]} {
      spef_error "$token: index not in the name map"
      return $token
    }
    set token [dict get $::name_map $index][string range $token [string length $index] end]
  }
  set name [unescape $token]
  set split [string last : $name]
  if {$split > 0} {
    set name [string replace $name $split $split /]
  }
  return $name
}

proc spef_error {message} {
  lappend ::spef_errors "$::spef_file: $message"
}

proc accumulate {variable key value} {
  upvar $variable table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

proc finish_net {name} {
  upvar #0 current net
  set resistance 0.0
  set adjacent {}
  set resistors 0
  foreach {from to ohms} [dict get $net resistors] {
    if {$from eq $to} {
      continue
    }
    incr resistors
    set resistance [expr {$resistance + $ohms}]
    dict lappend adjacent $from [list $to $ohms]
    dict lappend adjacent $to [list $from $ohms]
  }
  set caps [dict get $net caps]
  foreach {node other farads} [dict get $net couplings] {
    if {[dict exists $adjacent $node] || [dict exists $caps $node]} {
      accumulate caps $node $farads
    } elseif {[dict exists $adjacent $other]} {
      accumulate caps $other $farads
    } else {
      spef_error "$name: coupling capacitor on no node of the net ($node $other)"
    }
  }
  set driver [dict get $net driver]
  if {[llength $driver] != 1} {
    spef_error "$name: [llength $driver] drivers in *CONN"
    return
  }
  set driver [lindex $driver 0]
  foreach {node pin} [dict get $net sinks] {
    if {[dict exists $::pin_caps $pin]} {
      accumulate caps $node [dict get $::pin_caps $pin]
    }
  }

  # Spanning tree from the driver, then downstream capacitance leaves first
  set parent [dict create $driver {}]
  set order [list $driver]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {![dict exists $adjacent $node]} {
      continue
    }
    foreach branch [dict get $adjacent $node] {
      lassign $branch next ohms
      if {[dict exists $parent $next]} {
        continue
      }
      dict set parent $next [list $node $ohms]
      lappend order $next
    }
  }
  set loops [expr {$resistors - [llength $order] + 1}]
  incr ::loops_opened [expr {max($loops, 0)}]
  set downstream {}
  foreach node [lreverse $order] {
    set cap [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
    if {[dict exists $downstream $node]} {
      set cap [expr {$cap + [dict get $downstream $node]}]
    }
    dict set downstream $node $cap
    set up [lindex [dict get $parent $node] 0]
    if {$up ne ""} {
      accumulate downstream $up $cap
    }
  }
  set elmore [dict create $driver 0.0]
  set path [dict create $driver 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up ohms
    dict set elmore $node [expr {[dict get $elmore $up] + $ohms * [dict get $downstream $node]}]
    dict set path $node [expr {[dict get $path $up] + $ohms}]
  }
  set worst_delay 0.0
  set worst_path 0.0
  foreach {node pin} [dict get $net sinks] {
    if {![dict exists $elmore $node]} {
      if {$resistance > 0.0} {
        spef_error "$name: load $pin is not connected to the driver"
      }
      continue
    }
    if {[dict get $elmore $node] >= $worst_delay} {
      set worst_delay [dict get $elmore $node]
      set worst_path [dict get $path $node]
    }
  }
  set expected [lsort [lmap pin [dict get $::loads $name] {get_full_name $pin}]]
  set found [lsort [dict values [dict get $net sinks]]]
  if {$expected ne $found} {
    spef_error "$name: loads in *CONN differ from the netlist"
  }
  # ohm * fF = 1e-3 ps
  dict set ::spef_nets $name [dict create \
    capacitance [dict get $net total] resistance $resistance \
    elmore [expr {$worst_delay * 1e-3}] path_resistance $worst_path]
}

proc read_parasitics {path wanted} {
  set ::spef_file $path
  set ::spef_errors {}
  set ::spef_nets {}
  set ::name_map {}
  set ::loops_opened 0
  set cap_scale 1.0
  set res_scale 1.0
  set section header
  set keep 0
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set line [regexp -all -inline {\S+} $line]
    if {![llength $line]} {
      continue
    }
    set first [lindex $line 0]
    switch -- $first {
      *C_UNIT {
        set units {PF 1e3 FF 1.0}
        if {![dict exists $units [lindex $line 2]]} {
          fail "$path: capacitance unit [lindex $line 2] is not read"
        }
        set cap_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}]
        continue
      }
      *R_UNIT {
        set units {OHM 1.0 KOHM 1e3}
        if {![dict exists $units [lindex $line 2]]} {
          fail "$path: resistance unit [lindex $line 2] is not read"
        }
        set res_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}]
        continue
      }
      *NAME_MAP - *PORTS {
        set section $first
        continue
      }
      *D_NET {
        set raw [lindex $line 1]
        if {[dict size $::name_map] && ![dict exists $::name_map $raw]} {
          spef_error "$raw: *D_NET index not in the name map"
        } elseif {[dict size $::name_map]} {
          set raw [dict get $::name_map $raw]
        }
        set name [unescape $raw]
        set keep [dict exists $wanted $name]
        set section net
        if {$keep} {
          set ::current [dict create total [expr {[lindex $line 2] * $cap_scale}] driver {} \
            sinks {} caps {} couplings {} resistors {}]
        }
        continue
      }
      *CONN - *CAP - *RES {
        set section $first
        continue
      }
      *END {
        if {$keep} {
          finish_net $name
        }
        set keep 0
        set section between
        continue
      }
    }
    if {$section eq "*NAME_MAP"} {
      dict set ::name_map $first [lindex $line 1]
      continue
    }
    if {!$keep} {
      continue
    }
    switch -- $section {
      *CONN {
        set token [lindex $line 1]
        set direction [lindex $line 2]
        set pin [pin_name $token]
        if {($first eq "*I" && $direction eq "O") || ($first eq "*P" && $direction eq "I")} {
          dict lappend ::current driver $token
        } elseif {$first in {*I *P}} {
          dict lappend ::current sinks $token $pin
        } else {
          spef_error "$name: unparsed *CONN line: $line"
        }
      }
      *CAP {
        if {[llength $line] == 3} {
          dict set ::current caps [lindex $line 1] [expr {[lindex $line 2] * $cap_scale}]
        } elseif {[llength $line] == 4} {
          dict lappend ::current couplings [lindex $line 1] [lindex $line 2] [expr {[lindex $line 3] * $cap_scale}]
        } else {
          spef_error "$name: unparsed *CAP line: $line"
        }
      }
      *RES {
        if {[llength $line] != 4} {
          spef_error "$name: unparsed *RES line: $line"
        } else {
          dict lappend ::current resistors [lindex $line 1] [lindex $line 2] [expr {[lindex $line 3] * $res_scale}]
        }
      }
      default {
        spef_error "unparsed line: $line"
      }
    }
  }
  close $channel
  foreach name [dict keys $wanted] {
    if {![dict exists $::spef_nets $name]} {
      spef_error "$name: no *D_NET"
    }
  }
  return [list $::spef_nets $::spef_errors]
}

# ESTIMATES AND EXTRACTION
set sources {placement}
if {$have_guides} {
  lappend sources global_route
}
lappend sources routed
set results {}
set errors {}
foreach source $sources {
  set start [clock seconds]
  if {$source eq "routed"} {
    set file $spef
    set channel [open $file r]
    set divider /
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  } else {
    set file [file join $out $source.spef]
    estimate_parasitics -[dict get {placement placement global_route global_routing} $source] -spef_file $file
  }
  set delays [wire_delays]
  lassign [read_parasitics $file $sample] nets source_errors
  lappend errors {*}$source_errors
  dict for {name figures} $nets {
    dict set figures sta_delay [dict get $delays $name]
    dict set results $name $source $figures
  }
  puts "$source: [dict size $nets] nets read from $file, [llength $source_errors] errors,\
    $::loops_opened resistors closing loops left out, [expr {[clock seconds] - $start}] s"
}
foreach error [lrange $errors 0 49] {
  puts "ERROR $error"
}
if {[llength $errors]} {
  fail "[llength $errors] errors in the parasitics, [llength [lsearch -all $errors {*no \*D_NET}]] nets missing"
}

# LAYER CLASS
# A net under the length floor is mostly pin access and goes in the class short. Every other net falls
# in the class of the layer pair that carries most of its routed length, and only these enter the
# layer fit and the wire values.
set floor_um [setting RC_MIN_LENGTH_UM 20]
proc layer_class {name} {
  if {[routed_length $name] < $::floor_um} {
    return short
  }
  set by_layer [lindex [dict get $::lengths $name drt] 2]
  set pairs [dict create M2-M3 [expr {[lindex $by_layer 0] + [lindex $by_layer 1] + [lindex $by_layer 2]}] \
    M4-M5 [expr {[lindex $by_layer 3] + [lindex $by_layer 4]}] \
    M6-M7 [expr {[lindex $by_layer 5] + [lindex $by_layer 6]}]]
  set best M2-M3
  dict for {pair length} $pairs {
    if {$length > [dict get $pairs $best]} {
      set best $pair
    }
  }
  return $best
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return n/a
  }
  format "%.2f (%.2f-%.2f)" [percentile $values 0.5] [percentile $values 0.1] [percentile $values 0.9]
}

proc ratio {name source figure} {
  set estimate [dict get $::results $name $source $figure]
  if {$estimate <= 0.0} {
    return ""
  }
  return [expr {[dict get $::results $name routed $figure] / $estimate}]
}

proc ratios {names source figure} {
  set values {}
  foreach name $names {
    set value [ratio $name $source $figure]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return $values
}

# NET TABLE
set channel [open [file join $out nets.csv] w]
set columns {net groups class routed_um global_route_um vias}
foreach source $sources {
  foreach figure {capacitance resistance elmore path_resistance sta_delay} {
    lappend columns ${source}_$figure
  }
}
puts $channel [join $columns ,]
foreach name [dict keys $sample] {
  set row [list $name [join [dict get $sample $name] +] [layer_class $name] [routed_length $name]]
  lappend row [expr {[dict exists $lengths $name grt] ? [lindex [dict get $lengths $name grt] 0] : ""}]
  lappend row [expr {[dict exists $lengths $name drt] ? [lindex [dict get $lengths $name drt] 1] : 0}]
  foreach source $sources {
    foreach figure {capacitance resistance elmore path_resistance sta_delay} {
      lappend row [format %.4g [dict get $results $name $source $figure]]
    }
  }
  puts $channel [join $row ,]
}
close $channel

# RATIO TABLE
set report [open [file join $out summary.txt] w]
proc emit {text} {
  puts $text
  puts $::report $text
}
emit "rc calibration of $database against $spef"
if {$trial ne ""} {
  emit "trial values from $trial"
}
emit "signal wires estimated at [format "%.1f ohm/um, %.4f fF/um" {*}$signal_rc]"
emit "clock wires estimated at [format "%.1f ohm/um, %.4f fF/um" {*}$clock_rc]"
emit "nets under $floor_um um of routed wire are in the class short"
emit ""
emit "routed over estimate, median (10th to 90th percentile)"
set ratio_figures {capacitance resistance elmore sta_delay}
set header [format "%-12s %-6s %4s  %-13s" group class nets source]
foreach figure $ratio_figures {
  append header [format " %-19s" $figure]
}
emit $header
set estimates [lrange $sources 0 end-1]
set long_nets {}
dict for {group names} $groups {
  set classes {}
  foreach name $names {
    set class [layer_class $name]
    dict lappend classes $class $name
    if {$class ne "short"} {
      dict lappend long_nets $group $name
      dict lappend classes long $name
    }
  }
  foreach class {short M2-M3 M4-M5 M6-M7 long} {
    if {![dict exists $classes $class]} {
      continue
    }
    set members [dict get $classes $class]
    foreach source $estimates {
      set line [format "%-12s %-6s %4d  %-13s" $group $class [llength $members] $source]
      foreach figure $ratio_figures {
        append line [format " %-19s" [spread [ratios $members $source $figure]]]
      }
      emit $line
    }
  }
}

# LENGTH AND UNIT VALUES
# The placement estimate's length is its wire capacitance over the unit value, so the routed over
# estimated capacitance splits into a length factor and a per-micron factor.
emit ""
emit "nets at or over the floor: routed length over placement Steiner and global-route length, and routed values\
  per routed micron, median (10th to 90th percentile)"
emit [format "%-12s %4s %-19s %-19s %-19s %-19s" group nets routed/steiner routed/global ohm/um fF/um]
dict for {group names} $long_nets {
  set steiner_ratio {}
  set global_ratio {}
  set ohms {}
  set farads {}
  foreach name $names {
    set unit [lindex [expr {$group eq "clock" ? $clock_rc : $signal_rc}] 1]
    set steiner [expr {[dict get $results $name placement capacitance] / $unit}]
    set routed [routed_length $name]
    if {$steiner > 0.0} {
      lappend steiner_ratio [expr {$routed / $steiner}]
    }
    if {[dict exists $lengths $name grt] && [lindex [dict get $lengths $name grt] 0] > 0.0} {
      lappend global_ratio [expr {$routed / [lindex [dict get $lengths $name grt] 0]}]
    }
    lappend ohms [expr {[dict get $results $name routed resistance] / $routed}]
    lappend farads [expr {[dict get $results $name routed capacitance] / $routed}]
  }
  emit [format "%-12s %4d %-19s %-19s %-19s %-19s" $group [llength $names] [spread $steiner_ratio] \
    [spread $global_ratio] [spread $ohms] [spread $farads]]
}

# LAYER FIT
# Least squares over the sampled nets at or over the floor: routed capacitance against routed length by
# layer, and routed resistance against length by layer and via count. A layer with under 2% of the
# sampled length keeps the platform's value.
proc solve {matrix vector} {
  set n [llength $vector]
  for {set col 0} {$col < $n} {incr col} {
    set pivot $col
    for {set row [expr {$col + 1}]} {$row < $n} {incr row} {
      if {abs([lindex $matrix $row $col]) > abs([lindex $matrix $pivot $col])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $col]) < 1e-12} {
      return ""
    }
    if {$pivot != $col} {
      set swap [lindex $matrix $col]
      lset matrix $col [lindex $matrix $pivot]
      lset matrix $pivot $swap
      set swap [lindex $vector $col]
      lset vector $col [lindex $vector $pivot]
      lset vector $pivot $swap
    }
    for {set row 0} {$row < $n} {incr row} {
      if {$row == $col} continue
      set factor [expr {[lindex $matrix $row $col] / [lindex $matrix $col $col]}]
      for {set k $col} {$k < $n} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $col $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $col]}]
    }
  }
  set solution {}
  for {set i 0} {$i < $n} {incr i} {
    lappend solution [expr {[lindex $vector $i] / [lindex $matrix $i $i]}]
  }
  return $solution
}

proc least_squares {rows targets} {
  set n [llength [lindex $rows 0]]
  set matrix [lrepeat $n [lrepeat $n 0.0]]
  set vector [lrepeat $n 0.0]
  foreach row $rows target $targets {
    for {set i 0} {$i < $n} {incr i} {
      lset vector $i [expr {[lindex $vector $i] + [lindex $row $i] * $target}]
      for {set j 0} {$j < $n} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  return [solve $matrix $vector]
}

set fit_nets [lsort -unique [concat {*}[dict values $long_nets]]]
set layer_totals [lrepeat 7 0.0]
foreach name $fit_nets {
  set by_layer [lindex [dict get $lengths $name drt] 2]
  set layer_totals [lmap total $layer_totals length $by_layer {expr {$total + $length}}]
}
set sum [tcl::mathop::+ {*}$layer_totals]
set fitted {}
foreach layer $layers total $layer_totals {
  if {$total >= 0.02 * $sum} {
    lappend fitted $layer
  }
}
set cap_rows {}
set cap_targets {}
set res_rows {}
set res_targets {}
foreach name $fit_nets {
  lassign [dict get $lengths $name drt] total vias by_layer
  set cap_row {}
  set res_row {}
  set cap_target [dict get $results $name routed capacitance]
  set res_target [dict get $results $name routed resistance]
  foreach layer $layers length $by_layer {
    lassign [dict get $layer_rc $layer] ohms farads
    if {$layer in $fitted} {
      lappend cap_row $length
      lappend res_row $length
    } else {
      set cap_target [expr {$cap_target - $farads * $length}]
      set res_target [expr {$res_target - $ohms * $length}]
    }
  }
  lappend res_row $vias
  lappend cap_rows $cap_row
  lappend cap_targets $cap_target
  lappend res_rows $res_row
  lappend res_targets $res_target
}
set cap_fit [least_squares $cap_rows $cap_targets]
set res_fit [least_squares $res_rows $res_targets]
if {$cap_fit eq "" || $res_fit eq ""} {
  fail "the layer fit is singular"
}
set cap_residuals {}
set res_residuals {}
foreach row $cap_rows target $cap_targets {
  set model [tcl::mathop::+ {*}[lmap length $row value $cap_fit {expr {$length * $value}}]]
  lappend cap_residuals [expr {$target > 0.0 ? $model / $target : 1.0}]
}
foreach row $res_rows target $res_targets {
  set model [tcl::mathop::+ {*}[lmap length $row value $res_fit {expr {$length * $value}}]]
  lappend res_residuals [expr {$target > 0.0 ? $model / $target : 1.0}]
}
emit ""
emit "per-layer values from [llength $fit_nets] nets: platform (set_layer_rc) against the fit to the extraction"
emit [format "%-6s %10s %10s %10s %10s %10s" layer sample_um ohm/um fit fF/um fit]
foreach layer $layers total $layer_totals {
  lassign [dict get $layer_rc $layer] ohms farads
  set index [lsearch $fitted $layer]
  if {$index < 0} {
    emit [format "%-6s %10.0f %10.1f %10s %10.4f %10s" $layer $total $ohms kept $farads kept]
  } else {
    emit [format "%-6s %10.0f %10.1f %10.1f %10.4f %10.4f" $layer $total $ohms \
      [lindex $res_fit $index] $farads [lindex $cap_fit $index]]
  }
}
emit [format "%-6s %10s %10s %10.1f ohm per via" vias "" "" [lindex $res_fit end]]
emit "fit over extraction per net, median (10th to 90th percentile): resistance [spread $res_residuals],\
  capacitance [spread $cap_residuals]"

# SLOWEST NETS
emit ""
emit "the $slowest_count sampled nets with the largest routed Elmore delay (ps, load pins included)"
set line [format "%-26s %-17s %7s %8s" net groups wire_um routed]
foreach source $estimates {
  append line [format " %12s %8s" $source error]
}
emit $line
set ranked [lsort -real -decreasing -index 1 [lmap name [dict keys $sample] {
  list $name [dict get $results $name routed elmore]
}]]
foreach entry [lrange $ranked 0 [expr {$slowest_count - 1}]] {
  set name [lindex $entry 0]
  set routed [dict get $results $name routed elmore]
  set line [format "%-26s %-17s %7.1f %8.1f" $name [join [dict get $sample $name] +] [routed_length $name] $routed]
  foreach source $estimates {
    set estimate [dict get $results $name $source elmore]
    append line [format " %12.1f %+8.1f" $estimate [expr {$estimate - $routed}]]
  }
  emit $line
}

# WIRE VALUES
# The placement wire values that make a group's median net match the extraction: the flow's value
# times the group's median ratio of routed over placement resistance and capacitance.
emit ""
emit "placement wire values that match each group's median net at or over the floor (kohm/um and fF/um,\
  as setRC.tcl writes them)"
foreach group [dict keys $long_nets] {
  set names [dict get $long_nets $group]
  set unit [expr {$group eq "clock" ? $clock_rc : $signal_rc}]
  set option [expr {$group eq "clock" ? "-clock" : "-signal"}]
  set resistance [expr {[lindex $unit 0] * 1e-3 * [percentile [ratios $names placement resistance] 0.5]}]
  set capacitance [expr {[lindex $unit 1] * [percentile [ratios $names placement capacitance] 0.5]}]
  emit [format "%-12s set_wire_rc %-7s -resistance %.4E -capacitance %.4E    (%d nets)" $group $option \
    $resistance $capacitance [llength $names]]
}
close $report
puts "rc calibration: PASS"
