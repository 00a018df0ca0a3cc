Clock tree and global route
===========================

The tree stage builds the core tree from the mux's nand3 through the three
root gates and the ungated branch, re-reads the constraints with the tree
built, repairs timing, and then balances the clk_bm and clk_cfg test branches
to the core tree's insertion in scan shift. ``scripts/clock_report.tcl`` on the
tree database of commit 42e44f3 (slow corner, parasitics estimated from
placement) gave:

::

    PASS skew core                          0.318 ns, limit 0.6
    PASS skew clk_bm                        0.054 ns, limit 0.6
    PASS skew clk_cfg                       0.016 ns, limit 0.6
    FAIL insertion clk_ch                   4.010 ns at u_output_stage/previous_phase[12]$_DFFE_PP_/CLK, limit 3.5
    FAIL insertion clk_ref                  3.993 ns at u_output_stage/previous_phase[12]$_DFFE_PP_/CLK, limit 3.5
    scan balance: u_bm_clock registers from 2.719 to 4.234 ns, core 4.196 ns
    PASS chain 3 ends                       first +0.172 ns, last -0.046 ns from the mean, limit 1.2

Skew meets its limit in every domain and every chain's ends lie within
0.2 ns of the mean arrival in shift, but the insertion misses the 3.5 ns
budget by 0.5 ns at both rates. The latest sinks are the output stage's, the
farthest branch from the root above the west south channel, and the insertion
includes the delay the balancer adds to bring the other branches to them. The
miss stands in ``signoff/pending`` as ``clock_insertion``. Moving the root toward
the band's centre and driving the long branches with larger buffers are the
next steps.

Global route with layer adjustments of 0.25, 0.2, 0.1 and 0.1 on met1 to met4
and antenna repair ended with:

::

    met2            146114         71405           48.87%             0 /  1 /  3
    met3            127815         57026           44.62%             1 /  0 / 11
    met4             79320         15599           19.67%             0 /  1 /  2
    worst slack max 0.13
    worst slack min 0.09
    [INFO ANT-0002] Found 262 net violations.

Setup (+0.13 ns) and hold (+0.09 ns) are met at global route with propagated
clocks. The first antenna repair failed to legalize its diodes in the dense
west end of the band (DPL-0036), and the repair that placed them still leaves
262 nets over the ratio before detailed routing.

Detailed routing was started on that global route with eight threads. Its
first pass ended with 54,567 violations, and the first optimization pass was
still running (69,667 at half way) when the session's runs were stopped, so
no routed database, fill or GDS exists yet. The violation count after the
first pass is high for the 16 overflows of the global route, which points at
pin access in the dense west end of the band and at the repaired antenna
diodes there. The next run starts from the global-route database and reads
the router's violation map before changing anything.
