module xfb_staging #(
  /* verilator lint_off UNUSEDPARAM */
  parameter SLOT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input clk,
  input reset,
  input scan_en,

  input in_valid,
  input [34:0] in_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input [31:0] in_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  input [255:0] in_data,

  output reg hold,

  output burst_valid,
  output [34:0] burst_address,
  output [1:0] burst_length,
  output burst_grows,
  input burst_take,
  input [1:0] burst_take_length,
  input offer_held,
  input vis_ahead,
  input beat_pop,
  output [255:0] beat_data,
  output [31:0] beat_strobe,

  output [6:0] lines_queued
);

  // seven beats can still reach the lanes after the last cycle with hold
  // low, the beat of that cycle and one in each of the six registers from
  // issue to the staging input. their 112 bytes close at most six lines of a
  // slot, and a lane with two contexts can hold two more in its spill entries.
  localparam MARGIN = 8;
  localparam HEAD_DEPTH = 4;
  localparam MACRO_DEPTH = 64;
  // hold rises on the first side entry, because the stitcher must pause for
  // the macro to drain at all when its lines come faster than one in two cycles
  localparam SIDE_HOLD = 0;
  localparam SIDE_DEPTH = SIDE_HOLD + MARGIN;

  genvar i;
  integer k;

  // incoming line
  // the previous address is not reset, since the first line after reset
  // always goes to the empty head queue, where its link is never looked at.
  reg [34:0] previous_address;
  reg previous_side;
  wire [7:0] in_dword_strobe;

  generate
    for (i = 0; i < 8; i = i + 1) begin : in_dword
      assign in_dword_strobe[i] = in_strobe[4*i];
    end
  endgenerate

  wire in_partial = !(&in_dword_strobe);
  wire in_sequential = in_address == previous_address + 35'd1;

  wire previous_clock;

  xfb_clock_gate previous_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(previous_clock)
  );

  always @(posedge previous_clock) begin
    previous_address <= in_address;
    previous_side <= in_partial || !in_sequential;
  end

  // occupancy
  reg [2:0] head_count;
  reg [6:0] macro_count;
  reg [3:0] side_count;
  reg read_pending;

  // routing
  wire macro_idle = macro_count == 7'd0 && !read_pending;
  // a line popped this cycle frees its entry at the same edge
  wire head_room = head_count + {2'b00, read_pending} < HEAD_DEPTH || beat_pop;
  wire to_head = in_valid && macro_idle && head_room;
  wire to_macro = in_valid && !to_head;
  wire macro_read = !in_valid && macro_count != 7'd0 && head_room;
  wire side_open = to_macro && (in_partial || !in_sequential);

  // staging macro
  reg [5:0] macro_write_pointer;
  reg [5:0] macro_read_pointer;
  wire [255:0] macro_read_data;

  xfb_sram_64x256 macro (
    .clk(clk),
    .enable(to_macro || macro_read),
    .write(to_macro),
    .address(to_macro ? macro_write_pointer : macro_read_pointer),
    .write_data(in_data),
    .read_data(macro_read_data)
  );

  // side table
  // the free entry at the tail is written on every macro write and the tail
  // moves on only for a line that opens an entry, which keeps the address
  // compare out of the gate enables. rows are kept plus one, because the read
  // pointer has already moved past a row when its line is refilled.
  reg [2:0] side_write_pointer;
  reg [SIDE_DEPTH-1:0] side_read_select;
  wire [6*SIDE_DEPTH-1:0] side_row;
  wire [35*SIDE_DEPTH-1:0] side_address;
  wire [8*SIDE_DEPTH-1:0] side_strobe;
  wire [SIDE_DEPTH-1:0] side_sequential;

  generate
    for (i = 0; i < SIDE_DEPTH; i = i + 1) begin : side_entry
      reg [5:0] row;
      reg [34:0] address;
      reg [7:0] strobe;
      reg sequential;
      wire entry_clock;

      xfb_clock_gate entry_gate (
        .clk(clk),
        .enable(to_macro && side_write_pointer == i && side_count != SIDE_DEPTH),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        row <= macro_write_pointer + 6'd1;
        address <= in_address;
        strobe <= in_dword_strobe;
        sequential <= in_sequential;
      end

      assign side_row[6*i +: 6] = row;
      assign side_address[35*i +: 35] = address;
      assign side_strobe[8*i +: 8] = strobe;
      assign side_sequential[i] = sequential;
    end
  endgenerate

  // refilled line
  // a row without a side entry is a full line that follows the line before
  // it. a line with an entry keeps the compare with its previous line, which
  // is the line before it in the head queue too.
  reg [34:0] last_address;
  reg [5:0] side_head_row;
  reg [34:0] refill_address;
  reg [7:0] refill_strobe;
  reg refill_sequential;

  always @(*) begin
    side_head_row = 6'd0;
    for (k = 0; k < SIDE_DEPTH; k = k + 1)
      side_head_row = side_head_row | (side_row[6*k +: 6] & {6{side_read_select[k]}});
  end

  wire side_hit = side_count != 4'd0 && side_head_row == macro_read_pointer;
  wire side_close = read_pending && side_hit;
  wire [34:0] following_address = last_address + 35'd1;

  always @(*) begin
    refill_address = following_address & {35{!side_hit}};
    refill_strobe = {8{!side_hit}};
    refill_sequential = !side_hit;
    for (k = 0; k < SIDE_DEPTH; k = k + 1) begin
      refill_address = refill_address | (side_address[35*k +: 35] & {35{side_read_select[k] && side_hit}});
      refill_strobe = refill_strobe | (side_strobe[8*k +: 8] & {8{side_read_select[k] && side_hit}});
      refill_sequential = refill_sequential | (side_sequential[k] && side_read_select[k] && side_hit);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      macro_write_pointer <= 6'd0;
      macro_read_pointer <= 6'd0;
      side_write_pointer <= 3'd0;
      side_read_select <= {{SIDE_DEPTH-1{1'b0}}, 1'b1};
      read_pending <= 1'b0;
    end else begin
      if (to_macro)
        macro_write_pointer <= macro_write_pointer + 6'd1;
      if (macro_read)
        macro_read_pointer <= macro_read_pointer + 6'd1;
      if (side_open)
        side_write_pointer <= side_write_pointer + 3'd1;
      if (side_close)
        side_read_select <= {side_read_select[SIDE_DEPTH-2:0], side_read_select[SIDE_DEPTH-1]};
      read_pending <= macro_read;
    end
  end

  // head queue
  // each fill source has an enable of its own instead of one select and its
  // inverse, which synthesis maps to one and-or cell a bit.
  reg [1:0] head_write_pointer;
  reg [HEAD_DEPTH-1:0] head_read_select;
  wire [35*HEAD_DEPTH-1:0] head_address;
  wire [8*HEAD_DEPTH-1:0] head_strobe;
  wire [256*HEAD_DEPTH-1:0] head_data;
  wire [HEAD_DEPTH-1:0] head_link;

  wire fill = read_pending || to_head;
  wire [34:0] fill_address = (refill_address & {35{read_pending}}) | (in_address & {35{to_head}});
  wire [7:0] fill_strobe = (refill_strobe & {8{read_pending}}) | (in_dword_strobe & {8{to_head}});
  wire [255:0] fill_data = (macro_read_data & {256{read_pending}}) | (in_data & {256{to_head}});
  wire fill_sequential = (refill_sequential && read_pending) || (in_sequential && to_head);
  wire fill_link = fill_sequential && fill_address[6:0] != 7'd0;

  generate
    for (i = 0; i < HEAD_DEPTH; i = i + 1) begin : head_entry
      reg [34:0] address;
      reg [7:0] strobe;
      reg [255:0] data;
      reg link;
      wire entry_clock;

      xfb_clock_gate entry_gate (
        .clk(clk),
        .enable(fill && head_write_pointer == i),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        address <= fill_address;
        strobe <= fill_strobe;
        data <= fill_data;
        link <= fill_link;
      end

      assign head_address[35*i +: 35] = address;
      assign head_strobe[8*i +: 8] = strobe;
      assign head_data[256*i +: 256] = data;
      assign head_link[i] = link;
    end
  endgenerate

  // last line into the head queue
  wire last_clock;

  xfb_clock_gate last_gate (
    .clk(clk),
    .enable(fill),
    .scan_en(scan_en),
    .gated_clk(last_clock)
  );

  always @(posedge last_clock) begin
    last_address <= fill_address;
  end

  // counts
  wire [2:0] head_count_next = head_count + {2'b00, fill} - {2'b00, beat_pop};
  wire [6:0] macro_count_next = macro_count + {6'd0, to_macro} - {6'd0, macro_read};
  wire [3:0] side_count_next = side_count + {3'b000, side_open} - {3'b000, side_close};

  always @(posedge clk) begin
    if (reset) begin
      head_count <= 3'd0;
      macro_count <= 7'd0;
      side_count <= 4'd0;
    end else begin
      head_count <= head_count_next;
      macro_count <= macro_count_next;
      side_count <= side_count_next;
    end
  end

  // head line
  wire [HEAD_DEPTH-1:0] second_select = {head_read_select[HEAD_DEPTH-2:0], head_read_select[HEAD_DEPTH-1]};

  always @(posedge clk) begin
    if (reset) begin
      head_write_pointer <= 2'd0;
      head_read_select <= {{HEAD_DEPTH-1{1'b0}}, 1'b1};
    end else begin
      if (fill)
        head_write_pointer <= head_write_pointer + 2'd1;
      if (beat_pop)
        head_read_select <= second_select;
    end
  end

  // the head line is shown only while it is popped, so the master can OR the four slots' beats. the
  // gated selects are kept, which leaves beat_pop with four loads more on its way to the head room.
  (* keep *) wire [HEAD_DEPTH-1:0] pop_select = head_read_select & {HEAD_DEPTH{beat_pop}};
  reg [7:0] front_strobe;
  reg [255:0] front_data;

  always @(*) begin
    front_strobe = 8'd0;
    front_data = 256'd0;
    for (k = 0; k < HEAD_DEPTH; k = k + 1) begin
      front_strobe = front_strobe | (head_strobe[8*k +: 8] & {8{pop_select[k]}});
      front_data = front_data | (head_data[256*k +: 256] & {256{pop_select[k]}});
    end
  end

  // burst descriptor
  // the burst opens at the first line not yet taken, so the next burst is
  // offered while the lines of the one before it are popped. an arriving
  // line is offered at once when every line in the head queue is taken,
  // since it lands in the offered entry at the same edge.
  reg [2:0] offer_count;
  reg [HEAD_DEPTH-1:0] offer_select;
  reg [34:0] offer_address;

  wire [HEAD_DEPTH-1:0] offer_second = {offer_select[HEAD_DEPTH-2:0], offer_select[HEAD_DEPTH-1]};
  wire [HEAD_DEPTH-1:0] offer_third = {offer_second[HEAD_DEPTH-2:0], offer_second[HEAD_DEPTH-1]};
  wire [HEAD_DEPTH-1:0] offer_fourth = {offer_third[HEAD_DEPTH-2:0], offer_third[HEAD_DEPTH-1]};

  // while the master holds this slot's burst as its candidate, the burst
  // behind it is shown instead, counted from the length the candidate holds
  wire [2:0] held_lines = {1'b0, burst_take_length} + 3'd1;
  reg [HEAD_DEPTH-1:0] behind_select;

  always @(*) begin
    case (burst_take_length)
      2'd0: behind_select = offer_second;
      2'd1: behind_select = offer_third;
      2'd2: behind_select = offer_fourth;
      default: behind_select = offer_select;
    endcase
  end

  wire [HEAD_DEPTH-1:0] show_select = offer_held ? behind_select : offer_select;
  wire [2:0] show_count = offer_held ? (offer_count > held_lines ? offer_count - held_lines : 3'd0) : offer_count;

  always @(*) begin
    offer_address = 35'd0;
    for (k = 0; k < HEAD_DEPTH; k = k + 1)
      offer_address = offer_address | (head_address[35*k +: 35] & {35{show_select[k]}});
  end

  wire offer_empty = show_count == 3'd0;
  wire bypass = to_head && offer_empty && (!offer_held || offer_count == held_lines);
  wire [HEAD_DEPTH-1:0] show_second = {show_select[HEAD_DEPTH-2:0], show_select[HEAD_DEPTH-1]};
  wire [HEAD_DEPTH-1:0] show_third = {show_second[HEAD_DEPTH-2:0], show_second[HEAD_DEPTH-1]};
  wire [HEAD_DEPTH-1:0] show_fourth = {show_third[HEAD_DEPTH-2:0], show_third[HEAD_DEPTH-1]};
  wire run_one = show_count > 3'd1 && (head_link & show_second) != 4'd0;
  wire run_two = run_one && show_count > 3'd2 && (head_link & show_third) != 4'd0;
  wire run_three = run_two && show_count > 3'd3 && (head_link & show_fourth) != 4'd0;

  assign burst_valid = !offer_empty || bypass;
  assign burst_address = offer_empty ? in_address : offer_address;
  assign burst_length = run_three ? 2'd3 : (run_two ? 2'd2 : (run_one ? 2'd1 : 2'd0));

  // a held burst takes one more line when the line behind it links on,
  // since lines enter F one a cycle
  assign burst_grows = offer_held && !offer_empty && (head_link & show_select) != 4'd0;
  assign beat_data = front_data;

  generate
    for (i = 0; i < 8; i = i + 1) begin : beat_dword
      assign beat_strobe[4*i +: 4] = {4{front_strobe[i]}};
    end
  endgenerate

  // taken lines stay in the head queue until they are popped
  wire [2:0] offer_taken = burst_take ? {1'b0, burst_take_length} + 3'd1 : 3'd0;

  always @(posedge clk) begin
    if (reset) begin
      offer_count <= 3'd0;
      offer_select <= {{HEAD_DEPTH-1{1'b0}}, 1'b1};
    end else begin
      offer_count <= offer_count + {2'b00, fill} - offer_taken;
      if (burst_take) begin
        case (burst_take_length)
          2'd0: offer_select <= offer_second;
          2'd1: offer_select <= offer_third;
          2'd2: offer_select <= offer_fourth;
          default: offer_select <= offer_select;
        endcase
      end
    end
  end

  // lines not yet taken into a burst, counting one that arrives this cycle
  reg [6:0] untaken;
  wire [6:0] untaken_arrived = untaken + {6'd0, in_valid};
  wire [6:0] untaken_taken = burst_take ? {5'd0, burst_take_length} + 7'd1 : 7'd0;

  always @(posedge clk) begin
    if (reset)
      untaken <= 7'd0;
    else
      untaken <= untaken_arrived - untaken_taken;
  end

  assign lines_queued = untaken_arrived;

  // throttle
  // the hold also rises when F fills with lines that would open side entries
  // while a visibility burst is granted ahead of them and no other slot has
  // lines. the stitcher then pauses before the first line spills, and most of
  // the lines still in flight find room in F as it drains, rather than in the
  // macro, whose port refills F only between arriving lines.
  wire head_full = head_count_next == HEAD_DEPTH && previous_side && vis_ahead;

  always @(posedge clk) begin
    if (reset)
      hold <= 1'b0;
    else
      hold <= macro_count_next > MACRO_DEPTH - MARGIN || side_count_next > SIDE_HOLD || head_full;
  end

endmodule
