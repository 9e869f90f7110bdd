module nma_mrq (
  input clk,
  input rst,
  input fetch_valid,
  input [29:0] fetch_addr,
  input [5:0] fetch_id,
  output reg fetch_ready,
  output reg mrq_valid,
  output reg [29:0] mrq_addr,
  output reg [5:0] mrq_id,
  output reg mrq_up,
  input mrq_credit
);

  // fetch queue
  reg [29:0] queue_addr [0:3];
  reg [5:0] queue_id [0:3];
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] queue_count;

  // fetch credits
  reg credit_returned;
  reg [4:0] credit_count;

  wire push = fetch_valid && fetch_ready;
  wire pop = (queue_count != 3'd0) && (credit_count != 5'd0);
  wire [2:0] queue_next = queue_count + {2'd0, push} - {2'd0, pop};

  always @(posedge clk) begin
    if (push) begin
      queue_addr[write_pointer] <= fetch_addr;
      queue_id[write_pointer] <= fetch_id;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      fetch_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      queue_count <= queue_next;
      fetch_ready <= queue_next != 3'd4;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      credit_count <= 5'd0;
    end else begin
      credit_returned <= mrq_credit;
      credit_count <= credit_count + {4'd0, credit_returned} - {4'd0, pop};
    end
  end

  // east edge register
  always @(posedge clk) begin
    if (rst) begin
      mrq_valid <= 1'b0;
      mrq_up <= 1'b0;
    end else begin
      mrq_valid <= pop;
      mrq_up <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      mrq_addr <= queue_addr[read_pointer];
      mrq_id <= queue_id[read_pointer];
    end
  end

endmodule
