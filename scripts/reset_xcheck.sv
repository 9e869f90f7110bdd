`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real RING_PERIOD = 5.0;
  localparam integer OUTPUTS = 6;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  wire req_ready;
  wire rsp_valid;
  wire [11:0] rsp_tag;
  wire [1:0] rsp_status;
  wire [255:0] rsp_data;
  wire mrq_valid;
  wire [29:0] mrq_addr;
  wire [5:0] mrq_id;
  wire mrq_up;
  wire wrd_valid;
  wire [29:0] wrd_addr;
  wire wrd_sector;
  wire [287:0] wrd_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [15:0] scan_out;

  // valids, credits and rsp_ready stay low, so no transfer flushes a flop that reset missed, and every data
  // input is unknown
  nma dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_addr({30{1'bx}}),
    .req_sector(1'bx),
    .req_window(1'bx),
    .req_opcode({5{1'bx}}),
    .req_tag({12{1'bx}}),
    .req_data({256{1'bx}}),
    .req_be({32{1'bx}}),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b0),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .mrq_valid(mrq_valid),
    .mrq_addr(mrq_addr),
    .mrq_id(mrq_id),
    .mrq_up(mrq_up),
    .mrq_credit(1'b0),
    .rdd_valid(1'b0),
    .rdd_id({6{1'bx}}),
    .rdd_sector(1'bx),
    .rdd_data({288{1'bx}}),
    .wrd_valid(wrd_valid),
    .wrd_addr(wrd_addr),
    .wrd_sector(wrd_sector),
    .wrd_data(wrd_data),
    .wrd_credit(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data({16{1'bx}}),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  // the ring clock starts 1.3 ns late, so that its edges fall between those of the asynchronous core clock
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // control outputs
  wire [OUTPUTS-1:0] control = {ring_out_valid, wrd_valid, mrq_up, mrq_valid, rsp_valid, req_ready};
  string names [0:OUTPUTS-1] = '{"req_ready", "rsp_valid", "mrq_valid", "mrq_up", "wrd_valid", "ring_out_valid"};

  reg checking = 1'b0;
  integer samples [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  string phase = "both resets low";
  string first_phase [0:OUTPUTS-1];
  integer output_index;

  initial begin
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
      samples[output_index] = 0;
      unknown[output_index] = 0;
      first_unknown[output_index] = 0.0;
      first_phase[output_index] = "";
    end
  end

  // sampled midway between the edges of each clock
  task automatic sample;
    integer index;
    begin
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        samples[index] = samples[index] + 1;
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            first_phase[index] = phase;
          end
          unknown[index] = unknown[index] + 1;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking)
      sample;
  end

  always @(negedge ring_clk) begin
    if (checking)
      sample;
  end

  // reset sequence
  // each reset is synchronized by two flops, so it has acted on every flop of its domain three edges after it
  // is seen, and eight ring periods leave room for both
  task automatic hold(input string name, input integer ring_cycles);
    begin
      phase = name;
      repeat (ring_cycles) @(posedge ring_clk);
    end
  endtask

  integer passed;
  real start;

  initial begin
    hold("both resets low", 8);
    checking = 1'b1;
    start = $realtime;
    hold("both resets low", 4);

    @(negedge clk);
    rst_n = 1'b1;
    hold("core running, ring in reset", 10);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    hold("both running", 40);

    @(negedge clk);
    rst_n = 1'b0;
    hold("core reset alone", 10);
    @(negedge clk);
    rst_n = 1'b1;
    hold("both running after the core reset", 40);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    hold("ring reset alone", 10);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    hold("both running after the ring reset", 40);

    passed = 1;
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
      if (samples[output_index] == 0 || unknown[output_index] != 0)
        passed = 0;
      if (unknown[output_index] == 0)
        $display("%s: known in all %0d samples, %b at the end", names[output_index], samples[output_index],
                 control[output_index]);
      else
        $display("%s: unknown in %0d of %0d samples, first at %0.3f ns (%s)", names[output_index],
                 unknown[output_index], samples[output_index], first_unknown[output_index],
                 first_phase[output_index]);
    end
    $display("reset xcheck: %s, %0d control outputs, checked from %0.0f ns to %0.0f ns", passed ? "pass" : "fail",
             OUTPUTS, start, $realtime);
    if (!passed)
      $fatal(1);
    $finish;
  end

endmodule
