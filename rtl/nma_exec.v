module nma_exec #(parameter LANES = 4) (
  input clk,
  input rst,
  input rst_late1,
  input scan_en,
  input p2_valid,
  output p3_ready,
  input [5:0] p2_entry,
  input p2_sector,
  input p2_window,
  input [4:0] p2_opcode,
  input [11:0] p2_tag,
  input [29:0] p2_addr,
  input [31:0] p2_be,
  input [255:0] p2_data,
  input p2_poison,
  input [255:0] sram_read_data,
  input atomic_enable,
  input poison_data,
  output rsp_push,
  output [11:0] rsp_push_tag,
  output [1:0] rsp_push_status,
  output [255:0] rsp_push_data,
  output poison_clear,
  output [5:0] poison_clear_entry,
  output poison_clear_sector,
  output [63:0] busy_entries,
  input credit_available,
  output credit_take,
  output p7_valid,
  output [29:0] p7_addr,
  output p7_sector,
  output [255:0] p7_data,
  input fill_valid,
  input [5:0] fill_entry,
  input fill_sector,
  input [255:0] fill_data,
  input fill_poison,
  output [3:0] sram_write_enable,
  output [6:0] sram_write_address,
  output [255:0] sram_write_data
);

  localparam WIDTH = 32 * LANES;

  // the window datapath is built for four lanes only
  initial assert (LANES == 4);

  genvar w;
  genvar n;
  integer e;

  // p2 predecode of what p3 waits on
  wire [3:0] p2_code = p2_opcode[3:0];
  wire p2_integer = (p2_code >= 4'h2) & (p2_code <= 4'ha);
  wire p2_float = ~p2_opcode[4] & (p2_code >= 4'hc) & (p2_code <= 4'he);
  wire p2_write = p2_opcode == 5'h01;
  wire p2_atomic = (~p2_opcode[4] & (p2_integer | p2_float)) | (p2_opcode[4] & (p2_integer | (p2_code == 4'hb)));
  wire [15:0] p2_own_enable = p2_window ? p2_be[31:16] : p2_be[15:0];
  wire [15:0] p2_other_enable = p2_window ? p2_be[15:0] : p2_be[31:16];
  wire p2_own_changed = p2_write ? (p2_own_enable != 16'd0) : 1'b1;
  wire p2_other_changed = p2_write & (p2_other_enable != 16'd0);
  wire p2_changes = p2_write | (p2_atomic & atomic_enable);
  wire [1:0] p2_need = p2_changes ? ({1'b0, p2_own_changed} + {1'b0, p2_other_changed}) : 2'd0;

  // p3 registers, with the data turned to the request's window
  reg p3_valid;
  reg p3_poison;
  reg [5:0] p3_entry;
  reg p3_sector;
  reg p3_window;
  reg [4:0] p3_opcode;
  reg [11:0] p3_tag;
  reg [29:0] p3_addr;
  reg [15:0] own_enable;
  reg [15:0] other_enable;
  reg [127:0] own_data;
  reg [127:0] other_data;
  reg p3_atomic_enable;
  reg p3_changes;
  reg [1:0] p3_need;

  wire accept;
  wire leave;
  wire p3_clk;

  nma_icg u_p3_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  always @(posedge p3_clk) begin
    p3_entry <= p2_entry;
    p3_sector <= p2_sector;
    p3_window <= p2_window;
    p3_opcode <= p2_opcode;
    p3_tag <= p2_tag;
    p3_addr <= p2_addr;
    p3_atomic_enable <= atomic_enable;
    p3_changes <= p2_changes;
    p3_need <= p2_need;
    own_enable <= p2_window ? p2_be[31:16] : p2_be[15:0];
    other_enable <= p2_window ? p2_be[15:0] : p2_be[31:16];
    own_data <= p2_window ? p2_data[255:128] : p2_data[127:0];
    other_data <= p2_window ? p2_data[127:0] : p2_data[255:128];
  end

  // p3 decode
  wire [3:0] code = p3_opcode[3:0];
  wire wide = p3_opcode[4];
  wire is_read = p3_opcode == 5'h00;
  wire is_write = p3_opcode == 5'h01;
  wire integer_code = (code >= 4'h2) & (code <= 4'ha);
  wire float_code = (code >= 4'hc) & (code <= 4'he);
  wire narrow_atomic = ~wide & (integer_code | float_code);
  wire wide_atomic = wide & (integer_code | (code == 4'hb));
  wire atomic = narrow_atomic | wide_atomic;
  wire unsupported = (~is_read & ~is_write & ~atomic) | (atomic & ~p3_atomic_enable);
  wire full_write = is_write & (own_enable == 16'hffff) & (other_enable == 16'hffff);

  wire [3:0] word_full;
  wire [3:0] lane_enable;

  // p3 sources, from the operand select and the register file
  wire p4_same;
  wire p5_same;
  wire p6_same;
  wire rf_operand_hit;
  wire rf_sibling_hit;
  wire fill_same;
  wire fill_same_poison;

  // a source that a request wrote is clean, and a fill source brings its own poison bit
  wire written = p4_same | p5_same | p6_same | rf_operand_hit | rf_sibling_hit;
  wire poisoned = ~written & (fill_same ? fill_same_poison : p3_poison);
  wire modify = ~unsupported & ((is_write & (~poisoned | full_write)) | (atomic & ~poisoned));

  wire [1:0] status;

  assign status = unsupported ? 2'd2 : ((poisoned & ~full_write) ? 2'd1 : 2'd0);

  generate
    for (w = 0; w < 4; w = w + 1) begin : word
      assign word_full[w] = own_enable[4*w+3:4*w] == 4'hf;
      assign lane_enable[w] = modify & (is_write | (narrow_atomic & word_full[w]) | (wide_atomic & word_full[w & 2] & word_full[w | 1]));
    end
  endgenerate

  wire operand_changed = is_write ? (own_enable != 16'd0) : 1'b1;
  wire sibling_changed = is_write & (other_enable != 16'd0);
  wire [1:0] need = modify ? p3_need : 2'd0;

  // p3 hold conditions
  reg p4_valid;
  reg p4_modify;
  reg p4_float;
  reg p5_valid;
  reg p5_float;
  reg p6_valid;
  reg p6_float;
  reg [3:0] reserved;

  wire [1:0] granted_now;
  // a request that may change its sector waits for a credit and entries even when poison will stop it, to keep the poison check off p3_ready
  wire float_wait = (p4_same & p4_float) | (p5_same & p5_float) | (p6_same & p6_float);
  wire [1:0] p4_held;
  wire room = ({1'b0, reserved} + {3'd0, p4_held} + {3'd0, p3_need}) <= (5'd8 + {3'd0, granted_now});
  wire hold = float_wait | (p3_changes & ~credit_available) | (p3_changes & ~room);

  assign leave = p3_valid & ~hold;
  assign p3_ready = ~p3_valid | leave;
  assign accept = p2_valid & p3_ready;
  assign credit_take = leave & modify;
  assign poison_clear = leave & full_write;
  assign poison_clear_entry = p3_entry;
  assign poison_clear_sector = p3_sector;

  always @(posedge clk) begin
    if (rst)
      p3_valid <= 1'b0;
    else if (p3_ready)
      p3_valid <= p2_valid;
  end

  always @(posedge clk) begin
    if (accept)
      p3_poison <= p2_poison;
    else
      p3_poison <= poisoned;
  end

  // p4 registers
  reg [5:0] p4_entry;
  reg p4_sector;
  reg p4_window;
  reg [11:0] p4_tag;
  reg [29:0] p4_addr;
  reg [1:0] p4_status;
  reg [3:0] p4_enable;
  reg [127:0] p4_argument;
  reg [127:0] p4_other;
  reg [15:0] p4_own_write;
  reg [15:0] p4_other_write;
  reg [1:0] p4_changed;
  reg [1:0] p4_need;
  reg p4_add;
  reg p4_min;
  reg p4_max;
  reg p4_signed;
  reg p4_and;
  reg p4_or;
  reg p4_xor;
  reg p4_swap;
  reg p4_cas;
  reg p4_write;
  reg p4_fadd;
  reg p4_fmin;
  reg p4_pair;

  wire p4_clk;

  nma_icg u_p4_gate (
    .clk(clk),
    .enable(p3_valid),
    .test_enable(scan_en),
    .gated_clk(p4_clk)
  );

  always @(posedge clk) begin
    if (rst)
      p4_valid <= 1'b0;
    else
      p4_valid <= leave;
  end

  always @(posedge p4_clk) begin
    p4_modify <= modify;
    p4_float <= modify & ~wide & float_code;
    p4_entry <= p3_entry;
    p4_sector <= p3_sector;
    p4_window <= p3_window;
    p4_tag <= p3_tag;
    p4_addr <= p3_addr;
    p4_status <= status;
    p4_enable <= lane_enable;
    p4_argument <= own_data;
    p4_other <= other_data;
    p4_own_write <= is_write ? own_enable : 16'd0;
    p4_other_write <= is_write ? other_enable : 16'd0;
    p4_changed <= {sibling_changed, operand_changed};
    p4_need <= need;
    p4_add <= code == 4'h2;
    p4_min <= (code == 4'h3) | (code == 4'h5);
    p4_max <= (code == 4'h4) | (code == 4'h6);
    p4_signed <= (code == 4'h3) | (code == 4'h4);
    p4_and <= code == 4'h7;
    p4_or <= code == 4'h8;
    p4_xor <= code == 4'h9;
    p4_swap <= code == 4'ha;
    p4_cas <= wide & (code == 4'hb);
    p4_write <= is_write;
    p4_fadd <= ~wide & (code == 4'hc);
    p4_fmin <= ~wide & (code == 4'hd);
    p4_pair <= wide;
  end

  // operand select
  wire [127:0] operand;
  wire [127:0] sibling;
  wire [127:0] lane_result;
  wire [127:0] operand_merged;
  wire [127:0] sibling_merged;
  wire [127:0] rf_operand;
  wire [127:0] rf_sibling;
  wire [127:0] float_result;

  reg [5:0] p5_entry;
  reg p5_sector;
  reg p5_window;
  reg [127:0] p5_operand;
  reg [127:0] p5_sibling;
  reg [5:0] p6_entry;
  reg p6_sector;
  reg p6_window;
  reg [127:0] p6_operand;
  reg [127:0] p6_sibling;

  nma_opsel u_opsel (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .accept(accept),
    .p2_window(p2_window),
    .sram_read_data(sram_read_data),
    .p3_valid(p3_valid),
    .p3_entry(p3_entry),
    .p3_sector(p3_sector),
    .p3_window(p3_window),
    .p4_source(p4_valid & p4_modify),
    .p4_entry(p4_entry),
    .p4_sector(p4_sector),
    .p4_window(p4_window),
    .p4_operand(lane_result),
    .p4_sibling(sibling_merged),
    .p5_source(p5_valid),
    .p5_entry(p5_entry),
    .p5_sector(p5_sector),
    .p5_window(p5_window),
    .p5_operand(p5_operand),
    .p5_sibling(p5_sibling),
    .p6_source(p6_valid),
    .p6_entry(p6_entry),
    .p6_sector(p6_sector),
    .p6_window(p6_window),
    .p6_operand(p6_operand),
    .p6_sibling(p6_sibling),
    .rf_operand_hit(rf_operand_hit),
    .rf_operand(rf_operand),
    .rf_sibling_hit(rf_sibling_hit),
    .rf_sibling(rf_sibling),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_poison(fill_poison),
    .fill_same(fill_same),
    .fill_same_poison(fill_same_poison),
    .p4_same(p4_same),
    .p5_same(p5_same),
    .p6_same(p6_same),
    .operand(operand),
    .sibling(sibling)
  );

  // p4 execute
  nma_merge u_merge (
    .operand_old(operand),
    .sibling_old(sibling),
    .operand_data(p4_argument),
    .sibling_data(p4_other),
    .operand_enable(p4_own_write),
    .sibling_enable(p4_other_write),
    .operand_merged(operand_merged),
    .sibling_merged(sibling_merged)
  );

  reg [3:0] p5_enable;

  wire [LANES-1:0] carry;
  wire [LANES-1:0] less;
  wire [LANES-1:0] equal;
  wire [LANES-1:0] match;

  generate
    for (n = 0; n < LANES; n = n + 1) begin : lane
      nma_lane #(.HIGH(n % 2)) u_lane (
        .clk(clk),
        .scan_en(scan_en),
        .old_value(operand[32*n+31:32*n]),
        .argument(p4_argument[32*n+31:32*n]),
        .compare(p4_other[32*n+31:32*n]),
        .merged(operand_merged[32*n+31:32*n]),
        .enable(p4_enable[n]),
        .op_add(p4_add),
        .op_min(p4_min),
        .op_max(p4_max),
        .op_signed(p4_signed),
        .op_and(p4_and),
        .op_or(p4_or),
        .op_xor(p4_xor),
        .op_swap(p4_swap),
        .op_cas(p4_cas),
        .op_write(p4_write),
        .op_fadd(p4_fadd),
        .op_fmin(p4_fmin),
        .pair(p4_pair),
        .carry_in(carry[n ^ 1]),
        .partner_less(less[n ^ 1]),
        .partner_equal(equal[n ^ 1]),
        .partner_match(match[n ^ 1]),
        .carry_out(carry[n]),
        .less(less[n]),
        .equal(equal[n]),
        .match(match[n]),
        .result(lane_result[32*n+31:32*n]),
        .float_load(p4_valid & p4_float & p4_enable[n]),
        .float_shift(p5_valid & p5_float & p5_enable[n]),
        .float_result(float_result[32*n+31:32*n])
      );
    end
  endgenerate

  // response push
  reg rsp_valid_q;
  reg [11:0] rsp_tag_q;
  reg [1:0] rsp_status_q;
  reg [255:0] rsp_data_q;

  wire [255:0] old_sector = p4_window ? {operand, sibling} : {sibling, operand};
  wire show_data = (p4_status == 2'd0) | ((p4_status == 2'd1) & poison_data);
  wire rsp_clk;

  nma_icg u_rsp_gate (
    .clk(clk),
    .enable(p4_valid),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always @(posedge clk) begin
    if (rst)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= p4_valid;
  end

  always @(posedge rsp_clk) begin
    rsp_tag_q <= p4_tag;
    rsp_status_q <= p4_status;
    rsp_data_q <= show_data ? old_sector : 256'd0;
  end

  assign rsp_push = rsp_valid_q;
  assign rsp_push_tag = rsp_tag_q;
  assign rsp_push_status = rsp_status_q;
  assign rsp_push_data = rsp_data_q;

  // p5 and p6 carry the new sector
  reg [29:0] p5_addr;
  reg [1:0] p5_changed;
  reg [1:0] p5_need;
  reg [29:0] p6_addr;
  reg [3:0] p6_enable;
  reg [1:0] p6_changed;
  reg [1:0] p6_need;

  wire p4_moves = p4_valid & p4_modify;
  wire p5_clk;
  wire p6_clk;

  nma_icg u_p5_gate (
    .clk(clk),
    .enable(p4_moves),
    .test_enable(scan_en),
    .gated_clk(p5_clk)
  );

  nma_icg u_p6_gate (
    .clk(clk),
    .enable(p5_valid),
    .test_enable(scan_en),
    .gated_clk(p6_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else begin
      p5_valid <= p4_moves;
      p6_valid <= p5_valid;
    end
  end

  always @(posedge p5_clk) begin
    p5_float <= p4_float;
    p5_entry <= p4_entry;
    p5_sector <= p4_sector;
    p5_window <= p4_window;
    p5_addr <= p4_addr;
    p5_enable <= p4_enable;
    p5_changed <= p4_changed;
    p5_need <= p4_need;
    p5_operand <= lane_result;
    p5_sibling <= sibling_merged;
  end

  always @(posedge p6_clk) begin
    p6_float <= p5_float;
    p6_entry <= p5_entry;
    p6_sector <= p5_sector;
    p6_window <= p5_window;
    p6_addr <= p5_addr;
    p6_enable <= p5_enable;
    p6_changed <= p5_changed;
    p6_need <= p5_need;
    p6_operand <= p5_operand;
    p6_sibling <= p5_sibling;
  end

  // p6 float results join the operand window
  wire [127:0] p6_final;

  generate
    for (w = 0; w < 4; w = w + 1) begin : final_word
      assign p6_final[32*w+31:32*w] = (p6_float & p6_enable[w]) ? float_result[32*w+31:32*w] : p6_operand[32*w+31:32*w];
    end
  endgenerate

  // register file allocation at p6
  wire [7:0] rf_valid;
  wire [7:0] rf_pending;
  wire [7:0] rf_dirty;
  wire [7:0] rf_releasing;
  wire [63:0] rf_tags;
  wire [7:0] operand_tag = {p6_entry, p6_sector, p6_window};
  wire [7:0] sibling_tag = {p6_entry, p6_sector, ~p6_window};
  wire [7:0] operand_match;
  wire [7:0] sibling_match;
  wire [7:0] free;
  wire [7:0] first_free;
  wire [7:0] last_free;

  generate
    for (n = 0; n < 8; n = n + 1) begin : allocate
      assign operand_match[n] = rf_valid[n] & (rf_tags[8*n+7:8*n] == operand_tag);
      assign sibling_match[n] = rf_valid[n] & (rf_tags[8*n+7:8*n] == sibling_tag);
      assign free[n] = (~rf_valid[n] | rf_releasing[n]) & ~operand_match[n] & ~sibling_match[n];
    end
  endgenerate

  assign first_free = free & ~(free - 8'd1);

  reg [7:0] last_free_bits;

  always @* begin
    last_free_bits = 8'd0;
    for (e = 0; e < 8; e = e + 1) begin
      if (free[e])
        last_free_bits = 8'd1 << e;
    end
  end

  assign last_free = last_free_bits;

  wire write_operand = p6_valid & p6_changed[0];
  wire write_sibling = p6_valid & p6_changed[1];
  wire [7:0] write0_select = write_operand ? ((operand_match != 8'd0) ? operand_match : first_free) : 8'd0;
  wire [7:0] write1_select = write_sibling ? ((sibling_match != 8'd0) ? sibling_match : last_free) : 8'd0;

  // p7 clears a cycle after the core reset, so that answered writes still leave
  reg p7_valid_q;
  reg [5:0] p7_entry;
  reg p7_sector_q;
  reg [29:0] p7_addr_q;
  reg [255:0] p7_data_q;
  reg [7:0] p7_select;
  reg [1:0] p7_count;

  wire p7_clk;

  nma_icg u_p7_gate (
    .clk(clk),
    .enable(p6_valid),
    .test_enable(scan_en),
    .gated_clk(p7_clk)
  );

  always @(posedge clk) begin
    if (rst_late1)
      p7_valid_q <= 1'b0;
    else
      p7_valid_q <= p6_valid;
  end

  always @(posedge p7_clk) begin
    p7_entry <= p6_entry;
    p7_sector_q <= p6_sector;
    p7_addr_q <= p6_addr;
    p7_data_q <= p6_window ? {p6_final, p6_sibling} : {p6_sibling, p6_final};
    p7_select <= write0_select | write1_select;
    p7_count <= p6_need;
  end

  assign p7_valid = p7_valid_q;
  assign p7_addr = p7_addr_q;
  assign p7_sector = p7_sector_q;
  assign p7_data = p7_data_q;

  // write port: fill first, then p7, then the drain
  wire [7:0] drain_select = rf_dirty & ~(rf_dirty - 8'd1);
  wire [7:0] drain_tag;
  wire [127:0] drain_data;
  wire p7_write = p7_valid_q & ~fill_valid;
  wire drain_write = ~fill_valid & ~p7_valid_q & (rf_dirty != 8'd0);
  wire [7:0] granted = p7_write ? p7_select : (drain_write ? drain_select : 8'd0);
  wire [7:0] lost = (p7_valid_q & fill_valid) ? p7_select : 8'd0;

  assign granted_now = p7_write ? p7_count : {1'b0, drain_write};

  assign sram_write_enable = (fill_valid | p7_valid_q) ? 4'hf : (drain_write ? (drain_tag[0] ? 4'hc : 4'h3) : 4'h0);
  assign sram_write_address = fill_valid ? {fill_entry, fill_sector} : (p7_valid_q ? {p7_entry, p7_sector_q} : drain_tag[7:1]);
  assign sram_write_data = fill_valid ? fill_data : (p7_valid_q ? p7_data_q : {drain_data, drain_data});

  nma_rf #(.WIDTH(WIDTH)) u_rf (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write0_select(write0_select),
    .write0_tag(operand_tag),
    .write0_data(p6_final),
    .write1_select(write1_select),
    .write1_tag(sibling_tag),
    .write1_data(p6_sibling),
    .granted(granted),
    .lost(lost),
    .read0_tag({p3_entry, p3_sector, p3_window}),
    .read0_hit(rf_operand_hit),
    .read0_data(rf_operand),
    .read1_tag({p3_entry, p3_sector, ~p3_window}),
    .read1_hit(rf_sibling_hit),
    .read1_data(rf_sibling),
    .read2_select(drain_select),
    .read2_tag(drain_tag),
    .read2_data(drain_data),
    .valid(rf_valid),
    .pending(rf_pending),
    .dirty(rf_dirty),
    .releasing(rf_releasing),
    .tags(rf_tags)
  );

  // entries held by the register file or reserved by p5 and p6; p4 adds its own at p3
  wire [7:0] pending_kept = rf_pending & ~granted;
  wire operand_merges = write_operand & ((operand_match & pending_kept) != 8'd0);
  wire sibling_merges = write_sibling & ((sibling_match & pending_kept) != 8'd0);
  wire [1:0] p5_held = p5_valid ? p5_need : 2'd0;
  wire [1:0] p6_held = p6_valid ? p6_need : 2'd0;
  reg [3:0] kept_count;

  assign p4_held = p4_moves ? p4_need : 2'd0;

  always @* begin
    kept_count = 4'd0;
    for (e = 0; e < 8; e = e + 1)
      kept_count = kept_count + {3'd0, pending_kept[e]};
  end

  always @(posedge clk) begin
    if (rst)
      reserved <= 4'd0;
    else
      reserved <= kept_count + {2'd0, p6_held} - {3'd0, operand_merges} - {3'd0, sibling_merges} + {2'd0, p4_held} + {2'd0, p5_held};
  end

  // busy entries
  reg p8_valid;
  reg [5:0] p8_entry;

  always @(posedge clk) begin
    if (rst)
      p8_valid <= 1'b0;
    else
      p8_valid <= p7_valid_q;
  end

  always @(posedge clk) begin
    p8_entry <= p7_entry;
  end

  generate
    for (n = 0; n < 64; n = n + 1) begin : busy
      wire in_pipeline = (p3_valid & (p3_entry == n)) | (p4_valid & (p4_entry == n)) | (p5_valid & (p5_entry == n)) | (p6_valid & (p6_entry == n)) | (p7_valid_q & (p7_entry == n)) | (p8_valid & (p8_entry == n));
      wire in_file = (rf_valid[0] & (rf_tags[7:2] == n)) | (rf_valid[1] & (rf_tags[15:10] == n)) | (rf_valid[2] & (rf_tags[23:18] == n)) | (rf_valid[3] & (rf_tags[31:26] == n)) | (rf_valid[4] & (rf_tags[39:34] == n)) | (rf_valid[5] & (rf_tags[47:42] == n)) | (rf_valid[6] & (rf_tags[55:50] == n)) | (rf_valid[7] & (rf_tags[63:58] == n));
      assign busy_entries[n] = in_pipeline | in_file;
    end
  endgenerate

endmodule
