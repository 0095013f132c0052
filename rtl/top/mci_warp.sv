// -----------------------------------------------------------------------------
// mci_warp.sv  Node warp into one reference
// -----------------------------------------------------------------------------

module mci_warp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  phase,
  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic        in_ref,
  input  logic [55:0] in_node,
  input  logic [8:0]  in_column,
  input  logic [8:0]  in_row,

  output logic        out_valid,
  output logic [2:0]  out_tag,
  output logic signed [20:0] out_x,
  output logic signed [20:0] out_y
);

  logic               input_valid;
  logic [2:0]         input_tag;
  logic [8:0]         factor;
  logic signed [13:0] vector_x;
  logic signed [13:0] vector_y;
  logic [8:0]         input_column;
  logic [8:0]         input_row;

  logic               stage_valid;
  logic [2:0]         stage_tag;
  logic signed [18:0] x_low;
  logic signed [17:0] x_high;
  logic signed [18:0] y_low;
  logic signed [17:0] y_high;
  logic [8:0]         stage_column;
  logic [8:0]         stage_row;

  logic signed [25:0] x_sum;
  logic signed [25:0] y_sum;

  // Input register, right behind the node store
  // Reference A scales by P, reference B by 256 - P.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_tag    <= in_tag;
    factor       <= in_ref ? (9'd256 - {1'b0, phase}) : {1'b0, phase};
    vector_x     <= in_ref ? in_node[41:28] : in_node[13:0];
    vector_y     <= in_ref ? in_node[55:42] : in_node[27:14];
    input_column <= in_column;
    input_row    <= in_row;
  end

  // Partial products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag    <= input_tag;
    x_low        <= vector_x * $signed({1'b0, factor[4:0]});
    x_high       <= vector_x * $signed({1'b0, factor[8:5]});
    y_low        <= vector_y * $signed({1'b0, factor[4:0]});
    y_high       <= vector_y * $signed({1'b0, factor[8:5]});
    stage_column <= input_column;
    stage_row    <= input_row;
  end

  // Sum with the grid position
  // The position is added as 16384 i ahead of the shift by 4, which leaves
  // the floor of the vector term unchanged.
  assign x_sum = 26'(x_low) + (26'(x_high) <<< 5) + $signed({3'b000, stage_column, 14'd0});
  assign y_sum = 26'(y_low) + (26'(y_high) <<< 5) + $signed({3'b000, stage_row, 14'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= stage_tag;
    out_x   <= 21'(x_sum >>> 4);
    out_y   <= 21'(y_sum >>> 4);
  end

endmodule
