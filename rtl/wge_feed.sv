module wge_feed (
  input  logic                 clk,
  input  logic                 tile_reset,
  output logic                 tile_rst_n,

  input  logic [1:0][63:0]     x_word,
  input  logic [127:0]         dy_word,
  input  logic [1:0]           word_load,
  input  logic [1:0]           word_first,
  input  logic [1:0]           word_last,
  input  logic                 word_stall,

  output logic [1:0][63:0]     op_x,
  output logic [127:0]         op_dy,
  output logic [1:0]           op_load,
  output logic [1:0]           op_first,
  output logic [1:0]           op_last,
  output logic                 op_stall,

  input  logic [1:0]           drain_valid,
  input  logic [1:0][63:0]     drain_data,
  output logic [1:0]           tile_drain_valid,
  output logic [1:0][63:0]     tile_drain_data,

  input  logic [1:0]           tile_pop,
  output logic [1:0]           drain_pop
);

  // tile reset pipeline stage
  // kept, since every pair takes the same inputs and synthesis would otherwise merge the six feeds' stages
  // into one set that reaches all twelve tiles
  (* keep *)
  always_ff @(posedge clk) begin
    tile_rst_n <= !tile_reset;
  end

  // e3 operands
  (* keep *)
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      op_load <= 2'd0;
      op_first <= 2'd0;
      op_last <= 2'd0;
      op_stall <= 1'b0;
    end else begin
      op_load <= word_load;
      op_first <= word_first;
      op_last <= word_last;
      op_stall <= word_stall;
    end
    op_x <= x_word;
    op_dy <= dy_word;
  end

  // drain return and pop forward
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      tile_drain_valid <= 2'd0;
      drain_pop <= 2'd0;
    end else begin
      tile_drain_valid <= drain_valid;
      drain_pop <= tile_pop;
    end
    tile_drain_data <= drain_data;
  end

endmodule
