// -----------------------------------------------------------------------------
// mci_part_affine.sv  Affine position sum in carry-save form
// -----------------------------------------------------------------------------

module mci_part_affine (
  input  logic [24:0] base,
  input  logic [19:0] step_x,
  input  logic [19:0] step_y,
  input  logic [3:0]  u,
  input  logic [3:0]  v,
  output logic [25:0] sum,
  output logic [25:0] carry
);

  logic [25:0] base_wide;
  logic [25:0] step_x_wide;
  logic [25:0] step_y_wide;
  logic [25:0] term [9];

  logic [25:0] sum_1;
  logic [25:0] carry_1;
  logic [25:0] sum_2;
  logic [25:0] carry_2;
  logic [25:0] sum_3;
  logic [25:0] carry_3;
  logic [25:0] sum_4;
  logic [25:0] carry_4;
  logic [25:0] sum_5;
  logic [25:0] carry_5;
  logic [25:0] sum_6;
  logic [25:0] carry_6;

  // One row of full adders
  function automatic logic [51:0] compress(
    input logic [25:0] a,
    input logic [25:0] b,
    input logic [25:0] c
  );
    logic [25:0] bit_sum;
    logic [25:0] bit_carry;
    bit_sum   = a ^ b ^ c;
    bit_carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  // Partial products
  assign base_wide   = {base[24], base};
  assign step_x_wide = {{6{step_x[19]}}, step_x};
  assign step_y_wide = {{6{step_y[19]}}, step_y};

  always_comb begin
    term[0] = base_wide;
    for (int i = 0; i < 4; i++) begin
      term[1 + i] = u[i] ? (step_x_wide << i) : '0;
      term[5 + i] = v[i] ? (step_y_wide << i) : '0;
    end
  end

  // Nine terms down to two
  assign {carry_1, sum_1} = compress(term[0], term[1], term[2]);
  assign {carry_2, sum_2} = compress(term[3], term[4], term[5]);
  assign {carry_3, sum_3} = compress(term[6], term[7], term[8]);

  assign {carry_4, sum_4} = compress(sum_1, carry_1, sum_2);
  assign {carry_5, sum_5} = compress(carry_2, sum_3, carry_3);

  assign {carry_6, sum_6} = compress(sum_4, carry_4, sum_5);

  assign {carry, sum} = compress(sum_6, carry_6, carry_5);

endmodule
