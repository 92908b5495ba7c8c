// Fill counter: consecutive valid input words, saturating at 255

module lane_fill
  import rce_pkg::*;
(
  input  logic              lclk,
  input  logic              rst_n,
  input  logic              valid_port,
  input  logic              fill_clear_port,
  output logic [FILL_W-1:0] fill,
  output logic              fill_full_d
);

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      fill <= '0;
      fill_full_d <= 1'b0;
    end else begin
      if (!valid_port || fill_clear_port) begin
        fill <= '0;
      end else if (fill != {FILL_W{1'b1}}) begin
        fill <= fill + 1'b1;
      end
      fill_full_d <= fill[FILL_W-1];
    end
  end

endmodule
