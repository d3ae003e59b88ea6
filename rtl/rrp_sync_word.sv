// Synchronizer of a handshake word that passes only words held by the source.
module rrp_sync_word #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [2:0][WIDTH-1:0] stage;

  // Bits that change together at the source can resolve a cycle apart in the first stage, so
  // the word is taken only when two resolved samples agree. A mix of old and new bits lasts one
  // sample at most and is never passed on.
  always_ff @(posedge clk) begin
    stage[0] <= d;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    if (stage[2] == stage[1]) begin
      q <= stage[2];
    end
  end

endmodule
