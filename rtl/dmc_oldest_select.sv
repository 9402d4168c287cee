module dmc_oldest_select #(
  parameter int DEPTH = 24
) (
  input  logic [DEPTH-1:0] request,
  input  logic [DEPTH-1:0] precedence [DEPTH],
  output logic [DEPTH-1:0] grant,
  output logic             any
);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      grant[i] = request[i] & ~|(request & precedence[i]);
    end
  end

  assign any = |request;

endmodule
