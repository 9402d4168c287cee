module refresh_pair_check (
  input logic                   clk,
  input logic                   rst,
  input logic [1:0]             refresh_valid,
  input dmc_pkg::command_t      refresh_command [2],
  input logic [3:0]             refresh_bank [2],
  input dmc_pkg::pick_control_t class_pick
);
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // a REFpb candidate never meets a CAS or PRE of its rank to either bank of its pair in the
  // pick register, so the compare with refresh_bank is 0 for bank bit 3 at either value
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (reset_seen && !rst && refresh_valid[r] && refresh_command[r] == dmc_pkg::CMD_REFPB
          && class_pick.valid && class_pick.rank == 1'(r) && (class_pick.is_cas || class_pick.is_pre))
        assert (class_pick.bank[2:0] != refresh_bank[r][2:0]);
    end
  end
endmodule

bind dmc_picker refresh_pair_check u_refresh_pair_check (
  .clk             (clk),
  .rst             (rst),
  .refresh_valid   (refresh_valid),
  .refresh_command (refresh_command),
  .refresh_bank    (refresh_bank),
  .class_pick      (class_pick)
);
