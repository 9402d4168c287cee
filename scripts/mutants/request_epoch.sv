module request_epoch_check (
  input logic queue_clk,
  input logic rst,
  input logic request_valid,
  input logic request_epoch,
  input logic ing_epoch
);
  // mutant 94 loads request_epoch at every edge of the queue clock, as this register does
  logic loaded_each_edge;
  logic reset_seen = 1'b0;

  always_ff @(posedge queue_clk) begin
    loaded_each_edge <= ing_epoch;
    if (rst) reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen && request_valid) assert (request_epoch == loaded_each_edge);
  end
endmodule

module payload_write_check #(
  parameter int QUEUE_DEPTH = 25
) (
  input logic                   request_valid,
  input logic [QUEUE_DEPTH-1:0] allocate
);
  // the payload register file is written only with a request in the request register
  always_comb begin
    if (allocate != '0) assert (request_valid);
  end
endmodule

bind dmc_channel_core request_epoch_check u_request_epoch_check (
  .queue_clk     (queue_clk),
  .rst           (rst),
  .request_valid (request_valid),
  .request_epoch (request_epoch),
  .ing_epoch     (ing_epoch)
);

bind dmc_request_queue payload_write_check #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_payload_write_check (
  .request_valid (request_valid),
  .allocate      (allocate)
);
