`timescale 1ns/1ps
module nma_sync_tb;

  reg clk = 1'b0;
  reg [2:0] d = 3'd0;
  wire [2:0] q;

  nma_sync #(.WIDTH(3)) dut (
    .clk(clk),
    .d(d),
    .q(q)
  );

  always #5 clk = ~clk;

  // input history, sampled at each edge
  reg [2:0] sampled [0:2];
  integer edges = 0;
  integer errors = 0;
  integer changes = 0;

  always @(posedge clk) begin
    sampled[2] <= sampled[1];
    sampled[1] <= sampled[0];
    sampled[0] <= d;
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= 2 && q !== sampled[1]) begin
      errors = errors + 1;
      if (errors < 10)
        $display("at %0t: q %b, expected %b", $time, q, sampled[1]);
    end
  end

  integer cycle;

  initial begin
    for (cycle = 0; cycle < 500; cycle = cycle + 1) begin
      @(negedge clk);
      #1;
      if ($random % 3 == 0) begin
        d = $random;
        changes = changes + 1;
      end
    end
    if (errors == 0 && changes > 100)
      $display("BENCH PASS nma_sync");
    else
      $display("BENCH FAIL nma_sync: %0d errors", errors);
    $finish;
  end

endmodule
