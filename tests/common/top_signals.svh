// Clocks, resets and outputs of osorno_rce, for a bench that drives its clocks

logic lclk [LANES];
logic aclk = 1'b0;
logic rclk = 1'b0;
logic lrst_n [LANES];
logic arst_n = 1'b0;
logic rrst_n = 1'b0;

logic [WORD_W-1:0]      out_sample [LANES];
logic                   out_valid [LANES];
logic [RING_W-1:0]      ring_out_data;
logic                   ring_out_valid;
logic [CHAINS-1:0]      scan_out;
