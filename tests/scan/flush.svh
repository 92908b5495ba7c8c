// Flush of every chain, included into a flush testbench after its ports

localparam int STREAM_EXTRA = 64;

function automatic int longest_chain();
  int longest = 0;
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
  end
  return longest;
endfunction

localparam int SHIFTS = longest_chain() + STREAM_EXTRA;

logic [CHAIN_COUNT-1:0] stream [SHIFTS];
int first_known [CHAIN_COUNT];
int compared [CHAIN_COUNT];
int mismatches [CHAIN_COUNT];
int passed = 0;

initial begin
  int seed;
  logic [CHAIN_COUNT-1:0] observed;
  logic expected;

  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  void'($urandom(seed));
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    first_known[chain] = -1;
    compared[chain] = 0;
    mismatches[chain] = 0;
  end
  scan_in = 'x;

  // Each scan output must stay unknown for exactly its chain's length and then
  // repeat the stream, inverted where the chain inverts. Both the output and
  // the next input are taken at the falling edge.
  for (int shift = 0; shift < SHIFTS; shift++) begin
    @(negedge shift_clock);
    observed = scan_out;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (first_known[chain] < 0 && (observed[chain] === 1'b0 || observed[chain] === 1'b1)) begin
        first_known[chain] = shift;
      end
      if (shift >= CHAIN_LENGTH[chain]) begin
        expected = stream[shift - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (observed[chain] !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, observed[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      stream[shift][chain] = $urandom_range(1);
    end
    scan_in = stream[shift];
  end

  // one line a chain
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    if (first_known[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0 && compared[chain] > 0) begin
      passed++;
      $display("PASS chain %0d: length %0d, %0d bits flushed, %s", chain, CHAIN_LENGTH[chain], compared[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
    end else begin
      $error("FAIL chain %0d: netlist length %0d, %s, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
             first_known[chain] < 0 ? "no known output" : $sformatf("first known output after %0d shifts", first_known[chain]),
             mismatches[chain], compared[chain]);
    end
  end
  if (passed == CHAIN_COUNT) begin
    $display("PASS flush: %0d chains", CHAIN_COUNT);
  end
  $finish;
end
