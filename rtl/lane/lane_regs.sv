// Lane registers: ring node, configuration and status crossing
//
// The ring node decodes the frame as it passes and writes or reads the registers
// on rclk. The configuration held on rclk and the lane status are exchanged by a
// continuous four-phase request and acknowledge: rclk loads the transfer copy and
// raises the request, lclk copies the configuration and its status at the request
// rise and then acknowledges, and rclk copies the status at the acknowledge rise.
// Each half of the handshake is held in reset by either domain's reset, the other
// one arriving through a two-stage synchronizer.

module lane_regs
  import rce_pkg::*;
(
  // ring clock side
  input  logic                       rclk,
  input  logic                       ring_rst_n,
  input  logic                       ring_rst_d_n,
  input  logic                       ring_clk,
  input  logic                       xfer_clk,
  input  logic                       status_clk,
  input  logic                       xfer_en,
  input  logic [RING_W-1:0]          ring_in_data,
  input  logic                       ring_in_valid,
  output logic [RING_W-1:0]          ring_out_data,
  output logic                       ring_out_valid,
  output logic                       ring_write,
  output logic                       xfer_load,
  output logic                       status_copy,

  // lane clock side
  input  logic                       lclk,
  input  logic                       rst_n,
  input  logic                       rst_d_n,
  input  logic                       config_clk,
  input  logic                       config_en,
  output logic                       config_copy,
  output logic                       cfg_changed,
  output logic                       probe_start,

  // configuration in lclk
  output logic [1:0]                 mt,
  output logic [3:0]                 mf,
  output logic [6:0]                 level,
  output logic [TAPS-1:0]            tap_enable,
  output logic [TAPS*DELAY_W-1:0]    tap_delay,
  output logic                       probe_borrow,
  output logic [2:0]                 probe_tap,
  output logic [3:0]                 probe_length,
  output logic [DELAY_W-1:0]         probe_delay,

  // status in lclk
  input  logic                       probe_running,
  input  logic                       probe_done,
  input  logic [31:0]                probe_result,
  input  logic [15:0]                cap_count,
  input  logic [FILL_W-1:0]          fill,
  input  logic [TAG_W-1:0]           coef_tag,
  input  logic [TAPS*COEF_W-1:0]     coef
);

  localparam logic [7:0] ADDR_LANE_ID = 8'h00;
  localparam logic [7:0] ADDR_LANE_CTRL = 8'h01;
  localparam logic [7:0] ADDR_LEVEL = 8'h02;
  localparam logic [7:0] ADDR_TAP = 8'h04;
  localparam logic [7:0] ADDR_PROBE_CTRL = 8'h0C;
  localparam logic [7:0] ADDR_PROBE_DELAY = 8'h0D;
  localparam logic [7:0] ADDR_PROBE_STATUS = 8'h0E;
  localparam logic [7:0] ADDR_PROBE_HI = 8'h0F;
  localparam logic [7:0] ADDR_PROBE_LO = 8'h10;
  localparam logic [7:0] ADDR_CAP_COUNT = 8'h11;
  localparam logic [7:0] ADDR_FILL = 8'h12;
  localparam logic [7:0] ADDR_COEF_TAG = 8'h13;
  localparam logic [7:0] ADDR_COEF = 8'h14;

  localparam logic [15:0] LANE_ID = 16'h4C00 + 16'(TAPS);
  localparam logic [1:0] MT_RESET = 2'd2;
  localparam logic [3:0] MF_RESET = 4'd2;
  localparam logic [6:0] LEVEL_RESET = 7'd32;

  // held configuration on rclk
  logic [1:0]              ring_mt;
  logic [3:0]              ring_mf;
  logic [6:0]              ring_level;
  logic [TAPS-1:0]         ring_tap_enable;
  logic [TAPS*DELAY_W-1:0] ring_tap_delay;
  logic                    ring_borrow;
  logic [2:0]              ring_probe_tap;
  logic [3:0]              ring_length;
  logic                    ring_start;
  logic [DELAY_W-1:0]      ring_probe_delay;

  // status on rclk
  logic                    status_running;
  logic                    status_done;
  logic [31:0]             status_result;
  logic [15:0]             status_cap_count;
  logic [FILL_W-1:0]       status_fill;
  logic [TAG_W-1:0]        status_tag;
  logic [TAPS*COEF_W-1:0]  status_coef;

  // register read
  logic [7:0]  address;
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (address == ADDR_LANE_ID) begin
      read_value = LANE_ID;
    end
    if (address == ADDR_LANE_CTRL) begin
      read_value = {10'd0, ring_mf, ring_mt};
    end
    if (address == ADDR_LEVEL) begin
      read_value = {9'd0, ring_level};
    end
    for (int j = 0; j < TAPS; j++) begin
      if (address == ADDR_TAP + 8'(j)) begin
        read_value = {ring_tap_enable[j], 3'd0, ring_tap_delay[j*DELAY_W +: DELAY_W]};
      end
    end
    if (address == ADDR_PROBE_CTRL) begin
      read_value = {ring_borrow, 4'd0, ring_probe_tap, 4'd0, ring_length};
    end
    if (address == ADDR_PROBE_DELAY) begin
      read_value = {4'd0, ring_probe_delay};
    end
    if (address == ADDR_PROBE_STATUS) begin
      read_value = {14'd0, status_running, status_done};
    end
    if (address == ADDR_PROBE_HI) begin
      read_value = status_result[31:16];
    end
    if (address == ADDR_PROBE_LO) begin
      read_value = status_result[15:0];
    end
    if (address == ADDR_CAP_COUNT) begin
      read_value = status_cap_count;
    end
    if (address == ADDR_FILL) begin
      read_value = 16'(status_fill);
    end
    if (address == ADDR_COEF_TAG) begin
      read_value = 16'(status_tag);
    end
    for (int j = 0; j < TAPS; j++) begin
      if (address == ADDR_COEF + 8'(j)) begin
        read_value = 16'(signed'(status_coef[j*COEF_W +: COEF_W]));
      end
    end
  end

  // ring node
  logic [1:0]        position;
  logic              frame_write;
  logic              frame_hit;
  logic              frame_broadcast;
  logic              frame_read;
  logic [7:0]        data_high;
  logic [7:0]        read_low;
  logic [7:0]        write_address;
  // bits 13 and 12 belong to no register
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]       write_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [RING_W-1:0] passed;

  assign frame_read = !frame_write && frame_hit;
  assign ring_write = ring_rst_n && ring_in_valid && position == 2'd3
                   && frame_write && (frame_hit || frame_broadcast);

  always_comb begin
    passed = ring_in_data;
    if (ring_in_valid) begin
      if (position == 2'd0) begin
        passed[6:4] = ring_in_data[6:4] - 3'd1;
      end
      if (position == 2'd2 && frame_read) begin
        passed = read_value[15:8];
      end
      if (position == 2'd3 && frame_read) begin
        passed = read_low;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
      position <= '0;
      frame_write <= 1'b0;
      frame_hit <= 1'b0;
      frame_broadcast <= 1'b0;
    end else begin
      ring_out_data <= passed;
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        position <= position + 2'd1;
      end else begin
        position <= '0;
      end
      if (ring_in_valid && position == 2'd0) begin
        frame_write <= ring_in_data[7];
        frame_hit <= ring_in_data[6:4] == 3'd0;
        frame_broadcast <= ring_in_data[3];
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ring_in_valid && position == 2'd1) begin
      address <= ring_in_data;
    end
    if (ring_in_valid && position == 2'd2) begin
      data_high <= ring_in_data;
      read_low <= read_value[7:0];
    end
    if (ring_write) begin
      write_address <= address;
      write_data <= {data_high, ring_in_data};
    end
  end

  // ring writes, one cycle after the last byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_d_n) begin
      ring_mt <= MT_RESET;
      ring_mf <= MF_RESET;
      ring_level <= LEVEL_RESET;
      ring_tap_enable <= '0;
      ring_tap_delay <= '0;
      ring_borrow <= 1'b0;
      ring_probe_tap <= '0;
      ring_length <= '0;
      ring_start <= 1'b0;
      ring_probe_delay <= '0;
    end else begin
      if (write_address == ADDR_LANE_CTRL) begin
        ring_mt <= write_data[1:0];
        ring_mf <= write_data[5:2];
      end
      if (write_address == ADDR_LEVEL) begin
        ring_level <= write_data[6:0];
      end
      for (int j = 0; j < TAPS; j++) begin
        if (write_address == ADDR_TAP + 8'(j)) begin
          ring_tap_enable[j] <= write_data[15];
          ring_tap_delay[j*DELAY_W +: DELAY_W] <= write_data[DELAY_W-1:0];
        end
      end
      if (write_address == ADDR_PROBE_CTRL) begin
        ring_borrow <= write_data[15];
        ring_start <= ring_start ^ write_data[14];
        ring_probe_tap <= write_data[10:8];
        ring_length <= write_data[3:0];
      end
      if (write_address == ADDR_PROBE_DELAY) begin
        ring_probe_delay <= write_data[DELAY_W-1:0];
      end
    end
  end

  // rclk half of the handshake
  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic launch;
  logic lane_rst_sync_n;
  logic ring_half_rst;
  logic write_pending;
  logic dirty;

  rce_sync #(.W(1)) u_lane_rst_sync (
    .clk(rclk),
    .d  (rst_n),
    .q  (lane_rst_sync_n)
  );

  rce_sync #(.W(1)) u_acknowledge_sync (
    .clk(rclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  assign ring_half_rst = !ring_rst_n || !lane_rst_sync_n;
  assign xfer_load = !ring_half_rst && !request && !acknowledge_sync && !launch && dirty;
  assign status_copy = !ring_half_rst && acknowledge_sync && !acknowledge_seen;

  always_ff @(posedge rclk) begin
    if (ring_half_rst) begin
      request <= 1'b0;
      acknowledge_seen <= acknowledge_sync;
      launch <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      launch <= !request && !acknowledge_sync && !launch;
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (!ring_rst_n) begin
      write_pending <= 1'b0;
      dirty <= 1'b1;
    end else begin
      write_pending <= ring_write;
      dirty <= ring_write || write_pending || (dirty && !xfer_en);
    end
  end

  // transfer copy, stable from the request rise to the acknowledge
  logic [1:0]              xfer_mt;
  logic [3:0]              xfer_mf;
  logic [6:0]              xfer_level;
  logic [TAPS-1:0]         xfer_tap_enable;
  logic [TAPS*DELAY_W-1:0] xfer_tap_delay;
  logic                    xfer_borrow;
  logic [2:0]              xfer_probe_tap;
  logic [3:0]              xfer_length;
  logic                    xfer_start;
  logic [DELAY_W-1:0]      xfer_probe_delay;
  logic                    xfer_version;

  always_ff @(posedge xfer_clk) begin
    xfer_mt <= ring_mt;
    xfer_mf <= ring_mf;
    xfer_level <= ring_level;
    xfer_tap_enable <= ring_tap_enable;
    xfer_tap_delay <= ring_tap_delay;
    xfer_borrow <= ring_borrow;
    xfer_probe_tap <= ring_probe_tap;
    xfer_length <= ring_length;
    xfer_start <= ring_start;
    xfer_probe_delay <= ring_probe_delay;
  end

  always_ff @(posedge rclk) begin
    if (!ring_rst_n) begin
      xfer_version <= 1'b0;
    end else if (xfer_en) begin
      xfer_version <= !xfer_version;
    end
  end

  // lclk half of the handshake
  logic request_sync;
  logic request_seen;
  logic ring_rst_sync_n;
  logic lane_half_rst;

  rce_sync #(.W(1)) u_ring_rst_sync (
    .clk(lclk),
    .d  (ring_rst_n),
    .q  (ring_rst_sync_n)
  );

  rce_sync #(.W(1)) u_request_sync (
    .clk(lclk),
    .d  (request),
    .q  (request_sync)
  );

  assign lane_half_rst = !rst_n || !ring_rst_sync_n;
  assign config_copy = !lane_half_rst && request_sync && !request_seen;

  always_ff @(posedge lclk) begin
    request_seen <= request_sync;
    if (lane_half_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // configuration and status copied at the request rise
  logic                    start_toggle;
  logic                    start_previous;
  logic                    version;
  logic                    version_previous;
  logic                    hold_running;
  logic                    hold_done;
  logic [31:0]             hold_result;
  logic [15:0]             hold_cap_count;
  logic [FILL_W-1:0]       hold_fill;
  logic [TAG_W-1:0]        hold_tag;
  logic [TAPS*COEF_W-1:0]  hold_coef;

  always_ff @(posedge config_clk) begin
    if (!rst_d_n) begin
      mt <= MT_RESET;
      mf <= MF_RESET;
      level <= LEVEL_RESET;
      tap_enable <= '0;
      tap_delay <= '0;
      probe_borrow <= 1'b0;
      probe_tap <= '0;
      probe_length <= '0;
      probe_delay <= '0;
      start_toggle <= 1'b0;
      start_previous <= 1'b0;
      version <= 1'b0;
      version_previous <= 1'b0;
    end else begin
      mt <= xfer_mt;
      mf <= xfer_mf;
      level <= xfer_level;
      tap_enable <= xfer_tap_enable;
      tap_delay <= xfer_tap_delay;
      probe_borrow <= xfer_borrow;
      probe_tap <= xfer_probe_tap;
      probe_length <= xfer_length;
      probe_delay <= xfer_probe_delay;
      start_toggle <= xfer_start;
      start_previous <= start_toggle;
      version <= xfer_version;
      version_previous <= version;
    end
  end

  always_ff @(posedge config_clk) begin
    if (rst_d_n) begin
      hold_running <= probe_running;
      hold_done <= probe_done;
      hold_result <= probe_result;
      hold_cap_count <= cap_count;
      hold_fill <= fill;
      hold_tag <= coef_tag;
      hold_coef <= coef;
    end
  end

  // changes seen after a copy
  // The first copy after either reset only sets the reference for the start
  // toggle, and it always starts the tap setup.
  logic copied;
  logic first_copy;

  always_ff @(posedge lclk) begin
    copied <= config_en && rst_d_n;
    if (lane_half_rst) begin
      first_copy <= 1'b1;
    end else if (copied) begin
      first_copy <= 1'b0;
    end
  end

  assign cfg_changed = copied && (first_copy || version != version_previous);
  assign probe_start = copied && !first_copy && start_toggle != start_previous;

  // status copied at the acknowledge rise
  always_ff @(posedge status_clk) begin
    if (!ring_rst_d_n) begin
      status_running <= 1'b0;
      status_done <= 1'b0;
      status_result <= '0;
      status_cap_count <= '0;
      status_fill <= '0;
      status_tag <= '0;
      status_coef <= '0;
    end else begin
      status_running <= hold_running;
      status_done <= hold_done;
      status_result <= hold_result;
      status_cap_count <= hold_cap_count;
      status_fill <= hold_fill;
      status_tag <= hold_tag;
      status_coef <= hold_coef;
    end
  end

endmodule
