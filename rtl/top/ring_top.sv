// Node 0 of the register ring: engine settings, clears and status.
//
// Frames pass through one register stage; a frame whose hop count is 0 reads
// or writes the registers here. The settings, pending clears and status cross
// to and from aclk by one continuous request and acknowledge handshake. rclk
// loads a held copy of the settings and raises the request, aclk copies the
// settings and takes a snapshot of the status, then acknowledges, and rclk
// copies the snapshot when it sees the acknowledge.

module ring_top
  import rce_pkg::*;
(
  // ring
  input  logic                       rclk,
  input  logic                       rclk_rst_n,
  input  logic                       rrst_n,
  input  logic [RING_W-1:0]          ring_in_data,
  input  logic                       ring_in_valid,
  output logic [RING_W-1:0]          ring_out_data,
  output logic                       ring_out_valid,

  // rclk regions
  input  logic                       held_clk,
  output logic                       held_load,
  input  logic                       status_clk,
  output logic                       status_load,

  // aclk region
  input  logic                       aclk,
  input  logic                       aclk_rst_n,
  input  logic                       arst_n,
  input  logic                       copy_clk,
  output logic                       copy_enable,

  // engine settings
  output logic [3:0]                 rls_k,
  output logic [2:0]                 rls_p,
  output logic [LANES-1:0]           lane_enable,
  output logic [LANES-1:0]           lane_clear,

  // engine status
  input  logic [LANES-1:0]           lane_alive,
  input  logic [LANES-1:0]           lane_in_reset,
  input  logic [LANES-1:0][15:0]     update_count,
  input  logic [LANES-1:0][15:0]     drop_count
);

  localparam logic [15:0] TOP_ID = 16'h5200 + 16'(TAPS);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CLEAR = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  localparam logic [3:0] K_RESET = 4'd8;
  localparam logic [2:0] P_RESET = 3'd2;
  localparam logic [3:0] K_MIN = 4'd4;
  localparam logic [3:0] K_MAX = 4'd14;

  // frame
  logic [1:0]             byte_count;
  logic                   frame_write;
  logic                   frame_hit;
  logic [7:0]             address;
  logic [LANES-1:0]       data_high;
  logic [15:0]            read_value;
  logic [15:0]            register_value;
  logic [RING_W-1:0]      out_byte;
  logic                   byte0;
  logic                   byte1;
  logic                   byte2;
  logic                   byte3;
  logic                   reading;
  logic                   writing;

  // registers on rclk
  logic [3:0]             ctrl_k;
  logic [2:0]             ctrl_p;
  logic [LANES-1:0]       ctrl_lanes;
  logic [LANES-1:0]       clear_pending;
  logic [LANES-1:0]       clear_write;

  // held settings
  logic [3:0]             held_k;
  logic [2:0]             held_p;
  logic [LANES-1:0]       held_lanes;
  logic [LANES-1:0]       held_clear;

  // status copy on rclk
  logic [LANES-1:0]       status_alive;
  logic [LANES-1:0]       status_in_reset;
  logic [LANES-1:0][15:0] status_updates;
  logic [LANES-1:0][15:0] status_drops;
  logic                   status_reset;

  // rclk handshake
  logic                   aclk_running;
  logic                   rclk_ready;
  logic                   request;
  logic                   ack_seen;

  // aclk handshake
  logic                   rclk_running;
  logic                   aclk_ready;
  logic                   request_seen;
  logic                   ack;
  logic                   copy_reset;
  logic                   copy_fire;

  // status snapshot on aclk
  logic [LANES-1:0]       snapshot_alive;
  logic [LANES-1:0]       snapshot_in_reset;
  logic [LANES-1:0][15:0] snapshot_updates;
  logic [LANES-1:0][15:0] snapshot_drops;

  // byte position
  assign byte0 = ring_in_valid && (byte_count == 2'd0);
  assign byte1 = ring_in_valid && (byte_count == 2'd1);
  assign byte2 = ring_in_valid && (byte_count == 2'd2);
  assign byte3 = ring_in_valid && (byte_count == 2'd3);

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n || !ring_in_valid) begin
      byte_count <= '0;
    end else begin
      byte_count <= byte_count + 2'd1;
    end
  end

  // header and address
  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      frame_write <= 1'b0;
      frame_hit <= 1'b0;
    end else if (byte0) begin
      frame_write <= ring_in_data[7];
      frame_hit <= (ring_in_data[6:4] == 3'd0) && !ring_in_data[3];
    end
  end

  always_ff @(posedge rclk) begin
    if (byte1) begin
      address <= ring_in_data;
      read_value <= register_value;
    end
    if (byte2) begin
      data_high <= ring_in_data[LANES-1:0];
    end
  end

  // register read
  always_comb begin
    register_value = '0;
    case (ring_in_data)
      ADDR_ID: register_value = TOP_ID;
      ADDR_CTRL: register_value = {4'd0, ctrl_lanes, 1'b0, ctrl_p, ctrl_k};
      ADDR_STATUS: register_value = {8'd0, status_in_reset, status_alive};
      8'h04, 8'h05, 8'h06, 8'h07: register_value = status_updates[ring_in_data[1:0]];
      8'h08, 8'h09, 8'h0A, 8'h0B: register_value = status_drops[ring_in_data[1:0]];
      default: register_value = '0;
    endcase
  end

  // pass on, with the hop count less one and read data in bytes 2 and 3
  assign reading = frame_hit && !frame_write;
  assign writing = frame_hit && frame_write && byte3;

  always_comb begin
    out_byte = ring_in_data;
    if (byte0) begin
      out_byte[6:4] = ring_in_data[6:4] - 3'd1;
    end else if (byte2 && reading) begin
      out_byte = read_value[15:8];
    end else if (byte3 && reading) begin
      out_byte = read_value[7:0];
    end
  end

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_valid <= ring_in_valid;
    end
  end

  // RLS_CTRL
  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      ctrl_k <= K_RESET;
      ctrl_p <= P_RESET;
      ctrl_lanes <= '1;
    end else if (writing && (address == ADDR_CTRL)) begin
      ctrl_k <= ring_in_data[3:0];
      ctrl_p <= ring_in_data[6:4];
      ctrl_lanes <= data_high;
    end
  end

  // RLS_CLEAR, pending until the next handshake takes it
  assign clear_write = (writing && (address == ADDR_CLEAR)) ? ring_in_data[LANES-1:0] : '0;

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      clear_pending <= '0;
    end else if (held_load) begin
      clear_pending <= clear_write;
    end else begin
      clear_pending <= clear_pending | clear_write;
    end
  end

  // rclk half of the handshake
  rce_sync #(.W(1)) u_aclk_reset_sync (
    .clk(rclk),
    .d  (arst_n),
    .q  (aclk_running)
  );

  rce_sync #(.W(1)) u_ack_sync (
    .clk(rclk),
    .d  (ack),
    .q  (ack_seen)
  );

  assign rclk_ready = rclk_rst_n & aclk_running;

  always_ff @(posedge rclk) begin
    if (!rclk_ready) begin
      held_load <= 1'b0;
      request <= 1'b0;
    end else begin
      held_load <= !request && !ack_seen && !held_load;
      request <= held_load || (request && !ack_seen);
    end
  end

  always_ff @(posedge held_clk) begin
    held_k <= ctrl_k;
    held_p <= ctrl_p;
    held_lanes <= ctrl_lanes;
    held_clear <= clear_pending;
  end

  // status copy when the acknowledge rises
  // The copy region runs during a reset, and its reset is one register later
  // than the enable, so the first edge after a release still clears it.
  always_ff @(posedge rclk) begin
    status_load <= !rclk_ready || (request && ack_seen);
    status_reset <= !rclk_ready;
  end

  always_ff @(posedge status_clk) begin
    if (status_reset) begin
      status_alive <= '0;
      status_in_reset <= '0;
      status_updates <= '0;
      status_drops <= '0;
    end else begin
      status_alive <= snapshot_alive;
      status_in_reset <= snapshot_in_reset;
      status_updates <= snapshot_updates;
      status_drops <= snapshot_drops;
    end
  end

  // aclk half of the handshake
  rce_sync #(.W(1)) u_rclk_reset_sync (
    .clk(aclk),
    .d  (rrst_n),
    .q  (rclk_running)
  );

  rce_sync #(.W(1)) u_request_sync (
    .clk(aclk),
    .d  (request),
    .q  (request_seen)
  );

  assign aclk_ready = aclk_rst_n & rclk_running;
  assign copy_fire = copy_enable & ~copy_reset;

  always_ff @(posedge aclk) begin
    copy_enable <= !aclk_ready || (request_seen && !ack && !copy_enable);
    copy_reset <= !aclk_ready;
  end

  always_ff @(posedge aclk) begin
    if (!aclk_ready) begin
      ack <= 1'b0;
    end else if (copy_fire) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (aclk_ready && copy_fire) begin
      lane_clear <= held_clear;
    end else begin
      lane_clear <= '0;
    end
  end

  // settings copy, k clamped to its legal range
  always_ff @(posedge copy_clk) begin
    if (copy_reset) begin
      rls_k <= K_RESET;
      rls_p <= P_RESET;
      lane_enable <= '1;
    end else begin
      if (held_k < K_MIN) begin
        rls_k <= K_MIN;
      end else if (held_k > K_MAX) begin
        rls_k <= K_MAX;
      end else begin
        rls_k <= held_k;
      end
      rls_p <= held_p;
      lane_enable <= held_lanes;
    end
  end

  // status snapshot
  always_ff @(posedge copy_clk) begin
    snapshot_alive <= lane_alive;
    snapshot_in_reset <= lane_in_reset;
    snapshot_updates <= update_count;
    snapshot_drops <= drop_count;
  end

endmodule
