module xfb_axi_master (
  input clk,
  input reset,
  input scan_en,

  input [3:0] burst_valid,
  input [139:0] burst_address,
  input [7:0] burst_length,
  input [3:0] burst_grows,
  output [3:0] burst_take,
  output [7:0] burst_take_length,
  output [3:0] offer_held,
  output [3:0] vis_ahead,
  output [3:0] beat_pop,
  input [1023:0] beat_data,
  input [127:0] beat_strobe,
  input [27:0] lines_queued,

  input tag_valid,
  input [1:0] tag_kind,
  input [7:0] tag_id,
  input tag_rebind,

  input vis_awvalid,
  output reg vis_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input [39:0] vis_awaddr,
  input [7:0] vis_awlen,
  input [2:0] vis_awsize,
  input [1:0] vis_awburst,
  /* verilator lint_on UNUSEDSIGNAL */
  input vis_wvalid,
  output reg vis_wready,
  input [255:0] vis_wdata,
  input [31:0] vis_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input vis_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg vis_bvalid,
  input vis_bready,
  output reg [1:0] vis_bresp,

  output reg axi_awvalid,
  input axi_awready,
  output [1:0] axi_awid,
  output [39:0] axi_awaddr,
  output [7:0] axi_awlen,
  output [2:0] axi_awsize,
  output [1:0] axi_awburst,
  output reg axi_wvalid,
  input axi_wready,
  output [255:0] axi_wdata,
  output [31:0] axi_wstrb,
  output axi_wlast,
  input axi_bvalid,
  output reg axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input [1:0] axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input [1:0] axi_bresp,

  output reg fence_done_valid,
  output reg [7:0] fence_done_tag,
  output reg fence_busy,
  output reg barrier_busy,
  output reg error_write
);

  localparam WINDOW = 16;
  localparam VIS_PENDING = 32;
  // a beat stays counted for its burst length plus one cycle and vis_wready is registered, so four beats need six
  localparam VIS_BEATS = 6;
  localparam STREAK = 8;
  localparam SOURCE_VIS = 3'd4;

  genvar i;
  genvar s;

  // write responses, registered on entry
  reg response_valid;
  reg response_vis;
  reg [1:0] response_code;

  always @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= axi_bvalid && axi_bready;
    end
  end

  always @(posedge clk) begin
    response_vis <= axi_bid[0];
    response_code <= axi_bresp;
  end

  wire vis_response = response_valid && response_vis;
  wire capture_response = response_valid && !response_vis;

  always @(posedge clk) begin
    if (reset)
      error_write <= 1'b0;
    else
      error_write <= capture_response && response_code != 2'b00;
  end

  // hazard window of accepted visibility bursts
  // the window is also the visibility address queue: entries from sent to
  // tail still wait for the W channel, entries from head to sent wait for
  // their response from L2.
  reg [4:0] window_head;
  reg [4:0] window_sent;
  reg [4:0] window_tail;
  reg [WINDOW-1:0] window_valid;
  wire [28*WINDOW-1:0] window_page;
  wire [7*WINDOW-1:0] window_line;
  wire [2*WINDOW-1:0] window_length;

  wire vis_accept = vis_awvalid && vis_awready;
  wire [4:0] window_count = window_tail - window_head;

  generate
    for (i = 0; i < WINDOW; i = i + 1) begin : window_entry
      reg [27:0] page;
      reg [6:0] line;
      reg [1:0] length;
      wire entry_clock;

      xfb_clock_gate entry_gate (
        .clk(clk),
        .enable(vis_accept && window_tail[3:0] == i),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        page <= vis_awaddr[39:12];
        line <= vis_awaddr[11:5];
        length <= vis_awlen[1:0];
      end

      assign window_page[28*i +: 28] = page;
      assign window_line[7*i +: 7] = line;
      assign window_length[2*i +: 2] = length;

      always @(posedge clk) begin
        if (reset)
          window_valid[i] <= 1'b0;
        else if (vis_accept && window_tail[3:0] == i)
          window_valid[i] <= 1'b1;
        else if (vis_response && window_head[3:0] == i)
          window_valid[i] <= 1'b0;
      end
    end
  endgenerate

  // visibility bursts waiting for vis_b
  reg [5:0] vis_pending;
  wire vis_b_done = vis_bvalid && vis_bready;
  wire [5:0] vis_pending_next = vis_pending + {5'd0, vis_accept} - {5'd0, vis_b_done};
  wire [4:0] window_count_next = window_count + {4'd0, vis_accept} - {4'd0, vis_response};

  always @(posedge clk) begin
    if (reset) begin
      window_head <= 5'd0;
      window_tail <= 5'd0;
      vis_pending <= 6'd0;
      vis_awready <= 1'b0;
    end else begin
      if (vis_accept)
        window_tail <= window_tail + 5'd1;
      if (vis_response)
        window_head <= window_head + 5'd1;
      vis_pending <= vis_pending_next;
      vis_awready <= window_count_next < WINDOW && vis_pending_next < VIS_PENDING;
    end
  end

  // visibility write data buffer
  // beats that granted bursts have reserved stay in the buffer until they are
  // pushed, and the next burst is granted once all of its beats are in
  reg [VIS_BEATS-1:0] vis_read_select;
  reg [2:0] vis_write_pointer;
  reg [2:0] vis_beats;
  reg [2:0] vis_unreserved;
  wire [256*VIS_BEATS-1:0] vis_buffer_data;
  wire [32*VIS_BEATS-1:0] vis_buffer_strobe;

  wire vis_write = vis_wvalid && vis_wready;
  wire vis_pop;
  wire grant_vis;
  wire [1:0] vis_length;
  wire [2:0] vis_beats_next = vis_beats + {2'd0, vis_write} - {2'd0, vis_pop};
  wire [2:0] vis_reserved = grant_vis ? {1'b0, vis_length} + 3'd1 : 3'd0;

  always @(posedge clk) begin
    if (reset) begin
      vis_read_select <= {{VIS_BEATS-1{1'b0}}, 1'b1};
      vis_write_pointer <= 3'd0;
      vis_beats <= 3'd0;
      vis_unreserved <= 3'd0;
      vis_wready <= 1'b0;
    end else begin
      if (vis_write)
        vis_write_pointer <= vis_write_pointer == VIS_BEATS - 1 ? 3'd0 : vis_write_pointer + 3'd1;
      if (vis_pop)
        vis_read_select <= {vis_read_select[VIS_BEATS-2:0], vis_read_select[VIS_BEATS-1]};
      vis_beats <= vis_beats_next;
      vis_unreserved <= vis_unreserved + {2'd0, vis_write} - vis_reserved;
      vis_wready <= vis_beats_next < VIS_BEATS;
    end
  end

  generate
    for (i = 0; i < VIS_BEATS; i = i + 1) begin : vis_entry
      reg [255:0] data;
      reg [31:0] strobe;
      wire entry_clock;

      xfb_clock_gate entry_gate (
        .clk(clk),
        .enable(vis_write && vis_write_pointer == i),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= vis_wdata;
        strobe <= vis_wstrb;
      end

      assign vis_buffer_data[256*i +: 256] = data;
      assign vis_buffer_strobe[32*i +: 32] = strobe;
    end
  endgenerate

  // visibility response queue
  reg [1:0] vis_response_store [0:VIS_PENDING-1];
  reg [4:0] vis_response_head;
  reg [4:0] vis_response_tail;
  reg [5:0] vis_response_count;

  wire vis_response_load = vis_response_count != 6'd0 && (!vis_bvalid || vis_bready);

  always @(posedge clk) begin
    if (vis_response)
      vis_response_store[vis_response_tail] <= response_code;
  end

  always @(posedge clk) begin
    if (reset) begin
      vis_response_head <= 5'd0;
      vis_response_tail <= 5'd0;
      vis_response_count <= 6'd0;
      vis_bvalid <= 1'b0;
    end else begin
      if (vis_response)
        vis_response_tail <= vis_response_tail + 5'd1;
      if (vis_response_load)
        vis_response_head <= vis_response_head + 5'd1;
      vis_response_count <= vis_response_count + {5'd0, vis_response} - {5'd0, vis_response_load};
      if (vis_response_load)
        vis_bvalid <= 1'b1;
      else if (vis_bready)
        vis_bvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (vis_response_load)
      vis_bresp <= vis_response_store[vis_response_head];
  end

  // barrier at a rebinding draw
  reg barrier_active;
  wire [27:0] barrier_remaining;
  wire barrier_tag = tag_valid && tag_kind == 2'd0 && tag_rebind;
  wire fence_tag = tag_valid && tag_kind == 2'd2;

  // lines taken per slot this cycle
  wire grant_capture;
  reg [1:0] candidate_slot;
  reg [1:0] candidate_length;
  wire [27:0] taken;

  generate
    for (s = 0; s < 4; s = s + 1) begin : slot_taken
      assign taken[7*s +: 7] = grant_capture && candidate_slot == s ? {5'd0, candidate_length} + 7'd1 : 7'd0;
      assign burst_take[s] = grant_capture && candidate_slot == s;
      assign burst_take_length[2*s +: 2] = candidate_length;
    end
  endgenerate

  wire barrier_step = barrier_tag || (barrier_active && grant_capture);
  wire barrier_clock;

  xfb_clock_gate barrier_gate (
    .clk(clk),
    .enable(barrier_step),
    .scan_en(scan_en),
    .gated_clk(barrier_clock)
  );

  generate
    for (s = 0; s < 4; s = s + 1) begin : barrier_slot
      reg [6:0] remaining;
      wire [6:0] start = barrier_tag ? lines_queued[7*s +: 7] : remaining;
      wire [6:0] step = taken[7*s +: 7];

      always @(posedge barrier_clock) begin
        remaining <= start > step ? start - step : 7'd0;
      end

      assign barrier_remaining[7*s +: 7] = remaining;
    end
  endgenerate

  wire barrier_clear = barrier_remaining == 28'd0;

  always @(posedge clk) begin
    if (reset)
      barrier_active <= 1'b0;
    else if (barrier_tag)
      barrier_active <= 1'b1;
    else if (barrier_clear)
      barrier_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset)
      barrier_busy <= 1'b0;
    else
      barrier_busy <= barrier_tag || (barrier_active && !barrier_clear);
  end

  // capture candidate, stage a
  reg candidate_valid;
  reg [34:0] candidate_address;
  reg [7:0] candidate_end;
  reg [1:0] round_robin;
  wire hazard;
  wire pick_valid;
  // a blocked candidate gives way only to another slot
  wire candidate_load = !candidate_valid || grant_capture || (hazard && pick_valid);

  wire [3:0] eligible;
  wire [7:0] clipped_length;

  generate
    for (s = 0; s < 4; s = s + 1) begin : slot_eligible
      wire [6:0] remaining = barrier_remaining[7*s +: 7];
      wire [1:0] length = burst_length[2*s +: 2];
      wire [1:0] room = remaining[1:0] - 2'd1;
      wire clip = barrier_active && remaining < 7'd4 && room < length;

      assign eligible[s] = burst_valid[s] && !(candidate_valid && candidate_slot == s) && (!barrier_active || remaining != 7'd0);
      assign clipped_length[2*s +: 2] = clip ? room : length;
      assign offer_held[s] = candidate_valid && candidate_slot == s;
    end
  endgenerate

  // round robin, starting after the last pick
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] eligible_twice = {eligible, eligible} >> (round_robin + 2'd1);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0] rotated_eligible = eligible_twice[2:0];
  wire [1:0] pick_offset = rotated_eligible[0] ? 2'd0 : (rotated_eligible[1] ? 2'd1 : (rotated_eligible[2] ? 2'd2 : 2'd3));
  wire [1:0] pick = round_robin + 2'd1 + pick_offset;
  assign pick_valid = eligible != 4'd0;
  wire [1:0] pick_length = clipped_length[2*pick +: 2];

  // a slot whose candidate is held shows the burst behind it, which loads
  // at the grant when no other slot offers, so one slot can be granted in
  // consecutive cycles. behind a barrier it loads one line, which its clip
  // always leaves room for.
  wire [6:0] held_remaining = barrier_remaining[7*candidate_slot +: 7];
  wire follow_room = !barrier_active || held_remaining > {5'd0, candidate_length} + 7'd1;
  wire follow = grant_capture && !pick_valid && burst_valid[candidate_slot] && follow_room;
  wire [1:0] follow_length = barrier_active ? 2'd0 : burst_length[2*candidate_slot +: 2];
  wire [1:0] load_slot = pick_valid ? pick : candidate_slot;
  wire [34:0] load_address = burst_address[35*load_slot +: 35];

  always @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      round_robin <= 2'd3;
    end else if (candidate_load) begin
      candidate_valid <= pick_valid || follow;
      if (pick_valid)
        round_robin <= pick;
    end
  end

  wire candidate_clock;

  xfb_clock_gate candidate_gate (
    .clk(clk),
    .enable(candidate_load && (pick_valid || follow)),
    .scan_en(scan_en),
    .gated_clk(candidate_clock)
  );

  always @(posedge candidate_clock) begin
    candidate_slot <= load_slot;
    candidate_address <= load_address;
  end

  // a waiting candidate takes the lines that its slot links on meanwhile
  wire [1:0] grown_length = candidate_length + {1'b0, burst_grows[candidate_slot] && candidate_length != 2'd3};
  wire [1:0] held_room = held_remaining[1:0] - 2'd1;
  wire held_clip = barrier_active && held_remaining < 7'd4 && held_room < grown_length;
  wire [1:0] held_length = held_clip ? held_room : grown_length;
  // both ends are summed ahead of the late load select
  wire [1:0] load_length = pick_valid ? pick_length : follow_length;
  wire [7:0] load_end = {1'b0, load_address[6:0]} + {6'd0, load_length};
  wire [7:0] held_end = {1'b0, candidate_address[6:0]} + {6'd0, held_length};

  always @(posedge clk) begin
    candidate_length <= candidate_load ? load_length : held_length;
    candidate_end <= candidate_load ? load_end : held_end;
  end

  // hazard compare and grant, stage b
  wire [WINDOW-1:0] hit;

  generate
    for (i = 0; i < WINDOW; i = i + 1) begin : window_compare
      wire [6:0] line = window_line[7*i +: 7];
      wire [7:0] line_end = {1'b0, line} + {6'd0, window_length[2*i +: 2]};
      wire same_page = window_page[28*i +: 28] == candidate_address[34:7];
      wire overlap = {1'b0, candidate_address[6:0]} <= line_end && {1'b0, line} <= candidate_end;

      assign hit[i] = window_valid[i] && same_page && overlap;
    end
  endgenerate

  assign hazard = candidate_valid && hit != {WINDOW{1'b0}};

  reg [2:0] job_source [0:1];
  reg [1:0] job_length [0:1];
  reg [1:0] job_valid;
  reg [1:0] beat_count;
  wire w_queue_full;
  reg aw_queue_full;
  reg [3:0] streak;
  reg [7:0] capture_granted;
  reg [7:0] capture_responded;

  wire [3:0] vis_head = window_sent[3:0];
  assign vis_length = window_length[2*vis_head +: 2];
  wire vis_waiting = window_sent != window_tail && vis_unreserved > {1'b0, vis_length};
  wire issue_room = !aw_queue_full && !job_valid[1];
  // fewer than 128 capture bursts without a response keep the fence compare unambiguous
  wire [7:0] capture_outstanding = capture_granted - capture_responded;
  wire capture_room = capture_outstanding < 8'd127;
  wire [4:0] streak_after = {1'b0, streak} + {3'd0, candidate_length} + 5'd1;

  assign grant_capture = candidate_valid && !hazard && issue_room && capture_room && (!vis_waiting || streak_after <= STREAK);

  // a burst loading into the empty candidate register is granted in the next
  // cycle, and a waiting visibility burst lets it go first only while the W
  // queue has a beat for that cycle, so W never idles for it
  wire capture_loading = !candidate_valid && pick_valid && streak < STREAK;
  wire w_covered = job_valid[0] && (beat_count != job_length[0] || w_queue_full);
  assign grant_vis = vis_waiting && issue_room && !grant_capture && !(capture_loading && w_covered);

  wire issue = grant_capture || grant_vis;

  always @(posedge clk) begin
    if (reset)
      streak <= 4'd0;
    else if (grant_vis)
      streak <= 4'd0;
    else if (grant_capture)
      streak <= streak_after > STREAK ? STREAK : streak_after[3:0];
  end

  always @(posedge clk) begin
    if (reset)
      window_sent <= 5'd0;
    else if (grant_vis)
      window_sent <= window_sent + 5'd1;
  end

  wire capture_count_clock;

  xfb_clock_gate capture_count_gate (
    .clk(clk),
    .enable(reset || grant_capture || capture_response),
    .scan_en(scan_en),
    .gated_clk(capture_count_clock)
  );

  always @(posedge capture_count_clock) begin
    if (reset) begin
      capture_granted <= 8'd0;
      capture_responded <= 8'd0;
    end else begin
      capture_granted <= capture_granted + {7'd0, grant_capture};
      capture_responded <= capture_responded + {7'd0, capture_response};
    end
  end

  // address channel, output register and skid
  wire issue_vis = grant_vis;
  wire [34:0] issue_address = grant_vis ? {window_page[28*vis_head +: 28], window_line[7*vis_head +: 7]} : candidate_address;
  wire [1:0] issue_length = grant_vis ? vis_length : candidate_length;

  reg aw_vis;
  reg [34:0] aw_address;
  reg [1:0] aw_length;
  reg aw_spill_vis;
  reg [34:0] aw_spill_address;
  reg [1:0] aw_spill_length;

  wire aw_free = !axi_awvalid || axi_awready;
  wire aw_load = aw_free && (aw_queue_full || issue);
  wire aw_spill_load = issue && !aw_free;

  always @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      aw_queue_full <= 1'b0;
    end else begin
      if (aw_free)
        axi_awvalid <= aw_queue_full || issue;
      if (aw_spill_load)
        aw_queue_full <= 1'b1;
      else if (aw_free)
        aw_queue_full <= 1'b0;
    end
  end

  // The output register's load depends on axi_awready late in the cycle, so it has a plain enable and
  // no clock gate. The skid register takes every issued burst, which keeps its gate off the port.
  always @(posedge clk) begin
    if (aw_load) begin
      aw_vis <= aw_queue_full ? aw_spill_vis : issue_vis;
      aw_address <= aw_queue_full ? aw_spill_address : issue_address;
      aw_length <= aw_queue_full ? aw_spill_length : issue_length;
    end
  end

  wire aw_spill_clock;

  xfb_clock_gate aw_spill_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(aw_spill_clock)
  );

  always @(posedge aw_spill_clock) begin
    aw_spill_vis <= issue_vis;
    aw_spill_address <= issue_address;
    aw_spill_length <= issue_length;
  end

  assign axi_awid = {1'b0, aw_vis};
  assign axi_awaddr = {aw_address, 5'd0};
  assign axi_awlen = {6'd0, aw_length};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  // granted bursts in address order
  wire w_push = job_valid[0] && !w_queue_full;
  wire w_last = beat_count == job_length[0];
  wire job_done = w_push && w_last;
  wire [2:0] issue_source = grant_vis ? SOURCE_VIS : {1'b0, candidate_slot};

  always @(posedge clk) begin
    if (reset) begin
      job_valid <= 2'b00;
      beat_count <= 2'd0;
    end else begin
      if (job_done && !issue)
        job_valid <= {1'b0, job_valid[1]};
      else if (issue && !job_done)
        job_valid <= {job_valid[0], 1'b1};
      if (job_done)
        beat_count <= 2'd0;
      else if (w_push)
        beat_count <= beat_count + 2'd1;
    end
  end

  // a new job lands in the first free entry after this cycle's retirement
  wire issue_to_first = issue && (job_done ? !job_valid[1] : !job_valid[0]);
  wire issue_to_second = issue && !issue_to_first;

  always @(posedge clk) begin
    if (issue_to_first || job_done) begin
      job_source[0] <= issue_to_first ? issue_source : job_source[1];
      job_length[0] <= issue_to_first ? issue_length : job_length[1];
    end
    if (issue_to_second) begin
      job_source[1] <= issue_source;
      job_length[1] <= issue_length;
    end
  end

  // write data channel
  wire [2:0] source = job_source[0];
  wire from_vis = source == SOURCE_VIS;

  // a visibility job is queued and no other slot has lines waiting
  wire vis_queued = (job_valid[0] && job_source[0] == SOURCE_VIS) || (job_valid[1] && job_source[1] == SOURCE_VIS);

  generate
    for (s = 0; s < 4; s = s + 1) begin : slot_alone
      wire [27:0] others = lines_queued & ~({21'd0, 7'h7f} << (7*s));
      assign vis_ahead[s] = vis_queued && others == 28'd0;
    end
  endgenerate

  // the beat is picked by and-or terms on one-hot selects, which map to fewer cells than a
  // multiplexer on a binary pointer. a slot shows its head line only while it is popped, so the
  // slots' beats are ORed.
  reg [255:0] push_data;
  reg [31:0] push_strobe;
  integer entry;

  always @(*) begin
    push_data = 256'd0;
    push_strobe = 32'd0;
    for (entry = 0; entry < VIS_BEATS; entry = entry + 1) begin
      push_data = push_data | (vis_buffer_data[256*entry +: 256] & {256{from_vis && vis_read_select[entry]}});
      push_strobe = push_strobe | (vis_buffer_strobe[32*entry +: 32] & {32{from_vis && vis_read_select[entry]}});
    end
    for (entry = 0; entry < 4; entry = entry + 1) begin
      push_data = push_data | beat_data[256*entry +: 256];
      push_strobe = push_strobe | beat_strobe[32*entry +: 32];
    end
  end

  wire push_first = beat_count == 2'd0;

  assign vis_pop = w_push && from_vis;

  generate
    for (s = 0; s < 4; s = s + 1) begin : slot_pop
      assign beat_pop[s] = w_push && source == s;
    end
  endgenerate

  // write data queue
  // Beats wait in a two-entry queue whose data registers are written only at a push, from registers of
  // this unit, and are read through a multiplexer on a registered pointer. axi_wready moves only the
  // pointers and valid flags, so it reaches no clock gate. A first beat of a burst is shown no earlier
  // than its address: it waits at the head with wvalid low until the burst has entered the AW output
  // register, and never for axi_awready, which L2 may hold until it sees wvalid.
  reg [1:0] w_entry_valid;
  wire [1:0] w_entry_first;
  wire [1:0] w_entry_last;
  reg w_write;
  reg w_read;
  reg [2:0] aw_credit;

  wire w_handshake = axi_wvalid && axi_wready;
  wire [1:0] w_pushed = {w_push && w_write, w_push && !w_write};

  // next valid flags and credit for each value of the two late port terms
  // axi_wready and axi_awready arrive late in the cycle, so the queue's next state is worked out for a
  // kept and a popped head and for an AW load or none, and the handshake and the load select at the end.
  wire [1:0] valid_kept = w_entry_valid | w_pushed;
  wire [1:0] valid_popped = (w_entry_valid & {!w_read, w_read}) | w_pushed;
  wire offer_kept = !axi_wvalid && valid_kept[w_read];
  wire first_kept = w_pushed[w_read] ? push_first : w_entry_first[w_read];
  wire offer_popped = valid_popped[!w_read];
  wire first_popped = w_pushed[!w_read] ? push_first : w_entry_first[!w_read];
  wire ready_held = aw_credit != 3'd0;
  wire ready_loaded = aw_credit != 3'd7;

  wire used_kept_held = offer_kept && first_kept && ready_held;
  wire used_kept_loaded = offer_kept && first_kept && ready_loaded;
  wire used_popped_held = offer_popped && first_popped && ready_held;
  wire used_popped_loaded = offer_popped && first_popped && ready_loaded;
  wire [2:0] credit_kept_held = aw_credit - {2'd0, used_kept_held};
  wire [2:0] credit_kept_loaded = aw_credit + 3'd1 - {2'd0, used_kept_loaded};
  wire [2:0] credit_popped_held = aw_credit - {2'd0, used_popped_held};
  wire [2:0] credit_popped_loaded = aw_credit + 3'd1 - {2'd0, used_popped_loaded};
  wire shown_kept_held = axi_wvalid || (offer_kept && (!first_kept || ready_held));
  wire shown_kept_loaded = axi_wvalid || (offer_kept && (!first_kept || ready_loaded));
  wire shown_popped_held = offer_popped && (!first_popped || ready_held);
  wire shown_popped_loaded = offer_popped && (!first_popped || ready_loaded);

  wire [2:0] credit_kept = aw_load ? credit_kept_loaded : credit_kept_held;
  wire [2:0] credit_popped = aw_load ? credit_popped_loaded : credit_popped_held;
  wire shown_kept = aw_load ? shown_kept_loaded : shown_kept_held;
  wire shown_popped = aw_load ? shown_popped_loaded : shown_popped_held;

  assign w_queue_full = &w_entry_valid;

  always @(posedge clk) begin
    if (reset) begin
      w_entry_valid <= 2'b00;
      w_write <= 1'b0;
      w_read <= 1'b0;
      axi_wvalid <= 1'b0;
      aw_credit <= 3'd0;
    end else begin
      w_entry_valid <= w_handshake ? valid_popped : valid_kept;
      w_write <= w_write ^ w_push;
      w_read <= w_read ^ w_handshake;
      axi_wvalid <= w_handshake ? shown_popped : shown_kept;
      aw_credit <= w_handshake ? credit_popped : credit_kept;
    end
  end

  generate
    for (s = 0; s < 2; s = s + 1) begin : w_entry
      reg [255:0] data;
      reg [31:0] strobe;
      reg first;
      reg last;
      wire clock;

      xfb_clock_gate gate (
        .clk(clk),
        .enable(w_pushed[s]),
        .scan_en(scan_en),
        .gated_clk(clock)
      );

      always @(posedge clock) begin
        data <= push_data;
        strobe <= push_strobe;
        first <= push_first;
        last <= w_last;
      end

      assign w_entry_first[s] = first;
      assign w_entry_last[s] = last;
    end
  endgenerate

  assign axi_wdata = w_read ? w_entry[1].data : w_entry[0].data;
  assign axi_wstrb = w_read ? w_entry[1].strobe : w_entry[0].strobe;
  assign axi_wlast = w_entry_last[w_read];

  // fences, completed in order
  reg [1:0] fence_head;
  reg [1:0] fence_tail;
  reg [2:0] fence_count;
  reg [3:0] fence_valid;
  reg [3:0] fence_recorded;
  wire [31:0] fence_tags;
  wire [31:0] fence_targets;

  generate
    for (i = 0; i < 4; i = i + 1) begin : fence_entry
      reg [7:0] tag;
      reg [7:0] target;
      reg [27:0] remaining;
      wire allocate = fence_tag && fence_tail == i;
      wire record = fence_valid[i] && !fence_recorded[i] && remaining == 28'd0;
      wire tag_clock;
      wire target_clock;
      wire remaining_clock;

      xfb_clock_gate tag_gate (
        .clk(clk),
        .enable(allocate),
        .scan_en(scan_en),
        .gated_clk(tag_clock)
      );

      always @(posedge tag_clock) begin
        tag <= tag_id;
      end

      xfb_clock_gate target_gate (
        .clk(clk),
        .enable(record),
        .scan_en(scan_en),
        .gated_clk(target_clock)
      );

      always @(posedge target_clock) begin
        target <= capture_granted;
      end

      xfb_clock_gate remaining_gate (
        .clk(clk),
        .enable(allocate || (fence_valid[i] && grant_capture)),
        .scan_en(scan_en),
        .gated_clk(remaining_clock)
      );

      for (s = 0; s < 4; s = s + 1) begin : fence_slot
        wire [6:0] start = allocate ? lines_queued[7*s +: 7] : remaining[7*s +: 7];
        wire [6:0] step = taken[7*s +: 7];

        always @(posedge remaining_clock) begin
          remaining[7*s +: 7] <= start > step ? start - step : 7'd0;
        end
      end

      always @(posedge clk) begin
        if (reset || allocate)
          fence_recorded[i] <= 1'b0;
        else if (record)
          fence_recorded[i] <= 1'b1;
      end

      assign fence_tags[8*i +: 8] = tag;
      assign fence_targets[8*i +: 8] = target;
    end
  endgenerate

  wire [7:0] fence_margin = capture_responded - fence_targets[8*fence_head +: 8];
  wire fence_done = fence_valid[fence_head] && fence_recorded[fence_head] && fence_margin < 8'd128;
  wire [2:0] fence_count_next = fence_count + {2'd0, fence_tag} - {2'd0, fence_done};

  always @(posedge clk) begin
    if (reset) begin
      fence_head <= 2'd0;
      fence_tail <= 2'd0;
      fence_count <= 3'd0;
      fence_valid <= 4'd0;
      fence_done_valid <= 1'b0;
      fence_busy <= 1'b0;
    end else begin
      if (fence_tag)
        fence_tail <= fence_tail + 2'd1;
      if (fence_done)
        fence_head <= fence_head + 2'd1;
      fence_count <= fence_count_next;
      if (fence_tag)
        fence_valid[fence_tail] <= 1'b1;
      if (fence_done)
        fence_valid[fence_head] <= 1'b0;
      fence_done_valid <= fence_done;
      fence_busy <= fence_tag || fence_count_next == 3'd4;
    end
  end

  always @(posedge clk) begin
    if (fence_done)
      fence_done_tag <= fence_tags[8*fence_head +: 8];
  end

endmodule
