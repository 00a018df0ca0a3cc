set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# scan twins for every flip-flop and register clock gate outside the clock
# mux, whose flops and gates run on the raw sources (dfrtp to sdfrtp,
# edfxtp to sedfxtp, dlclkp to sdlclkp, whose test enable opens the gate in
# shift)
set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_clock_mux/*} $name]} continue
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+|dlclkp_\d)$} [[$inst getMaster] getName] -> cell]} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$cell]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName] at $name"
  }

  # odb cannot swap in a master with more pins, so a new instance takes over
  # the connections and then the name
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
puts "scan: $replaced flip-flops and clock gates replaced by their scan twins"
