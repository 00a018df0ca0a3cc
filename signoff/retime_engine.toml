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
from = ["u_ring_node.update_toggle", "u_ring_node.update_seen", "u_ring_node.status_request", "u_ring_node.status_acknowledge"]
reason = "configuration update and status handshake toggles"

[[crossing]]
scheme = "other"
from = ["u_cfg_reset.second_stage", "u_core_only_reset.second_stage"]
to = ["u_ring_node.nominal_frequency", "u_ring_node.proportional_shift", "u_ring_node.integral_shift", "u_ring_node.slicer_threshold", "u_ring_node.update_seen", "u_ring_node.u_update_at_core.first_stage", "u_ring_node.u_update_at_core.data_out", "u_ring_node.config_transfer", "u_ring_node.update_toggle", "u_ring_node.u_update_acknowledge.first_stage", "u_ring_node.u_update_acknowledge.data_out", "u_config_reset.second_stage"]
reason = "the clear of the configuration transfer, its handshake and the core's copy acts only while the ring and the core are both in reset; whichever domain leaves reset first releases it while the other domain's load, copy and synchroniser inputs equal their cleared values, so the release changes no state"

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
from = ["u_ring_node.config_transfer"]
reason = "the core copies the configuration transfer register only after the synchronized update toggle changes, and the ring side loads it again only after the synchronized acknowledge has returned"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_transfer"]
reason = "the status snapshot holds while the synchronized request is outstanding"

[[crossing]]
scheme = "other"
from = ["core_reset_n", "bm_reset_n", "u_core_stream_reset.second_stage", "u_bm_stream_reset.second_stage"]
to = ["u_core_stream_reset.u_other_side_entered", "u_bm_stream_reset.u_other_side_entered"]
modes = ["fast_retry", "background_retry"]
reason = "each stream reset synchroniser's flag is cleared by its own domain's reset and set asynchronously while the other side's stream reset is asserted after it, and reaches the output only through the two flops on its own clock; it keeps its value through its own input, so it is no plain synchroniser stage"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "bm_reset_n", "cfg_reset_n"]
modes = ["fast_retry", "background_retry"]
gated_by = ["u_core_stream_reset.u_other_side_entered", "u_bm_stream_reset.u_other_side_entered"]
reason = "each reset clears its own domain's stream logic at once and reaches the other domain's stream logic only through a catch flop and two flops on that domain's clock; the ring's configuration logic takes its reset through two flops on clk_cfg; every release is synchronized"
