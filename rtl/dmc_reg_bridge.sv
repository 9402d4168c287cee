module dmc_reg_bridge (
  input  logic        clk,
  input  logic        rst,

  // qualified crossing from pclk
  input  logic        request,
  input  logic [11:0] hold_address,
  // bits 30 to 26 belong to no register field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hold_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hold_write,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // timing sets
  output logic        tset_access,
  output logic        tset_write,
  output logic [1:0]  tset_set,
  output logic [4:0]  tset_index,
  output logic [11:0] tset_value,
  input  logic [11:0] tset_read_value,
  input  logic [1:0]  active_set,

  // frequency change
  output logic        dfs_request,
  output logic [1:0]  dfs_target,
  input  logic        dfs_busy,

  // control and policy
  output logic        ctrl_start,
  output logic        ctrl_dram_reset_n,
  output logic        ctrl_phy_init_start,
  output logic        pol_refresh_enable,
  output logic        pol_powerdown_enable,
  output logic        pol_selfrefresh_enable,
  output logic        pol_clockstop_enable,
  output logic [3:0]  pol_urgent_qos,
  output logic [5:0]  pol_wr_high,
  output logic [5:0]  pol_wr_low,
  output logic [9:0]  pol_wr_age,
  output logic [9:0]  pol_rank_age,
  output logic [9:0]  pol_pre_age,

  // mode register writes
  output logic [1:0]  mrw_valid,
  output logic        mrw_rank,
  output logic [6:0]  mrw_addr,
  output logic [7:0]  mrw_data,
  input  logic [1:0]  mrw_done,

  // status
  input  logic [1:0]  phy_init_complete,
  input  logic [5:0]  ch0_read_count,
  input  logic [5:0]  ch0_write_count,
  input  logic [5:0]  ch1_read_count,
  input  logic [5:0]  ch1_write_count
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_PHY = 12'h00C;
  localparam logic [11:0] ADDRESS_DFS = 12'h010;
  localparam logic [11:0] ADDRESS_POLICY0 = 12'h014;
  localparam logic [11:0] ADDRESS_POLICY1 = 12'h018;
  localparam logic [11:0] ADDRESS_POLICY2 = 12'h01C;
  localparam logic [11:0] ADDRESS_MRW = 12'h020;
  localparam logic [11:0] ADDRESS_QSTAT = 12'h024;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    RELEASE
  } state_t;

  logic   request_seen;
  state_t state;

  dmc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // register file
  logic [6:0] ctrl_value;
  logic       mrw_busy;
  logic       mrw_channel;

  assign ctrl_start = ctrl_value[0];
  assign ctrl_dram_reset_n = ctrl_value[1];
  assign ctrl_phy_init_start = ctrl_value[2];
  assign pol_refresh_enable = ctrl_value[3];
  assign pol_powerdown_enable = ctrl_value[4];
  assign pol_selfrefresh_enable = ctrl_value[5];
  assign pol_clockstop_enable = ctrl_value[6];

  // decode
  logic        tset_range;
  logic        tset_index_valid;
  logic [11:0] tset_minimum;
  logic [3:0]  tset_width;
  logic [11:0] tset_field;
  logic        tset_value_legal;
  logic        tset_refused;
  logic        aligned;
  logic        decode_error;
  logic [31:0] decode_data;

  assign {tset_set, tset_index} = 7'(hold_address[9:2] - 8'h40);
  assign tset_range = (hold_address >= 12'h100) && (hold_address < 12'h300);
  assign tset_index_valid = tset_index < 5'(dmc_pkg::TSET_PARAMS);
  assign tset_minimum = dmc_pkg::tset_minimum(tset_index);
  assign tset_width = dmc_pkg::tset_width(tset_index);
  assign tset_field = hold_data[11:0] & ~(12'hFFF << tset_width);
  assign tset_value_legal = tset_field >= tset_minimum;
  assign tset_refused = (tset_set == active_set) || (dfs_busy && (tset_set == dfs_target)) || !tset_value_legal;
  assign aligned = hold_address[1:0] == 2'b00;

  always_comb begin
    decode_error = 1'b0;
    decode_data = 32'd0;
    if (!aligned) begin
      decode_error = 1'b1;
    end else if (tset_range && tset_index_valid) begin
      decode_data = {20'd0, tset_read_value};
      decode_error = hold_write && tset_refused;
    end else begin
      case (hold_address)
        ADDRESS_CTRL: begin
          decode_data = {25'd0, ctrl_value};
        end
        ADDRESS_PHY: begin
          decode_data = {30'd0, phy_init_complete};
          decode_error = hold_write;
        end
        ADDRESS_DFS: begin
          decode_data = {19'd0, dfs_busy, 2'd0, active_set, 6'd0, dfs_target};
          decode_error = hold_write && (dfs_busy || (hold_data[4] && (ctrl_phy_init_start || !ctrl_dram_reset_n)));
        end
        ADDRESS_POLICY0: begin
          decode_data = {10'd0, pol_wr_low, 2'd0, pol_wr_high, 4'd0, pol_urgent_qos};
        end
        ADDRESS_POLICY1: begin
          decode_data = {6'd0, pol_rank_age, 6'd0, pol_wr_age};
        end
        ADDRESS_POLICY2: begin
          decode_data = {22'd0, pol_pre_age};
        end
        ADDRESS_MRW: begin
          decode_data = {mrw_busy, 13'd0, mrw_channel, mrw_rank, mrw_data, 1'b0, mrw_addr};
          decode_error = hold_write && mrw_busy;
        end
        ADDRESS_QSTAT: begin
          decode_data = {2'd0, ch1_write_count, 2'd0, ch1_read_count, 2'd0, ch0_write_count, 2'd0, ch0_read_count};
          decode_error = hold_write;
        end
        default: begin
          decode_error = 1'b1;
        end
      endcase
    end
  end

  // handshake
  logic decided_error;
  logic decided_write;

  assign tset_access = (state != IDLE) && tset_range;
  assign tset_value = hold_data[11:0];
  assign tset_write = (state == EXECUTE) && decided_write && tset_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acknowledge <= request_seen;
      response_error <= 1'b1;
      response_data <= 32'd0;
      decided_error <= 1'b0;
      decided_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
          end else if (!acknowledge) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
          decided_error <= decode_error;
          decided_write <= hold_write && !decode_error;
          response_data <= decode_data;
        end
        EXECUTE: begin
          state <= RELEASE;
          acknowledge <= 1'b1;
          response_error <= decided_error;
        end
        RELEASE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // register writes
  logic execute_write;

  assign execute_write = (state == EXECUTE) && decided_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_value <= 7'b000_1000;
      dfs_target <= 2'd0;
      dfs_request <= 1'b0;
      pol_urgent_qos <= 4'd12;
      pol_wr_high <= 6'd16;
      pol_wr_low <= 6'd8;
      pol_wr_age <= 10'd256;
      pol_rank_age <= 10'd64;
      pol_pre_age <= 10'd128;
    end else begin
      dfs_request <= 1'b0;
      if (execute_write) begin
        case (hold_address)
          ADDRESS_CTRL: begin
            ctrl_value <= hold_data[6:0];
          end
          ADDRESS_DFS: begin
            dfs_target <= hold_data[1:0];
            dfs_request <= hold_data[4];
          end
          ADDRESS_POLICY0: begin
            pol_urgent_qos <= hold_data[3:0];
            pol_wr_high <= hold_data[13:8];
            pol_wr_low <= hold_data[21:16];
          end
          ADDRESS_POLICY1: begin
            pol_wr_age <= hold_data[9:0];
            pol_rank_age <= hold_data[25:16];
          end
          ADDRESS_POLICY2: begin
            pol_pre_age <= hold_data[9:0];
          end
          default: ;
        endcase
      end
    end
  end

  // mode register write, busy until the addressed channel reports it sent
  always_ff @(posedge clk) begin
    if (rst) begin
      mrw_valid <= 2'b00;
      mrw_busy <= 1'b0;
      mrw_channel <= 1'b0;
      mrw_rank <= 1'b0;
      mrw_addr <= 7'd0;
      mrw_data <= 8'd0;
    end else begin
      mrw_valid <= 2'b00;
      if (execute_write && (hold_address == ADDRESS_MRW)) begin
        mrw_addr <= hold_data[6:0];
        mrw_data <= hold_data[15:8];
        mrw_rank <= hold_data[16];
        mrw_channel <= hold_data[17];
        if (hold_data[31]) begin
          mrw_busy <= 1'b1;
          mrw_valid <= hold_data[17] ? 2'b10 : 2'b01;
        end
      end else if (mrw_busy && mrw_done[mrw_channel]) begin
        mrw_busy <= 1'b0;
      end
    end
  end

endmodule
