`verilator_config
tracing_off -file "*/sky130_fd_sc_hd.v"
tracing_off -file "*/primitives.v"
tracing_off -file "*/tb/models/*"
lint_off -file "*/sky130_fd_sc_hd.v"
lint_off -file "*/primitives.v"
