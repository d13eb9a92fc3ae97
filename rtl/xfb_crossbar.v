module xfb_crossbar #(
  parameter NUM_LANES = 4
) (
  input clk,
  input reset,
  input scan_en,
  input [511:0] read_data,
  input issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input [1:0] issue_core,
  /* verilator lint_on UNUSEDSIGNAL */
  input [1:0] issue_beat,
  input issue_draw_end,
  input issue_paced,
  input tag_valid,
  input [1:0] tag_kind,
  input [7:0] tag_id,
  input tag_rebind,
  output [NUM_LANES-1:0] lane_valid,
  output [NUM_LANES-1:0] lane_repeat,
  output [NUM_LANES*128-1:0] lane_data,
  output [NUM_LANES*2-1:0] lane_beat,
  output [NUM_LANES-1:0] lane_draw_end,
  output [NUM_LANES-1:0] lane_tag_valid,
  output [NUM_LANES*2-1:0] lane_tag_kind,
  output [NUM_LANES*8-1:0] lane_tag_id,
  output [NUM_LANES-1:0] lane_tag_rebind
);

  // issue delayed to the read data
  reg read_valid;
  reg [1:0] read_beat;
  reg read_draw_end;
  reg read_paced;
  reg read_tag_valid;
  reg [1:0] held_kind;
  reg [7:0] held_id;
  reg held_rebind;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_tag_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_tag_valid <= tag_valid;
    end
  end

  always @(posedge clk) begin
    read_beat <= issue_beat;
    read_draw_end <= issue_draw_end;
    read_paced <= issue_paced;
  end

  // tags are at least two cycles apart, so one register holds the fields for both stages
  wire tag_clock;
  xfb_clock_gate tag_gate (
    .clk(clk),
    .enable(tag_valid),
    .scan_en(scan_en),
    .gated_clk(tag_clock)
  );

  always @(posedge tag_clock) begin
    held_kind <= tag_kind;
    held_id <= tag_id;
    held_rebind <= tag_rebind;
  end

  // select
  // a core's read data is zero unless it was read, so the four are ORed
  reg select_valid;
  reg select_tag_valid;
  reg [127:0] select_data;
  reg [1:0] select_beat;
  reg select_draw_end;
  reg select_paced;

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_tag_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
      select_tag_valid <= read_tag_valid;
    end
  end

  wire select_clock;
  xfb_clock_gate select_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(select_clock)
  );

  always @(posedge select_clock) begin
    select_data <= read_data[0 +: 128] | read_data[128 +: 128] | read_data[256 +: 128] | read_data[384 +: 128];
    select_beat <= read_beat;
    select_draw_end <= read_draw_end;
    select_paced <= read_paced;
  end

  // lane copy
  // every lane takes the same beat and tag, so one register set feeds them all
  reg copy_valid;
  reg copy_tag;
  reg [127:0] copy_data;
  reg [1:0] copy_beat;
  reg copy_draw_end;
  reg [1:0] copy_kind;
  reg [7:0] copy_id;
  reg copy_rebind;
  reg copy_paced;
  reg copy_repeated;

  // a paced beat is held for a second cycle, marked as the repeat
  wire again = NUM_LANES < 4 && copy_valid && copy_paced && !copy_repeated;

  always @(posedge clk) begin
    if (reset) begin
      copy_valid <= 1'b0;
      copy_tag <= 1'b0;
      copy_repeated <= 1'b0;
    end else begin
      copy_valid <= select_valid || again;
      copy_tag <= select_tag_valid;
      copy_repeated <= again;
    end
  end

  wire data_clock;
  xfb_clock_gate data_gate (
    .clk(clk),
    .enable(select_valid),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always @(posedge data_clock) begin
    copy_data <= select_data;
    copy_beat <= select_beat;
    copy_draw_end <= select_draw_end;
    copy_paced <= select_paced;
  end

  wire tag_copy_clock;
  xfb_clock_gate tag_copy_gate (
    .clk(clk),
    .enable(select_tag_valid),
    .scan_en(scan_en),
    .gated_clk(tag_copy_clock)
  );

  always @(posedge tag_copy_clock) begin
    copy_kind <= held_kind;
    copy_id <= held_id;
    copy_rebind <= held_rebind;
  end

  genvar lane;
  generate
    for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : lane_feed
      assign lane_valid[lane] = copy_valid;
      assign lane_repeat[lane] = copy_repeated;
      assign lane_data[lane*128 +: 128] = copy_data;
      assign lane_beat[lane*2 +: 2] = copy_beat;
      assign lane_draw_end[lane] = copy_draw_end;
      assign lane_tag_valid[lane] = copy_tag;
      assign lane_tag_kind[lane*2 +: 2] = copy_kind;
      assign lane_tag_id[lane*8 +: 8] = copy_id;
      assign lane_tag_rebind[lane] = copy_rebind;
    end
  endgenerate

endmodule
