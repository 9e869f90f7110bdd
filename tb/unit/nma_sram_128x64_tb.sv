`timescale 1ns/1ps
module nma_sram_128x64_tb;

  localparam ROWS = 128;

  reg clk = 1'b0;
  reg read_enable = 1'b0;
  reg [6:0] read_address = 0;
  wire [63:0] read_data;
  reg write_enable = 1'b0;
  reg [6:0] write_address = 0;
  reg [63:0] write_data = 64'd0;
  reg [63:0] write_mask = 64'd0;

  nma_sram_128x64 dut (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  always #5 clk = ~clk;

  // reference rows and read register
  reg [63:0] model_rows [0:ROWS-1];
  reg [63:0] model_data;
  reg model_known = 1'b0;
  integer errors = 0;
  integer reads = 0;
  integer same_row = 0;

  always @(posedge clk) begin
    if (read_enable) begin
      model_data = model_rows[read_address];
      model_known = 1'b1;
      reads = reads + 1;
      if (write_enable && write_address == read_address)
        same_row = same_row + 1;
    end
    if (write_enable)
      model_rows[write_address] = (model_rows[write_address] & ~write_mask) | (write_data & write_mask);
  end

  always @(negedge clk) begin
    if (model_known && read_data !== model_data) begin
      errors = errors + 1;
      if (errors < 10)
        $display("at %0t: read %h, expected %h", $time, read_data, model_data);
    end
  end

  integer cycle;
  integer row;

  initial begin
    // every row written whole
    for (row = 0; row < ROWS; row = row + 1) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = row;
      write_data = {$random, $random};
      write_mask = {64{1'b1}};
    end

    // random reads and masked writes, often to one row at one edge
    for (cycle = 0; cycle < 5000; cycle = cycle + 1) begin
      @(negedge clk);
      read_enable = $random % 3 != 0;
      read_address = $random;
      write_enable = $random % 2 == 0;
      write_address = ($random % 4 == 0) ? read_address : $random;
      write_data = {$random, $random};
      write_mask = {$random, $random};
    end
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
    repeat (2) @(negedge clk);

    $display("reads %0d, %0d of them of a row written at the same edge", reads, same_row);
    if (errors == 0 && same_row > 100)
      $display("BENCH PASS nma_sram_128x64");
    else
      $display("BENCH FAIL nma_sram_128x64: %0d errors", errors);
    $finish;
  end

endmodule
