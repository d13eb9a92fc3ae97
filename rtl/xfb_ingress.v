module xfb_ingress (
  input clk,
  input reset,
  input scan_en,
  input link_valid,
  output link_ready,
  input [127:0] link_data,
  input link_last,
  output head_valid,
  output [9:0] head_draw,
  output [15:0] head_index,
  output [4:0] head_count,
  output head_last,
  output next_valid,
  output [9:0] next_draw,
  output [15:0] next_index,
  output [4:0] next_count,
  output next_last,
  input pop,
  input read_enable,
  input [7:0] read_address,
  output [127:0] read_data,
  output [8:0] write_pointer,
  input [8:0] release_pointer,
  output reg error_order,
  output reg error_length
);

  localparam HEADER = 2'd0;
  localparam DATA = 2'd1;
  localparam PAD = 2'd2;
  localparam DISCARD = 2'd3;

  reg ready;
  reg skid_valid;
  reg [127:0] skid_data;
  reg skid_last;
  reg main_valid;
  reg [127:0] main_data;
  reg main_last;

  reg [1:0] state;
  reg [6:0] remaining;

  reg [8:0] fill_pointer;
  reg write_valid;
  reg [7:0] write_address;
  reg [127:0] write_data;
  reg [7:0] recent_address;
  reg [127:0] recent_data;
  reg bypass_select;
  reg [127:0] bypass_data;

  reg previous_valid;
  reg [9:0] previous_draw;
  reg [15:0] previous_index;

  reg head_full;
  reg [31:0] head_entry;
  reg next_full;
  reg [31:0] next_entry;
  reg third_full;
  reg [7:0] table_tail;
  reg [7:0] table_front;

  wire main_take;
  wire [63:0] ring_low_data;
  wire [63:0] ring_high_data;
  wire [31:0] third_entry;

  // link skid buffer
  wire link_take = link_valid && ready;
  wire main_free = !main_valid || main_take;
  wire main_load = main_free && (skid_valid || link_take);
  wire skid_load = link_take && !main_free;
  wire skid_valid_next = skid_load || (skid_valid && !main_free);

  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      skid_valid <= 1'b0;
      main_valid <= 1'b0;
    end else begin
      ready <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      main_valid <= main_load || (main_valid && !main_take);
    end
  end

  // The data registers' gates open whenever the link could deliver, without link_valid, which arrives
  // late from the shader core. Only the valid flags follow link_valid.
  wire skid_clock;
  xfb_clock_gate skid_gate (
    .clk(clk),
    .enable(ready && !main_free),
    .scan_en(scan_en),
    .gated_clk(skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_data <= link_data;
    skid_last <= link_last;
  end

  wire main_clock;
  xfb_clock_gate main_gate (
    .clk(clk),
    .enable(main_free && (skid_valid || ready)),
    .scan_en(scan_en),
    .gated_clk(main_clock)
  );

  always @(posedge main_clock) begin
    main_data <= skid_valid ? skid_data : link_data;
    main_last <= skid_valid ? skid_last : link_last;
  end

  assign link_ready = ready;

  // header fields
  wire [9:0] header_draw = main_data[9:0];
  wire [15:0] header_index = main_data[31:16];
  wire [4:0] header_count = main_data[36:32];
  wire header_last = main_data[40];
  wire [31:0] header_entry = {header_last, header_count, header_index, header_draw};

  // ring port: a read of the beat written last is served from its copy, so the port can
  // write the next beat in the same cycle. reads run in ring order one cycle behind the
  // write pointer, so the beat in the write register has always been written before it is read
  wire ring_full = (fill_pointer[8] != release_pointer[8]) && (fill_pointer[7:0] == release_pointer[7:0]);
  wire hit_recent = read_address == recent_address;
  wire ring_read = read_enable && !hit_recent;
  wire ring_write = write_valid && !ring_read;
  wire bypass_load = read_enable && !ring_read;
  wire [7:0] ring_address = ring_read ? read_address : write_address;

  wire padding = state == PAD;
  wire beat_source = padding || (state == DATA && main_valid);
  wire write_load = (!write_valid || ring_write) && !ring_full && beat_source;

  xfb_sram_256x64 ring_low (
    .clk(clk),
    .enable(ring_read || ring_write),
    .write(ring_write),
    .address(ring_address),
    .write_data(write_data[63:0]),
    .read_data(ring_low_data)
  );

  xfb_sram_256x64 ring_high (
    .clk(clk),
    .enable(ring_read || ring_write),
    .write(ring_write),
    .address(ring_address),
    .write_data(write_data[127:64]),
    .read_data(ring_high_data)
  );

  // write register
  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load || (write_valid && !ring_write);
    end
  end

  wire fill_clock;
  xfb_clock_gate fill_gate (
    .clk(clk),
    .enable(write_load || reset),
    .scan_en(scan_en),
    .gated_clk(fill_clock)
  );

  always @(posedge fill_clock) begin
    if (reset) begin
      fill_pointer <= 9'd0;
    end else begin
      fill_pointer <= fill_pointer + 9'd1;
    end
  end

  wire write_clock;
  xfb_clock_gate write_gate (
    .clk(clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always @(posedge write_clock) begin
    write_address <= fill_pointer[7:0];
    write_data <= main_data & {128{!padding}};
  end

  assign write_pointer = fill_pointer;

  // copy of the beat written last, read while the port writes the next one
  wire recent_clock;
  xfb_clock_gate recent_gate (
    .clk(clk),
    .enable(ring_write),
    .scan_en(scan_en),
    .gated_clk(recent_clock)
  );

  always @(posedge recent_clock) begin
    recent_address <= write_address;
    recent_data <= write_data;
  end

  // read data
  // the data is zero in a cycle after no read, so the crossbar can OR the four cores' data
  reg ring_select;

  always @(posedge clk) begin
    bypass_select <= bypass_load;
    ring_select <= ring_read;
  end

  wire bypass_clock;
  xfb_clock_gate bypass_gate (
    .clk(clk),
    .enable(bypass_load),
    .scan_en(scan_en),
    .gated_clk(bypass_clock)
  );

  always @(posedge bypass_clock) begin
    bypass_data <= recent_data;
  end

  assign read_data = (bypass_data & {128{bypass_select}}) | ({ring_high_data, ring_low_data} & {128{ring_select}});

  // sequence table: head and next registers, then the macro output word, then the macro.
  // it has no full check because every entry holds at least four unreleased ring beats,
  // so the ring fills long before the table can
  wire head_free = !head_full || pop;
  wire head_from_next = head_free && next_full;
  wire next_free = !next_full || head_from_next;
  wire next_from_third = next_free && third_full;
  wire third_free = !third_full || next_from_third;
  wire table_empty = table_tail == table_front;
  wire table_read = third_free && !table_empty;
  wire direct = !third_full && table_empty && next_free;
  wire header_take = main_valid && state == HEADER && (direct || !table_read);
  wire new_to_head = header_take && direct && head_free && !next_full;
  wire new_to_next = header_take && direct && !new_to_head;
  wire table_write = header_take && !direct;

  always @(posedge clk) begin
    if (reset) begin
      head_full <= 1'b0;
      next_full <= 1'b0;
      third_full <= 1'b0;
    end else begin
      head_full <= head_from_next || new_to_head || (head_full && !pop);
      next_full <= next_from_third || new_to_next || (next_full && !head_from_next);
      third_full <= table_read || (third_full && !next_from_third);
    end
  end

  wire head_clock;
  xfb_clock_gate head_gate (
    .clk(clk),
    .enable(head_from_next || new_to_head),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always @(posedge head_clock) begin
    head_entry <= head_from_next ? next_entry : header_entry;
  end

  wire next_clock;
  xfb_clock_gate next_gate (
    .clk(clk),
    .enable(next_from_third || new_to_next),
    .scan_en(scan_en),
    .gated_clk(next_clock)
  );

  always @(posedge next_clock) begin
    next_entry <= next_from_third ? third_entry : header_entry;
  end

  wire tail_clock;
  xfb_clock_gate tail_gate (
    .clk(clk),
    .enable(table_write || reset),
    .scan_en(scan_en),
    .gated_clk(tail_clock)
  );

  always @(posedge tail_clock) begin
    if (reset) begin
      table_tail <= 8'd0;
    end else begin
      table_tail <= table_tail + 8'd1;
    end
  end

  wire front_clock;
  xfb_clock_gate front_gate (
    .clk(clk),
    .enable(table_read || reset),
    .scan_en(scan_en),
    .gated_clk(front_clock)
  );

  always @(posedge front_clock) begin
    if (reset) begin
      table_front <= 8'd0;
    end else begin
      table_front <= table_front + 8'd1;
    end
  end

  xfb_sram_256x32 sequence_table (
    .clk(clk),
    .enable(table_read || table_write),
    .write(table_write),
    .address(table_write ? table_tail : table_front),
    .write_data(header_entry),
    .read_data(third_entry)
  );

  assign head_valid = head_full;
  assign head_draw = head_entry[9:0];
  assign head_index = head_entry[25:10];
  assign head_count = head_entry[30:26];
  assign head_last = head_entry[31];
  assign next_valid = next_full;
  assign next_draw = next_entry[9:0];
  assign next_index = next_entry[25:10];
  assign next_count = next_entry[30:26];
  assign next_last = next_entry[31];

  // chunk framing
  wire chunk_end = remaining == 7'd0;

  assign main_take = header_take || (state == DATA && write_load) || (state == DISCARD && main_valid);

  always @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
      remaining <= 7'd0;
    end else begin
      if (header_take) begin
        state <= DATA;
        remaining <= {header_count, 2'b11};
      end else if (write_load) begin
        remaining <= remaining - 7'd1;
        if (chunk_end && state == DATA && !main_last) begin
          state <= DISCARD;
        end else if (chunk_end) begin
          state <= HEADER;
        end else if (state == DATA && main_last) begin
          state <= PAD;
        end
      end else if (state == DISCARD && main_valid && main_last) begin
        state <= HEADER;
      end
    end
  end

  // order check against the previous header
  wire [9:0] draw_step = header_draw - previous_draw;
  wire same_draw = draw_step == 10'd0;
  wire follows = same_draw ? (header_index > previous_index) : !draw_step[9];

  wire previous_clock;
  xfb_clock_gate previous_gate (
    .clk(clk),
    .enable(header_take),
    .scan_en(scan_en),
    .gated_clk(previous_clock)
  );

  always @(posedge previous_clock) begin
    previous_draw <= header_draw;
    previous_index <= header_index;
  end

  always @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
      error_order <= 1'b0;
      error_length <= 1'b0;
    end else begin
      previous_valid <= previous_valid || header_take;
      error_order <= header_take && previous_valid && !follows;
      error_length <= write_load && state == DATA && (chunk_end != main_last);
    end
  end

endmodule
