# usage: SCAN_DB=IN.odb SCAN_BREAK=swap|enable SCAN_BROKEN_DB=OUT.odb openroad -no_init -exit tests/scan/break_chain.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# scan flop whose SCD a net reaches, through buffers
proc next_flop {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# flops 100 and 110 of chain 3
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set flops {}
while {[llength $flops] < 111} {
  set flop [next_flop $net]
  lappend flops $flop
  set net [[$flop findITerm Q] getNet]
}
set first [lindex $flops 100]
set second [lindex $flops 110]

switch $::env(SCAN_BREAK) {
  swap {
    set first_net [[$first findITerm SCD] getNet]
    set second_net [[$second findITerm SCD] getNet]
    [$first findITerm SCD] disconnect
    [$second findITerm SCD] disconnect
    [$first findITerm SCD] connect $second_net
    [$second findITerm SCD] connect $first_net
    puts "scan inputs of [$first getName] and [$second getName] swapped"
  }
  enable {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_break_tie]
    set low [odb::dbNet_create $block scan_break_low]
    [$tie findITerm LO] connect $low
    [$first findITerm SCE] disconnect
    [$first findITerm SCE] connect $low
    puts "scan enable of [$first getName] tied low"
  }
}

write_db $::env(SCAN_BROKEN_DB)
