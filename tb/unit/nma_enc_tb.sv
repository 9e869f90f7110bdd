`timescale 1ns/1ps
module nma_enc_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg rst_late = 1'b1;
  reg p7_valid = 1'b0;
  reg [29:0] p7_addr = 30'd0;
  reg p7_sector = 1'b0;
  reg [255:0] p7_data = 256'd0;
  reg wrd_credit = 1'b0;
  reg credit_take = 1'b0;
  wire wrd_valid;
  wire [29:0] wrd_addr;
  wire wrd_sector;
  wire [287:0] wrd_data;
  wire credit_available;

  nma_enc dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .rst_late(rst_late),
    .p7_valid(p7_valid),
    .p7_addr(p7_addr),
    .p7_sector(p7_sector),
    .p7_data(p7_data),
    .wrd_valid(wrd_valid),
    .wrd_addr(wrd_addr),
    .wrd_sector(wrd_sector),
    .wrd_data(wrd_data),
    .wrd_credit(wrd_credit),
    .credit_available(credit_available),
    .credit_take(credit_take)
  );

  always #5 clk = ~clk;

  // vectors
  localparam MAX_VECTORS = 256;
  reg [255:0] vector_data [0:MAX_VECTORS-1];
  reg [287:0] vector_code [0:MAX_VECTORS-1];
  integer vector_count = 0;

  // reference of the p8 register and the credit counter
  reg model_valid = 1'b0;
  reg [29:0] model_addr;
  reg model_sector;
  reg [287:0] model_code;
  reg [287:0] next_code;
  reg model_returned = 1'b0;
  integer model_count = 0;
  integer errors = 0;
  integer sent = 0;

  always @(posedge clk) begin
    if (rst_late)
      model_valid <= 1'b0;
    else
      model_valid <= p7_valid;
    if (p7_valid) begin
      model_addr <= p7_addr;
      model_sector <= p7_sector;
      model_code <= next_code;
    end
    if (rst) begin
      model_returned <= 1'b0;
      model_count <= 0;
    end else begin
      model_returned <= wrd_credit;
      model_count <= model_count + model_returned - credit_take;
    end
  end

  always @(negedge clk) begin
    if (wrd_valid !== model_valid || credit_available !== (model_count != 0)) begin
      errors = errors + 1;
      if (errors < 10)
        $display("mismatch at %0t: wrd_valid %b expected %b, credit_available %b count %0d",
          $time, wrd_valid, model_valid, credit_available, model_count);
    end
    if (model_valid && (wrd_addr !== model_addr || wrd_sector !== model_sector || wrd_data !== model_code)) begin
      errors = errors + 1;
      if (errors < 10)
        $display("data mismatch at %0t: %h expected %h", $time, wrd_data, model_code);
    end
    if (wrd_valid === 1'b1)
      sent = sent + 1;
  end

  // drive one sector into p7 for the next edge
  task present;
    input integer index;
    begin
      p7_valid = 1'b1;
      p7_addr = {$random} % (1 << 30);
      p7_sector = $random;
      p7_data = vector_data[index];
      next_code = vector_code[index];
      @(negedge clk);
      p7_valid = 1'b0;
      p7_data = {8{$random}};
    end
  endtask

  integer file;
  integer status;
  integer index;
  integer cycle;
  integer takes;
  string line;
  string kind;
  reg [255:0] data;
  reg [287:0] code;

  initial begin
    file = $fopen("tests/cases/ecc_vectors.txt", "r");
    if (file == 0) begin
      $display("BENCH FAIL nma_enc: no vector file");
      $finish;
    end
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status != 0)
        status = $sscanf(line, "%s %h %h", kind, data, code);
      if (status == 3 && kind == "enc") begin
        vector_data[vector_count] = data;
        vector_code[vector_count] = code;
        vector_count = vector_count + 1;
      end
    end
    $fclose(file);
    if (vector_count < 16) begin
      $display("BENCH FAIL nma_enc: read only %0d encoder vectors", vector_count);
      $finish;
    end

    // credits returned in reset are ignored
    @(negedge clk);
    wrd_credit = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    rst_late = 1'b0;
    wrd_credit = 1'b0;

    // every vector back to back, first in the first cycle after reset
    for (index = 0; index < vector_count; index = index + 1)
      present(index);
    @(negedge clk);
    if (sent != vector_count) begin
      errors = errors + 1;
      $display("sent %0d of %0d sectors", sent, vector_count);
    end

    // all sixteen credits returned, then taken and returned at random
    takes = 0;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      // the scheduler holds sixteen credits
      wrd_credit = (model_count + model_returned < 16) && (cycle < 20 || $random % 3 == 0);
      credit_take = credit_available && ($random % 2 == 0);
      if (credit_take)
        takes = takes + 1;
      @(negedge clk);
    end
    wrd_credit = 1'b0;
    credit_take = 1'b0;
    repeat (3) @(negedge clk);

    // sectors in p7 while only rst is high still go out
    present(1);
    rst = 1'b1;
    present(2);
    present(3);
    rst_late = 1'b1;
    present(4);
    present(5);
    rst = 1'b0;
    rst_late = 1'b0;
    present(6);
    repeat (3) @(negedge clk);
    if (credit_available !== 1'b0) begin
      errors = errors + 1;
      $display("credits survived reset");
    end

    $display("sectors %0d credit takes %0d", sent, takes);
    if (errors == 0)
      $display("BENCH PASS nma_enc");
    else
      $display("BENCH FAIL nma_enc: %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL nma_enc: watchdog");
    $finish;
  end

endmodule
