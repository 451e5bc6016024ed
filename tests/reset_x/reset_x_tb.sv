`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_RING_CYCLES = 12;
  localparam int RUN_RING_CYCLES = 8;
  localparam int PACKET_RING_CYCLES = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tile_rst_n = 1'b0;

  initial begin
    forever begin
      #0.445 clk = 1'b1;
      #0.444 clk = 1'b0;
    end
  end

  initial begin
    #1.371;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // top level, every input idle except the ring input
  logic [47:0]  ring_in_data = 48'd0;
  logic         ring_in_valid = 1'b0;
  logic         x_ready;
  logic         dy_ready;
  logic [127:0] dw_data;
  logic         dw_valid;
  logic         ring_in_ready;
  logic [47:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;
  logic         scan_ring_out;

  wge_top u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_data         (256'd0),
    .x_valid        (1'b0),
    .x_ready        (x_ready),
    .dy_data        (256'd0),
    .dy_valid       (1'b0),
    .dy_ready       (dy_ready),
    .dw_data        (dw_data),
    .dw_valid       (dw_valid),
    .dw_ready       (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // tile alone
  logic        tile_drain_valid;
  logic [63:0] tile_drain_data;
  logic [3:0]  tile_scan_out;

  wge_tile u_tile (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .op_x        (64'd0),
    .op_dy       (128'd0),
    .op_load     (1'b0),
    .op_first    (1'b0),
    .op_last     (1'b0),
    .op_stall    (1'b0),
    .drain_valid (tile_drain_valid),
    .drain_data  (tile_drain_data),
    .drain_pop   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (tile_scan_out)
  );

  // samples, half a cycle after each edge
  int clk_edge = 0;
  int ring_edge = 0;

  int unknown_count [6];
  int first_unknown [6];
  int last_unknown [6];
  int sample_count [6];
  string control_name [6];

  initial begin
    control_name[0] = "x_ready";
    control_name[1] = "dy_ready";
    control_name[2] = "dw_valid";
    control_name[3] = "ring_in_ready";
    control_name[4] = "ring_out_valid";
    control_name[5] = "tile_drain_valid";
    for (int k = 0; k < 6; k++) begin
      unknown_count[k] = 0;
      first_unknown[k] = -1;
      last_unknown[k] = -1;
      sample_count[k] = 0;
    end
  end

  // edge 1 is the first edge of the clock, with both resets already low
  task automatic sample(input int index, input logic value, input int edge_number);
    sample_count[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count[index]++;
      if (first_unknown[index] < 0) first_unknown[index] = edge_number;
      last_unknown[index] = edge_number;
    end
  endtask

  always @(posedge clk) clk_edge <= clk_edge + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  always @(negedge clk) begin
    sample(0, x_ready, clk_edge);
    sample(1, dy_ready, clk_edge);
    sample(2, dw_valid, clk_edge);
    sample(5, tile_drain_valid, clk_edge);
  end

  always @(negedge ring_clk) begin
    if (ring_edge > 0) begin
      sample(3, ring_in_ready, ring_edge);
      sample(4, ring_out_valid, ring_edge);
    end
  end

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count;
    count = 0;
    for (int k = 0; k < width; k++) begin
      if (value[k] !== 1'b0 && value[k] !== 1'b1) count++;
    end
    return count;
  endfunction

  function automatic string level(input logic value);
    if (value === 1'b0) return "0";
    if (value === 1'b1) return "1";
    if (value === 1'bz) return "z";
    return "x";
  endfunction

  // job starts
  int job_starts = 0;

  always @(posedge clk) begin
    if (u_top.job_start === 1'b1) job_starts <= job_starts + 1;
  end

  // one request on the ring port and its response, driven and sampled at
  // the falling edge of ring_clk
  task automatic ring_access(input string name, input logic [47:0] request);
    int waited;
    logic ready_seen;
    logic sent;
    logic answered;
    logic [47:0] response;
    sent = 1'b0;
    answered = 1'b0;
    response = 48'd0;

    @(negedge ring_clk);
    ring_in_data = request;
    ring_in_valid = 1'b1;
    waited = 0;
    while (!sent && waited < PACKET_RING_CYCLES) begin
      ready_seen = (ring_in_ready === 1'b1);
      @(negedge ring_clk);
      sent = ready_seen;
      waited++;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 48'd0;

    waited = 0;
    while (sent && !answered && waited < PACKET_RING_CYCLES) begin
      if (ring_out_valid === 1'b1) begin
        answered = 1'b1;
        response = ring_out_data;
      end else begin
        @(negedge ring_clk);
        waited++;
      end
    end

    if (answered) begin
      $display("ring %s sent 1 answered 1 response %h", name, response);
    end else begin
      $display("ring %s sent %0d answered 0 response none", name, sent);
    end
  endtask

  logic [5:0] final_value;

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    tile_rst_n = 1'b1;
    $display("release clk edge %0d ring edge %0d", clk_edge, ring_edge);

    // W 16, H 8, T 3, 3x3x3 kernel, unit dilation, padding 1, one quad
    ring_access("FRAME", {2'd1, 6'd0, 8'h04, 32'h0003_0810});
    ring_access("KERNEL", {2'd1, 6'd0, 8'h05, 32'h1111_1333});
    ring_access("CHANNELS", {2'd1, 6'd0, 8'h06, 32'h0000_0001});
    ring_access("START", {2'd1, 6'd0, 8'h01, 32'h0000_0001});
    ring_access("STATUS", {2'd2, 6'd0, 8'h02, 32'd0});
    $display("job starts %0d", job_starts);

    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    final_value = {tile_drain_valid, ring_out_valid, ring_in_ready, dw_valid, dy_ready, x_ready};
    $display("end clk edge %0d ring edge %0d", clk_edge, ring_edge);
    for (int k = 0; k < 6; k++) begin
      $display("control %s samples %0d unknown %0d first %0d last %0d final %s", control_name[k], sample_count[k],
               unknown_count[k], first_unknown[k], last_unknown[k], level(final_value[k]));
    end
    $display("data dw_data width 128 unknown %0d", unknown_bits(256'(dw_data), 128));
    $display("data ring_out_data width 48 unknown %0d", unknown_bits(256'(ring_out_data), 48));
    $display("data scan_out width 16 unknown %0d", unknown_bits(256'(scan_out), 16));
    $display("data scan_ring_out width 1 unknown %0d", unknown_bits(256'(scan_ring_out), 1));
    $display("data tile_drain_data width 64 unknown %0d", unknown_bits(256'(tile_drain_data), 64));
    $display("data tile_scan_out width 4 unknown %0d", unknown_bits(256'(tile_scan_out), 4));
    $display("reset_x done");
    $finish;
  end

endmodule
