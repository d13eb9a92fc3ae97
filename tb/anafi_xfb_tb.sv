`timescale 1ns/1ps

module anafi_xfb_tb #(
  parameter int NUM_LANES = 2
);
  import xfb_ref_model::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic [3:0] sc_valid = '0;
  wire [3:0] sc_ready;
  logic [127:0] sc_data [4];
  logic [3:0] sc_last = '0;

  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = '0;
  logic cmd_last = 1'b0;

  wire rsp_valid;
  logic rsp_ready = 1'b0;
  wire [63:0] rsp_data;
  wire rsp_last;

  logic vis_awvalid = 1'b0;
  wire vis_awready;
  logic [39:0] vis_awaddr = '0;
  logic [7:0] vis_awlen = '0;
  logic [2:0] vis_awsize = 3'd5;
  logic [1:0] vis_awburst = 2'd1;
  logic vis_wvalid = 1'b0;
  wire vis_wready;
  logic [255:0] vis_wdata = '0;
  logic [31:0] vis_wstrb = '0;
  logic vis_wlast = 1'b0;
  wire vis_bvalid;
  logic vis_bready = 1'b0;
  wire [1:0] vis_bresp;

  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [1:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [1:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;

  anafi_xfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sc0_valid(sc_valid[0]),
    .sc0_ready(sc_ready[0]),
    .sc0_data(sc_data[0]),
    .sc0_last(sc_last[0]),
    .sc1_valid(sc_valid[1]),
    .sc1_ready(sc_ready[1]),
    .sc1_data(sc_data[1]),
    .sc1_last(sc_last[1]),
    .sc2_valid(sc_valid[2]),
    .sc2_ready(sc_ready[2]),
    .sc2_data(sc_data[2]),
    .sc2_last(sc_last[2]),
    .sc3_valid(sc_valid[3]),
    .sc3_ready(sc_ready[3]),
    .sc3_data(sc_data[3]),
    .sc3_last(sc_last[3]),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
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

  // clock and run control
  real period_ns = 0.9375;
  string test_name = "workload";
  string tests [$];
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int failures = 0;
  int failures_before = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  bit stop_requested = 0;
  bit trace = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= 12)
      $display("BENCH FAIL %s (cycle %0d)", what, cycle);
    if (failures == 12)
      stop_requested = 1;
  endtask

  // random numbers
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int i = 0; i < 8; i++)
      line[32*i +: 32] = rnd();
    return line;
  endfunction

  // link pacing
  localparam int P_CORE = 0;
  localparam int P_CMD = 4;
  localparam int P_RSP = 5;
  localparam int P_VIS_AW = 6;
  localparam int P_VIS_W = 7;
  localparam int P_VIS_B = 8;
  localparam int P_L2_AW = 9;
  localparam int P_L2_W = 10;
  localparam int PACES = 11;

  int pace_on [PACES];
  int pace_stall [PACES];
  int pace_stall_min [PACES];
  int pace_stall_max [PACES];
  int pace_left [PACES];
  bit pace_hold [PACES];
  bit pace_follow [PACES];

  function automatic bit pace_go(int i);
    if (pace_hold[i])
      return 0;
    if (pace_left[i] > 0) begin
      pace_left[i]--;
      return 0;
    end
    if (pace_stall[i] > 0 && (rnd() % 1000) < pace_stall[i]) begin
      pace_left[i] = range(pace_stall_min[i], pace_stall_max[i]);
      return 0;
    end
    return (rnd() % 100) < pace_on[i];
  endfunction

  function automatic void pace_set(int i, int on, int stall, int stall_min, int stall_max);
    pace_on[i] = on;
    pace_stall[i] = stall;
    pace_stall_min[i] = stall_min;
    pace_stall_max[i] = stall_max;
    pace_left[i] = 0;
    pace_follow[i] = 0;
  endfunction

  // A partner that raises ready only once it sees valid is legal, and it stops a source that waits for ready.
  function automatic bit ready_go(int i, logic valid);
    return pace_go(i) && (!pace_follow[i] || valid);
  endfunction

  // reference model and scoreboard
  xfb_model model = new();
  logic [7:0] salt = 8'h5A;
  logic [8:0] status_model = '0;
  bit error_mode = 0;
  int error_packets = 0;
  longint error_cycle = -1;
  logic [8:0] error_status = '0;
  bit quiet_checks = 0;

  longint ver_dword [$];
  logic [31:0] ver_value [$];
  int ver_draw [$];
  int ver_vertex [$];
  byte ver_beat [$];
  byte ver_state [$];
  int ver_next [$];
  int dword_head [longint];
  int dword_tail [longint];
  int dword_last [longint];
  logic [31:0] memory [longint];
  int memory_writer [longint];
  longint total_versions = 0;
  longint acked_versions = 0;

  int draw_expected [$];
  int draw_acked [$];
  longint draw_final_cycle [$];
  longint draw_last_write [$];
  int draws_complete = 0;
  longint beat_cycle [$];
  int next_vertex = 0;
  int draw_sequence = 0;

  // traffic queues
  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic is_data;
    logic final_beat;
    logic [1:0] beat;
    logic [31:0] vertex;
    logic [31:0] draw;
  } core_beat_t;

  core_beat_t core_queue [4][$];
  logic [64:0] cmd_queue [$];
  longint cmd_accept_cycle = -1;
  int round_robin = 0;

  // response expectations
  logic [7:0] query_tag [$];
  logic [63:0] query_result [$];
  int queries_issued = 0;
  int queries_returned = 0;
  logic [7:0] fence_tag [$];
  int fence_draws [$];
  int fence_queries [$];
  logic [63:0] rsp_packet [$];
  bit rsp_waiting = 0;
  logic [63:0] rsp_held_data;
  logic rsp_held_last;

  // visibility writer
  logic [39:0] plan_address [$];
  int plan_length [$];
  bit vis_auto = 0;
  int vis_auto_length = -1;
  longint vis_auto_base = 40'h80_0000_0000;
  longint vis_auto_span = 1 << 20;
  int vis_strobe_mode = 0;
  int vis_w_spacing = 0;
  int vis_w_wait = 0;

  logic [39:0] vis_address [$];
  int vis_length [$];
  longint vis_accept_cycle [$];
  longint vis_wdone_cycle [$];
  longint vis_l2_cycle [$];
  logic [1:0] vis_l2_resp [$];
  logic [255:0] vis_beat_data [$];
  logic [31:0] vis_beat_strobe [$];
  int vis_count = 0;
  int vis_w_index = 0;
  int vis_w_beat = 0;
  int vis_l2_done = 0;
  int vis_b_done = 0;
  int vis_forward_aw = 0;
  int vis_forward_w = 0;
  bit vis_b_waiting = 0;
  logic [1:0] vis_b_held;
  int vis_max_l2_outstanding = 0;
  int vis_max_b_outstanding = 0;

  // level-two memory port
  int l2_b_min [2] = '{4, 4};
  int l2_b_max [2] = '{16, 16};
  int l2_b_gap [2] = '{0, 0};
  longint l2_b_last [2] = '{0, 0};
  bit l2_error_capture = 0;
  int l2_error_vis_percent = 0;

  int pend_id [$];
  logic [39:0] pend_address [$];
  int pend_length [$];
  longint pend_aw_cycle [$];
  int pend_vis [$];
  int pend_hazard_first [$];
  int pend_beats = 0;
  int pend_versions = 0;

  longint resp_due [2][$];
  int resp_versions [$];
  int resp_vis [$];
  int capture_versions [$];
  bit b_holding = 0;
  int b_holding_id = 0;

  // L2 that takes a burst's AW only after it has seen the burst's first W beat, as AXI4 allows
  bit l2_aw_after_w = 0;
  logic [255:0] early_data [$];
  logic [31:0] early_strobe [$];
  logic early_last [$];
  longint early_cycle [$];
  int l2_aw_taken = 0;
  int l2_first_beats = 0;
  bit l2_first_shown = 0;
  bit l2_inside_burst = 0;
  int l2_early_beats = 0;
  longint l2_handshake_cycle = 0;
  longint core_handshake_cycle = 0;

  logic aw_prev_wait = 0;
  logic [54:0] aw_prev_payload;
  logic w_prev_wait = 0;
  logic [288:0] w_prev_payload;
  int capture_run = 0;
  int capture_run_peak = 0;

  // A visibility burst counts as waiting from this many cycles after its last beat was taken on vis_w, which
  // covers the input register and the grant.
  localparam int VIS_SETTLE = 6;

  // W cycles with L2 ready and no beat while a visibility burst waits
  bit check_w_idle = 0;
  int w_idle_cycles = 0;
  longint w_idle_first = -1;
  longint capture_bytes = 0;
  longint throughput_cycle [$];
  longint throughput_bytes [$];
  bit record_throughput = 0;
  longint vis_beat_cycle [$];

  // W cycles with L2 ready and no beat while the oldest visibility burst with no beat on W yet has had its
  // address and all its beats inside the block for VIS_WAIT cycles
  localparam int VIS_WAIT = 4;
  bit check_vis_wait = 0;
  int vis_started = 0;
  int vis_wait_idle = 0;
  longint vis_wait_idle_first = -1;
  longint vis_wait_idle_cycle [$];

  // writes that overtake a later draw's, counted by a test that judges them once
  bit count_overtakes = 0;
  int overtaken_dwords = 0;

  // capture beats on W ahead of a waiting visibility burst's first beat
  // A burst waits from the edge after the later of its last vis_w beat and the previous visibility burst's
  // last W beat.
  bit check_vis_ahead = 0;
  int vis_ahead = 0;
  int vis_ahead_peak_low = 0;
  int vis_ahead_peak_high = 0;
  int vis_ahead_bursts = 0;
  longint vis_ahead_first_aw = -1;
  longint vis_last_w_cycle = -1;
  longint w_low_cycle = -1;
  longint vis_sent_cycle [$];

  // capture beats kept for the runs that judge lines and bursts
  bit log_beats = 0;
  int burst_serial = 0;
  int log_burst [$];
  longint log_line [$];
  int log_draw [$];
  int log_vertex [$];
  int log_dwords [$];
  bit log_mixed [$];
  longint log_cycle [$];

  // reset window
  int low_edges = 0;
  int high_edges = 1000;

  // draws and commands
  function automatic void push_command(logic [63:0] data, bit last);
    cmd_queue.push_back({last, data});
  endfunction

  function automatic void send_bind(int slot, logic [39:0] base, logic [31:0] size);
    push_command(bind_beat0(slot, size), 0);
    push_command(bind_beat1(base), 1);
    model.bind_slot(slot, size, base);
  endfunction

  function automatic void send_layout(int slot, int stride, int offset, int first, int count);
    push_command(layout_beat(slot, stride, offset, first, count), 1);
    model.set_layout(slot, stride, offset, first, count);
  endfunction

  function automatic void send_limit(int cycles);
    push_command(limit_beat(cycles), 1);
    model.set_limit(cycles);
  endfunction

  function automatic void send_query();
    logic [63:0] result [8];
    logic [7:0] tag;
    tag = 8'(rnd());
    push_command(tag_beat(OP_QUERY, tag), 1);
    model.query(result);
    query_tag.push_back(tag);
    for (int i = 0; i < 8; i++)
      query_result.push_back(result[i]);
    queries_issued++;
  endfunction

  function automatic void send_fence();
    logic [7:0] tag;
    tag = 8'(rnd());
    push_command(tag_beat(OP_FENCE, tag), 1);
    fence_tag.push_back(tag);
    fence_draws.push_back(draw_expected.size());
    fence_queries.push_back(queries_issued);
  endfunction

  function automatic void add_version(placement_t p, int draw);
    int v;
    longint d;
    v = ver_dword.size();
    d = longint'(p.address >> 2);
    ver_dword.push_back(d);
    ver_value.push_back(p.value);
    ver_draw.push_back(draw);
    ver_vertex.push_back(int'(p.vertex));
    ver_beat.push_back(byte'(p.dword >> 2));
    ver_state.push_back(0);
    ver_next.push_back(-1);
    if (dword_tail.exists(d))
      ver_next[dword_tail[d]] = v;
    else
      dword_head[d] = v;
    dword_tail[d] = v;
    total_versions++;
    draw_expected[draw]++;
  endfunction

  // chunk placement policy: 0 random core, 1 round robin, 2 one core for the draw, 4+N core N
  function automatic int pick_core(int policy, int draw_core);
    if (policy == 0)
      return range(0, 3);
    if (policy == 1) begin
      round_robin = (round_robin + 1) % 4;
      return round_robin;
    end
    if (policy == 2)
      return draw_core;
    return policy - 4;
  endfunction

  // last_vertices, when set, is the vertex count of the final chunk. total_vertices, when set, is the draw's
  // vertex count, and the chunks are drawn until they reach it, the last one cut to fit.
  function automatic int send_draw(logic [3:0] enabled, int per_primitive, int chunks, int vertices_min, int vertices_max, int policy,
                                   int last_vertices = 0, int total_vertices = 0);
    int draw;
    int draw_core;
    int sizes [$];
    placement_t writes [$];
    if (total_vertices > 0) begin
      int left;
      left = total_vertices;
      while (left > 0) begin
        sizes.push_back(range(vertices_min, vertices_max < left ? vertices_max : left));
        left -= sizes[sizes.size() - 1];
      end
      chunks = sizes.size();
    end
    draw = draw_expected.size();
    draw_expected.push_back(0);
    draw_acked.push_back(0);
    draw_final_cycle.push_back(-1);
    draw_last_write.push_back(-1);
    push_command(draw_beat(enabled, per_primitive, draw_sequence, chunks), 1);
    model.start_draw(enabled, per_primitive);
    draw_core = range(0, 3);

    for (int index = 0; index < chunks; index++) begin
      int vertices;
      int core;
      core_beat_t beat;
      vertices = total_vertices > 0 ? sizes[index] : range(vertices_min, vertices_max);
      if (last_vertices > 0 && index == chunks - 1)
        vertices = last_vertices;
      core = pick_core(policy, draw_core);
      beat = '0;
      beat.data = chunk_header(draw_sequence, index, vertices, index == chunks - 1);
      beat.draw = draw;
      core_queue[core].push_back(beat);
      for (int v = 0; v < vertices; v++) begin
        int vertex;
        vertex = next_vertex++;
        for (int b = 0; b < 4; b++)
          beat_cycle.push_back(-1);
        writes.delete();
        model.place_vertex(salt, vertex, writes);
        foreach (writes[i])
          add_version(writes[i], draw);
        for (int b = 0; b < 4; b++) begin
          beat = '0;
          beat.data = vertex_beat(salt, vertex, b);
          beat.is_data = 1;
          beat.beat = 2'(b);
          beat.vertex = vertex;
          beat.draw = draw;
          beat.last = (v == vertices - 1) && (b == 3);
          beat.final_beat = beat.last && (index == chunks - 1);
          core_queue[core].push_back(beat);
        end
      end
    end
    draw_sequence = (draw_sequence + 1) % 1024;
    return draw;
  endfunction

  // core links
  task automatic core_step(int c);
    bit holding;
    holding = 0;
    if (sc_valid[c] && sc_ready[c]) begin
      core_beat_t beat;
      beat = core_queue[c].pop_front();
      core_handshake_cycle = cycle;
      if (trace)
        $display("trace %0d: core %0d %s draw %0d vertex %0d beat %0d%s", cycle, c, beat.is_data ? "data" : "header",
                 beat.draw, beat.vertex, beat.beat, beat.last ? " last" : "");
      if (beat.is_data) begin
        int index;
        index = int'(beat.vertex) * 4 + int'(beat.beat);
        beat_cycle[index] = cycle;
      end
      if (beat.final_beat) begin
        int draw;
        draw = int'(beat.draw);
        draw_final_cycle[draw] = cycle;
      end
    end
    else
      holding = sc_valid[c];
    if (!holding) begin
      if (core_queue[c].size() > 0 && pace_go(P_CORE + c)) begin
        sc_valid[c] <= 1'b1;
        sc_data[c] <= core_queue[c][0].data;
        sc_last[c] <= core_queue[c][0].last;
      end
      else
        sc_valid[c] <= 1'b0;
    end
  endtask

  // command link
  task automatic cmd_step();
    bit holding;
    holding = 0;
    if (cmd_valid && cmd_ready) begin
      void'(cmd_queue.pop_front());
      cmd_accept_cycle = cycle;
    end
    else
      holding = cmd_valid;
    if (!holding) begin
      if (cmd_queue.size() > 0 && pace_go(P_CMD)) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_queue[0][63:0];
        cmd_last <= cmd_queue[0][64];
      end
      else
        cmd_valid <= 1'b0;
    end
  endtask

  // response link
  function automatic bit draws_written(int draws);
    while (draws_complete < draws && draws_complete < draw_expected.size() &&
           draw_acked[draws_complete] == draw_expected[draws_complete])
      draws_complete++;
    return draws_complete >= draws;
  endfunction

  task automatic check_packet();
    logic [3:0] kind;
    logic [7:0] tag;
    logic [8:0] status;
    kind = rsp_packet[0][3:0];
    tag = rsp_packet[0][15:8];
    status = rsp_packet[0][24:16];

    if (error_mode) begin
      if (kind == RSP_ERROR && rsp_packet.size() == 1) begin
        if (tag != 8'd0)
          fail($sformatf("error packet tag %02x", tag));
        if (error_packets == 0)
          error_cycle = cycle;
        error_packets++;
        error_status = error_status | status;
      end
      return;
    end

    case (kind)
      RSP_QUERY: begin
        if (rsp_packet.size() != 9)
          fail($sformatf("query result of %0d beats, expected 9", rsp_packet.size()));
        else if (query_tag.size() == 0)
          fail("query result with no query outstanding");
        else begin
          if (tag != query_tag[0])
            fail($sformatf("query result tag %02x, expected %02x", tag, query_tag[0]));
          if (status != status_model)
            fail($sformatf("query result status %03x, expected %03x", status, status_model));
          for (int i = 0; i < 8; i++)
            if (rsp_packet[i+1] !== query_result[i])
              fail($sformatf("query %02x beat %0d is %016x, expected %016x", query_tag[0], i + 1,
                             rsp_packet[i+1], query_result[i]));
          void'(query_tag.pop_front());
          for (int i = 0; i < 8; i++)
            void'(query_result.pop_front());
          queries_returned++;
        end
      end
      RSP_FENCE: begin
        if (rsp_packet.size() != 1)
          fail($sformatf("fence response of %0d beats", rsp_packet.size()));
        else if (fence_tag.size() == 0)
          fail("fence response with no fence outstanding");
        else begin
          if (tag != fence_tag[0])
            fail($sformatf("fence response tag %02x, expected %02x", tag, fence_tag[0]));
          if (status != status_model)
            fail($sformatf("fence response status %03x, expected %03x", status, status_model));
          if (queries_returned < fence_queries[0])
            fail($sformatf("fence %02x answered ahead of an earlier query", tag));
          if (!draws_written(fence_draws[0]))
            fail($sformatf("fence %02x answered before draw %0d was written (%0d of %0d dwords acknowledged)",
                           tag, draws_complete, draw_acked[draws_complete], draw_expected[draws_complete]));
          void'(fence_tag.pop_front());
          void'(fence_draws.pop_front());
          void'(fence_queries.pop_front());
        end
      end
      RSP_ERROR:
        fail($sformatf("unrequested error packet with status %03x", status));
      default:
        fail($sformatf("response packet of type %0d", kind));
    endcase
  endtask

  task automatic rsp_step();
    if (rsp_waiting && !quiet_checks && !(rsp_valid && rsp_data == rsp_held_data && rsp_last == rsp_held_last))
      fail("rsp_valid or rsp_data changed before the handshake");
    if (rsp_valid && rsp_ready) begin
      rsp_packet.push_back(rsp_data);
      if (rsp_last) begin
        check_packet();
        rsp_packet.delete();
      end
      else if (rsp_packet.size() >= 9 && !error_mode) begin
        fail("response packet longer than nine beats");
        rsp_packet.delete();
      end
    end
    rsp_waiting = rsp_valid && !rsp_ready;
    rsp_held_data = rsp_data;
    rsp_held_last = rsp_last;
    rsp_ready <= ready_go(P_RSP, rsp_valid);
  endtask

  // visibility-stream writer
  function automatic void plan_vis(logic [39:0] address, int length);
    plan_address.push_back(address);
    plan_length.push_back(length);
  endfunction

  function automatic void plan_vis_random(longint base, longint span);
    logic [39:0] address;
    int length;
    // one length, each burst in a 128-byte block of its own so that none is cut at 4 KB
    if (vis_auto_length >= 0) begin
      plan_vis(40'(base + ((longint'(rnd()) % (span / 128)) * 128)), vis_auto_length);
      return;
    end
    length = range(0, 3);
    address = 40'(base + ((longint'(rnd()) % (span / 32)) * 32));
    if (address[11:0] + 32 * (length + 1) > 4096)
      length = (4096 - address[11:0]) / 32 - 1;
    plan_vis(address, length);
  endfunction

  function automatic logic [31:0] vis_strobe();
    case (vis_strobe_mode)
      0: return '1;
      default: begin
        int pick;
        pick = range(0, 9);
        if (pick < 5)
          return '1;
        if (pick == 5)
          return '0;
        return rnd();
      end
    endcase
  endfunction

  task automatic vis_step();
    bit holding;

    holding = 0;
    if (vis_awvalid && vis_awready) begin
      if (vis_count - vis_l2_done >= 16)
        fail($sformatf("vis_aw accepted with %0d visibility bursts waiting for L2", vis_count - vis_l2_done));
      if (vis_count - vis_b_done >= 32)
        fail($sformatf("vis_aw accepted with %0d visibility bursts waiting for vis_b", vis_count - vis_b_done));
      if (trace)
        $display("trace %0d: vis AW burst %0d address %010x len %0d", cycle, vis_count, vis_awaddr, vis_awlen);
      vis_address.push_back(vis_awaddr);
      vis_length.push_back(int'(vis_awlen));
      vis_accept_cycle.push_back(cycle);
      vis_wdone_cycle.push_back(-1);
      vis_l2_cycle.push_back(-1);
      vis_l2_resp.push_back(2'd0);
      for (int b = 0; b < 4; b++) begin
        vis_beat_data.push_back(random_line());
        vis_beat_strobe.push_back(vis_strobe());
      end
      vis_count++;
      void'(plan_address.pop_front());
      void'(plan_length.pop_front());
      if (vis_count - vis_l2_done > vis_max_l2_outstanding)
        vis_max_l2_outstanding = vis_count - vis_l2_done;
      if (vis_count - vis_b_done > vis_max_b_outstanding)
        vis_max_b_outstanding = vis_count - vis_b_done;
    end
    else
      holding = vis_awvalid;
    if (!holding) begin
      if (plan_address.size() == 0 && vis_auto)
        plan_vis_random(vis_auto_base, vis_auto_span);
      if (plan_address.size() > 0 && pace_go(P_VIS_AW)) begin
        vis_awvalid <= 1'b1;
        vis_awaddr <= plan_address[0];
        vis_awlen <= 8'(plan_length[0]);
      end
      else
        vis_awvalid <= 1'b0;
    end

    holding = 0;
    if (vis_wvalid && vis_wready) begin
      if (trace)
        $display("trace %0d: vis W burst %0d beat %0d", cycle, vis_w_index, vis_w_beat);
      if (vis_w_beat == vis_length[vis_w_index]) begin
        vis_wdone_cycle[vis_w_index] = cycle;
        vis_w_index++;
        vis_w_beat = 0;
      end
      else
        vis_w_beat++;
      vis_w_wait = vis_w_spacing;
    end
    else
      holding = vis_wvalid;
    if (!holding) begin
      if (vis_w_wait > 0) begin
        vis_w_wait--;
        vis_wvalid <= 1'b0;
      end
      else if (vis_w_index < vis_count && pace_go(P_VIS_W)) begin
        vis_wvalid <= 1'b1;
        vis_wdata <= vis_beat_data[vis_w_index * 4 + vis_w_beat];
        vis_wstrb <= vis_beat_strobe[vis_w_index * 4 + vis_w_beat];
        vis_wlast <= vis_w_beat == vis_length[vis_w_index];
      end
      else
        vis_wvalid <= 1'b0;
    end

    if (vis_b_waiting && !quiet_checks && !(vis_bvalid && vis_bresp == vis_b_held))
      fail("vis_bvalid or vis_bresp changed before the handshake");
    if (vis_bvalid && vis_bready && !error_mode) begin
      if (vis_b_done >= vis_count)
        fail("vis_b response with no visibility burst outstanding");
      else begin
        if (vis_l2_cycle[vis_b_done] < 0)
          fail($sformatf("vis_b response for burst %0d before its L2 write response", vis_b_done));
        else if (vis_bresp != vis_l2_resp[vis_b_done])
          fail($sformatf("vis_bresp %0d for burst %0d, L2 answered %0d", vis_bresp, vis_b_done,
                         vis_l2_resp[vis_b_done]));
        vis_b_done++;
      end
    end
    vis_b_waiting = vis_bvalid && !vis_bready;
    vis_b_held = vis_bresp;
    vis_bready <= ready_go(P_VIS_B, vis_bvalid);
  endtask

  // capture beat against the placement scoreboard
  function automatic bit vis_covers(int j, longint d);
    longint byte_address;
    longint start;
    int beat;
    int offset;
    byte_address = d * 4;
    start = longint'(vis_address[j]);
    if (byte_address < start || byte_address >= start + 32 * (vis_length[j] + 1))
      return 0;
    beat = int'((byte_address - start) / 32);
    offset = int'(byte_address % 32);
    return vis_beat_strobe[j * 4 + beat][offset +: 4] != 4'd0;
  endfunction

  task automatic capture_beat(logic [39:0] line, logic [255:0] data, logic [31:0] strobe, longint w_cycle, longint aw_cycle,
                              int hazard_first);
    int bytes;
    int first_version;
    bit mixed;
    bytes = 0;
    first_version = -1;
    mixed = 0;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] nibble;
      longint d;
      logic [31:0] value;
      int v;
      nibble = strobe[4*i +: 4];
      if (nibble == 4'd0)
        continue;
      d = longint'(line >> 2) + i;
      value = data[32*i +: 32];
      bytes += 4;
      if (nibble != 4'hF) begin
        fail($sformatf("capture strobe %x on part of dword %010x", nibble, d * 4));
        continue;
      end
      if (!dword_head.exists(d)) begin
        fail($sformatf("capture write of %08x to %010x, which no placement covers", value, d * 4));
        continue;
      end
      v = dword_head[d];
      while (v >= 0 && !(ver_value[v] == value && ver_state[v] == 0))
        v = ver_next[v];
      if (v < 0) begin
        v = dword_head[d];
        while (v >= 0 && ver_value[v] != value)
          v = ver_next[v];
        if (v >= 0)
          fail($sformatf("capture write of %08x to %010x is sent twice", value, d * 4));
        else
          fail($sformatf("capture write of %08x to %010x, expected %08x", value, d * 4, ver_value[dword_tail[d]]));
        continue;
      end
      if (dword_last.exists(d) && v < dword_last[d] && count_overtakes)
        overtaken_dwords++;
      else if (dword_last.exists(d) && v < dword_last[d])
        fail($sformatf("capture write of %08x to %010x (draw %0d) after one of draw %0d", value, d * 4,
                       ver_draw[v], ver_draw[dword_last[d]]));
      dword_last[d] = v;
      ver_state[v] = 1;
      if (first_version < 0)
        first_version = v;
      else if (ver_vertex[v] != ver_vertex[first_version] || ver_draw[v] != ver_draw[first_version])
        mixed = 1;
      capture_versions.push_back(v);
      pend_versions++;
      draw_last_write[ver_draw[v]] = w_cycle;

      for (int j = hazard_first; j < vis_count; j++) begin
        if (vis_accept_cycle[j] > beat_cycle[ver_vertex[v] * 4 + ver_beat[v]])
          break;
        if (vis_covers(j, d) && !(vis_l2_cycle[j] >= 0 && vis_l2_cycle[j] < aw_cycle))
          fail($sformatf("capture burst to %010x sent before the L2 response of earlier visibility burst %0d",
                         d * 4, j));
      end
    end
    capture_bytes += bytes;
    if (log_beats && first_version >= 0) begin
      log_burst.push_back(burst_serial);
      log_line.push_back(longint'(line >> 5));
      log_draw.push_back(ver_draw[first_version]);
      log_vertex.push_back(ver_vertex[first_version]);
      log_dwords.push_back(bytes / 4);
      log_mixed.push_back(mixed);
      log_cycle.push_back(w_cycle);
    end
    if (record_throughput && bytes > 0) begin
      throughput_cycle.push_back(w_cycle);
      throughput_bytes.push_back(capture_bytes);
    end
  endtask

  function automatic void memory_write(longint d, logic [31:0] value, logic [3:0] nibble, int writer);
    logic [31:0] word;
    word = memory.exists(d) ? memory[d] : 32'd0;
    for (int k = 0; k < 4; k++)
      if (nibble[k])
        word[8*k +: 8] = value[8*k +: 8];
    memory[d] = word;
    memory_writer[d] = writer;
  endfunction

  function automatic longint max_cycle(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Ten capture beats may go ahead only after axi_wready was low, else eight. A W stall that ends before the wait
  // begins still leaves the W queue full behind bursts granted during it, so the window counts as stalled when
  // axi_wready was low at any edge from eight cycles before the AW of the first capture burst counted. The
  // window is judged when the first beat meets its AW, which is its own W cycle while L2 takes AW at once.
  task automatic judge_vis_ahead(int vis, longint w_cycle);
    longint start;
    bit stalled;
    int bound;
    start = max_cycle(vis_wdone_cycle[vis], vis_last_w_cycle);
    stalled = w_low_cycle > start || (vis_ahead > 0 && w_low_cycle >= vis_ahead_first_aw - 8);
    bound = stalled ? 10 : 8;
    vis_ahead_bursts++;
    if (stalled && vis_ahead > vis_ahead_peak_low)
      vis_ahead_peak_low = vis_ahead;
    if (!stalled && vis_ahead > vis_ahead_peak_high)
      vis_ahead_peak_high = vis_ahead;
    if (trace)
      $display("trace %0d: visibility burst %0d after %0d capture beats, waiting from cycle %0d%s", w_cycle, vis,
               vis_ahead, start, stalled ? " behind a W stall" : "");
    if (vis_ahead > bound)
      fail($sformatf("%0d capture beats went on W ahead of visibility burst %0d, which waited from cycle %0d%s, at most %0d",
                     vis_ahead, vis, start, stalled ? " behind a W stall" : " with axi_wready high", bound));
    vis_ahead = 0;
  endtask

  // level-two memory port
  task automatic l2_step();
    if (aw_prev_wait && !quiet_checks &&
        !(axi_awvalid && {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} == aw_prev_payload))
      fail("axi_awvalid or the AW payload changed before the handshake");
    aw_prev_wait = axi_awvalid && !axi_awready;
    aw_prev_payload = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
    if (w_prev_wait && !quiet_checks && !(axi_wvalid && {axi_wdata, axi_wstrb, axi_wlast} == w_prev_payload))
      fail("axi_wvalid or the W payload changed before the handshake");
    w_prev_wait = axi_wvalid && !axi_wready;
    w_prev_payload = {axi_wdata, axi_wstrb, axi_wlast};

    // address channel
    if (axi_awvalid && axi_awready) begin
      int vis;
      vis = -1;
      if (trace)
        $display("trace %0d: AW id %0d address %010x len %0d", cycle, axi_awid, axi_awaddr, axi_awlen);
      if (!error_mode) begin
        if (axi_awid > 1)
          fail($sformatf("axi_awid %0d", axi_awid));
        if (axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awlen > 3)
          fail($sformatf("AW size %0d burst %0d len %0d", axi_awsize, axi_awburst, axi_awlen));
        if (axi_awaddr[4:0] != 0)
          fail($sformatf("AW address %010x not line aligned", axi_awaddr));
        if (int'(axi_awaddr[11:0]) + 32 * (int'(axi_awlen) + 1) > 4096)
          fail($sformatf("AW burst at %010x of %0d lines crosses 4 KB", axi_awaddr, axi_awlen + 1));
        if (axi_awid == 1) begin
          capture_run = 0;
          if (vis_forward_aw >= vis_count)
            fail("visibility AW on L2 with no visibility burst accepted");
          else begin
            vis = vis_forward_aw++;
            vis_sent_cycle.push_back(cycle);
            if (axi_awaddr != vis_address[vis] || int'(axi_awlen) != vis_length[vis])
              fail($sformatf("visibility burst %0d sent as %010x len %0d, accepted as %010x len %0d",
                             vis, axi_awaddr, axi_awlen, vis_address[vis], vis_length[vis]));
            if (vis_wdone_cycle[vis] < 0)
              fail($sformatf("visibility burst %0d sent to L2 before all its W beats arrived", vis));
          end
        end
      end
      // W beats follow AW order, so capture beats are counted when their AW is granted
      if (axi_awid == 0 && !error_mode) begin
        if (vis_forward_aw < vis_count && vis_wdone_cycle[vis_forward_aw] >= 0 &&
            cycle > vis_wdone_cycle[vis_forward_aw] + VIS_SETTLE)
          capture_run += int'(axi_awlen) + 1;
        else
          capture_run = 0;
        if (capture_run > capture_run_peak)
          capture_run_peak = capture_run;
        if (capture_run > 8)
          fail($sformatf("visibility burst %0d waits behind %0d consecutive capture beats", vis_forward_aw,
                         capture_run));
      end
      pend_id.push_back(int'(axi_awid[0]));
      pend_address.push_back(axi_awaddr);
      pend_length.push_back(int'(axi_awlen));
      pend_aw_cycle.push_back(cycle);
      pend_vis.push_back(vis);
      pend_hazard_first.push_back(vis_l2_done);
      l2_aw_taken++;
      l2_handshake_cycle = cycle;
    end

    // idle W beside a waiting visibility burst
    if (check_w_idle && axi_wready && !axi_wvalid && vis_forward_w < vis_count &&
        vis_wdone_cycle[vis_forward_w] >= 0 && cycle > vis_wdone_cycle[vis_forward_w] + VIS_SETTLE) begin
      if (w_idle_cycles == 0)
        w_idle_first = cycle;
      w_idle_cycles++;
    end

    // idle W beside a visibility burst that has all its beats inside
    if (check_vis_wait && axi_wready && !axi_wvalid && vis_started < vis_count && vis_wdone_cycle[vis_started] >= 0 &&
        cycle >= max_cycle(vis_accept_cycle[vis_started], vis_wdone_cycle[vis_started]) + VIS_WAIT) begin
      if (vis_wait_idle == 0)
        vis_wait_idle_first = cycle;
      vis_wait_idle++;
      vis_wait_idle_cycle.push_back(cycle);
    end

    if (!axi_wready)
      w_low_cycle = cycle;

    // data channel
    // an AW still waiting for axi_awready counts as presented
    if (axi_wvalid && !l2_inside_burst && !l2_first_shown) begin
      l2_first_beats++;
      l2_first_shown = 1;
      if (l2_first_beats > l2_aw_taken + int'(axi_awvalid && !axi_awready))
        fail("axi first W beat of a burst shown before its AW was presented");
    end
    if (axi_wvalid && axi_wready) begin
      if (trace)
        $display("trace %0d: W strobe %08x last %0d data %064x", cycle, axi_wstrb, axi_wlast, axi_wdata);
      l2_handshake_cycle = cycle;
      l2_first_shown = 0;
      l2_inside_burst = !axi_wlast;
      if (pend_id.size() == 0)
        l2_early_beats++;
      early_data.push_back(axi_wdata);
      early_strobe.push_back(axi_wstrb);
      early_last.push_back(axi_wlast);
      early_cycle.push_back(cycle);
    end

    // W beats meet their AWs in order
    while (early_data.size() > 0 && pend_id.size() > 0) begin
      logic [255:0] data;
      logic [31:0] strobe;
      logic last;
      longint w_cycle;
      logic [39:0] line;
      data = early_data.pop_front();
      strobe = early_strobe.pop_front();
      last = early_last.pop_front();
      w_cycle = early_cycle.pop_front();
      line = pend_address[0] + 40'(32 * pend_beats);
      if (!error_mode) begin
        if (last != (pend_beats == pend_length[0]))
          fail($sformatf("axi_wlast %0d on beat %0d of a %0d-beat burst", last, pend_beats, pend_length[0] + 1));
        if (pend_id[0] == 0) begin
          if (pend_beats == 0)
            burst_serial++;
          if (check_vis_ahead && vis_forward_w < vis_count && vis_wdone_cycle[vis_forward_w] >= 0 &&
              w_cycle > vis_wdone_cycle[vis_forward_w] && w_cycle > vis_last_w_cycle) begin
            if (vis_ahead == 0)
              vis_ahead_first_aw = pend_aw_cycle[0];
            vis_ahead++;
          end
          capture_beat(line, data, strobe, w_cycle, pend_aw_cycle[0], pend_hazard_first[0]);
        end
        else if (pend_vis[0] >= 0) begin
          int index;
          if (check_vis_ahead && pend_beats == 0)
            judge_vis_ahead(pend_vis[0], w_cycle);
          if (pend_beats == 0)
            vis_started = pend_vis[0] + 1;
          if (pend_beats == pend_length[0])
            vis_last_w_cycle = w_cycle;
          if (record_throughput)
            vis_beat_cycle.push_back(w_cycle);
          index = pend_vis[0] * 4 + pend_beats;
          if (strobe != vis_beat_strobe[index] || ((data ^ vis_beat_data[index]) & strobe_mask(strobe)) != '0)
            fail($sformatf("visibility burst %0d beat %0d forwarded changed", pend_vis[0], pend_beats));
        end
      end
      if (pend_beats == pend_length[0]) begin
        int id;
        longint due;
        id = pend_id[0];
        // a gap after the previous response of the ID keeps responses from bunching behind a slow one
        due = cycle + range(l2_b_min[id], l2_b_max[id]);
        if (l2_b_gap[id] > 0)
          due = max_cycle(due, l2_b_last[id] + range(1, l2_b_gap[id]));
        l2_b_last[id] = due;
        resp_due[id].push_back(due);
        if (id == 0)
          resp_versions.push_back(pend_versions);
        else begin
          resp_vis.push_back(pend_vis[0]);
          if (pend_vis[0] >= 0)
            vis_forward_w = pend_vis[0] + 1;
        end
        pend_versions = 0;
        pend_beats = 0;
        void'(pend_id.pop_front());
        void'(pend_address.pop_front());
        void'(pend_length.pop_front());
        void'(pend_aw_cycle.pop_front());
        void'(pend_vis.pop_front());
        void'(pend_hazard_first.pop_front());
      end
      else
        pend_beats++;
    end

    // response channel
    if (axi_bvalid && axi_bready) begin
      int id;
      id = b_holding_id;
      if (trace)
        $display("trace %0d: B id %0d resp %0d", cycle, id, axi_bresp);
      void'(resp_due[id].pop_front());
      if (id == 0) begin
        int count;
        count = resp_versions.pop_front();
        for (int i = 0; i < count; i++) begin
          int v;
          v = capture_versions.pop_front();
          ver_state[v] = 2;
          draw_acked[ver_draw[v]]++;
          acked_versions++;
          memory_write(ver_dword[v], ver_value[v], 4'hF, v);
        end
        if (axi_bresp != 2'd0)
          l2_error_capture = 0;
      end
      else begin
        int vis;
        vis = resp_vis.pop_front();
        if (vis >= 0) begin
          vis_l2_cycle[vis] = cycle;
          vis_l2_resp[vis] = axi_bresp;
          vis_l2_done = vis + 1;
          for (int b = 0; b <= vis_length[vis]; b++)
            for (int i = 0; i < 8; i++) begin
              longint d;
              logic [3:0] nibble;
              d = longint'(vis_address[vis] >> 2) + 8 * b + i;
              nibble = vis_beat_strobe[vis * 4 + b][4*i +: 4];
              if (nibble != 0 && dword_head.exists(d))
                memory_write(d, vis_beat_data[vis * 4 + b][32*i +: 32], nibble, -1 - vis);
            end
        end
      end
      b_holding = 0;
    end
    if (!b_holding) begin
      bit ready0;
      bit ready1;
      ready0 = resp_due[0].size() > 0 && resp_due[0][0] <= cycle;
      ready1 = resp_due[1].size() > 0 && resp_due[1][0] <= cycle;
      if (ready0 || ready1) begin
        int id;
        id = (ready0 && ready1) ? range(0, 1) : (ready1 ? 1 : 0);
        b_holding = 1;
        b_holding_id = id;
        axi_bvalid <= 1'b1;
        axi_bid <= 2'(id);
        if (id == 0)
          axi_bresp <= l2_error_capture ? 2'd2 : 2'd0;
        else
          axi_bresp <= chance(l2_error_vis_percent) ? 2'd2 : 2'd0;
      end
      else
        axi_bvalid <= 1'b0;
    end

    axi_awready <= ready_go(P_L2_AW, axi_awvalid) && (!l2_aw_after_w || l2_aw_taken < l2_first_beats);
    axi_wready <= ready_go(P_L2_W, axi_wvalid);
  endtask

  function automatic logic [255:0] strobe_mask(logic [31:0] strobe);
    logic [255:0] mask;
    for (int k = 0; k < 32; k++)
      mask[8*k +: 8] = {8{strobe[k]}};
    return mask;
  endfunction

  // ports quiet around reset
  task automatic reset_window_check();
    bit quiet;
    quiet = (!rst_n && low_edges >= 5) || (rst_n && high_edges <= 3);
    if (quiet) begin
      logic [12:0] outputs;
      outputs = {sc_ready, cmd_ready, rsp_valid, vis_awready, vis_wready, vis_bvalid, axi_awvalid,
                 axi_wvalid, axi_bready};
      if (outputs != '0)
        fail($sformatf("%s edge %0d of reset: sc_ready %b cmd_ready %b rsp_valid %b vis aw/w ready %b%b vis_bvalid %b axi aw/w valid %b%b axi_bready %b",
                       rst_n ? "high" : "low", rst_n ? high_edges + 1 : low_edges + 1, sc_ready, cmd_ready,
                       rsp_valid, vis_awready, vis_wready, vis_bvalid, axi_awvalid, axi_wvalid, axi_bready));
    end
    if (rst_n && high_edges >= 16 && !axi_bready && !error_mode)
      fail("axi_bready low out of reset");
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end
    else begin
      high_edges++;
      low_edges = 0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_window_check();
    if (!rst_n) begin
      sc_valid <= '0;
      cmd_valid <= 1'b0;
      rsp_ready <= 1'b0;
      vis_awvalid <= 1'b0;
      vis_wvalid <= 1'b0;
      vis_bready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      rsp_waiting = 0;
      vis_b_waiting = 0;
      aw_prev_wait = 0;
      w_prev_wait = 0;
      b_holding = 0;
      l2_first_shown = 0;
      l2_inside_burst = 0;
    end
    else begin
      for (int c = 0; c < 4; c++)
        core_step(c);
      cmd_step();
      vis_step();
      l2_step();
      rsp_step();
    end
  end

  // state of every far end cleared with the block
  function automatic void clear_state();
    model.reset();
    status_model = '0;
    error_mode = 0;
    error_packets = 0;
    error_cycle = -1;
    error_status = '0;
    salt = salt + 8'd37;
    ver_dword.delete();
    ver_value.delete();
    ver_draw.delete();
    ver_vertex.delete();
    ver_beat.delete();
    ver_state.delete();
    ver_next.delete();
    dword_head.delete();
    dword_tail.delete();
    dword_last.delete();
    memory_writer.delete();
    total_versions = 0;
    acked_versions = 0;
    draw_expected.delete();
    draw_acked.delete();
    draw_final_cycle.delete();
    draw_last_write.delete();
    draws_complete = 0;
    for (int c = 0; c < 4; c++)
      core_queue[c].delete();
    cmd_queue.delete();
    query_tag.delete();
    query_result.delete();
    queries_issued = 0;
    queries_returned = 0;
    fence_tag.delete();
    fence_draws.delete();
    fence_queries.delete();
    rsp_packet.delete();
    plan_address.delete();
    plan_length.delete();
    vis_address.delete();
    vis_length.delete();
    vis_accept_cycle.delete();
    vis_wdone_cycle.delete();
    vis_l2_cycle.delete();
    vis_l2_resp.delete();
    vis_beat_data.delete();
    vis_beat_strobe.delete();
    vis_count = 0;
    vis_w_index = 0;
    vis_w_beat = 0;
    vis_w_wait = 0;
    vis_l2_done = 0;
    vis_b_done = 0;
    vis_forward_aw = 0;
    vis_forward_w = 0;
    vis_started = 0;
    pend_id.delete();
    pend_address.delete();
    pend_length.delete();
    pend_aw_cycle.delete();
    pend_vis.delete();
    pend_hazard_first.delete();
    pend_beats = 0;
    pend_versions = 0;
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    early_cycle.delete();
    l2_aw_taken = 0;
    l2_first_beats = 0;
    l2_early_beats = 0;
    resp_due[0].delete();
    resp_due[1].delete();
    resp_versions.delete();
    resp_vis.delete();
    capture_versions.delete();
    capture_run = 0;
    l2_error_capture = 0;
    vis_ahead = 0;
    vis_last_w_cycle = -1;
    vis_sent_cycle.delete();
    burst_serial = 0;
    log_burst.delete();
    log_line.delete();
    log_draw.delete();
    log_vertex.delete();
    log_dwords.delete();
    log_mixed.delete();
    log_cycle.delete();
    for (int i = 0; i < PACES; i++) begin
      pace_left[i] = 0;
      pace_hold[i] = 0;
    end
  endfunction

  // settings that a test may leave changed
  task automatic default_settings();
    pace_all(100);
    l2_b_min = '{4, 4};
    l2_b_max = '{16, 16};
    l2_b_gap = '{0, 0};
    l2_error_vis_percent = 0;
    vis_auto = 0;
    vis_auto_length = -1;
    vis_auto_base = 40'h80_0000_0000;
    vis_auto_span = 1 << 20;
    vis_strobe_mode = 0;
    vis_w_spacing = 0;
    record_throughput = 0;
    vis_beat_cycle.delete();
    count_overtakes = 0;
    throughput_cycle.delete();
    throughput_bytes.delete();
    capture_bytes = 0;
    capture_run_peak = 0;
    check_w_idle = 0;
    w_idle_cycles = 0;
    w_idle_first = -1;
    check_vis_wait = 0;
    vis_wait_idle = 0;
    vis_wait_idle_first = -1;
    vis_wait_idle_cycle.delete();
    quiet_checks = 0;
    wide_bases = 0;
    l2_aw_after_w = 0;
    check_vis_ahead = 0;
    vis_ahead_peak_low = 0;
    vis_ahead_peak_high = 0;
    vis_ahead_bursts = 0;
    log_beats = 0;
  endtask

  task automatic apply_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    clear_state();
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic bit traffic_done();
    for (int c = 0; c < 4; c++)
      if (core_queue[c].size() > 0)
        return 0;
    if (cmd_queue.size() > 0 || query_tag.size() > 0 || fence_tag.size() > 0)
      return 0;
    if (acked_versions != total_versions)
      return 0;
    if (plan_address.size() > 0 || vis_b_done != vis_count || vis_forward_w != vis_count)
      return 0;
    if (pend_id.size() > 0 || early_data.size() > 0 || resp_due[0].size() > 0 || resp_due[1].size() > 0)
      return 0;
    return 1;
  endfunction

  task automatic dump_state(string why);
    $display("BENCH FAIL %s (cycle %0d)", why, cycle);
    failures++;
    $display("  core queues %0d %0d %0d %0d, sc_valid %b sc_ready %b", core_queue[0].size(), core_queue[1].size(),
             core_queue[2].size(), core_queue[3].size(), sc_valid, sc_ready);
    $display("  commands left %0d, cmd_valid %b cmd_ready %b, queries %0d fences %0d outstanding",
             cmd_queue.size(), cmd_valid, cmd_ready, query_tag.size(), fence_tag.size());
    $display("  capture dwords acknowledged %0d of %0d, draws %0d, first incomplete draw %0d (%0d of %0d)",
             acked_versions, total_versions, draw_expected.size(), draws_complete,
             draws_complete < draw_acked.size() ? draw_acked[draws_complete] : 0,
             draws_complete < draw_expected.size() ? draw_expected[draws_complete] : 0);
    $display("  visibility planned %0d accepted %0d W done %0d forwarded %0d/%0d L2 done %0d vis_b %0d",
             plan_address.size(), vis_count, vis_w_index, vis_forward_aw, vis_forward_w, vis_l2_done, vis_b_done);
    $display("  L2 bursts waiting for W %0d, W beats waiting for their AW %0d, responses due %0d %0d", pend_id.size(),
             early_data.size(), resp_due[0].size(), resp_due[1].size());
  endtask

  task automatic wait_done(int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      waited++;
      quiet = traffic_done() ? quiet + 1 : 0;
      if (waited > limit) begin
        dump_state($sformatf("traffic not finished after %0d cycles", limit));
        $finish;
        forever
          @(posedge clk);
      end
    end
  endtask

  task automatic final_checks();
    foreach (dword_tail[d]) begin
      int v;
      v = dword_tail[d];
      if (!memory_writer.exists(d)) begin
        fail($sformatf("dword %010x never written", d * 4));
        continue;
      end
      if (memory_writer[d] >= 0) begin
        if (memory_writer[d] != v || memory[d] != ver_value[v])
          fail($sformatf("dword %010x holds %08x, expected %08x", d * 4, memory[d], ver_value[v]));
      end
      else begin
        int vis;
        vis = -1 - memory_writer[d];
        if (vis_accept_cycle[vis] <= beat_cycle[ver_vertex[v] * 4 + ver_beat[v]])
          fail($sformatf("dword %010x holds data of visibility burst %0d accepted before the capture", d * 4, vis));
      end
    end
  endtask

  // link profiles
  task automatic pace_all(int on);
    for (int i = 0; i < PACES; i++)
      pace_set(i, on, 0, 0, 0);
  endtask

  task automatic pace_random(int stall);
    for (int i = 0; i < PACES; i++)
      pace_set(i, range(30, 100), stall, 5, range(20, 120));
    pace_follow[P_RSP] = chance(50);
    pace_follow[P_VIS_B] = chance(30);
    pace_follow[P_L2_AW] = chance(30);
    pace_follow[P_L2_W] = chance(30);
  endtask

  // Bits 39:35 and 31:22 of the capture regions change with the seed, so that every address bit is used.
  // Bits 34:32 hold the slot plus one and keep the regions apart from each other and from the visibility
  // bursts to fixed addresses.
  logic [39:0] region_bits = '0;

  // random_bind also changes those bits, in runs whose visibility bursts need not meet the capture
  bit wide_bases = 0;

  function automatic logic [39:0] slot_region(int slot);
    return (40'((slot + 1)) << 32) | region_bits;
  endfunction

  // random settings
  function automatic void random_layout(int slot, int style);
    int stride;
    int offset;
    int first;
    int count;
    count = range(1, 16);
    first = range(0, 16 - count);
    if (style == 0) begin
      offset = 0;
      stride = count;
    end
    else begin
      offset = range(0, 7);
      stride = offset + count + (chance(70) ? range(1, 9) : 0);
    end
    send_layout(slot, stride, offset, first, count);
  endfunction

  function automatic void random_bind(int slot, int overrun_percent);
    logic [39:0] base;
    logic [31:0] size;
    base = slot_region(slot) + 40'(range(0, 4095) * 4) + 40'(range(0, 3) * 32'h1000);
    if (wide_bases)
      base = base ^ {5'(rnd()), 3'd0, 10'(rnd()), 22'd0};
    if (chance(overrun_percent))
      size = 32'(range(0, 600) * 4);
    else
      size = 32'h0010_0000;
    send_bind(slot, base, size);
  endfunction

  function automatic void random_draw(int max_chunks, int zero_percent);
    int chunks;
    int policy;
    int pick;
    chunks = chance(zero_percent) ? 0 : range(1, max_chunks);
    pick = range(0, 9);
    policy = pick < 5 ? 0 : (pick < 7 ? 1 : (pick < 9 ? 2 : 4 + range(0, 3)));
    void'(send_draw(4'(rnd()), range(1, 3), chunks, 1, chance(50) ? 32 : 6, policy));
  endfunction

  function automatic void random_commands(int bind_percent, int layout_percent, int overrun_percent, int style);
    for (int s = 0; s < 4; s++) begin
      if (chance(bind_percent))
        random_bind(s, overrun_percent);
      if (chance(layout_percent))
        random_layout(s, style);
    end
  endfunction

  task automatic stream_random(int draws, int max_chunks, int overrun_percent, int style, int tag_percent);
    for (int i = 0; i < draws; i++) begin
      while (cmd_queue.size() > 64)
        @(posedge clk);
      random_commands(35, 35, overrun_percent, style);
      random_draw(max_chunks, 10);
      if (chance(tag_percent))
        send_query();
      if (chance(tag_percent))
        send_fence();
    end
    send_query();
    send_fence();
  endtask

  task automatic bind_all_default();
    for (int s = 0; s < 4; s++) begin
      send_bind(s, slot_region(s), 32'h0100_0000);
      random_layout(s, 1);
    end
  endtask

  // runs
  // the enabled slots share out the vertex in slot order, packed, each in a buffer of its own
  task automatic bind_split(logic [3:0] enabled);
    int slots;
    int index;
    int first;
    slots = $countones(enabled);
    index = 0;
    first = 0;
    for (int s = 0; s < 4; s++) begin
      int count;
      if (!enabled[s]) begin
        send_bind(s, 0, 0);
        continue;
      end
      count = 16 / slots + (index < 16 % slots ? 1 : 0);
      send_bind(s, slot_region(s), 32'h0100_0000);
      send_layout(s, count, 0, first, count);
      first += count;
      index++;
    end
  endtask

  // four cores streaming whole draws, L2 always ready and the visibility writer busy
  task automatic run_throughput(string figure, logic [3:0] enabled, int draws, real expected);
    longint first_cycle;
    longint last_cycle;
    longint first_bytes;
    longint last_bytes;
    int low;
    int high;
    real line_cycles;
    void'($value$plusargs("draws=%d", draws));
    pace_all(100);
    l2_b_min = '{8, 8};
    l2_b_max = '{24, 24};
    vis_auto = 1;
    vis_auto_base = 40'h80_0000_0000;
    vis_auto_span = 1 << 20;
    bind_split(enabled);
    record_throughput = 1;
    for (int i = 0; i < draws; i++)
      void'(send_draw(enabled, 3, 8, 32, 32, 1));
    send_query();
    send_fence();
    while (core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size() > 0)
      @(posedge clk);
    vis_auto = 0;
    wait_done(100000);

    low = throughput_cycle.size() / 10;
    high = throughput_cycle.size() * 9 / 10;
    if (high <= low + 1) begin
      fail("too few capture beats to measure throughput");
      return;
    end
    first_cycle = throughput_cycle[low];
    last_cycle = throughput_cycle[high];
    first_bytes = throughput_bytes[low];
    last_bytes = throughput_bytes[high];
    line_cycles = real'(last_cycle - first_cycle) * 32.0 / real'(last_bytes - first_bytes);
    $display("%s window: slots %b on %0d lanes, cycles %0d to %0d (capture W beats %0d to %0d of %0d), %0d captured bytes, visibility bursts %0d",
             figure, enabled, NUM_LANES, first_cycle, last_cycle, low, high, throughput_cycle.size(),
             last_bytes - first_bytes, vis_count);
    $display("FIGURE %s %0.3f", figure, line_cycles);

    // 1% covers the edges of the window
    if (line_cycles > expected * 1.01 || line_cycles < expected * 0.99)
      fail($sformatf("%0.3f cycles a line with slots %b on %0d lanes, expected %0.1f", line_cycles, enabled,
                     NUM_LANES, expected));
  endtask

  // as many slots as lanes, so the draws are not paced
  task automatic run_workload();
    logic [3:0] enabled;
    case (NUM_LANES)
      2: enabled = 4'h6;
      3: enabled = 4'hB;
      default: enabled = 4'hF;
    endcase
    run_throughput("line_cycles", enabled, 28, 2.0);
  endtask

  // more slots than lanes halve the beat rate
  task automatic run_four_slots();
    run_throughput("line_cycles_four_slots", 4'hF, NUM_LANES < 4 ? 14 : 28, NUM_LANES < 4 ? 4.0 : 2.0);
  endtask

  // enabled slots for the latency cases, with as many slots as lanes taken from a different set in each case
  function automatic logic [3:0] latency_slots(int slots, int k);
    logic [3:0] two [4] = '{4'h3, 4'hC, 4'h6, 4'h9};
    logic [3:0] three [4] = '{4'h7, 4'hE, 4'hB, 4'hD};
    if (slots == 1)
      return 4'h1;
    if (slots == 2)
      return two[k % 4];
    if (slots == 3)
      return three[k % 4];
    return 4'hF;
  endfunction

  task automatic run_latency();
    int worst;
    int worst_case;
    int worst_paced;
    int worst_paced_case;
    int worst_paced_bound;
    int cases [12][3];

    // slots (0 for as many as lanes), vertices a chunk, base or chunk split
    cases = '{'{1, 1, 0}, '{1, 32, 0}, '{1, 5, 1}, '{4, 1, 0}, '{4, 32, 0}, '{4, 7, 1}, '{4, 3, 2}, '{1, 9, 2},
              '{0, 1, 0}, '{0, 32, 0}, '{0, 7, 1}, '{0, 3, 2}};
    worst = 0;
    worst_case = 0;
    worst_paced = 0;
    worst_paced_case = -1;
    worst_paced_bound = 0;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{4, 4};
    for (int k = 0; k < 12; k++) begin
      int slots;
      int vertices;
      int split;
      int draw;
      int latency;
      int bound;
      int index;
      int first;
      bit paced;
      logic [3:0] enabled;
      slots = cases[k][0] == 0 ? NUM_LANES : cases[k][0];
      vertices = cases[k][1];
      split = cases[k][2];
      enabled = latency_slots(slots, k);
      paced = slots > NUM_LANES;
      index = 0;
      first = 0;
      for (int s = 0; s < 4; s++) begin
        int count;
        if (!enabled[s]) begin
          send_bind(s, 0, 0);
          continue;
        end
        count = 16 / slots + (index < 16 % slots ? 1 : 0);
        send_bind(s, slot_region(s) + 40'(split * 36), 32'h0010_0000);
        send_layout(s, count, 0, first, count);
        first += count;
        index++;
      end
      pace_hold[P_CORE] = 1;
      pace_hold[P_CORE + 1] = 1;
      pace_hold[P_CORE + 2] = 1;
      pace_hold[P_CORE + 3] = 1;
      if (split == 2) begin
        // the earlier chunk drains before the final one is sent
        draw = send_draw(enabled, 1, 2, vertices, vertices, 4 + k % 4);
        pace_hold[P_CORE + k % 4] = 0;
        while (core_queue[k % 4].size() > vertices * 4 + 1)
          @(posedge clk);
        pace_hold[P_CORE + k % 4] = 1;
        repeat (100) @(posedge clk);
      end
      else begin
        draw = send_draw(enabled, 1, 1, vertices, vertices, 4 + k % 4);
        repeat (60) @(posedge clk);
      end
      pace_hold[P_CORE + k % 4] = 0;
      while (acked_versions != total_versions)
        @(posedge clk);
      send_query();
      send_fence();
      wait_done(5000);

      // a paced draw may add one cycle, and one for each beat of its final chunk ahead of the final beat
      latency = int'(draw_last_write[draw] - draw_final_cycle[draw]);
      bound = paced ? 17 + 4 * vertices - 1 : 16;
      $display("latency case %0d: slots %b%s, %0d vertices per chunk, %s: %0d cycles, bound %0d", k, enabled,
               paced ? " paced" : "", vertices,
               split == 2 ? "two chunks" : (split == 1 ? "unaligned base" : "aligned base"), latency, bound);
      if (paced && latency > bound)
        fail($sformatf("capture-to-write latency of %0d cycles in paced case %0d, bound %0d", latency, k, bound));
      if (!paced && latency > worst) begin
        worst = latency;
        worst_case = k;
      end
      if (paced && (worst_paced_case < 0 || latency - bound > worst_paced - worst_paced_bound)) begin
        worst_paced = latency;
        worst_paced_case = k;
        worst_paced_bound = bound;
      end
    end
    $display("latency: worst case %0d of the draws that are not paced, %0d cycles, bound 16", worst_case, worst);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("capture-to-write latency of %0d cycles in case %0d, budget 16", worst, worst_case));

    // the paced case closest to its bound
    if (worst_paced_case < 0)
      $display("latency: no case is paced with %0d lanes", NUM_LANES);
    else begin
      $display("latency: paced case %0d is closest to its bound, %0d cycles of %0d", worst_paced_case, worst_paced,
               worst_paced_bound);
      $display("FIGURE latency_cycles_paced %0d", worst_paced);
    end
  endtask

  // slot numbers of a draw, counted in slot order over its enabled slots
  function automatic int slot_number(logic [3:0] enabled, int slot);
    int number;
    number = 0;
    for (int s = 0; s < slot; s++)
      number += int'(enabled[s]);
    return number;
  endfunction

  // more slots than lanes where the lanes allow it, else all four
  function automatic logic [3:0] paced_slots();
    logic [3:0] enabled;
    if (NUM_LANES >= 4)
      return 4'hF;
    enabled = 4'(rnd());
    while ($countones(enabled) <= NUM_LANES)
      enabled = 4'(rnd());
    return enabled;
  endfunction

  // The decoder takes commands only while its item queue has room, so the wait ends when it stops taking them.
  task automatic settle_commands();
    repeat (8) @(posedge clk);
    while (cmd_queue.size() > 0 && cycle < cmd_accept_cycle + 40)
      @(posedge clk);
  endtask

  // records that end with the vertex's last dword and often straddle a line, so that a vertex's last beat
  // can close two lines
  function automatic void late_layout(int slot);
    int count;
    int offset;
    count = range(2, 8);
    offset = range(0, 7);
    send_layout(slot, offset + count + range(0, 4), offset, 16 - count, count);
  endfunction

  task automatic hold_cores(bit hold);
    for (int c = 0; c < 4; c++)
      pace_hold[P_CORE + c] = hold;
  endtask

  // The later draw's chunks are sent first and wait in their ring, so the stitcher turns from the
  // earlier draw to the next with no wait for data.
  task automatic release_behind(int first_core, int next_core);
    settle_commands();
    pace_hold[P_CORE + next_core] = 0;
    while (core_queue[next_core].size() > 0)
      @(posedge clk);
    hold_cores(0);
  endtask

  // queries and fences right behind paced draws, and short paced draws back to back
  task automatic paced_tags();
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{60, 60};
    l2_b_gap = '{24, 0};
    for (int i = 0; i < 48; i++) begin
      int first_core;
      int next_core;
      first_core = range(0, 3);
      next_core = (first_core + range(1, 3)) % 4;
      if (trace)
        $display("trace %0d: paced tags round %0d, draw %0d", cycle, i, draw_expected.size());
      if (i % 2 == 0)
        random_commands(30, 60, 0, 1);
      else
        for (int s = 0; s < 4; s++)
          late_layout(s);
      hold_cores(1);
      void'(send_draw(paced_slots(), range(1, 3), range(1, 2), 1, range(1, 4), 4 + first_core));
      case (i % 4)
        0: send_query();
        1: send_fence();
        2: begin
          send_query();
          send_fence();
        end
        default: begin
          send_fence();
          send_query();
        end
      endcase
      void'(send_draw(4'(rnd()), range(1, 3), 1, 1, 4, 4 + next_core));
      send_query();
      release_behind(first_core, next_core);
      wait_done(20000);
    end

    for (int round = 0; round < 6; round++) begin
      hold_cores(1);
      for (int i = 0; i < 12; i++) begin
        if (chance(30))
          random_layout(range(0, 3), 1);
        void'(send_draw(chance(75) ? paced_slots() : 4'(rnd()), range(1, 3), 1, 1, range(1, 2), 0));
        if (chance(30))
          send_query();
        if (chance(15))
          send_fence();
      end
      send_query();
      send_fence();
      settle_commands();
      hold_cores(0);
      wait_done(20000);
    end
    l2_b_gap = '{0, 0};
  endtask

  task automatic run_order();
    pace_all(100);
    for (int c = 0; c < 4; c++)
      pace_set(P_CORE + c, range(50, 100), 5, 5, 60);
    pace_set(P_CMD, 80, 5, 5, 40);
    l2_b_min = '{1, 1};
    l2_b_max = '{30, 30};
    draw_sequence = 1000;
    wide_bases = 1;
    bind_all_default();

    // bindings, layouts and primitive size change at every draw
    for (int i = 0; i < 40; i++) begin
      random_commands(60, 60, 10, 1);
      void'(send_draw(4'(rnd()) | 4'h1, (i % 3) + 1, range(1, 3), 1, 32, range(0, 2)));
      if (i % 5 == 0)
        send_query();
      if (i % 7 == 0)
        send_fence();
    end

    // a query and a fence right behind a draw, and a LIMIT between them
    void'(send_draw(4'hF, 3, 4, 32, 32, 0));
    send_limit(200000);
    send_query();
    send_fence();
    void'(send_draw(4'h3, 2, 3, 1, 7, 1));
    send_fence();
    send_query();

    // zero-chunk draws
    void'(send_draw(4'hF, 1, 0, 1, 1, 0));
    void'(send_draw(4'h5, 3, 0, 1, 1, 0));
    send_query();

    // more than 256 chunks in one draw
    void'(send_draw(4'h9, 3, 300, 1, 2, 0));
    send_query();

    // one core carrying whole draws alone
    for (int i = 0; i < 8; i++)
      void'(send_draw(4'(rnd()), range(1, 3), range(1, 4), 1, 32, 4 + (i % 4)));
    stream_random(30, 5, 10, 1, 20);
    wait_done(200000);
    paced_tags();
  endtask

  task automatic run_layouts();
    pace_all(100);
    pace_set(P_L2_W, 80, 30, 20, 60);
    pace_set(P_L2_AW, 90, 10, 20, 40);
    l2_b_min = '{1, 1};
    l2_b_max = '{20, 20};
    draw_sequence = range(0, 1023);
    wide_bases = 1;
    for (int i = 0; i < 50; i++) begin
      random_commands(50, 80, 30, 1);
      void'(send_draw(4'(rnd()) | 4'h1, range(1, 3), range(1, 3), 1, chance(30) ? 32 : 9, 0));
      if (i % 6 == 5)
        send_query();
      if (i % 13 == 12)
        send_fence();
    end

    // records that straddle lines
    for (int s = 0; s < 4; s++) begin
      send_bind(s, slot_region(s) + 40'h7000 + 40'(28 - 4 * s), 32'h0000_2000);
      send_layout(s, 7 + s, 3, s, 3 + s);
    end
    void'(send_draw(4'hF, 3, 3, 11, 11, 0));
    send_query();

    // overrun in the middle of a primitive
    send_bind(0, slot_region(0) + 40'h9000, 32'd200);
    send_layout(0, 10, 2, 0, 8);
    send_bind(1, slot_region(1) + 40'h9000, 32'd196);
    send_layout(1, 5, 0, 11, 5);
    void'(send_draw(4'h3, 3, 2, 4, 4, 1));
    send_query();
    void'(send_draw(4'h3, 2, 1, 3, 3, 1));
    send_query();
    send_fence();
    wait_done(200000);
    long_stall();
  endtask

  function automatic int draw_lines(int draw);
    bit seen [longint];
    foreach (ver_dword[v])
      if (ver_draw[v] == draw)
        seen[ver_dword[v] >> 3] = 1;
    return seen.num();
  endfunction

  task automatic release_l2(int limit, int settle);
    int waited;
    waited = 0;
    while (waited < limit &&
           core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size() > 0) begin
      @(posedge clk);
      waited++;
    end
    repeat (settle) @(posedge clk);
    pace_hold[P_L2_AW] = 0;
    pace_hold[P_L2_W] = 0;
  endtask

  task automatic long_stall();
    int full_draw;
    int lines;
    int drain;
    longint release_cycle;
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{12, 12};

    // packed full lines back up into every staging macro, then slot 1 breaks its run
    pace_hold[P_L2_AW] = 1;
    pace_hold[P_L2_W] = 1;
    for (int s = 0; s < 4; s++) begin
      send_bind(s, slot_region(s) + 40'h4_0c00, 32'h0010_0000);
      send_layout(s, 4, 0, 4 * s, 4);
    end
    full_draw = send_draw(4'hF, 1, 8, 14, 14, 0);
    send_layout(1, 7, 2, 1, 3);
    void'(send_draw(4'h2, 2, 3, 5, 12, 0));
    send_bind(1, slot_region(1) + 40'h6_0fe0, 32'h0000_4000);
    send_layout(1, 16, 0, 3, 8);
    void'(send_draw(4'h2, 3, 2, 5, 9, 0));
    send_query();
    send_fence();
    // with fewer lanes than slots the draw is paced, one beat every two cycles, so L2 stays
    // stalled until its 448 beats can all have been drained
    release_l2(4000, NUM_LANES < 4 ? 1200 : 200);
    release_cycle = cycle;
    wait_done(20000);

    // every line of the packed draw fits in its slot's staging macro, so all
    // of them are formed during the stall and leave at one line per W beat once
    // L2 is ready. 48 cycles cover the AW and W registers and the bursts that
    // stop at a 4 KB boundary
    lines = draw_lines(full_draw);
    drain = int'(draw_last_write[full_draw] - release_cycle);
    $display("layouts: %0d packed lines drained in %0d cycles after a long L2 stall", lines, drain);
    if (drain > lines + 48)
      fail($sformatf("%0d staged lines took %0d cycles to drain once L2 was ready", lines, drain));

    // more than a staging macro holds, so the stitcher stops at the nearly full mark
    pace_hold[P_L2_AW] = 1;
    pace_hold[P_L2_W] = 1;
    send_bind(0, slot_region(0) + 40'h8_0000, 32'h0010_0000);
    send_layout(0, 4, 0, 12, 4);
    send_bind(1, slot_region(1) + 40'h8_0000, 32'h0010_0000);
    send_layout(1, 8, 0, 0, 8);
    send_bind(3, slot_region(3) + 40'h8_0020, 32'h0010_0000);
    send_layout(3, 4, 0, 8, 4);
    void'(send_draw(4'hB, 3, 12, 8, 24, 0));
    send_layout(1, 9, 1, 4, 8);
    send_layout(3, 6, 2, 0, 3);
    void'(send_draw(4'hA, 1, 4, 6, 20, 0));
    send_query();
    send_fence();
    release_l2(3000, 200);
    wait_done(20000);
  endtask

  task automatic run_hazard();
    int draw;
    int latency;
    pace_all(100);
    l2_b_min = '{2, 150};
    l2_b_max = '{10, 250};
    draw_sequence = 17;
    vis_strobe_mode = 1;

    // visibility bursts accepted ahead of capture to the same bytes
    send_bind(0, slot_region(0), 32'h0000_1000);
    send_layout(0, 16, 0, 0, 16);
    send_bind(1, slot_region(1) + 40'h40, 32'h0000_0800);
    send_layout(1, 6, 1, 3, 4);
    for (int i = 0; i < 10; i++)
      plan_vis(slot_region(0) + 40'(range(0, 15) * 128), range(0, 3));
    for (int i = 0; i < 4; i++)
      plan_vis(slot_region(1) + 40'(range(0, 15) * 128), range(0, 3));
    while (vis_count < 14)
      @(posedge clk);
    void'(send_draw(4'h3, 3, 4, 8, 16, 0));

    // more visibility traffic to the same range while capture runs
    for (int i = 0; i < 12; i++)
      plan_vis(slot_region(0) + 40'(range(0, 31) * 128), range(0, 3));
    send_query();
    send_fence();
    wait_done(20000);
    final_checks();
    $display("hazard: %0d visibility bursts, at most %0d waiting for L2", vis_count, vis_max_l2_outstanding);

    // more than 16 visibility bursts waiting on a slow L2
    l2_b_min = '{2, 400};
    l2_b_max = '{10, 500};
    vis_max_l2_outstanding = 0;
    for (int i = 0; i < 24; i++)
      plan_vis(40'h90_0000_0000 + 40'(i * 128), range(0, 3));
    void'(send_draw(4'h1, 1, 2, 16, 16, 0));
    send_fence();
    repeat (300) @(posedge clk);
    if (vis_max_l2_outstanding < 16)
      fail($sformatf("only %0d visibility bursts accepted while L2 held 24 unanswered", vis_max_l2_outstanding));
    wait_done(20000);

    // more than 32 visibility bursts waiting on vis_bready
    l2_b_min = '{2, 2};
    l2_b_max = '{10, 10};
    pace_hold[P_VIS_B] = 1;
    vis_max_b_outstanding = 0;
    for (int i = 0; i < 40; i++)
      plan_vis(40'h90_0001_0000 + 40'(i * 128), 0);
    repeat (400) @(posedge clk);
    if (vis_max_b_outstanding < 32)
      fail($sformatf("only %0d visibility bursts accepted while vis_bready was held low", vis_max_b_outstanding));
    pace_hold[P_VIS_B] = 0;
    wait_done(20000);

    // a visibility burst whose W beats trickle in must not hold up capture
    vis_w_spacing = 25;
    plan_vis(40'h90_0002_0000, 3);
    while (vis_count < 1)
      @(posedge clk);
    repeat (10) @(posedge clk);
    send_bind(2, slot_region(2), 32'h0001_0000);
    send_layout(2, 8, 0, 0, 8);
    draw = send_draw(4'h4, 1, 1, 6, 6, 4);
    while (draw_last_write[draw] < 0 || acked_versions != total_versions)
      @(posedge clk);
    latency = int'(draw_last_write[draw] - draw_final_cycle[draw]);
    $display("hazard: capture latency %0d cycles while a visibility burst trickled in", latency);
    if (vis_wdone_cycle[vis_count - 1] >= 0 && vis_wdone_cycle[vis_count - 1] < draw_last_write[draw])
      $display("hazard: the visibility burst completed before the capture, so the case is weak");
    if (latency > 48)
      fail($sformatf("capture took %0d cycles behind a visibility burst that was still waiting for data", latency));
    send_fence();
    wait_done(20000);
    vis_w_spacing = 0;
    hazard_page_walk();
  endtask

  // every window entry in turn holds bursts that differ from the capture lines
  // in one page bit (39:12), walked over every bit and both bit values, while
  // L2 sits on their write responses
  task automatic hazard_page_walk();
    int rounds;
    int worst;
    rounds = 56;
    worst = 0;
    pace_all(100);
    l2_b_min = '{2, 300};
    l2_b_max = '{6, 320};
    for (int round = 0; round < rounds; round++) begin
      logic [39:0] page;
      int first;
      int draw;
      int latency;
      page = round < 28 ? 40'h00_0000_0000 : 40'hFF_FFFF_F000;
      first = vis_count;
      for (int j = 0; j < 16; j++) begin
        int entry;
        int flip;
        entry = (first + j) % 16;
        flip = 12 + (entry + round) % 28;
        plan_vis(page ^ (40'd1 << flip), 3);
      end
      while (vis_forward_w < first + 16)
        @(posedge clk);

      pace_hold[P_CORE] = 1;
      send_bind(0, page, 32'h0000_1000);
      send_layout(0, 16, 0, 0, 16);
      draw = send_draw(4'h1, 1, 1, 2, 2, 4);
      while (cmd_queue.size() > 0)
        @(posedge clk);
      repeat (20) @(posedge clk);
      pace_hold[P_CORE] = 0;
      while (draw_last_write[draw] < 0 || acked_versions != total_versions)
        @(posedge clk);

      // capture has priority on W and a burst that does not overlap never
      // holds it back, so the draw must meet the idle latency budget of 16
      // cycles. 32 leaves margin and stays far below the 300 cycles for which
      // L2 holds the visibility responses
      latency = int'(draw_last_write[draw] - draw_final_cycle[draw]);
      if (latency > worst)
        worst = latency;
      if (latency > 32)
        fail($sformatf("capture to page %010x took %0d cycles behind visibility bursts %0d to %0d in other pages",
                       page, latency, first, first + 15));
      else if (vis_l2_done > first)
        fail($sformatf("visibility burst %0d answered before the capture to page %010x was written", first, page));
      wait_done(5000);
    end
    $display("hazard: page walk of %0d rounds, capture latency at most %0d cycles", rounds, worst);
  endtask

  // a draw that rebinds a slot over the last vertex that a paced draw wrote in its highest slot
  task automatic paced_rebind();
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{12, 12};
    for (int i = 0; i < 16; i++) begin
      logic [3:0] enabled;
      logic [39:0] region;
      int late;
      int other;
      int vertices;
      int first_core;
      int next_core;
      enabled = paced_slots();
      late = 3;
      while (!enabled[late])
        late--;
      other = (late + range(1, 3)) % 4;
      vertices = range(1, 6);
      region = slot_region(late) + 40'h10_0000 + 40'(i * 32'h1000);
      for (int s = 0; s < 4; s++) begin
        if (s == late) begin
          send_bind(s, region, 32'h0001_0000);
          send_layout(s, 16, 0, 0, 16);
        end
        else begin
          send_bind(s, slot_region(s) + 40'h20_0000 + 40'(i * 32'h1000), 32'h0001_0000);
          random_layout(s, 1);
        end
      end

      pace_hold[P_L2_AW] = 1;
      pace_hold[P_L2_W] = 1;
      first_core = range(0, 3);
      next_core = (first_core + range(1, 3)) % 4;
      hold_cores(1);
      void'(send_draw(enabled, range(1, 3), 1, vertices, vertices, 4 + first_core));
      send_bind(other, region + 40'(64 * (vertices - 1)), 32'h0001_0000);
      send_layout(other, 16, 0, 0, 16);
      // the later draw leaves the paced draw's highest slot out, because two slots over one range in one draw are not specified
      void'(send_draw((4'(1 << other) | (chance(50) ? 4'(rnd()) : 4'h0)) & ~4'(1 << late), range(1, 3), 1, 1, 3,
                      4 + next_core));
      release_behind(first_core, next_core);
      repeat (100) @(posedge clk);
      pace_hold[P_L2_AW] = 0;
      pace_hold[P_L2_W] = 0;
      send_query();
      send_fence();
      wait_done(20000);
      final_checks();
    end
  endtask

  // A slot moves to another lane at the next draw while its last partial line of the paced draw is still
  // in flight. The next draw's first record of the slot completes that line, from its first beat at best.
  task automatic lane_moves();
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{40, 40};
    l2_b_gap = '{12, 0};
    for (int i = 0; i < 32; i++) begin
      logic [3:0] first_slots;
      logic [3:0] next_slots;
      int moving;
      int first_number;
      int next_number;
      int count;
      int vertices;
      int first_core;
      int next_core;
      bit found;
      found = 0;
      while (!found) begin
        first_slots = paced_slots();
        next_slots = 4'(rnd());
        moving = range(0, 3);
        first_number = slot_number(first_slots, moving);
        next_number = slot_number(next_slots, moving);
        found = first_slots[moving] && next_slots[moving] &&
                first_number % NUM_LANES != next_number % NUM_LANES &&
                (NUM_LANES == 4 || first_number >= NUM_LANES);
      end
      random_commands(40, 60, 0, 1);
      count = range(1, 4);
      if (chance(50))
        send_bind(moving, slot_region(moving) + 40'h30_0000 + 40'(i * 32'h1000), 32'h0001_0000);
      send_layout(moving, chance(70) ? 4 : count + range(0, 4), 0, 4 * range(0, 3), count);

      vertices = 2 * range(0, 2) + 1;
      first_core = range(0, 3);
      next_core = (first_core + range(1, 3)) % 4;
      hold_cores(1);
      void'(send_draw(first_slots, range(1, 3), range(1, 2), vertices, vertices, 4 + first_core));
      if (chance(30))
        send_query();
      void'(send_draw(next_slots, range(1, 3), 1, 1, 3, 4 + next_core));
      release_behind(first_core, next_core);
      if (i % 4 == 3) begin
        send_query();
        send_fence();
        wait_done(20000);
      end
    end
    send_query();
    send_fence();
    wait_done(20000);
    l2_b_gap = '{0, 0};
  endtask

  // fences back to back are all answered together once L2 is released, in their own order
  task automatic fence_runs();
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{20, 20};
    for (int round = 0; round < 6; round++) begin
      int fences;
      fences = range(2, 6);
      pace_hold[P_L2_AW] = 1;
      pace_hold[P_L2_W] = 1;
      void'(send_draw(4'(rnd()) | 4'h1, range(1, 3), range(1, 2), 1, 8, range(0, 2)));
      for (int i = 0; i < fences; i++) begin
        send_fence();
        if (chance(25))
          send_query();
        if (chance(20))
          void'(send_draw(4'(rnd()), range(1, 3), 1, 1, 4, 0));
      end
      repeat (200) @(posedge clk);
      pace_hold[P_L2_AW] = 0;
      pace_hold[P_L2_W] = 0;
      wait_done(20000);
    end
  endtask

  task automatic run_rebind();
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{12, 12};
    draw_sequence = 1020;

    // slot 0 writes a region while L2 is stalled, slot 1 rewrites it in the next draw
    pace_hold[P_L2_AW] = 1;
    pace_hold[P_L2_W] = 1;
    send_bind(0, slot_region(0) + 40'h100, 32'h0000_1000);
    send_layout(0, 16, 0, 0, 16);
    void'(send_draw(4'h1, 3, 3, 12, 20, 0));
    send_bind(1, slot_region(0) + 40'h100, 32'h0000_1000);
    send_layout(1, 12, 2, 4, 9);
    send_bind(0, slot_region(0) + 40'h8000, 32'h0000_1000);
    void'(send_draw(4'h3, 1, 2, 10, 20, 0));
    repeat (400) @(posedge clk);
    pace_hold[P_L2_AW] = 0;
    pace_hold[P_L2_W] = 0;
    send_query();
    send_fence();
    wait_done(20000);

    // the same again with the slots in the other roles and L2 stalling at random
    pace_set(P_L2_W, 50, 20, 20, 80);
    send_bind(3, slot_region(1) + 40'h2000, 32'h0000_0400);
    send_layout(3, 5, 1, 0, 4);
    void'(send_draw(4'h8, 2, 4, 4, 12, 0));
    send_bind(2, slot_region(1) + 40'h2004, 32'h0000_0400);
    send_layout(2, 5, 0, 7, 5);
    void'(send_draw(4'h4, 2, 3, 4, 12, 0));
    send_fence();
    wait_done(20000);
    pace_set(P_L2_W, 100, 0, 0, 0);

    // four BINDs, four LAYOUTs and a DRAW between two draws with data waiting
    pace_hold[P_CMD] = 1;
    void'(send_draw(4'hF, 3, 4, 8, 32, 0));
    for (int s = 0; s < 4; s++)
      send_bind(s, slot_region(s) + 40'h2_0000 + 40'(s * 12), 32'h0000_4000);
    send_query();
    for (int s = 0; s < 4; s++)
      random_layout(s, 1);
    void'(send_draw(4'hF, 2, 4, 8, 32, 0));
    send_query();
    repeat (300) @(posedge clk);
    pace_hold[P_CMD] = 0;
    send_fence();
    wait_done(20000);
    paced_rebind();
    lane_moves();
    fence_runs();
  endtask

  task automatic run_backpressure();
    pace_random(3);
    pace_follow[P_RSP] = 1;
    pace_follow[P_VIS_B] = 1;
    pace_follow[P_L2_AW] = 1;
    pace_follow[P_L2_W] = 1;
    l2_b_min = '{1, 1};
    l2_b_max = '{60, 60};
    vis_auto = 1;
    vis_strobe_mode = 1;
    vis_auto_base = 40'h90_0000_0000;
    vis_auto_span = 1 << 16;
    draw_sequence = range(0, 1023);
    wide_bases = 1;
    bind_all_default();
    stream_random(60, 4, 10, 1, 25);
    while (core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size() > 0)
      @(posedge clk);
    vis_auto = 0;
    wait_done(100000);
  endtask

  task automatic run_mixed();
    pace_random(4);
    l2_b_min = '{1, 1};
    l2_b_max = '{40, 80};
    vis_auto = 1;
    vis_strobe_mode = 1;
    vis_auto_base = slot_region(range(0, 3));
    vis_auto_span = 1 << 16;
    draw_sequence = range(0, 1023);
    bind_all_default();
    for (int s = 0; s < 4; s++)
      send_bind(s, slot_region(s) + 40'(range(0, 255) * 4), 32'h0001_0000);
    stream_random(50, 6, 15, 1, 20);
    while (core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size() > 0)
      @(posedge clk);
    vis_auto = 0;
    wait_done(100000);
  endtask

  // cycles for each 32 bytes captured between two cycles, from the recorded capture beats
  function automatic real window_line_cycles(longint from_cycle, longint to_cycle, output longint bytes);
    longint first_bytes;
    longint last_bytes;
    first_bytes = -1;
    last_bytes = -1;
    foreach (throughput_cycle[i]) begin
      if (throughput_cycle[i] < from_cycle)
        first_bytes = throughput_bytes[i];
      if (throughput_cycle[i] <= to_cycle)
        last_bytes = throughput_bytes[i];
    end
    if (first_bytes < 0)
      first_bytes = 0;
    bytes = last_bytes - first_bytes;
    if (bytes <= 0)
      return 0.0;
    return real'(to_cycle - from_cycle + 1) * 32.0 / real'(bytes);
  endfunction

  // resumption after a W stall with one slot enabled, and the least spacing of draw starts
  localparam int STALL_RECOVERY = 144;
  localparam int DRAW_SPACING = 8;

  task automatic wait_cores_empty();
    while (core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size() > 0)
      @(posedge clk);
  endtask

  // One slot takes the whole vertex from a base 16 bytes off a line, so every draw ends with a partial line.
  function automatic void stall_stream(int draws);
    for (int i = 0; i < draws; i++)
      void'(send_draw(4'h1, 3, 2, 8, 8, 1));
  endfunction

  task automatic check_rate(string what, real line_cycles);
    if (line_cycles > 2.0 * 1.01)
      fail($sformatf("stall_rate: %0.3f cycles a line %s, rated 2.0", line_cycles, what));
  endtask

  // W held long enough to fill the staging macro up to the first partial line and every ring behind it
  task automatic run_stall_rate();
    longint stall_cycle;
    longint release_cycle;
    longint stream_end;
    longint resume_cycle;
    longint stopped_since;
    longint bytes;
    int drain_first;
    int recovery;
    real rate_before;
    real rate_after;
    real rate_resumed;
    real drain_cycles;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{8, 8};
    draw_sequence = range(0, 1023);
    record_throughput = 1;
    send_bind(0, slot_region(0) + 40'h10, 32'h0100_0000);
    send_layout(0, 16, 0, 0, 16);
    stall_stream(160);

    while (throughput_cycle.size() < 400)
      @(posedge clk);
    stall_cycle = cycle;
    pace_hold[P_L2_W] = 1;
    repeat (1000) @(posedge clk);
    stopped_since = core_handshake_cycle;
    drain_first = throughput_cycle.size();
    pace_hold[P_L2_W] = 0;
    release_cycle = cycle;
    while (core_handshake_cycle <= release_cycle)
      @(posedge clk);
    recovery = int'(core_handshake_cycle - release_cycle);
    wait_cores_empty();
    stream_end = cycle;
    wait_done(40000);

    // the first 20 lines after the release come from the macro while the stitcher is held
    if (stopped_since + 200 > release_cycle)
      fail($sformatf("stall_rate: the cores were still sending in cycle %0d, so the stall filled nothing", stopped_since));
    drain_cycles = real'(throughput_cycle[drain_first + 20] - throughput_cycle[drain_first]) / 20.0;
    rate_before = window_line_cycles(throughput_cycle[40], stall_cycle, bytes);
    rate_after = window_line_cycles(release_cycle, stream_end, bytes);
    $display("stall_rate: %0.3f cycles a line before the stall, W held in cycles %0d to %0d, cores stopped from cycle %0d",
             rate_before, stall_cycle, release_cycle, stopped_since);
    $display("stall_rate: queued lines left at %0.2f cycles a line, and the cores were taken again %0d cycles after the release",
             drain_cycles, recovery);
    $display("stall_rate: %0.3f cycles a line from the release to the end of the stream (cycle %0d, %0d bytes)",
             rate_after, stream_end, bytes);
    check_rate("before the stall", rate_before);
    check_rate("after the stall", rate_after);
    if (drain_cycles > 2.0 * 1.01)
      fail($sformatf("stall_rate: queued lines left at %0.2f cycles a line after the stall, at most 2.0", drain_cycles));
    if (recovery > STALL_RECOVERY)
      fail($sformatf("stall_rate: the cores were taken again %0d cycles after W was released, bound %0d", recovery,
                     STALL_RECOVERY));

    // after a pause the next stream runs as before
    throughput_cycle.delete();
    throughput_bytes.delete();
    resume_cycle = cycle;
    stall_stream(32);
    wait_cores_empty();
    stream_end = cycle;
    send_query();
    send_fence();
    wait_done(20000);
    rate_resumed = window_line_cycles(resume_cycle + 40, stream_end, bytes);
    $display("stall_rate: %0.3f cycles a line in the stream after the pause", rate_resumed);
    check_rate("after the pause", rate_resumed);
    $display("FIGURE stall_line_cycles_before %0.3f", rate_before);
    $display("FIGURE stall_line_cycles %0.3f", rate_after);
    $display("FIGURE stall_drain_cycles %0.2f", drain_cycles);
    $display("FIGURE stall_recovery_cycles %0d", recovery);
  endtask

  // Every record takes dwords 12 to 15 from a base 24 bytes into a line. With a stride of four dwords every
  // even vertex crosses a line, so the final vertex of an odd count closes two lines in each slot. With a stride
  // of 16 dwords every vertex closes two lines in each slot.
  task automatic run_latency_lines();
    int slots [3] = '{4, 4, 0};
    int sizes [3] = '{1, 7, 8};
    int strides [3] = '{4, 4, 16};
    string names [3] = '{"latency_lines_cycles_1", "latency_lines_cycles_7", "latency_dense_cycles"};
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{4, 4};
    for (int k = 0; k < 3; k++) begin
      int vertices;
      int draw;
      int latency;
      int bound;
      int enabled_count;
      bit paced;
      logic [3:0] enabled;
      vertices = sizes[k];
      enabled_count = slots[k] == 0 ? NUM_LANES : slots[k];
      enabled = latency_slots(enabled_count, k);
      paced = enabled_count > NUM_LANES;
      for (int s = 0; s < 4; s++) begin
        send_bind(s, slot_region(s) + 40'h18 + 40'(k * 32'h1000), 32'h0010_0000);
        send_layout(s, strides[k], 0, 12, 4);
      end
      hold_cores(1);
      draw = send_draw(enabled, 1, 1, vertices, vertices, 4 + k);
      repeat (60) @(posedge clk);
      hold_cores(0);
      while (acked_versions != total_versions)
        @(posedge clk);
      send_query();
      send_fence();
      wait_done(5000);

      // the interface's bound, which counts no lines
      latency = int'(draw_last_write[draw] - draw_final_cycle[draw]);
      bound = paced ? 17 + 4 * vertices - 1 : 16;
      $display("latency_lines: slots %b%s, %0d vertices, stride %0d dwords: %0d cycles, bound %0d", enabled,
               paced ? " paced" : "", vertices, strides[k], latency, bound);
      $display("FIGURE %s %0d", names[k], latency);
      if (latency > bound)
        fail($sformatf("latency_lines: capture-to-write latency of %0d cycles with slots %b, %0d vertices, stride %0d, bound %0d",
                       latency, enabled, vertices, strides[k], bound));
    end
  endtask

  // One slot takes the whole vertex into records that leave a gap, so a vertex makes two or three lines
  // that do not all follow each other. The drain must still take one beat a cycle.
  task automatic run_gap_strides();
    int strides [6] = '{18, 20, 22, 24, 26, 28};
    int latency_strides [4] = '{19, 20, 21, 22};
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{6, 6};
    draw_sequence = range(0, 1023);
    foreach (strides[k]) begin
      int low;
      int high;
      real vertex_cycles;
      throughput_cycle.delete();
      throughput_bytes.delete();
      capture_bytes = 0;
      record_throughput = 1;
      send_bind(0, slot_region(0) + 40'h80_0000 + 40'(k * 32'h1_0000), 32'h0010_0000);
      send_layout(0, strides[k], 0, 0, 16);
      round_robin = 3;
      void'(send_draw(4'h1, 1, 8, 32, 32, 1));
      send_query();
      send_fence();
      wait_done(20000);
      record_throughput = 0;

      low = throughput_cycle.size() / 10;
      high = throughput_cycle.size() * 9 / 10;
      vertex_cycles = real'(throughput_cycle[high] - throughput_cycle[low]) * 64.0 /
                      real'(throughput_bytes[high] - throughput_bytes[low]);
      $display("gap_strides: stride %0d dwords, %0d capture W beats, %0.3f cycles a vertex", strides[k],
               throughput_cycle.size(), vertex_cycles);
      $display("FIGURE gap_vertex_cycles_%0d %0.3f", strides[k], vertex_cycles);
      if (vertex_cycles > 4.0 * 1.01 || vertex_cycles < 4.0 * 0.99)
        fail($sformatf("gap_strides: %0.3f cycles a 64-byte vertex at stride %0d, rated 4.0", vertex_cycles,
                       strides[k]));
    end

    // nine vertices in one chunk from a base 28 bytes into a line
    l2_b_min = '{2, 2};
    l2_b_max = '{4, 4};
    foreach (latency_strides[k]) begin
      int draw;
      int latency;
      send_bind(0, slot_region(0) + 40'h90_0000 + 40'(k * 32'h1000) + 40'd28, 32'h0010_0000);
      send_layout(0, latency_strides[k], 0, 0, 16);
      hold_cores(1);
      draw = send_draw(4'h1, 1, 1, 9, 9, 4 + k);
      repeat (60) @(posedge clk);
      hold_cores(0);
      while (acked_versions != total_versions)
        @(posedge clk);
      send_query();
      send_fence();
      wait_done(5000);
      latency = int'(draw_last_write[draw] - draw_final_cycle[draw]);
      $display("gap_strides: stride %0d dwords from 28 bytes into a line, 9 vertices: %0d cycles, bound 16",
               latency_strides[k], latency);
      $display("FIGURE gap_latency_cycles_%0d %0d", latency_strides[k], latency);
      if (latency > 16)
        fail($sformatf("gap_strides: capture-to-write latency of %0d cycles at stride %0d, budget 16", latency,
                       latency_strides[k]));
    end
  endtask

  // Two slots are bound over overlapping ranges before D1. D1 writes through one of them and D2 through the
  // other while L2 is stalled. Rule 0 sends D2 right behind D1, rule 1 puts a BIND of D2's slot between them,
  // and rule 2 sends D2 only after the response of a FENCE behind D1.
  task automatic overlap_round(int first_slot, int second_slot, int rule, int round);
    logic [39:0] base;
    int second_offset;
    base = slot_region(first_slot) + 40'h60_0000 + 40'(round * 32'h1000);
    second_offset = 4 * range(0, 15);
    send_bind(first_slot, base, 32'h0000_1000);
    send_layout(first_slot, 16, 0, 0, 16);
    send_bind(second_slot, base + 40'(second_offset), 32'h0000_1000);
    random_layout(second_slot, 1);
    pace_hold[P_L2_AW] = 1;
    pace_hold[P_L2_W] = 1;
    void'(send_draw(4'(1 << first_slot), 3, range(1, 3), 4, 12, 0));
    if (rule == 1)
      send_bind(second_slot, base + 40'(second_offset), 32'h0000_1000);
    if (rule == 2) begin
      send_fence();
      repeat (300) @(posedge clk);
      pace_hold[P_L2_AW] = 0;
      pace_hold[P_L2_W] = 0;
      while (fence_tag.size() > 0)
        @(posedge clk);
      pace_hold[P_L2_AW] = 1;
      pace_hold[P_L2_W] = 1;
    end
    void'(send_draw(4'(1 << second_slot), 3, range(1, 3), 4, 12, 0));
    repeat (300) @(posedge clk);
    pace_hold[P_L2_AW] = 0;
    pace_hold[P_L2_W] = 0;
    send_query();
    send_fence();
    wait_done(20000);
  endtask

  task automatic run_overlap();
    int shared;
    int stale;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{12, 12};

    // The interface keeps the later draw's data. Each overtaking write would fail on its own and stop the
    // run, so they are counted here and judged once.
    count_overtakes = 1;
    overtaken_dwords = 0;
    for (int round = 0; round < 4; round++)
      overlap_round(round % 2, 1 - round % 2, 0, round);
    shared = 0;
    stale = 0;
    foreach (dword_tail[d])
      if (dword_head[d] != dword_tail[d]) begin
        shared++;
        if (!memory_writer.exists(d) || memory_writer[d] != dword_tail[d])
          stale++;
      end
    $display("overlap: with no BIND between the draws, %0d writes of D1 reached L2 after D2's, and %0d of %0d shared dwords keep D1's data",
             overtaken_dwords, stale, shared);
    $display("FIGURE overlap_stale_dwords %0d", stale);
    if (shared == 0)
      fail("overlap: the ranges share no dword");
    if (stale > 0)
      fail($sformatf("overlap: %0d of %0d dwords written by D1 and then D2 through another slot keep D1's data",
                     stale, shared));
    apply_reset(16);
    default_settings();
    repeat (2) @(posedge clk);

    // Slots 3 and 0 over one range from one pair of BINDs, draw A through slot 3 and draw B through slot 0 with
    // no command between, while L2 holds AW from before A until 259 cycles after both DRAWs were taken.
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{12, 12};
    count_overtakes = 1;
    overtaken_dwords = 0;
    pace_hold[P_L2_AW] = 1;
    send_bind(3, 40'h10_0000_0034, 32'h0010_0000);
    send_bind(0, 40'h10_0000_0034, 32'h0010_0000);
    send_layout(3, 5, 1, 3, 1);
    send_layout(0, 5, 1, 3, 1);
    round_robin = 3;
    void'(send_draw(4'h8, 3, 2, 3, 3, 1));
    void'(send_draw(4'h1, 2, 2, 32, 32, 1, 3));
    wait_commands();
    repeat (259) @(posedge clk);
    pace_hold[P_L2_AW] = 0;
    send_query();
    send_fence();
    wait_done(20000);
    shared = 0;
    stale = 0;
    foreach (dword_tail[d])
      if (dword_head[d] != dword_tail[d]) begin
        shared++;
        if (!memory_writer.exists(d) || memory_writer[d] != dword_tail[d])
          stale++;
      end
    $display("overlap: slots 3 and 0 bound over one range, %0d writes of draw A reached L2 after draw B's, and %0d of %0d shared dwords keep A's data",
             overtaken_dwords, stale, shared);
    $display("FIGURE overlap_two_binds_stale_dwords %0d", stale);
    if (shared != 6)
      fail($sformatf("overlap: draws A and B share %0d dwords, the case makes 6", shared));
    if (stale > 0)
      fail($sformatf("overlap: %0d of %0d dwords written by draw A through slot 3 and then draw B through slot 0 keep A's data",
                     stale, shared));
    apply_reset(16);
    default_settings();
    repeat (2) @(posedge clk);

    // with a BIND or a FENCE between the draws
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{12, 12};
    for (int round = 0; round < 12; round++) begin
      int first_slot;
      int second_slot;
      first_slot = range(0, 3);
      second_slot = (first_slot + range(1, 3)) % 4;
      overlap_round(first_slot, second_slot, round % 3 == 2 ? 2 : 1, round + 4);
      final_checks();
    end
  endtask

  // back-to-back draws with different settings, each pair of slots taking half the vertex in one line
  function automatic void short_draw(int index, int vertices);
    int low;
    low = (index % 2) * 2;
    send_layout(low, 8, 0, (index / 2) % 2 == 0 ? 0 : 8, 8);
    send_layout(low + 1, 8, 0, (index / 2) % 2 == 0 ? 8 : 0, 8);
    void'(send_draw(4'(3 << low), range(1, 3), 1, vertices, vertices, 1));
  endfunction

  // Every command is queued before the cores send, so the span of the capture W beats, one line every two
  // cycles with no bubble, shows what the draw switches cost.
  task automatic short_stream(int draws, int vertices, bit zero_between, output real extra);
    int lines;
    longint span;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{6, 6};
    record_throughput = 1;
    throughput_cycle.delete();
    throughput_bytes.delete();
    for (int s = 0; s < 4; s++)
      send_bind(s, slot_region(s) + 40'h70_0000, 32'h0010_0000);
    hold_cores(1);
    for (int i = 0; i < draws; i++) begin
      short_draw(i, vertices);
      if (zero_between && i < draws - 1) begin
        send_layout(range(0, 3), 16, 0, 0, 16);
        void'(send_draw(4'(rnd()), range(1, 3), 0, 1, 1, 0));
      end
    end
    settle_commands();
    hold_cores(0);
    send_query();
    send_fence();
    wait_done(20000);
    record_throughput = 0;
    lines = throughput_cycle.size();
    span = throughput_cycle[lines - 1] - throughput_cycle[0];
    extra = real'(span - 2 * (lines - 1));
    $display("short_draws: %0d draws of %0d vertices%s, %0d lines on W in %0d cycles, %0d at one every two cycles",
             draws, vertices, zero_between ? " with a zero-chunk draw between each two" : "", lines, span,
             2 * (lines - 1));
  endtask

  task automatic run_short_draws();
    real extra;
    real one_vertex;
    real worst_bubble;
    real worst_zero;

    // a draw of zero chunks, then a draw with other settings whose data already waits in its ring
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{20, 20};
    draw_sequence = range(0, 1023);
    bind_all_default();
    for (int round = 0; round < 32; round++) begin
      int first_core;
      int next_core;
      first_core = range(0, 3);
      next_core = (first_core + range(1, 3)) % 4;
      hold_cores(1);
      if (chance(50))
        random_commands(40, 60, 0, 1);
      void'(send_draw(4'(rnd()), range(1, 3), 1, 1, range(1, 3), 4 + first_core));
      random_commands(round % 4 == 0 ? 100 : 40, 100, 0, 1);
      void'(send_draw(4'(rnd()), range(1, 3), 0, 1, 1, 0));
      if (round % 3 == 0)
        send_query();
      random_commands(round % 4 == 1 ? 100 : 40, 100, 0, 1);
      void'(send_draw(4'(rnd()) | 4'(1 << range(0, 3)), range(1, 3), 1, 1, range(1, 3), 4 + next_core));
      send_query();
      release_behind(first_core, next_core);
      if (round % 4 == 3)
        send_fence();
      wait_done(20000);
    end
    final_checks();

    // one-vertex draws against the eight-cycle draw spacing, longer draws with no bubble
    short_stream(32, 1, 0, extra);
    final_checks();
    one_vertex = (extra + 2.0 * 63.0 + 2.0) / 32.0;
    worst_bubble = 0.0;
    for (int v = 2; v <= 8; v = v * 2) begin
      short_stream(32, v, 0, extra);
      final_checks();
      worst_bubble = extra / 31.0 > worst_bubble ? extra / 31.0 : worst_bubble;
    end

    // what a zero-chunk draw between two draws costs
    worst_zero = 0.0;
    for (int v = 2; v <= 8; v = v * 2) begin
      short_stream(16, v, 1, extra);
      final_checks();
      worst_zero = extra / 15.0 > worst_zero ? extra / 15.0 : worst_zero;
    end
    $display("FIGURE draw_cycles_one_vertex %0.2f", one_vertex);
    $display("FIGURE draw_bubble_cycles %0.2f", worst_bubble);
    $display("FIGURE zero_draw_cycles %0.2f", worst_zero);
    if (one_vertex > real'(DRAW_SPACING))
      fail($sformatf("short_draws: %0.2f cycles a draw in a stream of one-vertex draws, at most %0d", one_vertex,
                     DRAW_SPACING));
    if (worst_bubble > 0.0)
      fail($sformatf("short_draws: a bubble of %0.2f cycles a draw between draws of two or more vertices", worst_bubble));
    if (worst_zero > real'(DRAW_SPACING))
      fail($sformatf("short_draws: a zero-chunk draw costs %0.2f cycles, at most %0d", worst_zero, DRAW_SPACING));
  endtask

  // Two slots each take half the vertex in a line of its own, with a gap line after it, so every capture
  // line is a burst of one beat, and the visibility writer offers bursts of one beat back to back.
  task automatic run_vis_share();
    int low;
    int high;
    int capture_beats;
    int vis_beats;
    longint first_cycle;
    longint last_cycle;
    real line_cycles;
    real share;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{6, 6};
    draw_sequence = range(0, 1023);
    record_throughput = 1;
    send_bind(0, slot_region(0) + 40'h74_0000, 32'h0100_0000);
    send_layout(0, 16, 0, 0, 8);
    send_bind(1, slot_region(1) + 40'h74_0000, 32'h0100_0000);
    send_layout(1, 16, 0, 8, 8);
    for (int i = 0; i < 1200; i++)
      plan_vis(40'h90_0004_0000 + 40'(i * 64), 0);
    for (int i = 0; i < 8; i++)
      void'(send_draw(4'h3, 3, 4, 8, 8, 1));
    wait_cores_empty();
    send_query();
    send_fence();
    wait_done(40000);

    low = throughput_cycle.size() / 10;
    high = throughput_cycle.size() * 9 / 10;
    first_cycle = throughput_cycle[low];
    last_cycle = throughput_cycle[high];
    capture_beats = high - low;
    vis_beats = 0;
    foreach (vis_beat_cycle[i])
      if (vis_beat_cycle[i] > first_cycle && vis_beat_cycle[i] <= last_cycle)
        vis_beats++;
    line_cycles = real'(last_cycle - first_cycle) / real'(capture_beats);
    share = real'(vis_beats) / real'(last_cycle - first_cycle);
    $display("vis_share: cycles %0d to %0d, %0d capture beats of one-beat bursts, %0d visibility beats", first_cycle,
             last_cycle, capture_beats, vis_beats);
    $display("FIGURE vis_line_cycles %0.3f", line_cycles);
    $display("FIGURE vis_share %0.3f", share);

    // capture at the rated rate and the visibility stream on every other W beat, within 1% for the window edges
    if (line_cycles > 2.0 * 1.01)
      fail($sformatf("vis_share: %0.3f cycles a capture line beside the visibility stream, rated 2.0", line_cycles));
    if (share < (1.0 - 1.0 / line_cycles) - 0.01)
      fail($sformatf("vis_share: the visibility stream took %0.3f of the W beats, the remaining share is %0.3f", share,
                     1.0 - 1.0 / line_cycles));
  endtask

  // One slot takes the whole vertex from a line-aligned base, so every capture line is full, and the
  // visibility writer always has bursts of one length waiting.
  task automatic vis_beside_capture(string name, int length, output real line_cycles, output real share);
    int low;
    int high;
    int vis_beats;
    longint first_cycle;
    longint last_cycle;
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    draw_sequence = range(0, 1023);
    record_throughput = 1;
    check_w_idle = 1;
    vis_auto = 1;
    vis_auto_length = length - 1;
    send_bind(0, slot_region(0) + 40'h78_0000, 32'h0100_0000);
    send_layout(0, 16, 0, 0, 16);
    round_robin = 3;
    void'(send_draw(4'h1, 1, 19, 32, 32, 1, 24));

    // the rings take the cores' beats faster than a slow drain, so the writer keeps going until capture ends
    while (acked_versions != total_versions)
      @(posedge clk);
    vis_auto = 0;
    send_query();
    send_fence();
    wait_done(40000);

    low = throughput_cycle.size() / 10;
    high = throughput_cycle.size() * 9 / 10;
    first_cycle = throughput_cycle[low];
    last_cycle = throughput_cycle[high];
    vis_beats = 0;
    foreach (vis_beat_cycle[i])
      if (vis_beat_cycle[i] > first_cycle && vis_beat_cycle[i] <= last_cycle)
        vis_beats++;
    line_cycles = real'(last_cycle - first_cycle) * 32.0 / real'(throughput_bytes[high] - throughput_bytes[low]);
    share = real'(vis_beats) / real'(last_cycle - first_cycle);
    $display("%s: cycles %0d to %0d, %0d capture lines, %0d visibility beats in bursts of %0d, longest capture run %0d beats, %0d idle W cycles beside a waiting burst",
             name, first_cycle, last_cycle, high - low, vis_beats, length, capture_run_peak, w_idle_cycles);
    $display("FIGURE %s_line_cycles %0.3f", name, line_cycles);
    $display("FIGURE %s_share %0.3f", name, share);

    // 1% covers the edges of the window
    if (line_cycles > 2.0 * 1.01 || line_cycles < 2.0 * 0.99)
      fail($sformatf("%s: %0.3f cycles a capture line beside bursts of %0d visibility beats, rated 2.0", name,
                     line_cycles, length));
  endtask

  task automatic run_vis_four();
    real line_cycles;
    real share;
    vis_beside_capture("vis_four", 4, line_cycles, share);
    $display("FIGURE vis_four_capture_run %0d", capture_run_peak);
    if (share < (1.0 - 1.0 / line_cycles) - 0.01)
      fail($sformatf("vis_four: the visibility stream took %0.3f of the W beats, the remaining share is %0.3f", share,
                     1.0 - 1.0 / line_cycles));
  endtask

  task automatic run_vis_one();
    real line_cycles;
    real share;
    vis_beside_capture("vis_one", 1, line_cycles, share);
    if (share < 0.5 - 0.01)
      fail($sformatf("vis_one: the visibility stream took %0.3f of the W beats beside capture, at least 0.5", share));
    if (w_idle_cycles > 0)
      fail($sformatf("vis_one: W idle with L2 ready in %0d cycles while a visibility burst waited, the first in cycle %0d",
                     w_idle_cycles, w_idle_first));
  endtask

  // capture idle, so every W beat is the visibility stream's
  task automatic run_vis_alone();
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    record_throughput = 1;
    check_w_idle = 1;
    for (int length = 1; length <= 4; length++) begin
      int low;
      int high;
      real beat_cycles;
      vis_beat_cycle.delete();
      w_idle_cycles = 0;
      for (int i = 0; i < 300; i++)
        plan_vis(40'h90_0006_0000 + 40'(length * 32'h1_0000) + 40'(i * 128), length - 1);
      wait_done(20000);

      // the first and last tenth of the beats leave out the start and the end
      low = vis_beat_cycle.size() / 10;
      high = vis_beat_cycle.size() * 9 / 10;
      beat_cycles = real'(vis_beat_cycle[high] - vis_beat_cycle[low]) / real'(high - low);
      $display("vis_alone: 300 bursts of %0d beats, %0.3f cycles a W beat, %0d idle W cycles while a burst waited",
               length, beat_cycles, w_idle_cycles);
      $display("FIGURE vis_alone_beat_cycles_%0d %0.3f", length, beat_cycles);
      if (beat_cycles > 1.01)
        fail($sformatf("vis_alone: %0.3f cycles a W beat in bursts of %0d beats with capture idle, rated 1.0",
                       beat_cycles, length));
      if (w_idle_cycles > 0)
        fail($sformatf("vis_alone: W idle with L2 ready in %0d cycles while a burst of %0d beats waited, the first in cycle %0d",
                       w_idle_cycles, length, w_idle_first));
    end
  endtask

  // Like wait_done, but the test ends with one failure when the AXI write channels stop, so that the
  // tests after it in the run still run.
  task automatic wait_axi_progress(int limit, int stall_limit, output bit stopped);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    stopped = 0;
    l2_handshake_cycle = cycle;
    while (quiet < 64) begin
      @(posedge clk);
      waited++;
      quiet = traffic_done() ? quiet + 1 : 0;
      if (quiet == 0 && cycle - l2_handshake_cycle > stall_limit) begin
        dump_state($sformatf("no AXI write handshake for %0d cycles: axi_awvalid %b axi_awready %b axi_wvalid %b, %0d AWs taken, %0d first W beats seen",
                             stall_limit, axi_awvalid, axi_awready, axi_wvalid, l2_aw_taken, l2_first_beats));
        stopped = 1;
        return;
      end
      if (waited > limit) begin
        dump_state($sformatf("traffic not finished after %0d cycles", limit));
        stopped = 1;
        return;
      end
    end
  endtask

  // L2 raises axi_awready for a burst only once it has seen axi_wvalid for the burst's first beat
  task automatic run_aw_after_w();
    bit stopped;
    pace_all(100);
    l2_aw_after_w = 1;
    l2_b_min = '{2, 2};
    l2_b_max = '{20, 20};
    draw_sequence = range(0, 1023);

    // L2 otherwise always ready
    bind_all_default();
    for (int i = 0; i < 4; i++)
      plan_vis(40'h90_0003_0000 + 40'(i * 256), range(0, 3));
    for (int i = 0; i < 6; i++)
      random_draw(4, 0);
    send_query();
    send_fence();
    wait_axi_progress(20000, 2000, stopped);

    // every link paced, visibility bursts over the capture regions
    if (!stopped) begin
      pace_random(3);
      pace_follow[P_L2_AW] = 1;
      vis_strobe_mode = 1;
      for (int i = 0; i < 8; i++)
        plan_vis_random(slot_region(range(0, 3)), 1 << 14);
      stream_random(8, 4, 10, 1, 20);
      wait_axi_progress(40000, 2000, stopped);
    end

    $display("aw_after_w: %0d AWs taken, %0d W beats taken ahead of their AW, %0d of %0d capture dwords acknowledged",
             l2_aw_taken, l2_early_beats, acked_versions, total_versions);
    if (stopped) begin
      apply_reset(16);
      default_settings();
      return;
    end
    if (l2_early_beats == 0)
      fail("no W beat was taken ahead of its AW");
  endtask

  // More of the stream is sent only when less than two rounds' worth is left unwritten, so that little is left
  // in the rings when the rounds end.
  function automatic void top_up_stream();
    while (total_versions - acked_versions < 3072)
      void'(send_draw(4'hF, 1, 1, 32, 32, 1));
  endfunction

  // Every slot takes half the vertex in a line of its own, so each slot's head queue can hold a burst of four
  // while the other slots' bursts wait. Each round builds a backlog behind a W stall, and its visibility burst's
  // W beats are held back until the round's moment. In a stalled round W stops again up to five cycles into
  // the backlog, at a phase that changes from round to round, so that the one-line bursts granted at the first
  // stall may fill the W queue while bursts of four are granted, and the burst begins to wait while L2 holds
  // axi_wready low with axi_awready high. In a ready round a one-beat burst goes first, so the capture run
  // counts from its grant, and a four-beat burst then waits with axi_wready high.
  task automatic run_vis_ahead();
    int stalled_rounds;
    int ready_rounds;
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{4, 4};
    draw_sequence = range(0, 1023);
    check_vis_ahead = 1;
    for (int s = 0; s < 4; s++) begin
      send_bind(s, slot_region(s) + 40'h7c_0000, 32'h0100_0000);
      send_layout(s, 8, 0, 8 * (s % 2), 8);
    end
    round_robin = 3;
    stalled_rounds = 0;
    ready_rounds = 0;
    for (int round = 0; round < 24; round++) begin
      int first;
      bit stalled;
      top_up_stream();
      first = vis_count;
      stalled = round % 3 != 2;
      pace_hold[P_VIS_W] = 1;
      if (stalled)
        plan_vis(40'h90_0008_0000 + 40'(round * 256), 3);
      else begin
        plan_vis(40'h90_0008_0000 + 40'(round * 256), 0);
        plan_vis(40'h90_0008_0000 + 40'(round * 256 + 128), 3);
      end
      pace_hold[P_L2_W] = 1;
      repeat (40) @(posedge clk);
      pace_hold[P_L2_W] = 0;
      repeat (stalled ? (round / 3) % 6 : round % 8) @(posedge clk);
      if (stalled) begin
        pace_hold[P_L2_W] = 1;
        repeat (4) @(posedge clk);
        pace_hold[P_VIS_W] = 0;
        while (vis_count <= first || vis_wdone_cycle[first] < 0)
          @(posedge clk);
        repeat (1 + round % 7) @(posedge clk);
        pace_hold[P_L2_W] = 0;
        stalled_rounds++;
      end
      else begin
        pace_hold[P_VIS_W] = 0;
        ready_rounds++;
      end
      while (vis_forward_w < vis_count || plan_address.size() > 0)
        @(posedge clk);
      repeat (30) @(posedge clk);
    end

    // W stalls at random under the same stream, and one visibility burst at a time
    pace_set(P_L2_W, 70, 40, 2, 16);
    for (int i = 0; i < 32; i++) begin
      top_up_stream();
      plan_vis(40'h90_0009_0000 + 40'(i * 128), 3);
      while (vis_forward_w < vis_count || plan_address.size() > 0)
        @(posedge clk);
      repeat (range(4, 40)) @(posedge clk);
    end
    pace_set(P_L2_W, 100, 0, 0, 0);
    wait_cores_empty();
    send_query();
    send_fence();
    wait_done(20000);

    $display("vis_ahead: %0d rounds with the burst waiting while axi_wready was low, %0d with it high, %0d bursts judged",
             stalled_rounds, ready_rounds, vis_ahead_bursts);
    $display("vis_ahead: at most %0d capture beats ahead of a burst that waited during or after a W stall (bound 10), %0d with axi_wready high (bound 8)",
             vis_ahead_peak_low, vis_ahead_peak_high);
    $display("FIGURE vis_ahead_stalled_beats %0d", vis_ahead_peak_low);
    $display("FIGURE vis_ahead_ready_beats %0d", vis_ahead_peak_high);
  endtask

  // The stall_rate stream, from a line-aligned base, beside four-beat visibility bursts that always wait. The
  // interface gives the recovery figures only with no visibility burst waiting, so after the stall they are
  // reported and not judged. The rate before the stall, the beats ahead of every visibility burst and the
  // data are judged.
  task automatic run_vis_stall();
    longint stall_cycle;
    longint release_cycle;
    longint stream_end;
    longint stopped_since;
    longint bytes;
    int drain_first;
    int recovery;
    real rate_before;
    real rate_after;
    real drain_cycles;
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{4, 4};
    draw_sequence = range(0, 1023);
    record_throughput = 1;
    check_vis_ahead = 1;
    vis_auto = 1;
    vis_auto_length = 3;
    send_bind(0, slot_region(0) + 40'h7e_0000, 32'h0100_0000);
    send_layout(0, 16, 0, 0, 16);
    for (int i = 0; i < 72; i++)
      void'(send_draw(4'h1, 3, 2, 8, 8, 1));

    while (throughput_cycle.size() < 400)
      @(posedge clk);
    stall_cycle = cycle;
    pace_hold[P_L2_W] = 1;
    repeat (1000) @(posedge clk);
    stopped_since = core_handshake_cycle;
    drain_first = throughput_cycle.size();
    pace_hold[P_L2_W] = 0;
    release_cycle = cycle;
    while (core_handshake_cycle <= release_cycle)
      @(posedge clk);
    recovery = int'(core_handshake_cycle - release_cycle);
    wait_cores_empty();
    stream_end = cycle;
    vis_auto = 0;
    send_query();
    send_fence();
    wait_done(40000);

    if (stopped_since + 200 > release_cycle)
      fail($sformatf("vis_stall: the cores were still sending in cycle %0d, so the stall filled nothing", stopped_since));
    drain_cycles = real'(throughput_cycle[drain_first + 20] - throughput_cycle[drain_first]) / 20.0;
    rate_before = window_line_cycles(throughput_cycle[40], stall_cycle, bytes);
    rate_after = window_line_cycles(release_cycle, stream_end, bytes);
    $display("vis_stall: %0.3f cycles a line before the stall, W held in cycles %0d to %0d, cores stopped from cycle %0d",
             rate_before, stall_cycle, release_cycle, stopped_since);
    $display("vis_stall: queued lines left at %0.2f cycles a line, the cores were taken again %0d cycles after the release, %0.3f cycles a line to the end of the stream",
             drain_cycles, recovery, rate_after);
    $display("vis_stall: %0d visibility bursts, at most %0d capture beats ahead of one during or after the stall and %0d with axi_wready high",
             vis_count, vis_ahead_peak_low, vis_ahead_peak_high);
    $display("FIGURE vis_stall_line_cycles_before %0.3f", rate_before);
    $display("FIGURE vis_stall_line_cycles %0.3f", rate_after);
    $display("FIGURE vis_stall_drain_cycles %0.2f", drain_cycles);
    $display("FIGURE vis_stall_recovery_cycles %0d", recovery);
    $display("FIGURE vis_stall_ahead_beats %0d", vis_ahead_peak_low > vis_ahead_peak_high ? vis_ahead_peak_low :
             vis_ahead_peak_high);
    if (rate_before > 2.0 * 1.01)
      fail($sformatf("vis_stall: %0.3f cycles a line beside four-beat visibility bursts before the stall, rated 2.0",
                     rate_before));
  endtask

  // One slot at a stride of 22 dwords takes the whole vertex, 2.75 lines a vertex, beside four-beat visibility
  // bursts that always wait. One line every two cycles is 5.5 cycles a vertex.
  localparam real GAP_VIS_VERTEX_CYCLES = 5.5;

  // The gap runs open and close their windows on capture handshakes. The eight-beat rule caps a capture run
  // at eight lines, so at one line every two cycles the cut can add at most seven cycles to the window's
  // count, and the allowance shrinks with the lines measured.
  localparam int GAP_EDGE_CYCLES = 7;

  function automatic real gap_line_bound(int lines);
    return 2.0 + real'(GAP_EDGE_CYCLES) / real'(lines);
  endfunction

  task automatic run_vis_gap();
    int low;
    int high;
    int vis_beats;
    real vertex_cycles;
    real bound;
    real share;
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    draw_sequence = range(0, 1023);
    record_throughput = 1;
    vis_auto = 1;
    vis_auto_length = 3;
    send_bind(0, slot_region(0) + 40'h7a_0000, 32'h0100_0000);
    send_layout(0, 22, 0, 0, 16);
    round_robin = 3;
    void'(send_draw(4'h1, 1, 12, 32, 32, 1));
    while (acked_versions != total_versions)
      @(posedge clk);
    vis_auto = 0;
    send_query();
    send_fence();
    wait_done(40000);

    low = throughput_cycle.size() / 10;
    high = throughput_cycle.size() * 9 / 10;
    vertex_cycles = real'(throughput_cycle[high] - throughput_cycle[low]) * 64.0 /
                    real'(throughput_bytes[high] - throughput_bytes[low]);
    vis_beats = 0;
    foreach (vis_beat_cycle[i])
      if (vis_beat_cycle[i] > throughput_cycle[low] && vis_beat_cycle[i] <= throughput_cycle[high])
        vis_beats++;
    share = real'(vis_beats) / real'(throughput_cycle[high] - throughput_cycle[low]);
    bound = GAP_VIS_VERTEX_CYCLES + real'(GAP_EDGE_CYCLES) * 64.0 /
            real'(throughput_bytes[high] - throughput_bytes[low]);
    $display("vis_gap: stride 22 dwords, cycles %0d to %0d, %0d capture lines, %0d visibility beats, %0.3f cycles a vertex, bound %0.4f",
             throughput_cycle[low], throughput_cycle[high], high - low, vis_beats, vertex_cycles, bound);
    $display("FIGURE vis_gap_vertex_cycles %0.3f", vertex_cycles);
    $display("FIGURE vis_gap_share %0.3f", share);
    if (vertex_cycles > bound)
      fail($sformatf("vis_gap: %0.3f cycles a vertex at stride 22 beside four-beat visibility bursts, rated %0.1f, bound %0.4f with the window's edges",
                     vertex_cycles, GAP_VIS_VERTEX_CYCLES, bound));
  endtask

  // One slot whose records leave gaps, beside four-beat visibility bursts that always wait, at each stride must
  // keep at least one capture line every two cycles. Stride 22 runs again with chunks of other sizes, which
  // move the visibility bursts against the lines.
  task automatic run_vis_gap_strides();
    int strides [8] = '{18, 20, 22, 28, 22, 22, 22, 22};
    int chunk_vertices [8] = '{32, 32, 32, 32, 31, 29, 27, 23};
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    draw_sequence = range(0, 1023);
    foreach (strides[k]) begin
      int low;
      int high;
      int vis_beats;
      real line_cycles;
      real vertex_cycles;
      real bound;
      real share;
      throughput_cycle.delete();
      throughput_bytes.delete();
      vis_beat_cycle.delete();
      capture_bytes = 0;
      record_throughput = 1;
      vis_auto = 1;
      vis_auto_length = 3;
      send_bind(0, slot_region(0) + 40'h70_0000 + 40'(k * 32'h1_0000), 32'h0001_0000);
      send_layout(0, strides[k], 0, 0, 16);
      round_robin = 3;
      void'(send_draw(4'h1, 1, 12, chunk_vertices[k], chunk_vertices[k], 1));
      while (acked_versions != total_versions)
        @(posedge clk);
      vis_auto = 0;
      send_query();
      send_fence();
      wait_done(40000);
      record_throughput = 0;

      low = throughput_cycle.size() / 10;
      high = throughput_cycle.size() * 9 / 10;
      line_cycles = real'(throughput_cycle[high] - throughput_cycle[low]) / real'(high - low);
      vertex_cycles = real'(throughput_cycle[high] - throughput_cycle[low]) * 64.0 /
                      real'(throughput_bytes[high] - throughput_bytes[low]);
      vis_beats = 0;
      foreach (vis_beat_cycle[i])
        if (vis_beat_cycle[i] > throughput_cycle[low] && vis_beat_cycle[i] <= throughput_cycle[high])
          vis_beats++;
      share = real'(vis_beats) / real'(throughput_cycle[high] - throughput_cycle[low]);
      bound = gap_line_bound(high - low);
      $display("vis_gap_strides: stride %0d dwords, chunks of %0d, %0d capture lines, %0.3f cycles a capture line, bound %0.4f, %0.3f cycles a vertex, visibility share %0.3f",
               strides[k], chunk_vertices[k], high - low, line_cycles, bound, vertex_cycles, share);
      if (chunk_vertices[k] == 32) begin
        $display("FIGURE vis_gap_line_cycles_%0d %0.3f", strides[k], line_cycles);
        $display("FIGURE vis_gap_vertex_cycles_%0d %0.3f", strides[k], vertex_cycles);
      end else begin
        $display("FIGURE vis_gap_line_cycles_%0d_chunk_%0d %0.3f", strides[k], chunk_vertices[k], line_cycles);
      end
      if (line_cycles > bound)
        fail($sformatf("vis_gap_strides: %0.3f cycles a capture line at stride %0d with chunks of %0d beside four-beat visibility bursts, rated 2.0, bound %0.4f with the window's edges",
                       line_cycles, strides[k], chunk_vertices[k], bound));
    end
  endtask

  // Two slots whose records leave gaps each take half the vertex, beside four-beat visibility bursts that
  // always wait, and together must keep at least one capture line every two cycles.
  task automatic run_vis_gap_slots();
    int strides [4] = '{9, 10, 11, 14};
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    draw_sequence = range(0, 1023);
    foreach (strides[k]) begin
      int low;
      int high;
      real line_cycles;
      real vertex_cycles;
      real bound;
      throughput_cycle.delete();
      throughput_bytes.delete();
      vis_beat_cycle.delete();
      capture_bytes = 0;
      record_throughput = 1;
      vis_auto = 1;
      vis_auto_length = 3;
      send_bind(0, slot_region(0) + 40'h78_0000 + 40'(k * 32'h1_0000), 32'h0001_0000);
      send_bind(1, slot_region(1) + 40'h78_0000 + 40'(k * 32'h1_0000), 32'h0001_0000);
      send_layout(0, strides[k], 0, 0, 8);
      send_layout(1, strides[k], 0, 8, 8);
      round_robin = 3;
      void'(send_draw(4'h3, 1, 12, 32, 32, 1));
      while (acked_versions != total_versions)
        @(posedge clk);
      vis_auto = 0;
      send_query();
      send_fence();
      wait_done(40000);
      record_throughput = 0;

      low = throughput_cycle.size() / 10;
      high = throughput_cycle.size() * 9 / 10;
      line_cycles = real'(throughput_cycle[high] - throughput_cycle[low]) / real'(high - low);
      vertex_cycles = real'(throughput_cycle[high] - throughput_cycle[low]) * 64.0 /
                      real'(throughput_bytes[high] - throughput_bytes[low]);
      bound = gap_line_bound(high - low);
      $display("vis_gap_slots: two slots at stride %0d dwords, %0d capture lines, %0.3f cycles a capture line, bound %0.4f, %0.3f cycles a vertex",
               strides[k], high - low, line_cycles, bound, vertex_cycles);
      $display("FIGURE vis_gap_slots_line_cycles_%0d %0.3f", strides[k], line_cycles);
      if (line_cycles > bound)
        fail($sformatf("vis_gap_slots: %0.3f cycles a capture line with two slots at stride %0d beside four-beat visibility bursts, rated 2.0, bound %0.4f with the window's edges",
                       line_cycles, strides[k], bound));
    end
  endtask

  // One slot takes the whole vertex at a stride, beside visibility bursts of one length that always wait. The
  // draw has 900 vertices in chunks of 1 to 32, dealt to the cores in turn. Figures cover the middle eight
  // tenths of the capture lines.
  localparam int GAP_VERTICES = 900;

  task automatic gap_stream(logic [39:0] base, int stride, int length, output int lines, output real line_cycles,
                            output real vis_share, output real idle_share);
    int low;
    int high;
    int vis_beats;
    int idle;
    longint first_cycle;
    longint last_cycle;
    throughput_cycle.delete();
    throughput_bytes.delete();
    vis_beat_cycle.delete();
    vis_wait_idle_cycle.delete();
    capture_bytes = 0;
    record_throughput = 1;
    vis_auto = 1;
    vis_auto_length = length - 1;
    send_bind(0, base, 32'h0100_0000);
    send_layout(0, stride, 0, 0, 16);
    round_robin = 3;
    void'(send_draw(4'h1, 1, 0, 1, 32, 1, 0, GAP_VERTICES));
    while (acked_versions != total_versions)
      @(posedge clk);
    vis_auto = 0;
    send_query();
    send_fence();
    wait_done(40000);
    record_throughput = 0;

    low = throughput_cycle.size() / 10;
    high = throughput_cycle.size() * 9 / 10;
    first_cycle = throughput_cycle[low];
    last_cycle = throughput_cycle[high];
    vis_beats = 0;
    foreach (vis_beat_cycle[i])
      if (vis_beat_cycle[i] > first_cycle && vis_beat_cycle[i] <= last_cycle)
        vis_beats++;
    idle = 0;
    foreach (vis_wait_idle_cycle[i])
      if (vis_wait_idle_cycle[i] > first_cycle && vis_wait_idle_cycle[i] <= last_cycle)
        idle++;
    lines = high - low;
    line_cycles = real'(last_cycle - first_cycle) / real'(lines);
    vis_share = real'(vis_beats) / real'(last_cycle - first_cycle);
    idle_share = real'(idle) / real'(last_cycle - first_cycle);
  endtask

  // Every stride from 17 to 32 dwords makes at least half a line a cycle at one beat a cycle, from a
  // line-aligned base and from 12 and 28 bytes into a line, so each must keep one line every two cycles.
  // Every layout runs beside bursts of four beats and of one, and strides 18, 22, 26 and 30 also beside
  // bursts of two and of three. Four-beat bursts run first, so the random chunks of their layouts do not
  // depend on the other lengths.
  task automatic run_vis_gap_matrix(string name, int stride_low, int stride_high);
    int bases [3] = '{0, 12, 28};
    int lengths [4] = '{4, 1, 2, 3};
    int layout;
    int over_all;
    string misses;
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    draw_sequence = range(0, 1023);
    layout = 0;
    over_all = 0;
    misses = "";
    foreach (lengths[j]) begin
      int strides [$];
      int layouts;
      int over;
      int worst_stride;
      int worst_base;
      real worst;
      string suffix;
      strides.delete();
      for (int stride = stride_low; stride <= stride_high; stride++)
        if (lengths[j] == 4 || lengths[j] == 1 || stride % 4 == 2)
          strides.push_back(stride);
      suffix = lengths[j] == 4 ? "" : $sformatf("_beats_%0d", lengths[j]);
      layouts = 0;
      over = 0;
      worst = 0.0;
      worst_stride = 0;
      worst_base = 0;

      foreach (strides[k])
        foreach (bases[b]) begin
          int lines;
          real line_cycles;
          real vis_share;
          real idle_share;
          real bound;
          gap_stream(slot_region(0) + 40'h40_0000 + 40'(layout * 32'h4_0000) + 40'(bases[b]), strides[k],
                     lengths[j], lines, line_cycles, vis_share, idle_share);
          layout++;
          layouts++;
          bound = gap_line_bound(lines);
          $display("%s: bursts of %0d beats, stride %0d dwords from %0d bytes into a line, %0d capture lines, %0.3f cycles a capture line, bound %0.4f, visibility share %0.3f%s",
                   name, lengths[j], strides[k], bases[b], lines, line_cycles, bound, vis_share,
                   line_cycles > bound ? ", over" : "");
          if (line_cycles > bound)
            over++;
          if (line_cycles > worst) begin
            worst = line_cycles;
            worst_stride = strides[k];
            worst_base = bases[b];
          end
        end

      $display("FIGURE %s_line_cycles_worst%s %0.3f", name, suffix, worst);
      $display("FIGURE %s_worst_stride%s %0d", name, suffix, worst_stride);
      $display("FIGURE %s_worst_base_bytes%s %0d", name, suffix, worst_base);
      $display("FIGURE %s_layouts_over%s %0d", name, suffix, over);
      if (over > 0)
        misses = {misses, $sformatf(", %0d of %0d with %0d-beat bursts, the worst %0.3f at stride %0d from %0d bytes into a line",
                                    over, layouts, lengths[j], worst, worst_stride, worst_base)};
      over_all += over;
    end

    // one check for the whole set, so that a run with many misses still reaches its other tests
    if (over_all > 0)
      fail($sformatf("%s: %0d of %0d layouts over one capture line every two cycles beside visibility bursts%s",
                     name, over_all, layout, misses));
  endtask

  // W must not idle while a visibility burst waits with all its beats inside, beside packed records or one
  // slot whose records leave gaps, with bursts of one beat and of four. The slot with gaps must also keep one
  // capture line every two cycles, as in the gap matrix.
  task automatic run_vis_idle(string name, bit packed_records);
    int gap_strides [6] = '{18, 20, 22, 23, 30, 31};
    int lengths [2] = '{1, 4};
    int strides [$];
    int layout;
    int worst_stride;
    int worst_length;
    real worst;
    int over;
    int worst_line_stride;
    int worst_line_length;
    real worst_line;
    if (packed_records)
      strides.push_back(16);
    else
      foreach (gap_strides[k])
        strides.push_back(gap_strides[k]);
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    draw_sequence = range(0, 1023);
    check_vis_wait = 1;
    layout = 0;
    worst = 0.0;
    worst_stride = strides[0];
    worst_length = lengths[0];
    over = 0;
    worst_line = 0.0;
    worst_line_stride = strides[0];
    worst_line_length = lengths[0];
    foreach (strides[k])
      foreach (lengths[j]) begin
        int lines;
        int idle_before;
        real line_cycles;
        real vis_share;
        real idle_share;
        real bound;
        idle_before = vis_wait_idle;
        gap_stream(slot_region(0) + 40'h20_0000 + 40'(layout * 32'h4_0000), strides[k], lengths[j], lines,
                   line_cycles, vis_share, idle_share);
        layout++;
        bound = gap_line_bound(lines);
        $display("%s: stride %0d dwords, bursts of %0d beats, W shares capture %0.3f visibility %0.3f idle %0.3f, %0d idle W cycles in the whole stream, %0.3f cycles a capture line, bound %0.4f%s",
                 name, strides[k], lengths[j], 1.0 / line_cycles, vis_share, idle_share, vis_wait_idle - idle_before,
                 line_cycles, bound, !packed_records && line_cycles > bound ? ", over" : "");
        if (idle_share > worst) begin
          worst = idle_share;
          worst_stride = strides[k];
          worst_length = lengths[j];
        end
        if (line_cycles > bound)
          over++;
        if (line_cycles > worst_line) begin
          worst_line = line_cycles;
          worst_line_stride = strides[k];
          worst_line_length = lengths[j];
        end
      end

    $display("FIGURE %s_idle_share_worst %0.3f", name, worst);
    $display("FIGURE %s_idle_cycles %0d", name, vis_wait_idle);
    if (vis_wait_idle > 0)
      fail($sformatf("%s: W idle with L2 ready in %0d cycles while a visibility burst waited with all its beats inside, the first in cycle %0d, the worst share %0.3f at stride %0d with bursts of %0d beats",
                     name, vis_wait_idle, vis_wait_idle_first, worst, worst_stride, worst_length));

    // capture rate of the slot with gaps
    if (!packed_records) begin
      $display("FIGURE %s_line_cycles_worst %0.3f", name, worst_line);
      $display("FIGURE %s_layouts_over %0d", name, over);
      if (over > 0)
        fail($sformatf("%s: %0d of %0d layouts over one capture line every two cycles beside visibility bursts, the worst %0.3f at stride %0d with bursts of %0d beats",
                       name, over, layout, worst_line, worst_line_stride, worst_line_length));
    end
  endtask

  // Every slot takes the whole vertex at a stride of 32 dwords from dword 4, so each record touches three
  // lines and the fourth line of the stride stays empty, and a capture burst is at most a run of three
  // linked lines. Four slots make twelve lines a vertex, far more than W can carry beside four-beat
  // visibility bursts that always wait, so the eight-beat rule sets the share. With one slot in four picked
  // at a time, each slot has time to refill its whole next run into its head queue before its next turn.
  localparam real THREE_LINE_CAPTURE_SHARE = 0.6;

  task automatic run_vis_three();
    int low;
    int high;
    int capture_beats;
    int vis_beats;
    int three_line_bursts;
    int other_bursts;
    int burst_beats [int];
    int lengths [5];
    longint first_cycle;
    longint last_cycle;
    real share;
    pace_all(100);
    l2_b_min = '{1, 1};
    l2_b_max = '{1, 1};
    draw_sequence = range(0, 1023);
    record_throughput = 1;
    log_beats = 1;
    check_w_idle = 1;
    vis_auto = 1;
    vis_auto_length = 3;
    for (int s = 0; s < 4; s++) begin
      send_bind(s, slot_region(s) + 40'h76_0000, 32'h0100_0000);
      send_layout(s, 32, 4, 0, 16);
    end
    round_robin = 3;
    void'(send_draw(4'hF, 1, 8, 14, 14, 1));
    while (acked_versions != total_versions)
      @(posedge clk);
    vis_auto = 0;
    send_query();
    send_fence();
    wait_done(40000);

    // the first and last tenth of the capture beats leave out the start and the end
    low = throughput_cycle.size() / 10;
    high = throughput_cycle.size() * 9 / 10;
    first_cycle = throughput_cycle[low];
    last_cycle = throughput_cycle[high];
    capture_beats = high - low;
    vis_beats = 0;
    foreach (vis_beat_cycle[i])
      if (vis_beat_cycle[i] > first_cycle && vis_beat_cycle[i] <= last_cycle)
        vis_beats++;
    share = real'(capture_beats) / real'(capture_beats + vis_beats);

    // burst lengths in the same window
    foreach (log_burst[i])
      if (log_cycle[i] > first_cycle && log_cycle[i] <= last_cycle)
        burst_beats[log_burst[i]] = burst_beats.exists(log_burst[i]) ? burst_beats[log_burst[i]] + 1 : 1;
    lengths = '{0, 0, 0, 0, 0};
    foreach (burst_beats[b])
      lengths[burst_beats[b]]++;
    three_line_bursts = lengths[3];
    other_bursts = lengths[1] + lengths[2] + lengths[4];

    $display("vis_three: cycles %0d to %0d, %0d capture beats in bursts of one to four lines %0d %0d %0d %0d, %0d visibility beats, longest capture run %0d beats, %0d idle W cycles beside a waiting burst",
             first_cycle, last_cycle, capture_beats, lengths[1], lengths[2], lengths[3], lengths[4], vis_beats,
             capture_run_peak, w_idle_cycles);
    $display("FIGURE vis_three_capture_share %0.3f", share);

    // The share is stated for three-line bursts, so the run must have built them. The two bursts cut at the
    // window's edges and 1% of the rest may have another length.
    if (other_bursts > 2 + three_line_bursts / 100)
      fail($sformatf("vis_three: %0d capture bursts in the window were not three lines long, %0d were", other_bursts,
                     three_line_bursts));
    if (share > THREE_LINE_CAPTURE_SHARE + 0.01 || share < THREE_LINE_CAPTURE_SHARE - 0.01)
      fail($sformatf("vis_three: capture took %0.3f of the W beats in three-line bursts beside four-beat visibility bursts that always wait, stated %0.3f",
                     share, THREE_LINE_CAPTURE_SHARE));
  endtask

  // W cycle of a draw's first logged capture beat
  function automatic longint first_write(int draw);
    foreach (log_draw[i])
      if (log_draw[i] == draw)
        return log_cycle[i];
    return -1;
  endfunction

  // Slots 0 and 1 are bound once over overlapping ranges, and two-vertex draws alternate between them with no
  // BIND, so every draw after the first raises the barrier by overlap. Slot 1 starts 16 bytes after slot 0,
  // so each draw rewrites the previous draw's records and the head of the next one.
  localparam int BARRIER_SPACING = 16;

  task automatic overlap_stream_draws(logic [39:0] base, int draws, output int first);
    send_bind(0, base, 32'h0001_0000);
    send_layout(0, 16, 0, 0, 16);
    send_bind(1, base + 40'h10, 32'h0001_0000);
    send_layout(1, 16, 0, 0, 16);
    hold_cores(1);
    first = draw_expected.size();
    for (int i = 0; i < draws; i++)
      void'(send_draw(4'(1 << (i % 2)), 2, 1, 2, 2, 1));
    settle_commands();
    hold_cores(0);
  endtask

  task automatic run_overlap_stream();
    int first;
    int draws;
    real spacing;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{6, 6};
    draw_sequence = range(0, 1023);
    log_beats = 1;

    // L2 ready, data waiting in the rings
    draws = 32;
    overlap_stream_draws(slot_region(0) + 40'h68_0000, draws, first);
    send_query();
    send_fence();
    wait_done(20000);
    final_checks();
    spacing = real'(first_write(first + draws - 1) - first_write(first + 1)) / real'(draws - 2);
    $display("overlap_stream: %0d two-vertex draws alternating between slots 0 and 1, first writes %0.2f cycles apart on average from the second draw",
             draws, spacing);
    $display("FIGURE overlap_stream_draw_cycles %0.2f", spacing);
    if (spacing > real'(BARRIER_SPACING) * 1.01 || spacing < real'(BARRIER_SPACING) * 0.99)
      fail($sformatf("overlap_stream: %0.2f cycles a draw for two-vertex draws alternating over overlapping ranges, stated %0d",
                     spacing, BARRIER_SPACING));

    // L2 held while the stream is drained, so that only the barrier keeps each draw behind the one before
    pace_hold[P_L2_AW] = 1;
    pace_hold[P_L2_W] = 1;
    overlap_stream_draws(slot_region(0) + 40'h69_0000, 16, first);
    wait_cores_empty();
    repeat (300) @(posedge clk);
    pace_hold[P_L2_AW] = 0;
    pace_hold[P_L2_W] = 0;
    send_query();
    send_fence();
    wait_done(20000);
  endtask

  // Records of stride 23 dwords from base dword 2 never share a line, so every line that a record touches
  // must leave as one W beat holding exactly that record's dwords in it: 2.875 lines a vertex.
  task automatic judge_lines(string name, int first_draw, output int beats, output int vertices);
    int expected [longint];
    bit seen [longint];
    bit vertex_seen [int];
    foreach (ver_dword[v])
      if (ver_draw[v] >= first_draw) begin
        expected[(longint'(ver_vertex[v]) << 36) | (ver_dword[v] >> 3)]++;
        vertex_seen[ver_vertex[v]] = 1;
      end
    beats = 0;
    foreach (log_line[i]) begin
      longint key;
      if (log_draw[i] < first_draw)
        continue;
      beats++;
      key = (longint'(log_vertex[i]) << 36) | log_line[i];
      if (log_mixed[i])
        fail($sformatf("%s: line %010x left in one beat with dwords of two records", name, log_line[i] * 32));
      else if (seen.exists(key))
        fail($sformatf("%s: the record of vertex %0d reached line %010x in more than one beat", name, log_vertex[i],
                       log_line[i] * 32));
      else if (!expected.exists(key) || log_dwords[i] != expected[key])
        fail($sformatf("%s: line %010x left with %0d dwords of vertex %0d, the record has %0d in it", name,
                       log_line[i] * 32, log_dwords[i], log_vertex[i], expected.exists(key) ? expected[key] : 0));
      seen[key] = 1;
    end
    if (seen.num() != expected.num())
      fail($sformatf("%s: %0d of the %0d lines that the records touch left on W", name, seen.num(), expected.num()));
    vertices = vertex_seen.num();
  endtask

`ifdef STAGING_OCCUPANCY
  // slot 0's staging peaks while a run asks for them, read inside the design like the occupancy check
  bit track_staging = 0;
  int slot_macro_peak = 0;
  int slot_side_peak = 0;

  always @(posedge clk)
    if (track_staging && rst_n) begin
      if (int'(dut.u_staging0.macro_count) > slot_macro_peak)
        slot_macro_peak = int'(dut.u_staging0.macro_count);
      if (int'(dut.u_staging0.side_count) > slot_side_peak)
        slot_side_peak = int'(dut.u_staging0.side_count);
    end
`endif

  task automatic run_line_close();
    int first;
    int beats;
    int vertices;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{6, 6};
    draw_sequence = range(0, 1023);
    log_beats = 1;
    send_bind(0, slot_region(0) + 40'h6c_0000 + 40'd8, 32'h0010_0000);
    send_layout(0, 23, 0, 0, 16);

    // L2 ready
    first = send_draw(4'h1, 1, 4, 16, 16, 1);
    send_query();
    send_fence();
    wait_done(20000);
    judge_lines("line_close", first, beats, vertices);
    $display("line_close: stride 23 from base dword 2 with L2 ready, %0d vertices in %0d W beats", vertices, beats);
    $display("FIGURE line_close_lines_per_vertex %0.3f", real'(beats) / real'(vertices));

    // W held until the first partial line in the macro raises hold and the beats in flight land behind it
`ifdef STAGING_OCCUPANCY
    track_staging = 1;
    slot_macro_peak = 0;
    slot_side_peak = 0;
`endif
    first = draw_expected.size();
    for (int i = 0; i < 3; i++) begin
      pace_hold[P_L2_W] = 1;
      void'(send_draw(4'h1, 3, 4, 8, 24, 0));
      repeat (300 + 100 * i) @(posedge clk);
      pace_hold[P_L2_W] = 0;
      wait_cores_empty();
    end
    send_query();
    send_fence();
    wait_done(20000);
    judge_lines("line_close", first, beats, vertices);
    $display("line_close: the same behind three W stalls, %0d vertices in %0d W beats", vertices, beats);
`ifdef STAGING_OCCUPANCY
    track_staging = 0;
    $display("line_close: slot 0 staging held at most %0d macro lines and %0d side entries (limits 64 and 8)",
             slot_macro_peak, slot_side_peak);
    $display("FIGURE line_close_side_entries %0d", slot_side_peak);
`endif
  endtask

  // Slot 0's lines overlap a visibility burst whose write response L2 holds, so its candidate is blocked, and
  // slot 1's lines displace it. Slot 1 must drain meanwhile, a later visibility burst must still be granted,
  // and slot 0 must send every line once, its bursts following each other from its first line.
  task automatic run_displaced();
    int hits [6] = '{0, 1, 2, 3, 5, 9};
    int waited;
    pace_all(100);
    l2_b_min = '{2, 400};
    l2_b_max = '{6, 420};
    draw_sequence = range(0, 1023);
    log_beats = 1;
    waited = 0;
    foreach (hits[round]) begin
      logic [39:0] base [2];
      longint first_line;
      longint next_line;
      longint response;
      longint other_last;
      int vis;
      int burst;
      int restart;
      int logged;
      int lines;
      base[0] = slot_region(0) + 40'h64_0000 + 40'(round * 32'h1000);
      base[1] = slot_region(1) + 40'h64_0000 + 40'(round * 32'h1000);
      logged = log_line.size();
      vis = vis_count;
      plan_vis(base[0] + 40'(32 * hits[round]), 0);
      while (vis_forward_w <= vis)
        @(posedge clk);
      send_bind(0, base[0], 32'h0000_1000);
      send_layout(0, 8, 0, 0, 8);
      send_bind(1, base[1], 32'h0000_1000);
      send_layout(1, 8, 0, 8, 8);
      void'(send_draw(4'h3, 1, 1, 24, 24, 4 + round % 4));
      repeat (60) @(posedge clk);
      plan_vis(40'h90_000a_0000 + 40'(round * 128), 1);
      wait_done(20000);

      response = vis_l2_cycle[vis];
      if (vis_sent_cycle[vis + 1] > response)
        fail($sformatf("displaced: visibility burst %0d went to L2 in cycle %0d, after the response of the burst that blocked slot 0 (cycle %0d)",
                       vis + 1, vis_sent_cycle[vis + 1], response));

      first_line = longint'(base[0] >> 5);
      next_line = first_line;
      other_last = -1;
      burst = -1;
      restart = -1;
      lines = 0;
      for (int i = logged; i < log_line.size(); i++) begin
        if (log_line[i] >= longint'(base[1] >> 5) && log_line[i] < longint'(base[1] >> 5) + 24) begin
          other_last = log_cycle[i];
          continue;
        end
        if (log_line[i] != next_line)
          fail($sformatf("displaced: slot 0 sent line %010x where line %010x was due, in a burst %s", log_line[i] * 32,
                         next_line * 32, log_burst[i] == burst ? "already open" : "of its own"));
        if (restart < 0 && log_cycle[i] > response)
          restart = int'(log_line[i] - first_line);
        burst = log_burst[i];
        next_line = log_line[i] + 1;
        lines++;
      end
      if (lines != 24)
        fail($sformatf("displaced: slot 0 sent %0d of its 24 lines", lines));
      if (other_last > response)
        fail($sformatf("displaced: slot 1 sent its last line in cycle %0d, after the response in cycle %0d that slot 0 waited for",
                       other_last, response));
      if (restart >= 0)
        waited += 24 - restart;
      $display("displaced: round %0d, the visibility burst over line %0d answered in cycle %0d, slot 1 done in cycle %0d, slot 0 went on from line %0d",
               round, hits[round], response, other_last, restart);
    end
    $display("FIGURE displaced_waiting_lines %0d", waited);
    if (waited == 0)
      fail("displaced: no line of slot 0 waited for the visibility burst's response");
  endtask

  // Slot 0 runs from draw D1 straight into D2, and a BIND of slot 3 between them makes D2 raise the barrier,
  // so D2's first line follows D1's last line in address. With L2 held, both draws queue behind the candidate
  // register. No burst may hold lines of both draws, and every beat of D1 must go on W before any of D2.
  task automatic run_barrier_clip();
    int counts [8] = '{1, 3, 5, 2, 6, 7, 9, 11};
    int clipped;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{8, 8};
    draw_sequence = range(0, 1023);
    log_beats = 1;
    clipped = 0;
    foreach (counts[round]) begin
      int stride;
      int draws [2];
      int last;
      int first_next;
      int core;
      int logged;
      logic [39:0] base;
      stride = round < 4 ? 16 : 8;
      base = slot_region(0) + 40'h5c_0000 + 40'(round * 32'h1000);
      send_bind(0, base, 32'h0000_1000);
      send_layout(0, stride, 0, 0, stride);
      pace_hold[P_L2_AW] = 1;
      pace_hold[P_L2_W] = 1;
      hold_cores(1);
      core = round % 4;
      logged = log_line.size();
      draws[0] = send_draw(4'h1, 1, 1, counts[round], counts[round], 4 + core);
      send_bind(3, slot_region(3) + 40'h5c_0000 + 40'(round * 32'h1000), 32'h0000_1000);
      draws[1] = send_draw(4'h1, 1, 1, 6, 6, 4 + (core + 1) % 4);
      settle_commands();
      hold_cores(0);
      if (round % 2 == 0) begin
        wait_cores_empty();
        repeat (100) @(posedge clk);
      end
      else
        repeat (8 + 4 * round) @(posedge clk);
      pace_hold[P_L2_AW] = 0;
      pace_hold[P_L2_W] = 0;
      send_query();
      send_fence();
      wait_done(20000);

      last = -1;
      first_next = -1;
      for (int i = logged; i < log_draw.size(); i++) begin
        if (log_draw[i] == draws[0])
          last = i;
        if (log_draw[i] == draws[1] && first_next < 0)
          first_next = i;
        if (i > logged && log_burst[i] == log_burst[i - 1] && log_draw[i] != log_draw[i - 1])
          fail($sformatf("barrier_clip: one burst holds lines of draws %0d and %0d across the barrier, at line %010x",
                         log_draw[i - 1], log_draw[i], log_line[i] * 32));
      end
      if (last < 0 || first_next < 0)
        fail($sformatf("barrier_clip: round %0d logged no beat of one of its draws", round));
      else begin
        int length;
        if (first_next < last)
          fail($sformatf("barrier_clip: draw %0d's line %010x went on W ahead of draw %0d's line %010x, which was staged before the barrier",
                         draws[1], log_line[first_next] * 32, draws[0], log_line[last] * 32));
        length = 0;
        for (int i = logged; i < log_burst.size(); i++)
          if (log_burst[i] == log_burst[last])
            length++;
        if (length < 4 && log_line[first_next] == log_line[last] + 1 && log_line[last] % 128 != 127)
          clipped++;
        $display("barrier_clip: round %0d, D1 of %0d lines ends with a burst of %0d lines at %010x, D2 starts at %010x",
                 round, counts[round] * stride / 8, length, log_line[last] * 32, log_line[first_next] * 32);
      end
    end
    $display("FIGURE barrier_clip_short_bursts %0d", clipped);
    if (clipped == 0)
      fail("barrier_clip: no burst ended at the barrier short of four lines, so no round built the case");
  endtask

  // Slot B is bound over slot A's range in a BIND whose two beats are split by an idle gap on the command link,
  // and D1 through B and D2 through A follow it at once while L2 is held. D2 follows no BIND, so only the
  // settled overlap flag of the pair can order it behind D1. Before the BIND, B is bound away from A with a
  // size of its own, or over A with size zero, so that a flag settled from half the binding reads no overlap.
  task automatic run_bind_beats();
    int shared;
    int stale;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{12, 12};
    draw_sequence = range(0, 1023);
    count_overtakes = 1;
    overtaken_dwords = 0;
    for (int round = 0; round < 8; round++) begin
      int slot_a;
      int slot_b;
      int gap;
      logic [39:0] base;
      logic [39:0] base_b;
      slot_a = round % 4;
      slot_b = (slot_a + 1 + round / 4) % 4;
      gap = round % 2 == 0 ? 0 : 24 + round;
      base = slot_region(slot_a) + 40'h58_0000 + 40'(round * 32'h1000);
      base_b = base + 40'(4 * range(0, 15));
      if (round % 4 < 2)
        send_bind(slot_b, slot_region(slot_b) + 40'h5a_0000 + 40'(round * 32'h1000), 32'h0000_1000);
      else
        send_bind(slot_b, base_b, 32'h0);
      send_bind(slot_a, base, 32'h0000_1000);
      send_layout(slot_a, 16, 0, 0, 16);
      random_layout(slot_b, 1);
      wait_done(20000);

      pace_hold[P_L2_AW] = 1;
      pace_hold[P_L2_W] = 1;
      push_command(bind_beat0(slot_b, 32'h0000_1000), 0);
      model.bind_slot(slot_b, 32'h0000_1000, base_b);
      if (gap > 0) begin
        wait_commands();
        pace_hold[P_CMD] = 1;
      end
      push_command(bind_beat1(base_b), 1);
      void'(send_draw(4'(1 << slot_b), 3, range(1, 3), 4, 12, 0));
      void'(send_draw(4'(1 << slot_a), 3, range(1, 3), 4, 12, 0));
      repeat (gap) @(posedge clk);
      pace_hold[P_CMD] = 0;
      wait_cores_empty();
      repeat (300) @(posedge clk);
      pace_hold[P_L2_AW] = 0;
      pace_hold[P_L2_W] = 0;
      send_query();
      send_fence();
      wait_done(20000);
    end

    shared = 0;
    stale = 0;
    foreach (dword_tail[d])
      if (dword_head[d] != dword_tail[d]) begin
        shared++;
        if (!memory_writer.exists(d) || memory_writer[d] != dword_tail[d])
          stale++;
      end
    $display("bind_beats: %0d writes of D1 reached L2 after D2's, and %0d of %0d shared dwords keep D1's data",
             overtaken_dwords, stale, shared);
    $display("FIGURE bind_beats_stale_dwords %0d", stale);
    if (shared == 0)
      fail("bind_beats: the ranges share no dword");
    if (stale > 0)
      fail($sformatf("bind_beats: %0d of %0d dwords written by D1 through the rebound slot and then by D2 keep D1's data",
                     stale, shared));
  endtask

  // A DRAW right behind four BINDs, against the same DRAW sent once the overlap flags have settled, with its
  // chunk already in the ring. A draw that follows a BIND raises the barrier without waiting for the flags,
  // which settle within six cycles of the last BIND, so its first write must not come later.
  task automatic run_bind_draw();
    int worst;
    int worst_settled;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{6, 6};
    draw_sequence = range(0, 1023);
    log_beats = 1;
    worst = 0;
    worst_settled = 0;
    for (int pair = 0; pair < 4; pair++) begin
      int latency [2];
      for (int settled = 0; settled < 2; settled++) begin
        int draw;
        longint accept;
        logic [64:0] draw_command;
        for (int s = 0; s < 4; s++)
          send_layout(s, 16, 0, 0, 16);
        wait_commands();
        pace_hold[P_CMD] = 1;
        hold_cores(1);
        for (int s = 0; s < 4; s++)
          send_bind(s, slot_region(0) + 40'h54_0000 + 40'((2 * pair + settled) * 32'h1000) + 40'(s * 256),
                    32'h0000_0400);
        draw = send_draw(4'h1, 1, 1, 2, 2, 4 + pair);
        draw_command = cmd_queue.pop_back();
        hold_cores(0);
        wait_cores_empty();
        repeat (20) @(posedge clk);
        if (settled == 0)
          cmd_queue.push_back(draw_command);
        pace_hold[P_CMD] = 0;
        if (settled == 1) begin
          wait_commands();
          repeat (40) @(posedge clk);
          cmd_queue.push_back(draw_command);
        end
        wait_commands();
        accept = cmd_accept_cycle;
        send_query();
        send_fence();
        wait_done(5000);
        latency[settled] = int'(first_write(draw) - accept);
      end
      $display("bind_draw: draw on core %0d, first write %0d cycles after a DRAW right behind four BINDs, %0d once the flags had settled",
               pair, latency[0], latency[1]);
      worst = latency[0] > worst ? latency[0] : worst;
      worst_settled = latency[1] > worst_settled ? latency[1] : worst_settled;
      if (latency[0] > latency[1])
        fail($sformatf("bind_draw: the first write came %0d cycles after a DRAW right behind four BINDs, %0d with the flags settled",
                       latency[0], latency[1]));
    end
    $display("FIGURE bind_draw_first_write_cycles %0d", worst);
    $display("FIGURE bind_draw_settled_first_write_cycles %0d", worst_settled);
  endtask

  // errors
  task automatic expect_error(int bit_number, string name, int limit);
    int waited;
    waited = 0;
    while (error_packets == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (error_packets == 0)
      fail($sformatf("%s: no error packet within %0d cycles", name, limit));
    else if (!error_status[bit_number])
      fail($sformatf("%s: error packet status %03x lacks bit %0d", name, error_status, bit_number));
    else
      $display("errors: %s raised status %03x after %0d cycles", name, error_status, waited);
    repeat (50) @(posedge clk);
  endtask

  task automatic recover(string name);
    apply_reset(16);
    repeat (8) @(posedge clk);
    bind_all_default();
    void'(send_draw(4'hF, 3, 2, 3, 9, 0));
    send_query();
    send_fence();
    wait_done(5000);
    final_checks();
  endtask

  function automatic void push_beat(int core, logic [127:0] data, bit last);
    core_beat_t beat;
    beat = '0;
    beat.data = data;
    beat.last = last;
    core_queue[core].push_back(beat);
  endfunction

  function automatic void push_chunk(int core, int draw_sequence_number, int index, int vertices, bit last_chunk, int data_beats);
    push_beat(core, chunk_header(draw_sequence_number, index, vertices, last_chunk), 0);
    for (int b = 0; b < data_beats; b++)
      push_beat(core, {4{rnd()}}, b == data_beats - 1);
  endfunction

  task automatic error_case(int which);
    string name;
    int bit_number;
    int d;
    recover("setup");
    d = draw_sequence;
    error_mode = 1;
    quiet_checks = 1;
    bind_all_default();
    case (which)
      0: begin
        name = "chunk order";
        bit_number = ST_CHUNK_ORDER;
        push_command(draw_beat(4'h1, 1, d, 3), 1);
        push_chunk(0, d, 1, 1, 0, 4);
        push_chunk(0, d, 0, 1, 0, 4);
      end
      1: begin
        name = "chunk order across draws";
        bit_number = ST_CHUNK_ORDER;
        push_command(draw_beat(4'h1, 1, d, 1), 1);
        push_command(draw_beat(4'h1, 1, (d + 1) % 1024, 1), 1);
        push_chunk(2, (d + 1) % 1024, 0, 1, 1, 4);
        push_chunk(2, d, 0, 1, 1, 4);
      end
      2: begin
        name = "short chunk";
        bit_number = ST_CHUNK_LENGTH;
        push_command(draw_beat(4'h1, 1, d, 1), 1);
        push_chunk(1, d, 0, 3, 1, 6);
      end
      3: begin
        name = "long chunk";
        bit_number = ST_CHUNK_LENGTH;
        push_command(draw_beat(4'h1, 1, d, 1), 1);
        push_chunk(1, d, 0, 1, 1, 9);
      end
      4: begin
        name = "stale chunk";
        bit_number = ST_CHUNK_STALE;
        push_command(draw_beat(4'h1, 1, d, 2), 1);
        push_chunk(0, d, 0, 2, 0, 8);
        repeat (200) @(posedge clk);
        push_chunk(3, d, 0, 2, 0, 8);
      end
      5: begin
        name = "last flag set early";
        bit_number = ST_LAST_FLAG;
        push_command(draw_beat(4'h1, 1, d, 2), 1);
        push_chunk(0, d, 0, 2, 1, 8);
        push_chunk(1, d, 1, 2, 1, 8);
      end
      6: begin
        name = "last flag missing";
        bit_number = ST_LAST_FLAG;
        push_command(draw_beat(4'h1, 1, d, 1), 1);
        push_chunk(0, d, 0, 2, 0, 8);
      end
      7: begin
        name = "command opcode";
        bit_number = ST_CMD_OPCODE;
        push_command(64'h0000_0000_0000_ff07, 1);
      end
      8: begin
        name = "command opcode zero";
        bit_number = ST_CMD_OPCODE;
        push_command(64'h0000_0000_0000_0000, 1);
      end
      9: begin
        name = "BIND of one beat";
        bit_number = ST_CMD_LENGTH;
        push_command(bind_beat0(1, 32'h100), 1);
      end
      10: begin
        name = "QUERY of two beats";
        bit_number = ST_CMD_LENGTH;
        push_command(tag_beat(OP_QUERY, 8'h11), 0);
        push_command(64'd0, 1);
      end
      11: begin
        name = "DRAW with no vertices per primitive";
        bit_number = ST_CMD_FIELD;
        push_command(draw_beat(4'h1, 0, d, 0), 1);
      end
      12: begin
        name = "LAYOUT with stride zero";
        bit_number = ST_CMD_FIELD;
        push_command(layout_beat(2, 0, 0, 0, 1), 1);
      end
      13: begin
        name = "LAYOUT record wider than its stride";
        bit_number = ST_CMD_FIELD;
        push_command(layout_beat(2, 6, 3, 0, 4), 1);
      end
      14: begin
        name = "LAYOUT past the last input dword";
        bit_number = ST_CMD_FIELD;
        push_command(layout_beat(2, 16, 0, 9, 8), 1);
      end
      15: begin
        name = "write error";
        bit_number = ST_WRITE_ERROR;
        l2_error_capture = 1;
        push_command(draw_beat(4'h1, 1, d, 1), 1);
        push_chunk(0, d, 0, 2, 1, 8);
      end
      16: begin
        name = "LIMIT of two beats";
        bit_number = ST_CMD_LENGTH;
        push_command(limit_beat(1000), 0);
        push_command(64'd0, 1);
      end
    endcase
    expect_error(bit_number, name, 3000);
    quiet_checks = 0;
  endtask

  task automatic run_errors();
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{8, 8};

    // visibility write errors are forwarded and raise no status
    recover("setup");
    l2_error_vis_percent = 100;
    for (int i = 0; i < 4; i++)
      plan_vis(40'h90_0000_0000 + 40'(i * 64), 1);
    while (vis_b_done < 4)
      @(posedge clk);
    send_query();
    wait_done(5000);
    l2_error_vis_percent = 0;

    // one case per status bit, each recovered by reset
    for (int which = 0; which < 17; which++)
      error_case(which);
    recover("final");
  endtask

  // progress limit
  task automatic wait_commands();
    while (cmd_queue.size() > 0)
      @(posedge clk);
  endtask

  // The packet must come no earlier than the limit after the start and within TIMEOUT_SLACK cycles more, which
  // cover the command decoder, the stitcher's item queue, the status register and the response link.
  localparam int TIMEOUT_SLACK = 32;

  task automatic expect_timeout(string name, longint start, int limit);
    int delay;
    while (error_packets == 0 && cycle <= start + limit + TIMEOUT_SLACK + 200)
      @(posedge clk);
    if (error_packets == 0) begin
      fail($sformatf("timeout: %s raised no error packet within %0d cycles", name, limit + TIMEOUT_SLACK + 200));
      return;
    end
    delay = int'(error_cycle - start);
    if (delay < limit || delay > limit + TIMEOUT_SLACK)
      fail($sformatf("timeout: %s sent its error packet %0d cycles after the start, allowed %0d to %0d", name,
                     delay, limit, limit + TIMEOUT_SLACK));
    else
      $display("timeout: %s sent its error packet %0d cycles after the start (%0d to %0d allowed)", name, delay,
               limit, limit + TIMEOUT_SLACK);
    quiet_checks = 1;
    repeat (1000) @(posedge clk);
    if (error_packets != 1)
      fail($sformatf("timeout: %s sent %0d error packets", name, error_packets));
    if (error_status != 9'(1 << ST_TIMEOUT))
      fail($sformatf("timeout: %s error packet status %03x, expected %03x", name, error_status, 9'(1 << ST_TIMEOUT)));
    quiet_checks = 0;
  endtask

  task automatic run_timeout();
    int limit;
    int gap;
    int d;
    longint start;
    limit = 400;
    gap = limit - 64;
    pace_all(100);
    l2_b_min = '{2, 2};
    l2_b_max = '{8, 8};
    draw_sequence = 700;
    bind_all_default();

    // chunks of one draw that arrive less than the limit apart make progress
    send_limit(limit);
    for (int c = 0; c < 4; c++)
      pace_hold[P_CORE + c] = 1;
    round_robin = 3;
    void'(send_draw(4'hF, 3, 4, 6, 6, 1));
    pace_hold[P_CORE] = 0;
    for (int c = 0; c < 3; c++) begin
      while (core_queue[c].size() > 0)
        @(posedge clk);
      repeat (gap) @(posedge clk);
      pace_hold[P_CORE + c + 1] = 0;
    end
    send_query();
    send_fence();
    wait_done(20000);
    final_checks();

    // a draw whose chunk never arrives
    d = draw_sequence;
    error_mode = 1;
    push_command(draw_beat(4'h1, 1, d, 1), 1);
    wait_commands();
    expect_timeout("a draw with no chunk", cmd_accept_cycle, limit);

    // reset restores the limit of 2^20 cycles
    recover("after the timeout");
    pace_hold[P_CORE + 1] = 1;
    void'(send_draw(4'h3, 2, 1, 5, 5, 5));
    repeat (8 * limit) @(posedge clk);
    pace_hold[P_CORE + 1] = 0;
    send_query();
    send_fence();
    wait_done(5000);
    final_checks();

    // a LIMIT behind a waiting draw is read at once
    d = draw_sequence;
    error_mode = 1;
    push_command(draw_beat(4'h2, 2, d, 2), 1);
    wait_commands();
    start = cmd_accept_cycle;
    push_command(limit_beat(limit / 2), 1);
    expect_timeout("a LIMIT behind the waiting draw", start, limit / 2);

    // a limit lowered below the wait so far
    recover("after the second timeout");
    d = draw_sequence;
    push_command(draw_beat(4'h4, 3, d, 1), 1);
    wait_commands();
    repeat (2 * limit) @(posedge clk);
    error_mode = 1;
    push_command(limit_beat(limit), 1);
    wait_commands();
    expect_timeout("a limit below the wait so far", cmd_accept_cycle, 0);
    recover("final");
  endtask

  // reset in mid-traffic
  task automatic run_reset();
    int rounds;
    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      pace_random(5);
      l2_b_min = '{1, 1};
      l2_b_max = '{30, 30};
      vis_auto = 1;
      vis_strobe_mode = 1;
      vis_auto_base = 40'h90_0000_0000 + (longint'(round) << 20);
      vis_auto_span = 1 << 14;
      bind_all_default();
      for (int i = 0; i < 12; i++) begin
        random_commands(30, 30, 10, 1);
        random_draw(4, 5);
        if (chance(30))
          send_query();
        if (chance(20))
          send_fence();
      end
      repeat (range(100, 1200)) @(posedge clk);
      vis_auto = 0;
      @(negedge clk);
      $display("reset round %0d at cycle %0d: valid sc %b cmd %b rsp %b vis aw/w/b %b%b%b axi aw/w/b %b%b%b, L2 bursts open %0d",
               round, cycle, sc_valid, cmd_valid, rsp_valid, vis_awvalid, vis_wvalid, vis_bvalid, axi_awvalid,
               axi_wvalid, axi_bvalid, pend_id.size());
      apply_reset(16);

      // traffic offered on every input from the first cycle after release
      pace_all(100);
      draw_sequence = range(0, 1023);
      send_query();
      bind_all_default();
      void'(send_draw(4'hF, range(1, 3), 4, 1, 32, 0));
      plan_vis(40'h90_0000_0000 + (longint'(round) << 20) + 40'h8_0000, 3);
      for (int c = 0; c < 4; c++)
        void'(send_draw(4'(rnd()), range(1, 3), 1, 1, 12, 4 + c));
      send_query();
      send_fence();
      wait_done(20000);
      final_checks();
    end
  endtask

`ifdef STAGING_OCCUPANCY
  // staging occupancy against the specification's worst cases
  // The counts are read inside the design, so only make bench-lanes compiles this check. Sign-off builds
  // the bench on the ports alone, also against netlists, and leaves it out.
  localparam int HEAD_DEPTH = 4;
  localparam int MACRO_DEPTH = 64;
  localparam int SIDE_DEPTH = 8;

  int peak_head = 0;
  int peak_macro = 0;
  int peak_side = 0;

  task automatic check_occupancy(int slot, int head, int macro, int side);
    if (head > HEAD_DEPTH || macro > MACRO_DEPTH || side > SIDE_DEPTH)
      fail($sformatf("staging %0d holds %0d head lines, %0d macro lines and %0d side entries", slot, head, macro,
                     side));
    peak_head = head > peak_head ? head : peak_head;
    peak_macro = macro > peak_macro ? macro : peak_macro;
    peak_side = side > peak_side ? side : peak_side;
  endtask

  always @(posedge clk)
    if (rst_n && high_edges >= 8) begin
      check_occupancy(0, int'(dut.u_staging0.head_count), int'(dut.u_staging0.macro_count),
                      int'(dut.u_staging0.side_count));
      check_occupancy(1, int'(dut.u_staging1.head_count), int'(dut.u_staging1.macro_count),
                      int'(dut.u_staging1.side_count));
      check_occupancy(2, int'(dut.u_staging2.head_count), int'(dut.u_staging2.macro_count),
                      int'(dut.u_staging2.side_count));
      check_occupancy(3, int'(dut.u_staging3.head_count), int'(dut.u_staging3.macro_count),
                      int'(dut.u_staging3.side_count));
    end

`endif

`ifdef TAG_GAP
  // draw tags against the pending set
  // The primitive-drop change reads a draw's settings from a third preload stage behind the pending set, and
  // relies on a lane's tag register loading the draw's tag at least five cycles after the decoder copies the
  // set. The check reads inside the design, so like the occupancy check only make bench-lanes compiles it.
  localparam longint MINIMUM_TAG_GAP = 5;

  longint set_copy_cycle = -1;
  logic [7:0] set_copy_tag = '0;
  int draw_tag_loads = 0;
  longint shortest_tag_gap = 0;

  task automatic check_tag_gap(int lane, logic [7:0] tag);
    longint gap;
    if (set_copy_cycle < 0) begin
      fail($sformatf("tag gap: lane %0d took draw tag %02x with no pending set copied since reset", lane, tag));
      return;
    end
    gap = cycle - 1 - set_copy_cycle;
    draw_tag_loads++;
    if (draw_tag_loads == 1 || gap < shortest_tag_gap)
      shortest_tag_gap = gap;
    if (gap < MINIMUM_TAG_GAP)
      fail($sformatf("tag gap: lane %0d took draw tag %02x %0d cycles after its pending set was copied, at least %0d needed",
                     lane, tag, gap, MINIMUM_TAG_GAP));
    if (tag != set_copy_tag)
      fail($sformatf("tag gap: lane %0d took draw tag %02x while the pending set holds draw tag %02x", lane, tag,
                     set_copy_tag));
  endtask

  // the set is copied at an edge where execute_draw is high, and a lane's tag register at the edge
  // before the lane's load cycle
  always @(posedge clk)
    if (dut.decode_reset)
      set_copy_cycle = -1;
    else begin
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (dut.lane_tag_valid[lane] && dut.lane_tag_kind[2*lane +: 2] == 2'd0)
          check_tag_gap(lane, dut.lane_tag_id[8*lane +: 8]);
      if (dut.u_cmd_decode.execute_draw) begin
        set_copy_cycle = cycle;
        set_copy_tag = dut.u_cmd_decode.action_data[15:8];
      end
    end

`endif

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace = $test$plusargs("trace");
    rng_state = rng_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    region_bits = {5'(rnd()), 3'd0, 10'(rnd()), 22'd0};
    for (int i = 0; i < 4; i++)
      sc_data[i] = '0;
    pace_all(100);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // a run can hold several tests, separated by commas, with a reset between them
    tests.delete();
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end

    foreach (tests[t]) begin
      if (t > 0) begin
        apply_reset(16);
        default_settings();
        repeat (2) @(posedge clk);
      end
      failures_before = failures;
      case (tests[t])
        "workload": run_workload();
        "four_slots": run_four_slots();
        "timeout": run_timeout();
        "latency": run_latency();
        "order": run_order();
        "layouts": run_layouts();
        "hazard": run_hazard();
        "rebind": run_rebind();
        "backpressure": run_backpressure();
        "errors": run_errors();
        "stall_rate": run_stall_rate();
        "latency_lines": run_latency_lines();
        "overlap": run_overlap();
        "short_draws": run_short_draws();
        "vis_share": run_vis_share();
        "vis_four": run_vis_four();
        "vis_one": run_vis_one();
        "vis_alone": run_vis_alone();
        "gap_strides": run_gap_strides();
        "vis_ahead": run_vis_ahead();
        "vis_stall": run_vis_stall();
        "vis_gap": run_vis_gap();
        "vis_gap_strides": run_vis_gap_strides();
        "vis_gap_slots": run_vis_gap_slots();
        "vis_gap_matrix_low": run_vis_gap_matrix("vis_gap_matrix_low", 17, 24);
        "vis_gap_matrix_high": run_vis_gap_matrix("vis_gap_matrix_high", 25, 32);
        "vis_idle_packed": run_vis_idle("vis_idle_packed", 1);
        "vis_idle_gap": run_vis_idle("vis_idle_gap", 0);
        "vis_three": run_vis_three();
        "overlap_stream": run_overlap_stream();
        "line_close": run_line_close();
        "displaced": run_displaced();
        "barrier_clip": run_barrier_clip();
        "bind_beats": run_bind_beats();
        "bind_draw": run_bind_draw();
        "reset": run_reset();
        "mixed": run_mixed();
        "aw_after_w": run_aw_after_w();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
      if (tests[t] != "errors" && tests[t] != "reset" && tests[t] != "timeout")
        final_checks();
      $display("test %s seed %0d: to cycle %0d, %0d capture dwords, %0d visibility bursts", tests[t], seed, cycle,
               total_versions, vis_count);
      if (failures > failures_before)
        $display("test %s: %0d checks failed", tests[t], failures - failures_before);
    end
`ifdef STAGING_OCCUPANCY
    $display("staging occupancy peaks: head %0d of %0d, macro %0d of %0d, side table %0d of %0d", peak_head,
             HEAD_DEPTH, peak_macro, MACRO_DEPTH, peak_side, SIDE_DEPTH);
`endif
`ifdef TAG_GAP
    $display("draw tags: %0d lane loads, the shortest %0d cycles after the pending set was copied", draw_tag_loads,
             shortest_tag_gap);
`endif
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles && !stop_requested)
      @(posedge clk);
    if (stop_requested)
      $display("BENCH FAIL run stopped after %0d failed checks", failures);
    else
      dump_state($sformatf("watchdog expired at %0d cycles", watchdog_cycles));
    $finish;
  end

endmodule
