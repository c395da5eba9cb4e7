# Coltsfoot-CMP sign-off configuration; the limits file is the specification's and is kept locked
include = "signoff/coltsfoot_cmp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/coltsfoot_cmp.v"
odb = "build/flow/final/coltsfoot_cmp.odb"
gds = "build/flow/final/coltsfoot_cmp.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low until then"

# Ports that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["tx_header[22]", "tx_header[23]", "tx_header[24]", "tx_header[25]", "tx_header[26]", "tx_header[27]",
         "tx_header[28]", "tx_header[29]", "tx_header[30]", "tx_header[31]"]
reason = "tile header bits 31:22 are zero by the header format"

[[allow]]
what = "unread_input"
names = ["lt_header[14]", "lt_header[15]", "lt_header[16]", "lt_header[17]", "lt_header[18]", "lt_header[19]",
         "lt_header[20]", "lt_header[21]", "lt_header[22]", "lt_header[23]", "lt_header[24]", "lt_header[25]",
         "lt_header[26]", "lt_header[27]", "lt_header[28]", "lt_header[29]", "lt_header[30]", "lt_header[31]"]
reason = "only the tile ID and frame bit of a local tile's header are read; kind, source and destination are this die's own"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[7]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
         "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies on these write-data bits, and HTRANS[1] alone tells an active transfer from an idle or busy one"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_elastic_buffer.write_code", "g_lane[*].u_elastic_buffer.write_position",
        "g_lane[*].u_elastic_buffer.read_code", "g_lane[*].u_elastic_buffer.read_position",
        "g_lane[*].u_elastic_buffer.lane_status"]
reason = "Gray-coded elastic-buffer pointers, one bit changing per step (synthesis merged the top Gray bit with the binary position register), and a lane status level held for many cycles; each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.config_sender.req", "u_register_file.cfg_receiver.ack", "u_register_file.cfg_valid",
        "u_register_file.event_sender.req", "u_register_file.event_receiver.ack",
        "u_register_file.read_sender.req", "u_register_file.read_receiver.ack"]
reason = "four-phase handshake request and acknowledge levels between clk_fab and clk_core, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.stage1", "u_fab_reset_sync.stage2"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rx*_n"]
to = ["g_lane_reset[*].u_lane_reset_sync.stage1", "g_lane_reset[*].u_lane_reset_sync.stage2"]
reason = "lane resets, each asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["g_lane_reset[*].u_lane_reset_sync.stage2", "u_core_reset_sync.stage2", "u_fab_reset_sync.stage2"]
reason = "each half of a crossing learns of the other domain's reset through a two-stage synchronizer and clears synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.config_sender.held_data"]
to = ["u_register_file.cfg_die_id", "u_register_file.cfg_share_r1", "u_register_file.cfg_share_r2"]
reason = "configuration held stable by the fabric side from request to acknowledge, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_sender.held_data"]
to = ["u_register_file.read_select_core"]
reason = "register select held stable by the fabric side from request to acknowledge, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_register_file.read_capture"]
reason = "core register value registered when the core responds and held until the next request, captured by the fabric on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.event_sender.held_data"]
to = ["u_register_file.event_capture"]
reason = "event flags held stable by the core from request to acknowledge, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_elastic_buffer.entries[*].value"]
to = ["g_lane[*].u_elastic_buffer.head_word"]
reason = "both SDCs bound the word path at 6.0 ns, and head_word loads an entry no earlier than three clk_core edges after the first synchronizer stage takes the Gray write pointer that moved at the same rxclk edge as the entry"

# SRAM pins whose Liberty limit no cell meets
[[timing.macro_pin]]
name = ["u_tile_store.bank[*].ram.macro/addr0", "u_tile_store.bank[*].ram.macro/addr1",
        "u_tile_store.bank[*].ram.macro/wmask0", "u_reorder_buffer.bank[*].ram.macro/addr0",
        "u_reorder_buffer.bank[*].ram.macro/addr1", "u_reorder_buffer.bank[*].ram.macro/wmask0"]
reason = "the SRAM view limits address and mask transitions to 0.04 ns, which no cell meets at any corner; sign-off holds the pins to the SDC's 0.75 ns, the flow's run-time view and the project's own check hold them to the specification's 0.10 ns, and the arcs are derated 2.1 at ss"

