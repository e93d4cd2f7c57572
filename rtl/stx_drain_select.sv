// ============================================================================
// stx_drain_select.sv  Channel select over one side's banks
// ============================================================================

// Kept as a module, so that synthesis builds each side's select apart and
// only one word per side reaches the constant-fraction unit.
(* keep_hierarchy *)
module stx_drain_select #(
  parameter int WAYS  = 2,
  parameter int WIDTH = 1
) (
  input  logic [$clog2(WAYS)-1:0] select,
  input  logic [WAYS*WIDTH-1:0]   word,
  output logic [WIDTH-1:0]        chosen
);

  assign chosen = word[select*WIDTH +: WIDTH];

endmodule
