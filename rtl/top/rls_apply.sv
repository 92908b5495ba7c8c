// Applies one scaled product to an entry of P or w, over two cycles

module rls_apply
  import rce_pkg::*;
  import rls_pkg::*;
(
  input  logic                      clk,
  input  logic signed [PRODUCT_W-1:0]  product,
  input  logic [SHIFT_W-1:0]        shift_right,
  input  logic signed [P_W-1:0]     addend,
  input  logic                      subtract,
  input  logic                      is_w,
  input  logic                      use_init,
  input  logic                      diagonal,
  input  logic [3:0]                k,
  input  logic [2:0]                p_shift,
  output logic signed [P_W-1:0]     result,
  output logic signed [COEF_W-1:0]  coef
);

  localparam int WIDE_W = PRODUCT_W + 15;
  localparam logic signed [Q_W:0] P_HIGH = (Q_W + 1)'((64'sd1 <<< (P_W - 1)) - 1);
  localparam logic signed [Q_W:0] P_LOW = -(Q_W + 1)'(64'sd1 <<< (P_W - 1));
  localparam logic signed [Q_W-1:0] W_HIGH = Q_W'((64'sd1 <<< (W_W - 1)) - 1);
  localparam logic signed [Q_W-1:0] W_LOW = -Q_W'(64'sd1 <<< (W_W - 1));
  localparam logic signed [W_W-14:0] C_HIGH = (W_W - 13)'((1 << (COEF_W - 1)) - 1);
  localparam logic signed [W_W-14:0] C_LOW = -(W_W - 13)'(1 << (COEF_W - 1));
  localparam logic signed [W_W:0] ROUND_HALF = 1 << 13;

  logic signed [WIDE_W-1:0] wide;
  logic                     fits;
  logic signed [PRODUCT_W-1:0] delta;
  logic signed [Q_W-1:0]    addend_wide;
  logic signed [Q_W-1:0]    delta_wide;
  logic signed [Q_W-1:0]    q_next;
  logic signed [Q_W-1:0]    q;
  logic                     is_w_q;
  logic                     use_init_q;
  logic                     diagonal_q;

  // The scaled product is (product << 15) >>> (15 - n), clamped to the product
  // width. A value that needs the clamp saturates the entry in any case.
  assign wide = $signed({product, 15'b0}) >>> shift_right;
  assign fits = (&wide[WIDE_W-1:PRODUCT_W-1]) | ~(|wide[WIDE_W-1:PRODUCT_W-1]);
  assign delta = fits ? wide[PRODUCT_W-1:0] : {wide[WIDE_W-1], {(PRODUCT_W - 1){~wide[WIDE_W-1]}}};

  assign addend_wide = Q_W'(addend);
  assign delta_wide = Q_W'(delta);
  assign q_next = subtract ? addend_wide - delta_wide : addend_wide + delta_wide;

  always_ff @(posedge clk) begin
    q <= q_next;
    is_w_q <= is_w;
    use_init_q <= use_init;
    diagonal_q <= diagonal;
  end

  // second cycle: forgetting factor and saturation
  logic signed [Q_W:0]    q_scaled;
  logic signed [Q_W:0]    total;
  logic signed [P_W-1:0]  p_value;
  logic signed [P_W-1:0]  w_value;
  logic signed [P_W-1:0]  normal;
  logic signed [P_W-1:0]  init_value;
  logic signed [W_W:0]    rounded_sum;
  logic signed [W_W-14:0] rounded;

  assign q_scaled = (Q_W + 1)'(q) >>> k;
  assign total = (Q_W + 1)'(q) + q_scaled;

  always_comb begin
    p_value = total[P_W-1:0];
    if (total > P_HIGH) p_value = P_HIGH[P_W-1:0];
    if (total < P_LOW) p_value = P_LOW[P_W-1:0];
  end

  always_comb begin
    w_value = P_W'($signed(q[W_W-1:0]));
    if (q > W_HIGH) w_value = W_HIGH[P_W-1:0];
    if (q < W_LOW) w_value = W_LOW[P_W-1:0];
  end

  assign normal = is_w_q ? w_value : p_value;
  assign init_value = (diagonal_q & ~is_w_q) ? P_W'(1) <<< (5'd30 - 5'(p_shift)) : '0;
  assign result = use_init_q ? init_value : normal;

  // coefficient sent for a w entry
  assign rounded_sum = $signed(result[W_W-1:0]) + ROUND_HALF;
  assign rounded = (W_W - 13)'(rounded_sum >>> 14);

  always_comb begin
    coef = rounded[COEF_W-1:0];
    if (rounded > C_HIGH) coef = C_HIGH[COEF_W-1:0];
    if (rounded < C_LOW) coef = C_LOW[COEF_W-1:0];
  end

endmodule
