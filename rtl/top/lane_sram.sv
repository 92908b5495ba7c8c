// One tap SRAM of a lane: the kit's 128 x 64 register file, both ports on one clock

module lane_sram
  import rce_pkg::*;
(
  input  logic             clk,
  input  logic             write_enable,
  input  logic [ROW_W-1:0] write_row,
  input  logic [RAM_W-1:0] write_data,
  input  logic             read_enable,
  input  logic [ROW_W-1:0] read_row,
  output logic [RAM_W-1:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_row),
    .waddr_in (write_row),
    .wdata_in (write_data),
    .wmask_in ({RAM_W{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
