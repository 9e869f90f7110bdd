module nma_ring (
  input ring_clk,
  input ring_rst,
  input clk,
  input rst,
  input ring_in_valid,
  input [15:0] ring_in_data,
  output reg ring_out_valid,
  output reg [15:0] ring_out_data,
  output reg atomic_enable,
  output reg correct_enable,
  output reg poison_data,
  input corrected_event,
  input uncorrectable_event
);

  localparam IDLE = 3'd0;
  localparam TAKE_DATA = 3'd1;
  localparam START = 3'd2;
  localparam WAIT_ACK = 3'd3;
  localparam SEND_HEADER = 3'd4;
  localparam SEND_DATA = 3'd5;

  // crossings
  reg request;
  reg acknowledge;
  reg acknowledge_error;
  reg [15:0] acknowledge_data;
  wire request_sync;
  wire acknowledge_sync;
  wire core_reset_sync;

  nma_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  nma_sync #(.WIDTH(2)) u_ring_sync (
    .clk(ring_clk),
    .d({acknowledge, rst}),
    .q({acknowledge_sync, core_reset_sync})
  );

  // south edge register
  reg in_valid;
  reg [15:0] in_data;
  reg expect_data;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      expect_data <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      expect_data <= in_valid && !expect_data;
    end
  end

  always @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // packet decode
  wire header = in_valid && !expect_data;
  wire request_header = header && !in_data[15];
  wire [4:0] hops = in_data[12:8];
  wire for_node = request_header && hops == 5'd0;

  // ring node control
  reg [2:0] state;
  reg write;
  reg [7:0] address;
  reg [15:0] write_data;
  reg [15:0] read_data;
  reg error;

  wire valid_address = address[7:2] == 6'd0;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (for_node)
            state <= TAKE_DATA;
        end
        TAKE_DATA: begin
          if (in_valid)
            state <= START;
          else
            state <= IDLE;
        end
        START: begin
          if (core_reset_sync || !valid_address)
            state <= SEND_HEADER;
          else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          state <= SEND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge ring_clk) begin
    if (state == IDLE && for_node) begin
      write <= in_data[13];
      address <= in_data[7:0];
    end
    if (state == TAKE_DATA)
      write_data <= in_data;
  end

  // an access while the core is in reset completes at once with an error
  always @(posedge ring_clk) begin
    if (state == START && (core_reset_sync || !valid_address)) begin
      error <= 1'b1;
      read_data <= 16'd0;
    end else if (state == WAIT_ACK && acknowledge_sync) begin
      error <= acknowledge_error;
      read_data <= acknowledge_data;
    end
  end

  // south edge output
  always @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else if (state == SEND_HEADER || state == SEND_DATA)
      ring_out_valid <= 1'b1;
    else
      ring_out_valid <= in_valid && !(state == IDLE && for_node) && state != TAKE_DATA;
  end

  always @(posedge ring_clk) begin
    if (state == SEND_HEADER)
      ring_out_data <= {1'b1, error, write, 5'd0, address};
    else if (state == SEND_DATA)
      ring_out_data <= write ? write_data : read_data;
    else if (request_header && hops != 5'd0)
      ring_out_data <= {in_data[15:13], hops - 5'd1, in_data[7:0]};
    else
      ring_out_data <= in_data;
  end

  // register access on clk
  reg busy;
  reg held_write;
  reg [1:0] held_address;
  reg [15:0] held_data;
  reg [15:0] corrected_count;
  reg [15:0] uncorrectable_count;
  reg [15:0] register_value;

  wire take = request_sync && !acknowledge && !busy && !rst;
  wire write_strobe = busy && held_write && !rst;

  always @(posedge clk) begin
    if (take) begin
      held_write <= write;
      held_address <= address[1:0];
      held_data <= write_data;
    end
  end

  always @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= take;
  end

  always @(*) begin
    case (held_address)
      2'd0: register_value = {14'd0, correct_enable, atomic_enable};
      2'd1: register_value = {15'd0, poison_data};
      2'd2: register_value = corrected_count;
      default: register_value = uncorrectable_count;
    endcase
  end

  // the acknowledge follows the handshake in reset too, so that a ring access never hangs
  always @(posedge clk) begin
    if (!request_sync)
      acknowledge <= 1'b0;
    else if (!acknowledge && rst) begin
      acknowledge <= 1'b1;
      acknowledge_error <= 1'b1;
      acknowledge_data <= 16'd0;
    end else if (!acknowledge && busy) begin
      acknowledge <= 1'b1;
      acknowledge_error <= 1'b0;
      acknowledge_data <= register_value;
    end
  end

  // configuration
  always @(posedge clk) begin
    if (rst) begin
      atomic_enable <= 1'b1;
      correct_enable <= 1'b1;
      poison_data <= 1'b0;
    end else if (write_strobe && held_address == 2'd0) begin
      atomic_enable <= held_data[0];
      correct_enable <= held_data[1];
    end else if (write_strobe && held_address == 2'd1) begin
      poison_data <= held_data[0];
    end
  end

  // error counters, a write wins over an event
  always @(posedge clk) begin
    if (rst)
      corrected_count <= 16'd0;
    else if (write_strobe && held_address == 2'd2)
      corrected_count <= held_data;
    else if (corrected_event && corrected_count != 16'hffff)
      corrected_count <= corrected_count + 16'd1;
  end

  always @(posedge clk) begin
    if (rst)
      uncorrectable_count <= 16'd0;
    else if (write_strobe && held_address == 2'd3)
      uncorrectable_count <= held_data;
    else if (uncorrectable_event && uncorrectable_count != 16'hffff)
      uncorrectable_count <= uncorrectable_count + 16'd1;
  end

endmodule
