module dmc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic [1:0] stages;

  // the only asynchronous flops in the design, kept out of the scan chains
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign reset_out = scan_mode ? ~reset_n_in : stages[1];

endmodule
