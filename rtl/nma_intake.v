module nma_intake (
  input clk,
  input rst,
  input scan_en,
  input req_valid,
  output reg req_ready,
  input [29:0] req_addr,
  input req_sector,
  input req_window,
  input [4:0] req_opcode,
  input [11:0] req_tag,
  input [255:0] req_data,
  input [31:0] req_be,
  output head_valid,
  output [29:0] head_addr,
  output head_sector,
  output head_window,
  output [4:0] head_opcode,
  output [11:0] head_tag,
  output [255:0] head_data,
  output [31:0] head_be,
  input head_take
);

  localparam WIDTH = 337;

  wire transfer = req_valid & req_ready;

  // west edge register
  wire edge_clk;
  reg edge_valid;
  reg [WIDTH-1:0] edge_request;

  nma_icg u_edge_icg (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(edge_clk)
  );

  always @(posedge edge_clk) begin
    edge_request <= {req_addr, req_sector, req_window, req_opcode, req_tag, req_data, req_be};
  end

  // skid buffer
  reg [1:0] skid_count;
  reg skid_read;
  reg skid_write;
  reg [WIDTH-1:0] skid_request0;
  reg [WIDTH-1:0] skid_request1;

  // copies of the skid state that steer only the address, which feeds the tag compare of every entry
  reg address_from_edge;
  reg address_read;

  wire skid_empty = (skid_count == 2'd0);
  wire skid_pop = head_take & ~skid_empty;
  wire edge_take = head_take & skid_empty;
  wire skid_push = edge_valid & ~edge_take & transfer;

  // a write into the tail entry is harmless when the edge request leaves this cycle, so the
  // gate enables do not wait for the take decision
  wire skid_load0 = edge_valid & transfer & ~skid_write;
  wire skid_load1 = edge_valid & transfer & skid_write;
  wire skid_clk0;
  wire skid_clk1;

  nma_icg u_skid_icg0 (
    .clk(clk),
    .enable(skid_load0),
    .test_enable(scan_en),
    .gated_clk(skid_clk0)
  );

  nma_icg u_skid_icg1 (
    .clk(clk),
    .enable(skid_load1),
    .test_enable(scan_en),
    .gated_clk(skid_clk1)
  );

  always @(posedge skid_clk0) begin
    skid_request0 <= edge_request;
  end

  always @(posedge skid_clk1) begin
    skid_request1 <= edge_request;
  end

  // oldest request first
  wire [306:0] skid_head = skid_read ? skid_request1[306:0] : skid_request0[306:0];
  wire [306:0] head_request = skid_empty ? edge_request[306:0] : skid_head;

  assign head_valid = edge_valid | ~skid_empty;
  assign head_addr = address_from_edge ? edge_request[336:307] : (address_read ? skid_request1[336:307] : skid_request0[336:307]);
  assign head_sector = head_request[306];
  assign head_window = head_request[305];
  assign head_opcode = head_request[304:300];
  assign head_tag = head_request[299:288];
  assign head_data = head_request[287:32];
  assign head_be = head_request[31:0];

  // occupancy
  wire edge_valid_next = transfer | (edge_valid & ~edge_take);
  wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  wire [2:0] waiting_next = {1'b0, skid_count_next} + {2'b00, edge_valid_next};

  always @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      address_from_edge <= 1'b1;
      address_read <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      edge_valid <= edge_valid_next;
      skid_count <= skid_count_next;
      if (skid_pop)
        skid_read <= ~skid_read;
      if (skid_pop)
        address_read <= ~address_read;
      address_from_edge <= (skid_count_next == 2'd0);
      if (skid_push)
        skid_write <= ~skid_write;
      req_ready <= (waiting_next <= 3'd2);
    end
  end

endmodule
