module wge_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [47:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [47:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  input  logic        scan_en,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        tiles_released,
  input  logic        job_busy,
  input  logic        job_done,
  input  logic [31:0] stall_count,
  output logic        job_start,
  output logic [6:0]  cfg_w,
  output logic [7:0]  cfg_h,
  output logic [7:0]  cfg_t,
  output logic [2:0]  cfg_kt,
  output logic [2:0]  cfg_kh,
  output logic [2:0]  cfg_kw,
  output logic [2:0]  cfg_dt,
  output logic [2:0]  cfg_dh,
  output logic [2:0]  cfg_dw,
  output logic [2:0]  cfg_ph,
  output logic [2:0]  cfg_pw,
  output logic [5:0]  cfg_pt,
  output logic [5:0]  cfg_nq,
  output logic [6:0]  cfg_wout,
  output logic [8:0]  cfg_hout,
  output logic [5:0]  cfg_items,
  output logic [2:0]  cfg_ring_log,
  output logic [15:0] cfg_chunks
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_STALLS = 8'h03;
  localparam logic [7:0] ADDR_FRAME = 8'h04;
  localparam logic [7:0] ADDR_KERNEL = 8'h05;
  localparam logic [7:0] ADDR_CHANNELS = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h5747_4531;

  // ring reset
  logic ring_reset_sync;
  logic ring_reset;
  logic ring_port_reset;

  wge_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (~ring_rst_n),
    .q   (ring_reset_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_reset_sync;
  end

  assign ring_port_reset = ring_reset_sync | ring_reset;

  // status from the compute domain
  logic start_ack;
  logic stall_ack;
  logic start_ack_sync;
  logic stall_ack_sync;
  logic start_ready;
  logic start_ready_sync;
  logic busy_cross;
  logic done_cross;
  logic busy_sync;
  logic done_sync;

  wge_sync u_start_ack_sync (
    .clk (ring_clk),
    .d   (start_ack),
    .q   (start_ack_sync)
  );

  wge_sync u_stall_ack_sync (
    .clk (ring_clk),
    .d   (stall_ack),
    .q   (stall_ack_sync)
  );

  wge_sync u_start_ready_sync (
    .clk (ring_clk),
    .d   (start_ready),
    .q   (start_ready_sync)
  );

  wge_sync u_busy_sync (
    .clk (ring_clk),
    .d   (busy_cross),
    .q   (busy_sync)
  );

  wge_sync u_done_sync (
    .clk (ring_clk),
    .d   (done_cross),
    .q   (done_sync)
  );

  // packet decode
  logic        held_valid;
  logic [47:0] held_packet;
  logic        input_fire;
  logic [47:0] source;
  logic        source_valid;
  logic [1:0]  source_op;
  logic [5:0]  source_hop;
  logic [7:0]  source_addr;
  logic [31:0] source_data;
  logic        source_request;
  logic        source_local;
  logic        source_write;
  logic        source_read;
  logic        source_start;
  logic        source_stalls;
  logic        source_waits;

  assign input_fire = ring_in_valid & ring_in_ready;
  assign source = held_valid ? held_packet : ring_in_data;
  assign source_valid = held_valid | input_fire;
  assign source_op = source[47:46];
  assign source_hop = source[45:40];
  assign source_addr = source[39:32];
  assign source_data = source[31:0];
  assign source_request = (source_op == OP_WRITE) | (source_op == OP_READ);
  assign source_local = source_request & (source_hop == 6'd0);
  assign source_write = source_local & (source_op == OP_WRITE);
  assign source_read = source_local & (source_op == OP_READ);
  assign source_start = source_write & (source_addr == ADDR_CONTROL) & source_data[0];
  assign source_stalls = source_read & (source_addr == ADDR_STALLS);
  assign source_waits = source_start | source_stalls;

  // held requests
  // A START or STALLS request always passes through the held register, so
  // the start decision sees the derived values of every earlier write.
  // An accepted START stays open in the node until its job has started. Its
  // request is raised only while the compute side reports itself ready (out
  // of reset, tiles released, armed), and withdrawn unanswered if the compute
  // side stops being ready, since that side then takes no request until it
  // has seen the request low; the node raises it again once the compute side
  // is ready. A request is raised only while the held packet is a START to
  // this node, so before the ring reset takes hold a power-up state raises
  // one only if the held register happens to hold such a START with its
  // valid bit set, and a ring reset clears a request that the compute side
  // does not report itself ready to take. A request that the compute
  // side may still take is never dropped, a ring reset included, so the
  // configuration stays as the job copies it whatever the ratio of the
  // clocks; the START stays pending through that reset, so STATUS reads BUSY
  // from the START onward once the job starts.
  logic start_request;
  logic start_open;
  logic start_pending;
  logic stall_request;
  logic config_error;
  logic engine_busy;
  logic start_idle;
  logic start_accept;
  logic start_raise;
  logic start_refuse;
  logic start_finish;
  logic start_drop;
  logic stall_raise;
  logic stall_finish;
  logic output_free;
  logic source_done;
  logic move;

  assign engine_busy = busy_sync | start_pending;
  assign start_idle = held_valid & source_start & ~start_open & ~start_request & ~start_ack_sync;
  assign start_accept = start_idle & ~config_error & ~engine_busy;
  assign start_refuse = start_idle & (config_error | engine_busy);
  assign start_raise = held_valid & source_start & (start_accept | start_open) & ~start_request & ~start_ack_sync
                       & start_ready_sync;
  assign start_finish = held_valid & source_start & start_open & start_request & start_ack_sync;
  assign start_drop = start_ack_sync ? (~start_open | (move & start_finish)) : ~start_ready_sync;
  assign stall_raise = held_valid & source_stalls & ~stall_request & ~stall_ack_sync;
  assign stall_finish = held_valid & source_stalls & stall_request & stall_ack_sync;
  assign output_free = ~ring_out_valid | ring_out_ready;
  assign source_done = source_waits ? (start_refuse | start_finish | stall_finish) : 1'b1;
  assign move = source_valid & output_free & source_done;

  always_ff @(posedge ring_clk) begin
    if (ring_reset & ~start_ready_sync) begin
      start_request <= 1'b0;
    end else if (start_request) begin
      if (start_drop) begin
        start_request <= 1'b0;
      end
    end else if (~ring_reset & start_raise) begin
      start_request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      start_open <= 1'b0;
    end else if (start_accept) begin
      start_open <= 1'b1;
    end else if (move & start_finish) begin
      start_open <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      if (~start_request & ~start_ack_sync) begin
        start_pending <= 1'b0;
      end
    end else if (start_accept) begin
      start_pending <= 1'b1;
    end else if (~start_open & ~start_request & ~start_ack_sync) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stall_request <= 1'b0;
    end else if (stall_raise) begin
      stall_request <= 1'b1;
    end else if (move & stall_finish) begin
      stall_request <= 1'b0;
    end
  end

  // held packet and input ready
  logic held_load;
  logic held_valid_next;
  logic held_clk;

  assign held_load = input_fire & ~move;
  assign held_valid_next = held_load | (held_valid & ~move);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_port_reset) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= ~held_valid_next;
    end
  end

  wge_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_packet <= ring_in_data;
  end

  // configuration registers
  logic       frame_write;
  logic       kernel_write;
  logic       channels_write;
  logic       frame_clk;
  logic       kernel_clk;
  logic       channels_clk;
  logic [6:0] frame_w;
  logic [7:0] frame_h;
  logic [7:0] frame_t;
  logic [2:0] kernel_kt;
  logic [2:0] kernel_kh;
  logic [2:0] kernel_kw;
  logic [2:0] kernel_dt;
  logic [2:0] kernel_dh;
  logic [2:0] kernel_dw;
  logic [2:0] kernel_ph;
  logic [2:0] kernel_pw;
  logic [5:0] channels_nq;

  // configuration reset
  // A ring reset that meets a start handshake leaves the configuration alone
  // until the handshake has closed, so the compute side never copies a
  // partly cleared job.
  logic config_reset;

  assign config_reset = ring_reset & ~start_request & ~start_ack_sync;

  assign frame_write = move & source_write & (source_addr == ADDR_FRAME);
  assign kernel_write = move & source_write & (source_addr == ADDR_KERNEL);
  assign channels_write = move & source_write & (source_addr == ADDR_CHANNELS);

  wge_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_write | config_reset),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (config_reset) begin
      frame_w <= 7'd0;
      frame_h <= 8'd0;
      frame_t <= 8'd0;
    end else begin
      frame_w <= source_data[6:0];
      frame_h <= source_data[15:8];
      frame_t <= source_data[23:16];
    end
  end

  wge_clock_gate u_kernel_gate (
    .clk         (ring_clk),
    .enable      (kernel_write | config_reset),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    if (config_reset) begin
      kernel_kt <= 3'd0;
      kernel_kh <= 3'd0;
      kernel_kw <= 3'd0;
      kernel_dt <= 3'd0;
      kernel_dh <= 3'd0;
      kernel_dw <= 3'd0;
      kernel_ph <= 3'd0;
      kernel_pw <= 3'd0;
    end else begin
      kernel_kt <= source_data[2:0];
      kernel_kh <= source_data[6:4];
      kernel_kw <= source_data[10:8];
      kernel_dt <= source_data[14:12];
      kernel_dh <= source_data[18:16];
      kernel_dw <= source_data[22:20];
      kernel_ph <= source_data[26:24];
      kernel_pw <= source_data[30:28];
    end
  end

  wge_clock_gate u_channels_gate (
    .clk         (ring_clk),
    .enable      (channels_write | config_reset),
    .test_enable (scan_en),
    .gated_clk   (channels_clk)
  );

  always_ff @(posedge channels_clk) begin
    if (config_reset) begin
      channels_nq <= 6'd0;
    end else begin
      channels_nq <= source_data[5:0];
    end
  end

  // derived values and job limits
  logic [2:0]  kt_less;
  logic [2:0]  kh_less;
  logic [2:0]  kw_less;
  logic [5:0]  extent_t;
  logic [5:0]  extent_h;
  logic [5:0]  extent_w;
  logic [7:0]  width_padded;
  logic [8:0]  height_padded;
  logic [7:0]  width_out;
  logic [8:0]  height_out;
  logic [5:0]  kernel_area;
  logic [8:0]  kernel_volume;
  logic [14:0] item_count;
  logic [8:0]  frame_quads;
  logic [2:0]  ring_log;
  logic [5:0]  ring_rows;
  logic [6:0]  ring_needed;
  logic [16:0] chunk_count;
  logic        fields_ok;
  logic        width_ok;
  logic        width_out_ok;
  logic        height_out_ok;
  logic        items_ok;
  logic        ring_ok;
  logic        chunks_ok;

  assign kt_less = kernel_kt - 3'd1;
  assign kh_less = kernel_kh - 3'd1;
  assign kw_less = kernel_kw - 3'd1;
  assign extent_t = {3'd0, kt_less} * {3'd0, kernel_dt};
  assign extent_h = {3'd0, kh_less} * {3'd0, kernel_dh};
  assign extent_w = {3'd0, kw_less} * {3'd0, kernel_dw};
  assign width_padded = {1'b0, frame_w} + {4'd0, kernel_pw, 1'b0};
  assign height_padded = {1'b0, frame_h} + {5'd0, kernel_ph, 1'b0};
  assign width_out = width_padded - {2'd0, extent_w};
  assign height_out = height_padded - {3'd0, extent_h};
  assign kernel_area = {3'd0, kernel_kt} * {3'd0, kernel_kh};
  assign kernel_volume = {3'd0, kernel_area} * {6'd0, kernel_kw};
  assign item_count = {6'd0, kernel_volume} * {9'd0, channels_nq};
  assign frame_quads = {6'd0, kernel_kt} * {3'd0, channels_nq};
  assign chunk_count = {9'd0, frame_t} * {8'd0, height_out};

  always_comb begin
    if (frame_quads <= 9'd1) begin
      ring_log = 3'd5;
    end else if (frame_quads <= 9'd2) begin
      ring_log = 3'd4;
    end else if (frame_quads <= 9'd4) begin
      ring_log = 3'd3;
    end else if (frame_quads <= 9'd8) begin
      ring_log = 3'd2;
    end else if (frame_quads <= 9'd16) begin
      ring_log = 3'd1;
    end else begin
      ring_log = 3'd0;
    end
  end

  assign ring_rows = 6'd1 << ring_log;

  always_comb begin
    if (extent_h > {2'd0, kernel_ph, 1'b0}) begin
      ring_needed = {1'b0, extent_h} + 7'd3 + {1'b0, extent_h} - {3'd0, kernel_ph, 1'b0};
    end else begin
      ring_needed = {1'b0, extent_h} + 7'd3;
    end
  end

  assign fields_ok = (frame_h != 8'd0) & (frame_t != 8'd0)
                   & (kernel_kt != 3'd0) & (kernel_kh != 3'd0) & (kernel_kw != 3'd0)
                   & (kernel_dt != 3'd0) & (kernel_dh != 3'd0) & (kernel_dw != 3'd0)
                   & (channels_nq != 6'd0) & (channels_nq <= 6'd32);
  assign width_ok = (frame_w >= 7'd4) & (frame_w <= 7'd64) & (frame_w[1:0] == 2'd0);
  assign width_out_ok = (width_padded > {2'd0, extent_w}) & (width_out <= 8'd64);
  assign height_out_ok = height_padded > {3'd0, extent_h};
  assign items_ok = item_count <= 15'd32;
  assign ring_ok = {1'b0, ring_rows} >= ring_needed;
  assign chunks_ok = ~chunk_count[16];

  logic config_changed;
  logic derived_clk;
  logic [5:0]  derived_pt;
  logic [6:0]  derived_wout;
  logic [8:0]  derived_hout;
  logic [5:0]  derived_items;
  logic [2:0]  derived_ring_log;
  logic [15:0] derived_chunks;

  always_ff @(posedge ring_clk) begin
    config_changed <= config_reset | frame_write | kernel_write | channels_write;
  end

  wge_clock_gate u_derived_gate (
    .clk         (ring_clk),
    .enable      (config_changed),
    .test_enable (scan_en),
    .gated_clk   (derived_clk)
  );

  always_ff @(posedge derived_clk) begin
    derived_pt <= extent_t;
    derived_wout <= width_out[6:0];
    derived_hout <= height_out;
    derived_items <= item_count[5:0];
    derived_ring_log <= ring_log;
    derived_chunks <= chunk_count[15:0];
    config_error <= ~(fields_ok & width_ok & width_out_ok & height_out_ok & items_ok & ring_ok & chunks_ok);
  end

  // status flags
  logic config_error_flag;
  logic start_dropped;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_error_flag <= 1'b0;
      start_dropped <= 1'b0;
    end else if (start_accept) begin
      config_error_flag <= 1'b0;
      start_dropped <= 1'b0;
    end else if (move & start_refuse & config_error) begin
      config_error_flag <= 1'b1;
    end else if (move & start_refuse) begin
      start_dropped <= 1'b1;
    end
  end

  // responses
  logic [31:0] stall_snapshot;
  logic        status_busy;
  logic        status_done;
  logic [31:0] read_value;
  logic [47:0] response;
  logic [47:0] forward;
  logic        output_clk;

  // busy_cross falls two clk edges after done_cross rises, so the node reads
  // both high for a while at a job's end, never both low; it reads that as
  // busy
  assign status_busy = busy_sync | start_pending;
  assign status_done = done_sync & ~busy_sync & ~start_pending;

  always_comb begin
    case (source_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_STATUS:   read_value = {28'd0, start_dropped, config_error_flag, status_done, status_busy};
      ADDR_STALLS:   read_value = stall_snapshot;
      ADDR_FRAME:    read_value = {8'd0, frame_t, frame_h, 1'b0, frame_w};
      ADDR_KERNEL:   read_value = {1'b0, kernel_pw, 1'b0, kernel_ph, 1'b0, kernel_dw, 1'b0, kernel_dh,
                                   1'b0, kernel_dt, 1'b0, kernel_kw, 1'b0, kernel_kh, 1'b0, kernel_kt};
      ADDR_CHANNELS: read_value = {26'd0, channels_nq};
      default:       read_value = 32'd0;
    endcase
  end

  assign response = {OP_RESPONSE, source_hop, source_addr, source_read ? read_value : 32'd0};
  assign forward = {source_op, source_request ? source_hop - 6'd1 : source_hop, source_addr, source_data};

  always_ff @(posedge ring_clk) begin
    if (ring_port_reset) begin
      ring_out_valid <= 1'b0;
    end else if (move) begin
      ring_out_valid <= 1'b1;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

  wge_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ring_out_data <= source_local ? response : forward;
  end

  // job status toward the ring domain
  // job_busy falls and job_done rises at one edge. The crossing copies hold
  // busy two edges longer, so done_cross rises two clk periods before
  // busy_cross falls, more than the 889 ps bound on either path.
  logic busy_delay_1;
  logic busy_delay_2;

  always_ff @(posedge clk) begin
    busy_delay_1 <= job_busy;
    busy_delay_2 <= busy_delay_1;
    busy_cross <= job_busy | busy_delay_1 | busy_delay_2;
    done_cross <= job_done;
  end

  // start handshake, compute side
  // The compute side takes a request only once it has seen the request low
  // since its last reset (armed), so a request that was high through the
  // reset, such as a ring domain's random state while ring_clk has not yet
  // run, never starts a job. The reset clears the acknowledge; a request that
  // meets the reset unanswered is withdrawn by the node and raised again.
  logic start_request_sync;
  logic start_armed;
  logic start_take;
  logic copy_clk;

  wge_sync u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_request_sync)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_armed <= 1'b0;
    end else if (~start_request_sync) begin
      start_armed <= 1'b1;
    end
  end

  assign start_take = start_request_sync & ~start_ack & start_armed & tiles_released;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_ack <= 1'b0;
    end else if (start_take) begin
      start_ack <= 1'b1;
    end else if (~start_request_sync) begin
      start_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    start_ready <= ~core_reset & tiles_released & start_armed;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_start <= 1'b0;
    end else begin
      job_start <= start_take;
    end
  end

  wge_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start_take | core_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_reset) begin
      cfg_w <= 7'd0;
      cfg_h <= 8'd0;
      cfg_t <= 8'd0;
      cfg_kt <= 3'd0;
      cfg_kh <= 3'd0;
      cfg_kw <= 3'd0;
      cfg_dt <= 3'd0;
      cfg_dh <= 3'd0;
      cfg_dw <= 3'd0;
      cfg_ph <= 3'd0;
      cfg_pw <= 3'd0;
      cfg_pt <= 6'd0;
      cfg_nq <= 6'd0;
      cfg_wout <= 7'd0;
      cfg_hout <= 9'd0;
      cfg_items <= 6'd0;
      cfg_ring_log <= 3'd0;
      cfg_chunks <= 16'd0;
    end else begin
      cfg_w <= frame_w;
      cfg_h <= frame_h;
      cfg_t <= frame_t;
      cfg_kt <= kernel_kt;
      cfg_kh <= kernel_kh;
      cfg_kw <= kernel_kw;
      cfg_dt <= kernel_dt;
      cfg_dh <= kernel_dh;
      cfg_dw <= kernel_dw;
      cfg_ph <= kernel_ph;
      cfg_pw <= kernel_pw;
      cfg_pt <= derived_pt;
      cfg_nq <= channels_nq;
      cfg_wout <= derived_wout;
      cfg_hout <= derived_hout;
      cfg_items <= derived_items;
      cfg_ring_log <= derived_ring_log;
      cfg_chunks <= derived_chunks;
    end
  end

  // stall counter snapshot, compute side
  logic stall_request_sync;
  logic stall_take;
  logic snapshot_clk;

  wge_sync u_stall_sync (
    .clk (clk),
    .d   (stall_request),
    .q   (stall_request_sync)
  );

  assign stall_take = stall_request_sync & ~stall_ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stall_ack <= stall_request_sync;
    end else if (stall_take) begin
      stall_ack <= 1'b1;
    end else if (~stall_request_sync) begin
      stall_ack <= 1'b0;
    end
  end

  // A compute reset clears the snapshot only while no acknowledge is up, so
  // the held data never change while the node may read them.
  wge_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (stall_take | (core_reset & ~stall_ack)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (core_reset) begin
      stall_snapshot <= 32'd0;
    end else begin
      stall_snapshot <= stall_count;
    end
  end

endmodule
