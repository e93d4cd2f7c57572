// ============================================================================
// stx_tb_sink.sv  Result stream consumer with selectable ready policy
// ============================================================================

module stx_tb_sink (
  input  logic       clk,
  input  logic       res_valid,
  input  logic       res_last,
  input  logic [2:0] mode,
  output logic       res_ready
);

  localparam logic [2:0] ALWAYS      = 3'd0;
  localparam logic [2:0] AFTER_VALID = 3'd1;
  localparam logic [2:0] ODD         = 3'd2;
  localparam logic [2:0] RANDOM      = 3'd3;
  localparam logic [2:0] HOLD        = 3'd4;
  localparam logic [2:0] CUT         = 3'd5;

  logic        valid_seen = 0;
  logic        taken = 0;
  logic        first_taken = 0;
  logic        cut_done = 0;
  int unsigned cycle = 0;

  initial res_ready = 0;

  always @(posedge clk) begin
    cycle++;
    valid_seen  = res_valid;
    taken       = res_valid && res_ready;
    first_taken = taken && !res_last;
  end

  // Ready changes on the falling edge and holds through the next rising one.
  // CUT takes one first beat and then stops, to leave a result half sent.
  always @(negedge clk) begin
    cut_done = mode == CUT && (cut_done || first_taken);
    case (mode)
      ALWAYS:      res_ready = 1;
      AFTER_VALID: res_ready = valid_seen && !taken;
      ODD:         res_ready = cycle[0];
      RANDOM:      res_ready = $urandom_range(0, 1) == 1;
      CUT:         res_ready = !cut_done;
      default:     res_ready = 0;
    endcase
  end

endmodule
