module anafi_xfb #(
  parameter NUM_LANES = 2
) (
  input clk,
  input rst_n,
  input scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0] scan_out,

  input sc0_valid,
  output sc0_ready,
  input [127:0] sc0_data,
  input sc0_last,

  input sc1_valid,
  output sc1_ready,
  input [127:0] sc1_data,
  input sc1_last,

  input sc2_valid,
  output sc2_ready,
  input [127:0] sc2_data,
  input sc2_last,

  input sc3_valid,
  output sc3_ready,
  input [127:0] sc3_data,
  input sc3_last,

  input cmd_valid,
  output cmd_ready,
  input [63:0] cmd_data,
  input cmd_last,

  output rsp_valid,
  input rsp_ready,
  output [63:0] rsp_data,
  output rsp_last,

  input vis_awvalid,
  output vis_awready,
  input [39:0] vis_awaddr,
  input [7:0] vis_awlen,
  input [2:0] vis_awsize,
  input [1:0] vis_awburst,
  input vis_wvalid,
  output vis_wready,
  input [255:0] vis_wdata,
  input [31:0] vis_wstrb,
  input vis_wlast,
  output vis_bvalid,
  input vis_bready,
  output [1:0] vis_bresp,

  output axi_awvalid,
  input axi_awready,
  output [1:0] axi_awid,
  output [39:0] axi_awaddr,
  output [7:0] axi_awlen,
  output [2:0] axi_awsize,
  output [1:0] axi_awburst,
  output axi_wvalid,
  input axi_wready,
  output [255:0] axi_wdata,
  output [31:0] axi_wstrb,
  output axi_wlast,
  input axi_bvalid,
  output axi_bready,
  input [1:0] axi_bid,
  input [1:0] axi_bresp
);

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // reset
  wire reset;
  wire [3:0] ingress_reset;
  wire stitcher_reset;
  wire crossbar_reset;
  wire [NUM_LANES-1:0] lane_reset;
  wire counters_reset;
  wire [3:0] staging_reset;
  wire axi_master_reset;
  wire decode_reset;
  wire query_reset;

  xfb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  xfb_reset_tree #(
    .NUM_LANES(NUM_LANES)
  ) u_reset_tree (
    .clk(clk),
    .reset(reset),
    .ingress_reset(ingress_reset),
    .stitcher_reset(stitcher_reset),
    .crossbar_reset(crossbar_reset),
    .lane_reset(lane_reset),
    .counters_reset(counters_reset),
    .staging_reset(staging_reset),
    .axi_master_reset(axi_master_reset),
    .decode_reset(decode_reset),
    .query_reset(query_reset)
  );

  // chunk tables and rings, core c at slice c
  wire [3:0] head_valid;
  wire [39:0] head_draw;
  wire [63:0] head_index;
  wire [19:0] head_count;
  wire [3:0] head_last;
  wire [3:0] next_valid;
  wire [39:0] next_draw;
  wire [63:0] next_index;
  wire [19:0] next_count;
  wire [3:0] next_last;
  wire [3:0] pop;
  wire [3:0] read_enable;
  wire [31:0] read_address;
  wire [511:0] read_data;
  wire [35:0] write_pointer;
  wire [35:0] release_pointer;
  wire [3:0] error_chunk_order;
  wire [3:0] error_chunk_length;

  xfb_ingress u_ingress0 (
    .clk(clk),
    .reset(ingress_reset[0]),
    .scan_en(scan_en),
    .link_valid(sc0_valid),
    .link_ready(sc0_ready),
    .link_data(sc0_data),
    .link_last(sc0_last),
    .head_valid(head_valid[0]),
    .head_draw(head_draw[0+:10]),
    .head_index(head_index[0+:16]),
    .head_count(head_count[0+:5]),
    .head_last(head_last[0]),
    .next_valid(next_valid[0]),
    .next_draw(next_draw[0+:10]),
    .next_index(next_index[0+:16]),
    .next_count(next_count[0+:5]),
    .next_last(next_last[0]),
    .pop(pop[0]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0+:8]),
    .read_data(read_data[0+:128]),
    .write_pointer(write_pointer[0+:9]),
    .release_pointer(release_pointer[0+:9]),
    .error_order(error_chunk_order[0]),
    .error_length(error_chunk_length[0])
  );

  xfb_ingress u_ingress1 (
    .clk(clk),
    .reset(ingress_reset[1]),
    .scan_en(scan_en),
    .link_valid(sc1_valid),
    .link_ready(sc1_ready),
    .link_data(sc1_data),
    .link_last(sc1_last),
    .head_valid(head_valid[1]),
    .head_draw(head_draw[10+:10]),
    .head_index(head_index[16+:16]),
    .head_count(head_count[5+:5]),
    .head_last(head_last[1]),
    .next_valid(next_valid[1]),
    .next_draw(next_draw[10+:10]),
    .next_index(next_index[16+:16]),
    .next_count(next_count[5+:5]),
    .next_last(next_last[1]),
    .pop(pop[1]),
    .read_enable(read_enable[1]),
    .read_address(read_address[8+:8]),
    .read_data(read_data[128+:128]),
    .write_pointer(write_pointer[9+:9]),
    .release_pointer(release_pointer[9+:9]),
    .error_order(error_chunk_order[1]),
    .error_length(error_chunk_length[1])
  );

  xfb_ingress u_ingress2 (
    .clk(clk),
    .reset(ingress_reset[2]),
    .scan_en(scan_en),
    .link_valid(sc2_valid),
    .link_ready(sc2_ready),
    .link_data(sc2_data),
    .link_last(sc2_last),
    .head_valid(head_valid[2]),
    .head_draw(head_draw[20+:10]),
    .head_index(head_index[32+:16]),
    .head_count(head_count[10+:5]),
    .head_last(head_last[2]),
    .next_valid(next_valid[2]),
    .next_draw(next_draw[20+:10]),
    .next_index(next_index[32+:16]),
    .next_count(next_count[10+:5]),
    .next_last(next_last[2]),
    .pop(pop[2]),
    .read_enable(read_enable[2]),
    .read_address(read_address[16+:8]),
    .read_data(read_data[256+:128]),
    .write_pointer(write_pointer[18+:9]),
    .release_pointer(release_pointer[18+:9]),
    .error_order(error_chunk_order[2]),
    .error_length(error_chunk_length[2])
  );

  xfb_ingress u_ingress3 (
    .clk(clk),
    .reset(ingress_reset[3]),
    .scan_en(scan_en),
    .link_valid(sc3_valid),
    .link_ready(sc3_ready),
    .link_data(sc3_data),
    .link_last(sc3_last),
    .head_valid(head_valid[3]),
    .head_draw(head_draw[30+:10]),
    .head_index(head_index[48+:16]),
    .head_count(head_count[15+:5]),
    .head_last(head_last[3]),
    .next_valid(next_valid[3]),
    .next_draw(next_draw[30+:10]),
    .next_index(next_index[48+:16]),
    .next_count(next_count[15+:5]),
    .next_last(next_last[3]),
    .pop(pop[3]),
    .read_enable(read_enable[3]),
    .read_address(read_address[24+:8]),
    .read_data(read_data[384+:128]),
    .write_pointer(write_pointer[27+:9]),
    .release_pointer(release_pointer[27+:9]),
    .error_order(error_chunk_order[3]),
    .error_length(error_chunk_length[3])
  );

  // command items
  wire item_valid;
  wire item_ready;
  wire [1:0] item_kind;
  wire [9:0] item_draw;
  wire [15:0] item_chunks;
  wire [7:0] item_tag;
  wire item_rebind;
  wire item_paced;

  // beat issue and tags
  wire issue_valid;
  wire [1:0] issue_core;
  wire [1:0] issue_beat;
  wire issue_draw_end;
  wire issue_paced;
  wire tag_valid;
  wire [1:0] tag_kind;
  wire [7:0] tag_id;
  wire tag_rebind;

  // throttles
  wire hold;
  wire query_busy;
  wire query_fence_busy;
  wire master_fence_busy;
  wire fence_busy;
  wire barrier_busy;
  wire error_stale;
  wire error_last_flag;
  wire error_timeout;
  wire [19:0] progress_limit;

  assign fence_busy = query_fence_busy | master_fence_busy;

  xfb_stitcher u_stitcher (
    .clk(clk),
    .reset(stitcher_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_draw(head_draw),
    .head_index(head_index),
    .head_count(head_count),
    .head_last(head_last),
    .next_valid(next_valid),
    .next_draw(next_draw),
    .next_index(next_index),
    .next_count(next_count),
    .next_last(next_last),
    .pop(pop),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_pointer(write_pointer),
    .release_pointer(release_pointer),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_draw(item_draw),
    .item_chunks(item_chunks),
    .item_tag(item_tag),
    .item_rebind(item_rebind),
    .item_paced(item_paced),
    .issue_valid(issue_valid),
    .issue_core(issue_core),
    .issue_beat(issue_beat),
    .issue_draw_end(issue_draw_end),
    .issue_paced(issue_paced),
    .tag_valid(tag_valid),
    .tag_kind(tag_kind),
    .tag_id(tag_id),
    .tag_rebind(tag_rebind),
    .hold(hold),
    .query_busy(query_busy),
    .fence_busy(fence_busy),
    .barrier_busy(barrier_busy),
    .progress_limit(progress_limit),
    .error_stale(error_stale),
    .error_last_flag(error_last_flag),
    .error_timeout(error_timeout)
  );

  // lane feeds
  wire [NUM_LANES-1:0] lane_valid;
  wire [NUM_LANES-1:0] lane_repeat;
  wire [NUM_LANES*128-1:0] lane_data;
  wire [NUM_LANES*2-1:0] lane_beat;
  wire [NUM_LANES-1:0] lane_draw_end;
  wire [NUM_LANES-1:0] lane_tag_valid;
  wire [NUM_LANES*2-1:0] lane_tag_kind;
  wire [NUM_LANES*8-1:0] lane_tag_id;
  wire [NUM_LANES-1:0] lane_tag_rebind;

  xfb_crossbar #(
    .NUM_LANES(NUM_LANES)
  ) u_crossbar (
    .clk(clk),
    .reset(crossbar_reset),
    .scan_en(scan_en),
    .read_data(read_data),
    .issue_valid(issue_valid),
    .issue_core(issue_core),
    .issue_beat(issue_beat),
    .issue_draw_end(issue_draw_end),
    .issue_paced(issue_paced),
    .tag_valid(tag_valid),
    .tag_kind(tag_kind),
    .tag_id(tag_id),
    .tag_rebind(tag_rebind),
    .lane_valid(lane_valid),
    .lane_repeat(lane_repeat),
    .lane_data(lane_data),
    .lane_beat(lane_beat),
    .lane_draw_end(lane_draw_end),
    .lane_tag_valid(lane_tag_valid),
    .lane_tag_kind(lane_tag_kind),
    .lane_tag_id(lane_tag_id),
    .lane_tag_rebind(lane_tag_rebind)
  );

  // pending set, slot s at slice s
  wire [3:0] pend_enable;
  wire [3:0] pend_rebound;
  wire [159:0] pend_base;
  wire [127:0] pend_size;
  wire [31:0] pend_stride;
  wire [31:0] pend_offset;
  wire [15:0] pend_first;
  wire [15:0] pend_count;
  wire [1:0] pend_primitive;

  // lane outputs, a valid bit for each slot
  /* verilator lint_off UNUSEDSIGNAL */
  wire [NUM_LANES*4-1:0] line_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [NUM_LANES*35-1:0] line_address;
  wire [NUM_LANES*32-1:0] line_strobe;
  wire [NUM_LANES*256-1:0] line_data;

  // every lane loads and passes each tag in the same cycle, so only lane 0's copy is used
  /* verilator lint_off UNUSEDSIGNAL */
  wire [NUM_LANES-1:0] set_loaded;
  wire [NUM_LANES-1:0] out_tag_valid;
  wire [NUM_LANES*2-1:0] out_tag_kind;
  wire [NUM_LANES*8-1:0] out_tag_id;
  wire [NUM_LANES-1:0] out_tag_rebind;
  /* verilator lint_on UNUSEDSIGNAL */

  // counter events, with the slot that each lane serves
  wire [NUM_LANES-1:0] event_generated;
  wire [NUM_LANES-1:0] event_written;
  wire [NUM_LANES-1:0] event_offset;
  wire [NUM_LANES*8-1:0] event_stride;
  wire [NUM_LANES*2-1:0] event_slot;

  // per-slot counters, slot s at slice s
  wire [127:0] primitives_written;
  wire [127:0] primitives_generated;
  wire [127:0] write_offset;
  wire [119:0] next_offset;

  genvar lane;

  generate
    for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : lanes
      xfb_packer_lane #(
        .LANE(lane),
        .NUM_LANES(NUM_LANES)
      ) u_lane (
        .clk(clk),
        .reset(lane_reset[lane]),
        .scan_en(scan_en),
        .in_valid(lane_valid[lane]),
        .in_repeat(lane_repeat[lane]),
        .in_data(lane_data[lane*128+:128]),
        .in_beat(lane_beat[lane*2+:2]),
        .in_draw_end(lane_draw_end[lane]),
        .in_tag_valid(lane_tag_valid[lane]),
        .in_tag_kind(lane_tag_kind[lane*2+:2]),
        .in_tag_id(lane_tag_id[lane*8+:8]),
        .in_tag_rebind(lane_tag_rebind[lane]),
        .set_enable(pend_enable),
        .set_rebound(pend_rebound),
        .set_base(pend_base),
        .set_size(pend_size),
        .set_stride(pend_stride),
        .set_offset(pend_offset),
        .set_first(pend_first),
        .set_count(pend_count),
        .set_primitive(pend_primitive),
        .next_offset(next_offset),
        .set_loaded(set_loaded[lane]),
        .line_valid(line_valid[lane*4+:4]),
        .line_address(line_address[lane*35+:35]),
        .line_strobe(line_strobe[lane*32+:32]),
        .line_data(line_data[lane*256+:256]),
        .out_tag_valid(out_tag_valid[lane]),
        .out_tag_kind(out_tag_kind[lane*2+:2]),
        .out_tag_id(out_tag_id[lane*8+:8]),
        .out_tag_rebind(out_tag_rebind[lane]),
        .event_generated(event_generated[lane]),
        .event_written(event_written[lane]),
        .event_offset(event_offset[lane]),
        .event_stride(event_stride[lane*8+:8]),
        .event_slot(event_slot[lane*2+:2])
      );
    end
  endgenerate

  xfb_slot_counters #(
    .NUM_LANES(NUM_LANES)
  ) u_slot_counters (
    .clk(clk),
    .reset(counters_reset),
    .scan_en(scan_en),
    .event_generated(event_generated),
    .event_written(event_written),
    .event_offset(event_offset),
    .event_stride(event_stride),
    .event_slot(event_slot),
    .set_loaded(set_loaded[0]),
    .set_rebound(pend_rebound),
    .primitives_written(primitives_written),
    .primitives_generated(primitives_generated),
    .write_offset(write_offset),
    .next_offset(next_offset)
  );

  // staging inputs, slot s at slice s
  // the draw tag keeps the lines of a slot in order and one a cycle, also when
  // the slot moves to another lane, so at most one lane has a line for a slot
  // and the lanes' lines are ORed under their valid bits. Lane l serves only
  // slots l and above.
  wire [3:0] staging_valid;
  wire [139:0] staging_address;
  wire [127:0] staging_strobe;
  wire [1023:0] staging_data;

  genvar slot;
  genvar source;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : routes
      localparam SOURCES = slot < NUM_LANES ? slot + 1 : NUM_LANES;

      wire [SOURCES-1:0] hit;

      for (source = 0; source < SOURCES; source = source + 1) begin : sources
        assign hit[source] = line_valid[4*source+slot];
      end

      assign staging_valid[slot] = |hit;

      if (SOURCES == 1) begin : direct
        assign staging_address[35*slot +: 35] = line_address[34:0];
        assign staging_strobe[32*slot +: 32] = line_strobe[31:0];
        assign staging_data[256*slot +: 256] = line_data[255:0];
      end else begin : merged
        reg [34:0] address;
        reg [31:0] strobe;
        reg [255:0] data;
        integer lane_index;

        always @(*) begin
          address = 35'd0;
          strobe = 32'd0;
          data = 256'd0;
          for (lane_index = 0; lane_index < SOURCES; lane_index = lane_index + 1) begin
            address = address | ({35{hit[lane_index]}} & line_address[35*lane_index +: 35]);
            strobe = strobe | ({32{hit[lane_index]}} & line_strobe[32*lane_index +: 32]);
            data = data | ({256{hit[lane_index]}} & line_data[256*lane_index +: 256]);
          end
        end

        assign staging_address[35*slot +: 35] = address;
        assign staging_strobe[32*slot +: 32] = strobe;
        assign staging_data[256*slot +: 256] = data;
      end
    end
  endgenerate

  // staging, slot s at slice s
  wire [3:0] staging_hold;
  wire [3:0] burst_valid;
  wire [139:0] burst_address;
  wire [7:0] burst_length;
  wire [3:0] burst_grows;
  wire [3:0] burst_take;
  wire [7:0] burst_take_length;
  wire [3:0] offer_held;
  wire [3:0] vis_ahead;
  wire [3:0] beat_pop;
  wire [1023:0] beat_data;
  wire [127:0] beat_strobe;
  wire [27:0] lines_queued;

  assign hold = |staging_hold;

  xfb_staging #(
    .SLOT(0)
  ) u_staging0 (
    .clk(clk),
    .reset(staging_reset[0]),
    .scan_en(scan_en),
    .in_valid(staging_valid[0]),
    .in_address(staging_address[0+:35]),
    .in_strobe(staging_strobe[0+:32]),
    .in_data(staging_data[0+:256]),
    .hold(staging_hold[0]),
    .burst_valid(burst_valid[0]),
    .burst_address(burst_address[0+:35]),
    .burst_length(burst_length[0+:2]),
    .burst_grows(burst_grows[0]),
    .burst_take(burst_take[0]),
    .burst_take_length(burst_take_length[0+:2]),
    .offer_held(offer_held[0]),
    .vis_ahead(vis_ahead[0]),
    .beat_pop(beat_pop[0]),
    .beat_data(beat_data[0+:256]),
    .beat_strobe(beat_strobe[0+:32]),
    .lines_queued(lines_queued[0+:7])
  );

  xfb_staging #(
    .SLOT(1)
  ) u_staging1 (
    .clk(clk),
    .reset(staging_reset[1]),
    .scan_en(scan_en),
    .in_valid(staging_valid[1]),
    .in_address(staging_address[35+:35]),
    .in_strobe(staging_strobe[32+:32]),
    .in_data(staging_data[256+:256]),
    .hold(staging_hold[1]),
    .burst_valid(burst_valid[1]),
    .burst_address(burst_address[35+:35]),
    .burst_length(burst_length[2+:2]),
    .burst_grows(burst_grows[1]),
    .burst_take(burst_take[1]),
    .burst_take_length(burst_take_length[2+:2]),
    .offer_held(offer_held[1]),
    .vis_ahead(vis_ahead[1]),
    .beat_pop(beat_pop[1]),
    .beat_data(beat_data[256+:256]),
    .beat_strobe(beat_strobe[32+:32]),
    .lines_queued(lines_queued[7+:7])
  );

  xfb_staging #(
    .SLOT(2)
  ) u_staging2 (
    .clk(clk),
    .reset(staging_reset[2]),
    .scan_en(scan_en),
    .in_valid(staging_valid[2]),
    .in_address(staging_address[70+:35]),
    .in_strobe(staging_strobe[64+:32]),
    .in_data(staging_data[512+:256]),
    .hold(staging_hold[2]),
    .burst_valid(burst_valid[2]),
    .burst_address(burst_address[70+:35]),
    .burst_length(burst_length[4+:2]),
    .burst_grows(burst_grows[2]),
    .burst_take(burst_take[2]),
    .burst_take_length(burst_take_length[4+:2]),
    .offer_held(offer_held[2]),
    .vis_ahead(vis_ahead[2]),
    .beat_pop(beat_pop[2]),
    .beat_data(beat_data[512+:256]),
    .beat_strobe(beat_strobe[64+:32]),
    .lines_queued(lines_queued[14+:7])
  );

  xfb_staging #(
    .SLOT(3)
  ) u_staging3 (
    .clk(clk),
    .reset(staging_reset[3]),
    .scan_en(scan_en),
    .in_valid(staging_valid[3]),
    .in_address(staging_address[105+:35]),
    .in_strobe(staging_strobe[96+:32]),
    .in_data(staging_data[768+:256]),
    .hold(staging_hold[3]),
    .burst_valid(burst_valid[3]),
    .burst_address(burst_address[105+:35]),
    .burst_length(burst_length[6+:2]),
    .burst_grows(burst_grows[3]),
    .burst_take(burst_take[3]),
    .burst_take_length(burst_take_length[6+:2]),
    .offer_held(offer_held[3]),
    .vis_ahead(vis_ahead[3]),
    .beat_pop(beat_pop[3]),
    .beat_data(beat_data[768+:256]),
    .beat_strobe(beat_strobe[96+:32]),
    .lines_queued(lines_queued[21+:7])
  );

  // l2 master
  wire fence_done_valid;
  wire [7:0] fence_done_tag;
  wire error_write;

  xfb_axi_master u_axi_master (
    .clk(clk),
    .reset(axi_master_reset),
    .scan_en(scan_en),
    .burst_valid(burst_valid),
    .burst_address(burst_address),
    .burst_length(burst_length),
    .burst_grows(burst_grows),
    .burst_take(burst_take),
    .burst_take_length(burst_take_length),
    .offer_held(offer_held),
    .vis_ahead(vis_ahead),
    .beat_pop(beat_pop),
    .beat_data(beat_data),
    .beat_strobe(beat_strobe),
    .lines_queued(lines_queued),
    .tag_valid(out_tag_valid[0]),
    .tag_kind(out_tag_kind[1:0]),
    .tag_id(out_tag_id[7:0]),
    .tag_rebind(out_tag_rebind[0]),
    .fence_done_valid(fence_done_valid),
    .fence_done_tag(fence_done_tag),
    .fence_busy(master_fence_busy),
    .barrier_busy(barrier_busy),
    .error_write(error_write),
    .vis_awvalid(vis_awvalid),
    .vis_awready(vis_awready),
    .vis_awaddr(vis_awaddr),
    .vis_awlen(vis_awlen),
    .vis_awsize(vis_awsize),
    .vis_awburst(vis_awburst),
    .vis_wvalid(vis_wvalid),
    .vis_wready(vis_wready),
    .vis_wdata(vis_wdata),
    .vis_wstrb(vis_wstrb),
    .vis_wlast(vis_wlast),
    .vis_bvalid(vis_bvalid),
    .vis_bready(vis_bready),
    .vis_bresp(vis_bresp),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  // commands
  wire error_opcode;
  wire error_command_length;
  wire error_field;

  xfb_cmd_decode #(
    .NUM_LANES(NUM_LANES)
  ) u_cmd_decode (
    .clk(clk),
    .reset(decode_reset),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .pend_enable(pend_enable),
    .pend_rebound(pend_rebound),
    .pend_base(pend_base),
    .pend_size(pend_size),
    .pend_stride(pend_stride),
    .pend_offset(pend_offset),
    .pend_first(pend_first),
    .pend_count(pend_count),
    .pend_primitive(pend_primitive),
    .set_loaded(set_loaded[0]),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_draw(item_draw),
    .item_chunks(item_chunks),
    .item_tag(item_tag),
    .item_rebind(item_rebind),
    .item_paced(item_paced),
    .error_opcode(error_opcode),
    .error_length(error_command_length),
    .error_field(error_field),
    .progress_limit(progress_limit)
  );

  // responses
  xfb_query u_query (
    .clk(clk),
    .reset(query_reset),
    .scan_en(scan_en),
    .issue_tag_valid(tag_valid),
    .issue_tag_kind(tag_kind),
    .tag_valid(out_tag_valid[0]),
    .tag_kind(out_tag_kind[1:0]),
    .tag_id(out_tag_id[7:0]),
    .primitives_written(primitives_written),
    .primitives_generated(primitives_generated),
    .write_offset(write_offset),
    .fence_done_valid(fence_done_valid),
    .fence_done_tag(fence_done_tag),
    .error_chunk_order(error_chunk_order),
    .error_chunk_length(error_chunk_length),
    .error_stale(error_stale),
    .error_last_flag(error_last_flag),
    .error_timeout(error_timeout),
    .error_opcode(error_opcode),
    .error_command_length(error_command_length),
    .error_field(error_field),
    .error_write(error_write),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .query_busy(query_busy),
    .fence_busy(query_fence_busy)
  );

endmodule
