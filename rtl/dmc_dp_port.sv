module dmc_dp_port (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        cas_picked,
  input  logic                        done_valid,
  input  logic                        done_write,
  input  logic                        done_rank,
  input  logic                        done_stale,
  input  logic [dmc_pkg::ID_BITS-1:0] done_id,
  input  logic                        credit,
  output logic                        credit_ready_next,
  output logic                        busy,
  output logic                        dp_valid,
  output logic                        dp_write,
  output logic                        dp_stale,
  output logic [dmc_pkg::ID_BITS-1:0] dp_id,
  output logic                        dp_rank
);

  import dmc_pkg::*;

  // credits, one taken by every CAS at its pick
  logic       credit_returned;
  logic [2:0] credits;
  logic [2:0] credits_next;

  always_comb begin
    credits_next = credits;
    if (credit_returned && credits_next != 3'(DP_CREDITS)) begin
      credits_next = credits_next + 3'd1;
    end
    if (cas_picked) begin
      credits_next = credits_next - 3'd1;
    end
  end

  assign credit_ready_next = (credits_next != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      credits <= 3'(DP_CREDITS);
    end else begin
      credit_returned <= credit;
      credits <= credits_next;
    end
  end

  // descriptor DP_DELAY slots after the CAS slot, of which the payload read and
  // the completion register take the first
  localparam int STAGES = DP_DELAY - 1;

  logic                stage_valid [STAGES];
  logic                stage_write [STAGES];
  logic                stage_rank [STAGES];
  logic                stage_stale [STAGES];
  logic [ID_BITS-1:0]  stage_id [STAGES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (rst) begin
        stage_valid[k] <= 1'b0;
        stage_write[k] <= 1'b0;
        stage_rank[k] <= 1'b0;
        stage_stale[k] <= 1'b0;
        stage_id[k] <= '0;
      end else if (k == 0) begin
        stage_valid[k] <= done_valid;
        stage_write[k] <= done_write;
        stage_rank[k] <= done_rank;
        stage_stale[k] <= done_valid & done_stale;
        stage_id[k] <= done_id;
      end else begin
        stage_valid[k] <= stage_valid[k-1];
        stage_write[k] <= stage_write[k-1];
        stage_rank[k] <= stage_rank[k-1];
        stage_stale[k] <= stage_stale[k-1];
        stage_id[k] <= stage_id[k-1];
      end
    end
  end

  assign dp_valid = stage_valid[STAGES-1];
  assign dp_write = stage_write[STAGES-1];
  assign dp_stale = stage_stale[STAGES-1];
  assign dp_id = stage_id[STAGES-1];
  assign dp_rank = stage_rank[STAGES-1];

  always_comb begin
    busy = 1'b0;
    for (int k = 0; k < STAGES; k++) begin
      busy = busy | stage_valid[k];
    end
  end

endmodule
