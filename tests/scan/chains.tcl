read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# inputs a net drives, seen through buffers and delay cells
proc driven_pins {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[driven_pins $output]
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc driven_ports {net} {
  set found [lmap port [$net getBTerms] { $port getName }]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [regexp {__(buf|clkbuf)\w*$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[driven_ports $output]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {__se?df} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# chains from scan_in through SCD and Q to the test_mode gate at scan_out
set failures 0
set lines {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ending "no scan_out"
  while {$net ne "NULL"} {
    set next ""
    set gate ""
    foreach pin [driven_pins $net] {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        set next [$pin getInst]
      } elseif {[string match scan_out_gate_* [[$pin getInst] getName]]} {
        set gate [$pin getInst]
      }
    }
    if {$next eq ""} {
      if {$gate ne ""} {
        set ending [join [driven_ports [[$gate findITerm X] getNet]]]
      }
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set ending "a loop at $name"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$ending ne "scan_out\[$chain\]" || $length == 0} {
    puts "chain $chain: $length flops, ends at $ending"
    incr failures
  }
  lappend lines "$chain $length"
}

set loose [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
puts "chains: [dict size $scan_flops] scan flops, $loose of them in no chain"
if {$loose > 0} {
  incr failures
}

set file [open $::env(SCAN_CHAINS) w]
puts $file [join $lines \n]
close $file

write_verilog $::env(SCAN_NETLIST)
if {$failures} {
  exit 1
}
