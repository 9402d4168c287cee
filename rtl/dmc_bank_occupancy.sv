module dmc_bank_occupancy #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  // verilator lint_off UNUSEDSIGNAL
  input  dmc_pkg::pick_t                pick,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          allocate,
  input  logic [4:0]                    allocate_slot,
  input  logic                          allocate_hit,
  input  logic [2*QUEUE_DEPTH-1:0]      activated,
  output logic [2*dmc_pkg::BANKS-1:0]   has_hit,
  output logic [2*dmc_pkg::BANKS-1:0]   has_miss
);

  import dmc_pkg::*;

  localparam int SLOTS = 2 * BANKS;

  // entries and row hits per rank and bank, kept as counts so that no
  // reduction over every entry is needed for each bank
  logic [5:0] entries [SLOTS];
  logic [5:0] hits [SLOTS];
  logic [5:0] activated_count;
  logic       activate_pending;
  logic [4:0] activate_slot;
  logic [5:0] activate_hits;

  always_comb begin
    activated_count = '0;
    for (int i = 0; i < 2 * QUEUE_DEPTH; i++) begin
      activated_count = activated_count + 6'(activated[i]);
    end
  end

  // the hits that an ACT-1 creates are added one cycle late to keep the count off
  // the pick path. No bank can be precharged that soon after its activate, so only
  // the precharge age sees the late count, for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      activate_pending <= 1'b0;
    end else begin
      activate_pending <= pick.valid & (pick.command == CMD_ACT1);
    end
    activate_slot <= {pick.rank, pick.bank};
    activate_hits <= activated_count;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic here;
      logic picked;
      logic added;
      here = (pick.rank == slot[4]) & (pick.bank == slot[3:0]);
      picked = pick.valid & here;
      added = allocate & (allocate_slot == 5'(slot));
      if (rst) begin
        entries[slot] <= '0;
        hits[slot] <= '0;
      end else begin
        entries[slot] <= entries[slot] + 6'(added) - 6'(picked & pick.is_cas);
        if ((picked && pick.command == CMD_PREPB) || (pick.valid && pick.command == CMD_PREAB && pick.rank == slot[4])) begin
          hits[slot] <= '0;
        end else begin
          hits[slot] <= hits[slot] + 6'(added & allocate_hit) - 6'(picked & pick.is_cas)
                      + ((activate_pending && activate_slot == 5'(slot)) ? activate_hits : 6'd0);
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      has_hit[slot] = (hits[slot] != '0);
      has_miss[slot] = (entries[slot] != hits[slot]);
    end
  end

endmodule
