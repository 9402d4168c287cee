module completion_epoch_check (
  input logic        clk,
  input logic        rst,
  input logic        cpl_push,
  input logic [45:0] cpl_data,
  input logic        epoch_last
);
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // a pushed completion carries the epoch that the channel saw in the cycle before
  always_comb begin
    if (reset_seen && !rst && cpl_push) assert (cpl_data[45] == epoch_last);
  end
endmodule

bind dmc_channel_core completion_epoch_check u_completion_epoch_check (
  .clk        (clk),
  .rst        (rst),
  .cpl_push   (cpl_push),
  .cpl_data   (cpl_data),
  .epoch_last (epoch_last)
);
