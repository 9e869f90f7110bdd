`timescale 1ns/1ps
module nma_dec_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg rdd_valid = 1'b0;
  reg [5:0] rdd_id = 6'd0;
  reg rdd_sector = 1'b0;
  reg [287:0] rdd_data = 288'd0;
  reg correct_enable = 1'b1;
  wire fill_valid;
  wire [5:0] fill_entry;
  wire fill_sector;
  wire [255:0] fill_data;
  wire fill_poison;
  wire corrected_event;
  wire uncorrectable_event;

  nma_dec dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .rdd_valid(rdd_valid),
    .rdd_id(rdd_id),
    .rdd_sector(rdd_sector),
    .rdd_data(rdd_data),
    .correct_enable(correct_enable),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_poison(fill_poison),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event)
  );

  always #5 clk = ~clk;

  // vectors
  localparam MAX_VECTORS = 2048;
  reg [287:0] vector_code [0:MAX_VECTORS-1];
  reg [255:0] vector_data [0:MAX_VECTORS-1];
  reg vector_corrected [0:MAX_VECTORS-1];
  reg vector_clean [0:MAX_VECTORS-1];
  integer vector_count = 0;

  // expected fills, due after a given edge
  localparam DEPTH = 64;
  integer expect_due [0:DEPTH-1];
  reg [5:0] expect_entry [0:DEPTH-1];
  reg expect_sector [0:DEPTH-1];
  reg [255:0] expect_data [0:DEPTH-1];
  reg expect_poison [0:DEPTH-1];
  reg expect_corrected [0:DEPTH-1];
  integer head = 0;
  integer tail = 0;

  integer edges = 0;
  integer errors = 0;
  integer fills = 0;
  integer corrected_count = 0;
  integer uncorrectable_count = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // output check, between edges
  always @(negedge clk) begin
    if (head != tail && expect_due[head % DEPTH] == edges) begin
      if (fill_valid !== 1'b1 ||
          fill_entry !== expect_entry[head % DEPTH] ||
          fill_sector !== expect_sector[head % DEPTH] ||
          fill_data !== expect_data[head % DEPTH] ||
          fill_poison !== expect_poison[head % DEPTH] ||
          corrected_event !== expect_corrected[head % DEPTH] ||
          uncorrectable_event !== expect_poison[head % DEPTH]) begin
        errors = errors + 1;
        if (errors < 10)
          $display("mismatch after edge %0d: valid %b entry %0d poison %b events %b%b data %h expected entry %0d poison %b data %h",
            edges, fill_valid, fill_entry, fill_poison, corrected_event, uncorrectable_event, fill_data,
            expect_entry[head % DEPTH], expect_poison[head % DEPTH], expect_data[head % DEPTH]);
      end
      fills = fills + 1;
      if (corrected_event === 1'b1)
        corrected_count = corrected_count + 1;
      if (uncorrectable_event === 1'b1)
        uncorrectable_count = uncorrectable_count + 1;
      head = head + 1;
    end else if (fill_valid !== 1'b0 || corrected_event !== 1'b0 || uncorrectable_event !== 1'b0) begin
      errors = errors + 1;
      if (errors < 10)
        $display("unexpected output after edge %0d: valid %b events %b%b", edges, fill_valid, corrected_event, uncorrectable_event);
    end
  end

  // drive one sector, sampled at the next edge
  task send;
    input integer index;
    input [5:0] entry;
    input sector;
    input expected;
    begin
      rdd_valid = 1'b1;
      rdd_id = entry;
      rdd_sector = sector;
      rdd_data = vector_code[index];
      if (expected) begin
        expect_due[tail % DEPTH] = edges + 4;
        expect_entry[tail % DEPTH] = entry;
        expect_sector[tail % DEPTH] = sector;
        expect_corrected[tail % DEPTH] = vector_corrected[index] && correct_enable;
        expect_poison[tail % DEPTH] = !vector_clean[index] && !(vector_corrected[index] && correct_enable);
        expect_data[tail % DEPTH] = expect_corrected[tail % DEPTH] ? vector_data[index] : vector_code[index][287:32];
        tail = tail + 1;
      end
      @(negedge clk);
      rdd_valid = 1'b0;
      rdd_data = {9{$random}};
    end
  endtask

  task drain;
    begin
      repeat (6) @(negedge clk);
      if (head != tail) begin
        errors = errors + 1;
        $display("fills missing: %0d", tail - head);
        head = tail;
      end
    end
  endtask

  integer file;
  integer status;
  integer index;
  integer start_edge;
  integer start_fills;
  integer expected_corrected;
  string kind;
  string outcome;
  reg [287:0] code;
  reg [255:0] data;
  integer symbols;
  string line;

  initial begin
    file = $fopen("tests/cases/ecc_vectors.txt", "r");
    if (file == 0) begin
      $display("BENCH FAIL nma_dec: no vector file");
      $finish;
    end
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status != 0)
        status = $sscanf(line, "%s %h %s %h %d", kind, code, outcome, data, symbols);
      if (status == 5 && kind == "dec") begin
        vector_code[vector_count] = code;
        vector_data[vector_count] = data;
        vector_corrected[vector_count] = outcome == "corrected";
        vector_clean[vector_count] = outcome == "clean";
        vector_count = vector_count + 1;
      end
    end
    $fclose(file);
    if (vector_count < 1000) begin
      $display("BENCH FAIL nma_dec: read only %0d decoder vectors", vector_count);
      $finish;
    end

    // nothing is accepted in reset
    @(negedge clk);
    send(0, 6'd1, 1'b0, 0);
    send(200, 6'd2, 1'b1, 0);
    send(300, 6'd3, 1'b0, 0);
    rst = 1'b0;

    // first cycle after reset, then every vector back to back
    start_edge = edges;
    start_fills = fills;
    for (index = 0; index < vector_count; index = index + 1)
      send(index, index % 64, index % 2, 1);
    drain;
    $display("decoded %0d sectors in %0d cycles", fills - start_fills, edges - start_edge - 6);

    // correction off, random gaps
    correct_enable = 1'b0;
    for (index = 0; index < vector_count; index = index + 1) begin
      send(index, 63 - index % 64, index % 3 == 0, 1);
      if ($random % 4 == 0)
        @(negedge clk);
    end
    drain;
    correct_enable = 1'b1;

    // reset in mid traffic drops what is in flight
    for (index = 0; index < 20; index = index + 1)
      send(index + 40, index, 1'b0, 1);
    rst = 1'b1;
    tail = tail - 3;
    @(negedge clk);
    @(negedge clk);
    rst = 1'b0;
    send(600, 6'd5, 1'b1, 1);
    send(5, 6'd6, 1'b0, 1);
    drain;

    expected_corrected = 0;
    for (index = 0; index < vector_count; index = index + 1)
      if (vector_corrected[index])
        expected_corrected = expected_corrected + 1;
    if (corrected_count < expected_corrected)
      errors = errors + 1;
    $display("vectors %0d fills %0d corrected %0d uncorrectable %0d", vector_count, fills, corrected_count, uncorrectable_count);
    if (errors == 0)
      $display("BENCH PASS nma_dec");
    else
      $display("BENCH FAIL nma_dec: %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL nma_dec: watchdog");
    $finish;
  end

endmodule
