// Failure count, reset pulses and ring output checks shared by the reset benches

int failures = 0;
int ring_checks = 0;
bit released = 1'b0;
bit finished = 1'b0;

task automatic fail(string what);
  if (failures < 10) begin
    $display("%t: %s", $realtime, what);
  end
  failures++;
endtask

// one reset asserted alone, the other domains running on
task automatic reset_alone(ref logic reset_n, ref logic clock);
  reset_n = 1'b0;
  #(ALONE_NS);
  reset_n = 1'b1;
  repeat (AFTER_ALONE) @(posedge clock);
endtask

// ring outputs
initial begin
  wait (released);
  repeat (SETTLE) @(posedge rclk);
  while (!finished) begin
    @(negedge rclk);
    ring_checks++;
    if ($isunknown(ring_out_valid)) fail("ring_out_valid is X");
  end
end
