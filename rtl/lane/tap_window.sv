// Tap window: the 25 decisions of one tap for one output word
//
// The newer word (n - q) comes from the SRAM port register or from history word
// q - 5 - Mt, which is picked one cycle ahead from the word before it (or from the
// port for word 0). The older word (n - q - 1) is the newer word of the cycle
// before. The pair is shifted by 25 - r symbols so that symbol p takes its
// decision from 25 n + p - D. A decision is usable when its word is valid and
// younger than the fill count. The probe gets the usable flags of the two words
// and the first symbol of the newer word (r) instead of a flag per symbol.

module tap_window
  import rce_pkg::*;
(
  input  logic                         tap_clk,
  input  logic [DEC_W-1:0]             tent_dec,
  input  logic                         tent_valid,
  input  logic [(HIST_WORDS-2)*MEM_W-1:0] history,
  input  logic [MEM_W-1:0]             mem_rdata,
  input  logic [FILL_W-1:0]            fill,

  // window setting
  input  logic                         win_enabled,
  input  logic                         win_borrowed,
  input  logic                         win_history,
  input  logic                         win_sram,
  input  logic [HIST_WORDS-2:0]        win_select,
  input  logic [4:0]                   win_shift,
  input  logic [4:0]                   win_symbol,
  input  logic [7:0]                   win_words,
  input  logic [7:0]                   win_words_plus,
  input  logic                         win_settling,

  // window register
  output logic [DEC_W-1:0]             dec,
  output logic [SYMS-1:0]              term_usable,
  output logic                         probe_newer_usable,
  output logic                         probe_older_usable,
  output logic [4:0]                   split,
  output logic                         probe_ok,
  output logic                         parked
);

  // SRAM port register
  logic [MEM_W-1:0] mem_port;

  always_ff @(posedge tap_clk) begin
    mem_port <= mem_rdata;
  end

  // newer word
  logic [MEM_W-1:0] history_next;
  logic [MEM_W-1:0] history_word;
  logic [MEM_W-1:0] newer;
  logic [MEM_W-1:0] older;

  always_comb begin
    history_next = {tent_valid, tent_dec} & {MEM_W{win_select[0]}};
    for (int k = 1; k < HIST_WORDS - 1; k++) begin
      history_next = history_next | (history[(k-1)*MEM_W +: MEM_W] & {MEM_W{win_select[k]}});
    end
  end

  always_ff @(posedge tap_clk) begin
    history_word <= history_next;
  end

  assign newer = win_sram ? mem_port : history_word;

  always_ff @(posedge tap_clk) begin
    older <= newer;
  end

  // align
  logic [2*DEC_W-1:0] pair;
  logic [DEC_W-1:0]   aligned;

  assign pair = {newer[DEC_W-1:0], older[DEC_W-1:0]};
  assign aligned = DEC_W'(pair >> {win_shift, 1'b0});

  // usable decisions
  logic legal;
  logic newer_usable;
  logic older_usable;
  logic settled;
  logic contributing;
  logic borrowed_ok;
  logic [SYMS-1:0] usable_next;

  assign legal = win_history || win_sram;
  assign settled = !win_settling;
  assign contributing = win_enabled && !win_borrowed && legal && settled;
  assign borrowed_ok = win_borrowed && legal && settled;
  assign newer_usable = newer[DEC_W] && win_words < fill;
  assign older_usable = older[DEC_W] && win_words_plus < fill;

  always_comb begin
    for (int p = 0; p < SYMS; p++) begin
      if (5'(p) >= win_symbol) begin
        usable_next[p] = legal && newer_usable;
      end else begin
        usable_next[p] = legal && older_usable;
      end
    end
  end

  // window register
  always_ff @(posedge tap_clk) begin
    dec <= aligned;
    term_usable <= usable_next & {SYMS{contributing}};
    probe_newer_usable <= legal && newer_usable && borrowed_ok;
    probe_older_usable <= legal && older_usable && borrowed_ok;
    split <= win_symbol;
    probe_ok <= borrowed_ok;
    parked <= !win_enabled || win_borrowed;
  end

endmodule
