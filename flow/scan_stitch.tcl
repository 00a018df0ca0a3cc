set block [ord::get_db_block]

# clock domain of a scan flop, from the root that drives its clock tree
proc clock_domain {inst} {
  set roots {u_clock_mux/u_combine core u_bm_clock/u_combine bm u_cfg_clock/u_combine cfg}
  set pin [$inst findITerm CLK]
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "the clock of [$inst getName] comes from no root"
    }
    set source [$driver getInst]
    if {[dict exists $roots [$source getName]]} {
      return [dict get $roots [$source getName]]
    }
    set pin [$source findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$source findITerm A]
    }
  }
}

set chains {core {} bm {} cfg {}}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    dict lappend chains [clock_domain $inst] $inst
  }
}

# columns 20 um wide, up one and down the next
proc serpentine {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (20.0 * $dbu))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# six core chains in stripes of equal length, one on clk_bm and one on clk_cfg
set core [lmap entry [lsort -integer -index 0 [lmap inst [dict get $chains core] { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set length [expr {int(ceil([llength $core] / 6.0))}]
set ordered {}
for {set chain 0} {$chain < 6} {incr chain} {
  lappend ordered [serpentine [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend ordered [serpentine [dict get $chains bm]] [serpentine [dict get $chains cfg]]

# no chain ends on a synchronizer's first stage, whose output would then
# reach a port
set ordered [lmap flops $ordered {
  set last [llength $flops]
  while {[string match {*/first_stage*} [[lindex $flops [incr last -1]] getName]]} {}
  concat [lreplace $flops $last $last] [list [lindex $flops $last]]
}]

proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $pin getNet
}

set test_mode [[$block findBTerm test_mode] getNet]
set and2 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set tie_nets {}
set chain 0
foreach flops $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # the chain output is gated by test_mode, so scan_out stays low in
  # operation as it was before scan
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$scan_out getFirstOutput]
  if {$driver ne "NULL"} {
    set source [$driver getInst]
    if {[string match {*__conb_*} [[$source getMaster] getName]]} {
      $driver disconnect
    } else {
      lappend tie_nets [[$source findITerm A] getNet]
      odb::dbInst_destroy $source
    }
  }
  set gate [odb::dbInst_create $block $and2 "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $scan_out
  lassign [[lindex $flops end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}

# the tie that drove the scan outputs, once it drives nothing else
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}
