module dmc_bank_occupancy #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          allocate,
  input  logic [2*dmc_pkg::BANKS-1:0]   allocate_slot,
  input  logic                          allocate_hit,
  input  logic [QUEUE_DEPTH-1:0]        entry_rank,
  input  logic [dmc_pkg::BANK_BITS-1:0] entry_bank [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]        kept,
  input  logic [QUEUE_DEPTH-1:0]        hit,
  output logic [2*dmc_pkg::BANKS-1:0]   has_hit,
  output logic [2*dmc_pkg::BANKS-1:0]   has_miss
);

  import dmc_pkg::*;

  localparam int SLOTS = 2 * BANKS;

  // banks with a row hit or a row miss waiting. The entries that stay past this edge are
  // reduced from their present row-hit bits, so an ACT-1 or PRE reaches the flags one cycle
  // after the bits, while the bank's own timers still hold it. A new entry is registered
  // apart, which keeps its row lookup off the reduction
  logic [SLOTS-1:0] hit_next_slots;
  logic [SLOTS-1:0] miss_next_slots;
  logic [SLOTS-1:0] kept_hit;
  logic [SLOTS-1:0] kept_miss;
  logic [SLOTS-1:0] added_hit;
  logic [SLOTS-1:0] added_miss;

  always_comb begin
    hit_next_slots = '0;
    miss_next_slots = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [SLOTS-1:0] slot;
      slot = SLOTS'(1) << {entry_rank[i], entry_bank[i]};
      hit_next_slots = hit_next_slots | (slot & {SLOTS{kept[i] & hit[i]}});
      miss_next_slots = miss_next_slots | (slot & {SLOTS{kept[i] & ~hit[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_hit <= '0;
      kept_miss <= '0;
      added_hit <= '0;
      added_miss <= '0;
    end else begin
      kept_hit <= hit_next_slots;
      kept_miss <= miss_next_slots;
      added_hit <= allocate_slot & {SLOTS{allocate & allocate_hit}};
      added_miss <= allocate_slot & {SLOTS{allocate & ~allocate_hit}};
    end
  end

  assign has_hit = kept_hit | added_hit;
  assign has_miss = kept_miss | added_miss;

endmodule
