set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Every flip-flop takes its scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp),
# except those of the clock mux, which run on the raw source clocks.
# The twin has two more pins, which odb cannot swap in place, so a new
# instance takes over the connections and then the name.
set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_clock_mux/*} $name]} continue
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [[$inst getMaster] getName] -> cell]} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$cell]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName] at $name"
  }

  set scan_flop [odb::dbInst_create $block $twin "$name.scan"]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan: $replaced flip-flops replaced by scan flip-flops"
