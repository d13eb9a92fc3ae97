module xfb_cmd_decode #(
  parameter NUM_LANES = 4
) (
  input clk,
  input reset,
  input scan_en,

  input cmd_valid,
  output reg cmd_ready,
  input [63:0] cmd_data,
  input cmd_last,

  output [3:0] pend_enable,
  output [3:0] pend_rebound,
  output [159:0] pend_base,
  output [127:0] pend_size,
  output [31:0] pend_stride,
  output [31:0] pend_offset,
  output [15:0] pend_first,
  output [15:0] pend_count,
  output [1:0] pend_primitive,
  input set_loaded,

  output item_valid,
  input item_ready,
  output [1:0] item_kind,
  output [9:0] item_draw,
  output [15:0] item_chunks,
  output [7:0] item_tag,
  output item_rebind,
  output item_paced,

  output reg error_opcode,
  output reg error_length,
  output reg error_field,

  output reg [19:0] progress_limit
);

  localparam OPCODE_BIND = 4'd1;
  localparam OPCODE_LAYOUT = 4'd2;
  localparam OPCODE_DRAW = 4'd3;
  localparam OPCODE_QUERY = 4'd4;
  localparam OPCODE_FENCE = 4'd5;
  localparam OPCODE_LIMIT = 4'd6;

  localparam PARSE_FIRST = 2'd0;
  localparam PARSE_BIND = 2'd1;
  localparam PARSE_DISCARD = 2'd2;

  localparam ACTION_BIND = 3'd1;
  localparam ACTION_LAYOUT = 3'd2;
  localparam ACTION_DRAW = 3'd3;
  localparam ACTION_QUERY = 3'd4;
  localparam ACTION_FENCE = 3'd5;
  localparam ACTION_LIMIT = 3'd6;

  localparam KIND_DRAW = 2'd0;
  localparam KIND_QUERY = 2'd1;
  localparam KIND_FENCE = 2'd2;

  // input skid buffer
  reg [1:0] buffer_count;
  reg [63:0] buffer0_data;
  reg buffer0_last;
  reg [63:0] buffer1_data;
  reg buffer1_last;

  wire accept = cmd_valid && cmd_ready;
  wire head_valid = buffer_count != 2'd0;
  wire pop;

  reg [1:0] buffer_count_next;

  always @(*) begin
    buffer_count_next = buffer_count;
    if (accept && !pop)
      buffer_count_next = buffer_count + 2'd1;
    if (pop && !accept)
      buffer_count_next = buffer_count - 2'd1;
  end

  always @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      cmd_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      cmd_ready <= buffer_count_next != 2'd2;
    end
  end

  wire buffer0_from_link = accept && (buffer_count == 2'd0 || (buffer_count == 2'd1 && pop));
  wire buffer0_from_buffer1 = pop && buffer_count == 2'd2;
  wire buffer0_load = buffer0_from_link || buffer0_from_buffer1;
  wire buffer1_load = accept && buffer_count == 2'd1 && !pop;
  wire buffer0_clk;
  wire buffer1_clk;

  xfb_clock_gate buffer0_gate (
    .clk(clk),
    .enable(buffer0_load),
    .scan_en(scan_en),
    .gated_clk(buffer0_clk)
  );

  xfb_clock_gate buffer1_gate (
    .clk(clk),
    .enable(buffer1_load),
    .scan_en(scan_en),
    .gated_clk(buffer1_clk)
  );

  always @(posedge buffer0_clk) begin
    if (buffer0_from_buffer1) begin
      buffer0_data <= buffer1_data;
      buffer0_last <= buffer1_last;
    end else begin
      buffer0_data <= cmd_data;
      buffer0_last <= cmd_last;
    end
  end

  always @(posedge buffer1_clk) begin
    buffer1_data <= cmd_data;
    buffer1_last <= cmd_last;
  end

  // packet framing and checks
  reg [1:0] parse_state;
  reg action_valid;
  reg [2:0] action;
  reg [47:2] action_data;
  wire action_done;

  wire [3:0] opcode = buffer0_data[3:0];

  wire opcode_known = opcode == OPCODE_BIND || opcode == OPCODE_LAYOUT || opcode == OPCODE_DRAW || opcode == OPCODE_QUERY || opcode == OPCODE_FENCE || opcode == OPCODE_LIMIT;
  wire first_beat = parse_state == PARSE_FIRST;
  wire bind_beat = parse_state == PARSE_BIND;
  wire single_beat = opcode != OPCODE_BIND;

  assign pop = head_valid && (!action_valid || action_done);

  wire pop_first = pop && first_beat;
  wire bad_opcode = pop_first && !opcode_known;
  wire bad_length = pop_first && opcode_known && (single_beat ? !buffer0_last : buffer0_last) || pop && bind_beat && !buffer0_last;
  wire bind_start = pop_first && opcode == OPCODE_BIND && !buffer0_last;

  reg [2:0] action_next;

  always @(*) begin
    action_next = 3'd0;
    if (pop && bind_beat && buffer0_last)
      action_next = ACTION_BIND;
    if (pop_first && buffer0_last) begin
      case (opcode)
        OPCODE_LAYOUT: action_next = ACTION_LAYOUT;
        OPCODE_DRAW: action_next = ACTION_DRAW;
        OPCODE_QUERY: action_next = ACTION_QUERY;
        OPCODE_FENCE: action_next = ACTION_FENCE;
        OPCODE_LIMIT: action_next = ACTION_LIMIT;
        default: action_next = 3'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      parse_state <= PARSE_FIRST;
      error_opcode <= 1'b0;
      error_length <= 1'b0;
    end else begin
      error_opcode <= bad_opcode;
      error_length <= bad_length;
      if (pop) begin
        if (buffer0_last)
          parse_state <= PARSE_FIRST;
        else if (bind_start)
          parse_state <= PARSE_BIND;
        else
          parse_state <= PARSE_DISCARD;
      end
    end
  end

  // first beat of a binding
  wire bind_clk;
  reg [1:0] bind_slot;
  reg [29:0] bind_size;

  xfb_clock_gate bind_gate (
    .clk(clk),
    .enable(bind_start),
    .scan_en(scan_en),
    .gated_clk(bind_clk)
  );

  always @(posedge bind_clk) begin
    bind_slot <= buffer0_data[5:4];
    bind_size <= buffer0_data[63:34];
  end

  // command register
  wire action_clk;

  xfb_clock_gate action_gate (
    .clk(clk),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(action_clk)
  );

  always @(posedge action_clk) begin
    action_data <= buffer0_data[47:2];
    action <= action_next;
  end

  always @(posedge clk) begin
    if (reset)
      action_valid <= 1'b0;
    else if (pop)
      action_valid <= action_next != 3'd0;
    else if (action_done)
      action_valid <= 1'b0;
  end

  reg pend_busy;
  reg [1:0] item_count;
  wire item_take = item_valid && item_ready;
  wire item_room = item_count != 2'd2 || item_take;

  // field checks on the command register, off the pop path
  wire [7:0] layout_stride = action_data[15:8];
  wire [7:0] layout_offset = action_data[23:16];
  wire [3:0] layout_first = action_data[27:24];
  wire [3:0] layout_count = action_data[31:28];
  wire [8:0] layout_end = {1'b0, layout_offset} + {5'd0, layout_count};
  wire [4:0] layout_last_dword = {1'b0, layout_first} + {1'b0, layout_count};
  wire layout_bad = layout_stride == 8'd0 || layout_end >= {1'b0, layout_stride} || layout_last_dword > 5'd15;
  wire draw_bad = action_data[9:8] == 2'd0;
  wire field_bad = action == ACTION_LAYOUT && layout_bad || action == ACTION_DRAW && draw_bad;

  always @(posedge clk) begin
    if (reset)
      error_field <= 1'b0;
    else
      error_field <= action_valid && field_bad;
  end

  wire execute_bind = action_valid && action == ACTION_BIND;
  wire execute_layout = action_valid && action == ACTION_LAYOUT && !layout_bad;
  wire flags_settled;
  wire any_rebound;
  wire execute_draw = action_valid && action == ACTION_DRAW && !draw_bad && !pend_busy && item_room && (flags_settled || any_rebound);
  wire execute_query = action_valid && action == ACTION_QUERY && item_room;
  wire execute_fence = action_valid && action == ACTION_FENCE && item_room;
  wire execute_limit = action_valid && action == ACTION_LIMIT;
  wire item_push = execute_draw || execute_query || execute_fence;

  assign action_done = execute_bind || item_push || action_valid && field_bad || execute_layout || execute_limit;

  // progress limit, in cycles minus one
  wire limit_clk;

  xfb_clock_gate limit_gate (
    .clk(clk),
    .enable(reset || execute_limit),
    .scan_en(scan_en),
    .gated_clk(limit_clk)
  );

  always @(posedge limit_clk) begin
    if (reset)
      progress_limit <= 20'hfffff;
    else
      progress_limit <= action_data[39:20];
  end

  // editing set
  wire [151:0] edit_base;
  wire [119:0] edit_size;
  wire [31:0] edit_stride;
  wire [31:0] edit_offset;
  wire [15:0] edit_first;
  wire [15:0] edit_count;
  wire [3:0] edit_rebound;

  wire [1:0] layout_slot = action_data[5:4];

  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : slots
      reg [37:0] base;
      reg [29:0] size;
      reg [7:0] stride;
      reg [7:0] offset;
      reg [3:0] first;
      reg [3:0] count;
      reg rebound;
      wire binding_clk;
      wire layout_clk;
      wire binding_load = execute_bind && bind_slot == slot;
      wire layout_load = execute_layout && layout_slot == slot;

      xfb_clock_gate binding_gate (
        .clk(clk),
        .enable(binding_load || reset),
        .scan_en(scan_en),
        .gated_clk(binding_clk)
      );

      xfb_clock_gate layout_gate (
        .clk(clk),
        .enable(layout_load || reset),
        .scan_en(scan_en),
        .gated_clk(layout_clk)
      );

      always @(posedge binding_clk) begin
        if (reset) begin
          base <= 38'd0;
          size <= 30'd0;
        end else begin
          base <= action_data[39:2];
          size <= bind_size;
        end
      end

      always @(posedge layout_clk) begin
        if (reset) begin
          stride <= 8'd16;
          offset <= 8'd0;
          first <= 4'd0;
          count <= 4'd15;
        end else begin
          stride <= action_data[15:8];
          offset <= action_data[23:16];
          first <= action_data[27:24];
          count <= action_data[31:28];
        end
      end

      always @(posedge clk) begin
        if (reset)
          rebound <= 1'b0;
        else if (binding_load)
          rebound <= 1'b1;
        else if (execute_draw)
          rebound <= 1'b0;
      end

      assign edit_base[slot*38+:38] = base;
      assign edit_size[slot*30+:30] = size;
      assign edit_stride[slot*8+:8] = stride;
      assign edit_offset[slot*8+:8] = offset;
      assign edit_first[slot*4+:4] = first;
      assign edit_count[slot*4+:4] = count;
      assign edit_rebound[slot] = rebound;
    end
  endgenerate

  // pair overlap flags
  // a BIND marks the three pairs of its slot stale, and one comparator settles the lowest stale pair each
  // cycle from the bound ranges. a pair compared in the cycle of a BIND to one of its slots stays stale.
  // pairs 0 to 5 are slots 0-1, 0-2, 0-3, 1-2, 1-3 and 2-3.
  reg [5:0] pair_stale;
  reg [5:0] pair_overlap;
  wire [5:0] pair_mark;

  assign pair_mark[0] = execute_bind && (bind_slot == 2'd0 || bind_slot == 2'd1);
  assign pair_mark[1] = execute_bind && (bind_slot == 2'd0 || bind_slot == 2'd2);
  assign pair_mark[2] = execute_bind && (bind_slot == 2'd0 || bind_slot == 2'd3);
  assign pair_mark[3] = execute_bind && (bind_slot == 2'd1 || bind_slot == 2'd2);
  assign pair_mark[4] = execute_bind && (bind_slot == 2'd1 || bind_slot == 2'd3);
  assign pair_mark[5] = execute_bind && (bind_slot == 2'd2 || bind_slot == 2'd3);

  wire [5:0] pair_pick = pair_stale & ~(pair_stale - 6'd1);
  wire [2:0] left_hot = {pair_pick[5], pair_pick[4] || pair_pick[3], pair_pick[2] || pair_pick[1] || pair_pick[0]};
  wire [2:0] right_hot = {pair_pick[5] || pair_pick[4] || pair_pick[2], pair_pick[3] || pair_pick[1], pair_pick[0]};

  reg [37:0] left_base;
  reg [29:0] left_size;
  reg [37:0] right_base;
  reg [29:0] right_size;
  integer source;

  always @(*) begin
    left_base = 38'd0;
    left_size = 30'd0;
    right_base = 38'd0;
    right_size = 30'd0;
    for (source = 0; source < 3; source = source + 1) begin
      left_base = left_base | ({38{left_hot[source]}} & edit_base[38*source +: 38]);
      left_size = left_size | ({30{left_hot[source]}} & edit_size[30*source +: 30]);
      right_base = right_base | ({38{right_hot[source]}} & edit_base[38*(source+1) +: 38]);
      right_size = right_size | ({30{right_hot[source]}} & edit_size[30*(source+1) +: 30]);
    end
  end

  // a range starts before another one ends when base + size - start - 1 is not negative. only the sign
  // of that three-term sum is needed, and the compare has a whole cycle, so each test is a carry-save
  // stage and a ripple carry chain, far smaller than the prefix adder synthesis would build.
  wire [39:0] reach_a = {2'b00, left_base};
  wire [39:0] reach_b = {10'd0, left_size};
  wire [39:0] reach_c = {2'b11, ~right_base};
  wire [39:0] cover_a = {2'b00, right_base};
  wire [39:0] cover_b = {10'd0, right_size};
  wire [39:0] cover_c = {2'b11, ~left_base};
  wire [39:0] reach_half = reach_a ^ reach_b ^ reach_c;
  wire [39:0] cover_half = cover_a ^ cover_b ^ cover_c;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] reach_pair = (reach_a & reach_b) | (reach_a & reach_c) | (reach_b & reach_c);
  wire [39:0] cover_pair = (cover_a & cover_b) | (cover_a & cover_c) | (cover_b & cover_c);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [39:0] reach_carry;
  wire [39:0] cover_carry;

  assign reach_carry[0] = 1'b0;
  assign cover_carry[0] = 1'b0;

  genvar bit_index;

  generate
    for (bit_index = 1; bit_index < 40; bit_index = bit_index + 1) begin : chain
      wire reach_x = reach_half[bit_index-1];
      wire reach_y = bit_index > 1 ? reach_pair[bit_index-2] : 1'b0;
      wire cover_x = cover_half[bit_index-1];
      wire cover_y = bit_index > 1 ? cover_pair[bit_index-2] : 1'b0;

      assign reach_carry[bit_index] = (reach_x & reach_y) | ((reach_x ^ reach_y) & reach_carry[bit_index-1]);
      assign cover_carry[bit_index] = (cover_x & cover_y) | ((cover_x ^ cover_y) & cover_carry[bit_index-1]);
    end
  endgenerate

  wire reach_sign = reach_half[39] ^ reach_pair[38] ^ reach_carry[39];
  wire cover_sign = cover_half[39] ^ cover_pair[38] ^ cover_carry[39];
  wire pair_hit = !reach_sign && !cover_sign && left_size != 30'd0 && right_size != 30'd0;

  always @(posedge clk) begin
    if (reset) begin
      pair_stale <= 6'd0;
      pair_overlap <= 6'd0;
    end else begin
      pair_stale <= (pair_stale & ~pair_pick) | pair_mark;
      pair_overlap <= (pair_overlap & ~pair_pick) | ({6{pair_hit}} & pair_pick);
    end
  end

  // a draw that follows a BIND raises the barrier whatever the flags hold, so only a later draw waits
  // for stale pairs
  assign flags_settled = pair_stale == 6'd0;
  assign any_rebound = |edit_rebound;

  wire [15:0] overlap_rows = {
    1'b0, pair_overlap[5], pair_overlap[4], pair_overlap[2],
    pair_overlap[5], 1'b0, pair_overlap[3], pair_overlap[1],
    pair_overlap[4], pair_overlap[3], 1'b0, pair_overlap[0],
    pair_overlap[2], pair_overlap[1], pair_overlap[0], 1'b0
  };

  // slots used since the last barrier
  reg [3:0] used_slots;
  wire [3:0] draw_enable = action_data[7:4];
  wire [3:0] draw_conflict;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : conflicts
      assign draw_conflict[slot] = draw_enable[slot] && (overlap_rows[slot*4+:4] & used_slots) != 4'd0;
    end
  endgenerate

  // lines of an earlier draw may still be queued for a slot whose range overlaps one of this draw's slots, so
  // such a draw raises the barrier as a rebinding draw does
  wire draw_barrier = any_rebound || |draw_conflict;

  always @(posedge clk) begin
    if (reset)
      used_slots <= 4'd0;
    else if (execute_draw)
      used_slots <= draw_barrier ? draw_enable : used_slots | draw_enable;
  end

  // pending set
  reg [3:0] pend_enable_bits;
  reg [3:0] pend_rebound_bits;
  reg [151:0] pend_base_bits;
  reg [119:0] pend_size_bits;
  reg [31:0] pend_stride_bits;
  reg [31:0] pend_offset_bits;
  reg [15:0] pend_first_bits;
  reg [15:0] pend_count_bits;
  reg [1:0] pend_primitive_bits;
  wire pend_clk;

  xfb_clock_gate pend_gate (
    .clk(clk),
    .enable(execute_draw),
    .scan_en(scan_en),
    .gated_clk(pend_clk)
  );

  always @(posedge pend_clk) begin
    pend_enable_bits <= action_data[7:4];
    pend_rebound_bits <= edit_rebound;
    pend_base_bits <= edit_base;
    pend_size_bits <= edit_size;
    pend_stride_bits <= edit_stride;
    pend_offset_bits <= edit_offset;
    pend_first_bits <= edit_first;
    pend_count_bits <= edit_count;
    pend_primitive_bits <= action_data[9:8];
  end

  // the set stays untouched until a cycle after set_loaded, so the lanes never see it change while they load
  always @(posedge clk) begin
    if (reset)
      pend_busy <= 1'b0;
    else if (execute_draw)
      pend_busy <= 1'b1;
    else if (set_loaded)
      pend_busy <= 1'b0;
  end

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : pend_slots
      assign pend_base[slot*40+:40] = {pend_base_bits[slot*38+:38], 2'b00};
      assign pend_size[slot*32+:32] = {pend_size_bits[slot*30+:30], 2'b00};
    end
  endgenerate

  assign pend_enable = pend_enable_bits;
  assign pend_rebound = pend_rebound_bits;
  assign pend_stride = pend_stride_bits;
  assign pend_offset = pend_offset_bits;
  assign pend_first = pend_first_bits;
  assign pend_count = pend_count_bits;
  assign pend_primitive = pend_primitive_bits;

  // item queue
  reg [1:0] new_kind;

  always @(*) begin
    new_kind = KIND_DRAW;
    if (action == ACTION_QUERY)
      new_kind = KIND_QUERY;
    if (action == ACTION_FENCE)
      new_kind = KIND_FENCE;
  end

  // a draw with more enabled slots than lanes is paced
  wire [2:0] enabled_slots = {2'b00, action_data[4]} + {2'b00, action_data[5]} + {2'b00, action_data[6]} + {2'b00, action_data[7]};
  wire draw_paced = NUM_LANES < 4 && enabled_slots > NUM_LANES[2:0];

  wire [37:0] new_item = {draw_paced, new_kind, action_data[25:16], action_data[47:32], action_data[15:8], draw_barrier};

  reg [37:0] item0;
  reg [37:0] item1;

  wire item0_from_new = item_push && (item_count == 2'd0 || (item_count == 2'd1 && item_take));
  wire item0_from_item1 = item_take && item_count == 2'd2;
  wire item1_load = item_push && ((item_count == 2'd1 && !item_take) || (item_count == 2'd2 && item_take));
  wire item0_clk;
  wire item1_clk;

  xfb_clock_gate item0_gate (
    .clk(clk),
    .enable(item0_from_new || item0_from_item1),
    .scan_en(scan_en),
    .gated_clk(item0_clk)
  );

  xfb_clock_gate item1_gate (
    .clk(clk),
    .enable(item1_load),
    .scan_en(scan_en),
    .gated_clk(item1_clk)
  );

  always @(posedge item0_clk) begin
    if (item0_from_item1)
      item0 <= item1;
    else
      item0 <= new_item;
  end

  always @(posedge item1_clk) begin
    item1 <= new_item;
  end

  reg item0_valid;

  always @(posedge clk) begin
    if (reset) begin
      item_count <= 2'd0;
      item0_valid <= 1'b0;
    end else begin
      if (item_push && !item_take) begin
        item_count <= item_count + 2'd1;
        item0_valid <= 1'b1;
      end
      if (item_take && !item_push) begin
        item_count <= item_count - 2'd1;
        item0_valid <= item_count == 2'd2;
      end
    end
  end

  assign item_valid = item0_valid;
  assign item_kind = item0[36:35];
  assign item_draw = item0[34:25];
  assign item_chunks = item0[24:9];
  assign item_tag = item0[8:1];
  assign item_rebind = item0[0];
  assign item_paced = item0[37];

endmodule
