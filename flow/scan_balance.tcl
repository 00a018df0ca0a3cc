source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/cts/$::env(DESIGN_NAME)_tree.odb
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [info script]] clock_delay.tcl]
set block [ord::get_db_block]

# root of the tree above a clock pin
proc root_of {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match u_*/u_combine [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

set registers {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend registers [root_of $iterm] $pin
  }
}

# mean of the latest scan_clk arrivals at the slow corner
proc mean_arrival {root} {
  set pins [dict get $::registers $root]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The clk_bm and clk_cfg trees reach scan_clk through their own test branch,
# which is about 2 ns shorter than the path through the clock mux and a root
# gate, so their scan branches get delay cells until the mean arrivals of
# their registers meet the core's.
estimate_parasitics -placement
set target [mean_arrival u_clock_mux/u_combine]
foreach root {u_bm_clock u_cfg_clock} {
  set before [mean_arrival $root/u_combine]
  balance [list [[$block findInst $root/u_scan_branch] findITerm A]] $target [list mean_arrival $root/u_combine]
  puts [format "scan balance: %s registers from %.3f to %.3f ns, core %.3f ns" $root $before \
    [mean_arrival $root/u_combine] $target]
}

# hold in shift
# The flow's own repairs read the operating SDC, where the crossings from
# clk_bm and clk_cfg into the core are bounded in delay only. In shift those
# paths run on scan_clk through trees balanced by their means, so their hold
# is repaired here, with the margin that the estimate from placement needs.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
report_worst_slack -min
report_tns -min

detailed_placement
check_placement
global_connect
write_db $::env(BUILD_DIR)/cts/$::env(DESIGN_NAME).odb
