include = "signoff/retime_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/retime_engine.v"
odb = "build/final/retime_engine.odb"
gds = "build/final/retime_engine.gds"

# the flow's copies of the LEFs give each SRAM input an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/platform/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_window*/u_macro/*", "u_trajectory*/u_macro/*"]
reason = "the SRAM Liberty limits every input to a 0.04 ns transition, which no driver meets at the slow corner over the wire to the pin, so the SDC's limit holds there"

[[mode]]
name = "fast_retry"
sdc = ["constraints/fast_retry.sdc"]

[[mode]]
name = "background_retry"
sdc = ["constraints/background_retry.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rate_select"]
reason = "the power controller's rate select is asynchronous to both sources"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.ch_enabled", "u_clock_mux.ref_enabled", "u_clock_mux.ch_pass", "u_clock_mux.ref_pass"]
reason = "the mux's token toggles pass between its sources, and its enables go to the clock status register"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_output_fifo.read_gray", "u_output_fifo.write_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.update_toggle", "u_ring_node.status_request", "u_ring_node.status_acknowledge"]
reason = "configuration update and status handshake toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset.second_stage"]
reason = "the core restarts the status handshake while the ring's local reset is asserted"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.entries", "u_output_fifo.entries"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows full"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.nominal_frequency_register", "u_ring_node.loop_gains_register", "u_ring_node.slicer_threshold_register"]
reason = "the core copies the configuration only after the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_transfer"]
reason = "the status snapshot holds while the synchronized request is outstanding"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "bm_reset_n", "cfg_reset_n"]
modes = ["fast_retry", "background_retry"]
reason = "each reset clears its own domain at once and reaches another domain's stream logic only through a catch flop and two flops on that domain's clock, and every release is synchronized"
