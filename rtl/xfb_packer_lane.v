module xfb_packer_lane #(
  parameter LANE = 0,
  parameter NUM_LANES = 4
) (
  input clk,
  input reset,
  input scan_en,

  input in_valid,
  input in_repeat,
  input [127:0] in_data,
  input [1:0] in_beat,
  input in_draw_end,
  input in_tag_valid,
  input [1:0] in_tag_kind,
  input [7:0] in_tag_id,
  input in_tag_rebind,

  input [3:0] set_enable,
  input [3:0] set_rebound,
  /* verilator lint_off UNUSEDSIGNAL */
  input [159:0] set_base,
  input [127:0] set_size,
  /* verilator lint_on UNUSEDSIGNAL */
  input [31:0] set_stride,
  input [31:0] set_offset,
  input [15:0] set_first,
  input [15:0] set_count,
  input [1:0] set_primitive,
  input [119:0] next_offset,
  output reg set_loaded,

  output reg [3:0] line_valid,
  output reg [34:0] line_address,
  output reg [31:0] line_strobe,
  output reg [255:0] line_data,

  output reg out_tag_valid,
  output reg [1:0] out_tag_kind,
  output reg [7:0] out_tag_id,
  output reg out_tag_rebind,

  output reg event_generated,
  output reg event_written,
  output reg event_offset,
  output reg [7:0] event_stride,
  output reg [1:0] event_slot
);

  // context c serves the enabled slot of rank c * NUM_LANES + LANE, and
  // only ranks below four can exist
  localparam CONTEXTS = LANE + NUM_LANES < 4 ? 2 : 1;

  genvar k;
  genvar c;

  // a paced beat comes twice, the repeat is for context 1
  wire second = CONTEXTS == 2 && in_repeat;
  wire load = in_tag_valid && in_tag_kind == 2'd0;

  // shadow settings of the draw
  reg [1:0] vertices_per_primitive;
  wire shadow_clock;

  xfb_clock_gate shadow_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(shadow_clock)
  );

  always @(posedge shadow_clock) begin
    vertices_per_primitive <= set_primitive;
  end

  always @(posedge clk) begin
    if (reset)
      set_loaded <= 1'b0;
    else
      set_loaded <= load;
  end

  // per-context state, context c at slice c
  wire [CONTEXTS-1:0] context_beat;
  wire [CONTEXTS-1:0] context_fits;
  wire [CONTEXTS-1:0] context_vertex_written;
  wire [CONTEXTS-1:0] context_generated;
  wire [CONTEXTS-1:0] context_written;
  wire [CONTEXTS-1:0] context_advance;
  wire [2*CONTEXTS-1:0] context_slot;
  wire [4*CONTEXTS-1:0] context_first;
  wire [4*CONTEXTS-1:0] context_count;
  wire [5*CONTEXTS-1:0] context_last;
  wire [8*CONTEXTS-1:0] context_stride;
  wire [38*CONTEXTS-1:0] context_record;

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : contexts
      localparam RANK = c * NUM_LANES + LANE;

      // slot assignment
      // the enabled slot of this rank, one-hot. Only slots from RANK up can
      // have it, so with RANK 3 slot 3's settings are taken without a select.
      reg [3:0] rank_hot;
      reg [2:0] rank_seen;
      integer s;

      always @(*) begin
        rank_hot = 4'd0;
        rank_seen = 3'd0;
        for (s = 0; s < 4; s = s + 1) begin
          rank_hot[s] = set_enable[s] && rank_seen == RANK[2:0];
          rank_seen = rank_seen + {2'b00, set_enable[s]};
        end
      end

      // set precompute
      // the pending set is stable for several cycles before its draw tag
      // reaches the lane, so the slot and the sums that the load needs are
      // formed two cycles ahead.
      reg assigned;
      wire [3:0] assigned_hot;

      always @(posedge clk) begin
        assigned <= |rank_hot;
      end

      for (k = 0; k < 4; k = k + 1) begin : assigned_bits
        if (k < RANK) begin : below
          assign assigned_hot[k] = 1'b0;
        end else if (RANK == 3) begin : only
          assign assigned_hot[k] = 1'b1;
        end else begin : held
          reg hot;

          always @(posedge clk) begin
            hot <= rank_hot[k];
          end

          assign assigned_hot[k] = hot;
        end
      end

      wire [1:0] assigned_slot = {assigned_hot[3] || assigned_hot[2], assigned_hot[3] || assigned_hot[1]};

      reg [37:0] base;
      reg [29:0] size;
      reg [7:0] offset;
      reg [7:0] stride_setting;
      reg [3:0] first_setting;
      reg [3:0] count_setting;
      reg rebound_setting;
      reg [29:0] slot_offset;
      integer source;

      always @(*) begin
        base = 38'd0;
        size = 30'd0;
        offset = 8'd0;
        stride_setting = 8'd0;
        first_setting = 4'd0;
        count_setting = 4'd0;
        rebound_setting = 1'b0;
        slot_offset = 30'd0;
        for (source = 0; source < 4; source = source + 1) begin
          base = base | ({38{assigned_hot[source]}} & set_base[40*source+2 +: 38]);
          size = size | ({30{assigned_hot[source]}} & set_size[32*source+2 +: 30]);
          offset = offset | ({8{assigned_hot[source]}} & set_offset[8*source +: 8]);
          stride_setting = stride_setting | ({8{assigned_hot[source]}} & set_stride[8*source +: 8]);
          first_setting = first_setting | ({4{assigned_hot[source]}} & set_first[4*source +: 4]);
          count_setting = count_setting | ({4{assigned_hot[source]}} & set_count[4*source +: 4]);
          rebound_setting = rebound_setting | (assigned_hot[source] && set_rebound[source]);
          slot_offset = slot_offset | ({30{assigned_hot[source]}} & next_offset[30*source +: 30]);
        end
      end

      wire [8:0] offset_minus_first = {1'b0, offset} - {5'b0, first_setting};
      wire [8:0] record_length = {1'b0, offset} + {5'b0, count_setting} + 9'd1;

      reg [37:0] preload_record;
      reg signed [31:0] preload_limit;
      reg preload_rebound;

      always @(posedge clk) begin
        preload_record <= base + {{29{offset_minus_first[8]}}, offset_minus_first};
        preload_limit <= $signed({2'b00, size}) - $signed({23'b0, record_length});
        preload_rebound <= rebound_setting;
      end

      // shadow settings
      reg enabled;
      reg [1:0] slot;
      reg [3:0] first;
      reg [3:0] count;
      reg [4:0] last;
      reg [7:0] stride;

      always @(posedge clk) begin
        if (reset)
          enabled <= 1'b0;
        else if (load)
          enabled <= assigned;
      end

      always @(posedge shadow_clock) begin
        slot <= assigned_slot;
        first <= first_setting;
        count <= count_setting;
        last <= {1'b0, first_setting} + {1'b0, count_setting};
        stride <= stride_setting;
      end

      // vertex state
      // tags ride only on the final beat of a draw, so a load never meets the
      // beat-0 update of room and record.
      reg signed [31:0] room;
      reg [37:0] record;
      reg vertex_written;
      reg [1:0] vertex_index;
      reg primitive_whole;

      wire here = NUM_LANES == 4 || (c == 0 ? !in_repeat : in_repeat);
      wire beat = in_valid && here && enabled;
      wire vertex_start = beat && in_beat == 2'd0;
      wire vertex_end = beat && in_beat == 2'd3;
      wire fits = !room[31];
      wire vertex_advance = vertex_start && fits;
      wire [29:0] offset_loaded = preload_rebound ? 30'd0 : slot_offset;

      wire room_clock;

      xfb_clock_gate room_gate (
        .clk(clk),
        .enable(load || vertex_advance),
        .scan_en(scan_en),
        .gated_clk(room_clock)
      );

      always @(posedge room_clock) begin
        if (load)
          room <= preload_limit - $signed({2'b00, offset_loaded});
        else
          room <= room - $signed({24'd0, stride});
      end

      wire record_step = vertex_end && vertex_written;
      wire record_clock;

      xfb_clock_gate record_gate (
        .clk(clk),
        .enable(load || record_step),
        .scan_en(scan_en),
        .gated_clk(record_clock)
      );

      always @(posedge record_clock) begin
        if (load)
          record <= preload_record + {8'd0, offset_loaded};
        else
          record <= record + {30'd0, stride};
      end

      // primitive assembly
      wire primitive_done = vertex_index == vertices_per_primitive - 2'd1;
      wire count_generated = vertex_start && primitive_done;

      always @(posedge clk) begin
        if (reset) begin
          vertex_written <= 1'b0;
          vertex_index <= 2'd0;
          primitive_whole <= 1'b1;
        end else if (load) begin
          vertex_index <= 2'd0;
          primitive_whole <= 1'b1;
        end else if (vertex_start) begin
          vertex_written <= fits;
          vertex_index <= primitive_done ? 2'd0 : vertex_index + 2'd1;
          primitive_whole <= primitive_done || (primitive_whole && fits);
        end
      end

      assign context_beat[c] = beat;
      assign context_fits[c] = fits;
      assign context_vertex_written[c] = vertex_written;
      assign context_generated[c] = count_generated;
      assign context_written[c] = count_generated && primitive_whole && fits;
      assign context_advance[c] = vertex_advance;
      assign context_slot[2*c +: 2] = slot;
      assign context_first[4*c +: 4] = first;
      assign context_count[4*c +: 4] = count;
      assign context_last[5*c +: 5] = last;
      assign context_stride[8*c +: 8] = stride;
      assign context_record[38*c +: 38] = record;
    end
  endgenerate

  // the context of this beat
  wire beat_taken = |context_beat;
  wire active_fits = context_fits[second];
  wire active_vertex_written = context_vertex_written[second];
  wire primitive_generated = |context_generated;
  wire primitive_written = |context_written;
  wire offset_step = |context_advance;
  wire [1:0] active_slot = context_slot[2*second +: 2];
  wire [3:0] active_first = context_first[4*second +: 4];
  wire [3:0] active_count = context_count[4*second +: 4];
  wire [4:0] active_last = context_last[5*second +: 5];
  wire [7:0] active_stride = context_stride[8*second +: 8];
  wire [37:0] active_record = context_record[38*second +: 38];

  // beat placement
  wire written = in_beat == 2'd0 ? active_fits : active_vertex_written;
  wire [2:0] rotate = {active_record[2] ^ in_beat[0], active_record[1:0]};
  wire [1:0] line_step = {1'b0, in_beat[1]} + {1'b0, active_record[2] && in_beat[0]};
  wire [34:0] beat_line = active_record[37:3] + {33'd0, line_step};

  wire [3:0] select;

  generate
    for (k = 0; k < 4; k = k + 1) begin : dword_select
      localparam [4:0] POSITION = k;
      wire [4:0] index = {1'b0, in_beat, 2'b00} + POSITION;
      assign select[k] = beat_taken && written && index >= {1'b0, active_first} && index <= active_last;
    end
  endgenerate

  wire [15:0] mask_spread = {8'd0, 4'd0, select} << rotate;
  wire [7:0] mask_rotated = mask_spread[7:0] | mask_spread[15:8];
  wire [7:0] above = 8'hff << rotate;
  wire [7:0] mask_low = mask_rotated & above;
  wire [7:0] mask_high = mask_rotated & ~above;
  wire shifted = mask_low == 8'd0;
  wire [7:0] part_first = shifted ? mask_high : mask_low;
  wire [7:0] part_second = shifted ? 8'd0 : mask_high;

  // close the last line when no later dword of the draw can reach it
  wire [4:0] start_position = {2'b00, active_record[2:0]} + {1'b0, active_first};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] end_position = {1'b0, start_position} + {2'b00, active_count};
  wire [8:0] next_position = {4'b0000, start_position} + {1'b0, active_stride};
  /* verilator lint_on UNUSEDSIGNAL */
  wire next_elsewhere = {3'b000, end_position[5:3]} != next_position[8:3];
  wire close_end = in_draw_end || (in_beat == 2'd3 && (!active_fits || next_elsewhere));
  wire close_full = part_second == 8'd0 && part_first[7];

  // stage 2 beat
  reg beat_valid;
  reg beat_second;
  reg beat_close;
  reg beat_shifted;
  reg [7:0] mask_first;
  reg [7:0] mask_second;
  reg [1:0] beat_slot;
  reg [127:0] beat_input;
  reg [2:0] beat_rotate;
  reg [34:0] beat_address;

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
      beat_close <= 1'b0;
      beat_shifted <= 1'b0;
      mask_first <= 8'd0;
      mask_second <= 8'd0;
    end else begin
      beat_valid <= beat_taken;
      beat_second <= second;
      beat_close <= beat_taken && (close_end || close_full);
      beat_shifted <= shifted;
      mask_first <= part_first;
      mask_second <= part_second;
    end
  end

  always @(posedge clk) begin
    beat_slot <= active_slot;
  end

  wire beat_data_clock;

  xfb_clock_gate beat_data_gate (
    .clk(clk),
    .enable(beat_taken && written),
    .scan_en(scan_en),
    .gated_clk(beat_data_clock)
  );

  always @(posedge beat_data_clock) begin
    beat_input <= in_data;
    beat_rotate <= rotate;
    beat_address <= beat_line;
  end

  // the beat is placed in its line after the register, which then holds half as many bits. it is
  // turned within four dwords, and each dword of the line then takes its quarter or zero.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] doubled = {beat_input, beat_input} << {beat_rotate[1:0], 5'b00000};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [127:0] turned = doubled[255:128];
  wire [255:0] beat_data;

  generate
    for (k = 0; k < 8; k = k + 1) begin : beat_dword
      localparam [2:0] POSITION = k;
      /* verilator lint_off CMPCONST */
      wire placed = POSITION[2] == beat_rotate[2] ? POSITION[1:0] >= beat_rotate[1:0] : POSITION[1:0] < beat_rotate[1:0];
      /* verilator lint_on CMPCONST */

      assign beat_data[32*k +: 32] = turned[32*POSITION[1:0] +: 32] & {32{placed}};
    end
  endgenerate

  // stage 2 events and tag
  reg tag_valid;
  reg [1:0] tag_kind;
  reg [7:0] tag_id;
  reg tag_rebind;

  always @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
      event_generated <= 1'b0;
      event_written <= 1'b0;
      event_offset <= 1'b0;
    end else begin
      tag_valid <= in_tag_valid;
      event_generated <= primitive_generated;
      event_written <= primitive_written;
      event_offset <= offset_step;
    end
  end

  always @(posedge clk) begin
    tag_kind <= in_tag_kind;
    tag_id <= in_tag_id;
    tag_rebind <= in_tag_rebind;
    event_stride <= active_stride;
    event_slot <= active_slot;
  end

  // open lines, context c at slice c
  wire any = mask_first != 8'd0;
  wire span = mask_second != 8'd0;
  wire open_load = beat_valid && any && !beat_close;
  wire [34:0] next_line = beat_address + 35'd1;

  wire [CONTEXTS-1:0] context_open_valid;
  wire [35*CONTEXTS-1:0] context_open_address;
  wire [32*CONTEXTS-1:0] context_open_strobe;
  wire [256*CONTEXTS-1:0] context_open_data;

  wire open_side = CONTEXTS == 2 && beat_second;
  wire open_valid = context_open_valid[open_side];
  wire [34:0] open_address = context_open_address[35*open_side +: 35];
  wire [31:0] open_strobe = context_open_strobe[32*open_side +: 32];
  wire [255:0] open_data = context_open_data[256*open_side +: 256];

  // merge with the open line
  wire [34:0] first_address = open_valid ? open_address : (beat_shifted ? next_line : beat_address);

  wire [31:0] strobe_first;
  wire [31:0] strobe_second;
  wire [255:0] merged_data;

  generate
    for (k = 0; k < 8; k = k + 1) begin : dword_merge
      assign strobe_first[4*k +: 4] = {4{mask_first[k]}};
      assign strobe_second[4*k +: 4] = {4{mask_second[k]}};
      assign merged_data[32*k +: 32] = mask_first[k] ? beat_data[32*k +: 32] : open_data[32*k +: 32];
    end
  endgenerate

  wire [31:0] merged_strobe = (open_valid ? open_strobe : 32'd0) | strobe_first;

  wire push_first = beat_valid && (any ? (span || beat_close) : (beat_close && open_valid));
  wire push_second = span && beat_close;

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : open_lines
      reg valid;
      reg [34:0] address;
      reg [31:0] strobe;
      wire [255:0] data;

      wire mine = c == 0 ? !open_side : open_side;

      always @(posedge clk) begin
        if (reset)
          valid <= 1'b0;
        else if (mine && beat_valid && (any || beat_close))
          valid <= !beat_close;
      end

      wire open_clock;

      xfb_clock_gate open_gate (
        .clk(clk),
        .enable(mine && open_load),
        .scan_en(scan_en),
        .gated_clk(open_clock)
      );

      always @(posedge open_clock) begin
        address <= span ? next_line : first_address;
        strobe <= span ? strobe_second : merged_strobe;
      end

      for (k = 0; k < 8; k = k + 1) begin : open_dword
        wire dword_clock;

        xfb_clock_gate dword_gate (
          .clk(clk),
          .enable(mine && open_load && (span || mask_first[k])),
          .scan_en(scan_en),
          .gated_clk(dword_clock)
        );

        reg [31:0] word;

        always @(posedge dword_clock) begin
          word <= beat_data[32*k +: 32];
        end

        assign data[32*k +: 32] = word;
      end

      assign context_open_valid[c] = valid;
      assign context_open_address[35*c +: 35] = address;
      assign context_open_strobe[32*c +: 32] = strobe;
      assign context_open_data[256*c +: 256] = data;
    end
  endgenerate

  // output queue
  // lines wait in spill entries behind the line register. While a tag waits
  // in its delay stage, lines of later beats may not pass it.
  reg delay_valid;
  reg [1:0] delay_kind;
  reg [7:0] delay_id;
  reg delay_rebind;

  wire take_spill;
  wire take_first;
  wire [34:0] spill_address;
  wire [31:0] spill_strobe;
  wire [255:0] spill_data;
  wire [1:0] spill_slot;

  generate
    if (CONTEXTS == 1) begin : one_spill
      // one entry is enough: a beat closes two lines only at the end of a
      // vertex, and then the next beat closes at most one.
      reg valid;
      reg [34:0] address;
      reg [31:0] strobe;
      reg [255:0] data;
      reg [1:0] slot;

      wire from_second = !valid && !delay_valid;
      wire spill_load = valid ? push_first : (delay_valid ? push_first : push_second);

      assign take_spill = valid;
      assign take_first = !valid && push_first && !delay_valid;

      always @(posedge clk) begin
        if (reset)
          valid <= 1'b0;
        else
          valid <= spill_load;
      end

      wire spill_clock;

      xfb_clock_gate spill_gate (
        .clk(clk),
        .enable(spill_load),
        .scan_en(scan_en),
        .gated_clk(spill_clock)
      );

      always @(posedge spill_clock) begin
        address <= from_second ? next_line : first_address;
        strobe <= from_second ? strobe_second : merged_strobe;
        data <= from_second ? beat_data : merged_data;
        slot <= beat_slot;
      end

      assign spill_address = address;
      assign spill_strobe = strobe;
      assign spill_data = data;
      assign spill_slot = slot;
    end else begin : two_spill
      // two entries: in a paced draw both contexts can close two lines in
      // consecutive cycles.
      reg [1:0] spill_count;
      reg spill_head;

      wire spill_any = spill_count != 2'd0;
      wire write_first = push_first && !take_first;
      wire first_place = spill_head ^ spill_count[0];
      wire second_place = first_place ^ write_first;

      assign take_spill = spill_any;
      assign take_first = !spill_any && push_first && !delay_valid;

      always @(posedge clk) begin
        if (reset) begin
          spill_count <= 2'd0;
          spill_head <= 1'b0;
        end else begin
          spill_count <= spill_count - {1'b0, take_spill} + {1'b0, write_first} + {1'b0, push_second};
          spill_head <= spill_head ^ take_spill;
        end
      end

      wire [69:0] entry_address;
      wire [63:0] entry_strobe;
      wire [511:0] entry_data;
      wire [3:0] entry_slot;

      for (k = 0; k < 2; k = k + 1) begin : entries
        reg [34:0] address;
        reg [31:0] strobe;
        reg [255:0] data;
        reg [1:0] slot;

        localparam [0:0] ENTRY = k;
        wire from_first = write_first && first_place == ENTRY;
        wire entry_clock;

        xfb_clock_gate entry_gate (
          .clk(clk),
          .enable(from_first || (push_second && second_place == ENTRY)),
          .scan_en(scan_en),
          .gated_clk(entry_clock)
        );

        always @(posedge entry_clock) begin
          address <= from_first ? first_address : next_line;
          strobe <= from_first ? merged_strobe : strobe_second;
          data <= from_first ? merged_data : beat_data;
          slot <= beat_slot;
        end

        assign entry_address[35*k +: 35] = address;
        assign entry_strobe[32*k +: 32] = strobe;
        assign entry_data[256*k +: 256] = data;
        assign entry_slot[2*k +: 2] = slot;
      end

      assign spill_address = entry_address[35*spill_head +: 35];
      assign spill_strobe = entry_strobe[32*spill_head +: 32];
      assign spill_data = (entry_data[0 +: 256] & {256{!spill_head}}) | (entry_data[256 +: 256] & {256{spill_head}});
      assign spill_slot = entry_slot[2*spill_head +: 2];
    end
  endgenerate

  // line register, one valid bit for each slot
  wire line_load = take_spill || take_first;
  wire [1:0] line_slot = take_spill ? spill_slot : beat_slot;

  always @(posedge clk) begin
    if (reset)
      line_valid <= 4'd0;
    else
      line_valid <= {4{line_load}} & (4'd1 << line_slot);
  end

  wire line_clock;

  xfb_clock_gate line_gate (
    .clk(clk),
    .enable(line_load),
    .scan_en(scan_en),
    .gated_clk(line_clock)
  );

  always @(posedge line_clock) begin
    line_address <= take_spill ? spill_address : first_address;
    line_strobe <= take_spill ? spill_strobe : merged_strobe;
    line_data <= (spill_data & {256{take_spill}}) | (merged_data & {256{!take_spill}});
  end

  // tag delay and output
  always @(posedge clk) begin
    if (reset) begin
      delay_valid <= 1'b0;
      out_tag_valid <= 1'b0;
    end else begin
      delay_valid <= tag_valid;
      out_tag_valid <= delay_valid;
    end
  end

  always @(posedge clk) begin
    delay_kind <= tag_kind;
    delay_id <= tag_id;
    delay_rebind <= tag_rebind;
    out_tag_kind <= delay_kind;
    out_tag_id <= delay_id;
    out_tag_rebind <= delay_rebind;
  end

endmodule
