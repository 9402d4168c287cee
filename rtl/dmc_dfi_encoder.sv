module dmc_dfi_encoder (
  input  logic                    clk,
  input  logic                    rst,
  // verilator lint_off UNUSEDSIGNAL
  input  dmc_pkg::pick_t          pick,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]              mrw_addr,
  input  logic [7:0]              mrw_data,
  input  logic [5:0]              read_latency,
  input  logic [5:0]              write_latency,
  input  logic                    dram_reset_n,
  input  logic [1:0]              wck_on,
  input  logic [1:0]              clock_disable,
  input  logic                    phy_init_start,
  input  logic [1:0]              phy_frequency,
  output logic                    data_idle,
  output logic [13:0]             dfi_address,
  output logic [1:0]              dfi_cs,
  output logic                    dfi_reset_n,
  output logic                    dfi_wrdata_en,
  output logic                    dfi_rddata_en,
  output logic [1:0]              dfi_wck_en,
  output logic [1:0]              dfi_dram_clk_disable,
  output logic                    dfi_init_start,
  output logic [1:0]              dfi_frequency
);

  import dmc_pkg::*;

  // command to CA bits, first half in [6:0]
  logic [6:0] rise;
  logic [6:0] fall;
  logic       strobe;

  always_comb begin
    rise = '0;
    fall = '0;
    strobe = pick.valid;
    case (pick.command)
      CMD_ACT1: begin
        rise = {pick.row[17:14], 3'b111};
        fall = {pick.row[13:11], pick.bank};
      end
      CMD_ACT2: begin
        rise = {pick.row[10:7], 3'b011};
        fall = pick.row[6:0];
      end
      CMD_WR16: begin
        rise = {pick.col[3:0], 3'b010};
        fall = {1'b0, pick.col[5:4], pick.bank};
      end
      CMD_RD16: begin
        rise = {pick.col[3:0], 3'b001};
        fall = {1'b0, pick.col[5:4], pick.bank};
      end
      CMD_PREPB: begin
        rise = {4'b0000, 3'b100};
        fall = {3'b000, pick.bank};
      end
      CMD_PREAB: begin
        rise = {4'b0001, 3'b100};
      end
      CMD_REFPB: begin
        rise = {4'b0010, 3'b100};
        fall = {4'b0000, pick.bank[2:0]};
      end
      CMD_CASWS: begin
        rise = {4'b0001, 3'b000};
      end
      CMD_MRW1: begin
        rise = {mrw_addr[3:0], 3'b101};
        fall = {4'b0000, mrw_addr[6:4]};
      end
      CMD_MRW2: begin
        rise = {mrw_data[7:4], 3'b110};
        fall = {3'b000, mrw_data[3:0]};
      end
      CMD_SRE: begin
        rise = {4'b0010, 3'b000};
      end
      CMD_SRX: begin
        rise = {4'b0011, 3'b000};
      end
      CMD_PDE: begin
        rise = {4'b0100, 3'b000};
      end
      CMD_PDX: begin
        rise = {4'b0101, 3'b000};
      end
      default: begin
        strobe = 1'b0;
      end
    endcase
  end

  // data enables, two cycles of BL16 starting RL or WL slots after the CAS slot
  logic [64:0] read_schedule;
  logic [64:0] write_schedule;
  logic [64:0] read_mark;
  logic [64:0] write_mark;

  always_comb begin
    read_mark = '0;
    write_mark = '0;
    if (pick.valid && pick.command == CMD_RD16) begin
      read_mark = 65'b11 << (read_latency - 6'd1);
    end
    if (pick.valid && pick.command == CMD_WR16) begin
      write_mark = 65'b11 << (write_latency - 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_address <= '0;
      dfi_cs <= '0;
      dfi_reset_n <= 1'b0;
      dfi_wrdata_en <= 1'b0;
      dfi_rddata_en <= 1'b0;
      dfi_wck_en <= '0;
      dfi_dram_clk_disable <= '0;
      dfi_init_start <= 1'b0;
      dfi_frequency <= '0;
      read_schedule <= '0;
      write_schedule <= '0;
      data_idle <= 1'b1;
    end else begin
      dfi_address <= strobe ? {fall, rise} : '0;
      dfi_cs <= strobe ? (pick.rank ? 2'b10 : 2'b01) : 2'b00;
      dfi_reset_n <= dram_reset_n;
      dfi_rddata_en <= read_schedule[0];
      dfi_wrdata_en <= write_schedule[0];
      dfi_wck_en <= wck_on;
      dfi_dram_clk_disable <= clock_disable;
      dfi_init_start <= phy_init_start;
      dfi_frequency <= phy_frequency;
      read_schedule <= (read_schedule >> 1) | read_mark;
      write_schedule <= (write_schedule >> 1) | write_mark;
      data_idle <= ~|(read_schedule >> 1) & ~|(write_schedule >> 1) & ~|read_mark & ~|write_mark;
    end
  end

endmodule
