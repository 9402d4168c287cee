module dmc_dfs_ctrl #(
  parameter int RELOAD_CYCLES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       request,
  input  logic [1:0] target_set,
  input  logic [1:0] active_set,
  input  logic       ctrl_phy_init_start,
  input  logic [1:0] parked,
  input  logic [1:0] init_complete,

  output logic       busy,
  output logic       dfs_drain,
  output logic       phy_init_start,
  output logic [1:0] phy_frequency,
  output logic       swap_pending,
  output logic       tset_load
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    PHY_INIT,
    SWAP,
    RELOAD,
    RESUME
  } state_t;

  state_t     state;
  logic       dfs_init_start;
  logic [1:0] complete_seen_low;
  logic [2:0] reload_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      dfs_drain <= 1'b0;
      dfs_init_start <= 1'b0;
      complete_seen_low <= 2'b00;
      swap_pending <= 1'b0;
      tset_load <= 1'b0;
      reload_count <= 3'd0;
    end else begin
      tset_load <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= DRAIN;
            busy <= 1'b1;
            dfs_drain <= 1'b1;
          end
        end

        // both channels parked in self-refresh
        DRAIN: begin
          if (parked == 2'b11) begin
            state <= PHY_INIT;
            dfs_init_start <= 1'b1;
            complete_seen_low <= 2'b00;
          end
        end

        // the PHY drops init_complete on init_start and raises it when retuned
        PHY_INIT: begin
          complete_seen_low <= complete_seen_low | ~init_complete;
          if ((complete_seen_low == 2'b11) && (init_complete == 2'b11)) begin
            state <= SWAP;
            dfs_init_start <= 1'b0;
            swap_pending <= 1'b1;
          end
        end

        // bank-state gates open one cycle ahead of the copy
        SWAP: begin
          state <= RELOAD;
          tset_load <= 1'b1;
          reload_count <= 3'(RELOAD_CYCLES - 1);
        end

        RELOAD: begin
          if (reload_count == 3'd0) begin
            state <= RESUME;
            swap_pending <= 1'b0;
          end else begin
            reload_count <= reload_count - 3'd1;
          end
        end

        RESUME: begin
          state <= IDLE;
          busy <= 1'b0;
          dfs_drain <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PHY request, from a swap or from software
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_init_start <= 1'b0;
      phy_frequency <= 2'd0;
    end else begin
      phy_init_start <= dfs_init_start | ctrl_phy_init_start;
      phy_frequency <= busy ? target_set : active_set;
    end
  end

endmodule
