module nma_rsp (
  input clk,
  input rst,
  input scan_en,
  input slot_take,
  output slot_available,
  input push,
  input [11:0] push_tag,
  input [1:0] push_status,
  input [255:0] push_data,
  output reg rsp_valid,
  input rsp_ready,
  output reg [11:0] rsp_tag,
  output reg [1:0] rsp_status,
  output reg [255:0] rsp_data
);

  // the output register is the eighth slot, so the queue needs seven entries
  localparam DEPTH = 7;
  localparam WIDTH = 270;

  // response slots
  reg [3:0] slots_used;

  wire transfer = rsp_valid & rsp_ready;

  assign slot_available = (slots_used != 4'd8);

  always @(posedge clk) begin
    if (rst)
      slots_used <= 4'd0;
    else
      slots_used <= slots_used + {3'b000, slot_take} - {3'b000, transfer};
  end

  // queue entries
  reg [2:0] queue_read;
  reg [2:0] queue_write;
  reg [2:0] queue_count;

  // the pointers never reach the eighth index, which reads as zero
  wire [WIDTH*8-1:0] queue_entries;

  assign queue_entries[WIDTH*DEPTH +: WIDTH] = {WIDTH{1'b0}};

  wire queue_empty = (queue_count == 3'd0);
  wire [WIDTH-1:0] push_response = {push_tag, push_status, push_data};

  // the tail entry is loaded on every push and kept only when the push does not go straight to
  // the output register, which keeps rsp_ready out of the gate enables
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : slot
      wire entry_clk;
      reg [WIDTH-1:0] response;

      nma_icg u_icg (
        .clk(clk),
        .enable(push & (queue_write == i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        response <= push_response;
      end

      assign queue_entries[WIDTH*i +: WIDTH] = response;
    end
  endgenerate

  // output register
  wire output_load = ~rsp_valid | rsp_ready;
  wire queue_pop = output_load & ~queue_empty;
  wire queue_push = push & ~(output_load & queue_empty);
  wire [WIDTH-1:0] queue_head = queue_entries[WIDTH*queue_read +: WIDTH];
  wire [WIDTH-1:0] next_response = queue_empty ? push_response : queue_head;

  always @(posedge clk) begin
    if (rst)
      rsp_valid <= 1'b0;
    else if (output_load)
      rsp_valid <= push | ~queue_empty;
  end

  wire output_data_load = output_load & (push | ~queue_empty);

  always @(posedge clk) begin
    if (output_data_load) begin
      rsp_tag <= next_response[269:258];
      rsp_status <= next_response[257:256];
      rsp_data <= next_response[255:0];
    end
  end

  // queue pointers
  always @(posedge clk) begin
    if (rst) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_pop)
        queue_read <= (queue_read == DEPTH - 1) ? 3'd0 : queue_read + 3'd1;
      if (queue_push)
        queue_write <= (queue_write == DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

endmodule