# Faults of the own checks. Each is planted in the sign-off's copy of the project and build, into the file that the
# check reads there, and the check itself must then fail and print the line given. The make targets plant-NAME put
# them in place. Those on the routed layout run with --release only.
[[fault]]
name = "four_state_reset"
patch = "tests/cases/four_state_reset.patch"
command = "make four-state"
says = "FAIL lt_ready"

[[fault]]
name = "floorplan_sram_flipped"
build = "make plant-sram_flipped FAULT_IN=build/flow/place/coltsfoot_cmp.odb FAULT_OUT=build/flow/place/coltsfoot_cmp.odb"
command = "make check-floorplan"
says = "FAIL sram L2: R0 (planned MX)"
needs = ["build/flow/place/coltsfoot_cmp.odb"]

[[fault]]
name = "floorplan_pin_moved"
build = "make plant-pin_moved FAULT_IN=build/flow/place/coltsfoot_cmp.odb FAULT_OUT=build/flow/place/coltsfoot_cmp.odb"
command = "make check-floorplan"
says = "FAIL pins east: tx_valid on north (planned east)"
needs = ["build/flow/place/coltsfoot_cmp.odb"]

[[fault]]
name = "floorplan_register_moved"
build = "make plant-register_moved FAULT_IN=build/flow/place/coltsfoot_cmp.odb FAULT_OUT=build/flow/place/coltsfoot_cmp.odb"
command = "make check-floorplan"
says = 'than 20 um from their SRAM: u_reorder_buffer.bank\[1\].ram.write_enable_q'
needs = ["build/flow/place/coltsfoot_cmp.odb"]

[[fault]]
name = "floorplan_scan_mixed"
build = "make plant-scan_mixed FAULT_IN=build/flow/place/coltsfoot_cmp.odb FAULT_OUT=build/flow/place/coltsfoot_cmp.odb"
command = "make check-floorplan"
says = "FAIL scan chains: stitched in part"
needs = ["build/flow/place/coltsfoot_cmp.odb"]

[[fault]]
name = "floorplan_channel_buffer"
build = "make plant-channel_buffer FAULT_IN=build/flow/place/coltsfoot_cmp.odb FAULT_OUT=build/flow/place/coltsfoot_cmp.odb"
command = "make check-floorplan"
says = "fault_channel_buffer (L0-L1)"
needs = ["build/flow/place/coltsfoot_cmp.odb"]

[[fault]]
name = "scan_swapped"
build = "make plant-scan_swapped FAULT_IN=build/flow/stitch/coltsfoot_cmp.odb FAULT_OUT=build/flow/stitch/coltsfoot_cmp.odb"
command = "make scan-flush"
says = "FAIL scan chain 0: chain 1's pattern"
needs = ["build/flow/stitch/coltsfoot_cmp.odb"]

[[fault]]
name = "scan_enable_tied"
build = "make plant-scan_enable_tied FAULT_IN=build/flow/stitch/coltsfoot_cmp.odb FAULT_OUT=build/flow/stitch/coltsfoot_cmp.odb"
command = "make scan-flush"
says = "FAIL scan chain 5: no pattern"
needs = ["build/flow/stitch/coltsfoot_cmp.odb"]

[[fault]]
name = "clock_pin"
build = "make plant-clock_pin"
command = "make check-clocks"
says = "FAIL   g_lane[0].u_elastic_buffer.write_code[0]"
release = true

[[fault]]
name = "clock_slew_weak_driver"
build = "make plant-clock_slew_weak_driver"
command = "make check-clock-slew"
says = "driven by clock_rx0_root"
release = true

[[fault]]
name = "sram_pin"
build = "make plant-sram_pin"
command = "make check-sram-pins"
says = "over u_tile_store.bank[0].ram.macro/addr0[3]"
release = true

[[fault]]
name = "gray_bit"
build = "make plant-gray_bit"
command = "make check-gray"
says = "FAIL gray ss: lane 2 read"
release = true

[[fault]]
name = "busy_idle"
build = "cp build/checks/idle_power/workload.json build/checks/idle_power/idle.json"
command = "make idle-power-judge"
says = "FAIL idle power: idle at 100.0% of the workload"
release = true

# Hand-off views, committed from run 19 and built again by make signoff
[[rebuilt]]
committed = "views/coltsfoot_cmp.lef"
built = "build/views/coltsfoot_cmp.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/views/lib/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/views/sdc/*.sdc"
