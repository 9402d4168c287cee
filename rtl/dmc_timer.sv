module dmc_timer #(
  parameter int WIDTH = 8,
  parameter bit LONGEST = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic             restart,
  input  logic [WIDTH-1:0] limit,
  input  logic             limit_short,
  output logic             ready_next,
  output logic             running
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_decremented;
  logic [WIDTH-1:0] count_next;

  assign count_decremented = (count != '0) ? count - 1'b1 : '0;

  // a plain timer is only reloaded after it has run down, so the new count never
  // falls below the old one. LONGEST keeps the later of two overlapping limits
  always_comb begin
    count_next = count_decremented;
    if ((load || restart) && (!LONGEST || limit > count_decremented)) begin
      count_next = limit;
    end
  end

  // restart reloads a count that is known to be above three, so it leaves the flag alone
  // the count starts at the limit on the edge after the pick, so the next pick is
  // allowed once the count behind the registered flag is at most two. The flag is
  // formed from the present count, and limit_short (limit of two or less) comes from
  // the timing set, to keep both compares off the pick path
  always_comb begin
    if (load) begin
      ready_next = limit_short & (!LONGEST || count <= WIDTH'(3));
    end else begin
      ready_next = (count <= WIDTH'(3));
    end
  end

  assign running = (count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
