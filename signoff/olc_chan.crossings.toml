# Channel partition crossings

# Configuration handshake, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.request_reg"]
gated_by = ["u_cfg_xfer.dst_down_reg", "u_cfg_xfer.u_src_down.q_reg", "u_cfg_xfer.u_src_echo.q_reg"]
reason = "configuration request toggle into u_req_sync, which is held clear while the clk half is stopped by its own down flag or by the ring half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.src_down_reg", "u_cfg_xfer.src_echo_reg"]
reason = "down and echo flags of the configuration crossing's ring half, each into its own two-flop olc_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.acknowledge_reg"]
gated_by = ["u_cfg_xfer.src_down_reg", "u_cfg_xfer.u_dst_down.q_reg", "u_cfg_xfer.u_dst_echo.q_reg"]
reason = "configuration acknowledge toggle into u_ack_sync, which is held clear while the ring half is stopped by its own down flag or by the clk half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.dst_down_reg", "u_cfg_xfer.dst_echo_reg"]
reason = "down and echo flags of the configuration crossing's clk half, each into its own two-flop olc_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.hold_reg"]
to = ["u_cfg_xfer.dst_data_reg"]
reason = "enable bit, loaded into the hold only while the crossing runs and is idle, and copied when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_slot_len[*]_reg", "u_regs.hold_car_phase[*]_reg", "u_regs.hold_code_phase[*]_reg", "u_regs.hold_g1_state[*]_reg", "u_regs.hold_g2_state[*]_reg", "u_regs.hold_g1_init[*]_reg", "u_regs.hold_g2_init[*]_reg", "u_regs.hold_g1_taps[*]_reg", "u_regs.hold_g2_taps[*]_reg", "u_regs.hold_code_len[*]_reg", "u_regs.hold_chip_index[*]_reg"]
to = ["u_cfg.staged_*"]
reason = "committed set, whose hold gate opens on the same commit and idle condition as the configuration request. The staged bank's clock gate opens on that crossing's valid pulse and loads one clk cycle later, while the acknowledge must still pass three ring_clk flops before the hold can load again."

# Status handshake, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_status_xfer.request_reg"]
gated_by = ["u_status_xfer.dst_down_reg", "u_status_xfer.u_src_down.q_reg", "u_status_xfer.u_src_echo.q_reg"]
reason = "status request toggle into u_req_sync, which is held clear while the ring half is stopped by its own down flag or by the clk half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_xfer.src_down_reg", "u_status_xfer.src_echo_reg"]
reason = "down and echo flags of the status crossing's clk half, each into its own two-flop olc_sync on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_xfer.acknowledge_reg"]
gated_by = ["u_status_xfer.src_down_reg", "u_status_xfer.u_dst_down.q_reg", "u_status_xfer.u_dst_echo.q_reg"]
reason = "status acknowledge toggle into u_ack_sync, which is held clear while the clk half is stopped by its own down flag or by the ring half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_xfer.dst_down_reg", "u_status_xfer.dst_echo_reg"]
reason = "down and echo flags of the status crossing's ring half, each into its own two-flop olc_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.hold[*]_reg"]
to = ["u_status_xfer.dst_data[*]_reg"]
reason = "status word, reloaded only while the crossing runs and is idle, and copied when the synchronized request changes"

# Channel number
[[crossing]]
scheme = "static"
from = ["chan_id"]
reason = "tied to a constant per instance by the top (0 to 3), so it never changes in operation"
