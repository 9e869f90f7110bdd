`timescale 1ns/1ps
module nma_icg_tb;

  reg clk = 1'b0;
  reg enable = 1'b0;
  reg test_enable = 1'b0;
  wire gated_clk;

  nma_icg dut (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always #5 clk = ~clk;

  // the enable seen by each rising edge is the one held through the low phase before it
  reg open = 1'b0;
  integer errors = 0;
  integer pulses = 0;

  always @(negedge clk)
    #4 open = enable || test_enable;

  always @(posedge clk) begin
    #1;
    if (gated_clk !== open) begin
      errors = errors + 1;
      if (errors < 10)
        $display("at %0t: gated_clk %b in the high phase, expected %b", $time, gated_clk, open);
    end
    if (gated_clk === 1'b1)
      pulses = pulses + 1;
  end

  // the gated clock never rises outside a clk edge
  always @(posedge gated_clk) begin
    if (clk !== 1'b1) begin
      errors = errors + 1;
      $display("at %0t: gated_clk rose with clk low", $time);
    end
  end

  always @(negedge clk) begin
    #1;
    if (gated_clk !== 1'b0) begin
      errors = errors + 1;
      $display("at %0t: gated_clk high in the low phase", $time);
    end
  end

  integer cycle;

  initial begin
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      #2;
      enable = $random;
      test_enable = ($random % 4 == 0);
      // a change while clk is high must not reach the gated clock
      @(posedge clk);
      #2;
      if ($random % 2 == 0) begin
        enable = ~enable;
        test_enable = 1'b0;
      end
    end
    $display("gated pulses %0d of 400", pulses);
    if (errors == 0 && pulses > 100 && pulses < 380)
      $display("BENCH PASS nma_icg");
    else
      $display("BENCH FAIL nma_icg: %0d errors", errors);
    $finish;
  end

endmodule
