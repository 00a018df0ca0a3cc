read_db $::env(MUX_DB)
set block [ord::get_db_block]

# hierarchical reference to a net of the flat netlist
proc net_reference {net} {
  set name [$net getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return "dut.$name"
  }
  return "dut.\\$name "
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "no net on [$inst getName]/$pin"
    exit 1
  }
  return [$iterm getNet]
}

# core clock at the combining gate, enables at the flop outputs
set combine [$block findInst u_clock_mux/u_combine]
if {$combine eq "NULL"} {
  puts "no instance u_clock_mux/u_combine"
  exit 1
}
set probes [list clk_core [output_net $combine Y]]

foreach side {ch ref} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_clock_mux/${side}_enabled*" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    puts "[llength $flops] flops for u_clock_mux/${side}_enabled"
    exit 1
  }
  lappend probes ${side}_enabled [output_net [lindex $flops 0] Q]
}

set file [open $::env(MUX_PROBES) w]
foreach {signal net} $probes {
  puts "probe $signal: [$net getName]"
  puts $file "assign $signal = [net_reference $net];"
}
close $file

# taps, fill and decap have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(MUX_NETLIST)
