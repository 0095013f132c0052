// -----------------------------------------------------------------------------
// mci_line_request.sv  Line read requests over eight streams
// -----------------------------------------------------------------------------

module mci_line_request (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            arst_n,
  input  logic            scan_en,
  input  logic            stop,

  input  logic [25:0]     ref_a_line_base,
  input  logic [17:0]     ref_a_line_stride,
  input  logic [25:0]     ref_b_line_base,
  input  logic [17:0]     ref_b_line_stride,

  input  logic [7:0]       run_push,
  input  logic [7:0][8:0]  run_column,
  input  logic [7:0][12:0] run_row,
  input  logic [7:0][4:0]  run_length,
  input  logic [7:0]       run_urgent,
  output logic [7:0]       run_room,

  output logic            fill_arvalid,
  input  logic            fill_arready,
  output logic [31:0]     fill_araddr,
  output logic [2:0]      fill_arid,

  input  logic            beat_taken,
  output logic            rd_idle
);

  // ---------------------------------------------------------------------------
  // Run registers, stream {partition, reference}
  // ---------------------------------------------------------------------------

  logic [7:0]       line_valid;
  logic [8:0]       line_column [8];
  logic [12:0]      line_row    [8];
  logic [4:0]       line_left   [8];

  logic             pick_valid;
  logic [2:0]       pick_stream;
  logic [2:0]       last_stream;
  logic             pick_allowed;

  assign run_room = ~line_valid;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic picked;

    assign picked = pick_valid && (pick_stream == s[2:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid[s] <= 1'b0;
      end else if (run_push[s]) begin
        line_valid[s] <= 1'b1;
      end else if (picked && line_left[s] == 5'd0) begin
        line_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (run_push[s]) begin
        line_column[s] <= run_column[s];
        line_row[s]    <= run_row[s];
        line_left[s]   <= run_length[s];
      end else if (picked) begin
        line_row[s]  <= line_row[s] + 13'd1;
        line_left[s] <= line_left[s] - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick, urgent streams first
  // ---------------------------------------------------------------------------

  // Urgency comes live from the engine. Its descriptor is never older than
  // the one whose run waits here, so a run is at most rated too low.
  logic [7:0] candidates;

  assign candidates = (|(line_valid & run_urgent)) ? (line_valid & run_urgent) : line_valid;

  always_comb begin
    pick_valid  = 1'b0;
    pick_stream = last_stream;
    for (int k = 1; k <= 8; k++) begin
      if (!pick_valid && candidates[3'(last_stream + 3'(k))] && pick_allowed) begin
        pick_valid  = 1'b1;
        pick_stream = 3'(last_stream + 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stream <= 3'd7;
    end else if (pick_valid) begin
      last_stream <= pick_stream;
    end
  end

  // ---------------------------------------------------------------------------
  // Line address pipeline
  // ---------------------------------------------------------------------------

  logic        picked_valid;
  logic [2:0]  picked_stream;
  logic [8:0]  picked_column;
  logic [12:0] picked_row;

  logic        product_valid;
  logic [2:0]  product_stream;
  logic [25:0] product_base;
  logic [22:0] product_low;
  logic [20:0] product_mid;
  logic [15:0] product_high;
  logic [17:0] stride;
  logic [25:0] line_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid  <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      picked_valid  <= pick_valid;
      product_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    picked_stream <= pick_stream;
    picked_column <= line_column[pick_stream];
    picked_row    <= line_row[pick_stream];
  end

  assign stride = picked_stream[0] ? ref_b_line_stride : ref_a_line_stride;

  always_ff @(posedge clk) begin
    product_stream <= picked_stream;
    product_base   <= (picked_stream[0] ? ref_b_line_base : ref_a_line_base) + {17'd0, picked_column};
    product_low    <= picked_row[4:0] * stride;
    product_mid    <= 21'(picked_row[9:5] * stride);
    product_high   <= 16'(picked_row[12:10] * stride);
  end

  assign line_address = product_base + {3'd0, product_low} + {product_mid, 5'd0} + {product_high, 10'd0};

  // ---------------------------------------------------------------------------
  // Request queue and request register
  // ---------------------------------------------------------------------------

  logic        queue_pop;
  logic [28:0] queue_head;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;
  logic        load;
  logic        arvalid_d;

  // Picks stop while the queue could not take every line in the pipeline
  assign in_flight    = {2'd0, picked_valid} + {2'd0, product_valid};
  assign pick_allowed = (queue_count + in_flight) < 3'd4;

  mci_fifo #(
    .WIDTH (29),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (product_valid),
    .push_data ({product_stream, line_address}),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  // fill_arready drives the load enable directly to allow back-to-back requests
  assign load      = (!fill_arvalid || fill_arready) && (queue_count != 3'd0) && !stop;
  assign queue_pop = load;
  assign arvalid_d = rst_n & (load | (fill_arvalid & ~fill_arready));

  mci_hs_flop u_arvalid_flop (
    .clk     (clk),
    .arst_n  (arst_n),
    .scan_en (scan_en),
    .scan_in (1'b0),
    .d       (arvalid_d),
    .q       (fill_arvalid)
  );

  // The request is reset so that no output port is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_araddr <= '0;
      fill_arid   <= '0;
    end else if (load) begin
      fill_araddr <= {queue_head[25:0], 6'd0};
      fill_arid   <= queue_head[28:26];
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding reads
  // ---------------------------------------------------------------------------

  logic        request_taken;
  logic [11:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      outstanding   <= '0;
    end else begin
      request_taken <= fill_arvalid & fill_arready;
      if (request_taken && !beat_taken) begin
        outstanding <= outstanding + 1'b1;
      end else if (beat_taken && !request_taken) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  assign rd_idle = (outstanding == '0) && !fill_arvalid && !request_taken;

endmodule
