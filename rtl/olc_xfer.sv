// Toggle handshake crossing
module olc_xfer #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,  // synchronous, source domain
  input  logic             dst_clk,
  input  logic             dst_rst_n,  // synchronous, destination domain
  input  logic             src_load,   // src_clk, one-cycle pulse: take src_data into the hold register if idle
  input  logic [WIDTH-1:0] src_data,   // src_clk, with src_load
  output logic             src_busy,   // src_clk, combinational: a transfer is in flight, or a reset holds the crossing
  output logic             dst_valid,  // dst_clk, registered one-cycle pulse in the first cycle dst_data holds new data
  output logic [WIDTH-1:0] dst_data    // dst_clk, registered, zero after dst_rst_n
);

  // Reset handshake: each half raises its down flag in reset and lowers it
  // only after the other half has echoed it, so the other half always goes
  // idle, however short the reset. A half runs when neither flag nor echo is
  // up, which is after both halves have seen both releases. The echo
  // synchronizers reset to 0 so that no echo is taken before it is seen.
  logic src_down;
  logic src_echo;
  logic dst_down_seen;
  logic dst_echo_seen;
  logic src_run;
  logic dst_down;
  logic dst_echo;
  logic src_down_seen;
  logic src_echo_seen;
  logic dst_run;

  olc_sync #(.RESET_VALUE(1'b1)) u_dst_down (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_down),
    .q     (dst_down_seen)
  );

  olc_sync #(.RESET_VALUE(1'b0)) u_dst_echo (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_echo),
    .q     (dst_echo_seen)
  );

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_down <= 1'b1;
      src_echo <= 1'b1;
    end else begin
      src_down <= src_down && !dst_echo_seen;
      src_echo <= dst_down_seen;
    end
  end

  assign src_run = src_rst_n && !src_down && !dst_down_seen && !dst_echo_seen;

  olc_sync #(.RESET_VALUE(1'b1)) u_src_down (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_down),
    .q     (src_down_seen)
  );

  olc_sync #(.RESET_VALUE(1'b0)) u_src_echo (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_echo),
    .q     (src_echo_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_down <= 1'b1;
      dst_echo <= 1'b1;
    end else begin
      dst_down <= dst_down && !src_echo_seen;
      dst_echo <= src_down_seen;
    end
  end

  assign dst_run = dst_rst_n && !dst_down && !src_down_seen && !src_echo_seen;

  // Source: request toggle and hold register
  logic             request;
  logic             acknowledge;
  logic             ack_sync;
  logic             ack_seen;
  logic             src_take;
  logic [WIDTH-1:0] hold;

  olc_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_run),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  // Delay each synchronized toggle by one more flop than the down flags. A
  // toggle cleared by a reset is then never seen before that reset's down
  // flag, so a reset alone can never complete or start a transfer.
  always_ff @(posedge src_clk) begin
    if (!src_run) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign src_busy = !src_run || (request != ack_seen);
  assign src_take = src_load && !src_busy;

  always_ff @(posedge src_clk) begin
    if (!src_run) begin
      request <= 1'b0;
    end else if (src_take) begin
      request <= !request;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_take) begin
      hold <= src_data;
    end
  end

  // Destination: take the held data on a request toggle
  logic req_sync;
  logic req_seen;
  logic dst_take;

  olc_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_run),
    .d     (request),
    .q     (req_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_run) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign dst_take = dst_run && (req_seen != acknowledge);

  always_ff @(posedge dst_clk) begin
    if (!dst_run) begin
      acknowledge <= 1'b0;
    end else if (dst_take) begin
      acknowledge <= req_seen;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= dst_take;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (dst_take) begin
      dst_data <= hold;
    end
  end

endmodule
