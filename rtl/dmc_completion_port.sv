module dmc_completion_port (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        cas_picked,
  input  logic                        cas_write,
  input  logic                        cas_rank,
  input  logic                        mark_stale,
  input  logic                        read_stale,
  input  logic                        write_stale,
  input  logic                        read_epoch,
  input  logic [dmc_pkg::ID_BITS-1:0] read_id,
  input  logic                        write_epoch,
  input  logic [dmc_pkg::ID_BITS-1:0] write_id,
  output logic                        done_valid,
  output logic                        done_write,
  output logic                        done_rank,
  output logic                        done_stale,
  output logic [dmc_pkg::ID_BITS-1:0] done_id,
  output logic                        busy,
  output logic                        stale_pending,
  output logic                        cpl_push,
  output logic [45:0]                 cpl_data
);

  import dmc_pkg::*;

  // the queue SRAM is read at the edge after the pick
  logic issued_valid;
  logic issued_write;
  logic issued_rank;
  logic issued_stale;
  logic done_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      issued_write <= 1'b0;
      issued_rank <= 1'b0;
      issued_stale <= 1'b0;
      done_valid <= 1'b0;
      done_write <= 1'b0;
      done_rank <= 1'b0;
      done_epoch <= 1'b0;
      done_stale <= 1'b0;
      done_id <= '0;
    end else begin
      issued_valid <= cas_picked;
      issued_write <= cas_write;
      issued_rank <= cas_rank;
      issued_stale <= cas_picked & ((cas_write ? write_stale : read_stale) | mark_stale);
      done_valid <= issued_valid;
      done_write <= issued_write;
      done_rank <= issued_rank;
      done_stale <= issued_stale | (issued_valid & mark_stale);
      // the payload SRAM output is unknown until its first read, so it is taken only with a CAS
      if (issued_valid) begin
        done_epoch <= issued_write ? write_epoch : read_epoch;
        done_id <= issued_write ? write_id : read_id;
      end
    end
  end

  assign busy = issued_valid | done_valid;
  assign stale_pending = issued_stale | done_stale;

  // a stale request still issues and sends its descriptor, but its completion is dropped here
  assign cpl_push = done_valid & ~done_stale;
  assign cpl_data = {done_epoch, {(45 - ID_BITS - 1){1'b0}}, done_write, done_id};

endmodule
