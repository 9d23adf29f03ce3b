# Top-level crossings

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each into its own two-flop olc_reset_sync (u_rst_sync on clk, u_ring_rst_sync on ring_clk) whose output is registered once and then distributed"

# Commit handshake, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_commit_xfer.request_reg"]
gated_by = ["u_commit_xfer.dst_down_reg", "u_commit_xfer.u_src_down.q_reg", "u_commit_xfer.u_src_echo.q_reg"]
reason = "commit request toggle into u_req_sync, which is held clear while the clk half is stopped by its own down flag or by the ring half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_xfer.src_down_reg", "u_commit_xfer.src_echo_reg"]
reason = "down and echo flags of the commit crossing's ring half, each into its own two-flop olc_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_xfer.acknowledge_reg"]
gated_by = ["u_commit_xfer.src_down_reg", "u_commit_xfer.u_dst_down.q_reg", "u_commit_xfer.u_dst_echo.q_reg"]
reason = "commit acknowledge toggle into u_ack_sync, which is held clear while the ring half is stopped by its own down flag or by the clk half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_xfer.dst_down_reg", "u_commit_xfer.dst_echo_reg"]
reason = "down and echo flags of the commit crossing's clk half, each into its own two-flop olc_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_commit_xfer.hold[*]_reg"]
to = ["u_commit_xfer.dst_data[*]_reg"]
reason = "commit word (channel mask and target epoch), loaded into the hold only while the crossing runs and is idle, and copied when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_car_r[*]_reg", "u_regs.hold_car_d[*]_reg", "u_regs.hold_car_a[*]_reg", "u_regs.hold_code_r[*]_reg", "u_regs.hold_code_d[*]_reg", "u_regs.hold_code_a[*]_reg", "u_regs.hold_delay[*]_reg"]
reason = "model coefficients and residual delays, loaded only when a commit is taken, and no commit is taken until the previous transfer's acknowledge has returned through u_ack_sync. The pending banks of u_model0 to u_model3 and u_history0 to u_history3 are gated by stage, which loads them at most four clk cycles after the commit crossing's valid pulse, long before that acknowledge can return."

# Refused-commit handshake, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_drop_xfer.request_reg"]
gated_by = ["u_drop_xfer.dst_down_reg", "u_drop_xfer.u_src_down.q_reg", "u_drop_xfer.u_src_echo.q_reg"]
reason = "refused-commit request toggle into u_req_sync, which is held clear while the clk half is stopped by its own down flag or by the ring half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_drop_xfer.src_down_reg", "u_drop_xfer.src_echo_reg"]
reason = "down and echo flags of the refused-commit crossing's ring half, each into its own two-flop olc_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_drop_xfer.acknowledge_reg"]
gated_by = ["u_drop_xfer.src_down_reg", "u_drop_xfer.u_dst_down.q_reg", "u_drop_xfer.u_dst_echo.q_reg"]
reason = "refused-commit acknowledge toggle into u_ack_sync, which is held clear while the ring half is stopped by its own down flag or by the clk half's synchronized down or echo flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_drop_xfer.dst_down_reg", "u_drop_xfer.dst_echo_reg"]
reason = "down and echo flags of the refused-commit crossing's clk half, each into its own two-flop olc_sync on ring_clk"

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
reason = "status word (flags, fill bits and epoch counts), reloaded only while the crossing runs and is idle, and copied when the synchronized request changes"
