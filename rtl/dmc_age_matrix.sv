module dmc_age_matrix #(
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [DEPTH-1:0] allocate,
  input  logic [DEPTH-1:0] urgent,
  output logic [DEPTH-1:0] younger [DEPTH],
  output logic [DEPTH-1:0] precedence [DEPTH]
);

  localparam int FLAGS = DEPTH * (DEPTH - 1) / 2;

  // one flag per pair i < j, set while entry i is older than entry j
  logic [FLAGS-1:0] older_flag;
  logic [DEPTH-1:0] older [DEPTH];

  function automatic int flag_index(input int first, input int second);
    flag_index = first * DEPTH - first * (first + 1) / 2 + (second - first - 1);
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = older_flag[flag_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~older_flag[flag_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // a new entry is younger than every other entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (rst) begin
          older_flag[flag_index(i, j)] <= 1'b0;
        end else if (allocate[j]) begin
          older_flag[flag_index(i, j)] <= 1'b1;
        end else if (allocate[i]) begin
          older_flag[flag_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // urgent entries go before the others, age decides within each group
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        younger[i][j] = older[i][j];
        precedence[i][j] = (urgent[j] & ~urgent[i]) | (older[j][i] & ~(urgent[i] & ~urgent[j]));
      end
    end
  end

endmodule
