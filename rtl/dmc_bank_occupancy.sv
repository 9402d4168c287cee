module dmc_bank_occupancy #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  // verilator lint_off UNUSEDSIGNAL
  input  dmc_pkg::pick_control_t        pick,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          allocate,
  input  logic [2*dmc_pkg::BANKS-1:0]   allocate_slot,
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
  logic [5:0] activated_count [4];
  logic [4:0] activate_slot;
  logic [SLOTS-1:0] activate_here;
  logic [5:0] activate_hits [4];

  // one count per half queue, added together with the rest of the update
  localparam int HALF = QUEUE_DEPTH / 2;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      activated_count[part] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if ((i < HALF) == (part % 2 == 0)) begin
          activated_count[part] = activated_count[part] + 6'(activated[(part / 2) * QUEUE_DEPTH + i]);
        end
      end
    end
  end

  // the hits that an ACT-1 creates are added one cycle late to keep the count off
  // the pick path. No bank can be precharged that soon after its activate, so only
  // the precharge age sees the late count, for one cycle
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        activate_here[slot] <= 1'b0;
      end else begin
        activate_here[slot] <= pick.valid & (pick.command == CMD_ACT1) & ({pick.rank, pick.bank} == 5'(slot));
      end
    end
    activate_slot <= {pick.rank, pick.bank};
    for (int part = 0; part < 4; part++) begin
      activate_hits[part] <= activated_count[part];
    end
  end

  // only the activated bank takes the new hits, so its sum is formed once. The cycle after
  // an ACT-1 always carries its ACT-2, so no CAS or precharge meets that bank in this update
  logic [5:0] activated_total;
  logic [5:0] activated_sum;
  logic [5:0] activated_sum_up;

  always_comb begin
    activated_total = activate_hits[0] + activate_hits[1] + activate_hits[2] + activate_hits[3];
    activated_sum = hits[activate_slot] + activated_total;
    activated_sum_up = activated_sum + 6'd1;
  end

  // a new request is counted one cycle after its allocation and held meanwhile in
  // added and added_hit, which the outputs take in, so the row lookup ends in a flop
  logic [SLOTS-1:0] added;
  logic             added_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      added <= '0;
    end else begin
      added <= allocate_slot & {SLOTS{allocate}};
    end
    added_hit <= allocate_hit;
  end

  // a new hit and a CAS select between the count one up, one down or unchanged
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic here;
      logic picked;
      here = (pick.rank == slot[4]) & (pick.bank == slot[3:0]);
      picked = pick.valid & here;
      if (rst) begin
        entries[slot] <= '0;
        hits[slot] <= '0;
      end else begin
        entries[slot] <= entries[slot] + 6'(added[slot]) - 6'(picked & pick.is_cas);
        if ((picked && pick.command == CMD_PREPB) || (pick.valid && pick.command == CMD_PREAB && pick.rank == slot[4])) begin
          hits[slot] <= '0;
        end else begin
          if (activate_here[slot]) begin
            hits[slot] <= (added[slot] & added_hit) ? activated_sum_up : activated_sum;
          end else begin
            case ({added[slot] & added_hit, picked & pick.is_cas})
              2'b10:   hits[slot] <= hits[slot] + 6'd1;
              2'b01:   hits[slot] <= hits[slot] - 6'd1;
              default: hits[slot] <= hits[slot];
            endcase
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      has_hit[slot] = (hits[slot] != '0) | (added[slot] & added_hit);
      has_miss[slot] = (entries[slot] != hits[slot]) | (added[slot] & ~added_hit);
    end
  end

endmodule
