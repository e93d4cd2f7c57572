// ============================================================================
// stx_fit_divider.sv  Iterative radix-4 restoring divider
// ============================================================================

module stx_fit_divider #(
  parameter int WIDTH = 44,
  parameter int STEPS = 10
) (
  input  logic                 clk,

  // operands, taken with the first step
  input  logic                 start,
  input  logic [WIDTH-1:0]     remainder_in,
  input  logic [2*STEPS-1:0]   dividend_in,
  input  logic [WIDTH-1:0]     divisor_in,
  input  logic [WIDTH+1:0]     divisor3_in,

  output logic [2*STEPS-1:0]   quotient
);

  localparam int QUOT_W = 2 * STEPS;

  logic [WIDTH-1:0]   remainder;
  logic [QUOT_W-1:0]  shift;
  logic [WIDTH-1:0]   divisor;
  logic [WIDTH+1:0]   divisor3;

  logic [WIDTH-1:0]   step_remainder;
  logic [QUOT_W-1:0]  step_shift;
  logic [WIDTH-1:0]   step_divisor;
  logic [WIDTH+1:0]   step_divisor3;
  logic [WIDTH+1:0]   partial;
  logic [WIDTH+2:0]   less1;
  logic [WIDTH+2:0]   less2;
  logic [WIDTH+2:0]   less3;
  logic [1:0]         digit;
  logic [WIDTH-1:0]   next_remainder;

  // operands of this step
  assign step_remainder = start ? remainder_in : remainder;
  assign step_shift     = start ? dividend_in  : shift;
  assign step_divisor   = start ? divisor_in   : divisor;
  assign step_divisor3  = start ? divisor3_in  : divisor3;

  // two quotient bits: compare with one, two and three divisors
  assign partial = {step_remainder, step_shift[QUOT_W-1:QUOT_W-2]};
  assign less1   = {1'b0, partial} - {3'b000, step_divisor};
  assign less2   = {1'b0, partial} - {2'b00, step_divisor, 1'b0};
  assign less3   = {1'b0, partial} - {1'b0, step_divisor3};

  always_comb begin
    if (!less3[WIDTH+2]) begin
      digit          = 2'd3;
      next_remainder = less3[WIDTH-1:0];
    end else if (!less2[WIDTH+2]) begin
      digit          = 2'd2;
      next_remainder = less2[WIDTH-1:0];
    end else if (!less1[WIDTH+2]) begin
      digit          = 2'd1;
      next_remainder = less1[WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      next_remainder = partial[WIDTH-1:0];
    end
  end

  // dividend bits leave at the top as quotient digits enter at the bottom
  always_ff @(posedge clk) begin
    remainder <= next_remainder;
    shift     <= {step_shift[QUOT_W-3:0], digit};
    divisor   <= step_divisor;
    divisor3  <= step_divisor3;
  end

  assign quotient = shift;

endmodule
