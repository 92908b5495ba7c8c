// Final-decision store of one lane: write register, write pointer, tap read
// pointers and one SRAM per tap.
//
// Every cycle the final word in the port register is written at the write
// pointer, and each tap reads the row its offset names, counted back from the
// row written in the next cycle. The region clock stops while the lane is held
// in reset, so the SRAMs idle then. The region reset is therefore taken from
// the enable chain and applied on the first region edge after the release.

module lane_mem
  import rce_pkg::*;
(
  input  logic                    lclk,
  input  logic                    mem_clk,
  input  logic                    rst_n,
  output logic                    mem_enable,

  input  logic [DEC_W-1:0]        final_dec,
  input  logic                    final_valid,

  input  logic [ROW_W*TAPS-1:0]   mem_offset,
  output logic [MEM_W*TAPS-1:0]   mem_rdata
);

  logic                      region_rst_n;
  logic [DEC_W-1:0]          final_dec_q;
  logic                      final_valid_q;
  logic [ROW_W-1:0]          write_row;
  logic [ROW_W-1:0]          next_row;
  logic [RAM_W-1:0]          write_data;
  logic [TAPS-1:0][ROW_W-1:0] read_row;
  logic [TAPS-1:0][RAM_W-1:0] read_data;

  // region enable and reset
  always_ff @(posedge lclk) begin
    mem_enable <= rst_n;
    region_rst_n <= mem_enable;
  end

  // final port register
  always_ff @(posedge mem_clk) begin
    final_dec_q <= final_dec;
    if (!region_rst_n) begin
      final_valid_q <= 1'b0;
    end else begin
      final_valid_q <= final_valid;
    end
  end

  // write pointer
  assign next_row = write_row + 7'd1;

  always_ff @(posedge mem_clk) begin
    if (!region_rst_n) begin
      write_row <= '0;
    end else begin
      write_row <= next_row;
    end
  end

  assign write_data = {{(RAM_W - MEM_W){1'b0}}, final_valid_q, final_dec_q};

  // tap SRAMs
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    // The offset counts back from the row written at the end of the next
    // cycle, because that is the edge on which this address is read.
    always_ff @(posedge mem_clk) begin
      read_row[tap] <= next_row - mem_offset[ROW_W*tap +: ROW_W];
    end

    lane_sram u_sram (
      .clk         (mem_clk),
      .write_enable(region_rst_n),
      .write_row   (write_row),
      .write_data  (write_data),
      .read_enable (region_rst_n),
      .read_row    (read_row[tap]),
      .read_data   (read_data[tap])
    );

    assign mem_rdata[MEM_W*tap +: MEM_W] = read_data[tap][MEM_W-1:0];
  end

endmodule
