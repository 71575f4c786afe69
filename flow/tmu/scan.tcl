# SCAN FLOPS
# Every flop but the reset synchroniser's becomes the scan flop of like drive. SE is scan_en, and SI
# joins the D net until the chains are stitched after placement, which adds no cell or net for the placer.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set synchroniser {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  lappend synchroniser [[$iterm getInst] getName]
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] && [lsearch -exact $synchroniser $name] < 0} {
      lappend left $name
    }
    continue
  }
  if {[lsearch -exact $synchroniser $name] >= 0} {
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SI] connect [dict get $nets D]
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 901 "flops without a scan twin: [lrange $left 0 9]"
}

# The pass-through stages are never gated: the shader core counts on them in every mode.
set clock [[$block findBTerm clk] getNet]
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[string match u_passthrough.* [$inst getName]] && [regexp {^S?DFF} $master] &&
      [[$inst findITerm CLK] getNet] ne $clock} {
    utl::error FLW 903 "pass-through flop [$inst getName] is not on the free clock"
  }
}
utl::info FLW 902 "scan: $swapped flops swapped, $gates clock gates, kept out of the chains: $synchroniser"
