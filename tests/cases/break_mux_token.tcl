# usage: MUX_DB=IN.odb MUX_BROKEN_DB=OUT.odb openroad -no_init -exit tests/cases/break_mux_token.tcl

read_db $::env(MUX_DB)
set block [ord::get_db_block]

# the ref side never sees the ch side pass the token back
set flops {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux/u_ch_pass_at_ref/first_stage* [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  puts "[llength $flops] first-stage flops in u_clock_mux/u_ch_pass_at_ref"
  exit 1
}
set flop [lindex $flops 0]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] mux_break_tie]
set low [odb::dbNet_create $block mux_break_low]
[$tie findITerm LO] connect $low
[$flop findITerm D] disconnect
[$flop findITerm D] connect $low
puts "data input of [$flop getName] tied low"

write_db $::env(MUX_BROKEN_DB)
