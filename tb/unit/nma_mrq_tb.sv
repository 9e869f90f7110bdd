`timescale 1ns/1ps
module nma_mrq_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg fetch_valid = 1'b0;
  reg [29:0] fetch_addr = 30'd0;
  reg [5:0] fetch_id = 6'd0;
  reg mrq_credit = 1'b0;
  wire fetch_ready;
  wire mrq_valid;
  wire [29:0] mrq_addr;
  wire [5:0] mrq_id;
  wire mrq_up;

  nma_mrq dut (
    .clk(clk),
    .rst(rst),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_id(fetch_id),
    .fetch_ready(fetch_ready),
    .mrq_valid(mrq_valid),
    .mrq_addr(mrq_addr),
    .mrq_id(mrq_id),
    .mrq_up(mrq_up),
    .mrq_credit(mrq_credit)
  );

  always #5 clk = ~clk;

  // reference: queue of four, output register, credit counter
  reg [35:0] model_queue [0:3];
  integer model_count = 0;
  integer model_head = 0;
  integer model_credits = 0;
  reg model_returned = 1'b0;
  reg model_valid = 1'b0;
  reg model_ready = 1'b0;
  reg model_up = 1'b0;
  reg [35:0] model_out;
  reg model_pop;
  integer errors = 0;
  integer fetches_in = 0;
  integer fetches_out = 0;
  integer credits_given = 0;

  always @(posedge clk) begin
    if (rst) begin
      model_count = 0;
      model_head = 0;
      model_credits = 0;
      model_returned = 1'b0;
      model_valid = 1'b0;
      model_ready = 1'b0;
      model_up = 1'b0;
    end else begin
      model_up = 1'b1;
      model_pop = model_count != 0 && model_credits != 0;
      model_valid = model_pop;
      if (model_pop) begin
        model_out = model_queue[model_head % 4];
        model_head = model_head + 1;
        model_count = model_count - 1;
        model_credits = model_credits - 1;
      end
      if (fetch_valid && model_ready) begin
        model_queue[(model_head + model_count) % 4] = {fetch_addr, fetch_id};
        model_count = model_count + 1;
        fetches_in = fetches_in + 1;
      end
      model_credits = model_credits + model_returned;
      model_returned = mrq_credit;
      model_ready = model_count != 4;
    end
  end

  always @(negedge clk) begin
    if (mrq_valid !== model_valid || fetch_ready !== model_ready || mrq_up !== model_up) begin
      errors = errors + 1;
      if (errors < 10)
        $display("mismatch at %0t: valid %b ready %b up %b expected %b %b %b",
          $time, mrq_valid, fetch_ready, mrq_up, model_valid, model_ready, model_up);
    end
    if (model_valid && {mrq_addr, mrq_id} !== model_out) begin
      errors = errors + 1;
      if (errors < 10)
        $display("fetch mismatch at %0t: %h %h expected %h", $time, mrq_addr, mrq_id, model_out);
    end
    if (mrq_valid === 1'b1)
      fetches_out = fetches_out + 1;
  end

  integer cycle;
  integer ready_seen;

  // traffic with random fetches and credits; fetches only while ready
  task traffic;
    input integer cycles;
    input integer fetch_odds;
    input integer credit_odds;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        fetch_valid = fetch_ready && ({$random} % 100 < fetch_odds);
        fetch_addr = $random;
        fetch_id = $random;
        // the scheduler holds sixteen credits
        mrq_credit = ({$random} % 100 < credit_odds) && (model_credits + model_returned < 16);
        if (mrq_credit && !rst)
          credits_given = credits_given + 1;
        @(negedge clk);
      end
      fetch_valid = 1'b0;
      mrq_credit = 1'b0;
    end
  endtask

  initial begin
    // credits returned in reset are ignored
    @(negedge clk);
    mrq_credit = 1'b1;
    repeat (3) @(negedge clk);
    mrq_credit = 1'b0;
    rst = 1'b0;

    // a fetch in the first cycle that allows one
    ready_seen = 0;
    while (!fetch_ready && ready_seen < 4) begin
      ready_seen = ready_seen + 1;
      @(negedge clk);
    end
    fetch_valid = 1'b1;
    fetch_addr = 30'h2aaa_5555;
    fetch_id = 6'd17;
    @(negedge clk);
    fetch_valid = 1'b0;

    // queue fills without credits, then drains
    traffic(20, 100, 0);
    traffic(40, 0, 50);

    // credit and fetch rates around one a cycle
    traffic(2000, 60, 40);
    traffic(2000, 30, 70);
    traffic(200, 0, 100);

    // reset in mid traffic flushes the queue and the credits
    traffic(30, 90, 20);
    rst = 1'b1;
    traffic(3, 0, 100);
    rst = 1'b0;
    traffic(500, 50, 50);
    traffic(100, 0, 100);

    $display("fetches %0d in, %0d out, credits %0d", fetches_in, fetches_out, credits_given);
    if (fetches_out < 500)
      errors = errors + 1;
    if (errors == 0)
      $display("BENCH PASS nma_mrq");
    else
      $display("BENCH FAIL nma_mrq: %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL nma_mrq: watchdog");
    $finish;
  end

endmodule
