module dmc_apb_slave #(
  parameter int TIMEOUT_CYCLES = 256
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // qualified crossing to mclk
  output logic        request,
  output logic [11:0] hold_address,
  output logic [31:0] hold_data,
  output logic        hold_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,

  // status
  input  logic        mclk_in_reset,
  input  logic        swap_busy,
  input  logic [1:0]  active_set
);

  localparam logic [31:0] DEVICE_ID = 32'h444D_4353;

  // port registers
  logic        select;
  logic        enable;
  logic        write;
  logic [11:0] address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
    write <= apb_pwrite;
    address <= apb_paddr;
    write_data <= apb_pwdata;
  end

  // crossings from mclk
  logic       acknowledge_seen;
  logic       swap_busy_seen;
  logic [1:0] active_set_seen;
  logic [1:0] status_active_set;

  dmc_sync #(.WIDTH(4)) u_mclk_sync (
    .clk      (clk),
    .data_in  ({acknowledge, swap_busy, active_set}),
    .data_out ({acknowledge_seen, swap_busy_seen, active_set_seen})
  );

  // the active set changes only while a swap is busy
  always_ff @(posedge clk) begin
    if (rst) begin
      status_active_set <= 2'd0;
    end else if (!swap_busy_seen) begin
      status_active_set <= active_set_seen;
    end
  end

  // access decode
  logic        waiting;
  logic        start;
  logic        finished;
  logic        local_access;
  logic [31:0] local_data;
  logic        local_error;

  // An access also starts from its access phase, because the port registers are held in
  // reset through the setup phase of an access that begins right after prst_n.
  assign start = select & ~waiting & (~enable | ~finished);
  assign local_access = address < 12'h008;

  always_comb begin
    local_data = 32'd0;
    local_error = write | (address[1:0] != 2'b00);
    if (address[11:2] == 10'd0) begin
      local_data = DEVICE_ID;
    end else begin
      local_data = {26'd0, status_active_set, 1'b0, request | acknowledge_seen, swap_busy_seen, mclk_in_reset};
    end
  end

  // A timed-out access keeps its request and data until the acknowledge has come and gone,
  // and the next mclk access waits for that, with its own timeout.
  logic       issued;
  logic [7:0] wait_count;
  logic       handshake_idle;
  logic       timed_out;

  assign handshake_idle = ~request & ~acknowledge_seen;
  assign timed_out = wait_count == 8'(TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      waiting <= 1'b0;
      finished <= 1'b0;
      issued <= 1'b0;
      wait_count <= 8'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      if (request && acknowledge_seen) begin
        request <= 1'b0;
      end

      // the ended access stays on the port until the master has seen pready
      if (!enable) begin
        finished <= 1'b0;
      end

      if (start && local_access) begin
        finished <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= local_error;
        apb_prdata <= local_data;
      end else if (start) begin
        waiting <= 1'b1;
        issued <= 1'b0;
        wait_count <= 8'd0;
      end else if (waiting) begin
        wait_count <= wait_count + 8'd1;
        if (issued && request && acknowledge_seen) begin
          waiting <= 1'b0;
          finished <= 1'b1;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_data;
        end else if (timed_out) begin
          waiting <= 1'b0;
          finished <= 1'b1;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (!issued && handshake_idle) begin
          issued <= 1'b1;
          request <= 1'b1;
        end
      end
    end
  end

  // hold registers, loaded only while the handshake is idle
  always_ff @(posedge clk) begin
    if (waiting && !issued && handshake_idle) begin
      hold_address <= address;
      hold_data <= write_data;
      hold_write <= write;
    end
  end

endmodule
