// -----------------------------------------------------------------------------
// mci_node_input.sv  Mesh node stream receive and position count
// -----------------------------------------------------------------------------

module mci_node_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arst_n,
  input  logic        scan_en,

  input  logic [8:0]  cell_columns,
  input  logic [8:0]  cell_rows,
  input  logic        frame_start,
  input  logic        frame_busy,

  input  logic        node_tvalid,
  output logic        node_tready,
  input  logic [63:0] node_tdata,
  input  logic        node_tlast,
  input  logic        node_tuser,

  input  logic [8:0]  setup_rows_done,
  output logic [8:0]  rows_received,

  output logic        store_write,
  output logic [1:0]  store_bank,
  output logic [7:0]  store_addr,
  output logic [63:0] store_data,

  output logic        flag_error
);

  logic        capture_valid;
  logic [63:0] capture_data;
  logic        capture_last;
  logic        capture_user;

  logic [8:0]  column;
  logic [8:0]  row;
  logic        at_row_end;
  logic        expect_user;

  logic [9:0]  limit_by_setup;
  logic [9:0]  row_limit;
  logic        row_within;
  logic        row_below;
  logic        room_next;
  logic        room_after_next;
  logic        accept_now;
  logic        ready_d;

  // Pin capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= node_tvalid & node_tready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= node_tdata;
    capture_last <= node_tlast;
    capture_user <= node_tuser;
  end

  // Position of the captured node
  assign at_row_end  = (column == cell_columns);
  assign expect_user = (column == 9'd0) && (row == 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row    <= '0;
    end else if (frame_start) begin
      column <= '0;
      row    <= '0;
    end else if (capture_valid) begin
      if (at_row_end) begin
        column <= '0;
        row    <= row + 1'b1;
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  assign rows_received = row;

  // Node store write
  assign store_write = capture_valid;
  assign store_bank  = {row[0], column[0]};
  assign store_addr  = column[8:1];
  assign store_data  = capture_data;

  // Flag check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_error <= 1'b0;
    end else begin
      flag_error <= capture_valid & ((capture_user != expect_user) | (capture_last != at_row_end));
    end
  end

  // Room in the node store
  // The next beat to be accepted sits one or two positions past the
  // captured one, because the counters move only at the capture stage.
  assign limit_by_setup = {1'b0, setup_rows_done} + 10'd1;
  assign row_limit      = (limit_by_setup < {1'b0, cell_rows}) ? limit_by_setup : {1'b0, cell_rows};
  assign row_within     = ({1'b0, row} <= row_limit);
  assign row_below      = ({1'b0, row} < row_limit);

  always_comb begin
    if (capture_valid) begin
      room_next       = at_row_end ? row_below : row_within;
      room_after_next = (column + 9'd1 >= cell_columns) ? row_below : row_within;
    end else begin
      room_next       = row_within;
      room_after_next = at_row_end ? row_below : row_within;
    end
  end

  assign accept_now = node_tvalid & node_tready;
  assign ready_d    = rst_n & (frame_start | (frame_busy & (accept_now ? room_after_next : room_next)));

  mci_hs_flop u_ready_flop (
    .clk     (clk),
    .arst_n  (arst_n),
    .scan_en (scan_en),
    .scan_in (1'b0),
    .d       (ready_d),
    .q       (node_tready)
  );

endmodule
