`timescale 1ns/1ps
module nma_ring_tb;

  reg ring_clk = 1'b0;
  reg ring_rst = 1'b1;
  reg clk = 1'b0;
  reg rst = 1'b1;
  reg ring_in_valid = 1'b0;
  reg [15:0] ring_in_data = 16'd0;
  reg corrected_event = 1'b0;
  reg uncorrectable_event = 1'b0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire atomic_enable;
  wire correct_enable;
  wire poison_data;

  nma_ring dut (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .atomic_enable(atomic_enable),
    .correct_enable(correct_enable),
    .poison_data(poison_data),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event)
  );

  always #2.5 ring_clk = ~ring_clk;
  always #0.47 clk = ~clk;

  // beats leaving the node
  reg [15:0] beat_data [0:7];
  integer beat_count = 0;
  integer errors = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (beat_count < 8)
        beat_data[beat_count] = ring_out_data;
      beat_count = beat_count + 1;
    end else if (ring_out_valid !== 1'b0 && !ring_rst) begin
      errors = errors + 1;
      $display("ring_out_valid unknown at %0t", $time);
    end
  end

  // a write always loads, even with a count event in the same cycle
  reg strobe_seen = 1'b0;
  reg [1:0] strobe_address;
  reg [15:0] strobe_data;

  always @(posedge clk) begin
    if (strobe_seen) begin
      if ((strobe_address == 2'd2 && dut.corrected_count !== strobe_data) ||
          (strobe_address == 2'd3 && dut.uncorrectable_count !== strobe_data)) begin
        errors = errors + 1;
        $display("counter write lost at %0t", $time);
      end
    end
    strobe_seen = dut.write_strobe;
    strobe_address = dut.held_address;
    strobe_data = dut.held_data;
  end

  task send_packet;
    input [15:0] header;
    input [15:0] data;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = header;
      @(negedge ring_clk);
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = $random;
    end
  endtask

  task wait_beats;
    integer waited;
    begin
      waited = 0;
      while (beat_count < 2 && waited < 200) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      repeat (2) @(negedge ring_clk);
      if (beat_count != 2) begin
        errors = errors + 1;
        $display("at %0t: %0d beats", $time, beat_count);
      end
    end
  endtask

  task expect_packet;
    input [15:0] header;
    input [15:0] data;
    begin
      wait_beats;
      if ( beat_data[0] !== header || beat_data[1] !== data) begin
        errors = errors + 1;
        $display("at %0t: %0d beats %h %h, expected %h %h", $time, beat_count, beat_data[0], beat_data[1], header, data);
      end
      beat_count = 0;
    end
  endtask

  task read_register;
    input [7:0] address;
    input error;
    input [15:0] value;
    begin
      send_packet({3'b000, 5'd0, address}, 16'h5a5a);
      expect_packet({1'b1, error, 1'b0, 5'd0, address}, value);
    end
  endtask

  task write_register;
    input [7:0] address;
    input error;
    input [15:0] value;
    begin
      send_packet({3'b001, 5'd0, address}, value);
      expect_packet({1'b1, error, 1'b1, 5'd0, address}, value);
    end
  endtask

  task pulse_events;
    input integer corrected;
    input integer uncorrectable;
    integer i;
    begin
      for (i = 0; i < corrected || i < uncorrectable; i = i + 1) begin
        @(negedge clk);
        corrected_event = i < corrected;
        uncorrectable_event = i < uncorrectable;
      end
      @(negedge clk);
      corrected_event = 1'b0;
      uncorrectable_event = 1'b0;
    end
  endtask

  task check_outputs;
    input atomic;
    input correct;
    input poison;
    begin
      if (atomic_enable !== atomic || correct_enable !== correct || poison_data !== poison) begin
        errors = errors + 1;
        $display("at %0t: enables %b%b poison %b, expected %b%b %b", $time,
          atomic_enable, correct_enable, poison_data, atomic, correct, poison);
      end
    end
  endtask

  integer i;
  integer failed_accesses = 0;

  initial begin
    repeat (4) @(negedge ring_clk);
    rst = 1'b0;
    ring_rst = 1'b0;
    repeat (2) @(negedge ring_clk);

    // reset values
    check_outputs(1'b1, 1'b1, 1'b0);
    read_register(8'h00, 1'b0, 16'h0003);
    read_register(8'h01, 1'b0, 16'h0000);
    read_register(8'h02, 1'b0, 16'h0000);
    read_register(8'h03, 1'b0, 16'h0000);

    // configuration
    write_register(8'h01, 1'b0, 16'h0001);
    check_outputs(1'b1, 1'b1, 1'b1);
    write_register(8'h00, 1'b0, 16'hfffe);
    check_outputs(1'b0, 1'b1, 1'b1);
    read_register(8'h00, 1'b0, 16'h0002);
    write_register(8'h00, 1'b0, 16'h0001);
    check_outputs(1'b1, 1'b0, 1'b1);

    // unknown addresses
    read_register(8'h04, 1'b1, 16'h0000);
    write_register(8'h80, 1'b1, 16'h1234);
    read_register(8'hff, 1'b1, 16'h0000);
    check_outputs(1'b1, 1'b0, 1'b1);

    // counters count and saturate
    pulse_events(5, 3);
    read_register(8'h02, 1'b0, 16'd5);
    read_register(8'h03, 1'b0, 16'd3);
    write_register(8'h02, 1'b0, 16'hfffe);
    pulse_events(3, 0);
    read_register(8'h02, 1'b0, 16'hffff);

    // a write while the counter counts every cycle
    uncorrectable_event = 1'b1;
    write_register(8'h03, 1'b0, 16'h1000);
    uncorrectable_event = 1'b0;

    // passing traffic, one hop fewer on request headers
    send_packet({3'b001, 5'd3, 8'h02}, 16'hbeef);
    expect_packet({3'b001, 5'd2, 8'h02}, 16'hbeef);
    send_packet({3'b110, 5'd0, 8'h01}, 16'h0042);
    expect_packet({3'b110, 5'd0, 8'h01}, 16'h0042);
    send_packet({3'b000, 5'd31, 8'h00}, 16'h0000);
    expect_packet({3'b000, 5'd30, 8'h00}, 16'h0000);
    read_register(8'h01, 1'b0, 16'h0001);

    // core reset alone: accesses fail at once and the registers return to reset values
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge ring_clk);
    read_register(8'h00, 1'b1, 16'h0000);
    write_register(8'h01, 1'b1, 16'h0001);
    check_outputs(1'b1, 1'b1, 1'b0);
    @(negedge clk);
    rst = 1'b0;
    read_register(8'h01, 1'b0, 16'h0000);
    read_register(8'h02, 1'b0, 16'h0000);

    // core reset during a handshake still completes the access
    for (i = 0; i < 12; i = i + 1) begin
      send_packet({3'b000, 5'd0, 8'h00}, 16'h0000);
      repeat (i) @(negedge clk);
      rst = 1'b1;
      repeat (4) @(negedge clk);
      rst = 1'b0;
      wait_beats;
      if (beat_data[0] === 16'hc000)
        failed_accesses = failed_accesses + 1;
      if (!(beat_data[0] === 16'h8000 && beat_data[1] === 16'h0003) &&
          !(beat_data[0] === 16'hc000 && beat_data[1] === 16'h0000)) begin
        errors = errors + 1;
        $display("at %0t: response %h %h across a core reset", $time, beat_data[0], beat_data[1]);
      end
      beat_count = 0;
    end

    // ring reset alone keeps the configuration
    write_register(8'h01, 1'b0, 16'h0001);
    write_register(8'h00, 1'b0, 16'h0000);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_rst = 1'b0;
    check_outputs(1'b0, 1'b0, 1'b1);
    read_register(8'h01, 1'b0, 16'h0001);
    read_register(8'h00, 1'b0, 16'h0000);

    // ring reset in the middle of a request leaves the node ready for the next
    send_packet({3'b000, 5'd0, 8'h01}, 16'h0000);
    ring_rst = 1'b1;
    @(negedge ring_clk);
    ring_rst = 1'b0;
    repeat (20) @(negedge ring_clk);
    beat_count = 0;
    read_register(8'h01, 1'b0, 16'h0001);

    $display("accesses failed by a core reset during the handshake: %0d of 12", failed_accesses);
    if (failed_accesses == 0 || failed_accesses == 12)
      errors = errors + 1;
    if (errors == 0)
      $display("BENCH PASS nma_ring");
    else
      $display("BENCH FAIL nma_ring: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL nma_ring: watchdog");
    $finish;
  end

endmodule
