// Round-robin arbiter: the lowest request above the last grant wins, else the lowest request.
module gjk_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requests strictly above the last grant
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] request_first;

  assign upper = request & above_last;
  assign upper_first = upper & (~upper + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant = (upper != '0) ? upper_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance && grant != '0) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
