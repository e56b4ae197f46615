// ============================================================================
// hme_sync.sv : Flip-flop synchronizer for asynchronous inputs
// ============================================================================

module hme_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES*WIDTH-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[(STAGES-1)*WIDTH-1:0], d};
    end
  end

  assign q = stage[STAGES*WIDTH-1 -: WIDTH];

endmodule
