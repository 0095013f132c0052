// -----------------------------------------------------------------------------
// mci_part_desc_buffer.sv  Two-entry descriptor buffer with fence check
// -----------------------------------------------------------------------------

module mci_part_desc_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         disp_valid,
  input  logic [63:0]  disp_data,
  input  logic [15:0]  written_a,
  input  logic [15:0]  written_b,
  input  logic         take,
  output logic         head_ready,
  output logic [419:0] head_mesh,
  output logic [41:0]  head_control,
  output logic         disp_credit
);

  // ---------------------------------------------------------------------------
  // Flit assembly
  // ---------------------------------------------------------------------------

  logic                  write_entry;
  logic [2:0]            flit;
  logic [1:0][493:0]     entry;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_loading;
  logic                  head;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= 1'b0;
      flit        <= 3'd0;
    end else if (disp_valid) begin
      flit <= flit + 3'd1;
      if (flit == 3'd7) begin
        write_entry <= !write_entry;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    assign entry_loading[e] = disp_valid && write_entry == 1'(e);

    for (genvar k = 0; k < 8; k++) begin : gen_flit
      logic flit_clk;

      mci_clock_gate u_gate_flit (
        .clk     (clk),
        .enable  (entry_loading[e] && flit == 3'(k)),
        .scan_en (scan_en),
        .gclk    (flit_clk)
      );

      localparam int WIDTH = (k == 7) ? 46 : 64;

      logic [WIDTH-1:0] stored;

      always_ff @(posedge flit_clk) begin
        stored <= disp_data[WIDTH-1:0];
      end

      assign entry[e][64 * k +: WIDTH] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Fence check and start
  // ---------------------------------------------------------------------------

  // The check is one cycle behind the counts, which only delays a start.
  // It is cleared while an entry loads so that a stale result never passes.
  logic [1:0]       fence_met;
  logic [1:0][15:0] margin_a;
  logic [1:0][15:0] margin_b;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      margin_a[e] = written_a - entry[e][435:420];
      margin_b[e] = written_b - entry[e][451:436];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      fence_met[e] <= !entry_loading[e] && !margin_a[e][15] && !margin_b[e][15];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      head        <= 1'b0;
      disp_credit <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (disp_valid && write_entry == 1'(e) && flit == 3'd7) begin
          entry_valid[e] <= 1'b1;
        end else if (take && head == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (take) begin
        head <= !head;
      end
      disp_credit <= take;
    end
  end

  assign head_ready      = entry_valid[head] && fence_met[head];
  assign head_mesh       = entry[head][419:0];
  assign head_control    = entry[head][493:452];

endmodule
