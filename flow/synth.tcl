# The installed synthesis script, with register clock gates mapped ahead of
# the flip-flops. Each set of at least CLOCK_GATE_MIN_FLOPS registers that
# share a clock and an enable gets one clock gate without a test enable;
# scan replacement gives it its test-enable twin with the flip-flops.
set script [file join $::env(SCRIPTS_DIR) synth.tcl]
set file [open $script]
set text [read $file]
close $file
set anchor "# Technology mapping of latches"
if {[string first $anchor $text] < 0} {
  error "no '$anchor' in $script, so the clock gates have no place"
}
set gating "clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)\n"
eval [string map [list $anchor "$gating$anchor"] $text]
