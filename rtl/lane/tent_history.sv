// Tentative decision history: port register (word 0) and the older words
//
// Words 14 and 15 are kept in each tap window, which picks its word one cycle
// ahead and holds the word before it. Odd words are stored inverted, because the
// library flop has only an inverted output and the shift then needs no inverters.

module tent_history
  import rce_pkg::*;
(
  input  logic                         history_clk,
  input  logic [DEC_W-1:0]             tent_dec,
  input  logic                         tent_valid,
  output logic [(HIST_WORDS-2)*MEM_W-1:0] history
);

  localparam int WORDS = HIST_WORDS - 2;

  logic [WORDS*MEM_W-1:0] stored;

  always_ff @(posedge history_clk) begin
    stored[MEM_W-1:0] <= {tent_valid, tent_dec};
    stored[WORDS*MEM_W-1:MEM_W] <= ~stored[(WORDS-1)*MEM_W-1:0];
  end

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    if (k % 2 == 1) begin : g_inverted
      assign history[k*MEM_W +: MEM_W] = ~stored[k*MEM_W +: MEM_W];
    end else begin : g_true
      assign history[k*MEM_W +: MEM_W] = stored[k*MEM_W +: MEM_W];
    end
  end

endmodule
