module dmc_async_fifo #(
  parameter int ROOM = 1
) (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [45:0] write_data,
  output logic        write_room,

  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic [45:0] read_data,
  output logic        read_not_empty,
  output logic        read_blocked
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic       write_blocked;
  logic [5:0] write_pointer;
  logic [5:0] write_gray;
  logic       write_request;
  logic       write_ack;
  logic [5:0] read_pointer;
  logic [5:0] read_gray;
  logic       read_request;
  logic       read_ack;

  // crossings
  logic [5:0] read_gray_seen;
  logic       read_request_seen;
  logic       read_ack_seen;
  logic [5:0] write_gray_seen;
  logic       write_request_seen;
  logic       write_ack_seen;

  dmc_sync #(.WIDTH(8)) u_to_write (
    .clk      (write_clk),
    .data_in  ({read_ack, read_request, read_gray}),
    .data_out ({read_ack_seen, read_request_seen, read_gray_seen})
  );

  dmc_sync #(.WIDTH(8)) u_to_read (
    .clk      (read_clk),
    .data_in  ({write_ack, write_request, write_gray}),
    .data_out ({write_ack_seen, write_request_seen, write_gray_seen})
  );

  // A reset on either side blocks both sides. The reset side holds its request until the
  // other side acknowledges and its own copy of the far pointer reads zero. Pointers are
  // cleared only while the other side is blocked, so no side sees a pointer jump while it transfers.

  // write side
  logic [5:0] read_pointer_seen;
  logic [5:0] write_occupancy;
  logic       write_full;
  logic       write_accept;
  logic       write_clear;
  logic       write_release;
  logic       write_block_next;
  logic [5:0] write_pointer_next;

  assign write_occupancy = write_pointer - read_pointer_seen;
  assign write_accept = write_enable & ~write_blocked & ~write_full;
  assign write_clear = (write_request & read_ack_seen) | (write_blocked & read_request_seen);
  assign write_release = read_ack_seen & (read_pointer_seen == 6'd0);
  assign write_block_next = write_reset | write_request | read_ack_seen | read_request_seen | write_ack;
  assign write_pointer_next = write_clear ? 6'd0 : write_pointer + {5'd0, write_accept};

  // one more stage on the read pointer, which only delays freed space
  always_ff @(posedge write_clk) begin
    read_pointer_seen <= gray_to_binary(read_gray_seen);
  end

  always_ff @(posedge write_clk) begin
    write_blocked <= write_block_next;
    write_pointer <= write_pointer_next;
    write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    write_request <= write_reset | (write_request & ~write_release);
    if (write_reset) begin
      write_ack <= write_blocked & read_request_seen;
    end else begin
      write_ack <= (write_blocked & read_request_seen) | (write_ack & (read_request_seen | (read_pointer_seen != 6'd0)));
    end
    // Both flags count a write in this cycle whether or not it comes, to keep the pointer
    // adder off these paths. The FIFO therefore holds at most 31 words.
    write_full <= write_occupancy >= 6'd31;
    write_room <= ~write_block_next & (write_occupancy <= 6'(31 - ROOM));
  end

  // read side
  logic [5:0] write_pointer_seen;
  logic       read_accept;
  logic       read_clear;
  logic       read_release;
  logic       read_block_next;
  logic [5:0] read_pointer_next;
  logic [5:0] read_pointer_plus_one;

  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign read_accept = read_enable & read_not_empty & ~read_blocked;
  assign read_clear = (read_request & write_ack_seen) | (read_blocked & write_request_seen);
  assign read_release = write_ack_seen & (write_pointer_seen == 6'd0);
  assign read_block_next = read_reset | read_request | write_ack_seen | write_request_seen | read_ack;
  assign read_pointer_plus_one = read_pointer + 6'd1;
  assign read_pointer_next = read_clear ? 6'd0 : (read_accept ? read_pointer_plus_one : read_pointer);

  always_ff @(posedge read_clk) begin
    read_blocked <= read_block_next;
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    read_request <= read_reset | (read_request & ~read_release);
    if (read_reset) begin
      read_ack <= read_blocked & write_request_seen;
    end else begin
      read_ack <= (read_blocked & write_request_seen) | (read_ack & (write_request_seen | (write_pointer_seen != 6'd0)));
    end
    // the read enable arrives late, so it only selects between two compares
    read_not_empty <= ~read_block_next & (read_accept ? (write_pointer_seen != read_pointer_plus_one) : (write_pointer_seen != read_pointer));
  end

  // storage
  dmc_sram_32x46 u_sram (
    .rclk  (read_clk),
    .ren   (read_accept),
    .raddr (read_pointer[4:0]),
    .rdata (read_data),
    .wclk  (write_clk),
    .wen   (write_accept),
    .waddr (write_pointer[4:0]),
    .wdata (write_data)
  );

endmodule
