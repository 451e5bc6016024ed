`timescale 1ns / 1ps

module ring_tb;

  localparam int NODES = 3;
  localparam int TARGET = 1;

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

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] CONFIG_ERROR = 32'h4;
  localparam logic [31:0] START_DROPPED = 32'h8;

  // W 16, H 8, T 3, 3x3x3 kernel, unit dilation, padding 1, one quad
  localparam logic [31:0] GOOD_FRAME = 32'h0003_0810;
  localparam logic [31:0] GOOD_KERNEL = 32'h1111_1333;
  localparam logic [31:0] GOOD_CHANNELS = 32'h0000_0001;

  // clocks and resets
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic hold_tiles = 1'b0;

  // +clk_half=NS runs the compute clock at another period, slower than
  // ring_clk included, so that no crossing relies on the ratio of the clocks
  realtime clk_half = 0.4445;

  // +done_skew=NS: job_done reaches each node this much later than job_busy,
  // as a routed path may, within the 889 ps bound on every crossing
  realtime done_skew = 0.8;

  // +late_ring: ring_clk starts only after the compute domain has left
  // reset, with a start request high in the target node's random state
  bit late_ring = 1'b0;
  bit ring_run = 1'b1;

  // +late_open: ring_clk starts 3.5 us after the compute domain has left
  // reset, with an accepted START open in the target node's random state and
  // its request low, so the compute side is armed and ready at the first
  // ring edge
  bit late_open = 1'b0;

  initial begin
    void'($value$plusargs("clk_half=%f", clk_half));
    void'($value$plusargs("done_skew=%f", done_skew));
    late_ring = $test$plusargs("late_ring");
    late_open = $test$plusargs("late_open");
    ring_run = !late_ring && !late_open;
  end

  always #2.5 ring_clk = ring_run ? ~ring_clk : ring_clk;
  always #(clk_half) clk = ~clk;

  logic reset_sync;
  logic core_reset;
  logic release_first;
  logic release_second;
  logic tiles_released;

  wge_sync u_rst_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset_sync)
  );

  always_ff @(posedge clk) begin
    core_reset <= reset_sync;
    release_first <= core_reset;
    release_second <= release_first;
    tiles_released <= ~release_second & ~hold_tiles;
  end

  // node chain
  logic [47:0] link_data [NODES+1];
  logic        link_valid [NODES+1];
  logic        link_ready [NODES+1];

  logic        job_start [NODES];
  logic        job_busy [NODES];
  logic        job_done [NODES];
  logic        job_done_late [NODES];
  logic [31:0] stall_count [NODES];
  logic        finish_job [NODES];
  int          start_total [NODES];
  realtime     start_time [NODES];

  logic [6:0]  cfg_w;
  logic [7:0]  cfg_h;
  logic [7:0]  cfg_t;
  logic [2:0]  cfg_kt;
  logic [2:0]  cfg_kh;
  logic [2:0]  cfg_kw;
  logic [2:0]  cfg_dt;
  logic [2:0]  cfg_dh;
  logic [2:0]  cfg_dw;
  logic [2:0]  cfg_ph;
  logic [2:0]  cfg_pw;
  logic [5:0]  cfg_pt;
  logic [5:0]  cfg_nq;
  logic [6:0]  cfg_wout;
  logic [8:0]  cfg_hout;
  logic [5:0]  cfg_items;
  logic [2:0]  cfg_ring_log;
  logic [15:0] cfg_chunks;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic [6:0]  w;
    logic [7:0]  h;
    logic [7:0]  t;
    logic [2:0]  kt;
    logic [2:0]  kh;
    logic [2:0]  kw;
    logic [2:0]  dt;
    logic [2:0]  dh;
    logic [2:0]  dw;
    logic [2:0]  ph;
    logic [2:0]  pw;
    logic [5:0]  pt;
    logic [5:0]  nq;
    logic [6:0]  wout;
    logic [8:0]  hout;
    logic [5:0]  items;
    logic [2:0]  ring_log;
    logic [15:0] chunks;

    wge_ring u_ring (
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_data   (link_data[node]),
      .ring_in_valid  (link_valid[node]),
      .ring_in_ready  (link_ready[node]),
      .ring_out_data  (link_data[node+1]),
      .ring_out_valid (link_valid[node+1]),
      .ring_out_ready (link_ready[node+1]),
      .scan_en        (scan_en),
      .clk            (clk),
      .core_reset     (core_reset),
      .tiles_released (tiles_released),
      .job_busy       (job_busy[node]),
      .job_done       (job_done_late[node]),
      .stall_count    (stall_count[node]),
      .job_start      (job_start[node]),
      .cfg_w          (w),
      .cfg_h          (h),
      .cfg_t          (t),
      .cfg_kt         (kt),
      .cfg_kh         (kh),
      .cfg_kw         (kw),
      .cfg_dt         (dt),
      .cfg_dh         (dh),
      .cfg_dw         (dw),
      .cfg_ph         (ph),
      .cfg_pw         (pw),
      .cfg_pt         (pt),
      .cfg_nq         (nq),
      .cfg_wout       (wout),
      .cfg_hout       (hout),
      .cfg_items      (items),
      .cfg_ring_log   (ring_log),
      .cfg_chunks     (chunks)
    );

    // compute side stand-in: busy from start until the bench ends the job
    always_ff @(posedge clk) begin
      if (core_reset) begin
        job_busy[node] <= 1'b0;
        job_done[node] <= 1'b0;
        stall_count[node] <= 32'd0;
      end else if (job_start[node]) begin
        job_busy[node] <= 1'b1;
        job_done[node] <= 1'b0;
        stall_count[node] <= 32'd0;
      end else if (job_busy[node] & finish_job[node]) begin
        job_busy[node] <= 1'b0;
        job_done[node] <= 1'b1;
      end else if (job_busy[node]) begin
        stall_count[node] <= stall_count[node] + 32'd1;
      end
    end

    always @(job_done[node]) begin
      job_done_late[node] <= #(done_skew) job_done[node];
    end

    always @(posedge clk) begin
      if (job_start[node] === 1'b1) begin
        start_total[node] = start_total[node] + 1;
        start_time[node] = $realtime;
      end
    end

    initial begin
      start_total[node] = 0;
      finish_job[node] = 1'b0;
    end
  end

  assign cfg_w = g_node[TARGET].w;
  assign cfg_h = g_node[TARGET].h;
  assign cfg_t = g_node[TARGET].t;
  assign cfg_kt = g_node[TARGET].kt;
  assign cfg_kh = g_node[TARGET].kh;
  assign cfg_kw = g_node[TARGET].kw;
  assign cfg_dt = g_node[TARGET].dt;
  assign cfg_dh = g_node[TARGET].dh;
  assign cfg_dw = g_node[TARGET].dw;
  assign cfg_ph = g_node[TARGET].ph;
  assign cfg_pw = g_node[TARGET].pw;
  assign cfg_pt = g_node[TARGET].pt;
  assign cfg_nq = g_node[TARGET].nq;
  assign cfg_wout = g_node[TARGET].wout;
  assign cfg_hout = g_node[TARGET].hout;
  assign cfg_items = g_node[TARGET].items;
  assign cfg_ring_log = g_node[TARGET].ring_log;
  assign cfg_chunks = g_node[TARGET].chunks;

  // source and sink, driven at the falling edge
  int          errors = 0;
  int          ready_percent = 100;
  logic [47:0] responses [$];
  realtime     response_times [$];
  logic        ring_in_reset = 1'b0;
  realtime     last_response_time = 0;

  initial begin
    link_valid[0] = 1'b0;
    link_data[0] = 48'd0;
    link_ready[NODES] = 1'b0;
  end

  always @(negedge ring_clk) begin
    link_ready[NODES] = ($urandom_range(99) < ready_percent);
    if (link_valid[NODES] && link_ready[NODES]) begin
      responses.push_back(link_data[NODES]);
      response_times.push_back($realtime);
    end
  end

  // no node may take or offer a packet while the ring domain is in reset
  always @(negedge ring_clk) begin
    if (ring_in_reset) begin
      for (int node = 0; node < NODES; node++) begin
        if (link_ready[node] !== 1'b0 || link_valid[node+1] !== 1'b0) begin
          $display("FAIL node %0d handshake open in ring reset (ready %b valid %b)", node, link_ready[node], link_valid[node+1]);
          errors++;
        end
      end
    end
  end

  function automatic logic [47:0] packet(logic [1:0] op, int hop, logic [7:0] addr, logic [31:0] data);
    return {op, 6'(hop), addr, data};
  endfunction

  task automatic send(input logic [47:0] request);
    logic ready_seen;
    @(negedge ring_clk);
    link_data[0] = request;
    link_valid[0] = 1'b1;
    do begin
      ready_seen = link_ready[0];
      @(negedge ring_clk);
    end while (!ready_seen);
    link_valid[0] = 1'b0;
  endtask

  task automatic receive(output logic [47:0] response, input int limit = 400);
    int waited = 0;
    while (responses.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      $display("FAIL no response within %0d ring cycles", limit);
      errors++;
      response = 48'hx;
    end else begin
      response = responses.pop_front();
      last_response_time = response_times.pop_front();
    end
  endtask

  task automatic check_response(input logic [47:0] response, input logic [7:0] addr, input logic [31:0] data, input string what);
    logic [47:0] expected;
    expected = packet(OP_RESPONSE, 0, addr, data);
    if (response !== expected) begin
      $display("FAIL %s: response %012h, expected %012h", what, response, expected);
      errors++;
    end
  endtask

  task automatic read_check(input int hop, input logic [7:0] addr, input logic [31:0] data, input string what);
    logic [47:0] response;
    send(packet(OP_READ, hop, addr, 32'd0));
    receive(response);
    check_response(response, addr, data, what);
  endtask

  task automatic write(input int hop, input logic [7:0] addr, input logic [31:0] data);
    logic [47:0] response;
    send(packet(OP_WRITE, hop, addr, data));
    receive(response);
    check_response(response, addr, 32'd0, "write response");
  endtask

  task automatic read_value(input int hop, input logic [7:0] addr, output logic [31:0] data);
    logic [47:0] response;
    send(packet(OP_READ, hop, addr, 32'd0));
    receive(response);
    data = response[31:0];
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic configure(input int hop);
    write(hop, ADDR_FRAME, GOOD_FRAME);
    write(hop, ADDR_KERNEL, GOOD_KERNEL);
    write(hop, ADDR_CHANNELS, GOOD_CHANNELS);
  endtask

  task automatic end_job(input int node);
    @(negedge clk);
    finish_job[node] = 1'b1;
    @(negedge clk);
    finish_job[node] = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_reset_pulse(input int length);
    @(negedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_in_reset = 1'b1;
    repeat (length) @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #0.1;
    ring_in_reset = 1'b0;
  endtask

  // ring_rst_n low across exactly length rising edges of ring_clk, called at
  // a falling edge
  task automatic short_ring_reset(input int length);
    #1.3;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (length) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (3) @(negedge ring_clk);
        ring_in_reset = 1'b1;
        repeat (length) @(posedge ring_clk);
        #0.1;
        ring_in_reset = 1'b0;
      end
    join
  endtask

  logic [47:0] response;
  logic [31:0] value;
  logic [31:0] stalls_before;
  int          starts;

  initial begin
    if (late_ring) begin
      // the ring domain's flops hold what they powered up with, here a start
      // request, while clk runs and the compute domain leaves reset
      // (a job_start pulse before the compute reset has taken hold is
      // aborted by it, so counting starts with the reset)
      force g_node[TARGET].u_ring.start_request = 1'b1;
      repeat (20) @(negedge clk);
      check(core_reset == 1'b1, "compute reset asserted");
      start_total[TARGET] = 0;
      rst_n = 1'b1;
      repeat (100) @(negedge clk);
      check(start_total[TARGET] == 0, "no job from a request of the ring domain's power-up state");
      release g_node[TARGET].u_ring.start_request;
      ring_run = 1'b1;
      repeat (4) @(negedge ring_clk);
      ring_in_reset = 1'b1;
      repeat (8) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      #0.1;
      ring_in_reset = 1'b0;
      repeat (20) @(negedge ring_clk);
      check(start_total[TARGET] == 0, "no job once ring_clk runs and its reset has ended");
    end else if (late_open) begin
      // START open and request low from power-up
      force g_node[TARGET].u_ring.start_open = 1'b1;
      force g_node[TARGET].u_ring.start_request = 1'b0;
      repeat (20) @(negedge clk);
      check(core_reset == 1'b1, "compute reset asserted");
      start_total[TARGET] = 0;
      repeat (180) @(negedge clk);
      rst_n = 1'b1;
      #3500;
      check(g_node[TARGET].u_ring.start_ready == 1'b1, "compute side armed and ready before ring_clk starts");
      release g_node[TARGET].u_ring.start_open;
      release g_node[TARGET].u_ring.start_request;
      check(g_node[TARGET].u_ring.start_open == 1'b1, "start_open kept from power-up");

      // eight ring cycles of ring reset from the first ring edge
      ring_run = 1'b1;
      repeat (3) @(negedge ring_clk);
      ring_in_reset = 1'b1;
      repeat (5) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      #0.1;
      ring_in_reset = 1'b0;
      repeat (20) @(negedge ring_clk);
      check(start_total[TARGET] == 0, "no job from a START open in the power-up state");
      read_check(TARGET, ADDR_STATUS, 32'd0, "STATUS after a late ring_clk with a START open at power-up");
      check(start_total[TARGET] == 0, "still no job after the first STATUS read");
    end else begin
      // both domains in reset; ports closed
      repeat (4) @(negedge ring_clk);
      ring_in_reset = 1'b1;
      repeat (4) @(negedge ring_clk);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      #0.1;
      ring_in_reset = 1'b0;
    end
    ready_percent = 70;

    // identification through every hop
    for (int hop = 0; hop < NODES; hop++) begin
      read_check(hop, ADDR_ID, 32'h5747_4531, $sformatf("ID at hop %0d", hop));
    end
    send(packet(OP_READ, NODES + 2, ADDR_ID, 32'd0));
    receive(response);
    check(response === packet(OP_READ, 2, ADDR_ID, 32'd0), "request past the last node leaves with hop 2");

    // register access and field masks
    write(TARGET, ADDR_FRAME, 32'hFFFF_FFFF);
    write(TARGET, ADDR_KERNEL, 32'hFFFF_FFFF);
    write(TARGET, ADDR_CHANNELS, 32'hFFFF_FFFF);
    read_check(TARGET, ADDR_FRAME, 32'h00FF_FF7F, "FRAME mask");
    read_check(TARGET, ADDR_KERNEL, 32'h7777_7777, "KERNEL mask");
    read_check(TARGET, ADDR_CHANNELS, 32'h0000_003F, "CHANNELS mask");
    read_check(TARGET - 1, ADDR_FRAME, 32'd0, "FRAME of another node");
    write(TARGET, ADDR_ID, 32'h1234_5678);
    read_check(TARGET, ADDR_ID, 32'h5747_4531, "ID after write");
    write(TARGET, 8'h42, 32'hFFFF_FFFF);
    read_check(TARGET, 8'h42, 32'd0, "unmapped address");
    read_check(TARGET, ADDR_CONTROL, 32'd0, "CONTROL reads 0");
    read_check(TARGET, ADDR_STATUS, 32'd0, "STATUS after reset");

    // refused start
    write(TARGET, ADDR_CONTROL, 32'h1);
    read_check(TARGET, ADDR_STATUS, CONFIG_ERROR, "STATUS after a start that breaks a limit");
    check(start_total[TARGET] == 0, "no job for a refused start");
    write(TARGET, ADDR_FRAME, 32'h0001_0104);
    write(TARGET, ADDR_KERNEL, 32'h0000_0111);
    write(TARGET, ADDR_CHANNELS, 32'd33);
    write(TARGET, ADDR_CONTROL, 32'h1);
    check(start_total[TARGET] == 0, "no job with NQ of 33");
    write(TARGET, ADDR_CHANNELS, 32'd1);
    write(TARGET, ADDR_KERNEL, 32'h0000_0511);
    write(TARGET, ADDR_CONTROL, 32'h1);
    check(start_total[TARGET] == 0, "no job with W_out below 1");

    // configuration and start back to back, status right behind the start
    ready_percent = 100;
    fork
      begin
        send(packet(OP_WRITE, TARGET, ADDR_FRAME, GOOD_FRAME));
        send(packet(OP_WRITE, TARGET, ADDR_KERNEL, GOOD_KERNEL));
        send(packet(OP_WRITE, TARGET, ADDR_CHANNELS, GOOD_CHANNELS));
        send(packet(OP_WRITE, TARGET, ADDR_CONTROL, 32'h1));
        send(packet(OP_READ, TARGET, ADDR_STATUS, 32'd0));
      end
      begin
        for (int index = 0; index < 3; index++) begin
          receive(response);
          check_response(response, 8'(ADDR_FRAME + index), 32'd0, "configuration write");
        end
        receive(response);
        check_response(response, ADDR_CONTROL, 32'd0, "START response");
        check(start_total[TARGET] == 1, "one job start for the START write");
        receive(response);
        check_response(response, ADDR_STATUS, BUSY, "STATUS right behind START");
      end
    join
    check(cfg_w == 7'd16 && cfg_h == 8'd8 && cfg_t == 8'd3, "configuration copy of FRAME");
    check(cfg_kt == 3'd3 && cfg_kh == 3'd3 && cfg_kw == 3'd3, "configuration copy of the kernel");
    check(cfg_dt == 3'd1 && cfg_dh == 3'd1 && cfg_dw == 3'd1 && cfg_ph == 3'd1 && cfg_pw == 3'd1, "configuration copy of dilation and padding");
    check(cfg_nq == 6'd1 && cfg_pt == 6'd2, "configuration copy of NQ and P_t");
    check(cfg_wout == 7'd16 && cfg_hout == 9'd8 && cfg_items == 6'd27, "derived output sizes and items");
    check(cfg_ring_log == 3'd3 && cfg_chunks == 16'd24, "derived row ring and chunk count");
    ready_percent = 70;

    // start while busy is dropped
    write(TARGET, ADDR_CONTROL, 32'h1);
    read_check(TARGET, ADDR_STATUS, BUSY | START_DROPPED, "STATUS after START while busy");
    check(start_total[TARGET] == 1, "no second job while busy");

    // configuration written during a job changes only the next job
    write(TARGET, ADDR_FRAME, 32'h0001_0108);
    read_check(TARGET, ADDR_FRAME, 32'h0001_0108, "FRAME written during a job");
    check(cfg_w == 7'd16 && cfg_h == 8'd8, "running job keeps its copy");

    // stall counter snapshot
    stalls_before = stall_count[TARGET];
    read_value(TARGET, ADDR_STALLS, value);
    check(value >= stalls_before && value <= stall_count[TARGET] && value != 32'd0,
          $sformatf("STALLS %0d between %0d and %0d", value, stalls_before, stall_count[TARGET]));
    read_value(TARGET, ADDR_STALLS, value);
    check(value > stalls_before, "second STALLS read advances");

    // job end
    end_job(TARGET);
    read_check(TARGET, ADDR_STATUS, DONE | START_DROPPED, "STATUS after the job");
    read_value(TARGET, ADDR_STALLS, value);
    read_check(TARGET, ADDR_STALLS, value, "STALLS holds after the job");

    // an accepted start clears DONE and START_DROPPED
    configure(TARGET);
    write(TARGET, ADDR_CONTROL, 32'h1);
    read_check(TARGET, ADDR_STATUS, BUSY, "STATUS after the next start");
    check(start_total[TARGET] == 2, "second job started");

    // status right behind START at many phases of clk against ring_clk
    ready_percent = 100;
    for (int attempt = 0; attempt < 16; attempt++) begin
      end_job(TARGET);
      repeat (attempt % 3) @(negedge ring_clk);
      #(0.31 * attempt);
      fork
        begin
          send(packet(OP_WRITE, TARGET, ADDR_CONTROL, 32'h1));
          send(packet(OP_READ, TARGET, ADDR_STATUS, 32'd0));
        end
        begin
          receive(response);
          check_response(response, ADDR_CONTROL, 32'd0, "START response");
          receive(response);
          check_response(response, ADDR_STATUS, BUSY, $sformatf("STATUS right behind START, attempt %0d", attempt));
        end
      join
    end
    ready_percent = 70;
    check(start_total[TARGET] == 18, "one job for each accepted start");

    // ring reset alone in mid-traffic during a job
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          send(packet(OP_READ, index % NODES, ADDR_ID, 32'd0));
        end
      end
      begin
        repeat (17) @(negedge ring_clk);
        ring_reset_pulse(6);
      end
    join
    repeat (20) @(negedge ring_clk);
    responses.delete();
    response_times.delete();
    check(job_busy[TARGET] == 1'b1 && start_total[TARGET] == 18, "job runs through a ring reset");

    // access in the first ring cycle after the release, status shows the job
    fork
      begin
        wait (ring_in_reset == 1'b1);
        send(packet(OP_READ, TARGET, ADDR_STATUS, 32'd0));
      end
      begin
        ring_reset_pulse(5);
      end
    join
    receive(response);
    check_response(response, ADDR_STATUS, BUSY, "STATUS in the first cycle after a ring reset");
    read_check(TARGET, ADDR_FRAME, 32'd0, "FRAME cleared by the ring reset");
    check(cfg_w == 7'd16 && cfg_items == 6'd27, "job copy kept through the ring reset");

    // compute reset alone aborts the job and keeps the configuration
    configure(TARGET);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (30) @(negedge clk);
    read_check(TARGET, ADDR_STATUS, 32'd0, "STATUS during a compute reset");
    read_check(TARGET, ADDR_FRAME, GOOD_FRAME, "FRAME kept through a compute reset");

    // a START taken during the compute reset is held until every tile has
    // left reset, then starts its job, and only then is answered
    starts = start_total[TARGET];
    fork
      begin
        send(packet(OP_WRITE, TARGET, ADDR_CONTROL, 32'h1));
      end
      begin
        repeat (12) @(negedge ring_clk);
        check(responses.size() == 0, "START held during the compute reset");
        check(start_total[TARGET] == starts, "no job during the compute reset");
        rst_n = 1'b1;
      end
    join
    receive(response);
    check_response(response, ADDR_CONTROL, 32'd0, "START response after the compute reset");
    check(start_total[TARGET] == starts + 1, "job of a START taken during the compute reset");
    check(start_time[TARGET] < last_response_time, "job started before the START response left");
    read_check(TARGET, ADDR_STATUS, BUSY, "STATUS after a START taken during the compute reset");

    // the same with W 8, H 2, T 1, a 1x1x1 kernel and NQ 1, the START taken
    // 2 to 23 clk cycles after rst_n falls, rst_n low 200 clk cycles in all
    ready_percent = 100;
    for (int attempt = 0; attempt < 6; attempt++) begin
      end_job(TARGET);
      write(TARGET, ADDR_FRAME, 32'h0001_0208);
      write(TARGET, ADDR_KERNEL, 32'h0011_1111);
      write(TARGET, ADDR_CHANNELS, 32'h0000_0001);
      starts = start_total[TARGET];
      @(negedge clk);
      #(0.17 * attempt);
      rst_n = 1'b0;
      fork
        begin
          repeat (2 + 4 * attempt) @(negedge clk);
          send(packet(OP_WRITE, TARGET, ADDR_CONTROL, 32'h1));
        end
        begin
          repeat (200) @(negedge clk);
          check(responses.size() == 0, $sformatf("START held through the compute reset, attempt %0d", attempt));
          check(start_total[TARGET] == starts, $sformatf("no job during the compute reset, attempt %0d", attempt));
          rst_n = 1'b1;
        end
      join
      receive(response);
      check_response(response, ADDR_CONTROL, 32'd0, "START response after the compute reset");
      check(start_total[TARGET] == starts + 1, $sformatf("one job after the compute reset, attempt %0d", attempt));
      check(start_time[TARGET] < last_response_time, "job started before the START response left");
      check(cfg_w == 7'd8 && cfg_h == 8'd2 && cfg_t == 8'd1 && cfg_items == 6'd1, "configuration copy after the compute reset");
      read_check(TARGET, ADDR_STATUS, BUSY, $sformatf("STATUS after the compute reset, attempt %0d", attempt));
    end
    ready_percent = 70;
    configure(TARGET);

    // start waits for the tiles to be released
    end_job(TARGET);
    starts = start_total[TARGET];
    hold_tiles = 1'b1;
    repeat (4) @(negedge ring_clk);
    fork
      begin
        send(packet(OP_WRITE, TARGET, ADDR_CONTROL, 32'h1));
      end
      begin
        repeat (30) @(negedge ring_clk);
        check(responses.size() == 0, "START held while the tiles are not released");
        check(start_total[TARGET] == starts, "no job before the tiles are released");
        hold_tiles = 1'b0;
      end
    join
    receive(response);
    check_response(response, ADDR_CONTROL, 32'd0, "START response after the tiles are released");
    check(start_total[TARGET] == starts + 1, "job started after the tiles are released");
    read_check(TARGET, ADDR_STATUS, BUSY, "STATUS of the job after the tiles are released");

    // compute reset with a START held in the node: the START stays held and
    // starts its job once the tiles have left the reset
    end_job(TARGET);
    hold_tiles = 1'b1;
    repeat (4) @(negedge ring_clk);
    starts = start_total[TARGET];
    fork
      begin
        send(packet(OP_WRITE, TARGET, ADDR_CONTROL, 32'h1));
      end
      begin
        repeat (10) @(negedge ring_clk);
        rst_n = 1'b0;
        repeat (10) @(negedge ring_clk);
        check(responses.size() == 0, "START held through a compute reset");
        hold_tiles = 1'b0;
        rst_n = 1'b1;
      end
    join
    receive(response);
    check_response(response, ADDR_CONTROL, 32'd0, "held START answered after a compute reset");
    check(start_total[TARGET] == starts + 1, "held START starts its job after a compute reset");
    read_check(TARGET, ADDR_STATUS, BUSY, "STATUS after a held START and a compute reset");

    // STATUS read in every ring cycle across a job's end, with job_done
    // reaching the node done_skew later than job_busy: only BUSY, then DONE
    ready_percent = 100;
    for (int attempt = 0; attempt < 100; attempt++) begin
      logic [31:0] seen [$];
      seen.delete();
      end_job(TARGET);
      write(TARGET, ADDR_CONTROL, 32'h1);
      fork
        begin
          for (int index = 0; index < 24; index++) begin
            send(packet(OP_READ, TARGET, ADDR_STATUS, 32'd0));
          end
        end
        begin
          repeat (8 + attempt % 4) @(negedge ring_clk);
          #(0.047 * attempt);
          end_job(TARGET);
        end
        begin
          for (int index = 0; index < 24; index++) begin
            receive(response);
            seen.push_back(response[31:0]);
          end
        end
      join
      for (int index = 0; index < 24; index++) begin
        if (!(seen[index] == BUSY || seen[index] == DONE) || (index > 0 && seen[index - 1] == DONE && seen[index] != DONE)) begin
          $display("FAIL STATUS at a job's end, attempt %0d read %0d: %h", attempt, index, seen[index]);
          errors++;
        end
      end
      check(seen[0] == BUSY && seen[23] == DONE, $sformatf("STATUS goes from BUSY to DONE, attempt %0d", attempt));
    end
    ready_percent = 70;

    // a ring reset one to four ring cycles after a START: a job that starts
    // copies the whole configuration, whatever the ratio of the clocks
    for (int attempt = 0; attempt < 8; attempt++) begin
      configure(TARGET);
      starts = start_total[TARGET];
      send(packet(OP_WRITE, TARGET, ADDR_CONTROL, 32'h1));
      repeat (attempt % 4) @(negedge ring_clk);
      ring_reset_pulse(8);
      repeat (400) @(negedge clk);
      responses.delete();
      response_times.delete();
      if (start_total[TARGET] != starts) begin
        check(start_total[TARGET] == starts + 1, $sformatf("one job for a START that a ring reset met, attempt %0d", attempt));
        check(cfg_w == 7'd16 && cfg_h == 8'd8 && cfg_t == 8'd3 && cfg_kt == 3'd3 && cfg_kw == 3'd3
              && cfg_nq == 6'd1 && cfg_items == 6'd27 && cfg_chunks == 16'd24,
              $sformatf("whole configuration copied for a START that a ring reset met, attempt %0d", attempt));
        read_check(TARGET, ADDR_STATUS, BUSY, "STATUS of a START that a ring reset met");
        end_job(TARGET);
      end else begin
        read_check(TARGET, ADDR_STATUS, 32'd0, "STATUS of a START that a ring reset lost");
      end
    end

    // a ring reset of one or two ring cycles zero to two cycles after a
    // START, with the STATUS read as the first packet behind it
    // The read is offered from the third ring edge after the fall, one edge
    // later if the node has already answered the START, because an idle node
    // takes a packet at that edge and loses it in the reset. Node 0 is used
    // so that no idle node stands between the source and the START.
    ready_percent = 100;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int delay;
      int length;
      delay = attempt % 3;
      length = 1 + attempt / 3;
      configure(0);
      starts = start_total[0];
      send(packet(OP_WRITE, 0, ADDR_CONTROL, 32'h1));
      repeat (delay) @(negedge ring_clk);
      fork
        short_ring_reset(length);
        begin
          repeat (2) @(posedge ring_clk);
          #0.1;
          if (link_ready[0]) begin
            @(posedge ring_clk);
          end
          send(packet(OP_READ, 0, ADDR_STATUS, 32'd0));
        end
      join

      // the START response leaves only if the handshake closed before the reset
      receive(response);
      if (response[39:32] == ADDR_CONTROL) begin
        check_response(response, ADDR_CONTROL, 32'd0, "START response ahead of STATUS");
        receive(response);
      end
      check_response(response, ADDR_STATUS, BUSY,
                     $sformatf("first STATUS after a ring reset of %0d cycles %0d cycles after a START", length, delay));
      repeat (20) @(negedge ring_clk);
      read_check(0, ADDR_STATUS, BUSY,
                 $sformatf("STATUS 20 ring cycles later, reset of %0d cycles %0d cycles after a START", length, delay));
      check(start_total[0] == starts + 1,
            $sformatf("one job for a START behind a ring reset of %0d cycles %0d cycles after it", length, delay));
      check(responses.size() == 0, "no response left over");
      end_job(0);
    end
    ready_percent = 70;

    // a STALLS read whose response waits behind another meets a compute
    // reset: it returns the snapshot taken at its acknowledge
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [31:0] count_at_reset;
      configure(NODES - 1);
      write(NODES - 1, ADDR_CONTROL, 32'h1);
      repeat (8) @(negedge ring_clk);
      ready_percent = 0;
      stalls_before = stall_count[NODES - 1];
      send(packet(OP_READ, NODES - 1, ADDR_ID, 32'd0));
      send(packet(OP_READ, NODES - 1, ADDR_STALLS, 32'd0));
      repeat (20 + 3 * attempt) @(negedge ring_clk);
      count_at_reset = stall_count[NODES - 1];
      rst_n = 1'b0;
      repeat (4 + 3 * attempt) @(negedge clk);
      rst_n = 1'b1;
      repeat (10) @(negedge ring_clk);
      ready_percent = 100;
      receive(response);
      check_response(response, ADDR_ID, 32'h5747_4531, "ID response ahead of STALLS");
      receive(response);
      check(response[47:32] == {OP_RESPONSE, 6'd0, ADDR_STALLS} && response[31:0] >= stalls_before
            && response[31:0] <= count_at_reset && response[31:0] != 32'd0,
            $sformatf("STALLS across a compute reset %0d, between %0d and %0d, attempt %0d",
                      response[31:0], stalls_before, count_at_reset, attempt));
      read_check(NODES - 1, ADDR_STALLS, 32'd0, "STALLS read after a compute reset");
    end
    ready_percent = 70;

    // node 0 started only for its own six STARTs
    check(start_total[0] == 6, "only the addressed nodes start");

    if (errors == 0) begin
      $display("PASS ring_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL ring_tb: %0d errors", errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "FAIL ring_tb: time-out");
  end

endmodule
