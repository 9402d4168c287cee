module dmc_timing_sets (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,
  input  logic          access,
  input  logic          swap_pending,

  input  logic          write_enable,
  input  logic [1:0]    write_set,
  input  logic [4:0]    write_index,
  input  logic [11:0]   write_value,
  input  logic [1:0]    read_set,
  input  logic [4:0]    read_index,
  output logic [11:0]   read_value,

  input  logic [1:0]    target_set,
  input  logic          tset_load,
  output dmc_pkg::tset_t tset_next,
  output logic [1:0]    active_set
);

  dmc_pkg::tset_t sets [4];

  // regional gate
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    gate_enable <= rst | access | swap_pending;
  end

  dmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // shadow sets
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int set_index = 0; set_index < 4; set_index++) begin
        sets[set_index] <= dmc_pkg::TSET_RESET;
      end
    end else if (write_enable) begin
      case (write_index)
          5'd0: sets[write_set].trcd <= write_value[5:0];
          5'd1: sets[write_set].trp <= write_value[5:0];
          5'd2: sets[write_set].tras <= write_value[6:0];
          5'd3: sets[write_set].trrd <= write_value[4:0];
          5'd4: sets[write_set].tfaw <= write_value[6:0];
          5'd5: sets[write_set].tccd_s <= write_value[3:0];
          5'd6: sets[write_set].tccd_l <= write_value[4:0];
          5'd7: sets[write_set].twtr_s <= write_value[5:0];
          5'd8: sets[write_set].twtr_l <= write_value[5:0];
          5'd9: sets[write_set].trtw <= write_value[5:0];
          5'd10: sets[write_set].twr <= write_value[6:0];
          5'd11: sets[write_set].trtp <= write_value[4:0];
          5'd12: sets[write_set].trfcpb <= write_value[8:0];
          5'd13: sets[write_set].tpbr2pbr <= write_value[7:0];
          5'd14: sets[write_set].trefipb <= write_value[11:0];
          5'd15: sets[write_set].trank <= write_value[3:0];
          5'd16: sets[write_set].twcksync <= write_value[4:0];
          5'd17: sets[write_set].twckidle <= write_value[7:0];
          5'd18: sets[write_set].tpdidle <= write_value[7:0];
          5'd19: sets[write_set].txp <= write_value[4:0];
          5'd20: sets[write_set].tcspd <= write_value[4:0];
          5'd21: sets[write_set].tsridle <= write_value[11:0];
          5'd22: sets[write_set].tsr <= write_value[6:0];
          5'd23: sets[write_set].txsr <= write_value[8:0];
          5'd24: sets[write_set].rl <= write_value[5:0];
          5'd25: sets[write_set].wl <= write_value[5:0];
        default: ;
      endcase
    end
  end

  // register read
  dmc_pkg::tset_t read_entry;

  assign read_entry = sets[read_set];

  always_comb begin
    case (read_index)
      5'd0: read_value = 12'(read_entry.trcd);
      5'd1: read_value = 12'(read_entry.trp);
      5'd2: read_value = 12'(read_entry.tras);
      5'd3: read_value = 12'(read_entry.trrd);
      5'd4: read_value = 12'(read_entry.tfaw);
      5'd5: read_value = 12'(read_entry.tccd_s);
      5'd6: read_value = 12'(read_entry.tccd_l);
      5'd7: read_value = 12'(read_entry.twtr_s);
      5'd8: read_value = 12'(read_entry.twtr_l);
      5'd9: read_value = 12'(read_entry.trtw);
      5'd10: read_value = 12'(read_entry.twr);
      5'd11: read_value = 12'(read_entry.trtp);
      5'd12: read_value = 12'(read_entry.trfcpb);
      5'd13: read_value = 12'(read_entry.tpbr2pbr);
      5'd14: read_value = 12'(read_entry.trefipb);
      5'd15: read_value = 12'(read_entry.trank);
      5'd16: read_value = 12'(read_entry.twcksync);
      5'd17: read_value = 12'(read_entry.twckidle);
      5'd18: read_value = 12'(read_entry.tpdidle);
      5'd19: read_value = 12'(read_entry.txp);
      5'd20: read_value = 12'(read_entry.tcspd);
      5'd21: read_value = 12'(read_entry.tsridle);
      5'd22: read_value = 12'(read_entry.tsr);
      5'd23: read_value = 12'(read_entry.txsr);
      5'd24: read_value = 12'(read_entry.rl);
      5'd25: read_value = 12'(read_entry.wl);
      default: read_value = 12'd0;
    endcase
  end

  // active set
  assign tset_next = sets[target_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_set <= 2'd0;
    end else if (tset_load) begin
      active_set <= target_set;
    end
  end

endmodule
